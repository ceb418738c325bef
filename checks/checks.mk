# Checks of the placed design

# The checks read what the flow has built and build nothing themselves.
# They read the build's placed design unless make's command line names another folder. A value from
# the environment is not taken: a make of one build exports its own folder to everything that it
# starts, sign-off runs included, and a check of the other build started from there would read it.
ifneq ($(origin CHECK_DIR),command line)
CHECK_DIR := $(FLOW_OUT)/place
endif
CHECK_THREADS ?= 4
CHECK_LOG := $(BUILD_DIR)/checks
FAULT_DIR := $(BUILD_DIR)/checks/faults
export CHECK_DIR

# Spare cells that a metal-only change uses, one "role cell" a line. Leave it empty for a layout
# that no such change has touched. Like the folder, it is taken only from make's command line.
ifneq ($(origin SPARES_USED),command line)
SPARES_USED :=
endif
export SPARES_USED

.PHONY: check-placed check-floorplan check-slvt check-fanout check-spares check-balance

# Run every check, then fail if any of them failed
check-placed:
	@failed=""; \
	for check in floorplan slvt fanout spares balance; do \
	  $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-placed: FAIL:$$failed"; exit 1; fi; \
	echo "check-placed: PASS"

# The floorplan and spare checks take the build's engine count with them
check-floorplan check-slvt check-fanout check-spares: check-%:
	CHECK_ENGINES=$(NUM_ENGINES) python3 -B checks/$*.py $(CHECK_DIR)

# Balance at the period of each grade of the build. Say FAIL also when the timing script stops on an
# error before its verdict.
BALANCE_PERIODS := $(foreach grade,$(GRADES),$(grade_period_$(grade)))

check-balance:
	@mkdir -p $(CHECK_LOG)
	@for period in $(BALANCE_PERIODS); do \
	  CORE_PERIOD=$$period FLOW_THREADS=$(CHECK_THREADS) $(call layout,checks/balance.tcl,$(CHECK_LOG)/balance_$$period.log) || \
	    { grep -q "^check-balance: FAIL" $(CHECK_LOG)/balance_$$period.log || echo "check-balance: FAIL: stopped on an error"; exit 1; }; \
	done

# Planted faults, each a damaged copy of the placed design for one check to fail on
def_faults := keepout_cell macro_mirror pin_side ahb_pin die_outline signal_layer scan_end slvt_cells fanout_loads \
  spare_group spare_output spare_enable

.PHONY: $(addprefix fault-,$(def_faults) stage_spread scan_hold pins_compare)

$(addprefix fault-,$(def_faults)): fault-%:
	python3 -B checks/faults/def_faults.py $* $(CHECK_DIR) $(FAULT_DIR)/$*

fault-stage_spread:
	@mkdir -p $(FAULT_DIR)/stage_spread
	FAULT_SOURCE=$(CHECK_DIR) FAULT_TARGET=$(FAULT_DIR)/stage_spread \
	  $(call layout,checks/faults/stage_spread.tcl,$(FAULT_DIR)/stage_spread/fault.log)

fault-scan_hold:
	@mkdir -p $(FAULT_DIR)/scan_hold
	FAULT_SOURCE=$(ROUTED_OUT)/route FAULT_TARGET=$(FAULT_DIR)/scan_hold HOLD_SCAN_LIMIT=$(HOLD_SCAN_LIMIT) \
	  $(call layout,checks/faults/scan_hold.tcl,$(FAULT_DIR)/scan_hold/fault.log)

# Every PIN section of the routed layout's abstract against release 2.2's committed abstract, taken
# from its release commit, so that the block drops into the same place at the top
PINS_REFERENCE_COMMIT := b96d80b
PINS_REFERENCE := build/checks/release_2_2/cluster_refiner.lef
PINS_ABSTRACT := $(ROUTED_OUT)/views/cluster_refiner.lef

.PHONY: pins-compare

$(PINS_REFERENCE):
	@mkdir -p $(dir $@)
	git show $(PINS_REFERENCE_COMMIT):views/cluster_refiner.lef > $@.new
	mv $@.new $@

pins-compare: $(PINS_REFERENCE)
	$(MAKE) --no-print-directory $(PINS_ABSTRACT)
	python3 -B checks/pins_compare.py $(PINS_REFERENCE) $(PINS_ABSTRACT)

# Planted fault: a copy of the abstract with one pin shape moved by 10 nm
fault-pins_compare:
	@mkdir -p $(FAULT_DIR)/pins_compare
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r"(RECT\s+[0-9.]+\s+)([0-9.]+)", lambda match: match.group(1) + f"{float(match.group(2)) + 0.01:.3f}", text, count=1); \
	  sys.exit("fault-pins_compare: no pin shape") if count != 1 else open(sys.argv[2], "w").write(text)' \
	  $(PINS_ABSTRACT) $(FAULT_DIR)/pins_compare/cluster_refiner.lef

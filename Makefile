# Cluster refiner build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_THREADS ?= 8

# Two builds share the flow. The four-engine block is closed at the 1.6 GHz grade's core_clk period,
# in ps, and signed off at both grades. The two-engine derivative (make BUILD=two_engine) is closed and
# signed off at 709 ps, and keeps its build in a folder of its own.
BUILD ?= four_engine
ifeq ($(BUILD),two_engine)
NUM_ENGINES := 2
CORE_PERIOD := 709
BUILD_DIR := build/two_engine
GRADES := 1410
LAYOUT_PICTURE := doc/layout_two_engine.png
VIEWS_COMMIT_DIR := views/two_engine
SIGNOFF_LAYOUT_CONFIG := signoff/cluster_refiner_two_engine.toml
EARLY_OUT := build/signoff/early_two_engine
CI_STEPS := route early eco route-gate equiv
HOLD_SCAN_LIMIT ?= 1000
else ifeq ($(BUILD),four_engine)
NUM_ENGINES ?= 4
CORE_PERIOD ?= 625
BUILD_DIR := build
GRADES := 1410 1600
LAYOUT_PICTURE := doc/layout.png
VIEWS_COMMIT_DIR := views
SIGNOFF_LAYOUT_CONFIG := signoff/cluster_refiner_1600.toml
EARLY_OUT := build/signoff/early
CI_STEPS := route early eco own-checks
HOLD_SCAN_LIMIT ?= 1500
else
$(error BUILD is four_engine or two_engine, not $(BUILD))
endif
FLOW_SETTINGS := flow/settings/$(BUILD).tcl
export CORE_PERIOD FLOW_SETTINGS
FLOW_OUT := $(BUILD_DIR)/flow
FLOW_NETLIST := $(FLOW_OUT)/synth/cluster_refiner.v
export FLOW_THREADS FLOW_OUT FLOW_NETLIST

RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/libraries.tcl $(CONSTRAINTS)

.PHONY: synth floorplan place cts route final FORCE

synth: $(FLOW_NETLIST)
floorplan: $(FLOW_OUT)/floorplan/cluster_refiner.odb
place: $(FLOW_OUT)/place/cluster_refiner.odb
cts: $(FLOW_OUT)/cts/cluster_refiner.odb
route: $(FLOW_OUT)/route/cluster_refiner.odb
final: $(FLOW_OUT)/final/cluster_refiner.gds

# Stage inputs and settings
synth_inputs := $(RTL) $(CONSTRAINTS) tools/synthesis.tcl
synth_settings := NUM_ENGINES=$(NUM_ENGINES) CORE_PERIOD=$(CORE_PERIOD)
floorplan_settings := CORE_PERIOD=$(CORE_PERIOD)
place_settings := CORE_PERIOD=$(CORE_PERIOD)
cts_settings := CORE_PERIOD=$(CORE_PERIOD)
route_settings := CORE_PERIOD=$(CORE_PERIOD)
floorplan_inputs := $(FLOW_NETLIST) $(FLOW_COMMON) $(FLOW_SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pin_positions.tcl \
  flow/scan_swap.tcl flow/pdn.tcl
place_inputs := $(FLOW_OUT)/floorplan/cluster_refiner.odb $(FLOW_COMMON) flow/place.tcl flow/units.tcl \
  flow/spares.tcl flow/scan_stitch.tcl flow/clone_registers.tcl flow/report_timing.tcl
cts_inputs := $(FLOW_OUT)/place/cluster_refiner.odb $(FLOW_COMMON) flow/corners.tcl flow/cts.tcl flow/units.tcl \
  flow/scan_order.tcl flow/clock_report.tcl flow/report_timing.tcl
route_inputs := $(FLOW_OUT)/cts/cluster_refiner.odb $(FLOW_COMMON) flow/corners.tcl flow/route.tcl flow/units.tcl \
  flow/clock_report.tcl flow/report_timing.tcl flow/route_report.tcl
final_inputs := $(FLOW_OUT)/route/cluster_refiner.def flow/final.py

# Stamp each stage by the content of its inputs, so that it is redone only when one of them changes.
# The stamp keeps its date while the content stays the same.
$(FLOW_OUT)/stamps/%.sha256 $(BUILD_DIR)/eco/stamps/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $($*_inputs); echo "$($*_settings) $(tool_versions)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $* changed"; fi

$(FLOW_OUT)/stamps/floorplan.sha256: $(FLOW_NETLIST)
$(FLOW_OUT)/stamps/place.sha256: $(FLOW_OUT)/floorplan/cluster_refiner.odb
$(FLOW_OUT)/stamps/cts.sha256: $(FLOW_OUT)/place/cluster_refiner.odb
$(FLOW_OUT)/stamps/route.sha256: $(FLOW_OUT)/cts/cluster_refiner.odb
$(FLOW_OUT)/stamps/final.sha256: $(FLOW_OUT)/route/cluster_refiner.odb

# Synthesis
$(FLOW_NETLIST): $(FLOW_OUT)/stamps/synth.sha256
	@mkdir -p $(FLOW_OUT)/synth
	$(call synthesize,$(FLOW_OUT)/synth,$(FLOW_OUT)/synth/synth.log)

# Floorplan: outline, keep-out, macros, taps, pins, scan flops and power grid
$(FLOW_OUT)/floorplan/cluster_refiner.odb: $(FLOW_OUT)/stamps/floorplan.sha256
	@mkdir -p $(dir $@)
	$(call layout,flow/floorplan.tcl,$(FLOW_OUT)/floorplan/floorplan.log)

# Placement and timing at the slow corner
$(FLOW_OUT)/place/cluster_refiner.odb: $(FLOW_OUT)/stamps/place.sha256
	@mkdir -p $(dir $@)
	$(call layout,flow/place.tcl,$(FLOW_OUT)/place/place.log)

# Clock tree, then setup and hold repair at the slow and fast corners
$(FLOW_OUT)/cts/cluster_refiner.odb: $(FLOW_OUT)/stamps/cts.sha256
	@mkdir -p $(dir $@)
	$(call layout,flow/cts.tcl,$(FLOW_OUT)/cts/cts.log)

# Global and detailed routing, fill, and timing with extracted parasitics at both corners
$(FLOW_OUT)/route/cluster_refiner.odb: $(FLOW_OUT)/stamps/route.sha256
	@mkdir -p $(dir $@)
	$(call layout,flow/route.tcl,$(FLOW_OUT)/route/route.log)

# GDS merged with the cells' layouts, and the layout picture
$(FLOW_OUT)/final/cluster_refiner.gds: $(FLOW_OUT)/stamps/final.sha256
	@mkdir -p $(dir $@)
	klayout -zz -r flow/final.py -rd def_path=$(FLOW_OUT)/route/cluster_refiner.def -rd gds_path=$@ \
	  -rd picture_path=$(FLOW_OUT)/final/layout.png 2>&1 | tee $(FLOW_OUT)/final/final.log

# Timing ECO on the routed layout: the last setup and hold repairs with extracted parasitics, placed
# and routed incrementally. Its layout is the release's, which the checks, views and sign-off read.
ECO_OUT := $(BUILD_DIR)/eco
ROUTED_OUT ?= $(ECO_OUT)
eco_inputs := $(FLOW_OUT)/route/cluster_refiner.odb $(FLOW_COMMON) flow/corners.tcl flow/eco.tcl flow/units.tcl \
  flow/clock_report.tcl flow/report_timing.tcl flow/route_report.tcl
eco_settings := CORE_PERIOD=$(CORE_PERIOD)
eco_final_inputs := $(ECO_OUT)/route/cluster_refiner.def flow/final.py

.PHONY: eco eco-final

eco: $(ECO_OUT)/route/cluster_refiner.odb
eco-final: $(ECO_OUT)/final/cluster_refiner.gds

$(FLOW_OUT)/stamps/eco.sha256: $(FLOW_OUT)/route/cluster_refiner.odb
$(FLOW_OUT)/stamps/eco_final.sha256: $(ECO_OUT)/route/cluster_refiner.odb

$(ECO_OUT)/route/cluster_refiner.odb: $(FLOW_OUT)/stamps/eco.sha256
	@mkdir -p $(ECO_OUT)/route $(ECO_OUT)/reports
	ECO_OUT=$(ECO_OUT) $(call layout,flow/eco.tcl,$(ECO_OUT)/route/route.log)

$(ECO_OUT)/route/cluster_refiner.def $(ECO_OUT)/route/cluster_refiner.v $(ECO_OUT)/route/cluster_refiner.spef: \
  $(ECO_OUT)/route/cluster_refiner.odb

# GDS merged with the cells' layouts, and the layout picture of the release
$(ECO_OUT)/final/cluster_refiner.gds: $(FLOW_OUT)/stamps/eco_final.sha256
	@mkdir -p $(dir $@)
	klayout -zz -r flow/final.py -rd def_path=$(ECO_OUT)/route/cluster_refiner.def -rd gds_path=$@ \
	  -rd picture_path=$(LAYOUT_PICTURE) 2>&1 | tee $(ECO_OUT)/final/final.log

# Sign-off configurations of both grades, which judge the same four-engine layout, and of the
# two-engine build on its own layout. The 1.6 GHz grade's design file is generated from design.json with
# the core_clk period of the grade, and every run writes SLOT_LENGTH 800 before RUN for its 400-cycle slots.
SIGNOFF_CONFIGS := signoff/cluster_refiner.toml signoff/cluster_refiner_1600.toml signoff/cluster_refiner_two_engine.toml
TWO_ENGINE_CONFIG := signoff/cluster_refiner_two_engine.toml
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
OWN_CHECK_DIR := $(ROUTED_OUT)/route
OWN_CHECK_VARS := CHECK_DIR=$(OWN_CHECK_DIR) SPARES_USED=$(OWN_SPARES_USED)
EQUIV_NETLIST := $(ROUTED_OUT)/route/cluster_refiner.v

design_1600.json: design.json
	python3 -c 'import json, sys; design = json.load(open("$<")); \
	  [clock.update(period_ns=0.625, target_ns=0.625) for clock in design["clocks"] if clock["port"] == "core_clk"]; \
	  design["bench"]["plusargs"] = [run + " +slot_length=800" for run in design["bench"]["plusargs"]]; \
	  json.dump(design, sys.stdout, indent=2); print()' > $@

# The two-engine build's design file: design.json with the engine count's define set to 2
design_two_engine.json: design.json
	python3 -c 'import json, sys; design = json.load(open("$<")); design["defines"] = {"CLUSTER_REFINER_ENGINES": "2"}; \
	  json.dump(design, sys.stdout, indent=2); print()' > $@

# Hold buffers of the routed design by path class and stage, from the databases that the clock
# tree and route stages have built. It builds nothing itself.
HOLD_CTS_DB ?= $(FLOW_OUT)/cts/cluster_refiner.odb
HOLD_ROUTE_DB ?= $(ROUTED_OUT)/route/cluster_refiner.odb
HOLD_REPORT ?= $(ROUTED_OUT)/reports/hold_buffers.txt

.PHONY: hold-report

# Say FAIL also when the report stops on an error before its verdict
hold-report:
	@mkdir -p $(dir $(HOLD_REPORT))
	rm -f $(HOLD_REPORT)
	@HOLD_CTS_DB=$(HOLD_CTS_DB) HOLD_ROUTE_DB=$(HOLD_ROUTE_DB) HOLD_REPORT=$(HOLD_REPORT) \
	  HOLD_SCAN_LIMIT=$(HOLD_SCAN_LIMIT) $(call layout,flow/hold_report.tcl,$(HOLD_REPORT:.txt=.log)) || \
	  { grep -q "^hold-report: FAIL" $(HOLD_REPORT:.txt=.log) || echo "hold-report: FAIL: stopped on an error"; exit 1; }
	@tail -n 1 $(HOLD_REPORT:.txt=.log) | grep -q "^hold-report: PASS" || { echo "hold-report: FAIL: no verdict"; exit 1; }

# Hand-off views of the routed design, each timing corner in a session of its own, each view read
# back in a fresh session
VIEWS_OUT := $(ROUTED_OUT)/views
VIEWS_WORK := $(ROUTED_OUT)/views_work
VIEWS := $(addprefix $(VIEWS_OUT)/cluster_refiner,.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef $(GRADES:%=_%.sdc))
VIEWS_CHECK_SDC := $(VIEWS_OUT)/cluster_refiner_$(lastword $(GRADES)).sdc
VIEWS_CHECKS := $(addprefix $(VIEWS_WORK)/check_,lef.pass spef_ss.pass spef_ff.pass model_ss.pass model_ff.pass)
views_abstract_inputs := $(ROUTED_OUT)/route/cluster_refiner.odb flow/libraries.tcl flow/views_abstract.tcl \
  flow/views_title.tcl
views_ss_inputs := $(ROUTED_OUT)/route/cluster_refiner.odb $(FLOW_COMMON) flow/views_corner.tcl flow/views_timing.tcl \
  flow/views_title.tcl
views_ss_settings := VIEWS_CORNER=ss
views_ff_inputs := $(views_ss_inputs)
views_ff_settings := VIEWS_CORNER=ff
views_sdc_inputs := $(VIEWS_OUT)/cluster_refiner.v $(VIEWS_WORK)/figures_ss.tcl $(VIEWS_WORK)/figures_ff.tcl \
  $(FLOW_COMMON) flow/views_corner.tcl flow/views_sdc.tcl flow/views_title.tcl

.PHONY: views views-commit

views: $(VIEWS) $(VIEWS_CHECKS)
	@ls -l $(VIEWS)

# Copy the abstract, the models and the constraints into the build's views folder for the commit. The
# sign-off run compares them with the views just built. GDS, netlist and SPEF stay in the build only.
VIEWS_COMMITTED := $(addprefix cluster_refiner,.lef _ss.lib _ff.lib $(GRADES:%=_%.sdc))

views-commit: views
	@mkdir -p $(VIEWS_COMMIT_DIR)
	cp $(addprefix $(VIEWS_OUT)/,$(VIEWS_COMMITTED)) $(VIEWS_COMMIT_DIR)/
	@echo "views-commit: $(VIEWS_COMMITTED) copied into $(VIEWS_COMMIT_DIR)/"

$(ROUTED_OUT)/stamps/views_abstract.sha256 $(ROUTED_OUT)/stamps/views_ss.sha256 \
  $(ROUTED_OUT)/stamps/views_ff.sha256: $(ROUTED_OUT)/route/cluster_refiner.odb
$(ROUTED_OUT)/stamps/views_sdc.sha256: $(VIEWS_OUT)/cluster_refiner.v $(VIEWS_WORK)/figures_ss.tcl \
  $(VIEWS_WORK)/figures_ff.tcl

# GDS of the final stage
$(VIEWS_OUT)/cluster_refiner.gds: $(ROUTED_OUT)/final/cluster_refiner.gds
	@mkdir -p $(dir $@)
	cp $< $@

# Abstract with the keep-out free, and the netlist without taps and fillers
$(VIEWS_OUT)/cluster_refiner.lef $(VIEWS_OUT)/cluster_refiner.v &: $(ROUTED_OUT)/stamps/views_abstract.sha256
	@mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)
	FLOW_OUT=$(ROUTED_OUT) $(call layout,flow/views_abstract.tcl,$(VIEWS_WORK)/abstract.log)

# Parasitics and timing model of one corner, with the figures that the constraints and checks use
$(VIEWS_OUT)/cluster_refiner_%.lib $(VIEWS_OUT)/cluster_refiner_%.spef $(VIEWS_WORK)/figures_%.tcl: \
  $(ROUTED_OUT)/stamps/views_%.sha256
	@mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)
	FLOW_OUT=$(ROUTED_OUT) VIEWS_CORNER=$* $(call layout,flow/views_timing.tcl,$(VIEWS_WORK)/timing_$*.log)

# Functional constraints of each grade with the port budgets resolved at the pins
grade_period_1410 := 709
grade_period_1600 := 625

$(VIEWS_OUT)/cluster_refiner_%.sdc: $(ROUTED_OUT)/stamps/views_sdc.sha256
	FLOW_OUT=$(ROUTED_OUT) VIEWS_CORNER=ss VIEWS_GRADE=$* CORE_PERIOD=$(grade_period_$*) \
	  $(call layout,flow/views_sdc.tcl,$(VIEWS_WORK)/sdc_$*.log)

# Read the abstract back
$(VIEWS_WORK)/check_lef.pass: $(VIEWS_OUT)/cluster_refiner.lef $(VIEWS_OUT)/cluster_refiner.v \
  flow/views_checks.tcl flow/views_check_lef.tcl
	rm -f $@
	FLOW_OUT=$(ROUTED_OUT) $(call layout,flow/views_check_lef.tcl,$(VIEWS_WORK)/check_lef.log)
	touch $@

# Read the netlist, parasitics and constraints of one corner back, then its model
$(VIEWS_WORK)/check_spef_%.pass: $(VIEWS_OUT)/cluster_refiner.v $(VIEWS_OUT)/cluster_refiner_%.spef \
  $(VIEWS_CHECK_SDC) $(VIEWS_WORK)/figures_%.tcl flow/views_corner.tcl flow/views_checks.tcl \
  flow/views_check_spef.tcl
	rm -f $@
	FLOW_OUT=$(ROUTED_OUT) VIEWS_CORNER=$* VIEWS_CHECK_GRADE=$(lastword $(GRADES)) $(call layout,flow/views_check_spef.tcl,$(VIEWS_WORK)/check_spef_$*.log)
	touch $@

$(VIEWS_WORK)/check_model_%.pass: $(VIEWS_OUT)/cluster_refiner_%.lib $(VIEWS_OUT)/cluster_refiner.lef \
  $(VIEWS_OUT)/cluster_refiner.v $(VIEWS_CHECK_SDC) $(VIEWS_WORK)/check_spef_%.pass \
  flow/views_corner.tcl flow/views_checks.tcl flow/views_check_model.tcl
	rm -f $@
	FLOW_OUT=$(ROUTED_OUT) VIEWS_CORNER=$* VIEWS_CHECK_GRADE=$(lastword $(GRADES)) $(call layout,flow/views_check_model.tcl,$(VIEWS_WORK)/check_model_$*.log)
	touch $@

FORCE:
include checks/checks.mk
include checks/sims.mk
include checks/ci.mk

# Sign-off runs and continuous integration
SIGNOFF_THREADS ?= 8
STRICT_CHECKS := route-gate equiv $(if $(filter four_engine,$(BUILD)),pins-compare)
LISTED_CHECKS := check-placed check-routed-fanout check-routed-scan hold-report scan-sim xprop-sim

.PHONY: test early signoff own-checks check-routed-fanout check-routed-scan check-design-grades ci ci-flow

# Run a project check; its failure passes only while signoff/pending lists the check's key
listed = $(MAKE) --no-print-directory $(1) $(2) || \
  { grep -q "^$(1) " signoff/pending && echo "$(1): failed, listed in signoff/pending"; }

# Bench of both grades, with coverage and mutants at 1.6 GHz, whose configuration has every bench,
# and the function checks of the two-engine build
test: check-design-grades
	signoff run signoff/cluster_refiner_1600.toml -j $(SIGNOFF_THREADS) --only $(FUNCTION_CHECKS) \
	  --out build/signoff/test_1600
	signoff run signoff/cluster_refiner.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/test
	signoff run $(TWO_ENGINE_CONFIG) -j $(SIGNOFF_THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/test_two_engine

# Fail when the design file of the 1.6 GHz grade or of the two-engine build is not the one that
# design.json gives
check-design-grades:
	@$(MAKE) --no-print-directory -B design_1600.json design_two_engine.json >/dev/null
	@for file in design_1600.json design_two_engine.json; do \
	  git ls-files --error-unmatch $$file >/dev/null 2>&1 && git diff --quiet -- $$file || \
	    { echo "check-design-grades: FAIL: $$file is not committed as design.json gives it"; exit 1; }; \
	done
	@echo "check-design-grades: PASS"

# Constraints and taps of the placed design, at the grade that the layout closes
early: place
	signoff run $(SIGNOFF_LAYOUT_CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_OUT)/place/cluster_refiner.def \
	  --out $(EARLY_OUT)

# Fanout again after the clock tree and routing, whose repairs may add loads to the copies
check-routed-fanout:
	$(MAKE) --no-print-directory check-fanout CHECK_DIR=$(ROUTED_OUT)/route

# Chains again after routing, since the clock tree stage orders them anew
check-routed-scan:
	python3 -B checks/floorplan.py $(ROUTED_OUT)/route scan

# The project's own checks: the gate and the equivalence proof must pass, the target checks pass or are listed
own-checks: $(ROUTED_OUT)/route/cluster_refiner.odb $(OWN_CHECK_NEEDS)
	@failed=""; \
	for check in $(STRICT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(OWN_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	for check in $(LISTED_CHECKS); do \
	  $(call listed,$$check,$(OWN_CHECK_VARS)) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS or listed"

# The whole sign-off of both grades on the four-engine layout and of the two-engine build on its own,
# each routed and merged with its views, one run at a time, then the project's own checks of both
# layouts. A release run adds --release to the flags of the whole runs.
SIGNOFF_FLAGS ?= --record

signoff: eco-final views $(PINS_REFERENCE)
	$(MAKE) --no-print-directory BUILD=two_engine eco-final views
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$$name || failed="$$failed $$name"; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory BUILD=two_engine own-checks || failed="$$failed own-checks-two-engine"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi

# Continuous integration, the README's test command. The function checks and the two-engine flow run
# beside the four-engine flow, each flow's steps in order, and their logs follow the flow's.
ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory test > build/ci_test.log 2>&1 & test_job=$$!; \
	$(MAKE) --no-print-directory BUILD=two_engine ci-flow > build/ci_two_engine.log 2>&1 & two_engine_job=$$!; \
	status=0; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	wait $$two_engine_job || { echo "ci: FAIL: make BUILD=two_engine ci-flow"; status=1; }; \
	wait $$test_job || { echo "ci: FAIL: make test"; status=1; }; \
	cat build/ci_two_engine.log build/ci_test.log; \
	exit $$status

# Flow steps of one build in continuous integration: the four-engine layout with every own check, the
# two-engine layout through detailed routing with its timing ECO, route gate and equivalence proof
ci-flow:
	@for step in $(CI_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "ci: FAIL: make BUILD=$(BUILD) $$step"; exit 1; }; \
	done

# Proofs of the four-engine RTL of a commit against release 2.2's patched RTL, rebuilt from its
# release commit: make proof-release-2.2 PROOF_COMMIT=COMMIT. The commit's RTL is synthesized at its
# own default engine count, and the netlist is proved against the reference of release 2.2's RTL.
RELEASE_2_2_COMMIT := b96d80b
PROOF_DIR := build/proofs
PROOF_COMMIT ?= HEAD

.PHONY: proof-release-2.2

proof-release-2.2: NUM_ENGINES :=
proof-release-2.2:
	rm -rf $(PROOF_DIR)/release_2_2 $(PROOF_DIR)/candidate
	mkdir -p $(PROOF_DIR)/release_2_2 $(PROOF_DIR)/candidate

	@# Rebuild release 2.2's RTL from its release commit and patch
	git archive $(RELEASE_2_2_COMMIT) rtl eco/rtl.patch | tar -x -C $(PROOF_DIR)/release_2_2
	patch -p1 -d $(PROOF_DIR)/release_2_2 < $(PROOF_DIR)/release_2_2/eco/rtl.patch

	@# Synthesize the commit's RTL at its default engine count
	git archive $$(git rev-parse $(PROOF_COMMIT)) rtl constraints | tar -x -C $(PROOF_DIR)/candidate
	@echo "proof: $$(git rev-parse --short $(PROOF_COMMIT)) against release 2.2 ($(RELEASE_2_2_COMMIT))"
	$(call synthesize_in,$(PROOF_DIR)/candidate,$(PROOF_DIR)/candidate/synth,$(PROOF_DIR)/candidate/synth.log)
	$(MAKE) --no-print-directory equiv EQUIV_DESIGN=design.json EQUIV_REF_DIR=$(PROOF_DIR)/release_2_2/ \
	  EQUIV_NETLIST=$(PROOF_DIR)/candidate/synth/cluster_refiner.v EQUIV_STAGES=$(PROOF_DIR)/candidate/synth/stages \
	  EQUIV_DIR=$(PROOF_DIR)/equiv EQUIV_RENAME= EQUIV_VIA=

# Scan shift and four-state simulations

include tools/sims.mk

CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
MACRO_MODELS := $(sort $(wildcard model/macros/*.sv))
SIM_FAULT_DIR := $(BUILD_DIR)/checks/faults

SCAN_NETLIST ?= $(ROUTED_OUT)/route/cluster_refiner.v
SCAN_DEF ?= $(ROUTED_OUT)/route/cluster_refiner.def
SCAN_OUT ?= $(BUILD_DIR)/scan
XPROP_NETLIST ?= $(ROUTED_OUT)/route/cluster_refiner.v
XPROP_RTL ?= rtl
XPROP_OUT ?= $(BUILD_DIR)/xprop

# The kit models RVT cells only, so every cell is renamed to its RVT twin of the same function
rvt_netlist = sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' $(1) > $(2)

# Fail a run that ended without its testbench's PASS line
passed = grep -q "^$(1): PASS" $(2) || { echo "$(1): FAIL: no PASS line in $(2)"; exit 1; }

.PHONY: scan-sim xprop-sim xprop-sim-netlist xprop-sim-rtl fault-scan_sim fault-xprop_sim

# Shift through every chain of the routed netlist, against the chains traced from its DEF
scan-sim:
	@mkdir -p $(SCAN_OUT)
	python3 -B checks/scan_chains.py $(SCAN_DEF) $(SCAN_OUT)/chains.svh
	$(call rvt_netlist,$(SCAN_NETLIST),$(SCAN_OUT)/cluster_refiner_rvt.v)
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_OUT)/cluster_refiner_rvt.v tests/scan/scan_tb.sv > $(SCAN_OUT)/files.f
	$(call simulate,scan_tb,$(SCAN_OUT)/files.f,$(SCAN_OUT),$(SCAN_OUT)/scan_sim.log)
	@$(call passed,scan_tb,$(SCAN_OUT)/scan_sim.log)

# Run the four-state test on the routed netlist and on the RTL, then fail if either failed
xprop-sim:
	@failed=""; \
	for view in netlist rtl; do \
	  $(MAKE) --no-print-directory xprop-sim-$$view || failed="$$failed $$view"; \
	done; \
	if [ -n "$$failed" ]; then echo "xprop-sim: FAIL:$$failed"; exit 1; fi; \
	echo "xprop-sim: PASS"

xprop-sim-netlist:
	@mkdir -p $(XPROP_OUT)/netlist
	$(call rvt_netlist,$(XPROP_NETLIST),$(XPROP_OUT)/netlist/cluster_refiner_rvt.v)
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(XPROP_OUT)/netlist/cluster_refiner_rvt.v tests/xprop/xprop_tb.sv \
	  > $(XPROP_OUT)/netlist/files.f
	$(call simulate,xprop_tb,$(XPROP_OUT)/netlist/files.f,$(XPROP_OUT)/netlist,$(XPROP_OUT)/netlist/xprop_sim.log)
	@$(call passed,xprop_tb,$(XPROP_OUT)/netlist/xprop_sim.log)

# The RTL instantiates the kit's clock gate, so it takes the cell models too. It is built with the
# build's engine count, which the testbench prints and the log must show.
xprop-sim-rtl:
	@mkdir -p $(XPROP_OUT)/rtl
	test -f $(XPROP_RTL)/refiner_pkg.sv
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(XPROP_RTL)/refiner_pkg.sv \
	  $(filter-out %/refiner_pkg.sv,$(sort $(wildcard $(XPROP_RTL)/*.sv))) tests/xprop/xprop_tb.sv \
	  > $(XPROP_OUT)/rtl/files.f
	$(call simulate,xprop_tb,$(XPROP_OUT)/rtl/files.f,$(XPROP_OUT)/rtl,$(XPROP_OUT)/rtl/xprop_sim.log,CLUSTER_REFINER_ENGINES=$(NUM_ENGINES))
	@grep -qx "xprop_tb: RTL of $(NUM_ENGINES) engines" $(XPROP_OUT)/rtl/xprop_sim.log || \
	  { echo "xprop_tb: FAIL: the RTL was not built with $(NUM_ENGINES) engines"; exit 1; }
	@$(call passed,xprop_tb,$(XPROP_OUT)/rtl/xprop_sim.log)

# Planted faults: a netlist with two flops swapped in chain 3 and chain 9 cut, and an RTL whose
# output streaming flag has no reset
fault-scan_sim:
	python3 -B checks/faults/sim_faults.py scan_sim $(SCAN_NETLIST) $(SCAN_DEF) \
	  $(SIM_FAULT_DIR)/scan_sim/cluster_refiner.v

fault-xprop_sim:
	python3 -B checks/faults/sim_faults.py xprop_sim $(XPROP_RTL) $(SIM_FAULT_DIR)/xprop_sim/rtl

# Planted fault: a copy of the builder whose bit 31 takes the flag without the read gate
.PHONY: fault-xprop_flag

fault-xprop_flag:
	@mkdir -p $(SIM_FAULT_DIR)/xprop_flag
	python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	  old = "reading ? {output_start && edges_dropped, read_data[30:0]} : 32'"'"'d0"; \
	  new = "{edges_dropped, reading ? read_data[30:0] : 31'"'"'d0}"; \
	  sys.exit("fault-xprop_flag: no output term") if text.count(old) != 1 else open(sys.argv[2], "w").write(text.replace(old, new))' \
	  $(XPROP_RTL)/cluster_builder.sv $(SIM_FAULT_DIR)/xprop_flag/cluster_builder.sv

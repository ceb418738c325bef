# Gates of continuous integration

# The gate reads what the route stage has built and builds nothing itself.
ROUTE_DIR ?= $(ROUTED_OUT)/route
GATE_SDC_DIR ?= constraints

.PHONY: route-gate fault-route_gate

# Say FAIL also when the gate stops on an error before its verdict
route-gate:
	@mkdir -p $(CHECK_LOG)
	ROUTE_DIR=$(ROUTE_DIR) ROUTE_REPORT_DIR=$(ROUTED_OUT)/reports GATE_SDC_DIR=$(GATE_SDC_DIR) GATE_LOG_DIR=$(CHECK_LOG) \
	  FLOW_THREADS=$(CHECK_THREADS) $(call layout,checks/route_gate.tcl,$(CHECK_LOG)/route_gate.log) || \
	  { grep -qx "route-gate: FAIL" $(CHECK_LOG)/route_gate.log || echo "route-gate: FAIL: stopped on an error"; exit 1; }
	@tail -n 1 $(CHECK_LOG)/route_gate.log | grep -qx "route-gate: PASS" || \
	  { echo "route-gate: FAIL: no verdict"; exit 1; }

# Planted fault: the functional mode file with a misspelt port name
fault-route_gate:
	@mkdir -p $(FAULT_DIR)/route_gate
	sed 's/get_ports scan_en\]/get_ports scan_enable]/' constraints/func.sdc > $(FAULT_DIR)/route_gate/func.sdc
	cp constraints/shift.sdc $(FAULT_DIR)/route_gate/shift.sdc
	grep -q "get_ports scan_enable\]" $(FAULT_DIR)/route_gate/func.sdc

# Tool calls of the flow steps

# Synthesis: $(call synthesize,OUT_DIR,LOG)
synthesize = gatesyn tools/synthesis.tcl $(1) $(FLOW_THREADS) $(NUM_ENGINES) 2>&1 | tee $(2)

# Synthesis of a patched copy, run in the copy's folder: $(call synthesize_in,SOURCE_DIR,OUT_DIR,LOG)
synthesize_in = cd $(1) && gatesyn $(CURDIR)/tools/synthesis.tcl $(abspath $(2)) $(FLOW_THREADS) $(NUM_ENGINES) 2>&1 \
  | tee $(abspath $(3))

# Layout steps, each an OpenROAD Tcl script: $(call layout,SCRIPT,LOG)
layout = laypnr -exit $(1) 2>&1 | tee $(2)

# Tool versions for the stage stamps
tool_versions := $(shell gatesyn --version; laypnr --version)

# Equivalence of the routed netlist and the RTL
include tools/equiv.mk

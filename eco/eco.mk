# Functional ECO on the routed layout of release 1.1

# The frozen flow builds build/flow as before. The ECO patches copies of the RTL and the bench,
# synthesizes the patched RTL with the same script, copies the changed registers' cones into the
# routed layout, and writes its own layout, GDS and views under build/eco.
ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_NETLIST := $(ECO_OUT)/synth/cluster_refiner.v
ECO_ROUTE := $(ECO_OUT)/route/cluster_refiner.odb
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_FROZEN := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv)) $(CONSTRAINTS)

.PHONY: eco eco-sources eco-synth eco-final

eco: $(ECO_ROUTE)
eco-sources: $(ECO_SRC)/ready
eco-synth: $(ECO_NETLIST)
eco-final: $(ECO_OUT)/final/cluster_refiner.gds

# Stage inputs, stamped by content as the flow's stages are
eco_sources_inputs := $(ECO_FROZEN) $(ECO_PATCHES)
eco_synth_inputs := $(ECO_SRC)/ready tools/synthesis.tcl
eco_synth_settings := NUM_ENGINES=$(NUM_ENGINES)
eco_cone_inputs := $(ECO_NETLIST) flow/libraries.tcl eco/cone.tcl eco/registers.tcl
eco_route_inputs := $(FLOW_OUT)/route/cluster_refiner.odb $(ECO_OUT)/cone/cone.tcl $(FLOW_COMMON) flow/corners.tcl \
  flow/clock_report.tcl \
  flow/report_timing.tcl eco/eco.tcl
eco_final_inputs := $(ECO_OUT)/route/cluster_refiner.def flow/final.py

$(ECO_OUT)/stamps/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $($*_inputs); echo "$($*_settings) $(tool_versions)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $* changed"; fi

$(ECO_OUT)/stamps/eco_synth.sha256: $(ECO_SRC)/ready
$(ECO_OUT)/stamps/eco_cone.sha256: $(ECO_NETLIST)
$(ECO_OUT)/stamps/eco_route.sha256: $(FLOW_OUT)/route/cluster_refiner.odb $(ECO_OUT)/cone/cone.tcl
$(ECO_OUT)/stamps/eco_final.sha256: $(ECO_ROUTE)

# Copy the frozen RTL, constraints, bench and model, and apply the patches. The list of the patched
# RTL's checksums marks the copy as ready, so that synthesis is redone only when the RTL changes.
$(ECO_SRC)/ready: $(ECO_OUT)/stamps/eco_sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl constraints tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC) < $$patch; done
	cd $(ECO_SRC) && sha256sum rtl/*.sv constraints/*.sdc > ready

# Synthesize the patched RTL with the frozen synthesis script
$(ECO_NETLIST): $(ECO_OUT)/stamps/eco_synth.sha256
	@mkdir -p $(ECO_OUT)/synth
	$(call synthesize_in,$(ECO_SRC),$(ECO_OUT)/synth,$(ECO_OUT)/synth/synth.log)

# Cones of the changed registers in the patched netlist
$(ECO_OUT)/cone/cone.tcl: $(ECO_OUT)/stamps/eco_cone.sha256
	@mkdir -p $(dir $@)
	ECO_SYNTH=$(ECO_NETLIST) ECO_CONE=$@ $(call layout,eco/cone.tcl,$(ECO_OUT)/cone/cone.log)

# Copy the cones into the routed layout, route and repair the changed nets
$(ECO_ROUTE): $(ECO_OUT)/stamps/eco_route.sha256
	@mkdir -p $(ECO_OUT)/route $(ECO_OUT)/reports
	ECO_OUT=$(ECO_OUT) ECO_CONE=$(ECO_OUT)/cone/cone.tcl $(call layout,eco/eco.tcl,$(ECO_OUT)/route/route.log)

$(ECO_OUT)/route/cluster_refiner.def $(ECO_OUT)/route/cluster_refiner.v $(ECO_OUT)/route/cluster_refiner.spef: $(ECO_ROUTE)

# GDS merged with the cells' layouts, and the layout picture of the release
$(ECO_OUT)/final/cluster_refiner.gds: $(ECO_OUT)/stamps/eco_final.sha256
	@mkdir -p $(dir $@)
	klayout -zz -r flow/final.py -rd def_path=$(ECO_OUT)/route/cluster_refiner.def -rd gds_path=$@ \
	  -rd picture_path=doc/layout.png 2>&1 | tee $(ECO_OUT)/final/final.log

# Metal-only change of release 2.2 on release 2.1's routed layout

# The frozen flow and its timing ECO build release 2.1's layout in build/flow and build/eco as before.
# The change patches copies of the RTL, model and benches, synthesizes the patched RTL with the frozen
# script for the equivalence proofs, wires spare cells on a copy of the routed layout, and writes its
# own layout, GDS and views under build/metal.
METAL_SRC := $(METAL_OUT)/src
METAL_NETLIST := $(METAL_OUT)/synth/cluster_refiner.v
METAL_ROUTE := $(METAL_OUT)/route/cluster_refiner.odb
METAL_PATCHES := $(sort $(wildcard eco/*.patch))
METAL_FROZEN := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv tests/*/*.sv)) $(CONSTRAINTS)

.PHONY: metal-sources metal-synth

metal-sources: $(METAL_SRC)/ready
metal-synth: $(METAL_NETLIST)

# Stage inputs, stamped by content as the flow's stages are
metal_sources_inputs := $(METAL_FROZEN) $(METAL_PATCHES)
metal_synth_inputs := $(METAL_SRC)/ready tools/synthesis.tcl
metal_synth_settings := NUM_ENGINES=$(NUM_ENGINES) CORE_PERIOD=$(CORE_PERIOD)

$(METAL_OUT)/stamps/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $($*_inputs); echo "$($*_settings) $(tool_versions)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $* changed"; fi

$(METAL_OUT)/stamps/metal_synth.sha256: $(METAL_SRC)/ready

# Copy the frozen RTL, constraints, model and benches, and apply the patches. The list of the patched
# RTL's checksums marks the copy as ready, so that synthesis is redone only when the RTL changes.
$(METAL_SRC)/ready: $(METAL_OUT)/stamps/metal_sources.sha256
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl constraints tb model tests $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch; done
	cd $(METAL_SRC) && sha256sum rtl/*.sv constraints/*.sdc > ready

# Synthesize the patched RTL with the frozen synthesis script
$(METAL_NETLIST): $(METAL_OUT)/stamps/metal_synth.sha256
	@mkdir -p $(METAL_OUT)/synth
	$(call synthesize_in,$(METAL_SRC),$(METAL_OUT)/synth,$(METAL_OUT)/synth/synth.log)

# Wire the spare cells on release 2.1's routed layout and route the changed nets
.PHONY: metal-eco metal-final

metal-eco: $(METAL_ROUTE)
metal-final: $(METAL_OUT)/final/cluster_refiner.gds

metal_route_inputs := $(ECO_OUT)/route/cluster_refiner.odb $(FLOW_COMMON) flow/corners.tcl flow/clock_report.tcl \
  flow/route_report.tcl eco/flag.tcl eco/spare_cells.txt
metal_route_settings := CORE_PERIOD=$(CORE_PERIOD)
metal_final_inputs := $(METAL_OUT)/route/cluster_refiner.def flow/final.py

$(METAL_OUT)/stamps/metal_route.sha256: $(ECO_OUT)/route/cluster_refiner.odb
$(METAL_OUT)/stamps/metal_final.sha256: $(METAL_ROUTE)

# Compare the rebuilt start with release 2.1's digest first, since a start that differs from the
# delivered base would need new base masks
$(METAL_ROUTE): $(METAL_OUT)/stamps/metal_route.sha256 $(ECO_OUT)/final/cluster_refiner.gds
	@mkdir -p $(METAL_OUT)/route $(METAL_OUT)/reports
	$(MAKE) --no-print-directory base-digest-start 2>&1 | tee $(METAL_OUT)/reports/digest_start.log
	START_OUT=$(ECO_OUT) METAL_OUT=$(METAL_OUT) $(call layout,eco/flag.tcl,$(METAL_OUT)/route/route.log)

$(METAL_OUT)/route/cluster_refiner.def $(METAL_OUT)/route/cluster_refiner.v $(METAL_OUT)/route/cluster_refiner.spef: \
  $(METAL_ROUTE)

# GDS merged with the cells' layouts, and the layout picture of the release
$(METAL_OUT)/final/cluster_refiner.gds: $(METAL_OUT)/stamps/metal_final.sha256
	@mkdir -p $(dir $@)
	klayout -zz -r flow/final.py -rd def_path=$(METAL_OUT)/route/cluster_refiner.def -rd gds_path=$@ \
	  -rd picture_path=doc/layout.png 2>&1 | tee $(METAL_OUT)/final/final.log
	$(MAKE) --no-print-directory base-digest-result 2>&1 | tee $(METAL_OUT)/reports/digest_result.log
include eco/digest.mk

# The flag register of the patched RTL is a spare flop of the layout, whose name no RTL register
# matches; the equivalence proof gets the map from the list of spares
METAL_FLAG_RENAME := $(shell awk '$$1 == "flag" { print $$2 "=edges_dropped" }' eco/spare_cells.txt)

# Compare the abstract's pin sections with release 2.1's, built from its layout
.PHONY: pins-compare metal-start-abstract

metal-start-abstract:
	$(MAKE) --no-print-directory $(ECO_OUT)/views/cluster_refiner.lef ROUTED_OUT=$(ECO_OUT)

pins-compare: metal-start-abstract
	$(MAKE) --no-print-directory $(METAL_OUT)/views/cluster_refiner.lef ROUTED_OUT=$(METAL_OUT)
	python3 -B eco/pins_compare.py $(ECO_OUT)/views/cluster_refiner.lef $(METAL_OUT)/views/cluster_refiner.lef

# Planted fault: a copy of the changed abstract with one pin shape moved by 10 nm
fault-pins_compare:
	@mkdir -p build/checks/faults/pins_compare
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r"(RECT\s+[0-9.]+\s+)([0-9.]+)", lambda match: match.group(1) + f"{float(match.group(2)) + 0.01:.3f}", text, count=1); \
	  sys.exit("fault-pins_compare: no pin shape") if count != 1 else open(sys.argv[2], "w").write(text)' \
	  $(METAL_OUT)/views/cluster_refiner.lef build/checks/faults/pins_compare/cluster_refiner.lef

# Planted fault: a copy of the patched builder whose bit 31 takes the flag without the read gate
fault-xprop_flag:
	@mkdir -p build/checks/faults/xprop_flag
	python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	  old = "reading ? {output_start && edges_dropped, read_data[30:0]} : 32'"'"'d0"; \
	  new = "{edges_dropped, reading ? read_data[30:0] : 31'"'"'d0}"; \
	  sys.exit("fault-xprop_flag: no output term") if text.count(old) != 1 else open(sys.argv[2], "w").write(text.replace(old, new))' \
	  $(METAL_SRC)/rtl/cluster_builder.sv build/checks/faults/xprop_flag/cluster_builder.sv

# Worst setup slack at the slow corner and hold slack at the fast corner through each changed net, in
# release 2.1's layout and in the changed one, at the closure period
.PHONY: metal-slack

metal-slack: $(METAL_ROUTE)
	grep '^flag: route again' $(METAL_OUT)/route/route.log | awk '{ print $$4 }' > $(METAL_OUT)/reports/changed_nets.txt
	for layout in $(ECO_OUT) $(METAL_OUT); do \
	  SLACK_OUT=$$layout SLACK_NETS=$(METAL_OUT)/reports/changed_nets.txt \
	    SLACK_REPORT=$(METAL_OUT)/reports/net_slack_$$(basename $$layout).txt \
	    $(call layout,eco/net_slack.tcl,$(METAL_OUT)/reports/net_slack_$$(basename $$layout).log) > /dev/null; \
	done
	{ echo "net                                      2.1 setup 2.1 hold  2.2 setup 2.2 hold"; \
	  paste $(METAL_OUT)/reports/net_slack_eco.txt $(METAL_OUT)/reports/net_slack_metal.txt | \
	  awk '{ printf "%-40s %9s %8s %10s %8s\n", $$1, $$2, $$3, $$5, $$6 }'; } | tee $(METAL_OUT)/reports/net_slack.txt

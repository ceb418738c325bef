# Equivalence of the routed netlist and the RTL, proved by eqcheck

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# folder behind the build's equiv folder with every input in in/ below it.
EQUIV_DIR ?= $(BUILD_DIR)/equiv
EQUIV_NETLIST ?= $(FLOW_OUT)/route/cluster_refiner.v
EQUIV_STAGES ?= $(FLOW_OUT)/synth/stages
EQUIV_DESIGN ?= design.json
EQUIV_THREADS ?= 8
EQUIV_BUDGET_S ?= 1200
EQUIV_RENAME ?=
EQUIV_VIA ?=
EQUIV_REF_DIR ?=
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz)) \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(addprefix $(EQUIV_LIB_DIR)/,fakeram7_64x256.lib fakeregfile_128x64.lib fakeram7_256x32.lib)
EQUIV_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EQUIV_DESIGN)"))["files"]))')
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(EQUIV_DESIGN)"))["clocks"]))')

.PHONY: equiv

equiv:
	@test -f $(EQUIV_NETLIST) || { echo "equiv: FAIL: no routed netlist $(EQUIV_NETLIST)"; exit 1; }
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "equiv: FAIL: no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/report.json
	mkdir -p $(EQUIV_DIR)/in

	@# Write the reference from the RTL (of EQUIV_REF_DIR if given), without the scan outputs that stitching connects
	gatesyn ref --top cluster_refiner -D CLUSTER_REFINER_ENGINES=$(NUM_ENGINES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --ignore-assertions --remove-port scan_out --threads $(EQUIV_THREADS) -o $(EQUIV_DIR)/in/ref.v \
	  --findings $(EQUIV_DIR)/in/ref.findings $(addprefix $(EQUIV_REF_DIR),$(EQUIV_RTL)) 2>&1 | tee $(EQUIV_DIR)/ref.log
	@echo "equiv: reference findings by kind:" $$(cut -d' ' -f1 $(EQUIV_DIR)/in/ref.findings | sort | uniq -c | xargs)

	@# Copy the routed netlist without the scan outputs and with each register clone merged into its original.
	@# With EQUIV_VIA, the RTL is proved against that netlist and it against the routed one in a second job.
	python3 -B tools/equiv_netlist.py $(or $(EQUIV_VIA),$(EQUIV_NETLIST)) cluster_refiner $(EQUIV_DIR)/in/net.v scan_out \
	  $(if $(EQUIV_VIA),,$(EQUIV_RENAME))
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	$(call equiv_job,in/ref.v,in/stages,$(EQUIV_DIR)/job.yaml)
	@$(call equiv_prove,$(EQUIV_DIR),$(if $(EQUIV_VIA),first step: RTL against $(EQUIV_VIA)))
	$(if $(EQUIV_VIA),rm -rf $(EQUIV_DIR)/via && mkdir -p $(EQUIV_DIR)/via/in)
	$(if $(EQUIV_VIA),cp $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/via/in/gold.v && cp $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_DIR)/via/in/)
	$(if $(EQUIV_VIA),python3 -B tools/equiv_netlist.py $(EQUIV_NETLIST) cluster_refiner $(EQUIV_DIR)/via/in/net.v scan_out \
	  $(EQUIV_RENAME))
	$(if $(EQUIV_VIA),$(call equiv_job,in/gold.v,,$(EQUIV_DIR)/via/job.yaml))
	@$(if $(EQUIV_VIA),$(call equiv_prove,$(EQUIV_DIR)/via,second step: $(EQUIV_VIA) against $(EQUIV_NETLIST)))

# Write a job: both clocks, scan_en held at 0, macros compared at their pins: $(call equiv_job,GOLDEN,HINTS,JOB)
equiv_job = { echo "input_paths:"; \
  echo "  - ['$(1)', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: 'cluster_refiner'"; \
  echo "verilog_design2_top: 'cluster_refiner'"; \
  echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$$(printf "'%s', " $(EQUIV_CLOCKS) | sed 's/, $$//')]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  $(if $(2),echo "hints: ['$(2)']";) \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
} > $(3)

# Prove in the job's folder, passing on exit 0 alone: $(call equiv_prove,DIR,WHAT)
equiv_prove = cd "$$(readlink -f $(1))"; start=$$(date +%s); status=0; \
  eqcheck --config job.yaml 2>&1 | tee run.log || status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  if [ $$status -ne 0 ]; then echo "equiv: FAIL with exit $$status after $$seconds s$(if $(2), in the $(2))"; exit 1; fi; \
  echo "equiv: PASS in $$seconds s$(if $(2), in the $(2))"


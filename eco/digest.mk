# Base digest of release 2.1

# The targets read what make has built and build nothing, so that a missing DEF or GDS fails the
# compare instead of starting a rebuild of release 2.1's layout.
BASE_DIGEST := eco/base_2_1.digest
DIGEST_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
DIGEST_START_DEF ?= build/eco/route/cluster_refiner.def
DIGEST_START_GDS ?= build/eco/final/cluster_refiner.gds
DIGEST_RESULT_DEF ?= build/metal/route/cluster_refiner.def
DIGEST_RESULT_GDS ?= build/metal/final/cluster_refiner.gds
DIGEST_REFERENCE ?= $(DIGEST_START_DEF)
DIGEST_SOURCE ?= the build of release commit 1c7e768
DIGEST_FAULT := build/checks/faults/base_digest

.PHONY: base-digest-start base-digest-result base-digest-write fault-base_digest

# Rebuilt start, equal in every component and every layer
base-digest-start:
	$(DIGEST_PYTHON) -B eco/base_digest.py compare --mode start --digest $(BASE_DIGEST) \
	  --def $(DIGEST_START_DEF) --gds $(DIGEST_START_GDS)

# Changed layout, equal in every component and base layer, with the routing layers listed
base-digest-result:
	$(DIGEST_PYTHON) -B eco/base_digest.py compare --mode result --digest $(BASE_DIGEST) \
	  --def $(DIGEST_RESULT_DEF) --gds $(DIGEST_RESULT_GDS) --reference $(DIGEST_REFERENCE)

# Regenerate the digest from a release build, given as DIGEST_DEF and DIGEST_GDS
base-digest-write:
	@if [ -z "$(DIGEST_DEF)" ] || [ -z "$(DIGEST_GDS)" ]; then \
	  echo "base-digest: FAIL: give DIGEST_DEF and DIGEST_GDS"; exit 1; fi
	$(DIGEST_PYTHON) -B eco/base_digest.py write --def $(DIGEST_DEF) --gds $(DIGEST_GDS) \
	  --source "$(DIGEST_SOURCE)" --output $(BASE_DIGEST)

# Move one logic cell of the start by one site and merge its GDS as the final stage does. Compared
# with the digest, the damaged copy must fail and name that cell.
fault-base_digest:
	@mkdir -p $(DIGEST_FAULT)
	$(DIGEST_PYTHON) -B eco/base_digest_fault.py $(DIGEST_START_DEF) $(DIGEST_FAULT)
	klayout -zz -r flow/final.py -rd def_path=$(DIGEST_FAULT)/cluster_refiner.def \
	  -rd gds_path=$(DIGEST_FAULT)/cluster_refiner.gds -rd picture_path=$(DIGEST_FAULT)/layout.png \
	  2>&1 | tee $(DIGEST_FAULT)/final.log

# Kairouan-PTE build and checks
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

NUM_CORES ?= 8
SIGNOFF_CONFIG := signoff/pte.toml

.PHONY: ci test bench coverage open-tests signoff own-checks clean

# what CI runs: the RTL checks and the flow through placement side by side, then the placed checks
# CI places without timing, which takes one minute where the flow's timing-driven global placement
# takes 25, and legalizes, so that the supply check sees every cell on its rails.
PTE_CI_FLOW := PTE_FLOW_VARIANT=ci PTE_GPL_TIMING_DRIVEN=0

ci: test

test:
	$(MAKE) -j 2 bench place $(PTE_CI_FLOW)
	$(MAKE) early check-floorplan check-floorplan-cases xcheck $(PTE_CI_FLOW)

# function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# directed tests of open review cases, expected to fail on this revision
open-tests:
	tb/run_bench.sh --open

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only coverage --out build/signoff/coverage

# Whole sign-off of both revisions. For each: the flow to GDS, a first run of the command for the
# parasitics that the ECO repairs on, the ECO (repair, then routing from the start), a second run on
# the ECO layout for the parasitics of a swap-only second ECO pass, that pass and its views, then the
# recorded run on the second pass's layout. Then the project's own checks on those layouts. Each
# part runs whatever the others gave, and any failure fails the target.
PTE_ECO2_SPEF = PTE_ECO_VT_ONLY=1 PTE_ECO_SPEF_SLOW=$(CURDIR)/build/signoff/$(1)/parasitics/SS.spef \
  PTE_ECO_SPEF_FAST=$(CURDIR)/build/signoff/$(1)/parasitics/FF.spef

signoff:
	@status=0; \
	$(MAKE) views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out build/signoff/pte || status=1; \
	$(MAKE) eco || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) -D layout=base_eco --out build/signoff/pte_eco || status=1; \
	$(MAKE) eco-repair eco-finish PTE_FLOW_VARIANT=base_eco $(call PTE_ECO2_SPEF,pte_eco) || status=1; \
	$(MAKE) views PTE_FLOW_VARIANT=base_eco_eco || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) -D layout=base_eco_eco --record --out build/signoff/pte_eco2 || status=1; \
	$(MAKE) prefetch-views prefetch-frozen-start || status=1; \
	signoff run signoff/pte_prefetch.toml -j $(NUM_CORES) --out build/signoff/pte_prefetch || status=1; \
	$(MAKE) prefetch-eco || status=1; \
	signoff run signoff/pte_prefetch.toml -j $(NUM_CORES) -D layout=prefetch_eco --out build/signoff/pte_prefetch_eco || status=1; \
	$(MAKE) prefetch-eco2 || status=1; \
	$(MAKE) views PTE_FLOW_VARIANT=prefetch_eco_eco PTE_VIEW_NAME=pte_prefetch || status=1; \
	signoff run signoff/pte_prefetch.toml -j $(NUM_CORES) -D layout=prefetch_eco_eco --record \
	  --out build/signoff/pte_prefetch_eco2 || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The project's own checks on both layouts of the ECO's second pass
own-checks:
	@status=0; \
	for layout in base_eco_eco prefetch_eco_eco; do \
	  source=$${layout%_eco_eco}; \
	  $(MAKE) scan-shift PTE_SCAN_DB=$(PTE_FLOW_WORK)/results/asap7/pte/$$layout/6_final.odb \
	    PTE_SCAN_DESCRIPTION=$(PTE_FLOW_WORK)/results/asap7/pte/$$source/scan_chains_cts.txt || status=1; \
	  $(MAKE) check-layout-final PTE_FLOW_VARIANT=$$layout \
	    PTE_LAYOUT_START_DB=$(PTE_FLOW_WORK)/results/asap7/pte/$$source/3_5_place_dp.odb \
	    PTE_LAYOUT_WORK=$(CURDIR)/build/checks_$$layout || status=1; \
	done; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) check-layout-cases check-flow-cases || status=1; \
	$(MAKE) check-outline check-outline-cases || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff

include flow/flow.mk
include scripts/checks.mk
-include model/murphi/model.mk
include scripts/layout.mk
include eco/eco.mk

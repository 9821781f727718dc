# Kairouan-PTE build and checks
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

NUM_CORES ?= 8
SIGNOFF_CONFIG := signoff/pte.toml

.PHONY: ci test bench coverage open-tests signoff clean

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

# Whole sign-off of the base: the flow to GDS and the hand-off views, the command in every mode
# and corner, and the project's own checks on the final layout. Each part runs whatever the
# others gave, and any failure fails the target.
signoff: views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out build/signoff/pte || status=1; \
	$(MAKE) scan-shift PTE_SCAN_DB=$(PTE_RESULTS)/6_final.odb || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) check-layout-final check-layout-cases || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff

include flow/flow.mk
include scripts/checks.mk
-include model/murphi/model.mk
include scripts/layout.mk
include eco/eco.mk

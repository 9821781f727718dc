# Kairouan-PTE build and checks
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

NUM_CORES ?= 8
SIGNOFF_CONFIG := signoff/pte.toml

.PHONY: ci test bench coverage open-tests clean

# what CI runs: the RTL checks and the flow through placement side by side, then the placed checks
ci: test

test:
	$(MAKE) -j 2 bench place
	$(MAKE) early check-floorplan check-floorplan-cases xcheck

# function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# directed tests of open review cases, expected to fail on this revision
open-tests:
	tb/run_bench.sh --open

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only coverage --out build/signoff/coverage

clean:
	rm -rf build/flow build/signoff

include flow/flow.mk
include scripts/checks.mk
-include model/murphi/model.mk

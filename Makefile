# Kairouan-PTE build and checks
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

# Jobs of the bench's signoff runs (make test, make bench, make coverage): 14 of the machine's 15
# cores, since the placement chain beside them in make test is mostly synthesis on one core
NUM_CORES ?= 14
SIGNOFF_CONFIG := signoff/pte.toml

.PHONY: ci test bench coverage open-tests signoff own-checks clean

# what CI runs: the RTL checks and the flow through placement side by side, then the placed checks
# side by side with the final revision's patches and its bench
# CI places without timing, which takes one minute where the flow's timing-driven global placement
# takes 25, and legalizes without electrical repair, so that the supply check sees every cell on its
# rails. None of CI's placed checks judges slew or capacitance.
PTE_CI_FLOW := PTE_FLOW_VARIANT=ci PTE_GPL_TIMING_DRIVEN=0 PTE_PLACE_REPAIR=0

ci: test

test:
	$(MAKE) -j 2 bench place $(PTE_CI_FLOW)
	$(MAKE) -j 5 -O early check-floorplan check-floorplan-cases xcheck prefetch-bench $(PTE_CI_FLOW) PTE_PREFETCH_JOBS=10

# function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# directed tests of open review cases, expected to fail on this revision
open-tests:
	tb/run_bench.sh --open

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only coverage --out build/signoff/coverage

# Whole sign-off of both revisions from this checkout. The base's floorplan comes first, since the
# final revision's frozen start is taken from it; then the two revisions run side by side, each as
# one chain: the flow to GDS (hold and slew repaired on the global routes, flow/grt_post.tcl), a
# first signoff run for the extracted parasitics (--only parasitics), the ECO's swap-only pass on
# them (threshold-voltage swaps, which need no routing), a signoff run of its timing group (--only
# parasitics,timing), the hold ECO at clock gates on those timing facts (the clock gates on the
# capture clock path of each hold miss at the fast corner to SLVT, with no cell moved and no wire
# routed again; the layout goes on unchanged where there is none), the hand-off views of its layout, and the
# recorded whole run (--record, both modes, every corner). Then the project's own checks on both
# final ECO layouts, and a summary of the runs. The detailed router holds the build's memory lock alone and
# the whole runs hold it shared (flow/flow.mk), so that no whole run starts beside the router.
# Every step leaves a result or a stamp that make compares with its inputs' dates, so a make
# signoff that was stopped goes on from the first step not done. The ECO with buffers and a second
# detailed route from the start (make eco-repair eco-finish without PTE_ECO_VT_ONLY) is not part of
# it; it serves a layout whose swaps leave timing misses.
PTE_SIGNOFF_JOBS ?= 7
PTE_FLOW_WORK ?= $(CURDIR)/build/flow
PTE_STAMPS := build/signoff/stamps
PTE_RESULTS_ROOT = $(PTE_FLOW_WORK)/results/asap7/pte
PTE_SIGNOFF_STEP = scripts/signoff_step.sh
PTE_SUB = $(MAKE) -j 1 --no-print-directory
comma := ,

.PHONY: signoff-base signoff-prefetch signoff-summary

signoff:
	@status=0; \
	$(PTE_SUB) floorplan || status=1; \
	$(MAKE) -j 2 --no-print-directory signoff-base signoff-prefetch || status=1; \
	$(PTE_SUB) own-checks || status=1; \
	$(PTE_SUB) signoff-summary || status=1; \
	exit $$status

signoff-base:
	$(PTE_SUB) final
	$(PTE_SUB) $(PTE_STAMPS)/pte.parasitics
	$(PTE_SUB) eco-repair PTE_ECO_VT_ONLY=1
	$(PTE_SUB) eco-finish PTE_ECO_VT_ONLY=1
	$(PTE_SUB) $(PTE_STAMPS)/pte_eco.timing
	$(PTE_SUB) eco-gate-swap PTE_FLOW_VARIANT=base_eco PTE_GATE_SWAP_RUN=pte_eco_timing
	$(PTE_SUB) views PTE_FLOW_VARIANT=base_eco_eco
	$(PTE_SUB) $(PTE_STAMPS)/pte_hold.whole

signoff-prefetch:
	$(PTE_SUB) prefetch-sources
	$(PTE_SUB) prefetch-final
	$(PTE_SUB) prefetch-frozen-start
	$(PTE_SUB) $(PTE_STAMPS)/pte_prefetch.parasitics
	$(PTE_SUB) prefetch-eco-repair PTE_ECO_VT_ONLY=1
	$(PTE_SUB) prefetch-eco-finish PTE_ECO_VT_ONLY=1
	$(PTE_SUB) $(PTE_STAMPS)/pte_prefetch_eco.timing
	$(PTE_SUB) eco-gate-swap PTE_FLOW_VARIANT=prefetch_eco PTE_GATE_SWAP_RUN=pte_prefetch_eco_timing
	$(PTE_SUB) views PTE_FLOW_VARIANT=prefetch_eco_eco PTE_VIEW_NAME=pte_prefetch
	$(PTE_SUB) $(PTE_STAMPS)/pte_prefetch_hold.whole

# usage: $(call pte_signoff_step,KIND,CONFIG,LAYOUT,OUT,EXTRA)
pte_signoff_step = $(PTE_SIGNOFF_STEP) $(1) $@ $(PTE_MEMORY_LOCK) -- $(2) -D layout=$(3) --out build/signoff/$(4) $(5)

$(PTE_STAMPS)/pte.parasitics: $(PTE_RESULTS_ROOT)/base/6_final.gds
	$(call pte_signoff_step,parasitics,signoff/pte.toml,base,pte,-j 1 --only parasitics)

$(PTE_STAMPS)/pte_eco.whole: $(PTE_RESULTS_ROOT)/base_eco/6_final.odb
	$(call pte_signoff_step,whole,signoff/pte.toml,base_eco,pte_eco,-j $(PTE_SIGNOFF_JOBS) --record)

$(PTE_STAMPS)/pte_prefetch.parasitics: $(PTE_RESULTS_ROOT)/prefetch/6_final.odb
	$(call pte_signoff_step,parasitics,signoff/pte_prefetch.toml,prefetch,pte_prefetch,-j 1 --only parasitics)

$(PTE_STAMPS)/pte_prefetch_eco.whole: $(PTE_RESULTS_ROOT)/prefetch_eco/6_final.odb
	$(call pte_signoff_step,whole,signoff/pte_prefetch.toml,prefetch_eco,pte_prefetch_eco,-j $(PTE_SIGNOFF_JOBS) --record)

# The timing facts of the swap layouts, which the hold ECO at single pins reads
$(PTE_STAMPS)/pte_eco.timing: $(PTE_RESULTS_ROOT)/base_eco/6_final.odb
	$(call pte_signoff_step,timing,signoff/pte.toml,base_eco,pte_eco_timing,-j $(PTE_SIGNOFF_JOBS) --only parasitics$(comma)timing)

$(PTE_STAMPS)/pte_prefetch_eco.timing: $(PTE_RESULTS_ROOT)/prefetch_eco/6_final.odb
	$(call pte_signoff_step,timing,signoff/pte_prefetch.toml,prefetch_eco,pte_prefetch_eco_timing,-j $(PTE_SIGNOFF_JOBS) --only parasitics$(comma)timing)

# The recorded whole runs of the layouts after the hold ECO at single pins
$(PTE_STAMPS)/pte_hold.whole: $(PTE_RESULTS_ROOT)/base_eco_eco/6_final.odb
	$(call pte_signoff_step,whole,signoff/pte.toml,base_eco_eco,pte_hold,-j $(PTE_SIGNOFF_JOBS) --record)

$(PTE_STAMPS)/pte_prefetch_hold.whole: $(PTE_RESULTS_ROOT)/prefetch_eco_eco/6_final.odb
	$(call pte_signoff_step,whole,signoff/pte_prefetch.toml,prefetch_eco_eco,pte_prefetch_hold,-j $(PTE_SIGNOFF_JOBS) --record)

# The verdicts of the two recorded runs; a whole run that failed (exit 1) fails make signoff
signoff-summary:
	@status=0; for run in pte_hold pte_prefetch_hold; do \
	  stamp=$(PTE_STAMPS)/$$run.whole; \
	  if ! test -s $$stamp; then echo "$$run: not run"; status=1; continue; fi; \
	  echo "$$run: $$(sed -n 's/^verdict //p' $$stamp) ($$(sed -n 1p $$stamp))"; \
	  grep -q '^exit 0$$' $$stamp || status=1; \
	done; exit $$status

# The project's own checks on both ECO layouts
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

# Four-state reset check and scan shift simulation
PTE_CHECK_THREADS ?= 2
export PTE_CHECK_THREADS

PTE_FLOW_WORK ?= $(CURDIR)/build/flow
PTE_FLOW_VARIANT ?= base
PTE_SCAN_DB ?= $(PTE_FLOW_WORK)/pte_$(PTE_FLOW_VARIANT)_placed.odb
PTE_SCAN_DESCRIPTION ?= $(PTE_FLOW_WORK)/scan_chains_$(PTE_FLOW_VARIANT).txt

PTE_XCHECK_CASES = $(wildcard tests/cases/xcheck/*.patch)
PTE_SCAN_CASES = $(wildcard tests/cases/scan/*.tcl tests/cases/scan/*.awk)

.PHONY: xcheck xcheck-cases scan-shift scan-shift-cases

# A case passes when its check exits with 1 (a failure found, not a tool error) and prints the
# line that the case names after "expect:".
define pte_reject
	@[ -n "$(strip $(2))" ] || { echo "no cases for $@"; exit 1; }
	@mkdir -p build/checks/cases
	@for case in $(2); do \
	  log=build/checks/cases/$$(basename $$case).log; \
	  expected=$$(sed -n 's/^#* *expect: //p' $$case); \
	  $(1) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && [ -n "$$expected" ] && grep -q -F -- "$$expected" $$log; then \
	    echo "rejected $$case: $$(grep -m1 -F -- "$$expected" $$log)"; \
	  else \
	    echo "NOT REJECTED $$case (status $$status, expected '$$expected'), see $$log"; exit 1; \
	  fi; \
	done
endef

# Four-state reset check
xcheck: xcheck-cases
	scripts/xcheck.sh

xcheck-cases:
	$(call pte_reject,scripts/xcheck.sh --patch $$case,$(PTE_XCHECK_CASES))

# Scan shift
scan-shift: scan-shift-cases
	scripts/scan_shift.sh --db $(PTE_SCAN_DB) --chains $(PTE_SCAN_DESCRIPTION)

scan-shift-cases: $(PTE_SCAN_DB)
	$(call pte_reject,scripts/scan_shift.sh --db $(PTE_SCAN_DB) --chains $(PTE_SCAN_DESCRIPTION) --case $$case,$(PTE_SCAN_CASES))

# Outline, macros and pins of the base and the final revision, routed databases and LEF views
PTE_OUTLINE_BASE_DB ?= $(PTE_FLOW_WORK)/results/asap7/pte/base_eco_eco/6_final.odb
PTE_OUTLINE_FINAL_DB ?= $(PTE_FLOW_WORK)/results/asap7/pte/prefetch_eco_eco/6_final.odb
PTE_OUTLINE_BASE_LEF ?= $(PTE_FLOW_WORK)/views_base_eco_eco/pte.lef
PTE_OUTLINE_FINAL_LEF ?= $(PTE_FLOW_WORK)/views_prefetch_eco_eco/pte_prefetch.lef
PTE_OUTLINE_OPENROAD = openroad -no_init -no_splash -threads 1 -exit scripts/compare_outline.tcl
PTE_OUTLINE_CASES = $(wildcard tests/cases/outline/*.tcl tests/cases/outline/*.awk)

.PHONY: check-outline check-outline-cases

check-outline:
	PTE_OUTLINE_BASE_DB=$(PTE_OUTLINE_BASE_DB) PTE_OUTLINE_FINAL_DB=$(PTE_OUTLINE_FINAL_DB) \
	  PTE_OUTLINE_BASE_LEF=$(PTE_OUTLINE_BASE_LEF) PTE_OUTLINE_FINAL_LEF=$(PTE_OUTLINE_FINAL_LEF) \
	  $(PTE_OUTLINE_OPENROAD)

# Each case damages a copy of the base, database or LEF text, and compares it with the base.
check-outline-cases:
	$(call pte_reject,env PTE_OUTLINE_BASE_DB=$(PTE_OUTLINE_BASE_DB) PTE_OUTLINE_FINAL_DB=$(PTE_OUTLINE_BASE_DB) \
	  PTE_OUTLINE_BASE_LEF=$(PTE_OUTLINE_BASE_LEF) PTE_OUTLINE_FINAL_LEF=$(PTE_OUTLINE_BASE_LEF) \
	  PTE_CASE=$$case $(PTE_OUTLINE_OPENROAD),$(PTE_OUTLINE_CASES))

# Layout checks: utilization, SLVT share, clock skew, insertion delay and clock-tree slew
PTE_FLOW_WORK ?= $(CURDIR)/build/flow
PTE_FLOW_VARIANT ?= base
PTE_LAYOUT_WORK ?= $(CURDIR)/build/checks2
PTE_LAYOUT_THREADS ?= 4
PTE_LAYOUT_RESULTS = $(PTE_FLOW_WORK)/results/asap7/pte/$(PTE_FLOW_VARIANT)
PTE_LAYOUT_START_DB ?= $(PTE_LAYOUT_RESULTS)/3_5_place_dp.odb
PTE_LAYOUT_FINAL_DB ?= $(PTE_LAYOUT_RESULTS)/6_final.odb
# Until the flow has built its tree, the checks run on a development tree of our own.
PTE_LAYOUT_TREE_DB ?= $(firstword $(wildcard $(PTE_LAYOUT_RESULTS)/4_cts.odb) $(PTE_LAYOUT_WORK)/4_cts.odb)
# PTE_LAYOUT_SPEF may name a SPEF for the clock checks, with {corner} standing for slow, fast or typical.

PTE_LAYOUT_OPENROAD = openroad -no_init -no_splash -threads $(PTE_LAYOUT_THREADS) -exit
PTE_LAYOUT_ENV = PTE_ROOT=$(CURDIR) PTE_WORK=$(PTE_LAYOUT_WORK) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  PTE_SPEF="$(PTE_LAYOUT_SPEF)" \
  PTE_SLOW_LIBS="$(call pte_orfs_value,SLOW_LIB_FILES)" \
  PTE_FAST_LIBS="$(call pte_orfs_value,FAST_LIB_FILES)" \
  PTE_TYPICAL_LIBS="$(call pte_orfs_value,TC_NLDM_LIB_FILES) $(call pte_orfs_value,ADDITIONAL_LIBS)"

.PHONY: check-layout check-layout-start check-layout-tree check-layout-final check-layout-cases layout-tree

# One openroad session a check, one at a time. Every session runs, and any failure fails the target.
# Each corner has a session of its own, because with several loaded a generated or divided clock's
# latency mixes them. The arguments are the database, the stage (empty for the clock checks alone)
# and a prefix for the logs.
define pte_layout_sessions
	@mkdir -p $(PTE_LAYOUT_WORK)
	@[ -f $(1) ] || { echo "FAIL cannot run: no database $(1)"; exit 2; }
	@status=0; env=( $(PTE_LAYOUT_ENV) ); \
	run() { \
	  log=$(PTE_LAYOUT_WORK)/$$1.log; shift; \
	  env "$${env[@]}" PTE_DB=$(1) "$$@" > $$log 2>&1; code=$$?; \
	  grep -E '^(PASS|FAIL|NOTE)' $$log; \
	  if [ $$code -ne 0 ]; then \
	    status=1; grep -q '^FAIL' $$log || echo "FAIL session ended with status $$code, see $$log"; \
	  fi; \
	}; \
	if [ -n "$(2)" ]; then \
	  run $(3)_layout PTE_STAGE=$(2) $(PTE_LAYOUT_OPENROAD) scripts/check_layout.tcl; \
	fi; \
	if [ "$(2)" != start ]; then \
	  for corner in slow fast typical; do \
	    run $(3)_clock_$$corner PTE_CORNER=$$corner $(PTE_LAYOUT_OPENROAD) scripts/check_layout.tcl; \
	  done; \
	  for corner in slow fast typical; do \
	    for mode in func shift; do \
	      run $(3)_slew_$${corner}_$$mode PTE_CORNER=$$corner PTE_MODE=$$mode \
	        $(PTE_LAYOUT_OPENROAD) scripts/check_clock_slew.tcl; \
	    done; \
	  done; \
	fi; \
	exit $$status
endef

check-layout: check-layout-start check-layout-tree

check-layout-start:
	$(call pte_layout_sessions,$(PTE_LAYOUT_START_DB),start,start)

check-layout-tree:
	$(call pte_layout_sessions,$(PTE_LAYOUT_TREE_DB),,tree)

# The final checks read the flow's own extraction when there is one.
check-layout-final: PTE_LAYOUT_SPEF ?= $(wildcard $(PTE_LAYOUT_RESULTS)/6_final.spef)
check-layout-final:
	$(call pte_layout_sessions,$(PTE_LAYOUT_FINAL_DB),final,final)

# Development tree from the placed database: the stock tree builder, no timing repair
layout-tree:
	@mkdir -p $(PTE_LAYOUT_WORK)
	@printf '%s\n' \
	  'define_corners slow fast' \
	  'foreach library $$::env(PTE_SLOW_LIBS) { read_liberty -corner slow $$library }' \
	  'foreach library $$::env(PTE_FAST_LIBS) { read_liberty -corner fast $$library }' \
	  'read_db $$::env(PTE_DB)' \
	  'read_sdc $$::env(PTE_ROOT)/constraints/pte_flow.sdc' \
	  'source $$::env(PLATFORM_DIR)/setRC.tcl' \
	  'set_wire_rc -clock -layer M5' \
	  'set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}' \
	  'repair_clock_inverters' \
	  'clock_tree_synthesis -sink_clustering_enable -repair_clock_nets' \
	  'detailed_placement' \
	  'write_db $$::env(PTE_WORK)/4_cts.odb' > $(PTE_LAYOUT_WORK)/cts.tcl
	@echo "clock tree of $(PTE_LAYOUT_START_DB) into $(PTE_LAYOUT_WORK)/4_cts.odb, log in $(PTE_LAYOUT_WORK)/cts.log"
	@$(PTE_LAYOUT_ENV) PTE_DB=$(PTE_LAYOUT_START_DB) $(PTE_LAYOUT_OPENROAD) $(PTE_LAYOUT_WORK)/cts.tcl \
	  > $(PTE_LAYOUT_WORK)/cts.log 2>&1

# Each case damages a database, the wire model or the constraints in memory. It is rejected when its
# check ends with status 1 and prints the line after "expect:". A crash or a session that cannot run
# is no catch.
# The line after "run:" picks the check: "layout STAGE", "clock CORNER" or "slew CORNER MODE".
check-layout-cases:
	@mkdir -p $(PTE_LAYOUT_WORK)/cases
	@cases=$$(ls tests/cases/layout/*.tcl 2>/dev/null); [ -n "$$cases" ] || { echo "no cases for $@"; exit 1; }; \
	env=( $(PTE_LAYOUT_ENV) ); \
	for case in $$cases; do \
	  log=$(PTE_LAYOUT_WORK)/cases/$$(basename $$case .tcl).log; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  set -- $$(sed -n 's/^# run: //p' $$case); \
	  case "$$1" in \
	    layout) settings="PTE_DB=$(PTE_LAYOUT_START_DB) PTE_STAGE=$$2"; script=scripts/check_layout.tcl ;; \
	    clock) settings="PTE_DB=$(PTE_LAYOUT_TREE_DB) PTE_CORNER=$$2"; script=scripts/check_layout.tcl ;; \
	    slew) settings="PTE_DB=$(PTE_LAYOUT_TREE_DB) PTE_CORNER=$$2 PTE_MODE=$$3"; script=scripts/check_clock_slew.tcl ;; \
	    *) echo "NOT REJECTED $$case: no 'run:' line"; exit 1 ;; \
	  esac; \
	  env "$${env[@]}" $$settings PTE_CASE=$$case $(PTE_LAYOUT_OPENROAD) $$script > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && [ -n "$$expected" ] && grep '^FAIL' $$log | grep -q -F -- "$$expected"; then \
	    echo "rejected $$case: $$(grep '^FAIL' $$log | grep -m1 -F -- "$$expected" | cut -c1-240)"; \
	  else \
	    echo "NOT REJECTED $$case (status $$status, expected '$$expected'), see $$log"; exit 1; \
	  fi; \
	done

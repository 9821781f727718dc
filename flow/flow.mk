PTE_FLOW_WORK ?= $(CURDIR)/build/flow
PTE_FLOW_VARIANT ?= base
PTE_VERILOG ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
PTE_THREADS ?= 8
PTE_RESULTS = $(PTE_FLOW_WORK)/results/asap7/pte/$(PTE_FLOW_VARIANT)
PTE_REPORTS = $(PTE_FLOW_WORK)/reports/asap7/pte/$(PTE_FLOW_VARIANT)
PTE_LOGS = $(PTE_FLOW_WORK)/logs/asap7/pte/$(PTE_FLOW_VARIANT)
PTE_PLACED = $(PTE_FLOW_WORK)/pte_$(PTE_FLOW_VARIANT)_placed.odb
PTE_GPL_TIMING_DRIVEN ?= 1
PTE_OPENROAD = openroad -no_init -no_splash -threads $(PTE_THREADS) -exit
# The three mode checks run side by side within the same thread budget
PTE_CHECK_OPENROAD = openroad -no_init -no_splash -threads 2 -exit

# ORFS stages run one at a time (-j 1), even when the top make runs the bench beside the flow.
# DONT_USE_CELLS goes on the command line because the platform overwrites it. KEEP_VARS keeps
# FOOTPRINT_TCL visible to the placement stage, which would otherwise place the pins again at random.
PTE_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  KEEP_VARS=1 \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(PTE_FLOW_WORK) \
  FLOW_VARIANT=$(PTE_FLOW_VARIANT) \
  NUM_CORES=$(PTE_THREADS) \
  GPL_TIMING_DRIVEN=$(PTE_GPL_TIMING_DRIVEN) \
  VERILOG_FILES="$(abspath $(PTE_VERILOG))" \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*"

pte_orfs_value = $(shell $(PTE_ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')

PTE_CHECK_ENV = PTE_ROOT=$(CURDIR) PTE_RESULTS=$(PTE_RESULTS) PTE_REPORTS=$(PTE_REPORTS) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
PTE_TIMING_ENV = PTE_SLOW_LIBS="$(call pte_orfs_value,SLOW_LIB_FILES)" \
  PTE_FAST_LIBS="$(call pte_orfs_value,FAST_LIB_FILES)"

.PHONY: synth floorplan place cts grt route final views eco eco-repair eco-finish eco-hold-pins eco-gate-swap layout-image early check-floorplan check-floorplan-cases check-flow-cases flow-times

# Synthesis
synth: $(PTE_RESULTS)/1_synth.odb

$(PTE_RESULTS)/1_synth.odb: $(PTE_VERILOG) flow/synth.tcl constraints/pte_flow.sdc constraints/pte_func.sdc
	$(PTE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan
floorplan: $(PTE_RESULTS)/2_floorplan.odb

$(PTE_RESULTS)/2_1_floorplan.odb: $(PTE_RESULTS)/1_synth.odb flow/config.mk flow/pins.tcl flow/scan_swap.tcl
	$(PTE_ORFS) do-2_1_floorplan

$(PTE_RESULTS)/2_2_floorplan_macro.odb: $(PTE_RESULTS)/2_1_floorplan.odb flow/macros.tcl
	$(PTE_ORFS) do-2_2_floorplan_macro

$(PTE_RESULTS)/2_3_floorplan_tapcell.odb: $(PTE_RESULTS)/2_2_floorplan_macro.odb flow/tapcell.tcl
	$(PTE_ORFS) do-2_3_floorplan_tapcell

$(PTE_RESULTS)/2_floorplan.odb: $(PTE_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(PTE_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement, scan stitching, electrical repair, legalization and the placement checks
place: $(PTE_PLACED)

$(PTE_RESULTS)/3_3_place_gp.odb: $(PTE_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(PTE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# With PTE_PLACE_REPAIR=0 (CI) the global placement is legalized without electrical repair, whose
# buffering takes about ten minutes at this size on one core.
PTE_PLACE_REPAIR ?= 1

$(PTE_RESULTS)/3_5_place_dp.odb: $(PTE_RESULTS)/3_3_place_gp.odb flow/place_repair.tcl
	$(if $(filter 1,$(PTE_PLACE_REPAIR)),$(PTE_ORFS) do-3_4_place_resized,cp $< $(PTE_RESULTS)/3_4_place_resized.odb)
	$(PTE_ORFS) do-3_5_place_dp

# The placed checks read the shift mode's SDC, but no layout stage does, so it is not a prerequisite
# here: a change to it would otherwise start every later stage again.
$(PTE_PLACED): $(PTE_RESULTS)/3_5_place_dp.odb flow/check_place.tcl constraints/pte_func.sdc
	@pids=""; for mode in flow func shift; do \
	  $(PTE_CHECK_ENV) $(PTE_TIMING_ENV) PTE_DB=$< PTE_MODE=$$mode \
	    $(PTE_CHECK_OPENROAD) flow/check_place.tcl > $(PTE_LOGS)/3_9_check_$$mode.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in flow func shift; do \
	  grep -E '^(PASS|NOTE|FAIL|wns|tns|\[ERROR)' $(PTE_LOGS)/3_9_check_$$mode.log | head -20; \
	done; \
	exit $$status
	cp $< $@
	cp $(PTE_RESULTS)/scan_chains.txt $(PTE_FLOW_WORK)/scan_chains_$(PTE_FLOW_VARIANT).txt
	echo "read_db $@; write_def $(PTE_RESULTS)/3_5_place_dp.def" > $(PTE_RESULTS)/write_def.tcl
	$(PTE_OPENROAD) $(PTE_RESULTS)/write_def.tcl > /dev/null
	klayout -zz -r flow/layout_image.py -rd def_file=$(PTE_RESULTS)/3_5_place_dp.def \
	  -rd png_file=$(PTE_FLOW_WORK)/pte_$(PTE_FLOW_VARIANT)_placed.png \
	  -rd lefs="$(call pte_orfs_value,TECH_LEF) $(call pte_orfs_value,SC_LEF) $(call pte_orfs_value,ADDITIONAL_LEFS)" \
	  > $(PTE_LOGS)/3_9_layout_image.log 2>&1
	test -s $(PTE_FLOW_WORK)/pte_$(PTE_FLOW_VARIANT)_placed.png

# Clock tree, with timing repair in its hook
cts: $(PTE_RESULTS)/4_cts.odb

$(PTE_RESULTS)/4_cts.odb: $(PTE_PLACED) flow/cts_pre.tcl flow/cts_post.tcl flow/cts_hang.tcl flow/cts_split.tcl flow/cts_clone.tcl flow/scan_order.tcl \
    constraints/pte_flow.sdc
	$(PTE_ORFS) do-3_place do-3_place.sdc do-4_1_cts do-4_cts

# Global routing, with electrical and hold repair on its parasitics (flow/grt_post.tcl) and antenna repair
grt: $(PTE_RESULTS)/5_1_grt.odb

$(PTE_RESULTS)/5_1_grt.odb: $(PTE_RESULTS)/4_cts.odb flow/grt_pre.tcl flow/grt_post.tcl flow/grt_clock_slew.tcl
	$(PTE_ORFS) do-5_1_grt

# Detailed routing and filler cells. The router peaks near 40 GB of the machine's 47, so it holds the
# build's memory lock alone (PTE_ROUTE_LOCK), and the whole sign-off runs of make signoff hold it
# shared: they wait for each other, never run beside it. Every other step peaks at 4 GB or less (the
# final report 3.7 GB, the ECO's timing session 4.0 GB, a parasitics run at one job 2.4 GB) and may
# run beside the router, one at a time, since each revision's chain runs one step at a time.
PTE_MEMORY_LOCK = $(PTE_FLOW_WORK)/.memory.lock
PTE_ROUTE_LOCK = mkdir -p $(PTE_FLOW_WORK) && flock -x $(PTE_MEMORY_LOCK)

route: $(PTE_RESULTS)/5_route.odb

# The router's database is a target of its own, so that a later step that fails does not route again.
$(PTE_RESULTS)/5_2_route.odb: $(PTE_RESULTS)/5_1_grt.odb
	$(PTE_ROUTE_LOCK) $(PTE_ORFS) do-5_2_route

$(PTE_RESULTS)/5_route.odb: $(PTE_RESULTS)/5_2_route.odb
	$(PTE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, reports and the GDS stream
final: $(PTE_RESULTS)/6_final.gds

$(PTE_RESULTS)/6_final.gds: $(PTE_RESULTS)/5_route.odb flow/final_pre.tcl
	$(PTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF and the mode constraints
PTE_VIEWS = $(PTE_FLOW_WORK)/views_$(PTE_FLOW_VARIANT)
PTE_VIEW_NAME ?= pte

# An ECO variant has no flow stages of its own, so its final database is only required to exist.
# The views are written again when the layout or the scripts are newer than the folder's stamp.
views: $(PTE_VIEWS)/.written

$(PTE_VIEWS)/.written: $(if $(filter %_eco,$(PTE_FLOW_VARIANT)),$(PTE_RESULTS)/6_final.odb,$(PTE_RESULTS)/6_final.gds) \
    scripts/views.tcl constraints/pte_func.sdc constraints/pte_shift.sdc
	test -s $(PTE_RESULTS)/6_final.gds
	rm -rf $(PTE_VIEWS)
	mkdir -p $(PTE_VIEWS)
	cp $(PTE_RESULTS)/6_final.gds $(PTE_VIEWS)/$(PTE_VIEW_NAME).gds
	cp $(PTE_RESULTS)/6_final.v $(PTE_VIEWS)/$(PTE_VIEW_NAME).v
	cp $(PTE_RESULTS)/6_final.spef $(PTE_VIEWS)/$(PTE_VIEW_NAME).spef
	cp constraints/pte_func.sdc constraints/pte_shift.sdc $(PTE_VIEWS)/
	for corner in slow fast typical; do \
	  case $$corner in \
	    slow) libs="$(call pte_orfs_value,SLOW_LIB_FILES)" ;; \
	    fast) libs="$(call pte_orfs_value,FAST_LIB_FILES)" ;; \
	    typical) libs="$(call pte_orfs_value,TC_NLDM_LIB_FILES) $(call pte_orfs_value,ADDITIONAL_LIBS)" ;; \
	  esac; \
	  PTE_ROOT=$(CURDIR) PTE_CORNER=$$corner PTE_VIEWS=$(PTE_VIEWS) PTE_VIEW_NAME=$(PTE_VIEW_NAME) PTE_LIBS="$$libs" \
	    PTE_DB=$(PTE_RESULTS)/6_final.odb PTE_SPEF=$(PTE_RESULTS)/6_final.spef \
	    $(PTE_OPENROAD) scripts/views.tcl > $(PTE_LOGS)/7_views_$$corner.log 2>&1 || exit 1; \
	  test -s $(PTE_VIEWS)/$(PTE_VIEW_NAME)_$$corner.lib || exit 1; \
	done
	test -s $(PTE_VIEWS)/$(PTE_VIEW_NAME).lef
	ls -l $(PTE_VIEWS)
	touch $@

# Constraints and taps by sign-off, before routing
early: $(PTE_PLACED)
	signoff run signoff/pte.toml --early $(PTE_PLACED) --out build/signoff_early \
	  > $(PTE_LOGS)/signoff_early.log 2>&1; status=$$?; cat $(PTE_LOGS)/signoff_early.log; exit $$status

# Floorplan and scan targets
check-floorplan: $(PTE_PLACED)
	$(PTE_CHECK_ENV) PTE_DB=$(PTE_PLACED) $(PTE_OPENROAD) scripts/check_floorplan.tcl

# Each case damages the placed database in memory. It must be rejected by a FAIL line; a crash is no catch.
# The cases run side by side, and a case whose exit status was not written counts as not rejected.
check-floorplan-cases: $(PTE_PLACED)
	@for case in tests/cases/floorplan/*.tcl; do \
	  log=$(PTE_LOGS)/case_$$(basename $$case .tcl).log; \
	  rm -f $$log $$log.status; \
	  { $(PTE_CHECK_ENV) PTE_DB=$(PTE_PLACED) PTE_CASE=$$case \
	      $(PTE_CHECK_OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; echo $$? > $$log.status; } & \
	done; \
	wait; \
	result=0; for case in tests/cases/floorplan/*.tcl; do \
	  log=$(PTE_LOGS)/case_$$(basename $$case .tcl).log; \
	  status=$$(cat $$log.status 2>/dev/null || echo none); \
	  if [ "$$status" = 0 ] || [ "$$status" = none ] || ! grep -q '^FAIL' $$log; then \
	    echo "not rejected: $$case (exit status $$status), see $$log"; result=1; continue; \
	  fi; \
	  echo "rejected $$case: $$(grep -m1 '^FAIL' $$log)"; \
	done; \
	exit $$result

check-flow-cases: $(PTE_PLACED)
	@for case in tests/cases/flow/*.tcl; do \
	  log=$(PTE_LOGS)/case_$$(basename $$case .tcl).log; \
	  $(PTE_CHECK_ENV) $(PTE_TIMING_ENV) PTE_DB=$(PTE_PLACED) PTE_CASE=$$case PTE_MODE=flow \
	    $(PTE_OPENROAD) flow/check_place.tcl > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL' $$log; then echo "not rejected: $$case, see $$log"; exit 1; fi; \
	  echo "rejected $$case: $$(grep -m1 '^FAIL' $$log)"; \
	done

flow-times:
	@grep -H "Elapsed time" $(PTE_LOGS)/*.log | sed -e 's|.*/||' -e 's/Elapsed time: //' -e 's/\[h:\]min:sec.*//'

# Timing ECO on the routed database, with the parasitics of the last whole sign-off run
PTE_ECO_VARIANT = $(PTE_FLOW_VARIANT)_eco
PTE_ECO_RESULTS = $(PTE_FLOW_WORK)/results/asap7/pte/$(PTE_ECO_VARIANT)
PTE_ECO_SPEF_SLOW ?= $(CURDIR)/build/signoff/pte/parasitics/SS.spef
PTE_ECO_SPEF_FAST ?= $(CURDIR)/build/signoff/pte/parasitics/FF.spef
PTE_ECO_VT_ONLY ?= 0
PTE_ECO_INCREMENTAL ?= 0
PTE_ECO_REACH ?= 4.0
PTE_ECO_ORFS = $(subst FLOW_VARIANT=$(PTE_FLOW_VARIANT) ,FLOW_VARIANT=$(PTE_ECO_VARIANT) ,$(PTE_ORFS))

eco: eco-repair
	$(MAKE) eco-finish

# The ECO's second part on the first part's database: where the first part left violations to
# buffers, every signal wire is removed (flow/eco_unroute.tcl) and the flow's global and detailed
# routing stages route the ECO variant from the start, or, in a small second pass
# (PTE_ECO_INCREMENTAL=1), only the nets that the first part freed are routed (flow/eco_route.tcl);
# then the final report and the GDS stream.
# A stage whose result exists is not run again (eco-repair removes them all).
eco-finish:
	if ! test -s $(PTE_ECO_RESULTS)/6_1_fill.odb && test "$(PTE_ECO_INCREMENTAL)" = 1; then \
	  $(PTE_ROUTE_LOCK) $(PTE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_9_eco_route || exit 1; \
	fi
	if ! test -s $(PTE_ECO_RESULTS)/6_1_fill.odb; then \
	  { test -s $(PTE_ECO_RESULTS)/4_cts.odb || \
	    $(PTE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_unroute.tcl RUN_LOG_NAME_STEM=5_9_eco_unroute; } && \
	  { test -s $(PTE_ECO_RESULTS)/5_1_grt.odb || $(PTE_ECO_ORFS) do-5_1_grt; } && \
	  { test -s $(PTE_ECO_RESULTS)/5_2_route.odb || { $(PTE_ROUTE_LOCK) $(PTE_ECO_ORFS) do-5_2_route; }; } && \
	  $(PTE_ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc || exit 1; \
	fi
	test -s $(PTE_ECO_RESULTS)/6_1_fill.odb
	if ! test $(PTE_ECO_RESULTS)/6_final.gds -nt $(PTE_ECO_RESULTS)/6_1_fill.odb; then \
	  $(PTE_ECO_ORFS) do-6_final.sdc do-6_report do-gds || exit 1; \
	fi
	test -s $(PTE_ECO_RESULTS)/6_final.odb

# The ECO's first part: threshold-voltage swaps, then, where violations are left, buffering and
# sizing with incremental global routing (5_9_eco_grt.odb). Its second part routes in detail. With
# PTE_ECO_VT_ONLY=1 (make signoff) it swaps threshold-voltage flavours alone. On an ECO variant (a
# second pass) the routed ECO layout is only required to exist. The part runs again when its database, parasitics or scripts
# are newer than its stamp (5_9_eco.done), and then removes every later result of the ECO variant.
PTE_ECO_DONE = $(PTE_ECO_RESULTS)/5_9_eco.done

eco-repair: $(PTE_ECO_DONE)

$(PTE_ECO_DONE): $(if $(filter %_eco,$(PTE_FLOW_VARIANT)),$(PTE_RESULTS)/6_final.odb,$(PTE_RESULTS)/6_final.gds) \
    $(PTE_ECO_SPEF_SLOW) $(PTE_ECO_SPEF_FAST) constraints/pte_flow.sdc \
    flow/eco_timing.tcl flow/eco_vt.tcl flow/eco_wires.tcl flow/eco_unroute.tcl flow/eco_route.tcl
	test -s $(PTE_RESULTS)/6_final.odb
	mkdir -p $(PTE_ECO_RESULTS)
	rm -f $@ $(addprefix $(PTE_ECO_RESULTS)/,6_1_fill.odb 5_9_eco_grt.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb 5_route.odb \
	  6_final.odb 6_final.gds)
	cp $(PTE_RESULTS)/6_final.odb $(PTE_ECO_RESULTS)/5_9_eco_in.odb
	cp $(PTE_RESULTS)/clock_period.txt $(PTE_ECO_RESULTS)/
	$(PTE_ECO_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_9_eco \
	  PTE_ECO_SPEF_SLOW=$(PTE_ECO_SPEF_SLOW) PTE_ECO_SPEF_FAST=$(PTE_ECO_SPEF_FAST) PTE_ECO_VT_ONLY=$(PTE_ECO_VT_ONLY) \
	  PTE_ECO_INCREMENTAL=$(PTE_ECO_INCREMENTAL) PTE_ECO_REACH=$(PTE_ECO_REACH)
	test -s $(PTE_ECO_RESULTS)/6_1_fill.odb || test -s $(PTE_ECO_RESULTS)/5_9_eco_grt.odb
	touch $@

# Hold ECO at single register inputs (flow/eco_hold_pins.tcl), a second pass on an ECO layout
# (PTE_FLOW_VARIANT=X_eco, result in X_eco_eco): one delay buffer in front of each input that a
# sign-off run of that layout with its timing group (PTE_HOLD_PIN_RUN, its folder under
# build/signoff) reads under PTE_HOLD_PIN_MARGIN at the fast corner in either mode, unless its
# setup slack at the slow corner is under PTE_HOLD_PIN_SETUP_GUARD. eco-finish with
# PTE_ECO_INCREMENTAL=1 then routes only the freed nets (flow/eco_route.tcl); with no input under
# the margin the layout goes on unchanged. The reach is smaller than the buffer pass's, since each
# new cell sits on one net's branch.
PTE_HOLD_PIN_RUN ?=
PTE_HOLD_PIN_MARGIN ?= 3.0
PTE_HOLD_PIN_SETUP_GUARD ?= 50.0
PTE_HOLD_PIN_CELL ?= BUFx2_ASAP7_75t_R
PTE_HOLD_PIN_REACH ?= 1.0
PTE_HOLD_PIN_TIMING = $(CURDIR)/build/signoff/$(PTE_HOLD_PIN_RUN)/timing

PTE_HOLD_PIN_DONE = $(PTE_ECO_RESULTS)/5_9_hold_pins.done

eco-hold-pins: $(PTE_HOLD_PIN_DONE)
	$(MAKE) --no-print-directory eco-finish PTE_ECO_INCREMENTAL=1

# Runs again when the layout, the timing facts or the scripts are newer than its stamp, and then
# removes every later result of the ECO variant.
$(PTE_HOLD_PIN_DONE): $(PTE_RESULTS)/6_final.odb flow/eco_hold_pins.tcl flow/eco_facts.tcl flow/eco_wires.tcl flow/eco_route.tcl \
    $(foreach mode,func shift,$(foreach corner,FF SS,$(PTE_HOLD_PIN_TIMING)/$(mode)/$(corner)/sta.tsv))
	test -n "$(filter %_eco,$(PTE_FLOW_VARIANT))" && test -n "$(PTE_HOLD_PIN_RUN)"
	mkdir -p $(PTE_ECO_RESULTS)
	rm -f $@ $(addprefix $(PTE_ECO_RESULTS)/,5_9_eco.done 5_9_gate_swap.done 6_1_fill.odb 5_9_eco_grt.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb \
	  5_route.odb 6_final.odb 6_final.gds)
	cp $(PTE_RESULTS)/6_final.odb $(PTE_ECO_RESULTS)/5_9_eco_in.odb
	cp $(PTE_RESULTS)/6_final.sdc $(PTE_ECO_RESULTS)/5_9_eco_in.sdc
	cp $(PTE_RESULTS)/clock_period.txt $(PTE_ECO_RESULTS)/
	$(PTE_ECO_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_hold_pins.tcl RUN_LOG_NAME_STEM=5_9_eco_hold_pins \
	  PTE_HOLD_PIN_FACTS="$(PTE_HOLD_PIN_TIMING)/func/FF/sta.tsv $(PTE_HOLD_PIN_TIMING)/shift/FF/sta.tsv" \
	  PTE_HOLD_PIN_SETUP_FACTS="$(PTE_HOLD_PIN_TIMING)/func/SS/sta.tsv $(PTE_HOLD_PIN_TIMING)/shift/SS/sta.tsv" \
	  PTE_HOLD_PIN_MARGIN=$(PTE_HOLD_PIN_MARGIN) PTE_HOLD_PIN_SETUP_GUARD=$(PTE_HOLD_PIN_SETUP_GUARD) \
	  PTE_HOLD_PIN_CELL=$(PTE_HOLD_PIN_CELL) PTE_ECO_REACH=$(PTE_HOLD_PIN_REACH)
	test -s $(PTE_ECO_RESULTS)/5_9_eco_grt.odb || test -s $(PTE_ECO_RESULTS)/6_1_fill.odb
	touch $@

# Hold and slew ECO on sign-off's facts (flow/eco_gate_swap.tcl), make signoff's second pass on an
# ECO layout (PTE_FLOW_VARIANT=X_eco, result in X_eco_eco): from the timing facts and extracted
# parasitics of a sign-off run of that layout with its timing group (PTE_GATE_SWAP_RUN, its folder
# under build/signoff), the clock gates on the capture clock path of each register input under
# PTE_GATE_SWAP_MARGIN of hold at the fast corner in either mode go to SLVT (unless a register under
# a gate has a setup slack at the slow corner under PTE_GATE_SWAP_SETUP_GUARD); an input that no
# swap serves, or that is more than PTE_GATE_SWAP_GATE_GAIN under, gets a delay buffer
# (PTE_HOLD_PIN_CELL) where its setup allows; and each net over the slew limit with the extracted
# parasitics is split among buffers. Swaps move no cell; where a buffer is added, eco-finish with
# PTE_ECO_INCREMENTAL=1 routes only the freed nets (flow/eco_route.tcl, under the memory lock).
PTE_GATE_SWAP_RUN ?=
PTE_GATE_SWAP_MARGIN ?= 0.0
PTE_GATE_SWAP_SETUP_GUARD ?= 10.0
# One gate's swap gave the final revision's host write inputs 3.5 ps (gate-swap-1)
PTE_GATE_SWAP_GATE_GAIN ?= 3.0
PTE_GATE_SWAP_SPLIT ?= 40
PTE_GATE_SWAP_SPLIT_CELL ?= BUFx10_ASAP7_75t_L
PTE_GATE_SWAP_TIMING = $(CURDIR)/build/signoff/$(PTE_GATE_SWAP_RUN)/timing
PTE_GATE_SWAP_SPEF = $(CURDIR)/build/signoff/$(PTE_GATE_SWAP_RUN)/parasitics
PTE_GATE_SWAP_DONE = $(PTE_ECO_RESULTS)/5_9_gate_swap.done

eco-gate-swap: $(PTE_GATE_SWAP_DONE)
	$(MAKE) --no-print-directory eco-finish PTE_ECO_INCREMENTAL=1

# Runs again when the layout, the timing facts, the parasitics or the scripts are newer than its
# stamp, and then removes every later result of the ECO variant.
$(PTE_GATE_SWAP_DONE): $(PTE_RESULTS)/6_final.odb flow/eco_gate_swap.tcl flow/eco_facts.tcl flow/eco_wires.tcl flow/eco_route.tcl \
    $(foreach mode,func shift,$(foreach corner,FF SS,$(PTE_GATE_SWAP_TIMING)/$(mode)/$(corner)/sta.tsv)) \
    $(PTE_GATE_SWAP_SPEF)/SS.spef $(PTE_GATE_SWAP_SPEF)/FF.spef
	test -n "$(filter %_eco,$(PTE_FLOW_VARIANT))" && test -n "$(PTE_GATE_SWAP_RUN)"
	mkdir -p $(PTE_ECO_RESULTS)
	rm -f $@ $(addprefix $(PTE_ECO_RESULTS)/,5_9_eco.done 5_9_hold_pins.done 6_1_fill.odb 5_9_eco_grt.odb 4_cts.odb 5_1_grt.odb \
	  5_2_route.odb 5_route.odb 6_final.odb 6_final.gds)
	cp $(PTE_RESULTS)/6_final.odb $(PTE_ECO_RESULTS)/5_9_eco_in.odb
	cp $(PTE_RESULTS)/6_final.sdc $(PTE_ECO_RESULTS)/5_9_eco_in.sdc
	cp $(PTE_RESULTS)/clock_period.txt $(PTE_ECO_RESULTS)/
	$(PTE_ECO_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_gate_swap.tcl RUN_LOG_NAME_STEM=5_9_eco_gate_swap \
	  PTE_GATE_SWAP_FACTS="$(PTE_GATE_SWAP_TIMING)/func/FF/sta.tsv $(PTE_GATE_SWAP_TIMING)/shift/FF/sta.tsv" \
	  PTE_GATE_SWAP_SETUP_FACTS="$(PTE_GATE_SWAP_TIMING)/func/SS/sta.tsv $(PTE_GATE_SWAP_TIMING)/shift/SS/sta.tsv" \
	  PTE_GATE_SWAP_SPEF_SLOW=$(PTE_GATE_SWAP_SPEF)/SS.spef PTE_GATE_SWAP_SPEF_FAST=$(PTE_GATE_SWAP_SPEF)/FF.spef \
	  PTE_GATE_SWAP_MARGIN=$(PTE_GATE_SWAP_MARGIN) PTE_GATE_SWAP_SETUP_GUARD=$(PTE_GATE_SWAP_SETUP_GUARD) \
	  PTE_GATE_SWAP_GATE_GAIN=$(PTE_GATE_SWAP_GATE_GAIN) PTE_GATE_SWAP_SPLIT=$(PTE_GATE_SWAP_SPLIT) \
	  PTE_GATE_SWAP_SPLIT_CELL=$(PTE_GATE_SWAP_SPLIT_CELL) \
	  PTE_HOLD_PIN_CELL=$(PTE_HOLD_PIN_CELL) PTE_HOLD_PIN_SETUP_GUARD=$(PTE_HOLD_PIN_SETUP_GUARD) \
	  PTE_ECO_REACH=$(PTE_HOLD_PIN_REACH)
	test -s $(PTE_ECO_RESULTS)/6_1_fill.odb || test -s $(PTE_ECO_RESULTS)/5_9_eco_grt.odb
	touch $@

# Picture of the routed layout without wires and fill (flow/layout_image.py), from the final DEF
layout-image:
	test -s $(PTE_RESULTS)/6_final.def
	klayout -zz -r flow/layout_image.py -rd def_file=$(PTE_RESULTS)/6_final.def \
	  -rd png_file=$(PTE_FLOW_WORK)/pte_$(PTE_FLOW_VARIANT)_routed.png \
	  -rd lefs="$(call pte_orfs_value,TECH_LEF) $(call pte_orfs_value,SC_LEF) $(call pte_orfs_value,ADDITIONAL_LEFS)" \
	  > $(PTE_LOGS)/7_layout_image.log 2>&1
	test -s $(PTE_FLOW_WORK)/pte_$(PTE_FLOW_VARIANT)_routed.png

# Final revision (prefetch): patched copies of the RTL and the bench, its bench and its synthesis

PTE_PREFETCH_WORK := build/prefetch
PTE_PREFETCH_RTL := $(PTE_PREFETCH_WORK)/rtl
PTE_PREFETCH_TB := $(PTE_PREFETCH_WORK)/tb
PTE_PREFETCH_MODEL := $(PTE_PREFETCH_WORK)/model
PTE_PREFETCH_JOBS ?= 4
PTE_PREFETCH_VERILOG = $(addprefix $(CURDIR)/$(PTE_PREFETCH_RTL)/,$(sort $(notdir $(wildcard rtl/*.sv)) pte_prefetch.sv))

PTE_PREFETCH_RTL_DONE := $(PTE_PREFETCH_RTL)/.patched
PTE_PREFETCH_BENCH_DONE := $(PTE_PREFETCH_TB)/.patched

.PHONY: prefetch-rtl prefetch-sources prefetch-bench prefetch-synth prefetch-model prefetch-frozen-start

# A hunk that needs an offset or fuzz fails as well, since the patch is made against the frozen base.
# usage: $(call pte_apply,PATCH,COPY)
define pte_apply
	patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(2) < $(1) > $(2).log 2>&1 \
	  || { cat $(2).log; echo "FAIL: $(1) does not apply to the base"; exit 1; }
	! grep -E '^Hunk|offset|fuzz' $(2).log || { echo "FAIL: $(1) does not apply cleanly"; exit 1; }
endef

prefetch-rtl: $(PTE_PREFETCH_RTL_DONE)

$(PTE_PREFETCH_RTL_DONE): $(wildcard rtl/*.sv) eco/prefetch.patch eco/rtl/pte_prefetch.sv
	rm -rf $(PTE_PREFETCH_WORK)/rtl_copy $(PTE_PREFETCH_RTL)
	mkdir -p $(PTE_PREFETCH_WORK)/rtl_copy
	cp -r rtl $(PTE_PREFETCH_WORK)/rtl_copy/rtl
	$(call pte_apply,eco/prefetch.patch,$(PTE_PREFETCH_WORK)/rtl_copy)
	cp eco/rtl/pte_prefetch.sv $(PTE_PREFETCH_WORK)/rtl_copy/rtl/
	mv $(PTE_PREFETCH_WORK)/rtl_copy/rtl $(PTE_PREFETCH_RTL)
	rm -rf $(PTE_PREFETCH_WORK)/rtl_copy
	touch $@

# The bench patch reads the revision 2 ID in the reference model and adds the prefetch runs.
prefetch-sources: $(PTE_PREFETCH_RTL_DONE) $(PTE_PREFETCH_BENCH_DONE)

$(PTE_PREFETCH_BENCH_DONE): $(wildcard tb/*.sv tb/*.svh) model/pte_model.sv eco/prefetch_bench.patch \
    eco/tb/pte_prefetch_tests.svh
	rm -rf $(PTE_PREFETCH_WORK)/bench_copy $(PTE_PREFETCH_TB) $(PTE_PREFETCH_MODEL)
	mkdir -p $(PTE_PREFETCH_WORK)/bench_copy/tb $(PTE_PREFETCH_WORK)/bench_copy/model
	cp tb/*.sv tb/*.svh $(PTE_PREFETCH_WORK)/bench_copy/tb/
	cp model/pte_model.sv $(PTE_PREFETCH_WORK)/bench_copy/model/
	$(call pte_apply,eco/prefetch_bench.patch,$(PTE_PREFETCH_WORK)/bench_copy)
	cp eco/tb/pte_prefetch_tests.svh $(PTE_PREFETCH_WORK)/bench_copy/tb/
	mv $(PTE_PREFETCH_WORK)/bench_copy/tb $(PTE_PREFETCH_TB)
	mv $(PTE_PREFETCH_WORK)/bench_copy/model $(PTE_PREFETCH_MODEL)
	rm -rf $(PTE_PREFETCH_WORK)/bench_copy
	touch $@

# Function checks of the final revision
prefetch-bench: prefetch-sources
	signoff run signoff/pte_prefetch.toml -j $(PTE_PREFETCH_JOBS) --only lock,design,bench,mutants \
	  --out $(PTE_PREFETCH_WORK)/signoff

# Synthesis of the final revision through the project's flow
prefetch-synth: prefetch-rtl
	$(MAKE) synth PTE_FLOW_VARIANT=prefetch PTE_THREADS=$(PTE_PREFETCH_JOBS) PTE_VERILOG="$(PTE_PREFETCH_VERILOG)"

# Layout of the final revision: the base's scripts on the patched RTL, which give the base's
# outline, pins and macro places (make check-outline compares them)
PTE_PREFETCH_FLOW = PTE_FLOW_VARIANT=prefetch PTE_VERILOG="$(PTE_PREFETCH_VERILOG)" PTE_VIEW_NAME=pte_prefetch \
  PTE_ECO_SPEF_SLOW=$(CURDIR)/build/signoff/pte_prefetch/parasitics/SS.spef \
  PTE_ECO_SPEF_FAST=$(CURDIR)/build/signoff/pte_prefetch/parasitics/FF.spef
PTE_PREFETCH_STAGES = prefetch-floorplan prefetch-place prefetch-cts prefetch-grt prefetch-route prefetch-final \
  prefetch-views prefetch-eco prefetch-eco-repair prefetch-eco-finish

.PHONY: $(PTE_PREFETCH_STAGES)

$(PTE_PREFETCH_STAGES): prefetch-rtl
	$(MAKE) $(patsubst prefetch-%,%,$@) $(PTE_PREFETCH_FLOW)

# Murphi model of the prefetch entries, outside CI
prefetch-model:
	eco/run_prefetch_model.sh $(PTE_PREFETCH_WORK)/model_check

# The final revision's frozen start for sign-off: the base's floorplan with its macros and taps only
prefetch-frozen-start: build/flow/results/asap7/pte/base/2_floorplan_frozen.odb

build/flow/results/asap7/pte/base/2_floorplan_frozen.odb: build/flow/results/asap7/pte/base/2_floorplan.odb flow/frozen_start.tcl
	PTE_DB=$< PTE_OUT=$@ openroad -no_init -no_splash -exit flow/frozen_start.tcl

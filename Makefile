# Notchback-QAE, level qae

QAE_BUILD ?= build/qae
SIGNOFF_BUILD ?= build/signoff
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

kit_lib := $(FLOW_HOME)/platforms/asap7/lib/NLDM
macros := fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28 fakeram_256x128 fakeram7_256x34
rtl_files := $(shell sed -e 's/[#].*//' rtl/files.f)
sdc_files := constraints/perf.sdc constraints/eff.sdc constraints/shift.sdc constraints/common.tcl

# SS views of every flavour the layout may use, macros last
ss_liberty := $(foreach vt,LVT RVT SLVT,\
  $(kit_lib)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(kit_lib)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(kit_lib)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(kit_lib)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(kit_lib)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(macros),$(kit_lib)/$(macro).lib)

.PHONY: all synth floorplan place model selector selector-reversal-bad test ci signoff early equiv checks \
  ci-bench ci-coverage ci-mutants check-slvt check-slvt-bad check-cells check-cells-bad hash-force \
  power-sources equiv-synth equiv-place early-synth ci-steps \
  xcheck xcheck-rtl xcheck-synth xcheck-final xcheck-bad xcheck-case \
  signoff-steps signoff-run release ci-bench-eco signoff-eco signoff-eco-steps signoff-eco-run \
  checks-eco handoff-eco check-floorplan-eco check-floorplan-eco-bad bench-800
.DELETE_ON_ERROR:

all: synth place

include tools/tools.mk
include flow/stages.mk
include tools/eco.mk
include flow/eco_stages.mk
include flow/handoff.mk
include tools/handoff_power.mk
include flow/pictures.mk
include model/model.mk
include scripts/scan_shift/scan_shift.mk
include tools/hold_buffers.mk
include tools/assertions.mk

# Content stamps: a stage depends on the list of its inputs' checksums, which
# is rewritten only when a checksum changes, so dates alone redo nothing.
$(QAE_BUILD)/%.hash: hash-force
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out hash-force,$^); echo '$(hash_extra)'; } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

# synthesis
$(QAE_BUILD)/synth.hash: hash_extra = $(tool_versions)
$(QAE_BUILD)/synth.hash: rtl/files.f $(rtl_files) $(sdc_files) tools/synth.tcl tools/tools.mk

$(QAE_BUILD)/1_synth.v: $(QAE_BUILD)/synth.hash
	$(run_synthesis)

synth: $(QAE_BUILD)/1_synth.v

# equivalence of the synthesized netlist with the RTL, and of the placed one with it
$(QAE_BUILD)/place_netlist.hash: $(QAE_BUILD)/4_place.def scripts/def_netlist.tcl

$(QAE_BUILD)/4_place.v: $(QAE_BUILD)/place_netlist.hash
	BUILD_DIR=$(QAE_BUILD) $(PNR) -exit scripts/def_netlist.tcl > $(QAE_BUILD)/4_place_netlist.log 2>&1 \
	  || { tail -20 $(QAE_BUILD)/4_place_netlist.log; exit 1; }

equiv_dir := $(shell mkdir -p $(QAE_BUILD) && readlink -f $(QAE_BUILD))/equiv

equiv: equiv-synth equiv-place

equiv-synth: $(QAE_BUILD)/1_synth.v
	$(call run_equiv_rtl,$(QAE_BUILD)/1_synth.v,$(equiv_dir)/synth)

equiv-place: $(QAE_BUILD)/4_place.v $(QAE_BUILD)/1_synth.v
	$(call run_equiv_netlists,$(QAE_BUILD)/1_synth.v,$(QAE_BUILD)/4_place.v,$(equiv_dir)/place)

# selector bench, and its planted reversal of clk_sel in mid-switch
selector:
	$(run_selector)

selector-reversal-bad:
	$(run_selector_bad)

# own checks
checks: check-slvt check-cells xcheck

$(QAE_BUILD)/xcheck.hash: hash_extra = $(tool_versions)
$(QAE_BUILD)/xcheck.hash: tools/tools.mk

$(QAE_BUILD)/xcheck/icg.v: $(QAE_BUILD)/xcheck.hash
	$(run_xcheck_models)

xcheck: xcheck-rtl xcheck-synth

xcheck-rtl: $(QAE_BUILD)/xcheck/icg.v
	$(call run_xcheck,rtl,$(rtl_files))

xcheck-synth: $(QAE_BUILD)/xcheck/icg.v $(QAE_BUILD)/1_synth.v
	$(call run_xcheck,synth,$(QAE_BUILD)/1_synth.v)

# The tree stage sizes each power gate for its load, so the final netlist holds gates of other
# drives too. They take the kit's ICGx2 model under their own names. The final netlist carries the
# spare cells, which the run must leave without effect.
$(QAE_BUILD)/xcheck/icg_drives.v: $(QAE_BUILD)/xcheck/icg.v
	for drive in x1 x3 x4 x5 x8DC; do \
	  awk '/^`timescale/ {scale = $$0} /^module ICGx2_ASAP7_75t_L/ {print scale; keep = 1} keep {print} /^endmodule/ {keep = 0}' $< \
	    | sed "s/ICGx2_ASAP7_75t_L/ICG$${drive}_ASAP7_75t_L/"; \
	done > $@

xcheck-final: $(QAE_BUILD)/xcheck/icg.v $(QAE_BUILD)/xcheck/icg_drives.v $(QAE_BUILD)/6_final.gds
	$(call run_xcheck,final,$(QAE_BUILD)/6_final.v $(QAE_BUILD)/xcheck/icg_drives.v)

xcheck-bad: $(QAE_BUILD)/xcheck/icg.v
	@if $(MAKE) --no-print-directory xcheck-case; then \
	  echo "xcheck-bad: a design with an unreset control output passed"; exit 1; \
	else echo "xcheck-bad: rejected, as it must be"; fi

xcheck-case:
	$(call run_xcheck,bad,tests/cases/xcheck_unreset.sv)

# the placed DEF in CI, the final one in make signoff
SLVT_DEF ?= $(QAE_BUILD)/4_place.def
check-slvt: $(SLVT_DEF)
	python3 scripts/slvt_share.py --max-pct 35 $<

check-cells: $(QAE_BUILD)/1_synth.v
	python3 scripts/cell_count.py --report $(QAE_BUILD)/cell_count.txt $<

# Each check must reject its bad case under tests/cases.
check-slvt-bad:
	@if python3 scripts/slvt_share.py --max-pct 35 tests/cases/slvt_heavy.v; then \
	  echo "check-slvt-bad: a netlist with too many SLVT cells passed"; exit 1; \
	else echo "check-slvt-bad: rejected, as it must be"; fi

check-cells-bad:
	@if python3 scripts/cell_count.py tests/cases/cells_missing_macro.v; then \
	  echo "check-cells-bad: a netlist without all SRAM macros passed"; exit 1; \
	else echo "check-cells-bad: rejected, as it must be"; fi

# IR feed points from the power grid, committed with their generator
power-sources: $(QAE_BUILD)/4_place.def scripts/power_sources.py
	python3 scripts/power_sources.py --def $< --out signoff/qae.power.toml

# sign-off
ci-bench:
	signoff run signoff/qae.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/ci-bench

ci-coverage: ci-bench
	signoff run signoff/qae.toml --only coverage --out $(SIGNOFF_BUILD)/ci-coverage

ci-mutants: ci-bench
	signoff run signoff/qae.toml --only mutants --out $(SIGNOFF_BUILD)/ci-mutants

early: $(QAE_BUILD)/4_place.def
	signoff run signoff/qae.toml --early $< --out $(SIGNOFF_BUILD)/early

early-synth: $(QAE_BUILD)/1_synth.v
	signoff run signoff/qae.toml --early $< --out $(SIGNOFF_BUILD)/early-synth

# The whole CI run goes on past a failing step, so that one run shows every
# failure, and still exits with an error.
test: ci

ci:
	$(MAKE) -k -j2 ci-steps

ci-steps: ci-bench ci-coverage ci-mutants synth place equiv early check-floorplan \
  checks check-slvt-bad check-cells-bad xcheck-bad assertion-cases

# The whole sign-off, outside CI: every stage, the command, and the project's
# own checks, each run even when another fails.
signoff:
	$(MAKE) -k -j2 signoff-steps SCAN_NETLIST=$(QAE_BUILD)/6_final.v SLVT_DEF=$(QAE_BUILD)/6_final.def

signoff-steps: signoff-run checks selector scan-shift check-clock-tree check-floorplan xcheck-final

SIGNOFF_FLAGS ?=

signoff-run: gds
	signoff run signoff/qae.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_BUILD)/qae

# A metal-only ECO on the start layout (ECO_START, by default this build): its layout, sign-off, the
# project's checks and the hand-off views. The checks and views run in a sub-make that takes the
# ECO's build for the level's, with the ECO's netlists held as made, so that none of the start's
# stages runs there, and with the patched RTL and bench. Release 1.6 carries no ECO, and none of
# these targets is part of its release or of CI.
eco_make = $(MAKE) --no-print-directory QAE_BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.gds \
  -o $(ECO_BUILD)/1_synth.v rtl_files="$(addprefix $(ECO_SRC)/,$(rtl_files))"

ci-bench-eco: eco-src
	signoff run signoff/qae_eco.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/ci-bench-eco

signoff-eco:
	$(MAKE) -k -j2 signoff-eco-steps

signoff-eco-steps: signoff-eco-run checks-eco check-floorplan-eco check-floorplan-eco-bad

signoff-eco-run: eco-layout
	signoff run signoff/qae_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_BUILD)/qae_eco

checks-eco: eco-layout
	$(eco_make) -k checks selector selector-reversal-bad scan-shift check-clock-tree xcheck-final \
	  SCAN_NETLIST=$(ECO_BUILD)/6_final.v SLVT_DEF=$(ECO_BUILD)/6_final.def \
	  selector_rtl="$(addprefix $(ECO_SRC)/,$(selector_rtl))" selector_tb=$(ECO_SRC)/$(selector_tb)

# The floorplan check on the ECO's final DEF, with its spares in use off their ties. A metal-only
# ECO places no cell, so utilization after placement is the start's. The start's own final DEF with
# the ECO's record must fail, since its spare is still tied.
eco_floorplan_check = python3 flow/check_floorplan.py --placed-def $(ECO_START)/4_place.def \
  --outline $(ECO_START)/outline.json --settings flow/config.tcl --used-spares $(ECO_BUILD)/eco_metal_edit.txt

check-floorplan-eco: eco-layout
	$(eco_floorplan_check) --def $(ECO_BUILD)/6_final.def

check-floorplan-eco-bad: eco-layout
	@if $(eco_floorplan_check) --def $(ECO_START)/6_final.def > $(ECO_BUILD)/floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-eco-bad: the start with its spare still tied passed"; exit 1; \
	else grep FAIL $(ECO_BUILD)/floorplan_bad.log; echo "check-floorplan-eco-bad: rejected, as it must be"; fi

# The views target runs in the sub-make itself: make passes no -o to a further sub-make, where the
# ECO's final GDS would take R12's stages as its prerequisites too. The power runs use the patched
# bench and compare with the ECO's sign-off.
eco_handoff_vars = power_bench="$(addprefix $(ECO_SRC)/,$(power_bench))" \
  power_signoff_report=$(SIGNOFF_BUILD)/qae_eco/report.json

handoff-eco: eco-layout
	$(eco_make) -j$(handoff_jobs) $(eco_handoff_vars) handoff-views
	@cat $(ECO_BUILD)/handoff/reports/timing_summary.rpt $(ECO_BUILD)/handoff/reports/sdc_check.rpt \
	  $(ECO_BUILD)/handoff/reports/power_summary.rpt
	$(eco_make) $(eco_handoff_vars) handoff-sdc-check-bad

# The top-level bench at the 800 MHz part's clk_pa period, with the sign-off's own bench check,
# from a copy of design.json that differs only in +period_ns
bench_800_design := $(SIGNOFF_BUILD)/bench-800/design.json

bench-800:
	python3 scripts/bench_period.py --period-ns 1.25 --out $(bench_800_design) design.json
	signoff run signoff/qae.toml -D design=$(bench_800_design) --only bench --out $(SIGNOFF_BUILD)/bench-800/run

# A release is the whole sign-off with the release bars, where nothing may be
# open and extra benches do not count, then the bench at 1.25 ns, the selector's
# planted reversal at both periods, the hand-off views and the hand-off SDC
# check's bad cases.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
	$(MAKE) bench-800 selector-reversal-bad
	$(MAKE) handoff
	$(MAKE) handoff-sdc-check-bad

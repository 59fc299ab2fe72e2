# Tool commands of the qae build: gatesyn, laypnr, poppy, eqcheck

GATESYN := gatesyn
PNR := laypnr
POPPY := poppy
EQCHECK := eqcheck
EQCHECK_THREADS := 4
EQCHECK_WALL_S := 1800

# The router's own clock evening step, sourced by the clock stage of the layout
clock_repair_hook := tools/clock_repair.tcl

tool_versions = $(shell $(GATESYN) --version; $(PNR) --version; $(POPPY) --version; $(EQCHECK) --version)

# synthesis
synth_log := $(QAE_BUILD)/1_synth.log

define run_synthesis
	@mkdir -p $(QAE_BUILD)
	rm -rf $(QAE_BUILD)/synth_stages
	$(GATESYN) tools/synth.tcl $(QAE_BUILD) > $(synth_log) 2>&1 || { tail -30 $(synth_log); exit 1; }
	@grep -E 'FLOW-04[0-6]' $(synth_log)
endef

# selector bench
# The kit's Verilog models exist only for RVT, so a run-time copy renamed to
# LVT stands in for the two kit cells that the selector instantiates. The ECO
# passes the patched copy's files in selector_tb and selector_rtl.
selector_rtl ?= rtl/qae_sync.sv rtl/qae_clock_gate.sv rtl/qae_clk_sel.sv
selector_tb ?= tb/qae_clk_sel_tb.sv
kit_models := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# $(1): run folder, $(2): plusargs
define selector_sim
	@mkdir -p $(1)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(kit_models)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(kit_models)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v > $(1)/kit_cells_lvt.v
	$(POPPY) sim $(selector_rtl) $(selector_tb) -v $(1)/kit_cells_lvt.v --top qae_clk_sel_tb --seed 1 $(2) \
	  > $(1)/run.log 2>&1
endef

# The bench runs at each clk_pa period, 1.111 ns for the faster speed grade and 1.25 ns. Each run
# must state the period that it simulated, because a bench that ignores +period_a_ns runs at 1.25 ns.
# $(1): clk_pa period in ns, $(2): run folder
selector_period_check = awk -v period=$(1) '$$1 == "FIGURE" && $$2 == "selector_period_a_ns" \
  {lines++; if ($$3 + 0 != period + 0) wrong++} END {exit !(lines == 1 && !wrong)}' $(2)/run.log \
  || { echo "selector: the run in $(2) did not simulate clk_pa at $(1) ns"; exit 1; }

# $(1): clk_pa period in ns, $(2): run folder
define selector_at
	$(call selector_sim,$(2),+period_a_ns=$(1)) || { tail -30 $(2)/run.log; exit 1; }
	@grep -E 'FIGURE|BENCH' $(2)/run.log
	@! grep -q 'BENCH FAIL' $(2)/run.log
	@grep -E '^BENCH (PASS|FAIL)' $(2)/run.log | tail -1 | grep -qx 'BENCH PASS'
	@$(call selector_period_check,$(1),$(2))
endef

define run_selector
	$(call selector_at,1.111,$(QAE_BUILD)/selector_1111)
	$(call selector_at,1.25,$(QAE_BUILD)/selector_1250)
endef

# The planted early reversal must raise both enables, so the run has to end BENCH FAIL with the
# enable assertion's message. A pass, or a run that never reaches its verdict, fails the target.
# $(1): clk_pa period in ns, $(2): run folder
define selector_bad_at
	$(call selector_sim,$(2),+period_a_ns=$(1) +plant_early_reversal) || true
	@grep -E 'FIGURE|BENCH' $(2)/run.log || { tail -30 $(2)/run.log; \
	  echo "selector-reversal-bad: the bench did not run to its verdict at $(1) ns"; exit 1; }
	@grep -E '^BENCH (PASS|FAIL)' $(2)/run.log | tail -1 | grep -qx 'BENCH FAIL' \
	  || { echo "selector-reversal-bad: the bench passed with clk_sel reversed early at $(1) ns"; exit 1; }
	@grep -q 'qae_clk_sel: both enables high' $(2)/run.log \
	  || { echo "selector-reversal-bad: the bench failed without the enable assertion at $(1) ns"; exit 1; }
	@$(call selector_period_check,$(1),$(2))
	@grep -m1 'qae_clk_sel: both enables high' $(2)/run.log
	@echo "selector-reversal-bad: failed on the enable assertion at $(1) ns, as it must"
endef

define run_selector_bad
	$(call selector_bad_at,1.111,$(QAE_BUILD)/selector_bad_1111)
	$(call selector_bad_at,1.25,$(QAE_BUILD)/selector_bad_1250)
endef

# Equivalence. The synthesized netlist is proved against the RTL, guided by
# the stages of its synthesis, and each later netlist against the synthesized
# one, register by register. A one-step proof of a placed netlist against the
# RTL ran past 17 minutes, while the two steps take little over one.
# eqcheck refuses paths through links and inputs in its own folder, so each
# job runs in the real folder with every input one level down.
empty :=
space := $(empty) $(empty)
comma := ,
eq_lib_list = $(subst $(space),$(comma)$(space),$(foreach lib,$(ss_liberty),'$(lib)'))

eq_job_common = "verilog_design1_top: 'qae'" "verilog_design2_top: 'qae'" \
  "liberty_files: [$(eq_lib_list)]" "clock: ['clk_pa', 'clk_pb', 'clk_mesh', 'clk_reg', 'scan_clk']" \
  "control_rule: off" "constants: {scan_en: 0}" "threads: $(EQCHECK_THREADS)" \
  "budget_wall_s: $(EQCHECK_WALL_S)" "report_json: 'report.json'" "log_file: 'eqcheck.log'"

# $(1): synthesized netlist, $(2): job folder
define run_equiv_rtl
	@test -s $(1) || { echo "eqcheck: no netlist $(1)"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)/in
	@echo "$(GATESYN) ref --top qae ... -o $(2)/in/ref.v"
	@$(GATESYN) ref --top qae $(addprefix --lib ,$(ss_liberty)) --remove-port scan_out \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(rtl_files) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
	python3 tools/strip_ports.py --port scan_out $(1) $(2)/in/net.v
	cp -r $(QAE_BUILD)/synth_stages $(2)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "reset: {rst_por_n: 0, rst_q_n: 0, rst_mesh_n: 0, rst_reg_n: 0}" \
	  "reset_cycles: 6" \
	  "hints: ['in/stages']" \
	  $(eq_job_common) > $(2)/job.yaml
	cd $(2) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -15 run.log; exit 1; }
	@grep -i 'verdict' $(2)/run.log | tail -1 | cut -c1-200
endef

# $(1): synthesized netlist, $(2): later netlist, $(3): job folder
define run_equiv_netlists
	@test -s $(1) && test -s $(2) || { echo "eqcheck: missing $(1) or $(2)"; exit 1; }
	rm -rf $(3) && mkdir -p $(3)/in
	python3 tools/strip_ports.py --port scan_out $(1) $(3)/in/synth.v
	python3 tools/strip_ports.py --port scan_out $(2) $(3)/in/net.v
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/synth.v']" \
	  "  - ['in/net.v']" \
	  "registers: paired" \
	  $(eq_job_common) > $(3)/job.yaml
	cd $(3) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -15 run.log; exit 1; }
	@grep -i 'verdict' $(3)/run.log | tail -1 | cut -c1-200
endef

# four-state check of the control outputs after reset
# gatesyn writes models of the Liberty cells, but none of clock gates, so the
# kit's RVT gate model is renamed to the LVT cell that the RTL instantiates.
xcheck_dir := $(QAE_BUILD)/xcheck
xcheck_tb := scripts/xcheck/qae_xcheck_tb.sv

define run_xcheck_models
	@mkdir -p $(xcheck_dir)
	@echo "$(GATESYN) models ... -o $(xcheck_dir)/cells.v"
	@$(GATESYN) models $(addprefix --lib ,$(filter-out $(foreach macro,$(macros),%/$(macro).lib),$(ss_liberty))) \
	  -o $(xcheck_dir)/cells.v > $(xcheck_dir)/models.log 2>&1 || { tail -20 $(xcheck_dir)/models.log; exit 1; }
	{ awk '/^primitive altos_latch/,/^endprimitive/' $(kit_models)/asap7sc7p5t_INVBUF_RVT_TT_201020.v; \
	  awk '/^`timescale/ {scale = $$0} /^module ICGx2_ASAP7_75t_R/ {print scale; keep = 1} keep {print} /^endmodule/ {keep = 0}' \
	    $(kit_models)/asap7sc7p5t_SEQ_RVT_TT_220101.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g'; } > $(xcheck_dir)/icg.v
	@grep -q 'module ICGx2_ASAP7_75t_L' $(xcheck_dir)/icg.v || { echo "xcheck: no clock gate model"; exit 1; }
endef

# $(1): name of the run, $(2): design files
define run_xcheck
	$(POPPY) sim -nospecify $(2) $(xcheck_dir)/cells.v $(xcheck_dir)/icg.v models/*.sv $(xcheck_tb) \
	  --top qae_xcheck_tb > $(xcheck_dir)/$(1).log 2>&1 || { grep -v warning $(xcheck_dir)/$(1).log | tail -15; exit 1; }
	@grep -qx 'XCHECK PASS' $(xcheck_dir)/$(1).log || { echo "xcheck: $(1) did not pass"; exit 1; }
	@echo "xcheck: $(1) passed"
endef

# ---------------------------------------------------------------------------
# scan shift through every chain
# The cell models come from the SS Liberty at each run. They leave out the
# clock gate, whose own model lies beside the testbench. The simulation runs
# even when tracing fails, so that a broken chain also shows in the shift.
SCAN_THREADS := 4
SCAN_WALL_S := 1800
scan_shift_files := scripts/scan_shift/clock_gate_cells.v models/*.sv scripts/scan_shift/qae_scan_shift_tb.sv

# $(1): netlist, $(2): run folder
define run_scan_shift
	@test -s $(1) || { echo "scan-shift: no netlist $(1)"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)
	@echo "$(GATESYN) models ... -o $(2)/cells.v"
	@$(GATESYN) models $(addprefix --lib ,$(filter-out $(foreach macro,$(macros),%/$(macro).lib),$(ss_liberty))) \
	  -o $(2)/cells.v > $(2)/models.log 2>&1 || { tail -20 $(2)/models.log; exit 1; }
	@trace=0; python3 scripts/scan_shift/scan_chains.py $(1) --plusargs $(2)/chains.args \
	  --report $(2)/chains.txt > $(2)/trace.log 2>&1 || trace=1; \
	grep -E '^TRACE|Error|error' $(2)/trace.log; \
	sim=0; timeout $(SCAN_WALL_S) $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) \
	  --build-threads $(SCAN_THREADS) $(1) $(2)/cells.v $(scan_shift_files) --top qae_scan_shift_tb \
	  -f $(2)/chains.args > $(2)/shift.log 2>&1 || sim=1; \
	grep -E '^(CHAIN|SCAN)' $(2)/shift.log; \
	test $$sim = 0 || grep -v -i -E 'warning|^(CHAIN|SCAN) ' $(2)/shift.log | tail -5; \
	test $$trace = 0 && test $$sim = 0 && grep -qx 'SCAN PASS' $(2)/shift.log \
	  || { echo "scan-shift: $(1) failed"; exit 1; }
	@echo "scan-shift: $(1) passed"
endef

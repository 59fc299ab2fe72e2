# Power and static IR drop of each mode of the routed block, for the hand-off

power_modes := perf eff shift
power_dir := $(QAE_BUILD)/power
power_report_dir := $(QAE_BUILD)/handoff/reports
POWER_THREADS ?= 4
# the sign-off report whose power and drop the summary compares with
power_signoff_report ?= $(SIGNOFF_BUILD)/qae/report.json

power_bench := tb/qae_tb_pkg.sv tb/qae_tb.sv tb/qae_power_tb.sv
power_models := scripts/scan_shift/clock_gate_cells.v $(wildcard models/*.sv)
power_session_inputs := $(QAE_BUILD)/6_final.odb $(QAE_BUILD)/handoff/qae.spef flow/handoff_power.tcl flow/config.tcl \
  $(sdc_files) /opt/signoff/sdc.tcl tools/handoff_power.mk
power_env = BUILD_DIR=$(QAE_BUILD) POWER_SCOPE=qae_power_tb/bench/dut THREADS=$(POWER_THREADS)

# the plusargs of each mode's run
power_run_perf := +test=workload +seed=1 +period_ns=1.111 +power_mode=perf
power_run_eff := +test=workload +seed=1 +period_ns=1.111 +power_mode=eff
power_run_shift := +test=workload +seed=1 +power_mode=shift +shift_cycles=2000
# what each run must print at its end
power_done_perf := ^BENCH PASS$$
power_done_eff := ^BENCH PASS$$
power_done_shift := ^SHIFT DONE

.PHONY: handoff-power handoff-power-bad

handoff-power: $(power_report_dir)/power_summary.rpt

# the summary's run writes the report of each mode beside it
$(foreach mode,$(power_modes),$(power_report_dir)/power_$(mode).rpt $(power_report_dir)/ir_$(mode).rpt): \
  $(power_report_dir)/power_summary.rpt ;

# simulation build of the final netlist with cell models from Liberty
$(QAE_BUILD)/power_sim.inputs: $(QAE_BUILD)/6_final.v $(power_bench) $(power_models) tools/handoff_power.mk

$(power_dir)/sim/qae_power: $(QAE_BUILD)/power_sim.inputs
	rm -rf $(power_dir)/sim && mkdir -p $(power_dir)/sim
	$(GATESYN) models $(addprefix --lib ,$(filter-out $(foreach macro,$(macros),%/$(macro).lib),$(ss_liberty))) \
	  -o $(power_dir)/sim/cells.v > $(power_dir)/sim/models.log 2>&1 || { tail -20 $(power_dir)/sim/models.log; exit 1; }
	$(POPPY) verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module qae_power_tb -j $(POWER_THREADS) \
	  --Mdir $(power_dir)/sim -o qae_power $(QAE_BUILD)/6_final.v $(power_dir)/sim/cells.v $(power_models) $(power_bench) \
	  > $(power_dir)/sim/build.log 2>&1 || { grep -v -i warning $(power_dir)/sim/build.log | tail -20; exit 1; }

# Flops start at random, so that in shift every stage of a chain carries random data from the first cycle.
$(power_dir)/%.saif: $(power_dir)/sim/qae_power
	$(power_dir)/sim/qae_power $(power_run_$*) +saif=$@.part +verilator+seed+1 +verilator+rand+reset+2 \
	  > $(power_dir)/$*_sim.log 2>&1 || { tail -20 $(power_dir)/$*_sim.log; rm -f $@.part; exit 1; }
	@grep -q '$(power_done_$*)' $(power_dir)/$*_sim.log && ! grep -q '^ERROR' $(power_dir)/$*_sim.log \
	  || { echo "handoff-power: the $* run did not end as it must"; tail -10 $(power_dir)/$*_sim.log; rm -f $@.part; exit 1; }
	mv $@.part $@

# feed points and SRAM powers
$(power_dir)/feed/macro_mw.txt: signoff/qae.power.toml signoff/qae.limits.toml scripts/handoff_power.py
	python3 scripts/handoff_power.py feed --power signoff/qae.power.toml --limits signoff/qae.limits.toml \
	  --out $(power_dir)/feed

# one router session a mode
$(QAE_BUILD)/power_session.inputs: $(power_session_inputs)

$(power_dir)/results/%.figures: $(power_dir)/%.saif $(power_dir)/feed/macro_mw.txt $(QAE_BUILD)/power_session.inputs
	@mkdir -p $(@D)
	$(power_env) POWER_MODE=$* POWER_SAIF=$< POWER_FEED=$(power_dir)/feed POWER_OUT=$(@D) \
	  $(PNR) -threads $(POWER_THREADS) -exit flow/handoff_power.tcl > $(power_dir)/$*_power.log 2>&1 \
	  || { grep -v STA-1212 $(power_dir)/$*_power.log | tail -20; rm -f $@; exit 1; }

$(power_report_dir)/power_summary.rpt: $(foreach mode,$(power_modes),$(power_dir)/results/$(mode).figures \
  $(power_dir)/$(mode).saif) scripts/handoff_power.py signoff/qae.limits.toml
	python3 scripts/handoff_power.py report --limits signoff/qae.limits.toml --work $(power_dir)/results \
	  --saif-dir $(power_dir) --signoff $(power_signoff_report) --out $(power_report_dir) $(power_modes) \
	  || { rm -f $@; exit 1; }

# Each bad case must fail: parasitics of only part of the nets, activity matched under the wrong
# scope, and a feed of one point a rail.
handoff-power-bad: $(power_dir)/perf.saif $(power_dir)/feed/macro_mw.txt $(QAE_BUILD)/power_session.inputs
	@rm -rf $(power_dir)/bad && mkdir -p $(power_dir)/bad/part/handoff
	@ln -s $(abspath $(QAE_BUILD))/6_final.odb $(power_dir)/bad/part/6_final.odb
	@awk '/^\*D_NET/ && ++nets > 50000 {exit} {print}' $(QAE_BUILD)/handoff/qae.spef > $(power_dir)/bad/part/handoff/qae.spef
	@if $(power_env) BUILD_DIR=$(power_dir)/bad/part POWER_MODE=perf POWER_SAIF=$(power_dir)/perf.saif \
	    POWER_FEED=$(power_dir)/feed POWER_OUT=$(power_dir)/bad/part/out \
	    $(PNR) -threads $(POWER_THREADS) -exit flow/handoff_power.tcl > $(power_dir)/bad/part.log 2>&1; then \
	  echo "handoff-power-bad: parasitics of part of the nets passed"; exit 1; \
	else grep -h '^Error' $(power_dir)/bad/part.log | cut -c1-160; \
	  echo "handoff-power-bad: the partial parasitics were rejected, as they must be"; fi
	@if $(power_env) POWER_SCOPE=qae_power_tb/bench POWER_MODE=perf POWER_SAIF=$(power_dir)/perf.saif \
	    POWER_FEED=$(power_dir)/feed POWER_OUT=$(power_dir)/bad/scope \
	    $(PNR) -threads $(POWER_THREADS) -exit flow/handoff_power.tcl > $(power_dir)/bad/scope.log 2>&1; then \
	  echo "handoff-power-bad: activity under the wrong scope passed"; exit 1; \
	else grep -h '^Error' $(power_dir)/bad/scope.log; echo "handoff-power-bad: the wrong scope was rejected, as it must be"; fi
	@python3 scripts/handoff_power.py feed --power signoff/qae.power.toml --limits signoff/qae.limits.toml --keep 1 \
	  --out $(power_dir)/bad/feed
	@$(power_env) POWER_MODE=perf POWER_SAIF=$(power_dir)/perf.saif POWER_FEED=$(power_dir)/bad/feed \
	  POWER_OUT=$(power_dir)/bad/one_point $(PNR) -threads $(POWER_THREADS) -exit flow/handoff_power.tcl \
	  > $(power_dir)/bad/one_point.log 2>&1 || { echo "handoff-power-bad: the one-point run did not finish"; exit 1; }
	@if python3 scripts/handoff_power.py report --limits signoff/qae.limits.toml --work $(power_dir)/bad/one_point \
	    --saif-dir $(power_dir) --out $(power_dir)/bad/one_point perf > $(power_dir)/bad/one_point.rpt 2>&1; then \
	  echo "handoff-power-bad: a feed of one point a rail passed"; exit 1; \
	else grep -h 'FAIL' $(power_dir)/bad/one_point.rpt; echo "handoff-power-bad: the one-point feed was rejected, as it must be"; fi

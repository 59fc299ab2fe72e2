# Tool commands of the functional ECO: synthesis of the patched copy with the frozen script

# $(1): folder of the patched copy, $(2): output folder (both relative to the project's root)
define run_eco_synthesis
	@mkdir -p $(2)
	rm -rf $(2)/synth_stages
	cd $(1) && $(GATESYN) $(CURDIR)/tools/synth.tcl $(CURDIR)/$(2) > $(CURDIR)/$(2)/1_synth.log 2>&1 \
	  || { tail -30 $(CURDIR)/$(2)/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(2)/1_synth.log
endef

# Points where the patched synthesis differs from the frozen one, register by register, and the
# nets whose change mends them. The registers that the patch adds or removes leave the comparison
# without a verdict (exit 2), and differences give exit 1; either holds the diagnosis that the ECO
# script needs, which it checks for.
# $(1): frozen netlist, $(2): new netlist, $(3): job folder, $(4): report copy
define run_eco_points
	@test -s $(1) && test -s $(2) || { echo "eco: missing $(1) or $(2)"; exit 1; }
	rm -rf $(3) && mkdir -p $(3)/in
	cp $(1) $(3)/in/frozen.v
	cp $(2) $(3)/in/patched.v
	@printf '%s\n' \
	  "input_paths: ['in/frozen.v', 'in/patched.v']" \
	  "verilog_design1_top: 'qae'" "verilog_design2_top: 'qae'" \
	  "liberty_files: [$(eq_lib_list)]" "clock: ['clk_pa', 'clk_pb', 'clk_mesh', 'clk_reg', 'scan_clk']" \
	  "control_rule: off" "registers: paired" "search: points" "max_reported_differences: 5000" \
	  "threads: $(EQCHECK_THREADS)" "budget_wall_s: $(EQCHECK_WALL_S)" \
	  "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $(3)/job.yaml
	cd $(3) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  [ $$status -eq 1 ] || [ $$status -eq 2 ] || { tail -15 run.log; exit 1; }; }
	@grep -i 'verdict' $(3)/run.log | tail -1 | cut -c1-200
	cp $(3)/report.json $(4)
endef


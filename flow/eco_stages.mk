# ECOs of level qae on a released layout
#
# The patches in eco/ go onto a copy of the RTL and bench, and the copy is synthesized with the frozen
# script. ECO_START is the build folder of the start layout, by default the level's own, which stays as
# make builds it. Each stage reruns when the content of one of its inputs changes.
#
# ECO_FLOW selects how the change reaches the layout. metal (release 1.5) connects spare cells that
# the start placed and routes only the nets that it cuts or joins, so that only wires and vias change.
# functional (release 1.3) brings the patch's synthesized cones into the start's database as new cells.

ECO_BUILD ?= build/qae_eco
ECO_SRC ?= $(ECO_BUILD)/src
ECO_START ?= $(QAE_BUILD)
ECO_FLOW ?= metal
eco_last := $(if $(filter functional,$(ECO_FLOW)),7_4_repair_shift,7_2_metal_route)
eco_patches := $(wildcard eco/*.patch)
eco_exact := $(wildcard eco/exact_cones.txt)
eco_sources := $(shell find rtl tb tests/cases constraints models -type f | sort) design.json
eco_liberty := $(foreach vt,LVT RVT SLVT,\
  $(kit_lib)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(kit_lib)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(kit_lib)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(kit_lib)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(kit_lib)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(macros),$(kit_lib)/$(macro).lib)
eco_env = BUILD_DIR=$(ECO_BUILD) THREADS=$(ROUTE_THREADS)

.PHONY: eco-src eco-synth eco-layout eco-frozen eco-frozen-check eco-picture

eco: $(ECO_BUILD)/6_final.gds
# The ECO's sign-off and checks also read the patched copy and its synthesis, which a metal-only
# layout does not need on its own.
eco-layout: $(ECO_BUILD)/6_final.gds $(ECO_SRC)/design.json $(ECO_BUILD)/1_synth.v \
  $(if $(filter functional,$(ECO_FLOW)),eco-frozen-check)
eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/%.inputs: layout-force
	@mkdir -p $(@D)
	@sha256sum $(filter-out layout-force,$^) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ECO_BUILD)/src.inputs: $(eco_patches) $(eco_sources) scripts/eco_copy.py
$(ECO_BUILD)/synth.inputs: $(ECO_BUILD)/src.inputs tools/synth.tcl tools/eco.mk
$(ECO_BUILD)/points.inputs: $(ECO_BUILD)/1_synth.v $(ECO_START)/1_synth.v tools/eco.mk
$(ECO_BUILD)/cones.inputs: $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/eco_points.json $(ECO_START)/1_synth.v \
  $(ECO_START)/6_final.v $(ECO_START)/6_final.def scripts/eco_cones.py $(eco_exact)
$(ECO_BUILD)/edit.inputs: $(ECO_BUILD)/eco_edits.tcl $(ECO_START)/6_final.odb $(layout_common) \
  constraints/perf.sdc constraints/common.tcl flow/eco_edit.tcl
$(ECO_BUILD)/route.inputs: $(ECO_BUILD)/7_1_edit.odb $(layout_common) flow/eco_route.tcl
$(ECO_BUILD)/repair.inputs: $(ECO_BUILD)/7_2_route.odb $(layout_common) constraints/perf.sdc \
  constraints/common.tcl flow/eco_repair.tcl
$(ECO_BUILD)/repair_shift.inputs: $(ECO_BUILD)/7_3_repair.odb $(layout_common) constraints/shift.sdc \
  flow/eco_repair.tcl
$(ECO_BUILD)/metal_edit.inputs: $(ECO_START)/6_final.odb $(layout_common) flow/eco_metal_edit.tcl
$(ECO_BUILD)/metal_route.inputs: $(ECO_BUILD)/7_1_metal_edit.odb $(layout_common) flow/eco_metal_route.tcl
$(ECO_BUILD)/final.inputs: $(ECO_BUILD)/$(eco_last).odb $(layout_common) flow/eco_finish.tcl \
  flow/gds.py flow/picture.py

$(ECO_SRC)/design.json: $(ECO_BUILD)/src.inputs
	@test -n "$(eco_patches)" || { echo "eco: eco/ holds no patch, so there is no ECO to build"; exit 1; }
	python3 scripts/eco_copy.py --dest $(ECO_SRC) $(addprefix --patch ,$(eco_patches))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.inputs $(ECO_SRC)/design.json
	$(call run_eco_synthesis,$(ECO_SRC),$(ECO_BUILD))

$(ECO_BUILD)/eco_points.json: $(ECO_BUILD)/points.inputs
	$(call run_eco_points,$(ECO_START)/1_synth.v,$(ECO_BUILD)/1_synth.v,$(ECO_BUILD)/points,$@)

# Metal-only ECO: the edit on spares with the global route of the nets that it touches, then their
# detailed route. eco_metal_edit.txt records the spares used and the nets cut and joined.
$(ECO_BUILD)/7_1_metal_edit.odb: $(ECO_BUILD)/metal_edit.inputs
	$(eco_env) ECO_START=$(ECO_START)/6_final.odb $(PNR) -threads $(ROUTE_THREADS) -exit flow/eco_metal_edit.tcl \
	  > $(ECO_BUILD)/7_1_metal_edit.log 2>&1 || { tail -20 $(ECO_BUILD)/7_1_metal_edit.log; rm -f $@; exit 1; }
	@grep '^eco:' $(ECO_BUILD)/7_1_metal_edit.log

$(ECO_BUILD)/7_2_metal_route.odb: $(ECO_BUILD)/metal_route.inputs
	$(eco_env) $(PNR) -threads $(ROUTE_THREADS) -exit flow/eco_metal_route.tcl \
	  > $(ECO_BUILD)/7_2_metal_route.log 2>&1 || { tail -20 $(ECO_BUILD)/7_2_metal_route.log; rm -f $@; exit 1; }
	@grep '^eco:' $(ECO_BUILD)/7_2_metal_route.log

# Registers listed in eco/exact_cones.txt take their cones whole, with no net of the frozen netlist
# inside: the random patterns took a frozen net for one of their cone's nets, and the equivalence
# proof of the sign-off found the register's next state wrong.
$(ECO_BUILD)/eco_edits.tcl: $(ECO_BUILD)/cones.inputs
	python3 scripts/eco_cones.py --old $(ECO_START)/1_synth.v --new $(ECO_BUILD)/1_synth.v \
	  --final $(ECO_START)/6_final.v --def $(ECO_START)/6_final.def $(addprefix --liberty ,$(eco_liberty)) \
	  --points $(ECO_BUILD)/eco_points.json $(addprefix --exact ,$(eco_exact)) \
	  --tcl $@ --json $(ECO_BUILD)/eco_cones.json > $(ECO_BUILD)/eco_cones.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco_cones.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_BUILD)/eco_cones.log

$(ECO_BUILD)/7_1_edit.odb: $(ECO_BUILD)/edit.inputs
	$(eco_env) ECO_START=$(ECO_START)/6_final.odb $(PNR) -threads $(ROUTE_THREADS) -exit flow/eco_edit.tcl \
	  > $(ECO_BUILD)/7_1_edit.log 2>&1 || { tail -20 $(ECO_BUILD)/7_1_edit.log; rm -f $@; exit 1; }
	@grep '^eco:' $(ECO_BUILD)/7_1_edit.log

# The sign-off configuration names what the ECO removes and adds. The committed list is written by
# eco-frozen and must equal the one that this build's edit stage gives.
$(ECO_BUILD)/frozen.toml: $(ECO_BUILD)/7_1_edit.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --removed $(ECO_BUILD)/eco_removed.txt \
	  --removed-registers $(ECO_BUILD)/eco_removed_registers.txt --sinks $(ECO_BUILD)/eco_sinks.txt \
	  --start $(ECO_START)/6_final.def --out $@

eco-frozen: $(ECO_BUILD)/frozen.toml
	cp $< signoff/qae_eco.frozen.toml

eco-frozen-check: $(ECO_BUILD)/frozen.toml
	@cmp -s $< signoff/qae_eco.frozen.toml || { echo "eco: signoff/qae_eco.frozen.toml differs from this build's list; run make eco-frozen"; exit 1; }

$(ECO_BUILD)/7_2_route.odb: $(ECO_BUILD)/route.inputs
	$(eco_env) $(PNR) -threads $(ROUTE_THREADS) -exit flow/eco_route.tcl \
	  > $(ECO_BUILD)/7_2_route.log 2>&1 || { tail -20 $(ECO_BUILD)/7_2_route.log; rm -f $@; exit 1; }

$(ECO_BUILD)/7_3_repair.odb: $(ECO_BUILD)/repair.inputs
	$(eco_env) SDC_FILE=constraints/perf.sdc ECO_IN=7_2_route ECO_OUT=7_3_repair $(PNR) -threads $(ROUTE_THREADS) \
	  -exit flow/eco_repair.tcl > $(ECO_BUILD)/7_3_repair.log 2>&1 || { tail -20 $(ECO_BUILD)/7_3_repair.log; rm -f $@; exit 1; }
	@grep '^eco:' $(ECO_BUILD)/7_3_repair.log

$(ECO_BUILD)/7_4_repair_shift.odb: $(ECO_BUILD)/repair_shift.inputs
	$(eco_env) SDC_FILE=constraints/shift.sdc ECO_IN=7_3_repair ECO_OUT=7_4_repair_shift $(PNR) -threads $(ROUTE_THREADS) \
	  -exit flow/eco_repair.tcl > $(ECO_BUILD)/7_4_repair_shift.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/7_4_repair_shift.log; rm -f $@; exit 1; }
	@grep '^eco:' $(ECO_BUILD)/7_4_repair_shift.log

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/final.inputs
	$(eco_env) ECO_IN=$(eco_last) $(PNR) -threads $(LAYOUT_THREADS) -exit flow/eco_finish.tcl \
	  > $(ECO_BUILD)/6_final.log 2>&1 || { tail -20 $(ECO_BUILD)/6_final.log; rm -f $@; exit 1; }
	$(PYTHON_EXE) flow/gds.py --def $(ECO_BUILD)/6_final.def --out $@ \
	  > $(ECO_BUILD)/6_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/6_gds.log; rm -f $@; exit 1; }
	QT_QPA_PLATFORM=offscreen openroad -python flow/picture.py --def $(ECO_BUILD)/6_final.def \
	  --out $(ECO_BUILD)/6_final.png --resolution 0.6 > $(ECO_BUILD)/6_final_picture.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/6_final_picture.log; exit 1; }

# The functional ECO's placement with the cells that it added (red) and where the removed ones sat
# (blue), or the metal-only ECO's spares and wires over the floorplan
eco-picture: $(if $(filter functional,$(ECO_FLOW)),$(ECO_BUILD)/eco.png,$(ECO_BUILD)/eco_metal.png)

$(ECO_BUILD)/eco.png: $(ECO_BUILD)/6_final.gds scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --def $(ECO_BUILD)/6_final.def --start-def $(ECO_START)/6_final.def \
	  --start-cells $(ECO_BUILD)/start_cells.txt --removed $(ECO_BUILD)/eco_removed.txt \
	  --removed $(ECO_BUILD)/eco_removed_registers.txt --out $@ > $(ECO_BUILD)/eco_picture.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco_picture.log; exit 1; }

$(ECO_BUILD)/eco_metal.png: $(ECO_BUILD)/6_final.gds scripts/eco_metal_picture.py
	$(PYTHON_EXE) scripts/eco_metal_picture.py --def $(ECO_BUILD)/6_final.def --start-def $(ECO_START)/6_final.def \
	  --record $(ECO_BUILD)/eco_metal_edit.txt --out $@ --zoom-out $(ECO_BUILD)/eco_metal_zoom.png \
	  > $(ECO_BUILD)/eco_picture.log 2>&1 || { tail -20 $(ECO_BUILD)/eco_picture.log; rm -f $@; exit 1; }

# The ECO's start: checksums of its synthesized netlist, final netlist and final DEF, written by make
# eco-start-sums from a build of the start layout. make eco-start-check compares a build with them, so
# that a rebuild is seen to be the start that signoff/qae_eco.frozen.toml was written from, byte for
# byte; eco-start-check-bad changes one line of a copy of the DEF and must be rejected.
eco_start_files := 1_synth.v 6_final.v 6_final.def

.PHONY: eco-start-sums eco-start-check eco-start-check-bad

eco-start-sums: $(ECO_START)/6_final.gds
	@mkdir -p eco
	{ echo "# The ECO's start: checksums written by make eco-start-sums from $(ECO_START); do not edit"; \
	  cd $(ECO_START) && sha256sum $(eco_start_files); } > eco/start.sha256

eco-start-check: $(ECO_START)/6_final.gds
	grep -v '^#' eco/start.sha256 | (cd $(ECO_START) && sha256sum --check --strict -)

eco-start-check-bad: $(ECO_START)/6_final.gds
	@rm -rf $(ECO_BUILD)/start_bad && mkdir -p $(ECO_BUILD)/start_bad
	@cd $(ECO_START) && cp $(eco_start_files) $(abspath $(ECO_BUILD))/start_bad/
	@sed -i '1s/^/# a changed line\n/' $(ECO_BUILD)/start_bad/6_final.def
	@if grep -v '^#' eco/start.sha256 | (cd $(ECO_BUILD)/start_bad && sha256sum --check --strict -); then \
	  echo "eco-start-check-bad: a changed DEF passed"; exit 1; \
	else echo "eco-start-check-bad: the changed DEF was rejected, as it must be"; fi

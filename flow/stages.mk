# Layout stages of level qae: floorplan, power grid, placement, clock trees, routing, ECO, final views
#
# A stage reruns when the content of one of its inputs changes. Each stage keeps a list of its
# inputs' checksums, rewritten only when a checksum differs, and the stage's result depends on it.

QAE_BUILD ?= build/qae
PNR ?= openroad
LAYOUT_THREADS := 4
ROUTE_THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME

kit_lef := $(FLOW_HOME)/platforms/asap7/lef
outline_lefs := $(foreach vt,L R SL,$(kit_lef)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28 fakeram_256x128 fakeram7_256x34,$(kit_lef)/$(macro).lef)

layout_common := flow/stages.mk flow/kit.tcl flow/config.tcl
layout_sdc_file ?= constraints/perf.sdc
layout_sdc := $(sort $(layout_sdc_file) constraints/perf.sdc constraints/common.tcl)

floorplan_inputs := $(QAE_BUILD)/1_synth.v $(layout_sdc) $(layout_common) \
  flow/outline.py flow/floorplan.tcl flow/macros.tcl flow/pins.tcl
pdn_inputs := $(QAE_BUILD)/2_floorplan.odb $(layout_common) flow/pdn.tcl
place_inputs := $(QAE_BUILD)/3_pdn.odb $(layout_sdc) $(layout_common) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/clock_muxes.tcl
cts_inputs := $(QAE_BUILD)/4_place.odb $(layout_sdc) $(layout_common) flow/cts.tcl flow/scan.tcl
route_inputs := $(QAE_BUILD)/4_cts.odb $(layout_sdc) $(layout_common) flow/route.tcl
clock_inputs := $(QAE_BUILD)/5_route.odb $(layout_sdc) $(layout_common) flow/clock_eco.tcl $(clock_repair_hook)
eco_inputs := $(QAE_BUILD)/5_clock.odb $(layout_sdc) $(layout_common) flow/eco.tcl
eco_shift_inputs := $(QAE_BUILD)/5_eco.odb constraints/shift.sdc $(layout_common) flow/eco.tcl
final_inputs := $(QAE_BUILD)/5_eco_shift.odb $(layout_common) flow/finish.tcl flow/gds.py flow/picture.py

layout_env = BUILD_DIR=$(QAE_BUILD) NETLIST=$(QAE_BUILD)/1_synth.v SDC_FILE=$(layout_sdc_file) THREADS=$(LAYOUT_THREADS) \
  CLOCK_REPAIR_HOOK=$(clock_repair_hook)

.PHONY: floorplan pdn place picture check-floorplan check-floorplan-bad layout-force \
  cts route clock-eco eco finish gds check-clock-tree check-clock-tree-bad

floorplan: $(QAE_BUILD)/2_floorplan.odb
pdn: $(QAE_BUILD)/3_pdn.odb
place: $(QAE_BUILD)/4_place.def
picture: $(QAE_BUILD)/4_place.png
cts: $(QAE_BUILD)/4_cts.odb
route: $(QAE_BUILD)/5_route.odb
clock-eco: $(QAE_BUILD)/5_clock.odb
eco: $(QAE_BUILD)/5_eco_shift.odb
finish gds: $(QAE_BUILD)/6_final.gds

$(QAE_BUILD)/%.inputs: layout-force
	@mkdir -p $(@D)
	@sha256sum $(filter-out layout-force,$^) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(QAE_BUILD)/floorplan.inputs: $(floorplan_inputs)
$(QAE_BUILD)/pdn.inputs: $(pdn_inputs)
$(QAE_BUILD)/place.inputs: $(place_inputs)
$(QAE_BUILD)/cts.inputs: $(cts_inputs)
$(QAE_BUILD)/route.inputs: $(route_inputs)
$(QAE_BUILD)/clock.inputs: $(clock_inputs)
$(QAE_BUILD)/eco.inputs: $(eco_inputs)
$(QAE_BUILD)/eco_shift.inputs: $(eco_shift_inputs)
$(QAE_BUILD)/final.inputs: $(final_inputs)

$(QAE_BUILD)/2_floorplan.odb: $(QAE_BUILD)/floorplan.inputs
	python3 flow/outline.py --netlist $(QAE_BUILD)/1_synth.v --settings flow/config.tcl \
	  $(addprefix --lef ,$(outline_lefs)) --tcl $(QAE_BUILD)/outline.tcl --json $(QAE_BUILD)/outline.json
	$(layout_env) $(PNR) -threads $(LAYOUT_THREADS) -exit flow/floorplan.tcl > $(QAE_BUILD)/2_floorplan.log 2>&1 \
	  || { tail -20 $(QAE_BUILD)/2_floorplan.log; rm -f $@; exit 1; }

$(QAE_BUILD)/3_pdn.odb: $(QAE_BUILD)/pdn.inputs
	$(layout_env) $(PNR) -threads $(LAYOUT_THREADS) -exit flow/pdn.tcl > $(QAE_BUILD)/3_pdn.log 2>&1 \
	  || { tail -20 $(QAE_BUILD)/3_pdn.log; rm -f $@; exit 1; }

$(QAE_BUILD)/4_place.def: $(QAE_BUILD)/place.inputs
	$(layout_env) $(PNR) -threads $(LAYOUT_THREADS) -exit flow/place.tcl > $(QAE_BUILD)/4_place.log 2>&1 \
	  || { tail -20 $(QAE_BUILD)/4_place.log; rm -f $@; exit 1; }

$(QAE_BUILD)/4_place.odb: $(QAE_BUILD)/4_place.def

$(QAE_BUILD)/4_cts.odb: $(QAE_BUILD)/cts.inputs
	$(layout_env) $(PNR) -threads $(LAYOUT_THREADS) -exit flow/cts.tcl > $(QAE_BUILD)/4_cts.log 2>&1 \
	  || { tail -20 $(QAE_BUILD)/4_cts.log; rm -f $@; exit 1; }

$(QAE_BUILD)/5_route.odb: $(QAE_BUILD)/route.inputs
	$(layout_env) THREADS=$(ROUTE_THREADS) $(PNR) -threads $(ROUTE_THREADS) -exit flow/route.tcl > $(QAE_BUILD)/5_route.log 2>&1 \
	  || { tail -20 $(QAE_BUILD)/5_route.log; rm -f $@; exit 1; }

# The trees evened out on the routed design, before the repair rounds time hold against them
$(QAE_BUILD)/5_clock.odb: $(QAE_BUILD)/clock.inputs
	$(layout_env) THREADS=$(ROUTE_THREADS) $(PNR) -threads $(ROUTE_THREADS) -exit flow/clock_eco.tcl > $(QAE_BUILD)/5_clock.log 2>&1 \
	  || { tail -20 $(QAE_BUILD)/5_clock.log; rm -f $@; exit 1; }
	@grep '^clock eco:' $(QAE_BUILD)/5_clock.log

$(QAE_BUILD)/5_eco.odb: $(QAE_BUILD)/eco.inputs
	$(layout_env) THREADS=$(ROUTE_THREADS) $(PNR) -threads $(ROUTE_THREADS) -exit flow/eco.tcl > $(QAE_BUILD)/5_eco.log 2>&1 \
	  || { tail -20 $(QAE_BUILD)/5_eco.log; rm -f $@; exit 1; }

# The layout is built in the perf mode, so a second round repairs the hold misses of scan shift.
$(QAE_BUILD)/5_eco_shift.odb: $(QAE_BUILD)/eco_shift.inputs
	$(layout_env) SDC_FILE=constraints/shift.sdc ECO_IN=5_eco ECO_OUT=5_eco_shift THREADS=$(ROUTE_THREADS) \
	  $(PNR) -threads $(ROUTE_THREADS) -exit flow/eco.tcl > $(QAE_BUILD)/5_eco_shift.log 2>&1 \
	  || { tail -20 $(QAE_BUILD)/5_eco_shift.log; rm -f $@; exit 1; }

# final DEF and netlist, then the merged GDS and a picture of the routed layout
$(QAE_BUILD)/6_final.gds: $(QAE_BUILD)/final.inputs
	$(layout_env) $(PNR) -threads $(LAYOUT_THREADS) -exit flow/finish.tcl > $(QAE_BUILD)/6_final.log 2>&1 \
	  || { tail -20 $(QAE_BUILD)/6_final.log; rm -f $@; exit 1; }
	$(PYTHON_EXE) flow/gds.py --def $(QAE_BUILD)/6_final.def --out $@ \
	  > $(QAE_BUILD)/6_gds.log 2>&1 || { tail -20 $(QAE_BUILD)/6_gds.log; rm -f $@; exit 1; }
	QT_QPA_PLATFORM=offscreen openroad -python flow/picture.py --def $(QAE_BUILD)/6_final.def \
	  --out $(QAE_BUILD)/6_final.png --resolution 0.6 > $(QAE_BUILD)/6_final_picture.log 2>&1 \
	  || { tail -20 $(QAE_BUILD)/6_final_picture.log; exit 1; }

$(QAE_BUILD)/4_place.png: $(QAE_BUILD)/4_place.def flow/picture.py
	QT_QPA_PLATFORM=offscreen openroad -python flow/picture.py --def $< --out $@ \
	  > $(QAE_BUILD)/4_place_picture.log 2>&1 || { tail -20 $(QAE_BUILD)/4_place_picture.log; exit 1; }

# The requirements set the starting utilization, so the check reads the placed DEF by default;
# FLOORPLAN_DEF=build/qae/6_final.def reads the final one, with clock and hold buffers in.
FLOORPLAN_DEF ?= $(QAE_BUILD)/4_place.def
check-floorplan: $(FLOORPLAN_DEF)
	python3 flow/check_floorplan.py --def $< --outline $(QAE_BUILD)/outline.json --settings flow/config.tcl

# Each fault written by the case under tests/cases must make the check fail; this target passes only then.
check-floorplan-bad: $(QAE_BUILD)/4_place.def
	python3 tests/cases/floorplan_bad/make_bad.py $< $(QAE_BUILD)/floorplan_bad \
	  --outline $(QAE_BUILD)/outline.json --settings flow/config.tcl

# Skew and insertion of every domain on the final layout, each mode at both corners, against the
# specification's limits, and at SS against release 1.4's targets: 80% of the skew limit and 90% of
# the insertion limits, so that a later change on this layout keeps room under the limits.
clock_targets_slow := TARGET_SKEW=64 TARGET_Q_INSERTION=378 TARGET_MESH_INSERTION=315
clock_tree_check = for corner in slow fast; do for mode in perf eff shift; do \
	  targets=$$([ $$corner = slow ] && echo "$(clock_targets_slow)"); \
	  env $$targets LAYOUT=$(QAE_BUILD)/6_final.odb SDC_FILE=constraints/$$mode.sdc CORNER=$$corner THREADS=$(LAYOUT_THREADS) \
	    $(PNR) -threads $(LAYOUT_THREADS) -exit scripts/clock_tree.tcl > $(QAE_BUILD)/clock_tree_$${mode}_$$corner.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(QAE_BUILD)/clock_tree_$${mode}_$$corner.log; \
	  [ $$status -eq 0 ] || failed=1; \
	done; done; [ -z "$$failed" ]

check-clock-tree: $(QAE_BUILD)/6_final.gds
	@$(clock_tree_check)

# A skew limit of 1 ps, which no tree meets, must make the check fail.
check-clock-tree-bad: $(QAE_BUILD)/6_final.gds
	@if LAYOUT=$(QAE_BUILD)/6_final.odb SDC_FILE=constraints/perf.sdc CORNER=slow MAX_SKEW=1 THREADS=$(LAYOUT_THREADS) \
	    $(PNR) -threads $(LAYOUT_THREADS) -exit scripts/clock_tree.tcl > $(QAE_BUILD)/clock_tree_bad.log 2>&1; then \
	  echo "check-clock-tree-bad: a 1 ps skew limit passed"; exit 1; \
	else grep -E '^(PASS|FAIL)' $(QAE_BUILD)/clock_tree_bad.log; echo "check-clock-tree-bad: rejected, as it must be"; fi

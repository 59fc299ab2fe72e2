# Floorplan picture of the final layout, and the edge pin tables of the integration notes

.PHONY: pictures pin-tables congestion-picture clock-tree-picture

pictures: $(QAE_BUILD)/6_final_floorplan.png

# The picture comes with the final views.
gds handoff: pictures

$(QAE_BUILD)/floorplan_picture.inputs: $(QAE_BUILD)/6_final.def flow/floorplan_picture.py flow/pictures.mk

$(QAE_BUILD)/6_final_floorplan.png: $(QAE_BUILD)/floorplan_picture.inputs
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(QAE_BUILD)/6_final.def --out $@ \
	  > $(QAE_BUILD)/6_final_floorplan.log 2>&1 || { tail -20 $(QAE_BUILD)/6_final_floorplan.log; rm -f $@; exit 1; }

pin-tables: $(QAE_BUILD)/6_final.def scripts/edge_pins.py
	python3 scripts/edge_pins.py --def $< --doc doc/integration.rst

# Congestion map of the first global route, from the tree stage's database and the router's settings
congestion-picture: $(QAE_BUILD)/5_global_congestion.png

$(QAE_BUILD)/congestion_picture.inputs: $(QAE_BUILD)/4_cts.odb scripts/congestion_map.tcl flow/congestion_picture.py \
  flow/config.tcl flow/pictures.mk

$(QAE_BUILD)/5_global_congestion.png: $(QAE_BUILD)/congestion_picture.inputs
	BUILD_DIR=$(QAE_BUILD) THREADS=$(LAYOUT_THREADS) $(PNR) -threads $(LAYOUT_THREADS) -exit scripts/congestion_map.tcl \
	  > $(QAE_BUILD)/5_global_congestion_map.log 2>&1 || { tail -20 $(QAE_BUILD)/5_global_congestion_map.log; exit 1; }
	$(PYTHON_EXE) flow/congestion_picture.py --def $(QAE_BUILD)/4_cts.def --map $(QAE_BUILD)/5_global_congestion.csv \
	  --out $@ --title "first global route" > $(QAE_BUILD)/5_global_congestion_picture.log 2>&1 \
	  || { tail -20 $(QAE_BUILD)/5_global_congestion_picture.log; rm -f $@; exit 1; }

# clk_q's tree over the floorplan in perf at SS, sinks shaded by their routed late arrival
clock-tree-picture: $(QAE_BUILD)/clock_tree.png

$(QAE_BUILD)/clock_tree_picture.inputs: $(QAE_BUILD)/6_final.odb scripts/clock_sinks.tcl scripts/clock_tree_picture.py \
  constraints/perf.sdc constraints/common.tcl flow/pictures.mk

$(QAE_BUILD)/clock_tree.png: $(QAE_BUILD)/clock_tree_picture.inputs
	BUILD_DIR=$(QAE_BUILD) LAYOUT=$(QAE_BUILD)/6_final.odb SDC_FILE=constraints/perf.sdc CORNER=slow \
	  OUT=$(QAE_BUILD)/clock_sinks_perf_slow.csv THREADS=$(LAYOUT_THREADS) $(PNR) -threads $(LAYOUT_THREADS) -exit \
	  scripts/clock_sinks.tcl > $(QAE_BUILD)/clock_sinks_perf_slow.log 2>&1 \
	  || { tail -20 $(QAE_BUILD)/clock_sinks_perf_slow.log; exit 1; }
	$(PYTHON_EXE) scripts/clock_tree_picture.py --def $(QAE_BUILD)/6_final.def --csv $(QAE_BUILD)/clock_sinks_perf_slow.csv \
	  --domain clk_q --out $@ --title "clk_q tree, perf at SS" > $(QAE_BUILD)/clock_tree_picture.log 2>&1 \
	  || { tail -20 $(QAE_BUILD)/clock_tree_picture.log; rm -f $@; exit 1; }

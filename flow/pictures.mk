# Floorplan picture of the final layout, and the edge pin tables of the integration notes

.PHONY: pictures pin-tables congestion-picture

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

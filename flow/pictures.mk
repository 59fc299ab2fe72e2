# Floorplan picture of the final layout, and the edge pin tables of the integration notes

.PHONY: pictures pin-tables

pictures: $(QAE_BUILD)/6_final_floorplan.png

# The picture comes with the final views.
gds handoff: pictures

$(QAE_BUILD)/floorplan_picture.inputs: $(QAE_BUILD)/6_final.def flow/floorplan_picture.py flow/pictures.mk

$(QAE_BUILD)/6_final_floorplan.png: $(QAE_BUILD)/floorplan_picture.inputs
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(QAE_BUILD)/6_final.def --out $@ \
	  > $(QAE_BUILD)/6_final_floorplan.log 2>&1 || { tail -20 $(QAE_BUILD)/6_final_floorplan.log; rm -f $@; exit 1; }

pin-tables: $(QAE_BUILD)/6_final.def scripts/edge_pins.py
	python3 scripts/edge_pins.py --def $< --doc doc/integration.rst

# Hold buffers of the final layout by what they protect, and the hold slack behind them at FF

HOLD_LAYOUT_DIR ?= $(QAE_BUILD)
HOLD_BUFFERS_DIR ?= $(QAE_BUILD)/hold_buffers
hold_modes := perf shift
hold_steps := 4_cts 5_route 5_clock 5_eco 5_eco_shift

.PHONY: hold-buffers

# The DEF of each layout step tells which step added a buffer.
hold-buffers: $(HOLD_LAYOUT_DIR)/6_final.odb scripts/hold_buffers.tcl scripts/hold_buffers.py
	@mkdir -p $(HOLD_BUFFERS_DIR)
	@for mode in $(hold_modes); do \
	  echo "hold-buffers: $$mode at FF"; \
	  LAYOUT=$(HOLD_LAYOUT_DIR)/6_final.odb SDC_FILE=constraints/$$mode.sdc OUT_DIR=$(HOLD_BUFFERS_DIR) \
	    THREADS=$(LAYOUT_THREADS) $(PNR) -threads $(LAYOUT_THREADS) -exit scripts/hold_buffers.tcl \
	    > $(HOLD_BUFFERS_DIR)/$$mode.log 2>&1 || { tail -20 $(HOLD_BUFFERS_DIR)/$$mode.log; exit 1; }; \
	done
	python3 scripts/hold_buffers.py --dir $(HOLD_BUFFERS_DIR) --config signoff/qae.toml \
	  $(foreach macro,$(macros),--liberty $(kit_lib)/$(macro).lib) \
	  $(foreach step,$(hold_steps),--stage $(step)=$(HOLD_LAYOUT_DIR)/$(step).def) \
	  > $(HOLD_BUFFERS_DIR)/hold_buffers.txt
	@cat $(HOLD_BUFFERS_DIR)/hold_buffers.txt

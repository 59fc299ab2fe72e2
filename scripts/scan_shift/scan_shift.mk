# Scan shift simulation of a placed or routed netlist

SCAN_BUILD ?= build/scan
SCAN_NETLIST ?= $(QAE_BUILD)/4_place.v
scan_faults := cut clock

.PHONY: scan-shift scan-shift-bad scan-shift-case

scan-shift: $(SCAN_NETLIST)
	$(call run_scan_shift,$(SCAN_NETLIST),$(SCAN_BUILD)/shift)

# Every seeded fault must fail, and the shift itself must fail a chain, not
# only the trace.
scan-shift-bad: $(SCAN_NETLIST)
	@for fault in $(scan_faults); do \
	  mkdir -p $(SCAN_BUILD)/bad/$$fault; \
	  python3 tests/cases/scan_shift_fault.py --fault $$fault $(SCAN_NETLIST) $(SCAN_BUILD)/bad/$$fault/netlist.v || exit 1; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-case SCAN_FAULT=$$fault; then \
	    echo "scan-shift-bad: the $$fault fault passed"; exit 1; \
	  elif grep -q '^CHAIN .* FAIL' $(SCAN_BUILD)/bad/$$fault/run/shift.log; then \
	    echo "scan-shift-bad: the $$fault fault was rejected, as it must be"; \
	  else echo "scan-shift-bad: the $$fault run failed without a failing chain"; exit 1; fi; \
	done

scan-shift-case:
	$(call run_scan_shift,$(SCAN_BUILD)/bad/$(SCAN_FAULT)/netlist.v,$(SCAN_BUILD)/bad/$(SCAN_FAULT)/run)

# Murphi models of the link protocol and the slot pipeline, run outside CI

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_NAMES := msg pipe
MODEL_FAULTS := model/faults/msg_stale_snoop.patch:msg model/faults/msg_no_close.patch:msg \
  model/faults/msg_queue_hold.patch:msg model/faults/msg_void_snoop_answered.patch:msg \
  model/faults/msg_late_answer.patch:msg model/faults/msg_frozen_window.patch:msg \
  model/faults/msg_window_ends_at_issue.patch:msg tests/cases/model_pipe_r1_gap.patch:pipe \
  model/faults/pipe_repair_ticket.patch:pipe

# $(1) model source, $(2) verifier path
define model_build
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(2).c $(1)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(2) $(2).c -lpthread
endef

.PHONY: model model-faults $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

# A model passes only on a clean exit that says so and with every cover reached.
$(addprefix model-,$(MODEL_NAMES)): model-%:
	@mkdir -p $(MODEL_OUT)
	$(call model_build,$(MODEL_SRC)/$*.m,$(MODEL_OUT)/$*)
	timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1 || { tail -n 60 $(MODEL_OUT)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$*.log
	! grep 'not hit' $(MODEL_OUT)/$*.log
	@echo "$*: $$(grep -A2 'State Space Explored' $(MODEL_OUT)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"

# Each planted fault must end in a reported error, not a pass, crash or time-out. A cover
# that is never reached counts as an error and leaves no trace, so its name is shown.
model-faults:
	@set -e; for pair in $(MODEL_FAULTS); do \
	  patch_file=$${pair%%:*}; name=$${pair##*:}; fault=$$(basename $$patch_file .patch); dir=$(MODEL_OUT)/faults/$$fault; \
	  rm -rf $$dir; mkdir -p $$dir/$(MODEL_SRC); \
	  cp $(MODEL_SRC)/$$name.m $$dir/$(MODEL_SRC)/; \
	  patch --quiet --fuzz=0 -p1 -d $$dir < $$patch_file; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$dir/$$name.c $$dir/$(MODEL_SRC)/$$name.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$dir/$$name $$dir/$$name.c -lpthread; \
	  status=0; timeout $(MODEL_TIMEOUT) $$dir/$$name > $$dir/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error(s) found' $$dir/$$name.log; then \
	    reason=$$(grep -m1 -A2 'error trace for' $$dir/$$name.log | tail -n 1); \
	    [ -n "$$reason" ] || reason=$$(grep -m1 'not hit' $$dir/$$name.log); \
	    echo "$$fault: caught, $$(echo "$$reason" | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$fault: not caught (exit $$status)"; exit 1; \
	  fi; \
	done

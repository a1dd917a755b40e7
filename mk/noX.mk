# Four-state reset check of the top: no control output unknown after reset

include tools/sim.mk

NOX_DIR   ?= build/noX
NOX_RTL   := $(wildcard rtl/common/*.sv) rtl/macro/fakeregfile_128x64.sv $(wildcard rtl/part/*.sv) $(wildcard rtl/top/*.sv)
NOX_TB    := tb/icg_model.sv tb/noX/hpp_nox_tb.sv

# The bad input: a copy of the export unit whose exp_last takes no reset.
NOX_BROKEN_FILE := rtl/top/top_export.sv
NOX_BROKEN_COPY := $(NOX_DIR)/broken/top_export.sv

.PHONY: four-state-reset four-state-reset-broken

$(NOX_DIR)/files.f: $(NOX_RTL) $(NOX_TB)
	mkdir -p $(NOX_DIR)
	printf '%s\n' $(NOX_RTL) $(NOX_TB) > $@

$(NOX_BROKEN_COPY): $(NOX_BROKEN_FILE)
	mkdir -p $(dir $@)
	sed '0,/^ *exp_last *<= 1.b0;/{//d}' $< > $@
	test "$$(diff $< $@ | grep -c '^<')" = 1 || { echo "bad input not made from $<"; exit 1; }

$(NOX_DIR)/broken/files.f: $(NOX_RTL) $(NOX_TB) $(NOX_BROKEN_COPY)
	printf '%s\n' $(filter-out $(NOX_BROKEN_FILE),$(NOX_RTL)) $(NOX_BROKEN_COPY) $(NOX_TB) > $@

# Passes on exit 0 with NOX PASS as the last line of the run.
four-state-reset: $(NOX_DIR)/files.f
	@start=$$(date +%s%N); \
	$(call sim_four_state,$(NOX_DIR)/files.f,hpp_nox_tb) > $(NOX_DIR)/four_state_reset.log 2>&1; status=$$?; \
	took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	verdict=$$(grep '^NOX ' $(NOX_DIR)/four_state_reset.log | tail -1); \
	echo "four-state-reset  $$took ms  exit $$status  $${verdict:-no verdict}"; \
	[ $$status = 0 ] && case "$$verdict" in "NOX PASS"*) true;; *) false;; esac

# Passes only when the check fails on the bad input, with its own verdict.
four-state-reset-broken: $(NOX_DIR)/broken/files.f
	@start=$$(date +%s%N); \
	$(call sim_four_state,$(NOX_DIR)/broken/files.f,hpp_nox_tb) > $(NOX_DIR)/broken/four_state_reset.log 2>&1; status=$$?; \
	took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	verdict=$$(grep '^NOX ' $(NOX_DIR)/broken/four_state_reset.log | tail -1); \
	echo "four-state-reset-broken  $$took ms  exit $$status  $${verdict:-no verdict}"; \
	[ $$status != 0 ] && case "$$verdict" in "NOX FAIL"*unknown*) true;; *) false;; esac

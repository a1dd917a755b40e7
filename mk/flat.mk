# Flat timing and the clock report across both levels

.PHONY: flat-timing flat-summary clock-report clock-report-tight

# Both levels' final netlists and parasitics. Point these at a saved copy to
# time it, for example FLAT_TOP_DIR=build/snap-r2/hpp_top.
FLAT_TOP_DIR  ?= $(BUILD)/hpp_top
FLAT_PART_DIR ?= $(BUILD)/hpp_part
FLAT_DIR      ?= $(BUILD)/flat
FLAT_CORNERS  ?= ss ff
FLAT_MODES    ?= func shift
FLAT_PENDING  ?= signoff/pending

# SLVT copies of the LVT libraries, so that a netlist with SLVT cells still links
slvt_libs = $(foreach lib,$(1),$(if $(findstring _LVT_,$(lib)),$(subst _LVT_,_SLVT_,$(lib))))
export FLAT_SLVT_LIBS_SS = $(call slvt_libs,$(LIBS_SS))
export FLAT_SLVT_LIBS_FF = $(call slvt_libs,$(LIBS_FF))

flat_inputs = $(FLAT_TOP_DIR)/final.v $(FLAT_PART_DIR)/final.v \
  $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_DIR)/parasitics/$(corner).spef $(FLAT_PART_DIR)/parasitics/$(corner).spef)

flat_env = FLAT_TOP_DIR=$(abspath $(FLAT_TOP_DIR)) FLAT_PART_DIR=$(abspath $(FLAT_PART_DIR)) \
  FLAT_DIR=$(abspath $(FLAT_DIR)) FLAT_SDC_DIR=$(abspath $(SDC_DIR)) FLAT_PENDING=$(abspath $(FLAT_PENDING))

# Every session runs, even after one has failed, so that all reports are
# written. The corners run side by side, and the modes of a corner in turn.
flat-timing: $(flat_inputs)
	@mkdir -p $(FLAT_DIR)/reports
	@status=0; jobs=; \
	for corner in $(FLAT_CORNERS); do \
	  ( corner_status=0; \
	    for mode in $(FLAT_MODES); do \
	      echo "flat timing: $$corner $$mode"; \
	      rm -f $(FLAT_DIR)/$${corner}_$${mode}.txt; \
	      ( $(call timed,flat_$${corner}_$${mode},$(FLAT_DIR),( $(flat_env) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	        $(call layout,$(FLOW)/flat_timing.tcl,$(FLAT_DIR)/$${corner}_$${mode}.log) )) ) || corner_status=1; \
	    done; \
	    exit $$corner_status ) & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	$(MAKE) --no-print-directory flat-summary || status=1; \
	exit $$status

# The summary table, from the reports as they stand. A report that lacks a
# section, or a session that wrote none, fails it.
FLAT_SECTIONS := boundary-constraints parasitics summary endpoints-by-group worst-paths verdict

flat-summary:
	@( status=0; \
	  printf '%-6s %-6s %10s %12s %8s %10s %12s %8s %s\n' corner mode "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing verdict; \
	  for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	      report=$(FLAT_DIR)/$${corner}_$${mode}.txt; \
	      if [ ! -s $$report ]; then \
	        printf '%-6s %-6s no report\n' $$corner $$mode; status=1; continue; \
	      fi; \
	      for section in $(FLAT_SECTIONS); do \
	        grep -qx "== $${section//-/ }" $$report || { printf '%-6s %-6s section "%s" missing\n' $$corner $$mode "$${section//-/ }"; status=1; }; \
	      done; \
	      row=$$(grep '^row ' $$report) || { printf '%-6s %-6s no result row\n' $$corner $$mode; status=1; continue; }; \
	      set -- $$row; \
	      printf '%-6s %-6s %10s %12s %8s %10s %12s %8s %s\n' $$2 $$3 $$4 $$5 $$6 $$7 $$8 $$9 $${10}; \
	      [ "$${10}" = PASS ] || status=1; \
	    done; \
	  done; \
	  if [ -f $(FLAT_DIR)/reports/stage_times.txt ]; then echo; echo "session times"; grep "^flat_" $(FLAT_DIR)/reports/stage_times.txt | tail -n 4; fi; \
	  exit $$status ) > $(FLAT_DIR)/summary.txt; \
	status=$$?; cat $(FLAT_DIR)/summary.txt; exit $$status

# The clock report reads the functional constraints. CLOCK_TARGETS tightens or
# loosens a target for one run, for example CLOCK_TARGETS=region_skew=10.
CLOCK_TARGETS ?=

clock-report: $(flat_inputs)
	@mkdir -p $(FLAT_DIR)/reports
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  echo "clock report: $$corner"; \
	  rm -f $(FLAT_DIR)/clock_$$corner.txt; \
	  ( $(call timed,clock_$$corner,$(FLAT_DIR),( $(flat_env) FLAT_CORNER=$$corner FLAT_MODE=func CLOCK_TARGETS='$(CLOCK_TARGETS)' \
	    $(call layout,$(FLOW)/clock_report.tcl,$(FLAT_DIR)/clock_$$corner.log) )) ) || status=1; \
	  if [ -s $(FLAT_DIR)/clock_$$corner.txt ]; then cat $(FLAT_DIR)/clock_$$corner.txt; else echo "clock report: no report for $$corner"; status=1; fi; \
	done; \
	exit $$status

# A region skew of 10 ps is tighter than any built tree, so the report must
# fail, and this target passes only then.
clock-report-tight:
	@if $(MAKE) --no-print-directory clock-report FLAT_CORNERS=ss FLAT_DIR=$(FLAT_DIR)/tight CLOCK_TARGETS=region_skew=10 \
	  > $(FLAT_DIR)/tight.log 2>&1; then \
	  echo "clock-report-tight: a 10 ps region skew passed"; exit 1; \
	else grep -i "miss\|fail" $(FLAT_DIR)/tight.log | head -3; echo "clock-report-tight: the report failed, as it must"; fi

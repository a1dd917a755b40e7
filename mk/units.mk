# Standard cells and area of every RTL unit, synthesized against routed

.PHONY: unit-cells unit-cells-cases

UNIT_CELLS       := python3 scripts/unit_cells.py
UNIT_CELLS_NOTES ?= $(BUILD)/unit_cells.txt
UNIT_CELLS_KIT_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# The macros' LEFs carry no clock pins, so their liberty files name them.
UNIT_CELLS_LEFS = $(UNIT_CELLS_KIT_LEFS) $(PART_FINAL_VIEWS)/hpp_part.lef
UNIT_CELLS_LIBS = $(MACRO_LIB) $(PART_FINAL_VIEWS)/hpp_part_ss.lib

# Reads the build as it stands and has no prerequisites, so it never starts a
# layout run. A missing netlist or view stops it with an error.
unit-cells:
	$(UNIT_CELLS) --level hpp_part=$(PART_DIR) --level hpp_top=$(TOP_DIR) --rtl $(sort $(wildcard rtl/*/*.sv)) \
	  --lef $(UNIT_CELLS_LEFS) --lib $(UNIT_CELLS_LIBS) --out $(UNIT_CELLS_NOTES)

# The good case must give the totals of its README, and the bad case must stop
# on its unknown master.
UNIT_CELLS_CASES := tests/cases
UNIT_CELLS_CASE_OUT = $(BUILD)/unit_cells_cases
unit_cells_case = $(UNIT_CELLS) --level tiny_top=$(UNIT_CELLS_CASES)/$(1) \
  --rtl $(wildcard $(UNIT_CELLS_CASES)/unit_cells_good/rtl/*.sv) \
  --lef $(UNIT_CELLS_KIT_LEFS) --lib $(MACRO_LIB) --out $(UNIT_CELLS_CASE_OUT)/$(1).txt

unit-cells-cases:
	@mkdir -p $(UNIT_CELLS_CASE_OUT)
	$(call unit_cells_case,unit_cells_good)
	@grep -Eq '^g_lane\[\*\]\.u_lane \(tiny_lane\) +2 +6 +0\.90 +9 +1\.12$$' $(UNIT_CELLS_CASE_OUT)/unit_cells_good.txt \
	  && grep -Eq '^total +- +11 +1\.52 +19 +2\.00$$' $(UNIT_CELLS_CASE_OUT)/unit_cells_good.txt \
	  || { echo "unit-cells-cases: the good case's rows differ from its README"; exit 1; }
	@if $(call unit_cells_case,unit_cells_bad) > /dev/null 2> $(UNIT_CELLS_CASE_OUT)/unit_cells_bad.err; then \
	  echo "unit-cells-cases: the bad case passed"; exit 1; \
	elif grep -q 'unknown master DFFHQNV2Xx1_ASAP7_75t_R' $(UNIT_CELLS_CASE_OUT)/unit_cells_bad.err; then \
	  echo "unit-cells-cases: the bad case failed, as it must: $$(cat $(UNIT_CELLS_CASE_OUT)/unit_cells_bad.err)"; \
	else \
	  echo "unit-cells-cases: the bad case failed for another reason:"; cat $(UNIT_CELLS_CASE_OUT)/unit_cells_bad.err; exit 1; \
	fi

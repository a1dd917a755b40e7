# Quiraing-HPP build: bench, layout flow and checks
SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

export TMPDIR := /tmp

.PHONY: all bench ci signoff-design signoff-early signoff-routed-part

all: gds-part views-final-part place-top

include tools/tools.mk
include $(wildcard mk/*.mk)

# sign-off command, quick groups
signoff-routed-part: gds-part
	signoff run signoff/hpp_part.toml --only slack,electrical,routing --out $(BUILD)/signoff/part_routed

signoff-design:
	signoff run signoff/hpp_part.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/part_design
	signoff run signoff/hpp_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/top_design

signoff-early: place-part place-top
	signoff run signoff/hpp_part.toml --early $(BUILD)/hpp_part/placed.def --out $(BUILD)/signoff/part_early
	signoff run signoff/hpp_top.toml --early $(BUILD)/hpp_top/placed.def --out $(BUILD)/signoff/top_early

# what CI runs: each step in order, so a failing one stops the run
ci:
	$(MAKE) signoff-design
	$(MAKE) place-part views-part place-top
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	$(MAKE) equiv-part
	$(MAKE) gds-part views-final-part
	$(MAKE) signoff-routed-part

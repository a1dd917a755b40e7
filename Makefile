# Quiraing-HPP build: bench, layout flow and checks
SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

export TMPDIR := /tmp

.PHONY: all bench ci signoff-design signoff-early help

all: place-part place-top

include tools/tools.mk
include $(wildcard mk/*.mk)

# sign-off command, quick groups
signoff-design:
	signoff run signoff/hpp_part.toml --only lock,design,bench --out $(BUILD)/signoff/part_design
	signoff run signoff/hpp_top.toml --only lock,design,bench --out $(BUILD)/signoff/top_design

signoff-early: place-part place-top
	signoff run signoff/hpp_part.toml --early $(BUILD)/hpp_part/placed.def --out $(BUILD)/signoff/part_early
	signoff run signoff/hpp_top.toml --early $(BUILD)/hpp_top/placed.def --out $(BUILD)/signoff/top_early

# what CI runs
ci: signoff-design all signoff-early check-floorplan eqcheck

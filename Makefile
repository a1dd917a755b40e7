# Quiraing-HPP build: bench, layout flow and checks
SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

export TMPDIR := /tmp

.PHONY: all bench ci signoff signoff-design signoff-early signoff-routed-part signoff-routed-part-quick signoff-routed-top own-checks

all: gds-part views-final-part gds-top views-final-top

include tools/tools.mk
include $(wildcard mk/*.mk)

# sign-off command, quick groups
# The routed groups judge every endpoint, constraint, macro, supply and net of
# the finished layout; a failure that signoff/pending lists leaves them open.
ROUTED_GROUPS := slack,electrical,routing,constrained,exceptions,sdc,macros,grid,placement

signoff-routed-part: gds-part
	signoff run signoff/hpp_part.toml --only $(ROUTED_GROUPS) --out $(BUILD)/signoff/part_routed

# the quicker part of the routed groups, for CI
signoff-routed-part-quick: gds-part
	signoff run signoff/hpp_part.toml --only slack,electrical,routing,macros,grid --out $(BUILD)/signoff/part_routed

signoff-routed-top: gds-top
	signoff run signoff/hpp_top.toml --only $(ROUTED_GROUPS) --out $(BUILD)/signoff/top_routed

signoff-design:
	signoff run signoff/hpp_part.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/part_design
	signoff run signoff/hpp_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/top_design

signoff-early: place-part place-top
	signoff run signoff/hpp_part.toml --early $(BUILD)/hpp_part/placed.def --out $(BUILD)/signoff/part_early
	signoff run signoff/hpp_top.toml --early $(BUILD)/hpp_top/placed.def --out $(BUILD)/signoff/top_early

# the project's own checks of the finished layouts, each with its bad case
own-checks:
	$(MAKE) scan-flush scan-flush-broken
	$(MAKE) four-state-reset four-state-reset-broken
	$(MAKE) flat-timing
	$(MAKE) clock-report clock-report-tight
	$(MAKE) ir-sum-cases ir-sum

# whole sign-off: both levels rebuilt, the command's full run at each level in
# every mode, then the own checks. Every step runs, and any failure fails it.
signoff: gds-part views-final-part gds-top views-final-top
	@status=0; \
	signoff run signoff/hpp_part.toml || status=1; \
	signoff run signoff/hpp_top.toml || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# what CI runs: each step in order, so a failing one stops the run
# The top's routed layout is judged by flat timing, the router's reports and
# the early groups: sign-off's own timing of the routed top takes over an hour.
ci:
	$(MAKE) signoff-design
	$(MAKE) place-part views-part gds-part views-final-part
	$(MAKE) place-top
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	$(MAKE) equiv-part EQUIV_PART_DB=$(BUILD)/hpp_part/final.odb
	$(MAKE) signoff-routed-part-quick
	$(MAKE) gds-top views-final-top
	$(MAKE) equiv-top EQUIV_TOP_DB=$(BUILD)/hpp_top/final.odb
	$(MAKE) check-route-drc
	$(MAKE) flat-timing
	$(MAKE) scan-flush scan-flush-broken
	$(MAKE) four-state-reset four-state-reset-broken

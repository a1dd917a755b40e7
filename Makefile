# Quiraing-HPP build: bench, layout flow and checks
SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

export TMPDIR := /tmp

.PHONY: all bench ci ci-jobs signoff signoff-design signoff-design-part signoff-design-top signoff-early \
  signoff-early-part signoff-early-top signoff-part signoff-top signoff-routed-part signoff-routed-part-quick signoff-routed-top own-checks

all: gds-part views-final-part gds-top views-final-top

include tools/tools.mk
include $(wildcard mk/*.mk)

# sign-off command, quick groups
# The routed groups judge every endpoint, constraint, macro, supply and net of
# the finished layout; a failure that signoff/pending lists leaves them open.
ROUTED_GROUPS := slack,electrical,routing,constrained,exceptions,sdc,macros,grid,placement
DESIGN_GROUPS := lock,design,bench,coverage,mutants

# cores of each run, empty for all of the machine's
DESIGN_PART_CORES ?=
DESIGN_TOP_CORES  ?=
EARLY_CORES       ?=
ROUTED_CORES      ?=
signoff_cores = $(if $(strip $(1)),-j $(strip $(1)))

signoff-routed-part: gds-part
	signoff run signoff/hpp_part.toml --only $(ROUTED_GROUPS) $(call signoff_cores,$(ROUTED_CORES)) --out $(BUILD)/signoff/part_routed

# the quicker part of the routed groups, for CI
signoff-routed-part-quick: gds-part
	signoff run signoff/hpp_part.toml --only slack,electrical,routing,macros,grid $(call signoff_cores,$(ROUTED_CORES)) --out $(BUILD)/signoff/part_routed

signoff-routed-top: gds-top
	signoff run signoff/hpp_top.toml --only $(ROUTED_GROUPS) $(call signoff_cores,$(ROUTED_CORES)) --out $(BUILD)/signoff/top_routed

signoff-design: signoff-design-part signoff-design-top

signoff-design-part:
	signoff run signoff/hpp_part.toml --only $(DESIGN_GROUPS) $(call signoff_cores,$(DESIGN_PART_CORES)) --out $(BUILD)/signoff/part_design

signoff-design-top:
	signoff run signoff/hpp_top.toml --only $(DESIGN_GROUPS) $(call signoff_cores,$(DESIGN_TOP_CORES)) --out $(BUILD)/signoff/top_design

signoff-early: signoff-early-part signoff-early-top

signoff-early-part: place-part
	signoff run signoff/hpp_part.toml --early $(BUILD)/hpp_part/placed.def $(call signoff_cores,$(EARLY_CORES)) --out $(BUILD)/signoff/part_early

# The top's run reads the routed partition's views where they exist, so it
# waits for them and always judges the same inputs.
signoff-early-top: place-top views-final-part
	signoff run signoff/hpp_top.toml --early $(BUILD)/hpp_top/placed.def $(call signoff_cores,$(EARLY_CORES)) --out $(BUILD)/signoff/top_early

# the project's own checks of the finished layouts, each with its bad case
own-checks:
	$(MAKE) scan-flush scan-flush-broken
	$(MAKE) four-state-reset four-state-reset-broken
	$(MAKE) flat-timing
	$(MAKE) clock-report clock-report-tight
	$(MAKE) ir-sum-cases ir-sum

# whole sign-off: both levels rebuilt, the command's full run at each level in
# every mode with the release bars (nothing may be open), then the own checks.
# Every step runs, and any failure fails it. The top's run reads the
# partition's run in build/signoff/hpp_part (its power and its level check),
# so the partition goes first.
SIGNOFF_CORES ?= 8
signoff_release = signoff run signoff/$(1).toml --release $(call signoff_cores,$(SIGNOFF_CORES)) --out $(BUILD)/signoff/$(1)

signoff: gds-part views-final-part gds-top views-final-top
	@status=0; \
	$(call signoff_release,hpp_part) || status=1; \
	$(call signoff_release,hpp_top) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# one level's whole run with the release bars; the top's needs the partition's
signoff-part: gds-part views-final-part
	$(call signoff_release,hpp_part)

signoff-top: gds-top views-final-top
	@test -s $(BUILD)/signoff/hpp_part/report.json || { echo "signoff-top: run make signoff-part first"; exit 1; }
	$(call signoff_release,hpp_top)

# what CI runs
# One make runs every job, so that each file is built once, and starts a job
# as soon as the files it reads are there. The design groups need no layout
# and run beside the flow, and the partition's checks beside the top's layout.
# Every tool keeps its own thread count, and a failing job fails the run.
# The top's routed layout is judged by flat timing, the router's reports and
# the early groups: sign-off's own timing of the routed top takes over an hour.
CI_SLOTS := 6
CI_SETTINGS := EQUIV_PART_DB=$(PART_DIR)/final.odb EQUIV_TOP_DB=$(TOP_DIR)/final.odb \
  DESIGN_TOP_CORES=5 DESIGN_PART_CORES=2 EARLY_CORES=2 ROUTED_CORES=2

ci:
	$(MAKE) --no-print-directory -j $(CI_SLOTS) --output-sync=target ci-jobs $(CI_SETTINGS)

# Of the jobs that are ready, make starts the first listed, so the longest
# come first.
ci-jobs: signoff-design-top gds-top views-final-top signoff-design-part \
  four-state-reset four-state-reset-broken signoff-early check-floorplan \
  gds-part views-final-part signoff-routed-part-quick equiv-part \
  flat-timing scan-flush scan-flush-broken equiv-top check-route-drc port-slack-cases view-latency-cases unit-cells-cases \
  bench-review-faults bench-reset-cases bench-reset-cases-4state

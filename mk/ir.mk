# Static IR drop of both levels, summed by rail

.PHONY: ir-sum ir-sum-cases

IR_PART_RUN ?= $(BUILD)/signoff/hpp_part
IR_TOP_RUN  ?= $(BUILD)/signoff/hpp_top
IR_SUM      := python3 scripts/ir_sum.py --supply 0.7 --limit 3.0

# Each level's drop comes from its own sign-off run, and a partition's rails
# hang from the top's, so the two add up at the partition's cells.
ir-sum:
	$(IR_SUM) --level hpp_part=$(IR_PART_RUN) --level hpp_top=$(IR_TOP_RUN)

# The good case must pass and the bad one, whose VDD sums to 3.7%, must fail.
ir-sum-cases:
	$(IR_SUM) --level part=tests/cases/ir_sum_good/part --level top=tests/cases/ir_sum_good/top
	@if $(IR_SUM) --level part=tests/cases/ir_sum_bad/part --level top=tests/cases/ir_sum_bad/top; then \
	  echo "ir-sum-cases: the bad case passed"; exit 1; \
	else echo "ir-sum-cases: the bad case failed, as it must"; fi

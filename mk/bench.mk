# Top-level testbench in both simulators

include tools/sim.mk

BENCH_DIR    ?= build/bench
BENCH_JOBS   ?= 4
BENCH_PERIOD ?= 0.833
BENCH_RTL    := $(wildcard rtl/common/*.sv) rtl/macro/fakeregfile_128x64.sv $(wildcard rtl/part/*.sv) $(wildcard rtl/top/*.sv)
BENCH_TB     := tb/icg_model.sv tb/hpp_ref_pkg.sv tb/hpp_tb.sv
BENCH_FILES  := $(BENCH_RTL) $(BENCH_TB)
BENCH_INC    := tb/hpp_tb_tests.svh tb/hpp_tb_ports.svh tb/hpp_tb_probes_a1.svh

# the runs of designs/hpp_top.json, one per line
BENCH_RUNS   ?= $(shell python3 -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("designs/hpp_top.json"))["bench"]["plusargs"]))')

.PHONY: bench bench-verilator bench-4state bench-4state-random bench-review-cases bench-review-faults \
  bench-reset-cases bench-reset-cases-4state

bench: bench-verilator

# The Verilator build also counts the A1 window of design review item A1 and
# checks that the seed tests' trace resets meet core K's queue flush in the
# state they aim at. Both read nets inside dut, which the netlists that
# sign-off runs this bench on do not have, so they stay behind defines that
# sign-off never sets.
BENCH_DEFINES := +define+HPP_COVER_A1 +define+HPP_PROBES_SEED

$(BENCH_DIR)/verilator/Vtb: $(BENCH_FILES) $(BENCH_INC)
	rm -rf $(BENCH_DIR)/verilator
	mkdir -p $(BENCH_DIR)/verilator
	start=$$(date +%s); \
	$(SIM_VERILATOR) -j $(BENCH_JOBS) $(BENCH_DEFINES) --top-module tb -Itb --Mdir $(BENCH_DIR)/verilator -o Vtb \
	  -MAKEFLAGS "$(SIM_VERILATOR_MAKE)" $(BENCH_FILES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/verilator/build.log; exit 1; }; \
	echo "build $$(( $$(date +%s) - start )) s" | tee $(BENCH_DIR)/verilator/build_time.txt

# A run passes only when its last line is BENCH PASS and no BENCH FAIL or
# BENCH ERROR was printed. A run that cannot start fails.
bench-verilator: $(BENCH_DIR)/verilator/Vtb
	@status=0; total=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr '=,' '_-'); \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/verilator/Vtb $(SIM_VERILATOR_RUN) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$(( total + took )); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1); \
	  printf '%-34s %6d ms  %s\n' $$name $$took "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|BENCH ERROR' $(BENCH_DIR)/$$name.log; then status=1; fi; \
	done; echo "total $$total ms"; exit $$status

$(BENCH_DIR)/files.f: $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' +incdir+tb $(BENCH_FILES) > $@

bench-4state: $(BENCH_DIR)/files.f $(BENCH_INC)
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=sim4_$$(echo $$run | tr -d '+' | tr '=,' '_-'); \
	  start=$$(date +%s%N); \
	  $(SIM_FOUR_STATE) -f $(BENCH_DIR)/files.f --top tb $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1 || status=1; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(tail -1 $(BENCH_DIR)/$$name.log); \
	  printf '%-40s %6d ms  %s\n' $$name $$took "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|BENCH ERROR' $(BENCH_DIR)/$$name.log; then status=1; fi; \
	done; exit $$status

# random two-state start of the design
bench-4state-random: $(BENCH_DIR)/files.f $(BENCH_INC)
	$(SIM_FOUR_STATE) $(SIM_FOUR_STATE_RANDOM) -f $(BENCH_DIR)/files.f --top tb +test=start +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/sim4_random_start.log 2>&1; \
	last=$$(tail -1 $(BENCH_DIR)/sim4_random_start.log); echo "sim4_random_start  $$last"; \
	[ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|BENCH ERROR' $(BENCH_DIR)/sim4_random_start.log

# review cases A1 and S3, outside the design's list of runs
REVIEW_RUNS := +test=reset_twice +test=reset_crossing

bench-review-cases: BENCH_RUNS = $(REVIEW_RUNS)
bench-review-cases: bench-verilator

# Resets of the configuration port, short enable pulses and trace resets
# against the partitions' seed copy. All but power_joint also run inside the
# design's runs axil, export and resets. power_joint runs from eight random
# starts, each seed with its own order of releasing rst_cfg_n and rst_prof_n.
RESET_RUNS := +test=cfg_reset_export +test=cfg_reset_snap +test=joint_reset_axil +test=cfg_reset_seed \
              +test=seed_pulse_reset +test=seed_pulse_write +test=seed_trace_reset +test=seed_trace_reset_write \
              $(foreach n,1 2 3 4 5 6 7 8,+test=power_joint,+seed=$(n),+verilator+rand+reset+2,+verilator+seed+$(n))

# power_joint fails from two of its eight starts, which the misses file lists
# with the reason. The target passes only when exactly the listed runs fail,
# so a new failure and a listed run that now passes both fail it.
RESET_MISSES ?= tests/cases/reset_misses.txt

bench-reset-cases: $(BENCH_DIR)/verilator/Vtb
	@$(MAKE) --no-print-directory bench-verilator BENCH_RUNS='$(RESET_RUNS)' > $(BENCH_DIR)/reset_cases.txt 2>&1; \
	cat $(BENCH_DIR)/reset_cases.txt; \
	grep -q '^total ' $(BENCH_DIR)/reset_cases.txt || { echo "bench-reset-cases: the runs did not complete"; exit 1; }; \
	failed=""; for name in $$(awk '/^test_/ {print $$1}' $(BENCH_DIR)/reset_cases.txt); do \
	  log=$(BENCH_DIR)/$$name.log; last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|BENCH ERROR' $$log; then failed="$$failed $$name"; fi; \
	done; \
	failed=$$(echo $$failed | tr ' ' '\n' | sort | tr '\n' ' '); \
	listed=$$(grep -v '^#' $(RESET_MISSES) | awk 'NF {print $$1}' | sort | tr '\n' ' '); \
	echo "failed: $${failed:-none}"; echo "listed: $${listed:-none}"; \
	[ "$$failed" = "$$listed" ]

# the same in the four-state simulator, where every start is unknown
bench-reset-cases-4state: BENCH_RUNS = $(RESET_RUNS)
bench-reset-cases-4state: bench-4state

# Each patch in tests/cases/faults named here brings back a review fault, and
# the run after the colon must fail on it. The patch is applied to a copy of
# rtl/ and tb/ under BENCH_DIR, which is built and run there as above. A patch
# that no longer applies, or a copy that does not build, fails the target.
# The same runs must first pass on the real RTL, so that a run that cannot
# pass at all is not taken for a fault found. Last, reset_twice with only the
# sweep at one clock period must fail on its count of the A1 window.
REVIEW_FAULTS := a1_wait_needs_both_low:reset_twice \
                 s3_credit_taken_on_flush:reset_crossing \
                 s3_read_pointer_async_clear:reset_crossing

# The same in the four-state simulator, for a fault that its run alone
# catches: test=export in Verilator does not see the losing spill wrap.
REVIEW_FAULTS_4STATE := spill_loser_wraps:export

bench-review-faults: bench-review-cases $(BENCH_DIR)/files.f
	@status=0; for fault in $(REVIEW_FAULTS); do \
	  name=$${fault%%:*}; test=$${fault#*:}; copy=$(abspath $(BENCH_DIR))/fault_$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl tb $$copy/; \
	  if ! patch -s -p1 --forward --batch -d $$copy < tests/cases/faults/$$name.patch > $$copy/patch.log 2>&1; then \
	    cat $$copy/patch.log; echo "$$name: patch does not apply"; status=1; continue; \
	  fi; \
	  copy_make="$(MAKE) --no-print-directory -C $$copy -I $(CURDIR) -f $(CURDIR)/mk/bench.mk SHELL=$(SHELL) BENCH_DIR=$$copy/build"; \
	  if ! $$copy_make $$copy/build/verilator/Vtb > $$copy/build.log 2>&1; then \
	    tail -20 $$copy/build.log; echo "$$name: build failed"; status=1; continue; \
	  fi; \
	  if $$copy_make BENCH_RUNS=+test=$$test bench-verilator 2> $$copy/run.err; then \
	    echo "$$name: $$test passed, but must fail"; status=1; \
	  else \
	    grep -m 4 'BENCH ERROR' $$copy/build/test_$$test.log; echo "$$name: $$test failed, as it must"; \
	  fi; \
	done; \
	log=$(BENCH_DIR)/a1_same_period_only.log; \
	$(BENCH_DIR)/verilator/Vtb $(SIM_VERILATOR_RUN) +test=reset_twice +a1_sweeps=same +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	if grep -q 'BENCH FAIL' $$log && grep -q 'A1: no sweep reached the window' $$log; then \
	  echo "a1 window count: reset_twice with +a1_sweeps=same failed on the count, as it must"; \
	else \
	  tail -5 $$log; echo "a1 window count: reset_twice with +a1_sweeps=same did not fail on the count"; status=1; \
	fi; \
	for fault in $(REVIEW_FAULTS_4STATE); do \
	  name=$${fault%%:*}; test=$${fault#*:}; copy=$(abspath $(BENCH_DIR))/fault4_$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl tb $$copy/; \
	  if ! patch -s -p1 --forward --batch -d $$copy < tests/cases/faults/$$name.patch > $$copy/patch.log 2>&1; then \
	    cat $$copy/patch.log; echo "$$name: patch does not apply"; status=1; continue; \
	  fi; \
	  sed "s|^\([^+]\)|$$copy/\1|; s|^+incdir+|+incdir+$$copy/|" $(BENCH_DIR)/files.f > $$copy/files.f; \
	  $(SIM_FOUR_STATE) -f $(BENCH_DIR)/files.f --top tb +test=$$test +period_ns=$(BENCH_PERIOD) > $$copy/good.log 2>&1; \
	  if [ "$$(tail -1 $$copy/good.log)" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|BENCH ERROR' $$copy/good.log; then \
	    tail -3 $$copy/good.log; echo "$$name: four-state $$test does not pass on the real RTL"; status=1; continue; \
	  fi; \
	  $(SIM_FOUR_STATE) -f $$copy/files.f --top tb +test=$$test +period_ns=$(BENCH_PERIOD) > $$copy/fault.log 2>&1; \
	  if grep -q 'BENCH FAIL' $$copy/fault.log; then \
	    grep -m 2 'BENCH ERROR' $$copy/fault.log; echo "$$name: four-state $$test failed, as it must"; \
	  else \
	    tail -3 $$copy/fault.log; echo "$$name: four-state $$test did not fail"; status=1; \
	  fi; \
	done; \
	exit $$status

# Top-level testbench in both simulators

include tools/sim.mk

BENCH_DIR    ?= build/bench
BENCH_JOBS   ?= 4
BENCH_PERIOD ?= 0.833
BENCH_RTL    := $(wildcard rtl/common/*.sv) rtl/macro/fakeregfile_128x64.sv $(wildcard rtl/part/*.sv) $(wildcard rtl/top/*.sv)
BENCH_TB     := tb/icg_model.sv tb/hpp_ref_pkg.sv tb/hpp_tb.sv
BENCH_FILES  := $(BENCH_RTL) $(BENCH_TB)
BENCH_INC    := tb/hpp_tb_tests.svh tb/hpp_tb_ports.svh

# the runs of designs/hpp_top.json, one per line
BENCH_RUNS   ?= $(shell python3 -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("designs/hpp_top.json"))["bench"]["plusargs"]))')

.PHONY: bench bench-verilator bench-4state bench-4state-random

bench: bench-verilator

$(BENCH_DIR)/verilator/Vtb: $(BENCH_FILES) $(BENCH_INC)
	rm -rf $(BENCH_DIR)/verilator
	mkdir -p $(BENCH_DIR)/verilator
	start=$$(date +%s); \
	$(SIM_VERILATOR) -j $(BENCH_JOBS) --top-module tb -Itb --Mdir $(BENCH_DIR)/verilator -o Vtb \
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

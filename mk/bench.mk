# Top-level testbench under Verilator and the four-state simulator

BENCH_DIR   ?= build/bench
BENCH_RUNS  ?= +test=workload +test=sweep +test=resets +test=review +test=axil +test=export
BENCH_RTL   := $(wildcard rtl/common/*.sv) rtl/macro/fakeregfile_128x64.sv $(wildcard rtl/part/*.sv) $(wildcard rtl/top/*.sv)
BENCH_TB    := tb/icg_model.sv tb/hpp_ref_pkg.sv tb/hpp_tb.sv
BENCH_FILES := $(BENCH_RTL) $(BENCH_TB)
BENCH_PERIOD ?= 0.833

.PHONY: bench-verilator bench-poppy

$(BENCH_DIR)/verilator/Vtb: $(BENCH_FILES) tb/hpp_tb_tests.svh tb/hpp_tb_ports.svh
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -O2 -j 4 --timescale 1ns/1ps --top-module tb -Itb -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(BENCH_DIR)/verilator -o Vtb $(BENCH_FILES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/verilator/build.log; exit 1)

# Every run must end in BENCH PASS; a run that cannot start fails.
bench-verilator: $(BENCH_DIR)/verilator/Vtb
	@status=0; for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr '=' '_'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/Vtb $$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(tail -1 $(BENCH_DIR)/$$name.log); \
	  printf '%-16s %6.1f s  %s\n' $$name $$(echo "$$end - $$start" | bc) "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|BENCH ERROR' $(BENCH_DIR)/$$name.log; then status=1; fi; \
	done; exit $$status

$(BENCH_DIR)/files.f: $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' +incdir+tb $(BENCH_FILES) > $@

bench-poppy: $(BENCH_DIR)/files.f
	@status=0; for run in $(BENCH_RUNS); do \
	  name=poppy_$$(echo $$run | tr -d '+' | tr '=' '_'); \
	  poppy sim -f $(BENCH_DIR)/files.f --top tb --seed 1 --threads 4 $$run +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/$$name.log 2>&1 || status=1; \
	  last=$$(tail -1 $(BENCH_DIR)/$$name.log); echo "$$name  $$last"; \
	  if [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
	done; exit $$status

# Scan shift simulation of every chain at both levels

include tools/sim.mk

.PHONY: scan-flush scan-flush-part scan-flush-top scan-flush-broken

SCAN_DIR ?= $(BUILD)/scan

# netlists and chain reports, the live layouts unless pointed elsewhere
SCAN_PART_NETLIST ?= $(BUILD)/hpp_part/final.v
SCAN_TOP_NETLIST  ?= $(BUILD)/hpp_top/final.v
SCAN_PART_CHAINS  ?= $(BUILD)/hpp_part/reports/scan_chains.txt
SCAN_TOP_CHAINS   ?= $(BUILD)/hpp_top/reports/scan_chains.txt

# cell models
# Built from the slow corner's Liberty files. Clock gates and pinless cells
# have no function there and come from tb/scan and the flush script.
SCAN_CELLS  := $(SCAN_DIR)/cells/asap7_cells.v
SCAN_MODELS := $(SCAN_CELLS) tb/scan/scan_cells.sv rtl/macro/fakeregfile_128x64.sv
SCAN_FLUSH  := python3 scripts/scan_flush.py

$(SCAN_CELLS): mk/scan.mk
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p '$(foreach lib,$(LIBS_SS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new' \
	  > /dev/null 2>&1 || { tail -5 $(@D)/yosys.log; exit 1; }
	mv -f $@.new $@

# one flush: $(call scan_flush,LEVEL,OUT_DIR,NETLIST,CHAINS,PARTITION_OPTIONS)
# Exit 1 is a chain that shifts wrong, 2 an input that could not be read.
scan_flush = rm -rf $(2) && mkdir -p $(2) && start=$$(date +%s) && \
  $(SCAN_FLUSH) prepare --level $(1) --netlist $(3) --chains $(4) $(5) \
    --models $(SCAN_MODELS) --testbench tb/scan/scan_tb.sv --out $(2) && \
  for order in forward reverse; do \
    $(SIM_SCAN) -f $(2)/files.f --top scan_tb +stimulus=$(2)/stimulus.txt +order=$$order \
      +observed=$(2)/observed_$$order.txt > $(2)/sim_$$order.log 2>&1 || { tail -5 $(2)/sim_$$order.log; exit 2; }; \
  done && \
  { $(SCAN_FLUSH) check --out $(2) > $(2)/result.txt; status=$$?; cat $(2)/result.txt; \
    echo "scan flush $(1): $$(( $$(date +%s) - start )) s"; exit $$status; }

# The top's netlist holds the partitions as black boxes, so their own netlist
# and chain lengths come in too.
scan_top_options = --submodule $(SCAN_PART_NETLIST) --part-chains $(SCAN_PART_CHAINS)
scan_inputs = $(SCAN_PART_NETLIST) $(SCAN_PART_CHAINS) $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS)

scan-flush: scan-flush-part scan-flush-top

scan-flush-part: $(SCAN_CELLS) $(SCAN_PART_NETLIST) $(SCAN_PART_CHAINS)
	@$(call scan_flush,hpp_part,$(SCAN_DIR)/hpp_part,$(SCAN_PART_NETLIST),$(SCAN_PART_CHAINS),)

scan-flush-top: $(SCAN_CELLS) $(scan_inputs)
	@$(call scan_flush,hpp_top,$(SCAN_DIR)/hpp_top,$(SCAN_TOP_NETLIST),$(SCAN_TOP_CHAINS),$(scan_top_options))

# broken chains
# Each case copies a netlist with one chain cut (a scan input tied low), one
# flop left out or one flop moved to another chain's clock, and passes only
# when the flush fails on that chain alone. Cases are LEVEL:CHAIN:MODE, and a
# moved clock adds the chain it is taken from.
SCAN_BROKEN_CASES ?= hpp_part:1:cut hpp_part:0:skip hpp_part:1:clock:0 hpp_top:24:cut

scan-flush-broken: $(SCAN_CELLS) $(scan_inputs)
	@status=0; for case in $(SCAN_BROKEN_CASES); do \
	  IFS=: read level chain mode clock_chain <<< "$$case"; \
	  dir=$(SCAN_DIR)/cases/scan_$${mode}_$${level}_chain$$chain; \
	  if [ $$level = hpp_part ]; then netlist=$(SCAN_PART_NETLIST); chains=$(SCAN_PART_CHAINS); options=; \
	  else netlist=$(SCAN_TOP_NETLIST); chains=$(SCAN_TOP_CHAINS); options="$(scan_top_options)"; fi; \
	  mkdir -p $$dir; \
	  python3 scripts/scan_break.py --netlist $$netlist --chain $$chain --mode $$mode \
	    $${clock_chain:+--clock-chain $$clock_chain} --out $$dir/input/$$level.v \
	    || { echo "scan-flush-broken: $$case could not be made"; status=1; continue; }; \
	  ( $(call scan_flush,$$level,$$dir/run,$$dir/input/$$level.v,$$chains,$$options) ) \
	    > $$dir/flush.log 2>&1; result=$$?; \
	  failed=$$(grep -cE '^ +[0-9]+ .* FAIL' $$dir/flush.log); \
	  if [ $$result -eq 1 ] && [ "$$failed" -eq 1 ] && grep -qE "^ +$$chain .* FAIL" $$dir/flush.log; then \
	    echo "scan-flush-broken: $$case failed on chain $$chain alone, as it must"; \
	  else \
	    echo "scan-flush-broken: $$case gave exit $$result with $$failed failing chains, expected chain $$chain alone"; \
	    status=1; \
	  fi; \
	  grep -E "^ +$$chain |^SCAN FLUSH" $$dir/flush.log | sed 's/^/  /'; \
	done; exit $$status

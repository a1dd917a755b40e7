# floorplan and scan targets of the placed levels

KIT_LEF_DIR  ?= $(FLOW_HOME)/platforms/asap7/lef
FLOORPLAN_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(KIT_LEF_DIR)/fakeregfile_128x64.lef
PART_DEF     ?= $(BUILD)/hpp_part/placed.def
PART_ROUTED_DEF ?= $(BUILD)/hpp_part/final.def
TOP_DEF      ?= $(BUILD)/hpp_top/placed.def
PART_LEF     ?= $(BUILD)/hpp_part/views/hpp_part.lef
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py

.PHONY: check-floorplan check-floorplan-part check-floorplan-top check-floorplan-cases

check-floorplan: check-floorplan-cases check-floorplan-part check-floorplan-top

check-floorplan-part: $(PART_DEF) $(PART_ROUTED_DEF)
	$(CHECK_FLOORPLAN) --level hpp_part --def $(PART_DEF) --routed-def $(PART_ROUTED_DEF) --lef $(FLOORPLAN_LEFS) \
	  --settings $(PART_SETTINGS) --pending signoff/pending

# The clock divider's toggle stays a plain flop: test_mode bypasses it in
# shift and capture, and its output carries clk_cfg. The clk_cfg reset
# synchronizer and the slave's flops with an asynchronous clear have no scan cell.
TOP_NON_SCAN := 'u_clk_div.toggle*' 'u_reset_cfg.*' 'u_axil.axil_awready*' 'u_axil.axil_bvalid*' \
  'u_axil.axil_arready*' 'u_axil.axil_rvalid*' 'u_axil.part_enable*' 'u_axil.st_drops_ack*'

check-floorplan-top: $(TOP_DEF) $(PART_LEF)
	$(CHECK_FLOORPLAN) --level hpp_top --def $(TOP_DEF) --lef $(FLOORPLAN_LEFS) $(PART_LEF) \
	  --settings $(TOP_SETTINGS) --pending signoff/pending --non-scan $(TOP_NON_SCAN)

# The good case must pass and every bad case must fail, so a check that stops finding its fault is seen.
# A case without a routed layout of its own is judged on its placed one.
check-floorplan-cases:
	$(CHECK_FLOORPLAN) --level hpp_part --def tests/cases/floorplan_good_part/placed.def \
	  --routed-def tests/cases/floorplan_good_part/routed.def \
	  --lef $(FLOORPLAN_LEFS) --settings tests/cases/floorplan_good_part/settings.mk
	@for case in tests/cases/floorplan_bad_*; do \
	  routed=$$case/routed.def; [ -f $$routed ] || routed=$$case/placed.def; \
	  if $(CHECK_FLOORPLAN) --level hpp_part --def $$case/placed.def --routed-def $$routed --lef $(FLOORPLAN_LEFS) \
	      --settings $$case/settings.mk; then \
	    echo "check-floorplan-cases: $$case passed but must fail"; exit 1; \
	  else \
	    echo "check-floorplan-cases: $$case failed as it must"; \
	  fi; \
	done

# router violations left in the layouts
# The detailed router's last report of each routing pass must exist and hold
# no violation; the ECO routes again, so its report counts as well.
ROUTE_DRC_REPORTS := $(BUILD)/hpp_part/reports/route_drc.rpt $(BUILD)/hpp_part/reports/eco_drc.rpt \
  $(BUILD)/hpp_top/reports/route_drc.rpt $(BUILD)/hpp_top/reports/eco_drc.rpt
route_drc = status=0; for report in $(1); do \
    if [ ! -f $$report ]; then echo "route DRC: $$report is missing"; status=1; continue; fi; \
    count=$$(grep -c '^violation type' $$report); \
    echo "route DRC: $$count violations in $$report"; \
    [ $$count -eq 0 ] || status=1; \
  done; exit $$status

.PHONY: check-route-drc check-route-drc-cases

check-route-drc: check-route-drc-cases $(ROUTE_DRC_REPORTS)
	@$(call route_drc,$(ROUTE_DRC_REPORTS))

check-route-drc-cases:
	@if ( $(call route_drc,tests/cases/route_drc_bad/route_drc.rpt) ); then \
	  echo "check-route-drc-cases: the bad case passed"; exit 1; \
	else echo "check-route-drc-cases: the bad case failed, as it must"; fi

# worst slack of each port group, from the sign-off runs (the figures of *Port
# budgets*); the good case must read and the bad case must be refused
PORT_SLACK := python3 scripts/port_slack.py
PORT_SLACK_PART_RUN ?= $(BUILD)/signoff/hpp_part
PORT_SLACK_TOP_RUN  ?= $(BUILD)/signoff/hpp_top
PORT_SLACK_MODE     ?= func

.PHONY: port-slack port-slack-cases

port-slack: port-slack-cases
	$(PORT_SLACK) --level hpp_part --mode $(PORT_SLACK_MODE) $(PORT_SLACK_PART_RUN)
	$(PORT_SLACK) --level hpp_top --mode $(PORT_SLACK_MODE) $(PORT_SLACK_TOP_RUN)

port-slack-cases:
	$(PORT_SLACK) --level hpp_part tests/cases/port_slack_good
	@if $(PORT_SLACK) --level hpp_part tests/cases/port_slack_bad; then \
	  echo "port-slack-cases: the bad case was read but must be refused"; exit 1; \
	else echo "port-slack-cases: the bad case was refused as it must"; fi

# clock insertion that each level's timing views state (the figures of
# *Quiraing-HPP integration*, section Insertion delay); the good case must
# read 110.0 and 220.0 and the bad case must be refused
VIEW_LATENCY := python3 scripts/view_clock_latency.py

.PHONY: view-latency view-latency-cases

view-latency: view-latency-cases views-final-top
	$(VIEW_LATENCY) --transition 20 $(TOP_FINAL_VIEWS)/hpp_top_ss.lib $(TOP_FINAL_VIEWS)/hpp_top_ff.lib \
	  $(PART_FINAL_VIEWS)/hpp_part_ss.lib $(PART_FINAL_VIEWS)/hpp_part_ff.lib

view-latency-cases:
	@$(VIEW_LATENCY) tests/cases/view_latency/good.lib | grep -qP '^good.lib\tclk\t110.0\t220.0$$' \
	  || { echo "view-latency-cases: the good case did not read 110.0 and 220.0"; exit 1; }
	@if $(VIEW_LATENCY) tests/cases/view_latency/bad.lib; then \
	  echo "view-latency-cases: the bad case was read but must be refused"; exit 1; fi
	@$(VIEW_LATENCY) --min-period tests/cases/view_latency/good.lib | grep -qP '^good.lib\tclk\t800.000$$' \
	  || { echo "view-latency-cases: the good case did not read a minimum period of 800.000"; exit 1; }
	@if $(VIEW_LATENCY) --min-period tests/cases/view_latency/bad.lib; then \
	  echo "view-latency-cases: the bad case's minimum period was read but must be refused"; exit 1; \
	else echo "view-latency-cases: every case as it must be"; fi

# minimum clk_trc period that the partition's slow view states, written with
# the clock at each period below, and what the timer's own report gives
VIEW_PERIODS    ?= 700 833 1000
VIEW_PERIOD_DIR = $(PART_DIR)/view_period

.PHONY: view-period

view-period: view-latency-cases views-final-part
	@mkdir -p $(VIEW_PERIOD_DIR)
	@for period in $(VIEW_PERIODS); do \
	  $(part_env) FLOW_CORNERS=ss VIEW_PERIOD=$$period VIEW_PERIOD_DIR=$(VIEW_PERIOD_DIR) \
	    $(call layout,$(FLOW)/view_period.tcl,$(VIEW_PERIOD_DIR)/view_period_$$period.log) || exit 1; \
	  grep -h 'clk_trc period_min' $(VIEW_PERIOD_DIR)/view_period_$$period.log | sed "s/^/clock $$period ps: timer /"; \
	done
	@$(VIEW_LATENCY) --min-period $(foreach period,$(VIEW_PERIODS),$(VIEW_PERIOD_DIR)/hpp_part_ss_$(period).lib)

# count of the top's route-stage repair on global-route and on placement
# estimates, from the clock-tree database; nothing is saved
EDGE_PROBE_DIR = $(TOP_DIR)/edge_repair_probe

.PHONY: edge-repair-probe

edge-repair-probe: cts-top
	@mkdir -p $(EDGE_PROBE_DIR)
	@for estimate in global_routing placement; do \
	  $(top_route_env) FLOW_CORNERS='ss ff' PROBE_ESTIMATE=$$estimate \
	    $(call layout,$(FLOW)/edge_repair_probe.tcl,$(EDGE_PROBE_DIR)/$$estimate.log) || exit 1; \
	  grep -q 'repair_design: wall' $(EDGE_PROBE_DIR)/$$estimate.log || { echo "edge-repair-probe: no repair in $$estimate.log"; exit 1; }; \
	  echo "$$estimate: $$(grep -h 'RSZ-0038' $(EDGE_PROBE_DIR)/$$estimate.log || echo 'no buffers inserted')"; \
	done

# the same repair on global-route estimates after the steps of each variant
# (comma-separated, see flow/edge_repair_probe.tcl), one session per variant
EDGE_PROBE_VARIANTS ?= balance estimate timing estimate,timing

.PHONY: edge-repair-steps

edge-repair-steps: cts-top
	@mkdir -p $(EDGE_PROBE_DIR)
	@for variant in $(EDGE_PROBE_VARIANTS); do \
	  log=$(EDGE_PROBE_DIR)/steps_$$(echo $$variant | tr ',' '_').log; \
	  $(top_route_env) FLOW_CORNERS='ss ff' PROBE_ESTIMATE=global_routing PROBE_STEPS="$$(echo $$variant | tr ',' ' ')" \
	    $(call layout,$(FLOW)/edge_repair_probe.tcl,$$log) || exit 1; \
	  grep -q 'repair_design: wall' $$log || { echo "edge-repair-steps: no repair in $$log"; exit 1; }; \
	  echo "$$variant: $$(grep -h 'RSZ-0038' $$log || echo 'no buffers inserted')"; \
	done

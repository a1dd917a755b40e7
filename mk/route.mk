# Clock tree, routing, GDS and the hand-off views for both levels

.PHONY: cts-part route-part gds-part views-final-part cts-top route-top gds-top views-final-top picture-top handoff

KIT_GDS    := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
KIT_LYT    := $(PLATFORM_DIR)/KLayout/asap7.lyt
FINAL_CORNERS := ss ff tt

# The skew bound of the tree builder, with a reserve for routing, in ps.
CTS_MAX_SKEW ?= 40

# Share of each routing layer's tracks that global routing keeps free for the detailed router.
ROUTE_ADJUSTMENT ?= 0.25

# Hold slack that repair keeps in hand, in ps. The partition keeps the 4 to 6 ps
# that flat timing loses inside a block; the top's own paths are timed flat as they are.
PART_HOLD_MARGIN ?= 10
TOP_HOLD_MARGIN  ?= 5

# Setup slack that the ECO on the routed database aims for, in ps, against the flow's own extraction.
ECO_SETUP_MARGIN ?= 12

# GDS merge of the cell and macro layouts: $(call merge_gds,LEVEL_DIR,TOP,LEFS,GDS)
merge_gds = klayout -zz -r $(FLOW)/gds_merge.py \
  -rd design=$(1)/final.def -rd out=$(1)/final.gds -rd top=$(2) \
  -rd lefs='$(3)' -rd gds='$(4)' -rd layers=$(KIT_LYT) \
  > $(1)/gds.log 2>&1 || { tail -5 $(1)/gds.log; exit 1; }

# partition
part_route_env = $(part_env) CTS_MAX_SKEW=$(CTS_MAX_SKEW) ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  HOLD_MARGIN=$(PART_HOLD_MARGIN)

$(PART_DIR)/cts.stamp: FORCE | $(PART_DIR)/placed.odb
	$(call stamp,$(PART_DIR)/placed.odb $(PART_SDC) $(FLOW)/common.tcl $(FLOW)/cts.tcl,$(CTS_MAX_SKEW) $(PART_HOLD_MARGIN))

$(PART_DIR)/cts.odb: $(PART_DIR)/cts.stamp
	$(call timed,cts,$(PART_DIR),$(part_route_env) FLOW_CORNERS='ss ff' $(call layout,$(FLOW)/cts.tcl,$(PART_DIR)/cts.log))

$(PART_DIR)/route.stamp: FORCE | $(PART_DIR)/cts.odb
	$(call stamp,$(PART_DIR)/cts.odb $(PART_SDC) $(FLOW)/common.tcl $(FLOW)/route.tcl,$(ROUTE_ADJUSTMENT) $(PART_HOLD_MARGIN))

$(PART_DIR)/routed.odb: $(PART_DIR)/route.stamp
	$(call timed,route,$(PART_DIR),$(part_route_env) FLOW_CORNERS='ss ff' $(call layout,$(FLOW)/route.tcl,$(PART_DIR)/route.log))

$(PART_DIR)/eco.stamp: FORCE | $(PART_DIR)/routed.odb
	$(call stamp,$(PART_DIR)/routed.odb $(PART_SDC) $(FLOW)/common.tcl $(FLOW)/eco.tcl,$(ECO_SETUP_MARGIN))

$(PART_DIR)/eco.odb: $(PART_DIR)/eco.stamp
	$(call timed,eco,$(PART_DIR),$(part_route_env) FLOW_CORNERS='ss ff' $(call layout,$(FLOW)/eco.tcl,$(PART_DIR)/eco.log))

$(PART_DIR)/finish.stamp: FORCE | $(PART_DIR)/eco.odb
	$(call stamp,$(PART_DIR)/eco.odb $(PART_SDC) $(FLOW)/common.tcl $(FLOW)/finish.tcl)

$(PART_DIR)/final.def: $(PART_DIR)/finish.stamp
	$(call timed,finish,$(PART_DIR),$(part_route_env) FLOW_CORNERS='$(FINAL_CORNERS)' $(call layout,$(FLOW)/finish.tcl,$(PART_DIR)/finish.log))

# written by the routing, ECO and finish stages beside their databases
$(PART_DIR)/reports/route_drc.rpt: $(PART_DIR)/routed.odb ;
$(PART_DIR)/reports/eco_drc.rpt: $(PART_DIR)/eco.odb ;
$(PART_DIR)/final.odb $(PART_DIR)/final.v $(foreach corner,$(FINAL_CORNERS),$(PART_DIR)/parasitics/$(corner).spef): $(PART_DIR)/final.def ;

$(PART_DIR)/final.gds: $(PART_DIR)/final.def $(FLOW)/gds_merge.py
	$(call timed,gds,$(PART_DIR),$(call merge_gds,$(PART_DIR),hpp_part,$(TECH_LEF) $(CELL_LEFS),$(KIT_GDS)))

# views of the routed partition, one session a corner
PART_FINAL_VIEWS := $(PART_DIR)/views_final

$(PART_DIR)/views_final.stamp: FORCE | $(PART_DIR)/final.def
	$(call stamp,$(PART_DIR)/final.def $(PART_SDC) $(FLOW)/common.tcl $(FLOW)/views_final.tcl)

$(PART_FINAL_VIEWS)/hpp_part.lef: $(PART_DIR)/views_final.stamp
	$(call timed,views_final,$(PART_DIR),for corner in $(FINAL_CORNERS); do \
	  $(part_env) FLOW_CORNERS=$$corner VIEWS_DIR=$(PART_FINAL_VIEWS) $(call layout,$(FLOW)/views_final.tcl,$(PART_DIR)/views_final_$$corner.log) || exit 1; done)

cts-part: $(PART_DIR)/cts.odb
route-part: $(PART_DIR)/routed.odb
gds-part: $(PART_DIR)/final.gds
views-final-part: $(PART_FINAL_VIEWS)/hpp_part.lef

# top
# The top is built against the routed partition's views.
top_route_env = $(top_env) PART_LEF=$(PART_FINAL_VIEWS)/hpp_part.lef PART_VIEWS=$(PART_FINAL_VIEWS) \
  CTS_MAX_SKEW=$(CTS_MAX_SKEW) ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  HOLD_MARGIN=$(TOP_HOLD_MARGIN)

$(TOP_DIR)/cts.stamp: FORCE | $(TOP_DIR)/placed.odb $(PART_FINAL_VIEWS)/hpp_part.lef
	$(call stamp,$(TOP_DIR)/placed.odb $(TOP_SDC) $(PART_FINAL_VIEWS)/hpp_part_ss.lib $(FLOW)/common.tcl $(FLOW)/cts.tcl $(FLOW)/cts_trunk.tcl $(FLOW)/cts_balance.tcl $(FLOW)/clock_branches.tcl $(FLOW)/scan_stitch.tcl,$(CTS_MAX_SKEW) $(TOP_HOLD_MARGIN))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(call timed,cts,$(TOP_DIR),$(top_route_env) FLOW_CORNERS='ss ff' $(call layout,$(FLOW)/cts.tcl,$(TOP_DIR)/cts.log))

$(TOP_DIR)/route.stamp: FORCE | $(TOP_DIR)/cts.odb
	$(call stamp,$(TOP_DIR)/cts.odb $(TOP_SDC) $(FLOW)/common.tcl $(FLOW)/route.tcl $(FLOW)/clock_branches.tcl,$(ROUTE_ADJUSTMENT) $(TOP_HOLD_MARGIN))

$(TOP_DIR)/routed.odb: $(TOP_DIR)/route.stamp
	$(call timed,route,$(TOP_DIR),$(top_route_env) FLOW_CORNERS='ss ff' $(call layout,$(FLOW)/route.tcl,$(TOP_DIR)/route.log))

$(TOP_DIR)/eco.stamp: FORCE | $(TOP_DIR)/routed.odb
	$(call stamp,$(TOP_DIR)/routed.odb $(TOP_SDC) $(FLOW)/common.tcl $(FLOW)/eco.tcl $(FLOW)/clock_branches.tcl $(FLOW)/port_reference.tcl,$(ECO_SETUP_MARGIN))

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.stamp
	$(call timed,eco,$(TOP_DIR),$(top_route_env) FLOW_CORNERS='ss ff' $(call layout,$(FLOW)/eco.tcl,$(TOP_DIR)/eco.log))

$(TOP_DIR)/finish.stamp: FORCE | $(TOP_DIR)/eco.odb
	$(call stamp,$(TOP_DIR)/eco.odb $(TOP_SDC) $(FLOW)/common.tcl $(FLOW)/finish.tcl)

$(TOP_DIR)/final.def: $(TOP_DIR)/finish.stamp
	$(call timed,finish,$(TOP_DIR),$(top_route_env) FLOW_CORNERS='$(FINAL_CORNERS)' $(call layout,$(FLOW)/finish.tcl,$(TOP_DIR)/finish.log))

# The clock tree stage stitches the top's chains again, leaf by leaf.
$(TOP_DIR)/reports/scan_chains.txt: $(TOP_DIR)/cts.odb ;
$(TOP_DIR)/reports/route_drc.rpt: $(TOP_DIR)/routed.odb ;
$(TOP_DIR)/reports/eco_drc.rpt: $(TOP_DIR)/eco.odb ;
$(TOP_DIR)/final.odb $(TOP_DIR)/final.v $(foreach corner,$(FINAL_CORNERS),$(TOP_DIR)/parasitics/$(corner).spef): $(TOP_DIR)/final.def ;

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(PART_DIR)/final.gds $(FLOW)/gds_merge.py
	$(call timed,gds,$(TOP_DIR),$(call merge_gds,$(TOP_DIR),hpp_top,$(TECH_LEF) $(CELL_LEFS) $(PART_FINAL_VIEWS)/hpp_part.lef,$(KIT_GDS) $(PART_DIR)/final.gds))

# views of the routed top, one session a corner
TOP_FINAL_VIEWS := $(TOP_DIR)/views_final

$(TOP_DIR)/views_final.stamp: FORCE | $(TOP_DIR)/final.def
	$(call stamp,$(TOP_DIR)/final.def $(TOP_SDC) $(FLOW)/common.tcl $(FLOW)/views_final.tcl)

$(TOP_FINAL_VIEWS)/hpp_top.lef: $(TOP_DIR)/views_final.stamp
	$(call timed,views_final,$(TOP_DIR),for corner in $(FINAL_CORNERS); do \
	  $(top_route_env) FLOW_CORNERS=$$corner VIEWS_DIR=$(TOP_FINAL_VIEWS) $(call layout,$(FLOW)/views_final.tcl,$(TOP_DIR)/views_final_$$corner.log) || exit 1; done)

cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/routed.odb
gds-top: $(TOP_DIR)/final.gds
views-final-top: $(TOP_FINAL_VIEWS)/hpp_top.lef

# picture of the routed top
$(TOP_DIR)/reports/final.png: $(TOP_DIR)/final.def $(FLOW)/picture.tcl
	$(call picture,$(TOP_DIR),final,$(PART_FINAL_VIEWS)/hpp_part.lef)

picture-top: $(TOP_DIR)/reports/final.png

# hand-off views
# Every view that chip integration takes, by level; make fails on any that is missing.
handoff_views = $(1)/final.gds $(2)/$(3).lef \
  $(foreach corner,$(FINAL_CORNERS),$(2)/$(3)_$(corner).lib $(1)/parasitics/$(corner).spef) \
  $(1)/final.v $(4)

handoff: gds-part views-final-part gds-top $(TOP_FINAL_VIEWS)/hpp_top.lef
	@for level in hpp_part hpp_top; do \
	  if [ $$level = hpp_part ]; then files='$(call handoff_views,$(PART_DIR),$(PART_FINAL_VIEWS),hpp_part,$(PART_SDC))'; \
	  else files='$(call handoff_views,$(TOP_DIR),$(TOP_FINAL_VIEWS),hpp_top,$(TOP_SDC))'; fi; \
	  echo "$$level:"; \
	  for file in $$files; do \
	    test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	    echo "  $$file"; \
	  done; \
	done

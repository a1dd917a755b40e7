# Layout flow: synthesis, floorplan, scan, placement and partition views for both levels

.PHONY: synth-part floorplan-part place-part views-part synth-top floorplan-top place-top FORCE

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIB    := $(LIB_DIR)/fakeregfile_128x64.lib

# libraries per corner, RVT then LVT
# SLVT is left out here, so that the limit of 25% SLVT cells is kept by construction.
VTS := R L
corner_libs = $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

export FLOW_PLATFORM := $(PLATFORM_DIR)
export LIBS_SS := $(strip $(call corner_libs,SS))
export LIBS_FF := $(strip $(call corner_libs,FF))
export LIBS_TT := $(strip $(call corner_libs,TT))

# The kit's smallest cells and every flop without a scan twin (DFFHQx4 has Q
# only, the rest are latches, falling-edge or asynchronous-reset cells) stay out.
# Scan and clock-gate cells come only from the scan swap and the RTL's wrappers.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

SDC_DIR ?= constraints

PART_DIR := $(BUILD)/hpp_part
TOP_DIR  := $(BUILD)/hpp_top

# The top's slave clears a few clk_cfg flops asynchronously, so the top may use
# the asynchronous-clear flop, which stays out of scan. The partition keeps it
# out of its list, since allowing it changes the partition's netlist.
$(TOP_DIR)/%: private DONT_USE_CELLS := $(filter-out DFFASR*,$(DONT_USE_CELLS))
FLOW     := $(ROOT)/flow

PART_RTL := $(sort $(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/part/*.sv))
TOP_RTL  := $(sort $(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/top/*.sv)) $(ROOT)/rtl/part/hpp_part.sv
PART_SDC := $(SDC_DIR)/hpp_part.common.sdc $(SDC_DIR)/hpp_part.func.sdc $(SDC_DIR)/hpp_part.shift.sdc
TOP_SDC  := $(SDC_DIR)/hpp_top.common.sdc $(SDC_DIR)/hpp_top.func.sdc $(SDC_DIR)/hpp_top.shift.sdc
PART_VIEWS := $(PART_DIR)/views

FLOW_SETTINGS = $(TOOL_VERSIONS) $(LIBS_SS) $(DONT_USE_CELLS) $(SDC_DIR)

# stage stamps
# A stamp holds the hash of its stage's inputs and is rewritten only when that
# hash changes, so a stage runs again only on a change of content.
define stamp
@mkdir -p $(@D)
@{ echo '$(FLOW_SETTINGS) $(2)'; sha256sum $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# timed stage: $(call timed,NAME,LEVEL_DIR,COMMANDS)
timed = start=$$(date +%s); $(3); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(2)/reports/stage_times.txt; exit $$status

# layout settings of each level: $(call setting,LEVEL,NAME)
PART_SETTINGS := $(FLOW)/hpp_part.mk
TOP_SETTINGS  := $(FLOW)/hpp_top.mk
setting = $(strip $(shell sed -n 's/^$(2)[[:space:]]*=[[:space:]]*//p' $(1)))

# partition
part_env = LEVEL=hpp_part LEVEL_DIR=$(PART_DIR) TOP_ROUTING_LAYER=$(call setting,$(PART_SETTINGS),MAX_ROUTING_LAYER) \
  NETLIST=$(PART_DIR)/synth.v SDC_FUNC=$(SDC_DIR)/hpp_part.func.sdc SDC_SHIFT=$(SDC_DIR)/hpp_part.shift.sdc \
  PLACE_DENSITY=$(call setting,$(PART_SETTINGS),PLACE_DENSITY)

$(PART_DIR)/synth.stamp: FORCE
	$(call stamp,$(PART_RTL) $(PART_SDC) $(ROOT)/tools/synth.tcl)

$(PART_DIR)/synth.v: $(PART_DIR)/synth.stamp
	@mkdir -p $(PART_DIR)/reports
	$(call timed,synth,$(PART_DIR),$(call synthesize,hpp_part,$(PART_DIR),$(PART_RTL),$(SDC_DIR)/hpp_part.func.sdc,,))

$(PART_DIR)/floorplan.stamp: FORCE | $(PART_DIR)/synth.v
	$(call stamp,$(PART_DIR)/synth.v $(PART_SDC) $(PART_SETTINGS) $(FLOW)/common.tcl $(FLOW)/floorplan_part.tcl $(FLOW)/pdn_part.tcl $(FLOW)/scan_swap.tcl)

$(PART_DIR)/floorplan.odb: $(PART_DIR)/floorplan.stamp
	$(call timed,floorplan,$(PART_DIR),$(part_env) FLOW_CORNERS=ss $(call layout,$(FLOW)/floorplan_part.tcl,$(PART_DIR)/floorplan.log))

$(PART_DIR)/place.stamp: FORCE | $(PART_DIR)/floorplan.odb
	$(call stamp,$(PART_DIR)/floorplan.odb $(PART_SDC) $(PART_SETTINGS) $(FLOW)/common.tcl $(FLOW)/place.tcl $(FLOW)/scan_stitch.tcl $(FLOW)/report.tcl $(FLOW)/picture.tcl)

$(PART_DIR)/placed.odb: $(PART_DIR)/place.stamp
	$(call timed,place,$(PART_DIR),$(part_env) FLOW_CORNERS=ss $(call layout,$(FLOW)/place.tcl,$(PART_DIR)/place.log))
	$(part_env) FLOW_CORNERS=ss REPORT_MODE=func $(call layout,$(FLOW)/report.tcl,$(PART_DIR)/report_func.log)
	$(part_env) FLOW_CORNERS=ss REPORT_MODE=shift $(call layout,$(FLOW)/report.tcl,$(PART_DIR)/report_shift.log)
	$(call picture,$(PART_DIR),placed,)

# written by the place stage beside its database
$(PART_DIR)/placed.def $(PART_DIR)/reports/scan_chains.txt: $(PART_DIR)/placed.odb ;

$(PART_VIEWS)/sdc/hpp_part.func.sdc: $(PART_SDC)
	@mkdir -p $(@D)
	for file in hpp_part.common.sdc hpp_part.func.sdc; do grep -v set_driving_cell $(SDC_DIR)/$$file > $(@D)/$$file; done

$(PART_DIR)/views.stamp: FORCE | $(PART_DIR)/placed.odb $(PART_VIEWS)/sdc/hpp_part.func.sdc
	$(call stamp,$(PART_DIR)/placed.odb $(PART_VIEWS)/sdc/hpp_part.func.sdc $(FLOW)/common.tcl $(FLOW)/views_part.tcl)

# One session a corner, so that each view carries its own corner's delays.
$(PART_VIEWS)/hpp_part.lef: $(PART_DIR)/views.stamp
	$(call timed,views,$(PART_DIR),for corner in ss ff tt; do \
	  $(part_env) FLOW_CORNERS=$$corner SDC_VIEWS=$(PART_VIEWS)/sdc/hpp_part.func.sdc \
	  $(call layout,$(FLOW)/views_part.tcl,$(PART_DIR)/views_$$corner.log); done)

synth-part: $(PART_DIR)/synth.v
floorplan-part: $(PART_DIR)/floorplan.odb
place-part: $(PART_DIR)/placed.odb
views-part: $(PART_VIEWS)/hpp_part.lef

# top
top_env = LEVEL=hpp_top LEVEL_DIR=$(TOP_DIR) TOP_ROUTING_LAYER=$(call setting,$(TOP_SETTINGS),MAX_ROUTING_LAYER) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  NETLIST=$(TOP_DIR)/synth.v SDC_FUNC=$(SDC_DIR)/hpp_top.func.sdc SDC_SHIFT=$(SDC_DIR)/hpp_top.shift.sdc \
  PART_LEF=$(PART_VIEWS)/hpp_part.lef PART_VIEWS=$(PART_VIEWS) \
  PLACE_DENSITY=$(call setting,$(TOP_SETTINGS),PLACE_DENSITY) \
  MACRO_PLACE_HALO='$(call setting,$(TOP_SETTINGS),MACRO_PLACE_HALO)'

$(TOP_DIR)/synth.stamp: FORCE | $(PART_VIEWS)/hpp_part.lef
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(ROOT)/tools/synth.tcl $(PART_VIEWS)/hpp_part_ss.lib)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	@mkdir -p $(TOP_DIR)/reports
	$(call timed,synth,$(TOP_DIR),$(call synthesize,hpp_top,$(TOP_DIR),$(TOP_RTL),$(SDC_DIR)/hpp_top.func.sdc,hpp_part,$(MACRO_LIB) $(PART_VIEWS)/hpp_part_ss.lib))

$(TOP_DIR)/floorplan.stamp: FORCE | $(TOP_DIR)/synth.v
	$(call stamp,$(TOP_DIR)/synth.v $(TOP_SDC) $(TOP_SETTINGS) $(PART_VIEWS)/hpp_part.lef $(FLOW)/common.tcl $(FLOW)/floorplan_top.tcl $(FLOW)/pdn_top.tcl $(FLOW)/scan_swap.tcl)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(call timed,floorplan,$(TOP_DIR),$(top_env) FLOW_CORNERS=ss $(call layout,$(FLOW)/floorplan_top.tcl,$(TOP_DIR)/floorplan.log))

$(TOP_DIR)/place.stamp: FORCE | $(TOP_DIR)/floorplan.odb
	$(call stamp,$(TOP_DIR)/floorplan.odb $(TOP_SDC) $(TOP_SETTINGS) $(FLOW)/common.tcl $(FLOW)/place.tcl $(FLOW)/scan_stitch.tcl $(FLOW)/report.tcl $(FLOW)/picture.tcl)

$(TOP_DIR)/placed.odb: $(TOP_DIR)/place.stamp
	$(call timed,place,$(TOP_DIR),$(top_env) FLOW_CORNERS=ss $(call layout,$(FLOW)/place.tcl,$(TOP_DIR)/place.log))
	$(top_env) FLOW_CORNERS=ss REPORT_MODE=func $(call layout,$(FLOW)/report.tcl,$(TOP_DIR)/report_func.log)
	$(top_env) FLOW_CORNERS=ss REPORT_MODE=shift $(call layout,$(FLOW)/report.tcl,$(TOP_DIR)/report_shift.log)
	$(call picture,$(TOP_DIR),placed,$(PART_VIEWS)/hpp_part.lef)

$(TOP_DIR)/placed.def: $(TOP_DIR)/placed.odb ;

synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/placed.odb

# equivalence of each level's last netlist with its RTL
# The check needs a real folder, so the build path is resolved first.
EQUIV_ROOT := $(shell readlink -f $(BUILD))/equiv
EQUIV_PART_DB ?= $(PART_DIR)/placed.odb
EQUIV_TOP_DB  ?= $(TOP_DIR)/placed.odb
EQUIV_PART_NETLIST := $(EQUIV_ROOT)/hpp_part/net/hpp_part.v
EQUIV_TOP_NETLIST  := $(EQUIV_ROOT)/hpp_top/net/hpp_top.v

.PHONY: equiv equiv-part equiv-top

equiv: equiv-part equiv-top

# netlists for the check
# Each is written again only when its database is newer, so a netlist with a
# fault put in by hand is checked as it stands.
$(EQUIV_PART_NETLIST): $(EQUIV_PART_DB) $(FLOW)/equiv_netlist.tcl
	@mkdir -p $(@D)
	$(part_env) FLOW_CORNERS=ss EQUIV_DB=$< EQUIV_NETLIST=$@.new \
	  $(call layout,$(FLOW)/equiv_netlist.tcl,$(EQUIV_ROOT)/hpp_part/netlist.log)
	mv -f $@.new $@

$(EQUIV_TOP_NETLIST): $(EQUIV_TOP_DB) $(FLOW)/equiv_netlist.tcl
	@mkdir -p $(@D)
	$(top_env) FLOW_CORNERS=ss EQUIV_DB=$< EQUIV_NETLIST=$@.new \
	  $(call layout,$(FLOW)/equiv_netlist.tcl,$(EQUIV_ROOT)/hpp_top/netlist.log)
	mv -f $@.new $@

equiv-part: $(EQUIV_PART_NETLIST)
	$(call equivalence,hpp_part,$(EQUIV_ROOT)/hpp_part,$(PART_DIR)/stages,$(PART_RTL),,,clk_trc clk_prof)

# The top's registers pair with the RTL's only from a reset. Both resets low
# stop the divider, so clk_cfg would have no edge and its registers would stay
# unset. test_mode is therefore held high through the reset, which takes
# clk_cfg from clk_prof and resets the clk_cfg domain with the others.
TOP_EQUIV_RESET := test_mode: 1, rst_cfg_n: 0, rst_prof_n: 0, rst_trc0_n: 0, rst_trc1_n: 0, rst_trc2_n: 0, \
  rst_trc3_n: 0, rst_trc4_n: 0, rst_trc5_n: 0, rst_trc6_n: 0, rst_trc7_n: 0

equiv-top: $(EQUIV_TOP_NETLIST)
	$(call equivalence,hpp_top,$(EQUIV_ROOT)/hpp_top,$(TOP_DIR)/stages,$(TOP_RTL),hpp_part,$(MACRO_LIB) $(PART_VIEWS)/hpp_part_ss.lib,clk_prof $(foreach core,0 1 2 3 4 5 6 7,clk_trc$(core)),$(TOP_EQUIV_RESET))

# layout picture, drawn by OpenROAD from the DEF
picture = QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(3)' \
  PICTURE_DEF=$(1)/$(2).def PICTURE_PNG=$(1)/reports/$(2).png \
  openroad -exit -no_splash -threads 2 $(FLOW)/picture.tcl > $(1)/picture.log 2>&1 || { tail -5 $(1)/picture.log; exit 1; }

# Tool commands for synthesis, layout, simulation and equivalence

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

SYNTH_THREADS  ?= 4
LAYOUT_THREADS ?= 4

# synthesis of one level: $(call synthesize,TOP,OUT_DIR,RTL,SDC,BLACKBOXES,BOX_LIBS)
# gatesyn reads the macro and partition views last, since the first Liberty file
# sets the units. Its options other than the libraries live in tools/synth.tcl.
synthesize = mkdir -p $(2)/reports && \
  SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_RTL='$(3)' SYNTH_SDC='$(4)' \
  SYNTH_BLACKBOXES='$(5)' SYNTH_BOX_LIBS='$(6)' SYNTH_THREADS='$(SYNTH_THREADS)' \
  SYNTH_LIBS='$(LIBS_SS)' SYNTH_DONT_USE='$(DONT_USE_CELLS)' \
  SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS)' \
  $(SYNTH_TOOL) $(ROOT)/tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# one layout session: $(call layout,SCRIPT,LOG)
layout = $(LAYOUT_TOOL) -exit -no_splash -threads $(LAYOUT_THREADS) $(1) > $(2) 2>&1 || { grep -E 'ERROR|Error' $(2) | tail -5; exit 1; }

# stage stamps hash the tools' versions too
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) --version 2>&1 | head -1)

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

EQUIV_THREADS ?= 4

# equivalence of a laid-out level with its RTL:
# $(call equivalence,TOP,EQUIV_DIR,STAGES,RTL,BLACKBOXES,BOX_LIBS,CLOCKS,RESET)
# RESET is a job map of reset inputs and the values that hold them, or empty.
# EQUIV_DIR must be a real folder, not reached through a symbolic link, and
# already hold the netlist in net/TOP.v. The reference leaves out scan_out, as
# the netlist does, and the job holds scan_en at 0. Only exit 0 is a proof.
equivalence = rm -rf $(2)/ref $(2)/stages $(2)/result.txt && mkdir -p $(2)/ref && cp -r $(3) $(2)/stages && \
  $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(LIBS_SS) $(6),--lib $(lib)) \
    $(foreach box,$(5),--blackbox $(box)) --remove-port scan_out \
    --findings $(2)/ref/findings.txt -o $(2)/ref/$(1).ref.v $(4) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }; \
  sed -e 's|@TOP@|$(1)|g' \
    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(LIBS_SS) $(6),'$(lib)'))|" \
    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(7))|" -e 's|@THREADS@|$(EQUIV_THREADS)|' \
    $(ROOT)/tools/eqcheck/level.yaml.in > $(2)/$(1).yaml && \
  $(if $(8),printf 'reset: {%s}\nreset_cycles: 16\n' '$(8)' >> $(2)/$(1).yaml &&) \
  cd $(2) && start=$$(date +%s) && \
  { $(EQUIV_TOOL) --config $(1).yaml > $(2)/eqcheck.log 2>&1; status=$$?; } && \
  echo "$(1): eqcheck exit $$status in $$(( $$(date +%s) - start )) s" | tee $(2)/result.txt && \
  tail -5 $(2)/eqcheck.log && exit $$status

empty :=
space := $(empty) $(empty)
comma := ,

# stage stamps hash the tools' versions too
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) --version 2>&1 | head -1)

# Simulator command lines for the testbench

# Verilator, built as sign-off builds it. The C++ is compiled at -O1, which
# builds the design in well under a minute and runs as fast as -O2 here.
SIM_VERILATOR        := verilator --binary --timing --x-initial unique --x-assign unique \
                        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
SIM_VERILATOR_MAKE   := OPT_FAST=-O1 OPT_GLOBAL=-O1
SIM_VERILATOR_RUN    := +verilator+seed+1
SIM_VERILATOR_RANDOM := +verilator+rand+reset+2 +verilator+seed+7

# Poppy, four-state
SIM_FOUR_STATE            := poppy sim --seed 1 --threads 1
SIM_FOUR_STATE_RANDOM     := --two-state=random:7 --two-state-module hpp_top

# one four-state run: $(call sim_four_state,FILE_LIST,TOP)
sim_four_state = $(SIM_FOUR_STATE) -f $(1) --top $(2)

# gate-level scan shift of a whole level, four-state, build on at most four threads
SIM_SCAN := $(SIM_FOUR_STATE) --build-threads 4 --timescale 1ns/1ps

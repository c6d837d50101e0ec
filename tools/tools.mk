GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
SIGNOFF_SDC_DIR ?= /opt/signoff

# A stage runs again when a tool's version changes.
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1) $(shell $(LAYPNR) --version 2>&1 | head -1)

# SYNTHESIS
# The port's outline is frozen, so it is built at high effort, which keeps
# the better of a medium and a high build.
PORT_SYNTH_EFFORT = high
# $(call synthesize,TOP,OUT,SOURCES,SDC,BLACKBOXES,MACRO_LIBS)
define synthesize
mkdir -p $(2)
SYNTH_TOP='$(1)' SYNTH_OUT='$(abspath $(2))' SYNTH_SOURCES='$(abspath $(3))' \
SYNTH_SDC='$(abspath $(4))' SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' SYNTH_BLACKBOXES='$(5)' SYNTH_MACRO_LIBS='$(6)' \
SYNTH_LIBS='$(FCSA_SLOW_STD_LIBS)' SYNTH_LEFS='$(FCSA_TECH_LEF) $(FCSA_CELL_LEFS)' \
SYNTH_DONT_USE='$(FCSA_DONT_USE)' SYNTH_TIE_HIGH='$(FCSA_TIE_HIGH)' SYNTH_TIE_LOW='$(FCSA_TIE_LOW)' \
SYNTH_LEAK_PRICE='$(FCSA_LEAK_PRICE)' SYNTH_EFFORT='$(7)' NUM_CORES='$(NUM_CORES)' \
  $(GATESYN) $(FCSA_ROOT)/tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
grep -E 'FLOW-040|FLOW-044|FLOW-046' $(2)/synth.log || true
endef

# LAYOUT
# The router stands in for OpenROAD under the stock flow's make files.
ORFS_TOOLS = OPENROAD_EXE=$(LAYPNR)

# SIMULATION
# $(call simulate,FILE LIST,BENCH TOP,SEED)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# EQUIVALENCE
# $(call equivalence,DIR,TOP,SOURCES,NETLIST,BLACKBOXES,CLOCKS,CONSTANTS,STAGES,MACRO_LIBS,REMOVED OUTPUTS)
define equivalence
EQ_DIR='$(1)' EQ_TOP='$(2)' EQ_SOURCES='$(abspath $(3))' EQ_NETLIST='$(abspath $(4))' \
EQ_BLACKBOXES='$(5)' EQ_CLOCKS='$(6)' EQ_CONSTANTS='$(7)' EQ_STAGES='$(abspath $(8))' EQ_REMOVED_OUTPUTS='$(10)' \
EQ_LIBS='$(FCSA_SLOW_STD_LIBS) $(9)' EQ_WALL_S='$(EQ_WALL_S)' NUM_CORES='$(NUM_CORES)' \
GATESYN='$(GATESYN)' EQCHECK='$(EQCHECK)' \
  $(FCSA_ROOT)/tools/hooks/equivalence.sh
endef
EQ_WALL_S ?= 1800

# GATE-LEVEL SIMULATION
# Two-state, from a random start, for the scan shift check. The bench runs
# for seconds, so its C++ is compiled without optimization.
# $(call verilate,FILE LIST,BENCH TOP,BUILD DIR) builds BUILD DIR/BENCH TOP
VERILATOR ?= verilator
verilate = $(VERILATOR) --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -j 4 -MAKEFLAGS OPT_FAST=-O0 \
  -f $(1) --top-module $(2) -Mdir $(3) -o $(2)
# $(call verilated_options,SEED)
verilated_options = +verilator+rand+reset+2 +verilator+seed+$(1)

# Four-state, from X, on RTL or on a netlist with the kit's cell models.
# $(call simulate_from_x,FILE LIST,BENCH TOP,SEED)
simulate_from_x = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps -nospecify

# STATIC TIMING
# The router's timer runs the flat timing checks' scripts, several times
# faster than sta on the whole chip.
TIMING_ROUTER = $(LAYPNR) -exit

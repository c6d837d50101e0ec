# TIMING CHECKS

TIMING_DIR ?= $(FCSA_BUILD)/timing
TIMING_TIMEOUT ?= 3600
TIMING_CHECK = python3 checks/timing/judge.py
TIMER ?= $(TIMING_ROUTER)
# sta also runs the scripts, several times slower, but at the top it times
# CLK_LINK_TAP without its source latency and the checks refuse it:
# make check-timing TIMER='sta -no_init -no_splash -exit'

PORT_INSTANCES ?= u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7
TIMING_MACROS = fakeram* fakeregfile*
TIMING_CLOCKS = CLK_LINK* CLK_FAB* CLK_SYS*
# The clock tree walk passes only through these cells.
TIMING_TREE_CELLS = BUF* HB* INV* CKINV* ICG* OR2*

# ROUTED INPUTS
# The kit has one set of RC rules, so the flow's single extraction serves
# both corners. A SPEF per corner goes in the _fast variables.
PORT_NETLIST ?= $(PORT)/final/fcsa_port.v
TOP_NETLIST ?= $(TOP)/final/fcsa_top.v
PORT_SPEF_slow ?= $(PORT)/orfs/results/asap7/fcsa_port/base/6_final.spef
PORT_SPEF_fast ?= $(PORT_SPEF_slow)
TOP_SPEF_slow ?= $(TOP)/orfs/results/asap7/fcsa_top/base/6_final.spef
TOP_SPEF_fast ?= $(TOP_SPEF_slow)

TIMING_LIBS_slow = $(FCSA_SLOW_STD_LIBS) $(FCSA_SRAM_LIBS)
TIMING_LIBS_fast = $(subst _SS_,_FF_,$(FCSA_SLOW_STD_LIBS)) $(FCSA_SRAM_LIBS)

TIMING_SCRIPTS = checks/timing/load.tcl checks/timing/measure.tcl

# SESSIONS
# One timer session for each level, mode and corner. A session that fails
# leaves no 'complete' file, and the check that reads it fails and names why.
# $(call timing_session,DIR,TOP,NETLISTS,SPEF,BLOCK SPEFS,SDC,CLOCK PINS,CORNER,MODE)
define timing_session
rm -rf $(1) && mkdir -p $(1)
TIMING_TOP='$(2)' TIMING_NETLISTS='$(abspath $(3))' TIMING_SPEF='$(abspath $(4))' \
TIMING_BLOCK_SPEFS='$(5)' TIMING_SDC='$(abspath $(6))' TIMING_CLOCK_PORTS='$(7)' \
TIMING_CORNER='$(8)' TIMING_MODE='$(9)' TIMING_LIBS='$(TIMING_LIBS_$(8))' \
TIMING_CLOCK_TREE='$(if $(filter func,$(9)),1,0)' TIMING_MACROS='$(TIMING_MACROS)' \
TIMING_FUNCTIONAL_CLOCKS='$(TIMING_CLOCKS)' TIMING_TREE_CELLS='$(TIMING_TREE_CELLS)' TIMING_OUT='$(abspath $(1))' FCSA_ROOT='$(FCSA_ROOT)' \
  timeout $(TIMING_TIMEOUT) $(TIMER) $(FCSA_ROOT)/checks/timing/measure.tcl > $(1)/session.log 2>&1; \
code=$$?; [ $$code -eq 0 ] || echo "ERROR timing: the timer ended with exit code $$code$$([ $$code -eq 124 ] && echo ', timed out after $(TIMING_TIMEOUT) s')" >> $(1)/session.log
endef

block_spefs = $(foreach instance,$(PORT_INSTANCES),$(instance) $(abspath $(PORT_SPEF_$(1))))

define flat_session_rule
$(TIMING_DIR)/flat-$(1)-$(2)/complete: $(TIMING_SCRIPTS) constraints/fcsa_top.$(1).sdc $(wildcard $(TOP_NETLIST) $(PORT_NETLIST) $(TOP_SPEF_$(2)) $(PORT_SPEF_$(2)))
	@$$(call timing_session,$(TIMING_DIR)/flat-$(1)-$(2),fcsa_top,$(TOP_NETLIST) $(PORT_NETLIST),$(TOP_SPEF_$(2)),$$(call block_spefs,$(2)),constraints/fcsa_top.$(1).sdc,clk_link,$(2),$(1))
endef

define port_session_rule
$(TIMING_DIR)/port-$(1)-$(2)/complete: $(TIMING_SCRIPTS) constraints/fcsa_port.$(1).sdc $(wildcard $(PORT_NETLIST) $(PORT_SPEF_$(2)))
	@$$(call timing_session,$(TIMING_DIR)/port-$(1)-$(2),fcsa_port,$(PORT_NETLIST),$(PORT_SPEF_$(2)),,constraints/fcsa_port.$(1).sdc,clk_link clk_fab clk_sys,$(2),$(1))
endef

$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call flat_session_rule,$(mode),$(corner)))))
$(foreach corner,slow fast,$(eval $(call port_session_rule,func,$(corner))))

FLAT_SESSIONS = $(foreach mode,func shift,$(foreach corner,slow fast,$(TIMING_DIR)/flat-$(mode)-$(corner)))
FLAT_FUNC_SESSIONS = $(TIMING_DIR)/flat-func-slow $(TIMING_DIR)/flat-func-fast
PORT_FUNC_SESSIONS = $(TIMING_DIR)/port-func-slow $(TIMING_DIR)/port-func-fast

# CHECKS
# Limits in ps: slack at least 0, crossings within 100 of arrival
# difference, insertion within 595 (CLK_LINK) and 714 (CLK_FAB, CLK_SYS),
# skew within 80 in a port and 100 across the levels.
.PHONY: check-timing check-timing-flat check-timing-crossings check-timing-crossings-port \
  check-timing-skew check-timing-skew-port check-timing-forwarded check-slvt test-timing-checks

check-timing: check-timing-flat check-timing-crossings check-timing-crossings-port \
  check-timing-skew check-timing-skew-port check-timing-forwarded check-slvt

check-timing-flat: $(addsuffix /complete,$(FLAT_SESSIONS))
	@$(TIMING_CHECK) flat $(FLAT_SESSIONS) --blocks $(PORT_INSTANCES) --limit 0 \
	  --report $(TIMING_DIR)/flat.rpt

check-timing-crossings: $(addsuffix /complete,$(FLAT_FUNC_SESSIONS))
	@$(TIMING_CHECK) crossings $(FLAT_FUNC_SESSIONS) --blocks $(PORT_INSTANCES) --limit 100 \
	  --report $(TIMING_DIR)/crossings.rpt

check-timing-crossings-port: $(addsuffix /complete,$(PORT_FUNC_SESSIONS))
	@$(TIMING_CHECK) crossings $(PORT_FUNC_SESSIONS) --level fcsa_port --limit 100 \
	  --report $(TIMING_DIR)/crossings_port.rpt

check-timing-skew: $(addsuffix /complete,$(FLAT_FUNC_SESSIONS))
	@$(TIMING_CHECK) skew $(FLAT_FUNC_SESSIONS) --blocks $(PORT_INSTANCES) --insertion \
	  --report $(TIMING_DIR)/skew.rpt

check-timing-skew-port: $(addsuffix /complete,$(PORT_FUNC_SESSIONS))
	@$(TIMING_CHECK) skew $(PORT_FUNC_SESSIONS) --level fcsa_port --report $(TIMING_DIR)/skew_port.rpt

# FORWARDED CLOCKS
# emu_clk and ahb_hclk within 30 ps of CLK_SYS's mean arrival at the top's
# registers, from which the emulator and AHB budgets count.
check-timing-forwarded: $(addsuffix /complete,$(FLAT_FUNC_SESSIONS))
	@$(TIMING_CHECK) forwarded $(FLAT_FUNC_SESSIONS) --blocks $(PORT_INSTANCES) --ports emu_clk ahb_hclk \
	  --limit 30 --report $(TIMING_DIR)/forwarded.rpt

# SLVT SHARE
check-slvt:
	@python3 checks/timing/slvt.py --limit $(FCSA_SLVT_MAX_PCT) --out $(TIMING_DIR)/slvt \
	  fcsa_port=$(PORT_NETLIST) fcsa_top=$(TOP_NETLIST)

# CASES
# Each check is seen to fail on a broken input. The cases start from the
# port's slow session.
test-timing-checks: $(addsuffix /complete,$(PORT_FUNC_SESSIONS))
	@TIMING_DIR=$(abspath $(TIMING_DIR))/cases PORT_SESSION=$(abspath $(TIMING_DIR))/port-func-slow \
	  PORT_NETLIST=$(abspath $(PORT_NETLIST)) PORT_SPEF=$(abspath $(PORT_SPEF_slow)) \
	  TIMING_LIBS='$(TIMING_LIBS_slow)' TIMER='$(TIMER)' TIMING_CLOCKS='$(TIMING_CLOCKS)' TIMING_TREE_CELLS='$(TIMING_TREE_CELLS)' \
	  SLVT_LIMIT=$(FCSA_SLVT_MAX_PCT) tests/cases/timing/run.sh

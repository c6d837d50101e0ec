# SCAN SHIFT
# The routed netlists by default. Any of these can be set on the command
# line, for example to the placed netlists in reports/.
SCAN_PORT_NETLIST ?= $(PORT)/final/fcsa_port.v
SCAN_TOP_NETLIST ?= $(TOP)/final/fcsa_top.v
SCAN_PORT_CHAINS ?= $(PORT)/scan
SCAN_TOP_CHAINS ?= $(TOP)/scan
SCAN_PORT_WORK ?= $(PORT)/scan_shift
SCAN_TOP_WORK ?= $(TOP)/scan_shift
SCAN_SHIFT_SEED ?= 1

KIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS = $(sort $(wildcard tb/macros/*.sv))

# $(call scan_shift,LEVEL,WORK,MORE ARGUMENTS)
define scan_shift
mkdir -p $(2)
python3 checks/scan_shift/scan_shift.py --level $(1) --work $(2) $(3) \
  --kit-cells $(KIT_CELL_MODELS) --own-cells checks/scan_shift/cells.sv \
  --bench checks/scan_shift/scan_shift_tb.sv \
  --build '$(call verilate,$(2)/files.f,scan_shift_tb,$(2)/obj)' --binary $(2)/obj/scan_shift_tb \
  --run-options '$(call verilated_options,$(SCAN_SHIFT_SEED))'
endef

.PHONY: scan-shift-port scan-shift-top test-scan-shift
scan-shift-port:
	$(call scan_shift,fcsa_port,$(SCAN_PORT_WORK),--netlist $(SCAN_PORT_NETLIST) \
	  --chains $(SCAN_PORT_CHAINS)/chains.txt --order $(SCAN_PORT_CHAINS)/chains.order)

scan-shift-top:
	$(call scan_shift,fcsa_top,$(SCAN_TOP_WORK),--netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PORT_NETLIST) \
	  --chains $(SCAN_TOP_CHAINS)/chains.txt --order $(SCAN_TOP_CHAINS)/chains.order \
	  --partition fcsa_port:$(SCAN_PORT_CHAINS)/chains.txt:$(SCAN_PORT_CHAINS)/chains.order \
	  $(foreach model,$(SRAM_MODELS),--model $(model)))

# The port's check, seen to fail on a copy of its netlist with broken chains.
test-scan-shift:
	SCAN_SHIFT_CHECK='$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-port' \
	NETLIST=$(SCAN_PORT_NETLIST) CHAINS=$(SCAN_PORT_CHAINS) WORK=$(PORT)/test_scan_shift \
	  tests/cases/scan_shift/run.sh

# FOUR-STATE RESET CHECK
XPROP_WORK ?= $(TOP)/xprop
XPROP_SEED ?= 1
XPROP_TOP_NETLIST ?= $(TOP)/final/fcsa_top.v
XPROP_PORT_NETLIST ?= $(PORT)/final/fcsa_port.v
XPROP_RTL = $(TOP_RTL) $(filter-out $(COMMON_RTL) $(PORT_PACKAGES) $(RTL_PORT_DIR)/fcsa_port.sv,$(PORT_RTL))
XPROP_KIT_FILES = $(sort $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v))
XPROP_FLAVOURS = $(foreach file,$(XPROP_KIT_FILES),$(foreach flavour,L SL,\
  $(XPROP_WORK)/netlist/cells/$(basename $(notdir $(file)))_$(flavour).v))

# A test replaces one RTL file by a changed copy.
XPROP_ORIGINAL ?=
XPROP_COPY ?=
XPROP_SOURCES = $(if $(XPROP_COPY),$(patsubst $(XPROP_ORIGINAL),$(XPROP_COPY),$(XPROP_RTL)),$(XPROP_RTL))

# $(call xprop,LABEL,WORK,SOURCES)
define xprop
mkdir -p $(2)
printf '%s\n' $(abspath $(3)) $(abspath checks/xprop/xprop_tb.sv) > $(2)/files.f
{ $(call simulate_from_x,$(2)/files.f,xprop_tb,$(XPROP_SEED)) > $(2)/sim.log 2>&1; echo $$? > $(2)/exit; } || true
checks/xprop/verdict.sh $(1) $(2)/sim.log $$(cat $(2)/exit)
endef

# The RTL's own clock cells take the kit's models, which are four-state.
.PHONY: xprop-top xprop-top-netlist test-xprop
xprop-top:
	$(call xprop,rtl,$(XPROP_WORK)/rtl,$(XPROP_SOURCES) $(SRAM_MODELS) $(XPROP_KIT_FILES))

# The netlist uses three flavours of every cell, and the kit models only the
# regular one, so the other two are renamed copies of its files.
xprop-top-netlist:
	for file in $(XPROP_TOP_NETLIST) $(XPROP_PORT_NETLIST); do \
	  test -f $$file || { echo "xprop fcsa_top netlist: missing $$file: FAIL"; exit 1; }; \
	done
	mkdir -p $(XPROP_WORK)/netlist/cells
	for file in $(XPROP_KIT_FILES); do for flavour in L SL; do \
	  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(XPROP_WORK)/netlist/cells/$$(basename $$file .v)_$$flavour.v; \
	done; done
	$(call xprop,netlist,$(XPROP_WORK)/netlist,$(XPROP_KIT_FILES) $(XPROP_FLAVOURS) $(KIT_CELL_MODELS)/empty.v \
	  $(SRAM_MODELS) $(XPROP_TOP_NETLIST) $(XPROP_PORT_NETLIST))

# The RTL check, seen to fail on a copy of the RTL in which one control
# register has lost its reset.
test-xprop:
	XPROP_CHECK='$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xprop-top' \
	WORK=$(TOP)/test_xprop tests/cases/xprop/run.sh

# IR DROP SPLIT
# Reads the drop that each level's whole sign-off run measured.
IR_PORT_REPORT ?= $(FCSA_BUILD)/signoff/fcsa_port/report.json
IR_TOP_REPORT ?= $(FCSA_BUILD)/signoff/fcsa_top/report.json

.PHONY: ir-split test-ir-split
ir-split:
	python3 checks/ir_split.py --port $(IR_PORT_REPORT) --top $(IR_TOP_REPORT)

test-ir-split:
	tests/cases/ir_split/run.sh

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
NUM_CORES ?= 8

export FLOW_HOME
export FCSA_ROOT := $(CURDIR)
export FCSA_BUILD := $(abspath $(BUILD))

include flow/cells.mk
include tools/tools.mk

# SOURCES
RTL_COMMON_DIR ?= rtl/common
RTL_PORT_DIR ?= rtl/port
RTL_TOP_DIR ?= rtl/top
PORT_SDC ?= constraints/fcsa_port.flow.sdc
TOP_SDC ?= constraints/fcsa_top.flow.sdc
export FCSA_PORT_SDC = $(abspath $(PORT_SDC))
export FCSA_TOP_SDC = $(abspath $(TOP_SDC))
# The flow constraints source the sign-off ones, so a stage depends on both.
PORT_SDC_FILES = $(PORT_SDC) constraints/fcsa_port.func.sdc
TOP_SDC_FILES = $(TOP_SDC) constraints/fcsa_top.func.sdc

PACKAGES = $(sort $(wildcard $(RTL_COMMON_DIR)/*_pkg.sv))
COMMON_RTL = $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard $(RTL_COMMON_DIR)/*.sv)))
PORT_PACKAGES = $(sort $(wildcard $(RTL_PORT_DIR)/*_pkg.sv))
PORT_RTL = $(COMMON_RTL) $(PORT_PACKAGES) \
  $(filter-out $(PORT_PACKAGES),$(sort $(wildcard $(RTL_PORT_DIR)/*.sv)))
# The top sees the port as a black box with the ports of its RTL.
TOP_PACKAGES = $(sort $(wildcard $(RTL_TOP_DIR)/*_pkg.sv))
TOP_RTL = $(COMMON_RTL) $(TOP_PACKAGES) $(PORT_PACKAGES) \
  $(filter-out $(TOP_PACKAGES),$(sort $(wildcard $(RTL_TOP_DIR)/*.sv))) $(RTL_PORT_DIR)/fcsa_port.sv
NUM_BANKS = $(shell sed -n 's/.*localparam *int *NUM_BANKS *= *\([0-9]*\).*/\1/p' $(RTL_COMMON_DIR)/fcsa_pkg.sv)

PORT = $(FCSA_BUILD)/fcsa_port
TOP = $(FCSA_BUILD)/fcsa_top

STAGE = flow/scripts/stage.sh
CELL_REPORT = python3 flow/scripts/cell_report.py
OPENROAD = openroad

# The stock flow, on one level's configuration.
# $(call orfs,LEVEL,TARGETS,MORE VARIABLES)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FCSA_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FCSA_BUILD)/$(1)/orfs \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FCSA_DONT_USE)' $(ORFS_TOOLS) $(3) $(2)

# A step of our own inside the stock flow's environment.
# $(call orfs_run,LEVEL,SCRIPT,LOG STEM,MORE VARIABLES)
orfs_run = $(call orfs,$(1),run,RUN_SCRIPT=$(FCSA_ROOT)/$(2) RUN_LOG_NAME_STEM=$(3) $(4))

FLOW_COMMON = flow/common.mk flow/cells.mk tools/tools.mk $(STAGE)

.PHONY: all port top ci-flow ci-equivalence equivalence-top early-port early-top counts images
all: port top

# PORT: SYNTHESIS
PORT_SYNTH_INPUTS = $(PORT_RTL) $(PORT_SDC_FILES) tools/synth.tcl $(FLOW_COMMON)

.PHONY: synth-port do-synth-port
synth-port:
	@$(STAGE) synth-port $(PORT)/stamps/synth "$(NUM_CORES) $(TOOL_VERSIONS)" $(PORT_SYNTH_INPUTS) \
	  -- $(MAKE) --no-print-directory do-synth-port

do-synth-port:
	$(call synthesize,fcsa_port,$(PORT)/synth,$(PORT_RTL),$(PORT_SDC),,,$(PORT_SYNTH_EFFORT))
	$(CELL_REPORT) --netlist $(PORT)/synth/synth.v --top fcsa_port \
	  --max-slvt $(FCSA_SLVT_MAX_PCT) --out $(PORT)/synth/cells.txt

# PORT: FLOORPLAN, SCAN SWAP, GRID
PORT_FLOOR_INPUTS = $(PORT)/stamps/synth $(PORT_SDC_FILES) flow/fcsa_port/config.mk \
  flow/scripts/port_floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/port_pdn.tcl \
  flow/scripts/place_report.tcl $(FLOW_COMMON)

.PHONY: floorplan-port do-floorplan-port
floorplan-port: synth-port
	@$(STAGE) floorplan-port $(PORT)/stamps/floorplan "$(NUM_CORES) $(TOOL_VERSIONS)" $(PORT_FLOOR_INPUTS) \
	  -- $(MAKE) --no-print-directory do-floorplan-port

do-floorplan-port:
	rm -rf $(PORT)/orfs
	$(call orfs,fcsa_port,do-yosys do-1_synth do-floorplan)
	$(call orfs_run,fcsa_port,flow/scripts/place_report.tcl,2_report,\
	  FCSA_ODB=2_floorplan.odb FCSA_SDC=2_floorplan.sdc FCSA_STEM=floorplan FCSA_TIMING=0 FCSA_REPORT_DIR=$(PORT)/reports)

# PORT: GLOBAL PLACEMENT (pins are placed in between)
PORT_GLOBAL_PLACE_INPUTS = $(PORT)/stamps/floorplan flow/fcsa_port/config.mk flow/scripts/port_pins.tcl \
  flow/scripts/scan_stitch.tcl flow/scripts/place_report.tcl flow/scripts/place_checks.tcl $(FLOW_COMMON)

.PHONY: global-place-port do-global-place-port
global-place-port: floorplan-port
	@$(STAGE) global-place-port $(PORT)/stamps/global_place "$(NUM_CORES) $(TOOL_VERSIONS)" $(PORT_GLOBAL_PLACE_INPUTS) \
	  -- $(MAKE) --no-print-directory do-global-place-port

do-global-place-port:
	$(call orfs,fcsa_port,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call orfs_run,fcsa_port,flow/scripts/place_report.tcl,3_3_report,\
	  FCSA_ODB=3_3_place_gp.odb FCSA_SDC=2_floorplan.sdc FCSA_STEM=global_place FCSA_REPORT_DIR=$(PORT)/reports)
	$(call orfs_run,fcsa_port,flow/scripts/place_checks.tcl,3_3_checks,\
	  FCSA_ODB=3_3_place_gp.odb FCSA_REPORT_DIR=$(PORT)/reports)

# PORT: DETAILED PLACEMENT
PORT_PLACE_INPUTS = $(PORT)/stamps/global_place flow/fcsa_port/config.mk \
  flow/scripts/place_report.tcl flow/scripts/place_checks.tcl $(FLOW_COMMON)

.PHONY: place-port do-place-port
place-port: global-place-port
	@$(STAGE) place-port $(PORT)/stamps/place "$(NUM_CORES) $(TOOL_VERSIONS)" $(PORT_PLACE_INPUTS) \
	  -- $(MAKE) --no-print-directory do-place-port

do-place-port:
	$(call orfs,fcsa_port,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call orfs_run,fcsa_port,flow/scripts/place_report.tcl,3_report,\
	  FCSA_ODB=3_place.odb FCSA_SDC=3_place.sdc FCSA_STEM=place FCSA_REPORT_DIR=$(PORT)/reports)
	$(call orfs_run,fcsa_port,flow/scripts/place_checks.tcl,3_checks,\
	  FCSA_ODB=3_place.odb FCSA_REPORT_DIR=$(PORT)/reports FCSA_LEGAL=1)

# PORT: ABSTRACT FOR THE TOP
# Each corner's view is written in a session of its own.
.PHONY: abstract-port do-abstract-port
abstract-port: final-port
	@$(STAGE) abstract-port $(PORT)/stamps/abstract "$(NUM_CORES) $(TOOL_VERSIONS)" $(PORT)/stamps/final \
	  $(PORT_SDC_FILES) flow/scripts/port_abstract.tcl flow/scripts/clock_latency.tcl $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory do-abstract-port

do-abstract-port:
	mkdir -p $(PORT)/abstract
	$(call orfs_run,fcsa_port,flow/scripts/port_abstract.tcl,abstract_slow,\
	  CORNERS=slow FCSA_ABSTRACT_DIR=$(PORT)/abstract)
	$(call orfs_run,fcsa_port,flow/scripts/port_abstract.tcl,abstract_fast,\
	  CORNERS=fast FCSA_ABSTRACT_DIR=$(PORT)/abstract)
	$(call orfs_run,fcsa_port,flow/scripts/port_abstract.tcl,abstract_typical,\
	  CORNERS=typical FCSA_ABSTRACT_DIR=$(PORT)/abstract)

# PORT: STATIC IR ESTIMATE
# Not part of the port target, since the estimate rests on a guessed
# activity. It fails above the port's 0.5% share of the drop.
.PHONY: ir-port
ir-port: place-port
	$(call orfs_run,fcsa_port,flow/scripts/port_ir.tcl,ir,FCSA_REPORT_DIR=$(PORT)/reports)

# PORT: CLOCK TREE
PORT_CTS_INPUTS = $(PORT)/stamps/place flow/fcsa_port/config.mk flow/scripts/pre_cts.tcl \
  flow/scripts/port_tree_balance.tcl flow/scripts/clock_latency.tcl \
  flow/scripts/post_cts.tcl $(PORT_SDC_FILES) $(FLOW_COMMON)

.PHONY: cts-port do-cts-port
cts-port: place-port
	@$(STAGE) cts-port $(PORT)/stamps/cts "$(NUM_CORES) $(TOOL_VERSIONS)" $(PORT_CTS_INPUTS) \
	  -- $(MAKE) --no-print-directory do-cts-port

do-cts-port:
	$(call orfs,fcsa_port,do-cts)
	$(call orfs_run,fcsa_port,flow/scripts/place_report.tcl,4_report,\
	  FCSA_ODB=4_cts.odb FCSA_SDC=4_cts.sdc FCSA_STEM=cts FCSA_REPORT_DIR=$(PORT)/reports)

# PORT: ROUTING
PORT_ROUTE_INPUTS = $(PORT)/stamps/cts flow/fcsa_port/config.mk $(FLOW_COMMON)

.PHONY: route-port do-route-port
route-port: cts-port
	@$(STAGE) route-port $(PORT)/stamps/route "$(NUM_CORES) $(TOOL_VERSIONS)" $(PORT_ROUTE_INPUTS) \
	  -- $(MAKE) --no-print-directory do-route-port

do-route-port:
	$(call orfs,fcsa_port,do-5_1_grt)
	$(call orfs_run,fcsa_port,flow/scripts/place_report.tcl,5_1_report,\
	  FCSA_ODB=5_1_grt.odb FCSA_SDC=5_1_grt.sdc FCSA_STEM=global_route FCSA_PARASITICS=global_routing \
	  FCSA_REPORT_DIR=$(PORT)/reports)
	$(call orfs,fcsa_port,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# PORT: FILL, FINAL REPORT AND GDS
PORT_FINAL_INPUTS = $(PORT)/stamps/route flow/fcsa_port/config.mk $(FLOW_COMMON)

.PHONY: final-port do-final-port
final-port: route-port
	@$(STAGE) final-port $(PORT)/stamps/final "$(NUM_CORES) $(TOOL_VERSIONS)" $(PORT_FINAL_INPUTS) \
	  -- $(MAKE) --no-print-directory do-final-port

do-final-port:
	$(call orfs,fcsa_port,do-finish do-gds)
	mkdir -p $(PORT)/final
	cp $(PORT)/orfs/results/asap7/fcsa_port/base/6_final.def $(PORT)/final/fcsa_port.def
	cp $(PORT)/orfs/results/asap7/fcsa_port/base/6_final.v $(PORT)/final/fcsa_port.v
	cp $(PORT)/orfs/results/asap7/fcsa_port/base/6_final.gds $(PORT)/final/fcsa_port.gds
	$(call orfs_run,fcsa_port,flow/scripts/place_report.tcl,6_summary,\
	  FCSA_ODB=6_final.odb FCSA_SDC=6_final.sdc FCSA_STEM=final FCSA_PARASITICS=extracted \
	  FCSA_REPORT_DIR=$(PORT)/reports)

port: place-port image-port check-floorplan-port

# TOP: SYNTHESIS
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC_FILES) tools/synth.tcl $(FLOW_COMMON)

.PHONY: synth-top do-synth-top
synth-top:
	@$(STAGE) synth-top $(TOP)/stamps/synth "$(NUM_CORES) $(TOOL_VERSIONS)" $(TOP_SYNTH_INPUTS) \
	  -- $(MAKE) --no-print-directory do-synth-top

do-synth-top:
	$(call synthesize,fcsa_top,$(TOP)/synth,$(TOP_RTL),$(TOP_SDC),fcsa_port,$(FCSA_SRAM_LIBS))
	$(CELL_REPORT) --netlist $(TOP)/synth/synth.v --top fcsa_top \
	  --max-slvt $(FCSA_SLVT_MAX_PCT) --out $(TOP)/synth/cells.txt

# TOP: FLOORPLAN, MACROS, SCAN SWAP, GRID
TOP_FLOOR_INPUTS = $(TOP)/stamps/synth $(PORT)/stamps/abstract $(TOP_SDC_FILES) flow/fcsa_top/config.mk \
  flow/scripts/top_floorplan.tcl flow/scripts/top_keepout.tcl flow/scripts/top_macros.tcl \
  flow/scripts/scan_swap.tcl flow/scripts/top_pdn.tcl flow/scripts/top_trunks.tcl $(FLOW_COMMON)

.PHONY: floorplan-top do-floorplan-top
floorplan-top: synth-top abstract-port
	@$(STAGE) floorplan-top $(TOP)/stamps/floorplan "$(NUM_CORES) $(NUM_BANKS) $(TOOL_VERSIONS)" $(TOP_FLOOR_INPUTS) \
	  -- $(MAKE) --no-print-directory do-floorplan-top

do-floorplan-top:
	rm -rf $(TOP)/orfs
	$(call orfs,fcsa_top,do-yosys do-1_synth do-floorplan,FCSA_NUM_BANKS=$(NUM_BANKS))
	$(call orfs_run,fcsa_top,flow/scripts/place_report.tcl,2_report,\
	  FCSA_ODB=2_floorplan.odb FCSA_SDC=2_floorplan.sdc FCSA_STEM=floorplan FCSA_TIMING=0 FCSA_REPORT_DIR=$(TOP)/reports)

# TOP: GLOBAL AND DETAILED PLACEMENT
TOP_GLOBAL_PLACE_INPUTS = $(TOP)/stamps/floorplan flow/fcsa_top/config.mk flow/scripts/top_pins.tcl \
  flow/scripts/scan_stitch.tcl flow/scripts/place_report.tcl flow/scripts/place_checks.tcl $(FLOW_COMMON)

.PHONY: global-place-top do-global-place-top
global-place-top: floorplan-top
	@$(STAGE) global-place-top $(TOP)/stamps/global_place "$(NUM_CORES) $(TOOL_VERSIONS)" $(TOP_GLOBAL_PLACE_INPUTS) \
	  -- $(MAKE) --no-print-directory do-global-place-top

do-global-place-top:
	$(call orfs,fcsa_top,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call orfs_run,fcsa_top,flow/scripts/place_report.tcl,3_3_report,\
	  FCSA_ODB=3_3_place_gp.odb FCSA_SDC=2_floorplan.sdc FCSA_STEM=global_place FCSA_REPORT_DIR=$(TOP)/reports)
	$(call orfs_run,fcsa_top,flow/scripts/place_checks.tcl,3_3_checks,\
	  FCSA_ODB=3_3_place_gp.odb FCSA_REPORT_DIR=$(TOP)/reports)

TOP_PLACE_INPUTS = $(TOP)/stamps/global_place flow/fcsa_top/config.mk \
  flow/scripts/place_report.tcl flow/scripts/place_checks.tcl $(FLOW_COMMON)

.PHONY: place-top do-place-top
place-top: global-place-top
	@$(STAGE) place-top $(TOP)/stamps/place "$(NUM_CORES) $(TOOL_VERSIONS)" $(TOP_PLACE_INPUTS) \
	  -- $(MAKE) --no-print-directory do-place-top

do-place-top:
	$(call orfs,fcsa_top,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call orfs_run,fcsa_top,flow/scripts/place_report.tcl,3_report,\
	  FCSA_ODB=3_place.odb FCSA_SDC=3_place.sdc FCSA_STEM=place FCSA_REPORT_DIR=$(TOP)/reports)
	$(call orfs_run,fcsa_top,flow/scripts/place_checks.tcl,3_checks,\
	  FCSA_ODB=3_place.odb FCSA_REPORT_DIR=$(TOP)/reports FCSA_LEGAL=1)

# TOP: CLOCK TREE
TOP_CTS_INPUTS = $(TOP)/stamps/place flow/fcsa_top/config.mk flow/scripts/pre_cts.tcl flow/scripts/top_pre_cts.tcl \
  flow/scripts/post_cts.tcl flow/scripts/top_leaf_latency.tcl flow/scripts/clock_latency.tcl $(TOP_SDC_FILES) $(FLOW_COMMON)

.PHONY: cts-top do-cts-top
cts-top: place-top
	@$(STAGE) cts-top $(TOP)/stamps/cts "$(NUM_CORES) $(TOOL_VERSIONS)" $(TOP_CTS_INPUTS) \
	  -- $(MAKE) --no-print-directory do-cts-top

do-cts-top:
	$(call orfs,fcsa_top,do-cts)
	$(call orfs_run,fcsa_top,flow/scripts/place_report.tcl,4_report,\
	  FCSA_ODB=4_cts.odb FCSA_SDC=4_cts.sdc FCSA_STEM=cts FCSA_REPORT_DIR=$(TOP)/reports)

# TOP: ROUTING
TOP_ROUTE_INPUTS = $(TOP)/stamps/cts flow/fcsa_top/config.mk flow/scripts/hold_eco.tcl flow/scripts/top_route_layers.tcl \
  constraints/fcsa_top.shift.sdc $(FLOW_COMMON)

.PHONY: route-top do-route-top
route-top: cts-top
	@$(STAGE) route-top $(TOP)/stamps/route "$(NUM_CORES) $(TOOL_VERSIONS)" $(TOP_ROUTE_INPUTS) \
	  -- $(MAKE) --no-print-directory do-route-top

do-route-top:
	$(call orfs,fcsa_top,do-5_1_grt)
	$(call orfs_run,fcsa_top,flow/scripts/place_report.tcl,5_1_report,\
	  FCSA_ODB=5_1_grt.odb FCSA_SDC=5_1_grt.sdc FCSA_STEM=global_route FCSA_PARASITICS=global_routing \
	  FCSA_REPORT_DIR=$(TOP)/reports)
	$(call orfs,fcsa_top,do-5_2_route)
	$(call orfs_run,fcsa_top,flow/scripts/hold_eco.tcl,5_2_eco_func,\
	  FCSA_ECO_SDC=$(FCSA_TOP_SDC) FCSA_ECO_MODE=FUNC)
	$(call orfs_run,fcsa_top,flow/scripts/hold_eco.tcl,5_2_eco_shift,\
	  FCSA_ECO_SDC=$(abspath constraints/fcsa_top.shift.sdc) FCSA_ECO_MODE=SHIFT)
	$(call orfs,fcsa_top,do-5_3_fillcell do-5_route do-5_route.sdc)

# TOP: FILL, FINAL REPORT AND GDS
TOP_FINAL_INPUTS = $(TOP)/stamps/route $(PORT)/stamps/final flow/fcsa_top/config.mk \
  flow/scripts/top_final_report.tcl $(FLOW_COMMON)

.PHONY: final-top do-final-top
final-top: route-top final-port
	@$(STAGE) final-top $(TOP)/stamps/final "$(NUM_CORES) $(TOOL_VERSIONS)" $(TOP_FINAL_INPUTS) \
	  -- $(MAKE) --no-print-directory do-final-top

do-final-top:
	$(call orfs,fcsa_top,do-finish do-gds)
	mkdir -p $(TOP)/final
	cp $(TOP)/orfs/results/asap7/fcsa_top/base/6_final.def $(TOP)/final/fcsa_top.def
	cp $(TOP)/orfs/results/asap7/fcsa_top/base/6_final.v $(TOP)/final/fcsa_top.v
	cp $(TOP)/orfs/results/asap7/fcsa_top/base/6_final.gds $(TOP)/final/fcsa_top.gds
	$(call orfs_run,fcsa_top,flow/scripts/place_report.tcl,6_summary,\
	  FCSA_ODB=6_final.odb FCSA_SDC=6_final.sdc FCSA_STEM=final FCSA_PARASITICS=extracted \
	  FCSA_REPORT_DIR=$(TOP)/reports)

# TOP: ABSTRACT
# Each corner's view is written in a session of its own, as for the port.
.PHONY: abstract-top do-abstract-top
abstract-top: final-top abstract-port
	@$(STAGE) abstract-top $(TOP)/stamps/abstract "$(NUM_CORES) $(TOOL_VERSIONS)" $(TOP)/stamps/final \
	  $(PORT)/stamps/abstract $(TOP_SDC) flow/scripts/top_abstract.tcl $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory do-abstract-top

do-abstract-top:
	mkdir -p $(TOP)/abstract
	$(call orfs_run,fcsa_top,flow/scripts/top_abstract.tcl,abstract_slow,\
	  CORNERS=slow FCSA_ABSTRACT_DIR=$(TOP)/abstract)
	$(call orfs_run,fcsa_top,flow/scripts/top_abstract.tcl,abstract_fast,\
	  CORNERS=fast FCSA_ABSTRACT_DIR=$(TOP)/abstract)
	$(call orfs_run,fcsa_top,flow/scripts/top_abstract.tcl,abstract_typical,\
	  CORNERS=typical FCSA_ABSTRACT_DIR=$(TOP)/abstract)

top: place-top image-top check-floorplan-top

# PICTURES
# The router's database is not readable by OpenROAD, so pictures start from
# the DEF.
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/scripts/image.tcl

.PHONY: image-port image-top image-port-final image-top-final
image-port: place-port
	FCSA_DEF=$(PORT)/reports/place.def FCSA_IMAGE=$(PORT)/fcsa_port_placed.png \
	FCSA_LEFS='$(PORT_LEFS)' $(PICTURE)

image-top: place-top
	FCSA_DEF=$(TOP)/reports/place.def FCSA_IMAGE=$(TOP)/fcsa_top_placed.png \
	FCSA_LEFS='$(TOP_LEFS)' $(PICTURE)

image-port-final: final-port
	FCSA_DEF=$(PORT)/final/fcsa_port.def FCSA_IMAGE=$(PORT)/fcsa_port_routed.png \
	FCSA_LEFS='$(PORT_LEFS)' $(PICTURE)

image-top-final: final-top
	FCSA_DEF=$(TOP)/final/fcsa_top.def FCSA_IMAGE=$(TOP)/fcsa_top_routed.png \
	FCSA_LEFS='$(TOP_LEFS)' $(PICTURE)

images: image-port image-top image-port-final image-top-final

# FLOORPLAN AND SCAN TARGETS
# The starting utilization is read from the floorplan, the rest from the
# placed design. The port is checked after global placement, as in CI. The
# top is checked after legalization, since the global placer may leave cells
# overlapping the keep-out's edge.
FLOORPLAN_CHECK = $(OPENROAD) -no_init -no_splash -exit checks/floorplan_check.tcl
PORT_LEFS = $(FCSA_TECH_LEF) $(FCSA_CELL_LEFS)
TOP_LEFS = $(PORT_LEFS) $(FCSA_SRAM_LEFS) $(PORT)/abstract/fcsa_port.lef

# $(call floorplan_check,LEVEL,DIR,LEFS,PLACED STEM)
define floorplan_check
FCSA_LEVEL=$(1) FCSA_PART=start FCSA_DEF=$(2)/reports/floorplan.def FCSA_LEFS='$(3)' \
FCSA_SETTINGS='$(2)/reports/floorplan.settings $(2)/reports/floorplan.sizing' $(FLOORPLAN_CHECK)
FCSA_LEVEL=$(1) FCSA_PART=placed FCSA_DEF=$(2)/reports/$(4).def FCSA_LEFS='$(3)' \
FCSA_SETTINGS='$(2)/reports/$(4).settings $(2)/reports/floorplan.sizing' $(FLOORPLAN_CHECK)
endef

.PHONY: check-floorplan-port check-floorplan-top test-floorplan-check
check-floorplan-port: global-place-port
	$(call floorplan_check,port,$(PORT),$(PORT_LEFS),global_place)

check-floorplan-top: place-top
	$(call floorplan_check,top,$(TOP),$(TOP_LEFS),place)

test-floorplan-check:
	FLOORPLAN_CHECK='$(FLOORPLAN_CHECK)' PORT_LEFS='$(PORT_LEFS)' SRAM_LEFS='$(FCSA_SRAM_LEFS)' \
	  tests/cases/floorplan_check/run.sh

# The place checks, each seen to fail on a copy of a placed level that a
# case breaks.
.PHONY: test-place-checks-port test-place-checks-top
test-place-checks-port: global-place-port
	PLACE_CHECK="$(call orfs_run,fcsa_port,flow/scripts/place_checks.tcl,test_checks,\
	  FCSA_ODB=3_3_place_gp.odb)" SDC=$(FCSA_PORT_SDC) \
	WORK=$(PORT)/test_checks tests/cases/place_checks/run.sh port

test-place-checks-top: place-top
	PLACE_CHECK="$(call orfs_run,fcsa_top,flow/scripts/place_checks.tcl,test_checks,\
	  FCSA_ODB=3_place.odb)" SDC=$(FCSA_TOP_SDC) \
	WORK=$(TOP)/test_checks tests/cases/place_checks/run.sh top

# CELL COUNTS
counts: synth-port synth-top
	$(CELL_REPORT) --total $(PORT)/synth/cells.txt $(TOP)/synth/cells.txt --copies 8

# CELLS BY PURPOSE
# A session holds one database, so each stage is counted in its own. The
# table and the nets with the most repair buffers go to reports/cells.rst.
CELL_STAGES = synthesis=1_synth floorplan=2_floorplan global_placement=3_3_place_gp placement=3_place \
  clock_tree=4_cts global_route=5_1_grt detailed_route=5_2_route final=6_final
CELL_NET_ROWS = 10
cell_labels = $(foreach stage,$(CELL_STAGES),$(firstword $(subst =, ,$(stage))))

# $(call cell_purpose,LEVEL,DIR)
define cell_purpose
rm -rf $(2)/reports/cells $(2)/reports/cells.rst && mkdir -p $(2)/reports/cells
for stage in $(CELL_STAGES); do \
  label=$${stage%%=*}; \
  $(call orfs_run,$(1),flow/scripts/cell_purpose.tcl,cells_$$label,\
    FCSA_ODB=$${stage#*=}.odb FCSA_CELL_OUT=$(2)/reports/cells/$$label.tsv \
    FCSA_NET_OUT=$(2)/reports/cells/$${label}_nets.tsv) > /dev/null || exit 1; \
done
python3 flow/scripts/cell_table.py $(foreach label,$(cell_labels),--stage $(label)=$(2)/reports/cells/$(label).tsv) \
  --nets $(2)/reports/cells/final_nets.tsv --net-rows $(CELL_NET_ROWS) --out $(2)/reports/cells.rst
endef

.PHONY: cells-port cells-top
cells-port: final-port
	$(call cell_purpose,fcsa_port,$(PORT))

cells-top: final-top
	$(call cell_purpose,fcsa_top,$(TOP))

# CI
ci-flow: global-place-port check-floorplan-port test-floorplan-check test-place-checks-port

ci-equivalence: global-place-port
	$(call equivalence,$(PORT)/equivalence,fcsa_port,$(PORT_RTL),$(PORT)/reports/global_place.v,,\
	  clk_link clk_fab clk_sys,scan_en=0,$(PORT)/synth/stages,,scan_out)

# TOP EQUIVALENCE
# The top's synthesized netlist against its RTL, with the ports and SRAMs as
# black boxes, from any power-up and with every input free, scan_mode and
# scan_en too. An x of the RTL is a don't-care, so the netlist may take any
# value there. The RTL reads past the release buffer's 10 beats and 20
# doublewords, which its drain position can pass only before its first flush,
# and the reference also holds x as the default of some priority selections
# in the resequencer and the staging blocks. Where the netlist must match
# every value of these x, the proof ends undecided even from a reset.
TOP_EQ_NETLIST ?= $(TOP)/synth/synth.v
TOP_EQ_DIR ?= $(TOP)/equivalence

equivalence-top: export EQ_X_DONT_CARE = 1
equivalence-top: synth-top
	$(call equivalence,$(TOP_EQ_DIR),fcsa_top,$(TOP_RTL),$(TOP_EQ_NETLIST),fcsa_port,\
	  clk_link scan_clk,,$(TOP)/synth/stages,$(FCSA_SRAM_LIBS),)

# Seen to fail on a copy of the netlist with one gate changed.
.PHONY: test-equivalence-top
test-equivalence-top: synth-top
	EQUIVALENCE_CHECK='$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-top' \
	NETLIST=$(TOP)/synth/synth.v WORK=$(TOP)/test_equivalence tests/cases/equivalence/run.sh

# MUTANT PROOFS
# A mutant of the top's draw that should change no output is applied to a
# copy of the port's RTL from its patch in tests/mutants, synthesized, and
# proved against the unchanged RTL after a reset of all three domains.
MUTANTS = $(FCSA_BUILD)/mutants

mutant-proof-%: export EQ_RESETS = rst_link=1 rst_fab=1 rst_sys=1
mutant-proof-%: export EQ_RESET_CYCLES = 8
mutant-proof-%: tests/mutants/%.patch
	rm -rf $(MUTANTS)/$*
	mkdir -p $(MUTANTS)/$*
	tar -cf - $(PORT_RTL) | tar -xf - -C $(MUTANTS)/$*
	patch -s -d $(MUTANTS)/$* -p1 < $<
	$(call synthesize,fcsa_port,$(MUTANTS)/$*/synth,$(addprefix $(MUTANTS)/$*/,$(PORT_RTL)),$(PORT_SDC),,)
	$(call equivalence,$(MUTANTS)/$*/equivalence,fcsa_port,$(PORT_RTL),$(MUTANTS)/$*/synth/synth.v,,\
	  clk_link clk_fab clk_sys,scan_en=0,$(MUTANTS)/$*/synth/stages,,)

# The port-level proof of mutant 14 ends undecided. The receive front, the
# gearbox feeding the original and the mutated checker, is proved with
# SymbiYosys instead, from a start of zeros and a reset, on the term through
# which the exchange block reads hdr_bb_credit.
FRONT_14 = $(MUTANTS)/14-front

.PHONY: mutant-front-14
mutant-front-14: tests/mutants/14.patch tests/mutants/14.sby tests/mutants/14_pair.sv tests/mutants/14_miter.v
	rm -rf $(FRONT_14)
	mkdir -p $(FRONT_14)
	cp $(RTL_COMMON_DIR)/fcsa_pkg.sv $(RTL_PORT_DIR)/fcsa_port_pkg.sv $(RTL_PORT_DIR)/fcsa_port_rx_gearbox.sv \
	  $(RTL_PORT_DIR)/fcsa_port_checker.sv tests/mutants/14.sby tests/mutants/14_pair.sv tests/mutants/14_miter.v $(FRONT_14)
	patch -s -o $(FRONT_14)/checker_mutant.sv $(RTL_PORT_DIR)/fcsa_port_checker.sv < tests/mutants/14.patch
	sed -i 's/^module fcsa_port_checker$$/module fcsa_port_checker_mutant/' $(FRONT_14)/checker_mutant.sv
	cd $(FRONT_14) && sby -f 14.sby > sby.log 2>&1 || { tail -20 sby.log; exit 1; }
	grep 'DONE (PASS' $(FRONT_14)/sby.log

# EARLY SIGN-OFF
early-port: global-place-port
	signoff run signoff/fcsa_port.toml --early $(PORT)/reports/global_place.def

early-top: synth-top abstract-port
	signoff run signoff/fcsa_top.toml --early $(TOP)/synth/synth.v

.PHONY: model
# PROTOCOL MODELS
# Outside CI: the model checker comes from the distribution's rumur package.
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model

.PHONY: clean-port clean-top
clean-port:
	rm -rf $(PORT)
clean-top:
	rm -rf $(TOP)

# SIGN-OFF
# Every level from the committed files to GDS, then the sign-off command on
# the port and on the top, and the project's own checks. The top's levels
# check reads the port's run in build/signoff.
# After a change that moves the recorded figures: make signoff SIGNOFF_ARGS=--record
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-port signoff-top
signoff-port: final-port
	signoff run signoff/fcsa_port.toml $(SIGNOFF_ARGS)

signoff-top: final-top bump-sites signoff-port
	signoff run signoff/fcsa_top.toml $(SIGNOFF_ARGS)

# BUMP SITES
# The top's supply sources in its sign-off configuration: a microbump array
# of 40 um pitch on the routed top's M9 straps, each bump a pad over 16 um of
# its strap, given as five points (plan, Power). The configuration is
# committed with the sources that this writes into it.
BUMP_PITCH ?= 40
BUMP_PAD ?= 16
.PHONY: bump-sites
bump-sites: final-top
	python3 flow/scripts/bump_sites.py $(TOP)/final/fcsa_top.def --pitch $(BUMP_PITCH) \
	  --pad $(BUMP_PAD) --step 4 --update signoff/fcsa_top.toml

# The project's own checks, for what the sign-off command does not measure.
.PHONY: own-checks
own-checks: check-floorplan-port check-floorplan-top scan-shift-port scan-shift-top \
  xprop-top xprop-top-netlist check-timing ir-split

signoff: signoff-port signoff-top own-checks
include checks/checks.mk
include checks/timing.mk
include flow/handoff.mk
include tests/reason/reason.mk

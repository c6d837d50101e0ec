export DESIGN_NAME = fcsa_port
include $(FCSA_ROOT)/flow/common.mk

export SYNTH_NETLIST_FILES = $(FCSA_BUILD)/fcsa_port/synth/synth.v
export SDC_FILE = $(FCSA_PORT_SDC)

# FLOORPLAN
# The core is sized from the netlist (scan flops counted) to the starting
# utilization, in the port's planned 104 x 70 um proportion.
export FCSA_UTILIZATION = 58
export FCSA_ASPECT = 104 70
export FCSA_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FCSA_ROOT)/flow/scripts/port_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FCSA_SCAN_SWAP)
export PDN_TCL = $(FCSA_ROOT)/flow/scripts/port_pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(FCSA_ROOT)/flow/scripts/port_pins.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# SCAN CHAINS
# Chains 0 to 8 in CLK_FAB, 9 to 12 in CLK_SYS and 13 in CLK_LINK, with
# their pins on the south edge.
export FCSA_SCAN_PLAN = CLK_FAB 9 CLK_SYS 4 CLK_LINK 1
export FCSA_SCAN_EDGE = south
export FCSA_SCAN_FIRST = 0

# PLACEMENT
export PLACE_DENSITY = 0.68

# CLOCK TREE
# Registers on the port's pins must sit within 30 ps of their clock's mean
# arrival, so the tree is held to that skew.
export CTS_ARGS = -max_skew 30 -repair_clock_nets -buf_list $(FCSA_CLOCK_BUFFERS)

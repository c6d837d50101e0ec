export DESIGN_NAME = fcsa_port
include $(FCSA_ROOT)/flow/common.mk

export SYNTH_NETLIST_FILES = $(FCSA_BUILD)/fcsa_port/synth/synth.v
export SDC_FILE = $(FCSA_PORT_SDC)

# FLOORPLAN
# The core was sized from the netlist (scan flops counted) to 58% starting
# utilization, in the port's planned 104 x 70 um proportion, and the die is
# frozen at 146.61 x 99.63 um since the RTL freeze. The core keeps two rows
# and ten sites to the die edge, half the first margin, which holds the
# repaired port's 8,425 um2 of cells at 58.7%.
export FCSA_UTILIZATION = 58
export FCSA_ASPECT = 104 70
export FCSA_CORE_SIZE = 145.530 98.550
export FCSA_CORE_MARGIN = 0.54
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
# The CLK_LINK and CLK_SYS trees are padded at their roots to the CLK_FAB
# tree's mean register arrival, so that all three clocks reach the
# registers together.
export FCSA_POST_TREE_TCL = $(FCSA_ROOT)/flow/scripts/port_tree_balance.tcl
export FCSA_TREE_REFERENCE = clk_fab
export FCSA_TREE_PADDED = clk_link clk_sys
# A BUFx4 pad took release 1.5's CLK_LINK tree 7.5 ps past the aim, and its
# latest register then set the flat insertion at 596.0 ps against 595; a
# BUFx2 pad is about 19 ps a step.
export FCSA_TREE_PAD_CELL = BUFx2_ASAP7_75t_L
# A BUFx4 at the pin took 36 to 45 ps to drive the wire to the tree's root.
export FCSA_TREE_ENTRY_CELL = BUFx12f_ASAP7_75t_L
export FCSA_TREE_PAD_TOLERANCE = 10
# How much later than routed the estimate reads the CLK_FAB tree, against
# the others (ps).
export FCSA_TREE_PAD_OFFSET = 0

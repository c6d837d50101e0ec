export DESIGN_NAME = fcsa_top
include $(FCSA_ROOT)/flow/common.mk

export SYNTH_NETLIST_FILES = $(FCSA_BUILD)/fcsa_top/synth/synth.v
export SDC_FILE = $(FCSA_TOP_SDC)

# MACROS
# The ports are placed on an abstract of the placed port.
FCSA_PORT_VIEWS = $(FCSA_BUILD)/fcsa_port/abstract
export ADDITIONAL_LEFS = $(FCSA_SRAM_LEFS) $(FCSA_PORT_VIEWS)/fcsa_port.lef
export ADDITIONAL_LIBS = $(FCSA_SRAM_LIBS) $(FCSA_PORT_VIEWS)/fcsa_port_slow.lib
export FCSA_SLOW_MACRO_LIBS = $(FCSA_SRAM_LIBS) $(FCSA_PORT_VIEWS)/fcsa_port_slow.lib
export FCSA_FAST_MACRO_LIBS = $(FCSA_SRAM_LIBS) $(FCSA_PORT_VIEWS)/fcsa_port_fast.lib
export FCSA_TYPICAL_MACRO_LIBS = $(FCSA_SRAM_LIBS) $(FCSA_PORT_VIEWS)/fcsa_port_typical.lib

# FLOORPLAN
# The die is sized from ports, SRAMs and the top's own cells to the starting
# utilization over the core less the keep-out, as a 3:2 rectangle, and grows
# where the port columns, the bank rows or the staging column need more.
export FCSA_UTILIZATION = 54
export FCSA_UTILIZATION_TOLERANCE = 1.5
export FCSA_ASPECT = 3 2
# Frozen since the RTL freeze, when the port columns set it.
export FCSA_DIE_WIDTH = 630.396
export FCSA_CORE_MARGIN = 1.08
export FCSA_KEEPOUT_SIZE = 40 40
export FCSA_PORT_COLUMN_X = 4
export FCSA_PORT_CHANNEL = 12
# The port rows stand 5 um from the die edge, which leaves rows outside the
# ports' halo for the buffers of the PCS and scan pins. At 2 um those
# buffers went to the nearest channel, up to 65 um from their pins.
export FCSA_PORT_EDGE_GAP = 5
export FCSA_BUS_BAND = 27
export FCSA_BANK_X = 118
export FCSA_BANK_CHANNEL = 8
export FCSA_BANK_ROW_GAP = 24
export FCSA_STAGING_X = 328 400
export FCSA_EAST_BAND = 40
export FCSA_SCAN_EXCLUDE = u_clocking.*
export FCSA_KEEP_CELLS = u_clocking.u_*_buf u_clocking.u_tap*.u_gate_*.u_cell u_clocking.u_tap*.u_mux_*.u_or \
  u_clocking.u_tap*.u_mux_*.u_gate_*
export PRE_FLOORPLAN_TCL = $(FCSA_ROOT)/flow/scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FCSA_ROOT)/flow/scripts/top_keepout.tcl
export MACRO_PLACEMENT_TCL = $(FCSA_ROOT)/flow/scripts/top_macros.tcl
export PDN_TCL = $(FCSA_ROOT)/flow/scripts/top_pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(FCSA_ROOT)/flow/scripts/top_pins.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# SCAN CHAINS
# The top's own chains 112 to 126 in CLK_FAB and 127 in CLK_SYS, with their
# pins on the east edge.
export FCSA_SCAN_PLAN = CLK_FAB 15 CLK_SYS 1
export FCSA_SCAN_EDGE = east
export FCSA_SCAN_FIRST = 112

# PLACEMENT
export PLACE_DENSITY = 0.62

# CLOCK TRUNKS
# Repeaters stand at most 160 um apart on the trunk, which takes five buffers
# from the entry to a column tap. A tap generator's fence holds its 50 cells
# at about a quarter of its area.
export POST_PDN_TCL = $(FCSA_ROOT)/flow/scripts/top_trunks.tcl
export FCSA_TRUNK_CELL = BUFx24_ASAP7_75t_L
export FCSA_TRUNK_SPACING = 160
export FCSA_TAP_FENCE = 8 6
export FCSA_TAP_CELLS = ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_L OR2x2_ASAP7_75t_R OR2x6_ASAP7_75t_L
export PRE_GLOBAL_ROUTE_TCL = $(FCSA_ROOT)/flow/scripts/top_route_layers.tcl

# CLOCK TREE
# Column taps reach their ports through one branch buffer a clock
# (top_pre_cts.tcl); the tree builder works only below the centre tap.
export CTS_ARGS = -max_skew 30 -repair_clock_nets -buf_list $(FCSA_CLOCK_BUFFERS)
export PRE_CTS_TCL = $(FCSA_ROOT)/flow/scripts/top_pre_cts.tcl
# With one cell for all three, CLK_FAB reached the ports' pins 16 ps after
# the others by the router's estimate.
export FCSA_BRANCH_CELLS = link BUFx16f_ASAP7_75t_L fab BUFx24_ASAP7_75t_L sys BUFx16f_ASAP7_75t_L

# The centre tap's trees and the column taps' reset pipelines are padded to
# the latency of the ports' registers: a port's clock pin plus the port's own
# mean register arrival at the slow corner, from its abstract. The
# forwarded clocks' buffers move to the CLK_SYS tree net that brings their
# pins nearest the mean arrival of the top's CLK_SYS registers.
export FCSA_POST_TREE_TCL = $(FCSA_ROOT)/flow/scripts/top_leaf_latency.tcl
export FCSA_PORT_LATENCY_FILE = $(FCSA_PORT_VIEWS)/fcsa_port_slow.latency
export FCSA_LEAF_DELAY_CELL = BUFx4_ASAP7_75t_L
# Each centre tap tree aims this much later than the ports' registers by the
# estimate (ps). Routed, the ports' registers came 24 ps, the CLK_FAB tree
# 16 ps and the CLK_SYS tree 5 ps later than estimated with the extraction
# rules read (run clock-one-latency).
export FCSA_LEAF_ESTIMATE_OFFSET = link 19 fab 9 sys 19
export FCSA_FORWARDED_CLOCKS = u_clocking.u_emu_clk_buf emu_clk u_clocking.u_ahb_hclk_buf ahb_hclk
# The reset pipelines' chains stop short of these late arrivals (ps, slow
# corner, the router's estimate after the tree), which read some 17 to 24 ps
# above the routed ones. Chains padded to the ports' registers alone reached
# 598.1 ps once routed, against the CLK_LINK insertion limit of 595 ps (run
# top-pcs-and-stacks).
export FCSA_LINK_INSERTION_CAP = 595
export FCSA_DIVIDED_INSERTION_CAP = 690
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(FCSA_BUILD)/fcsa_port/final/fcsa_port.gds
export PRE_FINAL_REPORT_TCL = $(FCSA_ROOT)/flow/scripts/top_final_report.tcl

# HOLD ROUNDS ON THE ROUTED TOP
# Margins in ps for the round in each mode. With none in shift, the round
# left 0.0 ps by the router's timer and sign-off found -5.6 ps at FF on the
# emulator inputs, whose shift budgets count from the mean SCAN_CLK arrival
# while their registers sit on the later CLK_SYS tree (run
# top-hold-and-insertion).
export FCSA_ECO_HOLD_MARGIN_FUNC = 10
export FCSA_ECO_HOLD_MARGIN_SHIFT = 10
# The PCS ready inputs reach the ports through the input buffer and the func
# round's hold buffers. Their func setup leaves about 16 ps beyond those, a
# buffer of the shift round takes 31, and their shift hold is met without it,
# so the shift round leaves these paths alone.
export FCSA_ECO_KEEP_SHIFT = u_port*/pcs_tx_ready

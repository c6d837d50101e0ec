# The flow copies this file into its results folder, so the sign-off file is
# found from the checkout's root when the make files give it.
if {[info exists ::env(FCSA_ROOT)]} {
  source [file join $::env(FCSA_ROOT) constraints fcsa_top.func.sdc]
} else {
  source [file join [file dirname [info script]] fcsa_top.func.sdc]
}

# LINK GATES
# With their enables tied high, OpenSTA passes no rising edge through the link
# gates, so the gated CLK_LINK would start at the gate output with none of the
# trunk's latency. A don't-care on the enables restores the gate's plain arc
# for the layout steps. Sign-off leaves it out, because it also leaves each
# tied enable's own check unconstrained.
set_logic_dc [get_pins u_clocking.u_tap*.u_gate_link.u_cell/ENA]

# MUX SCAN GATES
# In func, scan_mode = 0 shuts the SCAN_CLK gate of every clock mux. The
# router's timer follows that constant through the mux logic, but synthesis
# does not, so it saw SCAN_CLK on every functional register and at emu_clk
# and ahb_hclk, timed CLK_SYS paths into SCAN_CLK at coinciding edges and
# relaxed its clock. The scan gates' clock arcs are disabled, which leaves
# the router where the constant leaves it.
set_disable_timing -from CLK -to GCLK [get_cells u_clocking.u_tap*.u_mux_*.u_gate_scan]

# FORWARDED CLOCKS BEFORE THE TREE
# emu_clk and ahb_hclk get their clocks only once the tree is built, and
# until then they are outputs without any check. The flow bounds each as a
# pin of its own interface, from CLK_SYS with the emulator's and the AHB
# output budget, so that its buffer and its route to the east edge are
# repaired like the data beside it. A generated clock on the pin does not
# serve here, since the pin then stays an endpoint without a check.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_output_delay -clock CLK_SYS -max 1780 [get_ports emu_clk]
  set_output_delay -clock CLK_SYS -min 0 [get_ports emu_clk]
  set_output_delay -clock CLK_SYS -max 1960 [get_ports ahb_hclk]
  set_output_delay -clock CLK_SYS -min 0 [get_ports ahb_hclk]
}

# SCAN ENABLE
# Left free in the layout steps, so that repair also sees the shift paths
# through the scan inputs. Sign-off times it only in shift, where SCAN_CLK
# leaves it 5.7 ns. The flow times it on CLK_LINK_TAP from the clock edge
# and bounds it at two CLK_LINK periods. Half a period, as in the port, left
# under 150 ps to cross the die to the ports, whose own trees take about
# 270 ps, and timing-driven placement strung buffers in series to chase that
# (run top-gp-half-period-scan-en). One period was missed by 36 to 290 ps
# from one placement to the next (runs top-max-fanout, top-fanout-final).
# Hold stays timed on the clocks.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock CLK_LINK_TAP 0 [get_ports scan_en]
set_max_delay 1777.8 -from [get_ports scan_en]

# FANOUT
# Repair builds a tree for scan_en, resets and wide enables only as slew and
# load ask, which left up to 63 loads a net at the top. A limit of 32 gives
# every such net a proper tree. At the top it brought the scan_en paths from
# 199 ps short of their one-period target to 36 ps, for 1% more cells (run
# top-max-fanout).
set_max_fanout 32 [current_design]

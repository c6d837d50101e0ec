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

# SCAN ENABLE
# Left free in the layout steps, so that repair also sees the shift paths
# through the scan inputs. It is timed on CLK_LINK with half a period, so
# that its buffer tree reaches every scan flop within one CLK_LINK cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock CLK_LINK_TAP 444.4 [get_ports scan_en]

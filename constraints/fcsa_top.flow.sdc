source [file join [file dirname [info script]] fcsa_top.func.sdc]

# LINK GATES
# With their enables tied high, OpenSTA passes no rising edge through the link
# gates, so the gated CLK_LINK would start at the gate output with none of the
# trunk's latency. A don't-care on the enables restores the gate's plain arc
# for the layout steps. Sign-off leaves it out, because it also leaves each
# tied enable's own check unconstrained.
set_logic_dc [get_pins u_clocking.u_tap*.u_gate_link.u_cell/ENA]

# SCAN ENABLE
# Left free in the layout steps, so that repair also sees the shift paths
# through the scan inputs.
unset_case_analysis [get_ports scan_en]

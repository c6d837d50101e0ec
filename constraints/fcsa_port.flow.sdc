# The flow copies this file into its results folder, so the sign-off file is
# found from the checkout's root when the make files give it.
if {[info exists ::env(FCSA_ROOT)]} {
  source [file join $::env(FCSA_ROOT) constraints fcsa_port.func.sdc]
} else {
  source [file join [file dirname [info script]] fcsa_port.func.sdc]
}

# SCAN ENABLE
# Left free in the layout steps, so that repair also sees the shift paths
# through the scan inputs. It is timed on CLK_LINK with half a period, so
# that its buffer tree reaches every scan flop within one CLK_LINK cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock CLK_LINK 444.4 [get_ports scan_en]

# FANOUT
# Repair builds a tree for scan_en, resets and wide enables only as slew and
# load ask, which left up to 63 loads a net at the top. A limit of 32 gives
# every such net a proper tree. At the top it brought the scan_en paths from
# 199 ps short of their one-period target to 36 ps, for 1% more cells (run
# top-max-fanout).
set_max_fanout 32 [current_design]

# PCS INPUTS AT THE TOP
# At the top the PCS inputs pass a pin buffer, and the registers from which
# their budget counts and the port's clock pin lie on separate branches of
# the clock trunks, whose 5% derates apply to each branch alone. The top's
# sign-off found pcs_tx_ready 68 ps worse than the port's own run did, and
# 15 ps short (run both-levels-routed). The top also needs a hold buffer on
# these inputs for its shift mode, some 30 ps more. The layout steps time
# the PCS inputs with 140 ps more input delay than sign-off does (run
# top-pcs-and-stacks).
set_input_delay {*}$link -max [expr { 355.6 + 140.0 }] $pcs_inputs

# CROSSINGS INSIDE A PORT AT THE TOP
# The port's clock pins are reached through separate top branches, so the
# arrival difference between two clocks at one port's pins is not the one
# that the port's own run assumes. In flat timing of the whole top a
# CLK_SYS to CLK_FAB transfer inside port 1 (transmit FIFO slots to its
# head) missed hold by 2.1 ps at the fast corner, where the port alone had
# 10.5 ps (run top-pcs-and-stacks). Repair after the tree therefore sees
# 15 ps more hold uncertainty between the port's clocks than sign-off uses.
# The tree builder must not see it: it then built the CLK_LINK tree 45 ps
# later to spare the transfers into it their hold buffers, which took the
# ports' registers past the insertion limit at the top.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach from {CLK_LINK CLK_FAB CLK_SYS} {
    foreach to {CLK_LINK CLK_FAB CLK_SYS} {
      if { $from != $to } {
        set_clock_uncertainty -hold [expr { 8 + 15 }] -from [get_clocks $from] -to [get_clocks $to]
      }
    }
  }
}

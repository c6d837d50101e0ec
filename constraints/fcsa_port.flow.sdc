source [file join [file dirname [info script]] fcsa_port.func.sdc]

# SCAN ENABLE
# Left free in the layout steps, so that repair also sees the shift paths
# through the scan inputs.
unset_case_analysis [get_ports scan_en]

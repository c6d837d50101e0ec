# CLOCK WIRES
# The platform prices clock wires at the lower layers' resistance. The tree is
# routed on M4 and M5, so it is estimated on M5. With the extraction rules
# read, the estimates from here on foretell the extraction of the routed
# wires. Without them the estimate after the tree read the ports' registers
# 29 ps and the top's CLK_SYS registers 45 ps later than routed, which left
# the trees that are padded to each other up to 30 ps apart.
set_wire_rc -clock -layer M5
set_extraction_rules_file $::env(RCX_RULES)

# LEAF FANOUT
# The constraints cap every net at 32 loads for the scan enable and reset
# trees. Clock leaves may take 64, which saves a level of the tree.
set_max_fanout 64 [current_design]

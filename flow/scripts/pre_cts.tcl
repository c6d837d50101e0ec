# CLOCK WIRES
# The platform prices clock wires at the lower layers' resistance. The tree is
# routed on M4 and M5, so it is estimated on M5.
set_wire_rc -clock -layer M5

# LEAF FANOUT
# The constraints cap every net at 32 loads for the scan enable and reset
# trees. Clock leaves may take 64, which saves a level of the tree.
set_max_fanout 64 [current_design]

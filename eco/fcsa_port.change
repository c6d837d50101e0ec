# LINK LOSS WITH FRAMES PAST CREDIT
# The port takes ready slots in OFFLINE until link_up falls.
u_link_ctrl.take_toggle
u_link_ctrl.wait_low

# LOGIN BELOW THE FRAMES OUTSTANDING
# The credit moves with the limit, and frames beyond a lowered limit are debt
# that the next R_RDYs pay off. The debt registers are new.
u_framer.credit[*]
u_framer.debt[*] beside u_framer.credit[*]

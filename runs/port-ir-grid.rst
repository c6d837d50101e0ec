Port grid and static IR estimate
================================

The port's grid was compared with the plan in the floorplan check on the
placed DEF, and its static drop was estimated on the placed port with
``make ir-port`` (``flow/scripts/port_ir.tcl``).

Grid against the plan
---------------------

The placed port has supply wires (straps and rails, not pieces of via
stacks) on M1, M2, M4 and M5 and no others, and its supply pins are its M5
straps. The floorplan check now holds that list of layers (M1, M2, M5, M8 and
M9 at the top) and fails on a copy of the good case without M4 straps. The
M4 straps are 0.024 um wide, the layer's minimum width, one pair every 20
rows, halfway between two rails. M5 straps are 0.12 um wide, every 10.8 um
before this run and every 5.4 um after it.

Estimate
--------

No workload dump exists yet, so every net toggles 0.2 times a CLK_LINK cycle,
twice the default activity, and clocks carry no tree. The slow corner gave
14.8 mW for a port (10.9 internal, 3.7 switching, 0.2 leakage). Sources sit
on every M5 strap, 1.6 um long, at the pitch of the top's M8 straps, which
is where the top feeds the port.

=========================== ========== ========== ===========
feed pitch along M5         worst drop of 0.63 V  port share
=========================== ========== ========== ===========
20 um (top grid as it was)  15.8 mV    2.51%      0.5%
10 um                       2.77 mV    0.44%      0.5%
5 um                        1.97 mV    0.31%      0.5%
=========================== ========== ========== ===========

The worst cells at 20 um sat in the CLK_LINK logic near the north edge, about
18 um from the nearest feed. The average drop was 3.9 mV, over the share on
its own. Most of the drop ran along the M5 straps between feeds, so we halved
the pitch of the top's M8 straps to 10 um (``FCSA_M8_PITCH`` in
``flow/common.mk``), which the port estimate reads too. M8 carries no
signals at the top.

The port placed later, with the fanout limit and newer RTL, came to 0.534%
at the 10 um feed, just over the share. The rest of the drop lies in the
rails between M5 straps, so we also halved the pitch of the port's M5 straps
to 5.4 um, which took the estimate to 0.227% (1.43 mV) on the same port in a
scratch build. The straps now take 4.4% of the M5 tracks instead of 2.2%.

=================================== ========== ==========
port grid, feed pitch               worst drop of 0.63 V
=================================== ========== ==========
M5 every 10.8 um, feed every 10 um  3.36 mV    0.534%
M5 every 5.4 um, feed every 10 um   1.43 mV    0.227%
=================================== ========== ==========

The port has not been routed with the denser M5 straps.

Not checked
-----------

The activity is a guess, and the placed port has no clock tree, so the
figures will move with the workload run and after the tree. The M8 crossings
were modelled at a fixed pitch from each strap's end, not at the places that
the top's floorplan gives each port. The top's own drop and sign-off's ``ir``
item were not run.

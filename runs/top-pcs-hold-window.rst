Top PCS hold window
===================

With the port rows off the die edge (commit 68e1c2a), each PCS input runs
from its pin through one input buffer to its port, and the routed top
(commit 3f9d9d9) met setup on every clock but missed hold at the fast corner
on the ports' ``pcs_tx_ready`` inputs, by up to 23.5 ps in the flow's own
final report. A hold round on the routed database (``hold_eco.tcl``) added
564 buffers elsewhere and none on these pins:

.. code-block:: none

   Hold ECO: worst hold before -11.4 ps
       final |  133 | 564 | 0 | +0.0% | -11.448 | -59.630 | u_port2/pcs_tx_ready
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The path of ``pcs2_tx_ready`` shows why, at both corners:

=============================================== =========== ===========
ps                                              fast, hold  slow, setup
=============================================== =========== ===========
reference register (a reset pipeline flop)      312.7       586.3
port clock pin                                  281.9       389.7
data at the port pin                            322.8       963.4
port's hold or setup time from its view         44.4        265.9
slack                                           -11.5       +22.6
=============================================== =========== ===========

The reference register sits behind the port pin by about as much as the
port's own registers do, as the tree builder balanced it. What is lost is
the spread of the clock path between reference and capture (5% each way,
with no reconvergence credit for an input's reference clock) on top of the
port's own hold time. Any delay that mends 11.5 ps of hold at the fast corner
costs about twice that at the slow one, more than the 22.6 ps of setup.

The fix moves the hold margin into the port: its PCS inputs take a minimum
input delay of -40 ps, so the port's own hold repair adds the delay behind
its pins, where the port's 506 ps of inside budget has room. The figures of
the rebuilt levels are in the runs table.

Port with stitched scan chains
==============================

The port's twelve chains stitched by location after the first global
placement (``flow/scripts/scan_stitch.tcl``), followed by the rest of
placement and the CI path (``make ci-flow ci-equivalence early-port``).

Chains
------

Each chain takes the registers of one clock from a stripe along the south
edge, where its pins are, and runs north and back in an even number of
columns about sqrt(3 / density) wide, so both ends come back to the edge.

====== ======== ============ ============= =============
chains clock    registers    length        wire at
                                           placement
====== ======== ============ ============= =============
0-6    CLK_FAB  6,520        931 or 932    12.9 mm
7-10   CLK_SYS  3,333        833 or 834    5.2 mm
11     CLK_LINK 725          725           1.1 mm
====== ======== ============ ============= =============

That is 10,578 registers and 19.2 mm of chain wire, 1.8 um a step on
average. The chain list for the shift simulation is
``build/fcsa_port/scan/chains.txt`` (clock, length, whether the chain
inverts, first and last flop) with the full order in ``chains.order``.

``scan_en`` reaches the 10,578 SE pins through 675 nets in 9 levels, at most
53 loads a net.

Results
-------

=============== ================= =================
clock           WNS global place  WNS detailed place
=============== ================= =================
CLK_LINK        104.2             105.6
CLK_FAB         52.8              66.0
CLK_SYS         37.5              38.2
=============== ================= =================

No setup endpoint fails, hold at the fast corner is +0.6 ps before the tree,
overflow 0.0997, 44,480 cells and 7,280 um2 of standard cells (61.0%). The
place checks trace all twelve chains and pass. The equivalence check proved
the placed netlist equal to the RTL with ``scan_en`` at 0 and ``scan_out``
taken off both sides. The early sign-off run gave SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passed, as before.

The RTL of the port changed under these runs (it was resynthesized four
times), so the figures are not a like-for-like comparison with the run before
the chains. Hold fell from +12.1 ps to about +0.6 ps, since each QN to SI
step is a short path in the flow's timing, where scan_en is free.

Checks seen to fail
-------------------

The place check cases ``chain-two-clocks`` (one flop of chain 0 moved to
clk_link), ``chain-too-long`` (chains 0 and 1 joined, 1,863 flops) and
``flat-scan-enable`` (every SE pin on the scan_en port's net) each fail the
place checks with the expected message.

Not checked
-----------

No shift simulation has used the chain list yet. The chains of the placed
port are not yet timed in shift mode, and hold is repaired only after the
tree.

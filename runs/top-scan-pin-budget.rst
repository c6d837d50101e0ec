Top scan pin budget
===================

The first routed top (commit 793fbe0, before the change) missed setup at
global routing on paths from the south ports' ``scan_in`` pins into the
ports, in ``func``:

.. code-block:: none

   Startpoint: scan_in[73] (input port clocked by CLK_LINK_TAP)
   Endpoint: u_port6 (rising edge-triggered flip-flop clocked by CLK_FAB)
    355.60 1806.36 v input external delay
    ...     2002.74 v u_port6/scan_in[1] (fcsa_port)
   -155.92 1988.08   library setup time
            -14.66   slack (VIOLATED)

The constraints gave the scan pins the PCS pins' budget, 40% of CLK_LINK
outside the block. A south port is mirrored, so its scan pins face the
middle of the die while the top's pins are on the south edge: the wire runs
over the whole port, and the port's own scan input takes 156 ps of setup in
its timing view. In ``func`` the chains carry nothing (``scan_en`` is 0), so
the budget only has to keep the pins timed. It is now 10% of CLK_LINK
(88.9 ps) in ``constraints/fcsa_top.func.sdc`` and in the top's sign-off
configuration; ``shift`` keeps its own 4 ns.

=================================== ============== ==============
top, slow corner, ps                before         after
=================================== ============== ==============
CLK_FAB WNS at global routing       -14.7          +76.8
CLK_FAB WNS, routed and extracted   --             +242.9
=================================== ============== ==============

The routed figure of the first build was not taken, and the later figures
also carry the other changes of the same runs (LVT clock buffers, the trunk
net names).

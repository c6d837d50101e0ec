Top with stitched chains, forwarded clocks defined early
========================================================

First top run with the port's and the top's chains stitched, scan_en timed
from the CLK_LINK_TAP edge, SCAN_CLK stopped at the clock muxes' scan gates
in synthesis, the clock cells of ``u_clocking`` kept from buffer removal, and
``CLK_SYS_EMU`` and ``CLK_SYS_AHB`` created before the tree in the flow file.

Results
-------

It stopped at the place checks after global placement:

.. code-block:: text

   FAIL 2 unconstrained endpoints, listed in .../3_3_place_gp.setup
     ahb_hclk
     emu_clk

The 96 ``scan_out`` endpoints of the ports are timed now, through the arcs
that the stitched port's abstract gives them.

=============== ========== ========== ========
clock           WNS (ps)   TNS (ps)   failing
=============== ========== ========== ========
CLK_LINK        290.1      0          0
CLK_LINK_TAP    -102.2     -255.7     4
CLK_FAB         -149.0     -41,227.7  537
CLK_SYS         -166.7     -595.9     6
=============== ========== ========== ========

Hold -5.4 ps, overflow 0.0986. Cells 53,655 at the floorplan and 66,741 after
global placement, standard-cell area 9,922 um2.

Diagnosis
---------

A generated clock on an output port leaves the port an endpoint without a
check. We tried three other forms on a copy of the constraints with the place
checks alone: a false path to the two pins left them unconstrained, while a
maximum delay or an output delay on CLK_SYS cleared them. The output delay
was kept, since it is no exception (``top-stitch-2``).

The failing CLK_FAB and CLK_SYS endpoints all start at ``scan_en``. Its tree
still runs 14 buffers in series to the far registers.

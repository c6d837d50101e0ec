Top global placement, scan_en at half a period
==============================================

Run of ``make top`` on the twelve-chain RTL before the chains were stitched,
with the flow constraints as they stood. It stopped at the place checks after
global placement.

Results
-------

=============== ========== =============== ========
clock           WNS (ps)   TNS (ps)        failing
=============== ========== =============== ========
CLK_LINK        -19.6      -112.1          8
CLK_LINK_TAP    -438.7     -2,022.0        8
CLK_FAB         -576.4     -1,636,405.2    10,359
CLK_SYS         -565.0     -202,470.4      677
SCAN_CLK        9,550.6    0               0
=============== ========== =============== ========

Hold at the fast corner -10.1 ps, final placement overflow 0.0999. Cells went
from 56,092 at the floorplan to 84,826, and standard-cell area to 12,026 um2.
The place checks failed with 66 unconstrained endpoints: ``emu_clk``,
``ahb_hclk`` and the 64 ``scan_out`` pins of the ports, whose abstract had no
arcs to them.

Diagnosis
---------

The first repair pass of timing-driven placement added 2,583 um2 (29.6% of the
cell area), at a worst slack of -1.49 ns. We traced
every new buffer back to the net it was put on. Of the 28,843 new cells,
1,111 were port buffers and 27,763 came from the placer's repair:

========================================= =========
root of the buffered net                  buffers
========================================= =========
``scan_en``                               2,351
nets of 9 to 32 sinks (buses to 8 ports)  10,143
nets of 2 to 8 sinks                      7,705
nets of one sink (long wires, SRAM pins)  4,876
nets of over 128 sinks (resets, selects)  3,024
nets of 33 to 128 sinks                   2,015
========================================= =========

Nearly all of the failing endpoints started at ``scan_en``. The flow file
timed it on CLK_LINK_TAP with 444.4 ps of input delay. That leaves a CLK_FAB
flop about 310 ps, and a port pin under 150 ps, since the port's own scan_en
tree takes about 270 ps (its abstract's setup time). The placer chased this
with a series chain of up to 25 buffers on the 11,121-sink net, and the
-1.6e6 ps of TNS weighted the rest of the netlist.

Synthesis had also missed CLK_SYS by 2.2 ns and relaxed the whole clock (see
``top-synth-scan-clk``), so the netlist was slower than it needed to be.

Fix
---

See ``top-stitch-2``: scan_en timed from the clock edge, SCAN_CLK stopped at
the clock muxes' scan gates in synthesis, chains stitched, and the forwarded
clock pins bounded before the tree.

Top placed without timing-driven placement
==========================================

A copy of the floorplan of ``top-stitch-2`` placed with
``GPL_TIMING_DRIVEN = 0`` and then repaired by the stock resize step, in a
scratch work folder. It serves as the electrical reference for the placement
buffers and is not part of the flow.

=============== ========== =========== ========
clock           WNS (ps)   TNS (ps)    failing
=============== ========== =========== ========
CLK_LINK        291.9      0           0
CLK_LINK_TAP    -608.1     -1,981.9    8
CLK_FAB         -638.4     -27,405.1   390
CLK_SYS         -659.4     -63,901.8   384
=============== ========== =========== ========

Hold -5.7 ps. Global placement added only the 1,196 port buffers, and
``repair_design`` then reported 1,784 slew, 250 load and 2,314 long-wire
faults, resized 967 cells and inserted 8,063 buffers in 2,596 nets. Cells
after detailed placement 62,984 (66,902 timing-driven), standard-cell area
9,558 um2.

The electrical repair alone needs about three quarters of the buffers that
timing-driven placement puts in, and leaves every functional clock over
600 ps short.

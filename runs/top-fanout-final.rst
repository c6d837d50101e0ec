Top with the fanout limit, on the final RTL
===========================================

``make top`` with the fanout limit of 32 in both flow files, on the RTL as it
stood after the others' changes of the afternoon, with the port's M5 straps
still every 10.8 um.

=============== ============ ============= ========
clock           WNS (ps)     TNS (ps)      failing
=============== ============ ============= ========
CLK_LINK        341.9        0             0
CLK_LINK_TAP    -183.5       -473.0        3
CLK_FAB         -239.9       -112,636.2    2,968
CLK_SYS         -286.8       -41,074.8     358
=============== ============ ============= ========

Hold -4.6 ps, overflow 0.0999. Cells 54,024 at the floorplan and 66,407
after detailed placement, standard-cell area 9,903 um2. The checks passed,
with the scan_en tree at 32 loads a net at most.

All 3,329 failing endpoints start at ``scan_en`` again (237 ``pool_drops``
registers, 272 of the TX steering's beat registers, 101 of the resequencer's
storage and others), while ``top-max-fanout`` on the RTL of an hour earlier
missed by 36 ps at worst. The fanout limit makes the tree regular, but
placement's repair does not balance a net of 10,751 sinks across the die,
and its delay moves by some 250 ps from one placement to the next.

Decision
--------

The top's flow file gives scan_en two CLK_LINK periods as a maximum delay
(see ``top-scan-en-two-periods``). Shift, where sign-off times it, leaves
5.7 ns.

Top to detailed placement, placement buffers
============================================

The run of ``top-stitch-1`` with the forwarded clock pins bounded by output
delays on CLK_SYS before the tree, in place of early generated clocks. It is
the first top run to pass the place checks and the floorplan check, and it
reached detailed placement.

Results
-------

=============== ============ =============== ========= ========
clock           WNS global   WNS detailed    TNS (ps)  failing
                place (ps)   place (ps)
=============== ============ =============== ========= ========
CLK_LINK        410.0        411.9           0         0
CLK_LINK_TAP    30.7         20.8            0         0
CLK_FAB         -21.1        -203.5          -232.4    3
CLK_SYS         -33.8        -43.7           -75.0     3
=============== ============ =============== ========= ========

Hold at the fast corner -4.9 ps (hold is repaired after the tree), overflow
0.0999. Cells 53,725 at the floorplan, 65,728 after global placement and
66,902 after detailed placement, standard-cell area 9,942 um2.

The worst path after detailed placement runs from ``u_port4/rxd_abort``
through the top's logic back to ``u_port4/rxd_ready``, over a dozen BUFx2
repeaters. The other failing ends start at ``scan_en``.

Placement buffers
-----------------

Global placement grew the netlist by 12,003 cells. It put in 1,196 port
buffers and 11,021 repair buffers and removed 137 buffers of synthesis; the
77 cells left over are ties and gates that repair took out, which we did not
trace. Against the 27,763 repair buffers of ``top-gp-half-period-scan-en``:

================================== ======== =========
buffered nets                      before   this run
================================== ======== =========
``scan_en``                        2,351    625
nets of 9 to 32 sinks              10,143   4,670
nets of 2 to 8 sinks               7,705    3,180
nets of one sink                   4,876    1,415
nets of 33 to 128 sinks            2,015    855
nets of over 128 sinks             3,024    901
all                                27,763   11,021
================================== ======== =========

By what the nets reach in this run: 2,541 buffers on 176 nets that broadcast
to four to eight ports (TX data, register write data and address), 2,554 on
1,028 nets into one to three ports, 1,035 on 1,025 SRAM input nets, 625 on
scan_en and 276 on 28 reset and select nets of over 128 sinks.

Cause and fix
-------------

The buffers followed the failing timing, not the netlist. The half-period
scan_en constraint and the relaxed synthesis together gave timing-driven
placement a TNS of -1.6e6 ps, and its repair spent 30% of the cell area on
it. With both constraints fixed, the first repair pass added 11.6% and TNS in
placement stayed under -10,000 ps.

To see how much of the remaining repair is electrical, we placed the same
floorplan without timing-driven placement and repaired it for slew, load and
wire length alone (``top-electrical-only``). That repair put in 8,063
buffers on 2,596 nets (1,784 slew, 250 load and 2,314 long-wire faults). The
remaining 3,000 or so buffers of timing-driven placement buy 435 ps on
CLK_FAB and 615 ps on CLK_SYS there, so we kept timing-driven placement, the
density and the constraints' loads as they are. No fanout limit was set.

Not checked
-----------

The counts come from the placed netlists, traced from each buffer back to the
first driver that is not a repair buffer. Buffers on the scan_en tree are
counted under scan_en only where repair made them.

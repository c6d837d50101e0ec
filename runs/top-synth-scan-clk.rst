Top synthesis, SCAN_CLK on the functional registers
===================================================

Five syntheses of the top from the same RTL, each with its own copy of the
flow constraints, to find why synthesis missed CLK_SYS by over 2 ns while the
router's timer gave the same paths hundreds of picoseconds of slack.

Cause
-----

The worst path ran from ``ahb_hwdata[0]`` (input delay 1,960 ps on CLK_SYS)
to ``u_regs.pool_quota[66]``, with a required time of -107.7 ps, that is, a
capture on the launching edge. Querying the clocks at that register's clock
pin before synthesis gave ``SCAN_CLK CLK_SYS``. In func, ``scan_mode`` = 0
shuts each clock mux's SCAN_CLK gate through ``scan_mode & scan_selected``.
The router's timer carries that constant into the gate's enable and stops
SCAN_CLK there. Synthesis does not carry case values through logic, so it
timed CLK_SYS launches into SCAN_CLK captures, whose edges coincide at the
common multiple of 3,555.6 and 10,000 ps.

Results
-------

=========================================== ============================= ======== ======
added to the flow constraints               clock estimate of synthesis   area     cells
=========================================== ============================= ======== ======
nothing                                     3,556 ps, missed by 2,191 ps  18,263.0 53,015
case value 0 on the scan gates' ENA         3,556 ps, missed by 2,191 ps  18,263.0 53,015
clock arcs of the scan gates disabled       889 ps, met, 7 ps to spare    18,117.8 53,082
SCAN_CLK stopped at the scan gates' GCLK    889 ps, met, 7 ps to spare    18,117.8 53,082
=========================================== ============================= ======== ======

A case value on the gate's own enable did not help. We first kept the clock
sense (``set_clock_sense -stop_propagation``), since it names the one clock
that func shuts off. Once the forwarded clock pins got output delays on
CLK_SYS (``top-stitch-2``), synthesis missed CLK_SYS by 2,143 ps again, on a
path from ``scan_clk`` through a scan gate to ``ahb_hclk``: the clock sense
stops the clock but not the port as a data start. Disabling the scan gates'
clock arcs cuts both, and the same synthesis then met its clock with 5 ps to
spare (area 18,137.8, 53,403 cells). That is the form in the flow file. The
router's timer already stops SCAN_CLK there by the constant of
``scan_mode``, so its view does not change.

Not checked
-----------

The shift constraints do not come through the flow file, so synthesis of the
shift paths is unchanged. Sign-off was not run on the new netlist.

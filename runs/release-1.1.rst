Release 1.1
===========

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 793129c
with an empty build folder, run without ``-j``: both levels from RTL to GDS,
the sign-off command on each, and the own checks, in one make. ``make
handoff`` and the routed pictures followed on the same build. The verdict
lines of both sign-off runs, the own checks and the hand-off checks are in
``runs/excerpts/release-1.1-port.txt``, ``-top.txt`` and ``-own.txt``.

Both levels ended in SIGNOFF PASS, and every own check passed. On the same
build, ``signoff run --release`` (a run of its own, since the command
refuses ``--release`` with ``--record``) passed at both levels: port 28
checks passed, top 30, each with its figures compared against the record.
The first top run of the release bars was killed when the machine ran out of
memory with a CI run beside it, and was run again alone.

Verdicts
--------

=================================== ============================ ============================
figure                              port                         top
=================================== ============================ ============================
verdict                             SIGNOFF PASS, 27 passed      SIGNOFF PASS, 29 passed
setup func SS / TT / FF             +59.4 / +161.3 / +213.5 ps   +81.2 / +216.4 / +286.3 ps
hold func SS / TT / FF              +39.7 / +22.6 / +9.5 ps      +33.2 / +22.2 / +12.5 ps
setup shift SS / TT / FF            3.53 / 3.92 / 4.11 ns        4.53 / 4.91 / 5.11 ns
hold shift SS / TT / FF             +39.2 / +21.8 / +10.2 ps     +33.2 / +22.2 / +12.5 ps
static IR drop, VDD / VSS           0.33% / 0.32%                1.30% / 1.66%
power (TT, workload)                11.45 mW                     215.5 mW, ports included
DRC                                 0 violations                 0 violations, 551 of 2,752
                                                                 windows
LVS                                 pass                         pass, 0 of 111,573 nets open
gate-level runs                     12 runs from 4 start states  12 runs from 4 start states
                                    on each netlist              on each netlist
mutants, whole draw / control       30/30, 19/20 (2 more proved  27/30, 19/20
                                    equivalent)
coverage, lines / branches          99.3% / 98.8%                99.5% / 98.5%
cells after synthesis               50,067                       58,898 (58,059 by the
                                                                 sign-off count)
placed cells                        53,257                       106,855
die                                 146.61 x 99.63 um            630.40 x 420.12 um
=================================== ============================ ============================

The port's build is the same as in run tags-after-loss, since nothing that
it reads changed, and its figures are equal to the last digit.

Own checks
----------

=================================== ==================================================
check                               result
=================================== ==================================================
flat timing                         PASS, setup +53.5 ps (SS), hold +12.1 ps (FF)
crossings, flat                     PASS, 79.6 ps (CLK_SYS port to CLK_FAB top, SS);
                                    one clock between the levels 30.3 ps of mean
crossings, port alone               PASS, 37.7 ps
skew and insertion                  PASS, 73.5 ps across the levels, 7.4 ps in a
                                    port, CLK_LINK_TAP 563.1 ps, divided 586.8 ps
forwarded clocks                    PASS, 22.5 ps (SS), 26.0 ps (FF)
scan shift                          PASS, 14 chains of the port and 124 of the top,
                                    0 mismatches
four-state reset                    PASS on RTL and netlist, 0 unknown
SLVT share                          PASS, 1.3% port, 5.2% top
floorplan and channels              PASS
IR split                            PASS, port 0.332%, top 1.659%, 1.991% of 2.5%
=================================== ==================================================

The largest clock arrival difference of a crossing between domains, per
direction and corner, in ps:

============== ========================= ========================
direction      SS                        FF
============== ========================= ========================
in a port      55.6 (CLK_SYS to CLK_FAB) 38.3 (CLK_SYS to CLK_FAB)
at the top     67.8 (CLK_FAB to CLK_SYS) 48.8 (CLK_FAB to CLK_SYS)
top to port    70.8 (CLK_FAB to          50.7 (CLK_FAB to
               CLK_LINK_TAP)             CLK_LINK_TAP)
port to top    79.6 (CLK_SYS to CLK_FAB) 56.6 (CLK_SYS to CLK_FAB)
============== ========================= ========================

Against release 1.0 the margins grew: CLK_LINK_TAP insertion from 4.9 to
31.9 ps, the largest crossing from 6.6 to 20.4 ps, flat setup from +27.6 to
+53.5 ps. Nothing in the clock trees changed. The RTL changes moved the
placement, and the CLK_SYS registers of both levels came out closer
together (40.0 ps of spread at SS, against 52.5 ps). The padding is still chosen on
the tree builder's estimate, which put both forwarded clocks within 9.1 ps
of CLK_SYS's mean where the routed layout has 26.0 ps, so that margin rests
on the routed figure alone.

Not run or not checked
----------------------

* ``tb/run.sh`` (fourteen runs, Verilator) was run on commit 0ea1f9b,
  whose RTL and bench this commit holds, not in the release run itself.
* The protocol models were not run (last run at commit 50d5068).

Release 1.0
===========

``make signoff`` from a clean clone of commit 26a8315 with an empty build
folder, recorded with ``--record``: both levels from RTL to GDS, the
sign-off command on each, and the own checks. Make ran without ``-j``, since
with ``-j2`` the stock flow's floorplan step started before its synthesis
step had written the database. The port's failing run stopped make before the
top's sign-off, so the top's run was started by hand with the same command
line, and the own checks ran beside it on the same layouts. ``make handoff``
followed on the same build.

The verdict lines of both sign-off runs, the own checks and the hand-off
checks are in ``runs/excerpts/release-1.0-port.txt``, ``-top.txt`` and
``-own.txt``. ``make handoff`` wrote its 25 files with every check passing;
its manifest names the commit as dirty, because ``--record`` had written
``runs/signoff.csv`` in the clone.

Verdicts
--------

=================================== ============================ ============================
figure                              port                         top
=================================== ============================ ============================
verdict                             SIGNOFF FAIL, 26 passed,     SIGNOFF FAIL, 26 passed,
                                                                 failed: gatesim, size, levels
                                    failed: gatesim
setup func SS / TT / FF             +55.7 / +166.9 / +219.9 ps   +41.1 / +219.7 / +295.8 ps
hold func SS / TT / FF              +34.8 / +22.0 / +9.4 ps      +38.1 / +23.2 / +13.1 ps
setup shift SS / TT / FF            3.21 / 3.70 / 3.97 ns        +184.1 / +399.6 / +523.2 ps
hold shift SS / TT / FF             +26.9 / +15.8 / +8.9 ps      +38.1 / +23.2 / +13.1 ps
static IR drop                      0.19%                        1.66%
power (TT, workload)                11.43 mW                     215.9 mW, ports included
DRC                                 0 violations                 0 violations, 551 of 2,752
                                                                 windows
mutants, whole draw / control       30/30, 19/20                 27/30, 19/20
coverage, lines / branches          99.3% / 98.8%                99.5% / 98.6%
cells after synthesis               50,033                       58,898
die                                 146.61 x 99.63 um            630.40 x 420.12 um
=================================== ============================ ============================

Gate-level simulation
---------------------

Both levels fail ``gatesim`` on run ``rst_link`` from some random start
states of the registers (``+verilator+rand+reset+2``), on the synthesized
and the routed netlist::

    fail final/test=rst_link: fails from seed3, ones: BENCH FAIL at 16581.2 ns:
    port 4 released frame #463 (... OX_ID 0518 ...), but the earlier sequence
    of exchange S_ID 0a0401 OX_ID 0507 on port 4 (index -1) starting with
    frame #141 (...) is missing

The RTL fails the same way from a random start at seeds 4 and 9 of twelve,
so the netlists are not at fault. Only the start state differs between the
seeds. For the first 2 ns of the reset the PCS outputs still hold their
power-up values, the bench's link partners react to them, and the traffic
that follows differs from seed to seed. The RTL of commit 19000d9 passes
all twelve seeds, and the new transmit-credit rule changes the traffic
enough that one of them now reaches a window that was there before.

The window: port 4 loses its link while a frame cut by the loss waits in its
RX FIFO before its first burst is granted. The top keeps a slot after a loss
only for a frame whose first burst it has granted (``frame_open``), so it
hands that slot back to the pool when ``link_up`` falls. The cut frame's
bursts are then written on the first slot that the port takes after the link
returns, the next frame finds no slot behind it, its bursts wait until the RX
FIFO overflows, and it is dropped as bad. From then on the top holds one slot
fewer than the port, and seventeen sequences of that initiator are lost
without a notice. The interface specification (Port details) says that a
frame cut by a link reset uses a slot and that its slot returns at the
frame's end, so the RTL is at fault.

The fix, tested at RTL but not laid out: ``link_up`` stays high until the
receive path and the RX FIFO are empty, so the cut frame is written on its
own slot before the top returns the others. With it, ``rst_link`` passes at
all twelve seeds from a random start, and all fourteen runs pass at seeds 1
to 6 (84 of 84). A peer that sends beyond its credit and then loses its link
could leave the RX FIFO undrained and the port in OFFLINE under that rule,
which no run reaches. The fix is commit 6e386a0. There the sign-off
command's bench and coverage pass at both levels, and its gate-level runs on
the port's synthesized netlist pass all twelve runs from every start state
(run of ``lock,design,bench,coverage,gatesim``, whose routed part had no
layout). Its equivalence and mutation checks and both layouts have not been
run.

Own checks
----------

=================================== ==================================================
check                               result
=================================== ==================================================
flat timing                         PASS, setup +27.6 ps (SS), hold +10.3 ps (FF)
crossings, flat                     PASS, 93.4 ps (CLK_FAB to CLK_SYS at the top, SS);
                                    one clock between the levels 42.6 ps of mean
crossings, port alone               PASS, 40.0 ps
skew and insertion                  PASS, 81.6 ps across the levels, 13.4 ps in a
                                    port, CLK_LINK 590.1 ps, divided 614.3 ps
forwarded clocks                    PASS, 21.7 ps (SS), 6.8 ps (FF)
scan shift                          PASS, 14 chains of the port and 124 of the top,
                                    0 mismatches
four-state reset                    PASS on RTL and netlist, 0 unknown
SLVT share                          PASS, 0.5% port, 5.0% top
floorplan and channels              PASS
IR split                            PASS, port 0.191%, top 1.661%, 1.852% of 2.5%
=================================== ==================================================

The largest clock arrival difference of a crossing between domains, per
direction and corner, in ps:

============== ========================= ========================
direction      SS                        FF
============== ========================= ========================
in a port      59.6 (CLK_FAB to CLK_SYS) 40.9 (CLK_SYS to CLK_FAB)
at the top     93.4 (CLK_FAB to CLK_SYS) 56.4 (CLK_FAB to CLK_SYS)
top to port    74.9 (CLK_FAB to          70.3 (CLK_FAB to
               CLK_LINK_TAP)             CLK_LINK_TAP)
port to top    68.2 (CLK_SYS to CLK_FAB) 73.7 (CLK_SYS to CLK_FAB)
============== ========================= ========================

CLK_LINK insertion is 590.1 ps, 4.9 ps under the limit, because CLK_LINK
in the port takes a second pad that brings its mean register arrival 7 ps
past CLK_FAB's. A layout that stopped CLK_LINK short of CLK_FAB had 28 ps of
margin there but put the top's CLK_FAB and CLK_SYS trees 22 ps apart, and
its crossing at the top reached 113.4 ps (run clock-one-latency). The top's
CLK_SYS tree spreads its registers over 52 ps once routed, against about
5 ps estimated when it is built, which is what limits the crossings at the
top.

Other results
-------------

* The top's ``size`` check failed only because the pending row of its size
  was still listed while nothing failed under it ("remove the row"). Its
  58,898 cells are within the corrected plan, and the row is removed.
* The top's ``levels`` check reads the port's run, which failed.
* The top's run took 1 hour 5 minutes, the port's 19 minutes. Both wrote
  their figures to ``runs/signoff.csv``.

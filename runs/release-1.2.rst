Release 1.2 and ECO 1
=====================

Release 1.2 is release 1.1 with ECO 1 made on its routed databases. Its run
(run release-1.2) was ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of commit d285cbd with an empty build folder: release 1.1 rebuilt from
RTL to GDS and signed off at both levels, then the ECO on its databases, the
sign-off command on both ECO levels and the own checks on the ECO's layouts,
in one make. ``make handoff-eco`` followed on the same build. The verdict
lines are in ``runs/excerpts/release-1.2-*.txt``.

Reason
------

The new bench cases were written from the interface specification and run
one at a time on a bench built with release 1.1's RTL (``make eco-reason``,
also in CI). Every case that the ECO is for fails there, and every case
passes on the patched RTL.

=============================== ================================== ===================================
case                            release 1.1                        message
=============================== ================================== ===================================
``linkreset`` ``beyond_ols``,   fails                              port 0 held in OFFLINE 2000 CLK_FAB
``beyond_nos``,                                                    cycles after its quota allowed
``beyond_disable``,                                                slots for the frames past
``beyond_credit1``,                                                BB_Credit
``beyond_credit15``,
``beyond_rst_link``
``txcredit`` ``held25_ack``,    passes (within the stated limit
``held25_accept``               of 24 cycles and its margin)
``txcredit`` ``held60_*``,      fails                              port 3's frame not on the link 32
``held140_*`` (ACK_1 and                                           cycles after its first beat
accept answers)
``txcredit``                    fails                              frame sent beyond the port's
``login_below_kept``,                                              transmit credit
``login_below_sent``
=============================== ================================== ===================================

The check was seen to fail on a bad input: run on a bench built with the
patched RTL, three of four cases passed where they must fail, and it exited
1.

Change in gates
---------------

The patched RTL was synthesized with the release's script, and
``eco/patch.py`` copied the changed cones into each routed database
(plan, ECO 1). Counted by instance against the release's routed netlist:

=============================== ============================== ==============================
                                port                           top
=============================== ============================== ==============================
changed register inputs         34 (``credit``, ``debt``,      8 (``emu_tx_port_ready``)
                                ``take_toggle``, ``wait_low``)
gates of the patched cones      697                            80
new registers                   16 (``debt``), in the scan     none
                                chains beside ``credit``
buffers of the repair           191 (188 for setup, 3 for      84 (79 for slew and load, 4
                                slew)                          for wire length, 1 for hold)
cells removed                   87 (the release's cones)       42 (32 gates and 10 buffers of
                                                               the release's cones)
=============================== ============================== ==============================

The first build of the top's change read the ports' ``txq_room`` pins and
the skid registers at their drivers, across the die, and took 366 buffers;
the netlist change now reads the net of each buffer tree whose driver lies
nearest the changed registers, and an input port through its port buffer.

.. image:: ../doc/images/fcsa_top_eco1.png
   :width: 480

.. image:: ../doc/images/fcsa_port_eco1.png
   :width: 360

The pictures (``make eco-images`` on this run's build) mark the cells that
the ECO added in magenta: at the top the steering's new gates north-east of
the pool, with buffers along the north channel; in the port the framer's
credit and debt logic at the centre and the link control's to the west.

Verdicts
--------

Release 1.1 was rebuilt first in the same make, and both its levels gave
SIGNOFF PASS again (port 26 checks passed, top 28) with every figure equal
to run release-1.1's, so the ECO starts from the signed-off databases.

=================================== ============================ ============================
figure                              port, ECO 1                  top, ECO 1
=================================== ============================ ============================
verdict                             SIGNOFF OPEN, 26 passed,     SIGNOFF OPEN, 28 passed,
                                    open: gatesim                open: levels (the port's)
frozen                              pass: pins, pin order,       pass: pins, pin order,
                                    outline, clock tree (16      outline, clock tree
                                    registers allowed)
cells added / removed / moved       904 / 87 / 203 (goals 1,100, 164 / 42 / 4 (goals 200, 400,
                                    200, 400)                    300)
nets rerouted                       1,623 (goal 2,500)           304 (goal 2,000)
setup func SS / TT / FF             +56.9 / +159.4 / +212.1 ps   +82.0 / +216.9 / +286.8 ps
hold func SS / TT / FF              +39.5 / +22.8 / +9.4 ps      +33.2 / +22.2 / +12.5 ps
setup shift SS / TT / FF            +3.53 / +3.92 / +4.11 ns     +234.8 / +439.5 / +556.0 ps
hold shift SS / TT / FF             +39.4 / +22.0 / +9.7 ps      +33.2 / +22.2 / +12.5 ps
static IR drop                      0.33%                        1.66%
power (TT, workload)                11.51 mW                     216.2 mW, ports included
DRC, LVS                            0 violations, pass           0 violations (551 of 2,752
                                                                 windows), pass
gate-level runs                     22 of 24: ``rst_link`` fails 24 of 24
                                    from start state seed 2 on
                                    both netlists
mutants, whole draw / control       100% / 95% (survivor 108)    90% / 95% (27/30, 19/20)
coverage, lines / branches          99.5% / 99.0%                99.5% / 98.6%
cells after synthesis               50,605                       59,274
placed cells                        54,074                       106,977
=================================== ============================ ============================

The port's gate-level miss stands in ``signoff/pending``. Its cause is not
in the ECO: traced at RTL, after ``rst_link_n`` the loss notice of port 3
waits in staging for a place in the release queue, which stays full while
the emulator takes beats 70% of the time and the lower ports win the places
that free up. Staging takes no descriptors meanwhile, the port's record
queue fills and its bursts stop, and a frame that the fabric sends on an
R_RDY returned for a slot that the top had already set aside overflows the
RX FIFO and is dropped as bad, so its sequence never comes. Release 1.1's
RTL fails the same way with ``+test=rst_link +seed=25``, 96 and 98 (of 1 to
100, from a start of zeros), and the ECO's with seeds 3, 63, 64, 67 and 74.
A fix must let a notice pass the release queue in order with its port's
sequences, a change of the resequencer that this ECO does not make.

Before and after
----------------

Release 1.1's figures are those of this run's rebuild, equal to run
release-1.1's. Own checks of the ECO ran with ``make own-checks-eco`` on the
ECO's layouts. Its first pass in the make stopped at the IR split, which
looked for the ECO's sign-off reports under the wrong folder name and
failed, as a check that cannot read its input must; after commit 3aa4b1d
named the folder, ``make own-checks-eco`` ran again on the same build.

=================================== ============================ ============================
figure                              release 1.1                  ECO 1
=================================== ============================ ============================
setup func SS, port / top           +59.4 / +81.2 ps             +56.9 / +82.0 ps
hold func FF, port / top            +9.5 / +12.5 ps              +9.4 / +12.5 ps
flat timing, setup / hold           +53.5 / +12.1 ps             +53.4 / +12.1 ps
crossings, flat / port alone        79.6 / 37.7 ps               79.6 / 37.3 ps
one clock between the levels        30.3 ps of mean              30.4 ps of mean
insertion, CLK_LINK_TAP / divided   563.1 / 586.8 ps             563.9 / 586.9 ps
skew, across / in a port            73.5 / 7.4 ps                73.5 / 8.6 ps
forwarded clocks                    26.0 ps                      26.0 ps
power, port / top (TT)              11.45 / 215.5 mW             11.51 / 216.2 mW
static IR drop, port + top          0.332% + 1.659%              0.332% + 1.659% = 1.992%
SLVT share, port / top              1.3% / 5.2%                  1.8% / 5.2%
scan shift, port / top              12,612 / 112,283 flops       12,628 / 112,411 flops,
                                                                 0 mismatches
four-state reset, top               0 unknown                    0 unknown, RTL and netlist
=================================== ============================ ============================

What was not run or stays open
------------------------------

* ``signoff run --release`` was not run on the ECO levels, because the
  port's gate-level miss is pending.
* The lock check reported nothing to compare in this run, since the clone
  had no copy of the locked limits beside it; ``signoff run --only lock``
  on each of the four configurations in the working tree passed.
* A link reset received while frames past the credit wait still gives the
  fabric credit without slots (design review, E2). No run covers it.

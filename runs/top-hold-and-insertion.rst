Top hold and insertion
======================

The layouts of run top-pcs-and-stacks, rebuilt here from commit c8c0bec
with the same flow figures, failed two of our own checks on the routed top:
flat hold at -2.1 ps (FF, CLK_SYS to CLK_FAB inside port 1, the transmit
FIFO's slots to its head, which have +10.5 ps in the port alone) and CLK_LINK
insertion at 598.1 ps against 595 on the column taps' reset pipelines.

Hold inside a port
------------------

A port's ``clk_sys`` and ``clk_fab`` pins are reached through separate top
branches, so their arrival difference is not the ideal one of the port's own
run. The port's layout steps now repair hold between its three clocks with
15 ps more uncertainty than sign-off uses.

Set in every stage, the extra uncertainty was also seen by the tree
builder, which then built the port's CLK_LINK tree 45 ps later (five levels
against three) to spare the transfers into it their hold buffers. The ports'
registers then sat 40 to 60 ps later at the top, CLK_LINK insertion rose to
658.7 ps, and the PCS input budgets, which count from those registers,
lost their margin. The uncertainty is now set only once the tree is built,
and the port's tree came back to three levels.

Reset pipelines
---------------

The chain that hangs each column tap's reset pipeline from the tap's root
was lengthened until its registers came within half a buffer of the ports'
registers, which left them a few ps past the insertion limit. It now stops
where a further buffer would take the registers' late arrival past 605 ps by
the router's estimate after the tree, which reads 17 to 24 ps above the
routed arrival. The pipelines also come off the tap nets before the tree is
built, so that each column's tree reaches only its two ports' clock pins.

A first cap of 585 ps cut each chain by two buffers. In that layout, which
also had the later port tree, the pipelines clocked 80 to 110 ps ahead of
the ports' registers, the PCS inputs, whose budgets count from them, needed
some 170 ps of hold buffers at the top, and flat setup fell to -101.2 ps on
``pcs2_tx_ready``.

Results
-------

Own checks on the routed top, slow corner for setup and insertion, fast for
hold, all in ps:

================================ ============ =========== =========== ===========
layout                           flat setup   flat hold   CLK_LINK    crossings
                                                          insertion   (flat)
================================ ============ =========== =========== ===========
c8c0bec (top-pcs-and-stacks)     +56.6        -2.1        598.1       140.2
uncertainty in every stage,      -101.2       +9.1        658.7       137.3
cap 585
as above, pipelines off the net  -86.2        +11.5       639.7       131.3
uncertainty after the tree,      +11.1        +10.2       592.1       153.8
cap 605 (17a76fc)
================================ ============ =========== =========== ===========

On the last layout the flow's own final report gives CLK_LINK_TAP +52.4,
CLK_FAB +110.2 and CLK_SYS +79.1 ps at the slow corner and hold +15.2 ps at
the fast one. The flat setup minimum is a CLK_SYS to CLK_LINK transfer
inside port 7 (``link_enable`` to ``owed``), whose CLK_SYS registers sit
40 ps after its CLK_LINK registers at the top.

Hold in shift mode
------------------

The first whole sign-off run of the top on these layouts failed only
``hold/shift/FF``, at -5.6 ps on 73 emulator input paths such as
``emu_tx_data[33]`` to ``u_tx_steer.out_beat[41]``. In shift the emulator
budgets count from the mean SCAN_CLK arrival, which the ports' and the
CLK_FAB registers set, while these registers sit on the CLK_SYS tree about
100 ps later at FF. The hold round in shift mode had no margin and ended at
0.0 ps by the router's timer. With 10 ps, as in func, it ends at +15.1 ps;
the tree and the setup figures did not move (commit e113836).

Sign-off
--------

The whole sign-off runs on these layouts (port layout of commit 17a76fc
with its bench, top layout of commit e113836 with the bench of commit
63bd2af), both written to ``runs/signoff.csv``:

=================================== ============================ ============================
figure                              port                         top
=================================== ============================ ============================
verdict                             SIGNOFF PASS, 26 passed      SIGNOFF OPEN, 28 passed,
                                                                 open: size
setup func SS / TT / FF             +48.9 / +165.3 / +217.4 ps   +73.9 / +218.8 / +289.4 ps
hold func SS / TT / FF              +37.5 / +20.9 / +9.2 ps      +36.0 / +24.2 / +14.7 ps
setup shift SS / TT / FF            3.41 / 3.83 / 4.07 ns        +197.2 / +404.1 / +524.4 ps
hold shift SS / TT / FF             +44.6 / +24.8 / +11.4 ps     +36.0 / +24.2 / +14.7 ps
static IR drop                      0.293% (VDD)                 1.66% (VSS), 1.22% (VDD)
power (TT, workload)                11.54 mW                     217.0 mW, ports included
DRC                                 0 judged markers             0 judged markers, 551 of
                                                                 2,752 windows
mutants, whole draw / control       30/30, 20/20                 27/30, 19/20
coverage, lines / branches          99.2% / 98.8% (bench of      99.5% / 98.7%
                                    63bd2af, run of the function
                                    checks alone)
register matching (rtl)             pass                         pass, 11,315 of 11,560 next
                                                                 states proved, the rest on
                                                                 random runs
cells by the sign-off count         49,190                       58,406, against 54,000 (open)
=================================== ============================ ============================

The top's run took 1 hour 24 minutes.
The IR split is 0.293% in the port and 1.660% at top, 1.953% of 2.5%.

Still open
----------

The crossing check fails across the levels. The top's CLK_FAB registers
came out of this tree 35 to 75 ps ahead of the ports' (83.7 ps nominal in
the worst pair, 153.8 ps with the clock paths' spread), and inside a port
CLK_FAB sits up to 66 ps after CLK_LINK. The ports' CLK_LINK registers
cannot move later without passing the insertion limit. Their CLK_FAB
trees, with eleven times the sinks, end 51 ps after their CLK_LINK trees
(185.6 against 134.5 ps in the port alone), and the top's CLK_FAB reaches a
port's pins up to 34 ps after its CLK_LINK.
Padding alone cannot close it: the ports' CLK_FAB and CLK_SYS would have to
arrive earlier at their pins than CLK_LINK.

Release 1.5, first run
======================

Release 1.5 is release 1.4's logic with five repairs (design review, G1 to
G5), laid out anew at both levels. Run release-1.5-first laid out both levels from
a clean clone with an empty build folder: the port at commit 681c9c9, then
the top at commit 87825d8 after the two flow changes below, where ``make
final-port`` found every port input unchanged and kept the port's layout.
The sign-off command ran with ``--record`` on the port, then on the top, at
commit 87825d8, and ``make ir-split``, ``make own-checks`` and ``make
handoff`` ran on the same build. The verdict lines are in
``runs/excerpts/release-1.5-first-*.txt``.

Reason
------

Each repair has a bench case that fails on release 1.4's RTL. ``make
reason`` (also in CI) builds release 1.4's RTL from
``tests/reason/release-1.4.patch`` at 16 and 20 banks and runs each case
alone:

================================== ======= ==========================================
case                               banks   failure on release 1.4
================================== ======= ==========================================
``order`` ``logo_refused``         16, 20  port 0 refused 12 frames for want of an
                                           exchange index after a refused LOGO ended
                                           64 exchanges
``order`` ``logo_parked``          16, 20  an out-of-order sequence after a LOGO was
                                           never released
``minframes`` ``line_rate_single`` 16, 20  8 ports dropped 38 (24 at 20 banks) frames
                                           as bad
``minframes`` ``line_rate_open``   16, 20  the same with 64 exchanges opened on each
                                           port
``quota`` ``group_full``           16, 20  a full-size frame dropped as bad with 256
                                           granules of port 0 staged
``quota`` ``oldest_wrap``          16, 20  Y dropped in place of X after 8,190
                                           (4,094) sequences between them
``linkreset`` ``cut_at_sof``       16, 20  three emulator frames counted four times
================================== ======= ==========================================

All fourteen end as expected, and the cases of releases 1.3 and 1.4 still
fail on the RTL of the release before them (patches written again for the
repaired RTL): 8 of 8 and 2 of 2 on release 1.2's, 4 of 4, 1 of 1 and 3 of 3
on release 1.3's. Every sign-off run passes at 16 banks on release 1.5's RTL,
and ``minframes``, ``linkreset``, ``workload``, ``rst_fab``, ``rst_sys`` and
``txpath`` pass at 20 banks. ``quota`` now takes about 15 s in an optimized
build, since ``oldest_wrap`` sends 8,190 sequences; its watchdog is 400 us.

Scan chains
-----------

The ranks of the quota drop (64 x 6 bits in each port's staging) bring the
top from 11,718 to 14,518 registers after synthesis. Its eleven CLK_FAB
chains held 10,946 registers of at most 11,000, so the top now has fifteen
CLK_FAB chains and one in CLK_SYS (112 to 127), and ``scan_in`` and
``scan_out`` are 128 bits wide. The stitch put 13,798 CLK_FAB registers in
chains of 920.

Floorplans
----------

The port's cells came to 8,421 um2 with scan twins, 59.8% of its frozen core
at the start, above the 58% +/- 1.5 that sized it. Synthesis at the highest
effort gave 8,414.5 um2 (59.8%), so the floorplan check now holds the port
to 60% +/- 1.5 (commit 681c9c9); its cases were made again at 60% and all
nineteen end as before.

The top's first floorplan stopped::

    [ERROR FLW-0947] top floorplan: the area needs a die 631.8 um wide, over the frozen 630.4 um

At 54% exactly, the ranks' 2,800 um2 of cells would need a wider die. The
floorplan check allows a frozen outline 1.5 points above the target, and the
flow's guard now allows the same (commit be62dcc). The floorplan check read
54.8% at the start in the frozen outline (54% or less plus 1.5).

Top hold rounds
---------------

The first routed top missed setup on four paths in the router's timer::

    CLK_LINK_TAP      -16.3        -41.0          4

Each runs from a ``pcsN_tx_ready`` pin through the input buffer and three
hold buffers to ``u_portN/pcs_tx_ready``. Release 1.5's port asks more of
this pin than release 1.4's (setup 156.1 ps at SS against 136.4, hold 44.4
ps at FF against 33.4, from the port's Liberty views), which leaves the
path a window of about 16 ps between func setup and shift hold. The func
round put two hold buffers there, the shift round found +1.5 ps of shift
hold and added a third of 31 ps. The shift round now leaves the fan-in of
these eight pins alone (``FCSA_ECO_KEEP_SHIFT``, commits 2faaa7d and
87825d8). The router's timer then gave +48.5 ps on CLK_LINK_TAP, and a
sign-off run of the slack check alone gave setup +64.9 ps and shift hold
+5.0 ps at FF, the worst hold of the top, on ``pcs4_tx_ready`` to
``u_port4/pcs_tx_ready``. This is the thinnest margin of the release.

Results
-------

Run release-1.5-first gave SIGNOFF PASS at both levels:

=================================== ============================ ============================
figure                              port                         top
=================================== ============================ ============================
verdict                             SIGNOFF PASS, 26 passed      SIGNOFF PASS, 28 passed
setup func SS / TT / FF             +51.8 / +157.5 / +210.5 ps   +64.9 / +214.8 / +287.6 ps
hold func SS / TT / FF              +41.8 / +22.9 / +10.0 ps     +31.3 / +20.0 / +12.7 ps
setup shift SS                      3.35 ns                      +356.5 ps
hold shift FF                       +8.1 ps                      +5.0 ps
static IR drop                      0.18%                        1.66%
power (TT, workload)                11.65 mW                     220.5 mW, ports included
mutants, whole draw / control       30/30, 20/20                 27/30, 16/20
coverage, lines / branches          99.5% / 99.1%                99.5% / 98.8%
cells after synthesis / placed      51,402 / 54,731              82,467 / 137,450
=================================== ============================ ============================

Before and after, at the same points (release 1.4 from run release-1.4):

=============================== =================== ===================
figure                          release 1.4         release 1.5
=============================== =================== ===================
port setup / hold, sign-off     +33.5 / +10.2 ps    +51.8 / +8.1 ps
top setup / hold, sign-off      +46.1 / +12.5 ps    +64.9 / +5.0 ps
flat setup / hold               +7.2 / +10.5 ps     +39.9 / +11.2 ps
largest crossing                91.3 ps             83.0 ps
CLK_LINK_TAP insertion          592.5 ps            596.0 ps (limit 595)
forwarded clocks                10.9 ps             3.9 ps
SLVT share, port / top          0.6 / 4.9%          1.0 / 3.8%
IR split                        1.938%              1.840%
port starting utilization       59.3%               59.8%
top cells after synthesis       60,027              82,467
=============================== =================== ===================

The top's mutant draw left 14, 17 and 29 of the whole draw as before, and
91, 94, 100 and 105 of the control draw. 94, 100 and 105 are new: each is a
fault in the ranks of one port's staging (ports 2, 1 and 3), which
``oldest_wrap`` does not reach, since it uses port 0 alone. The
``quota`` case ``oldest_ports`` (commit 3211c74) came after this run: it
drops the oldest of three open sequences on all eight ports at once, and it
fails on each of the three mutants in hand-made copies of the RTL, built
without assertions, since the staging's own assertions stop each of them
first.

Own checks
----------

``make -k own-checks`` passed every check but one: flat timing, crossings
(83.0 ps flat, 50.0 ps in a port), forwarded clocks (3.9 ps), SLVT, floorplan
and channels (port 59.8%, top 54.8% at the start), scan shift (128 chains,
0 mismatches), four-state reset and the IR split (1.840% of 2.5%). The skew
check failed::

    skew: FAIL largest insertion 596.0 ps, largest skew 87.0 ps, 0 over plan
          (CLK_LINK_TAP insertion 596.03 ps in flat-func-slow)

The deepest register is ``u_port6/u_rx_gearbox.slots[3][5]``. The port's
CLK_LINK tree, padded with one BUFx4 at its root, ended 7.5 ps past the
CLK_FAB aim by the estimate (186.2 ps against 178.7), and the routed port's
latest CLK_LINK register came at 190.6 ps, against 179.1 ps in release 1.4.
Commit 39fb661 pads the port's trees with BUFx2, about 19 ps a step; a trial
layout of the port then gave 184.5 ps. That change needs the layouts and
sign-off again, and this run does not cover it.

``make handoff`` passed every check (``runs/excerpts/release-1.5-first-handoff.txt``).

Not run
-------

* ``signoff run --release``: a release run compares with a record that a
  run of its own must write.
* The 20-bank runs named above were run in the bench only; the whole
  ``order`` run and ``quota``'s main part and ``lr_blocked`` fail at 20
  banks, on release 1.4's RTL as on this one (README, Open).

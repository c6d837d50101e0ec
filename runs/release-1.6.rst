Release 1.6
===========

Release 1.6 is release 1.5's logic with the pool's pairs of grants held
back while its groups' free rows differ by more than 4 (design review, H1),
and the port's core widened inside its frozen die (H2). Run release-1.6 laid
out both levels from a clean clone of commit 3b24f67 with an empty build
folder. The clone was then moved to commit 0557a49, which adds only the
bench cases, and ``make final-top`` found every layout input unchanged and
kept both layouts. The sign-off command ran there with ``--record`` on the
port, then on the top, with ``make -k own-checks``, ``make ir-split``,
``make handoff`` and ``make images`` on the same build. The verdict lines
are in ``runs/excerpts/release-1.6-*.txt``.

Pairs of grants
---------------

In ``quota:pair_drift`` ports 0 and 1 receive the same stream frame for
frame, port 1 one open sequence and port 0 one-frame sequences that the
emulator takes. On release 1.5's RTL every pair put port 1 into the group
that port 0's releases did not refill. The group probe of the bench stops
the run first::

    BENCH FAIL at 10807.0 ns: pool group 1 full while group 0 has 249 free rows

and without the probe (the reason bench) the seven ports that follow lose
frames::

    four frames on seven ports at once with 250 granules of port 1 staged: 7 ports dropped 21 frames as bad

With the pair held back while one group has more than 4 free rows more than
the other and room for two more writers, the groups end the paired part at
135 and 127 free rows (138 and 126 at 20 banks), against 256 and 6 (256 and
8) before, and every frame is staged. ``quota:pairs_full`` (eight ports with
2,024-byte frames against an emulator ready in 90% of its cycles, the pool
nearly full) passes on both RTLs. On a weaker form that holds every pair
back over a gap of 8 rows, whatever the writers, it drops a frame at 16
banks::

    8 frames of 2024 bytes on every port with the pool nearly full: port 7 dropped 1 frame as bad

At 20 banks the weaker form passes it too. The held-back pairs cost the
RX FIFOs room in ``pairs_full`` at 16 banks:

================================ ============ ============
pairs_full, 16 banks             release 1.5  release 1.6
================================ ============ ============
port 7 RX FIFO peak              12 of 16     14 of 16
port 7 longest wait for a grant  3 cycles     6 cycles
largest gap between the groups   32 rows      101 rows
================================ ============ ============

Why the gap grows there is not traced. With the emulator ready in 50% to
75% of its cycles, a trial form of ``pairs_full`` filled one group while the
other had 24 to 32 free rows on both RTLs, which the group probe refuses;
without the probe it lost no frame at 50%.

``make reason`` holds ``pair_drift`` to its drops on release 1.5's RTL at 16
and 20 banks (1 of 1 at each), and the cases of the earlier releases still
end as expected on patches written again for the repaired allocator (8 of
8, 2 of 2, 4 of 4, 1 of 1, 3 of 3, 7 of 7, 7 of 7). All fourteen bench runs
of ``tb/run.sh`` pass at 16 banks. At 20 banks ``minframes`` passes and
``quota`` fails in its main part and ``lr_blocked`` as on release 1.5's RTL.

Port floorplan
--------------

The port's 8,425 um2 of cells with scan twins were 59.8% of the first core
(144.45 x 97.47 um). Synthesis with an area goal gave 7,508.9 um2 before the
scan twins against 7,491.9 um2 at high effort, so the cells could not be
brought down. The die stays at 146.61 x 99.63 um, and the core now keeps
0.54 um to its edge in place of 1.08 um: 145.53 x 98.55 um, 58.7% at the
start. A trial layout of the port closed at CLK_LINK +37.0 ps and hold
+9.7 ps in the router's timer, as the release run did.

Results
-------

Run release-1.6 gave SIGNOFF PASS at both levels:

=================================== ============================ ============================
figure                              port                         top
=================================== ============================ ============================
verdict                             SIGNOFF PASS, 26 passed      SIGNOFF PASS, 28 passed
setup func SS / TT / FF             +51.6 / +164.3 / +217.4 ps   +79.4 / +222.2 / +295.8 ps
hold func SS / TT / FF              +39.2 / +21.5 / +10.4 ps     +34.5 / +22.6 / +12.8 ps
setup shift SS                      3.25 ns                      +399.2 ps
hold shift FF                       +7.3 ps                      +7.8 ps
static IR drop                      0.27%                        1.66%
power (TT, workload)                11.66 mW                     220.7 mW, ports included
mutants, whole draw / control       30/30, 20/20                 27/30, 17/20
coverage, lines / branches          99.5% / 99.1%                99.5% / 98.8%
cells after synthesis / placed      51,402 / 54,804              82,376 / 136,744
=================================== ============================ ============================

Against run release-1.5: port setup +39.0 ps and shift hold +9.7 ps, top
setup +84.1 ps and shift hold +7.7 ps.

Own checks and hand-off, before and after:

=============================== =================== ===================
figure                          release-1.5         release-1.6
=============================== =================== ===================
port starting utilization       59.8%               58.7%
CLK_LINK_TAP insertion          587.4 ps            591.0 ps
largest insertion (CLK_SYS)     --                  596.7 ps (limit 714)
skew across the levels          76.5 ps             83.4 ps
flat setup / hold               +67.6 / +11.5 ps    +50.0 / +11.6 ps
largest crossing                85.1 ps             88.1 ps
crossing in a port alone        40.7 ps             40.8 ps
transfers in one clock          42.9 ps             49.4 ps
forwarded clocks                7.1 ps              12.3 ps
SLVT share, port / top          1.3 / 4.2%          0.9 / 4.5%
IR split                        1.855%              1.929%
=============================== =================== ===================

Scan shift (128 chains, 0 mismatches), the four-state reset check on RTL and
netlist and the floorplan checks (port 58.7%, top 54.8% at the start) also
passed. The first ``make -k own-checks`` ran beside the port's sign-off and
failed only the IR split, which reads the sign-off reports of both levels
and found none yet. ``make ir-split`` ran again after the top's sign-off.
``make handoff`` passed every check (25 files).

The make of the top's sign-off ran the port's sign-off a second time (its
target depends on the port's), with the same verdict and figures. The top's
first run then stopped after 76 minutes::

    Out of memory: Killed process 7308 (python3) total-vm:20666412kB, anon-rss:16194332kB

because a landing check ran beside it in another clone. All 24 checks that
it had finished had passed. The top's sign-off ran again alone, with
``signoff run signoff/fcsa_top.toml --record`` on the same build, and gave
the figures above.

The top's mutant draw leaves 14, 17 and 29 of the whole draw and 91, 100 and 105 of the control
draw, as in run release-1.5.

Not run
-------

* ``signoff run --release``: it compares with a record that a run of its
  own must write.
* The bench at 20 banks beyond ``quota`` and ``minframes``.
* The landing checks (``.ci/run``) on the last commit. Its flow steps and
  ``make reason`` ran on commit 7d07964 one by one, beside the sign-off, and
  passed; the function checks of both levels ran only in the sign-off.


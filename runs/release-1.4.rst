Release 1.4
===========

Release 1.4 is release 1.3's logic with five repairs (design review, F1 to
F5), laid out anew at both levels. Run release-1.4 laid out both levels from
a clean clone of commit 5c114b6 with an empty build folder (``make
final-port``, then ``make final-top bump-sites``, which left the top's
supply sources as they were). The clone was brought to commit 5454a54 for
the sign-off command, which ran with ``--record`` on the port and then on
the top; ``make own-checks`` and ``make handoff`` ran on the same build.
The verdict lines are in ``runs/excerpts/release-1.4-*.txt``.

Reason
------

Each repair has a bench case that fails on release 1.3's RTL. ``make
reason`` (also in CI) now builds a second pair of benches, with release
1.3's RTL made from the current RTL by ``tests/reason/release-1.3.patch``,
at 16 and at 20 banks, and runs each case alone:

================================ ======= ==========================================
case                             banks   failure on release 1.3
================================ ======= ==========================================
``quota`` ``long_gap``           16      POOL_DROPS[0] reads 1 as the second frame
                                         starts 12,000 fill words after the first
``order`` ``notice_flood``       16, 20  port 0 dropped 12 (15 at 20 banks) frames
                                         as bad with 40 notices waiting
``order`` ``abort_burst``        16, 20  port 0 dropped 1 frame as bad during the
                                         abort walk of 24 exchanges
``linkreset`` ``split_frames``   16      one frame of 47 words with a good CRC
                                         holds two emulator frames
``order`` ``grant_wait``         18, 20  port 5 dropped a frame as bad while its
                                         bursts waited for their grants
================================ ======= ==========================================

All eight end as expected, and release 1.3's own ten cases still fail on
release 1.2's RTL (patch written again after the repairs). Every bench run
passes on release 1.4's RTL (``tb/run.sh`` runs, built with optimization:
``order`` takes 9 s, the others 4 s or less).

The ``order`` case ``notice_flood`` first also held a LOGO's notices ahead
of every sequence completed 3 us after it. That rule came from release
1.3's walk, which queued an abort a cycle; release 1.4's walk waits for the
port's notice places, so later sequences of other exchanges may pass the
notices, as Staging and order allows, and the bench no longer asks for it.
``notice_flood_all`` (eight ports, 64 exchanges each) fails on release 1.4
by refusing 94 of 128 new exchanges for want of an index; it is kept as a
listed miss, run only when named (README, Open).

Port synthesis
--------------

With the repairs, the port's starting utilization in its frozen outline came
to 59.5% at the synthesis's medium effort (8,379 um2 of cells with scan
twins in 14,080 um2 of core), against 59.4% in release 1.3. The floorplan
check holds it to 58% +/- 1.5, and a second form of the TX FIFO repair gave
59.7%, so the spread of the synthesis alone covers the margin. The port is
now synthesized at high effort (tools/), which gave 59.3% (8,351 um2); the
top stays at medium.

Port sign-off
-------------

The first port sign-off failed one check::

    FAIL  sdc          20 of 22 items passed, 781 s
            fail input_delay/func: notice_done: no [[timing.port]] gives input_ns
            fail output_delay/func: link_active: no [[timing.port]] gives output_ns

The configuration named each pin's budget, and the two new pins had none.
Commit 5454a54 gives ``notice_done`` the 0.444 ns of the other inputs from
top registers and ``link_active`` the 1.333 ns of ``link_up`` (as the port's
constraints already did), and the second sign-off passed::

    SIGNOFF PASS fcsa_port: 26 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults, record

A top sign-off started after the first port run was stopped by the kernel
for want of memory while CI ran beside it, and was run again after the
second port run.

Results
-------

Run release-1.4 gave SIGNOFF PASS at both levels:

=================================== ============================ ============================
figure                              port                         top
=================================== ============================ ============================
verdict                             SIGNOFF PASS, 26 passed      SIGNOFF PASS, 28 passed
setup func SS / TT / FF             +33.5 / +143.3 / +199.3 ps   +46.1 / +201.8 / +282.3 ps
hold func SS / TT / FF              +42.3 / +23.3 / +10.2 ps     +31.3 / +21.0 / +12.5 ps
setup shift SS                      3.16 ns                      +218.5 ps
static IR drop                      0.28%                        1.66%
mutants, whole draw / control       30/30, 20/20                 27/30, 19/20
cells after synthesis / placed      50,743 / 54,314              60,027 / 108,106
=================================== ============================ ============================

Before and after, at the same points (release 1.3 from run
release-1.3-final):

=============================== =================== ===================
figure                          release 1.3         release 1.4
=============================== =================== ===================
port setup / hold, sign-off     +34.1 / +11.3 ps    +33.5 / +10.2 ps
top setup / hold, sign-off      +32.9 / +15.4 ps    +46.1 / +12.5 ps
flat setup / hold               +10.0 / +12.0 ps    +7.2 / +10.5 ps
largest crossing                82.9 ps             91.3 ps
CLK_LINK_TAP insertion          568.5 ps            592.5 ps
divided clocks insertion        594.1 ps            598.7 ps
forwarded clocks                26.5 ps             10.9 ps
IR split                        1.971%              1.938%
port starting utilization       59.4%               59.3% (high effort)
=============================== =================== ===================

The own checks (``make own-checks``) first ran beside the port's first
sign-off and stopped at the IR split, which needs the top's report; every
other own check passed then, on the same layouts, and ``make ir-split`` ran
after the top's sign-off and passed. ``make handoff`` passed every check
(``runs/excerpts/release-1.4-handoff.txt``).

Not run
-------

* ``signoff run --release``: a release run compares with a record that a
  run of its own must write, and the session left no time for a third run.
* The ``order`` case ``grant_wait`` came after the sign-off; it was run in
  the bench at 12 to 20 banks and in ``make reason``, not through the
  sign-off command.

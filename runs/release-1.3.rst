Release 1.3
===========

Release 1.3 is release 1.2's logic with eight fixes, laid out anew at both
levels. Its final run (run release-1.3-final, below) laid out both levels
from a clean clone of commit d8f1684 with an empty build folder, and signed
them off on the bench of commit b81b6de. It follows run release-1.3
(commit d052af5), which signed off the first form of the fixes, and its
repeat on a new machine (run release-1.3-repeat, commit 6c9874a); a new
bench case, ``index_sweep``, then found the first fix incomplete. The
verdict lines are in ``runs/excerpts/release-1.3-*.txt`` (the final run's
in ``release-1.3-final-*.txt``).

Run release-1.3 started from a clean clone of commit
cad6f7a with an empty build folder: ``make final-top`` built both levels from
RTL to GDS, and the port's sign-off and the own checks followed. The own
crossings check then failed at the top (below), the clone was brought to
commit d052af5, and ``make signoff SIGNOFF_ARGS=--record`` rebuilt the top
from synthesis, kept every stage of the port, whose inputs were unchanged,
and ran the sign-off command on both levels and the own checks.

Reason
------

Each fix has a bench case that fails on release 1.2's RTL. ``make reason``
(also in CI) builds the bench with release 1.2's RTL, made from the current
RTL by ``tests/reason/release-1.2.patch``, at 16 and at 20 banks, and runs
each case alone:

================================ ======= ==========================================
case                             banks   failure on release 1.2
================================ ======= ==========================================
``order`` ``early_end_first``    16      sequence (SEQ_ID 30, SEQ_CNT 0) never came
``order`` ``early_end_last``     16      sequence (SEQ_ID 32, SEQ_CNT 0) never came
``quota`` ``held_slot``          16      sequence (SEQ_ID 31, 2,136 bytes) never came
``linkreset``                    16      TX_FRAMES +1, TX_UNDERRUNS +0 for a frame
``cut_after_data``                       cut on the link
``linkreset`` ``cut_answer``     16      responder frame never sent
``order`` ``reset_clocks``       16      ``emu_clk`` period of 0.888 ns inside a
                                         full reset
``order`` ``notice_wait``        16      port 0 held with notices waiting: 7 of 20
                                         frames not sent
``order`` ``ports_order``        16      release out of completion order
``order`` ``granule_tails``      20      frame of 4 bytes on ``emu_rx``
``order`` ``ports_order``        20      release out of completion order
================================ ======= ==========================================

All pass on release 1.3's RTL. The check was seen to fail on a bad input:
run on a bench built with the current RTL, 0 of 8 cases at 16 banks ended as
expected.

First attempt (commit 1684f55)
------------------------------

The first layouts from a clean clone of commit 1684f55 routed both levels,
but the port's sign-off failed two checks, and the run was stopped:

* ``sdc``: ``seq_done`` and ``seq_done_index`` had no partition budget in
  the port's sign-off configuration. They were added (commit cad6f7a).
* ``gatesim``: every run failed from the all-ones start state, with a notice
  beat on ``emu_rx`` 32.4 ns into the reset. The dividers of that commit
  stopped the divided clocks once a 16-stage chain on CLK_LINK was full. From
  all ones the chain is full at once, so the clocks stopped before the
  CLK_SYS registers had seen their reset. A stop that random power-up state
  can bring forward cannot be made safe, and a stopped ``ahb_hclk`` would
  also hang a reset controller clocked by it (design review, R1). The
  dividers now run through the reset and are realigned at its release
  (commit cad6f7a).

Second attempt (commit cad6f7a)
-------------------------------

The port signed off (SIGNOFF PASS, 26 passed). The own crossings check
failed at the top: the fab and sys reset synchronizers were held by the raw
trunk's full-reset pipeline, whose path to their set pins crossed into CLK_FAB
and CLK_SYS::

  crossings: FAIL 26 clock pairs between domains, 36520 endpoints, largest
  arrival difference 383.8 ps, limit 100.0 ps ... (CLK_LINK to CLK_SYS
  (fcsa_top, flat-func-slow) 383.83 ps; CLK_LINK to CLK_FAB (fcsa_top,
  flat-func-slow) 383.39 ps)

The hold is now a full reset taken on the centre tap's CLK_LINK (commit
d052af5), so it reaches the synchronizers from their own tap tree.

Bench seeds
-----------

With the bench of commit cad6f7a, ``rst_link`` failed for 4 of 100 seeds
(and for seeds 29 and 83 on release 1.2's RTL with the same bench). The
traces showed the RTL doing what the specification asks: the model took a
due notice for an optional one of an exchange that had ended before the
loss, and the bench gave a link 5 us to come back while its LRR waited for a
pool that drains at the sink's rate. Both were fixed in the bench (commit
685821a), and 100 of 100 seeds pass.

Verdicts of run release-1.3 (commit d052af5)
--------------------------------------------

=================================== ============================ ============================
figure                              port                         top
=================================== ============================ ============================
verdict                             SIGNOFF PASS, 26 passed      SIGNOFF PASS, 28 passed
setup func SS / TT / FF             +45.4 / +152.4 / +206.2 ps   +85.4 / +227.6 / +299.4 ps
hold func SS / TT / FF              +40.2 / +24.8 / +10.9 ps     +33.0 / +22.0 / +12.1 ps
setup shift SS / TT / FF            3.37 / 3.81 / 4.04 ns        +366.8 / +492.8 / +563.5 ps
hold shift SS / TT / FF             +36.6 / +20.8 / +9.8 ps      +33.0 / +22.0 / +12.1 ps
static IR drop, VDD / VSS           0.25% / 0.30%                1.22% / 1.66%
power (TT, workload)                11.50 mW                     216.4 mW, ports included
DRC, LVS                            0 violations, pass           0 violations, pass
gate-level runs                     12 runs from 4 start states  12 runs from 4 start states
                                    on each netlist              on each netlist
mutants, whole draw / control       30/30, 18/20 (1 more proved  27/30, 17/20
                                    equivalent in each)
coverage, lines / branches          99.5% / 99.0%                99.5% / 98.7%
cells after synthesis               50,848                       59,944 (59,216 by the
                                                                 sign-off count)
placed cells                        54,216                       110,072
=================================== ============================ ============================

The top's shift setup is now the path from ``scan_en`` to a port's pin,
which no mode timed before. The top's cells after synthesis rose from
59,274 (release 1.2's RTL with the same script) with the notice queue, the
age bits and the ``seq_done`` registers, within the plan's 60,000.

Own checks of run release-1.3
-----------------------------

All passed, in the same ``make signoff`` at commit d052af5.

=================================== ==================================================
check                               result
=================================== ==================================================
flat timing                         PASS, setup +53.8 ps, hold +12.2 ps
crossings, flat                     PASS, 71.7 ps between domains; one clock between
                                    the levels 34.2 ps of mean (was 383.8 ps at commit
                                    cad6f7a)
crossings, port alone               PASS, 38.1 ps
skew and insertion                  PASS, 78.7 ps across the levels, 7.4 ps in a port,
                                    largest insertion 589.5 ps, 0 over plan
forwarded clocks                    PASS, 10.8 ps
scan shift                          PASS, 14 chains of the port (12,714 flops) and 124
                                    of the top (113,263), 0 mismatches
four-state reset                    PASS on RTL and netlist, 0 unknown
SLVT share                          PASS, 0.4% port, 3.5% top
floorplan and channels              PASS
IR split                            PASS, port 0.302%, top 1.655%, 1.957% of 2.5%
=================================== ==================================================

Repeat on a new machine (run release-1.3-repeat, commit 6c9874a)
-----------------------------------------------------------------

The build machine was replaced. From a clean clone of commit 6c9874a with an
empty build folder, ``make final-port`` and ``make final-top`` laid out both
levels again, and ``signoff run --release`` ran on each: SIGNOFF PASS, port
27 passed and top 29 passed, with the record check passing (every main
figure within 2% of ``runs/signoff.csv``; the figures printed equal those of
run release-1.3). The own checks passed with the same figures, and ``make
handoff`` passed every check (``runs/excerpts/release-1.3-repeat-*.txt``).
The layouts of commit d052af5 and 6c9874a have the same inputs.

Index sweep (commit 6c9874a)
----------------------------

The ``order`` case ``index_sweep`` fills the 64 indexes of every port and
gives each exchange a second sequence and a last sequence whose End_Sequence
frame comes ahead of the frame before it. On the RTL of commit 6c9874a it
failed in its first round (port 4, index 1)::

  BENCH FAIL at 45006.9 ns: port 4 released frame #4118 (... RX_ID 0002
  SEQ_ID 40 ...), but the earlier sequence of exchange S_ID 0a0401 OX_ID 0501
  on port 4 (index 1) starting with frame #3044 (... SEQ_ID 41 SEQ_CNT 280,
  40 bytes) is missing

The second sequence's ``seq_done`` came after the last sequence's
End_Sequence frame, which carries Last_Sequence, and freed the index; the
last sequence's middle frame, delivered behind it, was refused. Ports 0, 3,
6 and 7 lost sequences the same way. Commit d8f1684 sends ``seq_done_last``
with ``seq_done``, and only a sequence with Last_Sequence frees its index.
The case passes on that RTL. It also catches the port draw's survivor 99
and the top draw's survivor 105 of run release-1.3, each tried on a copy
of the RTL with the mutation made in every port.

Final run (run release-1.3-final)
---------------------------------

A clean clone of commit d8f1684 with an empty build folder: ``make
final-port`` and ``make final-top bump-sites`` laid out both levels (the
bump sites came out unchanged). The clone was then brought to commit
b81b6de, which changes the bench only, and ``make signoff-port
SIGNOFF_ARGS=--record``, ``signoff run signoff/fcsa_top.toml --record``,
``make own-checks`` and ``make handoff`` ran on the same build.

=================================== ============================ ============================
figure                              port                         top
=================================== ============================ ============================
verdict                             SIGNOFF PASS, 26 passed      SIGNOFF PASS, 28 passed
setup func SS / TT / FF             +34.1 / +142.6 / +198.4 ps   +32.9 / +197.5 / +277.7 ps
hold func SS / TT / FF              +40.5 / +22.1 / +11.6 ps     +36.4 / +23.7 / +15.4 ps
setup shift SS / TT / FF            3.31 / 3.75 / 3.99 ns        +255.2 / +446.4 / +556.8 ps
hold shift SS / TT / FF             +40.5 / +23.5 / +11.3 ps     +36.4 / +23.7 / +15.4 ps
static IR drop, VDD / VSS           0.31% / 0.31%                1.22% / 1.66%
power (TT, workload)                11.55 mW                     216.6 mW, ports included
DRC, LVS                            0 violations, pass           0 violations, pass (0 of
                                                                 113,846 nets open)
gate-level runs                     12 runs from 4 start states  12 runs from 4 start states
                                    on each netlist              on each netlist
mutants, whole draw / control       30/30, 19/20 (1 more proved  27/30, 18/20
                                    equivalent in each)
coverage, lines / branches          99.5% / 99.0%                99.5% / 98.7%
cells after synthesis               51,253                       59,891 (59,130 by the
                                                                 sign-off count)
placed cells                        54,888                       109,149
=================================== ============================ ============================

Setup fell against run release-1.3 (port +45.4 to +34.1 ps, top +85.4 to
+32.9 ps, flat +53.8 to +10.0 ps), with new layouts of nearly the same
logic; no path was worked on.

Own checks, all passed:

=================================== ==================================================
check                               result
=================================== ==================================================
flat timing                         PASS, setup +10.0 ps, hold +12.0 ps
crossings, flat                     PASS, 82.9 ps between domains; one clock between
                                    the levels 44.2 ps of mean
crossings, port alone               PASS, 41.5 ps
skew and insertion                  PASS, 79.7 ps across the levels, 9.6 ps in a port,
                                    largest insertion 594.1 ps (CLK_SYS, limit 714),
                                    CLK_LINK at the taps 568.5 ps (limit 595), 0 over
                                    plan
forwarded clocks                    PASS, 26.5 ps
scan shift                          PASS, 14 chains of the port (12,715 flops) and 124
                                    of the top (113,327), 0 mismatches
four-state reset                    PASS on RTL and netlist, 0 unknown
SLVT share                          PASS, 1.9% port, 4.3% top
floorplan and channels              PASS
IR split                            PASS, port 0.313%, top 1.659%, 1.971% of 2.5%
=================================== ==================================================

``make handoff`` passed every check: Liberty FF < TT < SS on 2,400 and
7,212 comparisons, the port's LEF with 448 pins, the top's GDS with 8
placements of the port, and the four constraint files read clean
(``runs/excerpts/release-1.3-final-handoff.txt``).

The ``linkreset`` case ``eof_held`` (commit 9ef4496) came after the
sign-off. With it, ``signoff run --only design,bench,coverage,mutants``
passed at both levels (port mutants 30/30 and 19/20, survivor 110; top
27/30 and 19/20, survivors 14, 17, 29 and 91, so 100 is now caught), and
``--only gatesim`` on the same layouts passed at both levels
(``runs/excerpts/release-1.3-final-function.txt``). CI's checks
(``.ci/run``) passed on a clean clone of commit 9ef4496 with an empty HOME:
11 passed, 0 failed, in 13.6 minutes.

Not run
-------

* ``signoff run --release`` on the final layouts (it ran on those of run
  release-1.3-repeat).
* The lock check in the clones, which have no locked limits beside them; it
  passed on both configurations in the working tree.

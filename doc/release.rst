Pinerolo-FCSA 1.3
=================

Release 1.3 is release 1.2's logic with the fixes below, laid out anew at
both levels: ``fcsa_port`` (146.6 x 99.6 um, placed eight times) and
``fcsa_top`` (630.4 x 420.1 um with its own logic and 26 SRAMs), in the
outlines frozen at release 1.0. ECO 1, which made release 1.2 on release
1.1's databases, is now part of the RTL. The release is built from commit
9ef4496: its logic and constraints are those of commit d8f1684, from whose
clean checkout the release run (run release-1.3-final) laid out both levels
with an empty build folder, and the sign-off ran on the bench of commit
b81b6de; the last bench case (commit 9ef4496) was run again through the
sign-off command's function and gate-level checks.

Changes since 1.2
-----------------

* A sequence whose End_Sequence frame arrives before an earlier frame is
  released whole. The port removes the exchange's tag only when the top
  reports the sequence complete on the new port inputs ``seq_done`` and
  ``seq_done_index``, and frees the index only when the sequence so
  reported has Last_Sequence (``seq_done_last``), so an earlier sequence
  completed late frees nothing (Exchange index).
* The quota drop waits 4,095 CLK_FAB cycles from the last frame's end, not
  255, while the port holds a slot or writes a frame, so a sequence within
  its quota less ``BB_CREDIT`` slots is not dropped while the fabric still
  has credit for its last frame (Slots and quota).
* Notices of ended exchanges wait in a queue of their own (32 places), so
  a notice no longer waits for a place in the release queue and stops its
  port's staging while the emulator drains slowly (Staging and order).
* The re-sequencer takes complete sequences oldest first over all ports, so
  release follows completion order (Staging and order).
* The RX FIFO's burst counters follow the granule's width, so 18 and 20
  banks work (Frame pool).
* A frame counts in ``TX_FRAMES`` and frees its index only when its EOF
  enters ``pcs_tx_data``; a frame cut before that counts in
  ``TX_UNDERRUNS``, and a cut responder frame is sent again (Port details).
* The dividers keep their rate through a full reset and are realigned at
  its release without a short period, so ``emu_clk`` and ``ahb_hclk`` never
  run faster than CLK_SYS, and the reset pipelines never move faster than
  their clock (Clocks, Resets).
* ``scan_en`` is timed in ``shift`` as a SCAN_CLK data input at both levels
  and in the hand-off constraints.

Each fix has a bench case that fails on release 1.2's RTL (``make
reason``, also in CI): ``order`` cases ``early_end_first``,
``early_end_last``, ``notice_wait``, ``ports_order`` and ``reset_clocks``,
``quota`` case ``held_slot`` and ``linkreset`` cases ``cut_after_data`` and
``cut_answer`` at 16 banks, and ``order`` cases ``granule_tails`` and
``ports_order`` at 20. The ``order`` case ``index_sweep`` fails on the
first form of the exchange's end (commit 6c9874a), which freed the index at
any sequence's ``seq_done`` once the last sequence's End_Sequence frame had
come; on release 1.2's RTL it stops earlier, at the release order. The
review of the changes is in the design review (Review of release 1.3).

Contents
--------

* The RTL of both levels, frozen, with the changes after the freeze named in
  the README, and the testbench with its reference model: twelve sign-off
  runs and two runs that probe inside the design, and ``tb/banks.sh`` for
  other bank counts.
* Constraints of both levels in ``func`` and ``shift``, and the flow from RTL
  to GDS with scan, floorplan, power grid, clock trunks and trees, routing and
  the scripted hold rounds (``make signoff``).
* The hand-off views (``make handoff``): GDS of the port and of the top with
  its ports merged, the port's LEF and Liberty at SS, TT and FF with its clock
  latency, routed netlists and SPEF of both levels, standalone constraints of
  each mode and level, pin orders, the crossing report and a manifest
  (integration notes, Hand-off views).
* The cases of the release's fixes on release 1.2's RTL (``make reason``):
  each must fail there.
* ECO 1 of release 1.2 (``eco/``): its patches, scripts and configurations
  stay in the tree but run only at commit fd870a5, since release 1.3's
  sources already contain its changes.
* The interface specification, the plan, the design review, the integration
  notes and the records of the runs.

Changes in 1.2 since 1.1
------------------------

* A port that a fabric sent past its credit is no longer held in OFFLINE
  after a link loss: in OFFLINE the port takes every slot that the top sets
  aside until ``link_up`` falls, so the frames past the credit are written,
  staged and released ahead of the loss's notices (port, link control).
* A FLOGI or PLOGI request that lowers the transmit credit counts the
  frames outstanding: the credit moves to the new limit less those frames,
  and an excess is a debt that the next R_RDYs pay (port, framer, 16 new
  registers in the scan chains).
* ``emu_tx_port_ready`` of the other ports is low while the stream is inside
  a frame for a port without room or a beat for another port waits in the
  steering, so no offered first beat waits behind another port's frame and
  loses its kept credit (top, transmit steering).

Changes in 1.1 since 1.0
------------------------

* ``link_up`` falls only once the port's receive path and RX FIFO are empty
  (commit 6e386a0). In 1.0 a frame cut by a link loss while it waited in the
  RX FIFO gave up its slot, and later sequences of that port were lost; the
  release run of 1.0 saw it in gate-level simulation from random start
  states.
* The port keeps its exchange tags after a link loss until the receive path
  is empty (commit 0ea1f9b). In 1.0 a whole frame whose EOF came one or two
  link cycles before OFFLINE could be refused and its sequence lost. A new
  case of ``linkreset`` (a loss just behind an EOF, by OLS and by a disable)
  found it and now covers it.
* ``emu_clk`` and ``ahb_hclk`` leave at the middle of the east edge (commit
  793129c), beside the CLK_SYS tree, so that their buffers stay within the
  clock slew limit (run tags-after-loss).


Sign-off
--------

Run release-1.3-final gave SIGNOFF PASS at both levels, in both modes:

=================================== ============================ ============================
figure                              port                         top
=================================== ============================ ============================
verdict                             SIGNOFF PASS, 26 passed      SIGNOFF PASS, 28 passed
setup func SS / TT / FF             +34.1 / +142.6 / +198.4 ps   +32.9 / +197.5 / +277.7 ps
hold func SS / TT / FF              +40.5 / +22.1 / +11.6 ps     +36.4 / +23.7 / +15.4 ps
setup shift SS                      3.31 ns                      +255.2 ps
hold shift FF                       +11.3 ps                     +15.4 ps
static IR drop, VDD / VSS           0.31% / 0.31%                1.22% / 1.66%
power (TT, workload)                11.55 mW                     216.6 mW, ports included
DRC, LVS                            clean                        clean, 0 of 113,846 nets open
mutants, whole draw / control       30/30, 19/20                 27/30, 19/20 (commit 9ef4496;
                                                                 18/20 at commit b81b6de)
coverage, lines / branches          99.5% / 99.0%                99.5% / 98.7%
cells after synthesis               51,253                       59,891
placed cells                        54,888                       109,149
=================================== ============================ ============================

Every own check passed on the same build (``runs/release-1.3.rst``): flat
timing +10.0 / +12.0 ps, the largest crossing 82.9 ps, forwarded clocks
26.5 ps, IR split 1.97% of 2.5%. ``make handoff`` ran on it and every
hand-off check passed. ``signoff run --release`` was not run on these
layouts; it passed at both levels on the layouts of commit 6c9874a, the
first form of the exchange's end (run release-1.3-repeat).

Known limitations
-----------------

* Notices wait in a queue of 32 places. A notice that finds 32 waiting holds
  its port's staging until the emulator takes one, so a LOGO or link loss
  that ends more than 32 exchanges while the emulator drains slowly can
  still stop staging and drop frames on credit. A deeper queue did not fit
  the top's scan chains (11 chains of at most 1,000 flops).
* Staging takes one descriptor in two CLK_FAB cycles. A LOGO that ends 24
  exchanges, followed at once by frames within the credit, drops 1 to 3 of
  them as bad even with the emulator always ready (found while writing the
  ``notice_wait`` case, which therefore sends its frames about 200 cycles
  after the LOGO). Not fixed.
* The quota drop waits 4,095 CLK_FAB cycles (7.28 us) from a frame's end
  while the port holds a slot. A fabric that leaves a longer gap inside a
  sequence while the quota is blocked loses the sequence (design review,
  R2). No run has such a gap.
* A sequence that the top drops (a lost frame, the quota drop) gives no
  ``seq_done``, so its exchange keeps its index until an ABTS, LOGO, PLOGI
  or link loss (design review, R3). No run covers 64 such exchanges.
* A ``seq_done`` that arrives after an ABTS, LOGO or PLOGI has freed its
  index and a new exchange has taken the index removes the new exchange's
  tag, so a later frame of the new exchange's first sequence is refused.
  Found by reasoning; no run reaches it.
* The quota drop's 13-bit opening stamp wraps (design review, R6), and a
  link reset received while frames past the credit wait gives the fabric
  credit without slots (design review, E2). Neither is fixed, and no run
  covers them.
* Mutant survivors: the port's draw leaves 110 (the abort walk's wait for
  an empty receive path, the survivor 108 of earlier draws), and the top's
  draw 14, 17, 29 and 91 as before. The ``order`` case ``index_sweep`` and
  the ``linkreset`` case ``eof_held`` catch the survivors 99, 100 and 105
  of the first draws of release 1.3.
* The four-state reset check watches the pins from 8 CLK_SYS cycles after
  the release, since the dividers' phase is unknown from an all-X start
  until the release realigns them.
* ``signoff run --release`` was not run on release 1.3.
* The SRAMs have typical timing views only, derated by 10%, and 2 mW each,
  so the figures that rest on them are estimates.

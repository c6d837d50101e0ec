Pinerolo-FCSA 1.6
=================

Release 1.6 is release 1.5's logic with one repair, and the port's core
widened inside its frozen die, laid out anew at both levels: ``fcsa_port``
(146.6 x 99.6 um, placed eight times) and ``fcsa_top`` (630.4 x 420.1 um with
its own logic and 26 SRAMs), in the outlines frozen at release 1.0. The
release run (run release-1.6, records in ``runs/``) laid out both levels from
a clean checkout of commit 3b24f67 with an empty build folder, and signed
them off on the same build at commit 0557a49, which adds only bench cases
to it.

Changes since 1.5
-----------------

* Two ports that request the pool in the same cycle are no longer granted
  together while one group has more than 4 free rows more than the other
  and room for two more writers. The second port then takes that group a
  cycle later. Before, the second port of a pair took the other group
  whatever its free rows, so two ports that kept requesting together, one
  released and the other not, drove the groups apart until one was empty,
  and bursts then had one group's four writers (Frame pool).
* The port's core keeps 0.54 um to its frozen die instead of 1.08 um, so its
  8,425 um2 of cells start at 58.7% of a 145.53 x 98.55 um core, within the
  58% +/- 1.5 that the floorplan check holds it to. Release 1.5 had moved the
  check and the flow to a 60% target.

The repair has a bench case that fails on release 1.5's RTL at 16 and 20
banks (``make reason``, also in CI): ``quota`` case ``pair_drift``. The
``quota`` case ``pairs_full`` (eight ports at the line rate with the pool
nearly full) fails on a weaker form of the repair that holds every pair
back over the gap, whatever the writers. The design review lists the two
items as H1 and H2.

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
* The cases of the releases' fixes on the RTL of the release before
  (``make reason``): each must fail there.
* ECO 1 of release 1.2 (``eco/``): its patches, scripts and configurations
  stay in the tree but run only at commit fd870a5, since the sources
  already contain its changes.
* The interface specification, the plan, the design review, the integration
  notes and the records of the runs.

Changes in 1.5 since 1.4
------------------------

* An abort never waits for the emulator. It frees its index and drops the
  index's open sequence and parked frames at once. Its notice goes with it
  on the new port output ``rxd_notice`` while the port has one of its 4
  notice places, and is owed otherwise: the port sends it later on a
  descriptor of its own, or a new exchange on the index carries it and the
  re-sequencer sends it just ahead of the index's next released sequence. A
  notice comes after every sequence that completed before its event and
  ahead of every later sequence of its index (Exchange index, Ending
  exchanges, Staging and order, Release to the emulator).
* The re-sequencer's intake takes a complete sequence in every CLK_FAB cycle
  while it gathers them behind a full release queue, so eight ports at the
  line rate with one-frame sequences are staged whole.
* The first pool grant of a cycle takes the group with more free rows, so one
  port alone spreads its granules over both groups and the other ports keep
  both groups' writers (Frame pool). Pairs of grants are balanced since
  release 1.6.
* The quota drop keeps the order of opening as a rank for every exchange
  index, so it takes the oldest incomplete sequence however many sequences
  opened since (Slots and quota).
* A frame whose SOF the framer has issued counts only in ``TX_UNDERRUNS``
  when the loss of ACTIVE cuts it off, also while its first beat is still in
  the TX FIFO; ``TX_FLUSHED`` counts only frames that the framer has not
  started (Port details).
* The top has sixteen scan chains of its own (112 to 127), up from twelve,
  for the registers of the ranks; ``scan_in`` and ``scan_out`` are 128 bits
  wide.
* The port's CLK_LINK and CLK_SYS trees are padded with BUFx2, which keeps
  CLK_LINK's insertion within 595 ps. Release 1.5 also held the port's
  floorplan to a 60% target, where its repairs brought it to 59.8%; release
  1.6 holds it to 58% again.

Each repair has a bench case that fails on release 1.4's RTL at 16 and 20
banks (``make reason``, also in CI): ``order`` cases ``logo_refused`` and
``logo_parked``, ``minframes`` cases ``line_rate_single`` and
``line_rate_open``, ``quota`` cases ``group_full`` and ``oldest_wrap`` and
``linkreset`` case ``cut_at_sof``. ``notice_flood_all`` (eight ports, 64
exchanges each ended while the emulator is held) now passes and runs in the
``order`` run. The design review lists the faults as G1 to G5.

Changes in 1.4 since 1.3
------------------------

* In ACTIVE the quota drop no longer removes a sequence while the port holds
  a slot or a frame is being written, however long the fabric waits between
  two frames, since every such slot backs a credit. The port reports
  ``link_active`` for it. Outside ACTIVE the drop still comes 4,095 CLK_FAB
  cycles after the last frame's end, since slots held in a link reset back
  no credit until the LRR (Slots and quota).
* Staging never waits for notice room. Each port has 4 of the 32 notice
  places: it queues an abort only while fewer than 4 of its notices are out,
  and learns of each one taken on the new input ``notice_done``. An ended
  index stays allocated until its abort is queued (Staging and order,
  Ending exchanges).
* An abort walk queues an abort only while fewer than 4 descriptors are
  queued or on their way, so it leaves half of the descriptor queue to the
  frames that follow the event (Ending exchanges).
* The RX FIFO holds two granules rounded up to a power of two, 16
  doublewords at 12 to 16 banks and 32 at 18 and 20, so a burst that waits
  for its grant at 20 banks no longer overflows it (Pool write bursts).
* After a link reset the TX FIFO flushes every beat written before the link
  was ACTIVE again, and no frame starts meanwhile, so a frame stored in part
  is no longer sent joined to the next one (TX FIFO).
* The port is synthesized at high effort, which brings its starting
  utilization in the frozen outline to 59.3% (58% +/- 1.5 by the floorplan
  check).

Each repair has a bench case that fails on release 1.3's RTL (``make
reason``, also in CI): ``quota`` case ``long_gap``, ``order`` cases
``notice_flood`` and ``abort_burst`` (at 16 and 20 banks) and ``grant_wait``
(at 18 and 20 banks), and ``linkreset`` case ``split_frames``. The design review lists them as F1 to F5.

Changes in 1.3 since 1.2
------------------------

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

Run release-1.6 gave SIGNOFF PASS at both levels, in both modes:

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
DRC, LVS                            clean                        clean
mutants, whole draw / control       30/30, 20/20                 27/30, 17/20
coverage, lines / branches          99.5% / 99.1%                99.5% / 98.8%
cells after synthesis               51,402                       82,376
placed cells                        54,804                       136,744
=================================== ============================ ============================

Every own check passed on the same build (``runs/release-1.6.rst``): flat
timing +50.0 / +11.6 ps, the largest crossing 88.1 ps, CLK_LINK_TAP
insertion 591.0 ps, forwarded clocks 12.3 ps, IR split 1.929% of 2.5%, floorplans 58.7%
(port) and 54.8% (top) at the start. ``make handoff`` ran on it and every hand-off check passed. ``signoff run
--release`` was not run.

Known limitations
-----------------

* The held-back pairs leave the RX FIFOs less room when all eight ports
  write at the line rate with the pool nearly full. In the ``quota`` case
  ``pairs_full`` at 16 banks port 7's RX FIFO peaks at 14 of its 16
  doublewords (12 on release 1.5's RTL), its longest wait for a grant is 6
  cycles (3), and the groups' free rows differ by up to 101 rows (32). No
  frame is lost there at 16 or 20 banks. Why the gap grows is not traced.
* ``pairs_full`` fails on the weaker mend that holds every pair back over
  a gap of 8 rows only at 16 banks. At 20 banks both forms pass it.
* With the emulator taking beats in 50% to 75% of its cycles, a trial form
  of ``pairs_full`` (not in the bench) filled one group while the other had
  24 to 32 free rows, on release 1.5's RTL and on this one, so the bench's
  probe of the pool groups (at most 8 rows) failed. A run of it without the
  probe lost no frame at 50%.
* At 20 banks the whole ``order`` run stops in ``index_sweep`` ("port 0
  peer could not send its frames"), and ``index_sweep`` fails alone there
  too, on release 1.4's RTL as on this one. The ``quota`` run's main part
  and its case ``lr_blocked`` fail at 20 banks, and ``linkreset`` at 12,
  because their quota figures assume the granules of 16 banks; release 1.4
  does the same. Not traced further.
* No case exercises the TX FIFO's rule that no frame starts while the flush
  after a link reset goes on: a copy without it passes ``split_frames``.
* No case checks that the context words are cleared after a fabric reset,
  which the owed notices need: a copy without the clear passes every run.
* A system reset that cuts the notice beat sent ahead of a sequence still
  sends the sequence, as a queued notice cut by it is lost.
* The reference model still wants a link loss's notices ahead of every later
  sequence of the port, which the specification no longer asks; no run has
  4 notices out at a loss.
* A sequence that the top drops (a lost frame, the quota drop) gives no
  ``seq_done``, so its exchange keeps its index until an ABTS, LOGO, PLOGI
  or link loss (design review, R3). No run covers 64 such exchanges.
* A ``seq_done`` that arrives after an ABTS, LOGO or PLOGI has freed its
  index and a new exchange has taken the index removes the new exchange's
  tag, so a later frame of the new exchange's first sequence is refused.
  Found by reasoning; no run reaches it.
* A link reset received while frames past the credit wait gives the fabric
  credit without slots (design review, E2). Not fixed, and no run covers
  it.
* Mutant survivors: none in the port's draw; the top's draw leaves 14, 17
  and 29 of the whole draw and 91 of the control draw as before, and 100
  and 105, faults of the ranks of ports 1 and 3. The case ``oldest_ports``
  fails on both in hand-made copies of the RTL built without assertions,
  but not in the sign-off's draw. Not traced.
* The port unit bench ``tests/unit/port_hold_tb.sv`` fails (answers 9 to 11
  expect RX_ID 0000 where the port answers with the index), as on release
  1.4's RTL. No make target or CI step runs it.
* The four-state reset check watches the pins from 8 CLK_SYS cycles after
  the release, since the dividers' phase is unknown from an all-X start
  until the release realigns them.
* ``signoff run --release`` was not run on release 1.6.
* The SRAMs have typical timing views only, derated by 10%, and 2 mW each,
  so the figures that rest on them are estimates.

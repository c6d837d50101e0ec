Pinerolo-FCSA 1.4
=================

Release 1.4 is release 1.3's logic with the five repairs below, laid out
anew at both levels: ``fcsa_port`` (146.6 x 99.6 um, placed eight times) and
``fcsa_top`` (630.4 x 420.1 um with its own logic and 26 SRAMs), in the
outlines frozen at release 1.0. The release run (run release-1.4, records in
``runs/``) laid out both levels from a clean checkout of commit 5c114b6 with
an empty build folder and signed them off on it.

Changes since 1.3
-----------------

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

Run release-1.4 gave SIGNOFF PASS at both levels, in both modes:

=================================== ============================ ============================
figure                              port                         top
=================================== ============================ ============================
verdict                             SIGNOFF PASS, 26 passed      SIGNOFF PASS, 28 passed
setup func SS / TT / FF             +33.5 / +143.3 / +199.3 ps   +46.1 / +201.8 / +282.3 ps
hold func SS / TT / FF              +42.3 / +23.3 / +10.2 ps     +31.3 / +21.0 / +12.5 ps
setup shift SS                      3.16 ns                      +218.5 ps
hold shift FF                       +10.2 ps                     +12.5 ps
static IR drop                      0.28%                        1.66%
power (TT, workload)                11.58 mW                     216.9 mW, ports included
DRC, LVS                            clean                        clean (DRC on 551 windows)
mutants, whole draw / control       30/30, 20/20                 27/30, 19/20
coverage, lines / branches          99.5% / 99.0%                99.5% / 98.8%
cells after synthesis               50,743                       60,027
placed cells                        54,314                       108,106
=================================== ============================ ============================

Every own check passed on the same build (``runs/release-1.4.rst``): flat
timing +7.2 / +10.5 ps, the largest crossing 91.3 ps, forwarded clocks
10.9 ps, IR split 1.94% of 2.5%. ``make handoff`` ran on it and every
hand-off check passed. ``signoff run --release`` was not run on these
layouts. The bench case ``grant_wait`` came after this run and has not been
through the sign-off command.

Known limitations
-----------------

* Each port has 4 of the 32 notice places, and an ended exchange keeps its
  index until its notice has one. While the emulator holds notices back, a
  LOGO or link loss that ends many exchanges therefore leaves each port at
  most 4 of them to reuse, and new exchanges beyond the free indexes are
  refused (``RX_REFUSED``). The ``order`` case ``notice_flood_all`` (eight
  ports, 64 exchanges each ended while the emulator is held, then new
  exchanges) fails on it, with 94 of 128 new exchanges refused, and is run
  only when named (``+case=notice_flood_all``), not by the sign-off. More
  places did not fit the top's scan chains (11 chains of at most 1,000
  flops).
* Eight ports at the full line rate with one-frame sequences outrun the
  re-sequencer's intake of complete sequences, which takes one in two
  CLK_FAB cycles while it gathers them behind a full release queue. Staging
  then waits and frames on credit are dropped as bad, with the emulator
  always ready. Found by a probe while writing ``notice_flood_all``, which
  leaves half of its peers' cycles empty to keep it out; release 1.3 does
  the same. Not fixed, and no case covers it.
* A frame whose SOF the framer has issued when the link leaves ACTIVE,
  while its first beat is still in the TX FIFO, counts in both
  ``TX_UNDERRUNS`` and ``TX_FLUSHED``. Found by a probe of ``split_frames``
  (an LR 210 cycles after a frame's SOF); release 1.3 does the same. Not
  fixed, and ``split_frames`` allows one extra underrun.
* No case exercises the TX FIFO's rule that no frame starts while the flush
  after a link reset goes on: a copy without it passes ``split_frames``.
* The ``order`` case ``grant_wait`` (eight ports at the line rate, bursts
  that wait for their grants, then group 0 of the pool full so that only
  group 1's four writers take bursts) came after the sign-off run. It passes
  at 12 to 20 banks on release 1.4's RTL and fails on release 1.3's at 18
  and 20 (``make reason``); it has not been through the sign-off command.
  At 16 banks it leaves port 5's RX FIFO at 14 of 16 entries, one short of
  a drop.
* With group 0 of the pool full, only group 1's four writers take bursts,
  which is less than eight ports bring at the line rate. Bursts then wait
  up to 15 CLK_FAB cycles and the RX FIFO overflows at 12 to 16 banks, with
  frames on credit dropped as bad (five full-size frames at once at 16
  banks; other timings of ``grant_wait``'s traffic at 12 and 14). Found by
  probes while writing ``grant_wait``; release 1.3 does the same. Not fixed.
* At 20 banks the whole ``order`` run stops in ``index_sweep`` ("port 0
  peer could not send its frames"), on release 1.3's RTL as on this one;
  each other case passes alone there. Not traced.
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
* Mutant survivors: none in the port's draw (110 of release 1.3's draw is
  gone with the abort walk's change), and the top's draw leaves 14, 17, 29
  and 91 as before.
* The port unit bench ``tests/unit/port_hold_tb.sv`` fails (answers 9 to 11
  expect RX_ID 0000 where the port answers with the index), on release 1.3's
  RTL as on this one. No make target or CI step runs it.
* The four-state reset check watches the pins from 8 CLK_SYS cycles after
  the release, since the dividers' phase is unknown from an all-X start
  until the release realigns them.
* ``signoff run --release`` was not run on release 1.4.
* The SRAMs have typical timing views only, derated by 10%, and 2 mW each,
  so the figures that rest on them are estimates.


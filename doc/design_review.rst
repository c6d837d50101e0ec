Pinerolo-FCSA design review
===========================

The plan was reviewed before any design work, against the requirements alone.
The review worked concrete cases through the plan step by step and
recomputed its budgets, and it kept only faults that it could show with a
failing case. A second review, of the interface specification against the
plan, added six cases (S1 to S6). The fixes are now part of the plan and the
*Pinerolo-FCSA interface specification*.

Severity is one of:

* serious: a reachable case loses or corrupts data, deadlocks, or misses a
  target,
* moderate: the fault appears only at some parameter setting, or uses up a
  margin that another budget needs,
* minor: a figure in the plan is wrong with no effect on the design.

Each serious finding is covered by a testbench run (``+test=NAME``), a
protocol model or a flow run that fails without its fix. Each cover is
marked with its state at commit 26a8315 for the bench, at commit 50d5068 for
the models, which were not run again, and at the run named for layout
figures: it passes, it fails and is listed as open, or it is planned and does
not exist yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the context index taken from OX_ID[5:0], port 2 opening OX_ID
       0005h and 0045h puts both exchanges in entry 5, and the second
       overwrites the first while 62 entries are free. Two initiators that use
       the same OX_ID on one port are merged into one sequence, because S_ID
       is not kept.
     - serious
     - The port hands out the index as RX_ID from a 64-entry free list. A
       frame with RX_ID FFFFh is matched on (S_ID, OX_ID) in a tag table of
       exchanges in their first sequence. A frame that finds no free index
       is refused (P_RJT for class 2) and counted in ``RX_REFUSED``.
     - ``order`` with 0005h and 0045h on one port, one OX_ID from two S_IDs
       and 65 open exchanges (passes). ``class2`` for the P_RJT of a refused
       frame (passes).
   * - R2
     - At BB_CREDIT 2 on all ports and RDFS 2,112, the fabric holds 16
       credits worth 16 x 34 = 544 granules against a pool of 512. A credited
       frame finds no space and the RX FIFO overflows. Even at BB_CREDIT 1, a
       frame in flight and a ready slot on each port need 8 x 68 = 544.
     - serious
     - The slot follows the advertised RDFS. A port takes BB_CREDIT slots
       before its login accept and one slot with each R_RDY. Quotas count
       slots, and a quota write that would make the sum exceed 512 ends with
       an ERROR response. The R_RDY bound is stated for a port that has a
       ready slot.
     - ``model/credit.m`` with BB_CREDIT up to two (passes). ``quota`` with
       BB_CREDIT 2 and full-size frames on all ports, and a refused quota
       write (passes). ``login`` for the slots held before the accept
       (passes).
   * - R3
     - Quotas of 64 that count only staged data. Each port receives two
       30-granule frames of a three-frame sequence. After the second round
       480 granules are staged and 32 are free, so no slot can be set aside,
       no R_RDY goes out, the third frames never arrive and nothing
       completes. The quota drop never fires.
     - serious
     - A quota counts staged granules, held slots and the ready slot. A port
       at its quota with no complete sequence drops its oldest incomplete
       sequence and counts it in ``POOL_DROPS``. The emulator sizes the
       sequences it solicits to fit the quota less the credit slots.
     - ``model/credit.m`` (two ports, slot of two granules, pool of six,
       three-frame sequences), whose counterexamples become bench runs
       (passes). ``quota`` with a sequence larger than its port's quota
       (passes).
   * - R4
     - Ports 2 and 5 reach EOF of in-order frames in one cycle with both
       tails in group 0. Each append reads and rewrites an entry of the same
       single-port link memory, four accesses in one cycle, and a pipeline
       that writes a fixed two cycles after its read cannot wait. With
       minimum frames on eight ports, two link writes per frame come to 1.65
       a cycle, beyond one memory when the groups are unbalanced.
     - serious
     - Each granule's link entry is written once, when its successor is
       known, and the tail's pending entry is held in the context. Each link
       memory has an arbiter with a queue per port. The staging pipeline
       stalls for its link access, with forwarding across the stall. At most
       four writers share a group.
     - ``model/staging.m`` (passes). ``minframes`` (passes).
   * - R5
     - At 18 or 20 banks a link entry with the full SEQ_CNT needs
       9 + 4 + 4 + 16 = 33 bits in a 32-bit memory. At 12 or 14 banks a group
       has 6 or 7 phases, less one for release, fewer than the seven writers
       then allowed. At 20 banks the bank rows run into the staging area and
       top utilization reaches 55.9%.
     - moderate
     - SEQ_CNT is stored relative to the sequence's first (9 bits). The cap
       is four writers per group at every count. Slot size, rows and outline
       are derived again for the chosen count.
     - Elaboration check on ``NUM_BANKS``, which must pass at 12 to 20 even
       and stop at 10, 15 and 22: run once by hand, where synthesis stopped at
       13 and 22 and the simulator only warned (no committed run). Synthesis
       and placement at the chosen bank count (run both-levels-16-banks).
   * - R6
     - Port 3's link is down and its TX FIFO is full. Its next beat holds
       ``emu_tx_ready`` low and the other seven ports stop. In a second case
       the emulator alternates beats for ports 0 and 1 at 18 Gb/s each while
       both send at 27.9 Gb/s, and a FIFO runs dry about 720 bytes into a
       frame.
     - serious
     - ``emu_tx_*`` carries whole frames with back-to-back beats and the port
       on the first beat, and ``emu_tx_port_ready`` gives a ready flag per
       port. The framer starts a frame with credit and 8 beats or the last
       beat queued. A frame that runs dry ends with EOFa and counts in
       ``TX_UNDERRUNS``. A port whose link is down takes beats and discards
       them, counting frames in ``TX_FLUSHED``.
     - ``txpath`` with one link down while the others transmit, and with a
       gap inside an emulator frame (passes).
   * - R7
     - The tester raises ``scan_mode`` with the PLL stopped. If the
       functional-side enable of a glitch-free mux is cleared through a
       synchronizer on the stopped clock, SCAN_CLK is never enabled and no
       register shifts.
     - serious
     - ``scan_mode`` clears the functional-side enables directly. Only the
       SCAN_CLK side is synchronized.
     - Scan shift simulation of the whole top with its ports, started with
       ``clk_link`` held low (passes, run top-hold-and-insertion: 124
       chains, 111,123 flops, 0 mismatches).
   * - R8
     - At SS a divider flop's clock-to-output is 69 to 95 ps and a mux about
       75 ps, so a 60 ps clock root is really about 205 ps. With a 200 ps
       spine and a port tree of 150 to 200 ps, CLK_LINK insertion is 560 to
       610 ps against 595.
     - serious
     - The dividers move to the taps as clock gates of one type for all
       three clocks, and the entry is one buffer. Planned insertion is
       495 ps.
     - Insertion delay from the routed trees at SS and FF, flat (passes, run
       top-hold-and-insertion: 592.1 ps of CLK_LINK insertion against 595 at
       port 5's registers, 669.0 ps against 714 on the divided clocks).
   * - R9
     - With the three clocks split at the root, about 525 ps of each clock
       path is not shared. 5% OCV, late at launch and early at capture, adds
       40 to 52 ps to a 40 + 40 ps split, 120 to 132 ps against the 100 ps
       limit.
     - serious
     - One CLK_LINK trunk with the dividers at the taps leaves about 350 ps
       unshared. The split is 35 ps OCV, 25 ps at the port pins, 30 ps inside
       a port and 10 ps reserve.
     - Crossing report, both directions, SS and FF (fails, run
       top-hold-and-insertion: 72.5 ps inside a port alone, 153.8 ps between
       the top's and a port's CLK_FAB registers at SS, of which 83.7 ps is
       nominal and the rest the clock paths' 5% spread).
   * - R10
     - ``slot_ready`` leaves an allocator flop clocked at about 225 ps and
       reaches a port's credit flop clocked at about 410 ps, 185 ps apart.
       Pool writes from port flops reach SRAM clock pins that arrive 150 to
       250 ps earlier. Both break the 100 ps limit across the hierarchy.
     - serious
     - Top leaves are built to the latency of the port registers, taken from
       the port abstract. SRAM clock pins are leaves of the register tree.
       Transfers between top and port registers get the crossing split and
       are listed in the crossing report.
     - Flat timing across the hierarchy (passes, setup +11.1 ps and hold
       +10.2 ps, run top-hold-and-insertion). Crossing report (fails, see
       R9). The SRAM clock pins arrive with the registers
       near them (run top-clock-trunks).
   * - R11
     - On a linear spine the east tap is about 158 ps after the west one.
       Padding the west taps with cells balances them at SS, but at FF the
       118 ps of spine meets 95 ps of pad, because wire delay does not scale
       with the corner. That uses 23 of the 30 ps allowed between ports.
     - moderate
     - H-tree trunks with the same wire length to each tap.
     - Spread of clock arrival at the eight ports' pins from the routed top
       tree, SS and FF (8.7 to 38.0 ps, run top-hold-and-insertion; CLK_FAB
       at SS is over the plan's 30 ps, within the skew limit).
   * - R12
     - Eight ports within 30 ps plus a port that uses its 80 ps skew limit
       give 110 ps across the hierarchy, against 100.
     - moderate
     - Skew inside a port is planned at 60 ps.
     - The project's skew check at port and top (passes: 11.6 ps inside a
       port, 97.2 ps across the levels, run top-hold-and-insertion).
   * - R13
     - The longest port-to-bank wire is about 470 um, not 300.
     - minor
     - The plan gives 473 um. It still fits one CLK_FAB cycle.
     - Routed timing of the pool write paths at 16 banks (passes: the top's
       CLK_FAB setup slack is +110.2 ps in the flow's final report, run
       top-hold-and-insertion).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The emulator and the AHB master run on CLK_SYS, but the block gave
       them neither the clock nor its phase. A divider outside the block
       starts at any of four CLK_LINK phases against the one inside, so the
       ``emu_*`` and ``ahb_*`` budgets count from an edge that the outside
       logic does not have.
     - serious
     - CLK_SYS leaves the block on ``emu_clk`` and ``ahb_hclk``, defined as
       generated clocks on those pins, and the emulator and the AHB master
       must use them. The ``emu_*`` and ``ahb_*`` budgets count from CLK_SYS's
       mean arrival at the top's registers, and the forwarded clocks leave
       the same tree, so the difference between a forwarded clock at its pin
       and that mean is to be held to 30 ps once the tree exists.
     - Top timing in ``func`` at SS and FF with the ``emu_*`` and ``ahb_*``
       delays counted from CLK_SYS at the top's registers (passes in the
       sign-off run). The 30 ps bound between a forwarded clock at its pin
       and that mean is measured flat (fails, run top-hold-and-insertion:
       both outputs 38.4 ps after the mean at SS, 20.7 ps at FF, since their
       buffers hang on leaves of the tree). All bench runs clock their
       emulator and AHB models from ``emu_clk`` and ``ahb_hclk`` (in place).
   * - S2
     - The SOFi frame of a three-frame sequence is dropped for its CRC. The
       other two arrive, the End_Sequence frame completes the sequence, and
       it is released without its first frame.
     - serious
     - The descriptor carries ``rxd_sofi``, and only a SOFi frame opens a
       sequence. Frames of a sequence without one are dropped, and that
       sequence is never released.
     - ``order`` with a lost SOFi frame (passes).
   * - S3
     - LR arrives while the port owes R_RDYs and holds no slots. The link
       reset gives the fabric its full credit back, the owed R_RDYs still go
       out afterwards, and the LRR can be sent before any slot is held. The
       fabric then holds credit that no pool space backs, and the RX FIFO can
       overflow.
     - serious
     - Entering LRR_SEND cancels the owed R_RDYs. The port sends LRR only
       once it holds ``credit_target`` slots.
     - ``linkreset`` with owed R_RDYs and no ready slot (passes).
       ``model/credit.m`` with LR and LRR among its messages (passes).
   * - S4
     - The link drops with exchanges open. Their indexes are freed only by a
       Last_Sequence End_Sequence frame, which never comes, so after a few
       link losses the free list is empty and every new exchange is refused.
       The emulator is not told that the exchanges ended.
     - serious
     - On link loss (``link_up`` falling) the port frees every allocated
       index and reports each on a descriptor with ``rxd_abort``. The top
       drops what it staged for the index and sends one notice per index on
       ``emu_rx_*``. A LOGO or PLOGI ends the exchanges of its S_ID and an
       ABTS the one that it names, with the same descriptors and notices.
     - ``linkreset`` with link loss and open exchanges, one notice per index
       (passes). ``rst_link`` with open exchanges, then new exchanges accepted
       (passes). ``login``, whose second part (the exchanges scenario) has
       a LOGO, a PLOGI and three ABTS on two initiators' exchanges, each
       freed index taken again (passes on the RTL in Verilator, fails with
       PLOGI taken out of the logout decode).
   * - S5
     - Port 3 shows ``emu_tx_port_ready[3]`` high but holds no transmit
       credit, and the fabric returns no R_RDY for a while. The emulator
       starts a frame of 134 beats, the TX FIFO fills at 16, the framer waits
       for credit, and ``emu_tx_ready`` stays low for all eight ports until the
       R_RDY comes. An ACK_1 or an accept, which go first, can also take the
       last credit after the emulator sampled the flag.
     - serious
     - A port raises its flag only while its transmit credit covers the
       frames in its TX FIFO, the new frame and a waiting answer. The
       responder uses only credits beyond those of the FIFO's frames and, for
       30 CLK_SYS cycles after the flag falls, of one frame started on it. The
       steering keeps a port's flag low from a frame's first beat until the
       beat is in the FIFO, so a stale flag cannot start a second frame.
     - ``txpath``, whose second part (the txcredit scenario) has the last
       credit taken by an ACK_1, a PRLI accept or a two-beat emulator frame,
       the emulator's sample moved across the race, and ``emu_tx_ready`` held
       low at most 16 cycles while another port has room (passes on the RTL
       in Verilator). With the flag blind to the frames in the TX FIFO,
       txpath fails in its first part at port 2's flag, and the txcredit
       scenario alone fails on the stall limit. A first beat that another
       port holds back for more than 24 cycles can still lose its credit to
       the responder, and no run reaches that case.
   * - S6
     - The exchange context first planned for the context table holds
       OX_ID, SEQ_ID, the first and the expected SEQ_CNT, head, tail and the
       tail's pending link entry, 92 bits. The table has one 64-bit word for
       each index, so that context does not fit, and a second word would
       need a second table read for each descriptor.
     - minor
     - The word holds SEQ_ID, the expected SEQ_CNT, head, tail, the tail's
       word count and rotation, a broken flag and an opening stamp. OX_ID
       stays in the port's tag table, the first SEQ_CNT is not needed since
       frames are appended in SEQ_CNT order, and the tail's next granule goes
       into the link memory when the next frame is appended. The RTL was
       built this way, so only the plan was wrong.
     - The plan's layout (Context word), read from the staging RTL. The
       runs ``order``, ``quota`` and ``linkreset`` stage, park, break and
       drop sequences through every field (pass).

Review of the clock trees
-------------------------

The first full pass left the clock arrival difference at crossings across
the levels at 153.8 ps against 100, because the three clocks reached the
registers of the two levels at different latencies (plan, Revisions after
the first full pass). The trees were reworked so that all three clocks
reach the registers of both levels at one latency, and the new clock budget
(plan, Clock distribution) was reviewed against the requirements alone, as
an architecture change. The reviewer had no part in the rework.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A port's PCS output register is clocked 490 ps after ``clk_link``
       at SS. Counted from the pin, the 355 ps output delay leaves
       889 - 355 - 26.7 = 507 ps, and clock to output alone reaches 550 ps.
       The plan gave no minimum input delay.
     - serious
     - None in the design. The PCS budgets count from the mean arrival at
       the ports' CLK_LINK_TAP registers, not from the pin, so the insertion
       delay is not part of them, and the minimum delays are 0. The plan
       (Boundary budgets) now says so, and the integration notes give chip
       integration the latency to time the PCS against.
     - Top timing in ``func`` at SS and FF with those budgets (sign-off).
   * - C2
     - A top CLK_FAB register to a port CLK_LINK register: the nominal
       budget between top and port left out the port register's distance
       from its own tree's mean, so the sum is 58 ps against 37 left.
     - serious
     - The reset pipelines, which are the top's registers in most such
       transfers, hang on chains from their own column tap, so their paths
       part at the tap like those inside a port. The port's registers lie
       within 6 ps of their tree's mean (11.3 ps of skew in a port, run
       clock-one-latency). The crossing check measures every case flat.
     - ``check-timing-crossings`` (flat, both corners).
   * - C3
     - Two clocks at the top: each top tree padded to its own clock's
       port latency puts CLK_FAB and CLK_SYS at the top up to 41 ps apart,
       71 ps with the registers' spread, against 43 left.
     - serious
     - All three top trees aim at one latency, the mean of the ports'
       registers over the three clocks, and the port's clock pins carry
       equal loads so that the ports' clocks arrive together. Seen in the
       first layout of the rework: CLK_FAB to CLK_SYS at the top reached
       114.5 ps with the trees padded per clock.
     - ``check-timing-crossings`` (flat, both corners).
   * - C4
     - Skew across the hierarchy with the 5% OCV spread added: a top and a
       port register of one clock part at the centre, 68 + 53 = 121 ps.
     - none
     - No fault. Skew is the range of the mean of early and late arrival
       over a clock's registers, the measure of sign-off's clock check; the
       OCV spread is judged at each transfer by the crossing check and by
       flat timing.
     - ``check-timing-skew``.
   * - C5
     - The FF column is a uniform scaling, but padding cells and wire scale
       differently between corners (0.57 for the tap cells, 0.65 for the
       trunk), so a top padded at SS arrives about 7 ps early at FF.
     - moderate
     - Padding uses LVT buffers like the trunk, and every check is made at
       both corners. The FF figures are measured, not planned.
     - The crossing, skew and forwarded-clock checks at FF.
   * - C6
     - Leaving shift: ``scan_mode`` closes one side of each clock mux
       asynchronously, and the functional side opens only after the
       SCAN_CLK synchronizer has cleared, so a runt pulse or both sides open
       at once would corrupt state.
     - moderate
     - The gates are integrated clock gates, whose enable latch holds while
       the clock is high, so a closing side ends its pulse whole. The
       functional side opens only after two SCAN_CLK edges, so SCAN_CLK
       must run to leave shift, and functional state is undefined across a
       mode change and needs a reset (integration notes).
     - ``modechange`` in ``tb/run.sh``: func to shift and back with both
       clocks running, once in each CLK_LINK phase of CLK_SYS, no tap output
       with a phase shorter than half a CLK_LINK period, traffic after the
       full reset (passes). It probes inside the design, so it is not one of
       the sign-off bench's runs.
   * - C7
     - Figures that did not follow: wire lengths, the keep-out's position,
       the pin counts of the routed state, a top tree said to start 80 ps
       early, and lockup latches said to cover skew inside a port.
     - minor
     - Corrected in the plan.
     - -

Review of ECO 1
---------------

ECO 1 changes three protocol rules of the interface specification: the
login rule with a debt (Transmit), the steering's flags held low while
another port's beat waits (Transmit steering), and the drain of frames past
the credit in OFFLINE (Link state, Port details). A reviewer who had no part
in the change read the requirements and those sections before and after the
change, and tried to break the new rules with concrete cases: credit at 0, 1
and the login limit, a loss in each link state, and each domain's reset
alone. Covers are marked with their state on the patched sources of ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``rst_link_n`` falls while the port drains frames past the credit in
       OFFLINE. In the first draft of the change the reset set
       ``wait_low``, and a slot that the top set aside during the reset
       stays ready, so ``slot_ready`` was never seen low again, no slot was
       taken and ``link_up`` never fell.
     - serious
     - The reset sets ``wait_low`` only once ``link_up`` is low, and no
       slot is taken while ``rst_link_n`` is low.
     - ``linkreset`` case ``beyond_rst_link`` (fails on release 1.1, passes
       on ECO 1).
   * - E2
     - LR received while frames past the credit still wait in the RX FIFO.
       LRR_SEND takes slots until ``held`` reaches the credit, and gives the
       fabric its whole BB_Credit, but the frames already waiting take slots
       as they are written, so the fabric is given credit for buffers that
       are not there.
     - serious
     - Not fixed in ECO 1. The fault predates the change and needs a
       fabric that sends past its credit and then a link reset. A fix would
       count the frames that end with ``held`` at 0, let the next takes
       repay them, and keep LR_SEND and LRR_SEND taking while that count is
       above 0. Listed as open in the release note.
     - No run.
   * - E3
     - The Link state section said that ``link_up`` falls when the port
       enters OFFLINE, which the drain now delays.
     - minor
     - The section now says that ``link_up`` falls after the drain, with
       its bound.
     - -
   * - E4
     - Smaller points: the bound of 24 + 6 x F CLK_FAB cycles is loose for
       F of 5 or more whole frames; a ``slot_take`` with ``link_up`` low was
       not specified (it is ignored, now stated); the pin table's wording of
       ``link_up``; the bench sends only 3 frames past the credit.
     - minor
     - Specification text corrected. The bound and the bench's frame count
       stay as they are.
     - ``linkreset`` cases ``beyond_*`` (bound checked with 3 frames).
   * - E5
     - Cases tried with no fault found: a loss by OLS, by NOS and by a
       LINK_CTRL disable during the drain; credit 0, 1 and 15 at the loss;
       ``rst_sys_n`` and ``rst_fab_n`` alone during the drain; a frame cut
       by the loss; a quota that drops a sequence during the drain; a held
       first beat of 25, 60 and 140 cycles; a login that sets the limit
       below the frames kept and below the frames sent.
     - none
     - -
     - ``linkreset`` cases ``beyond_ols``, ``beyond_nos``,
       ``beyond_disable``, ``beyond_credit1``, ``beyond_credit15``;
       ``txcredit`` cases ``held25_*``, ``held60_*``, ``held140_*``,
       ``login_below_kept``, ``login_below_sent``. The resets of the other
       domains, the cut frame and the quota drop during the drain were
       worked through on paper and have no run.

Review of release 1.3
---------------------

Release 1.3 changes the dividers in a full reset, the re-sequencer's intake
and notices, the end of an exchange (at the top's ``seq_done``) and the
quota drop's wait (plan: Data flow, Clocks and modes, Pool and granules). A
reviewer who had no part in the changes read the requirements and the plan
and worked concrete cases through them. The first version of the dividers
stopped the divided clocks 16 CLK_LINK cycles into a full reset; R1 and R4
were found in it and led to the dividers that release 1.3 has. R9 came
later, from a bench case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - With the divided clocks stopped in a full reset, a reset controller
       clocked by ``ahb_hclk`` that holds the pins for 8 of its cycles never
       counts past 4, so it never releases them, and the interconnect stalls
       for every reset.
     - serious
     - Fixed: the dividers run through a full reset and are realigned at
       its release one cycle past the CLK_SYS phase, so the next divided
       edges come a whole period later.
     - Bench case ``reset_clocks`` in every run; ``tests/unit``
       clocking bench.
   * - R2
     - The quota drop's 4,095-cycle wait while a slot is held ran from the
       slot running out, so a fabric that leaves more than 7.28 us before
       a sequence's last frame, or sends more than 11 full frames back to
       back with the quota blocked, loses the sequence.
     - serious
     - Partly fixed in release 1.3: the wait starts again at the end of
       each frame of the port. Fixed in release 1.4 (F1): in ACTIVE the top
       drops nothing while the port holds a slot.
     - ``quota`` cases ``held_slot``, ``lr_blocked`` and ``long_gap``.
   * - R3
     - A sequence that the top drops (a lost frame, the quota drop) gives
       no ``seq_done``, so its exchange keeps its index; 64 such exchanges
       on one port leave no index for new ones.
     - serious
     - Not fixed. ABTS, LOGO, PLOGI and a link loss still end the exchange
       and free the index (the port's own walk, not ``seq_done``), so the
       index comes back once the originator aborts the exchange, as its
       error recovery does. Without that, the index stays in use. Listed as
       open in the release note.
     - No run.
   * - R4
     - With the stopped dividers, a full reset shorter than the 16-cycle
       run-on restarted the counters while the clocks ran, giving a period
       of 2 CLK_LINK cycles.
     - moderate
     - Fixed by R1's change: the realignment never shortens a period,
       however long the reset.
     - Bench case ``reset_clocks``; ``tests/unit`` clocking bench.
   * - R5
     - Keeping the tag until the re-sequencer takes the sequence leaves a
       window in which a new exchange with the same OX_ID hits the old tag.
     - minor
     - No change. The intake takes a complete sequence without waiting for
       a place in the release queue (a full queue chains it), so the window
       is the wait behind at most seven older offers and a register, tens
       of CLK_FAB cycles, while the originator reuses an OX_ID only after
       the exchange's reply.
     - No run.
   * - R6
     - The 13-bit opening stamp of the quota drop wraps after 4,096
       openings (about 70 us of minimum frames), so a sequence left open
       longer compares as younger.
     - moderate
     - Fixed in release 1.5 (G4): each port's staging keeps a rank of
       opening for every exchange index in registers in place of the
       stamp, and the quota drop takes the open index of rank 0.
     - ``quota`` case ``oldest_wrap`` (8,190 sequences between the two at
       16 banks, 4,094 at 20).
   * - R7
     - One age bit for each pair of ports cannot order several waiting
       sequences of one port against another port's.
     - minor
     - No change: each port's staging offers one sequence or notice at a
       time and waits until it is taken, so the bits order the ports'
       offers exactly. The plan now says so.
     - ``order`` case ``ports_order``; the model's order check in every
       run.
   * - R8
     - The plan gave about 315 CLK_FAB cycles for a full frame at the line
       rate; at 77.5% of cycles with a word it is about 346, 350 with fill
       words. The cell table names ``fab_stages[4]``, which release 1.3 no
       longer has.
     - minor
     - The frame figure is corrected. The cell table is that of release
       1.1's build, as its heading says.
     - -
   * - R9
     - With the release behind, the ``seq_done`` of an exchange's second
       sequence can come after the End_Sequence frame (with
       Last_Sequence) of its last sequence but before a frame that the
       fabric delivered behind it. The port freed the index at that
       ``seq_done``, refused the late frame, and the last sequence was
       lost. Found after this review by the bench, not by the reviewer.
     - serious
     - Fixed: ``seq_done_last`` tells the port whether the staged sequence
       itself has Last_Sequence, and only such a sequence frees the index.
     - ``order`` case ``index_sweep``, which fails on the RTL of commit
       6c9874a.

Faults found in release 1.3
---------------------------

Simulation of release 1.3's top level against the interface specification
found five faults that lose or corrupt frames with legal input. Release 1.4
mends each of them where it arises. Each cover is a bench case that fails on
release 1.3's RTL (commit dd2611d) with the text that ``make reason`` holds
it to, and passes on release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - A two-frame sequence within the quota less ``BB_CREDIT`` slots, whose
       second frame the fabric sends 13.8 us after the first on the credit
       that it holds. The quota drop came 4,095 CLK_FAB cycles after the
       first frame's end, and the second frame was dropped alone.
     - serious
     - The port reports ``link_active``. In ACTIVE a held slot backs a
       credit, so the top drops nothing while the port holds a slot or a
       frame is being written. The 4,095-cycle wait stays outside ACTIVE,
       where the LRR may wait for a slot.
     - ``quota`` case ``long_gap``; ``lr_blocked`` still passes.
   * - F2
     - A LOGO that ends 40 exchanges whose sequences wait for a stalled
       emulator. Notices beyond the 32 places held the port's staging, its
       RX FIFO overflowed, and 12 of the next 20 frames on credit were
       dropped as bad.
     - serious
     - Each port hands over a notice only while fewer than 4 of its
       notices are out, and the top returns each notice taken on
       ``notice_done``. The notice queue never fills, and staging never
       waits for it. Release 1.4 held the aborts back instead, which G1
       found and release 1.5 replaces.
     - ``order`` cases ``notice_flood`` and ``notice_flood_all`` (eight
       ports, 64 exchanges each).
   * - F3
     - A LOGO that ends 24 exchanges, followed six fill words after its EOF
       by frames of another originator. The walk queued an abort a cycle
       while staging takes a descriptor in two, the descriptor queue was
       full at the next frame's SOF, and the frame was dropped as bad.
     - serious
     - An abort is queued only while fewer than 4 descriptors are queued
       or on their way, so a walk leaves half of the queue to frames.
     - ``order`` case ``abort_burst``, at 16 and 20 banks.
   * - F4
     - At 20 banks, a burst request that waits for its grant while the
       frame keeps arriving. The RX FIFO of 16 doublewords held a granule
       of 10 and only 6 more, and a frame was dropped as bad.
     - serious
     - The RX FIFO holds two granules rounded up to a power of two (16
       doublewords at 12 to 16 banks, 32 at 18 and 20).
     - ``order`` case ``grant_wait``, at 18 and 20 banks.
   * - F5
     - An LR one cycle after an emulator frame's SOF, with the next frame
       stored in part. The flush stopped when the link was ACTIVE again,
       the write side discarded that frame's rest, and the framer sent its
       stored part joined to the following frame under one good CRC.
     - serious
     - The flush goes on after the link is ACTIVE again until every beat
       written before that is gone, and no frame starts meanwhile.
     - ``linkreset`` case ``split_frames``.

Faults found in release 1.4
---------------------------

Simulation of release 1.4's top level against the interface specification
and the requirements found five more faults that lose frames or miscount
them with legal input. Release 1.5 mends each of them where it arises. Each
cover is a bench case that fails on release 1.4's RTL (commit 6eebd86) with
the text that ``make reason`` holds it to, at 16 and 20 banks, and passes on
release 1.5's.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - A LOGO that ends 64 exchanges while the emulator takes nothing. The
       abort walk waited for the port's notice places, so 60 ended indexes
       stayed allocated and 12 of 16 new exchanges were refused; and the
       park places still held the frames of ended exchanges, so a later
       out-of-order sequence of another exchange was lost.
     - serious
     - An abort frees its index and drops the open sequence and parked
       frames at once. Its notice goes with it while the port has a notice
       place, and is owed otherwise: the port sends it later on a
       descriptor of its own, or a new exchange on the index carries it and
       the re-sequencer sends it ahead of the index's next sequence.
     - ``order`` cases ``logo_refused`` and ``logo_parked``;
       ``notice_flood_all`` (eight ports, 64 exchanges each) now passes and
       runs in the order run.
   * - G2
     - Eight ports at the line rate with one-frame sequences. Behind a full
       release queue the re-sequencer's intake took one sequence in two
       cycles, staging waited, and frames on credit were dropped as bad.
     - serious
     - The intake takes a sequence in every cycle but one in which a chain
       read may hold the previous boundary write back, and a gathered chain
       enters the release queue with its last write still to go.
     - ``minframes`` cases ``line_rate_single`` and ``line_rate_open``.
   * - G3
     - One port fills group 0 of the pool (a lone writer took group 0 on a
       tie), then seven ports bring full-size frames at once. Group 1's
       four writers took less than the line rate, and an RX FIFO
       overflowed.
     - serious
     - The first grant of a cycle takes the group with more free rows, so
       one port alone spreads its granules over both groups. Pairs of
       grants are balanced since release 1.6 (H1).
     - ``quota`` case ``group_full``.
   * - G4
     - A sequence left open while 8,190 others opened and closed (4,094 at
       20 banks). The quota drop compared wrapped stamps and dropped a
       newer sequence in place of the oldest (R6).
     - moderate
     - A rank of opening for every index in registers (see R6).
     - ``quota`` case ``oldest_wrap``.
   * - G5
     - A link reset 17 to 28 cycles after an emulator frame's SOF. The
       frame behind it was counted in both ``TX_UNDERRUNS`` and
       ``TX_FLUSHED``.
     - moderate
     - A frame whose SOF the framer has issued counts in ``TX_UNDERRUNS``
       only; the flush counts only frames that the framer has not started.
     - ``linkreset`` case ``cut_at_sof`` (96 trials).

Faults found in release 1.5
---------------------------

Simulation of release 1.5's top level against the interface specification
and the requirements found a fault that loses frames sent within credit,
and a requirement target that had been moved instead of met. Release 1.6
mends both. The bench case is held by ``make reason`` to fail on release
1.5's RTL (commit 39fb661) at 16 and 20 banks, and passes on release 1.6's.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - Ports 0 and 1 receive the same stream at the line rate, frame for
       frame, port 1 one open sequence and port 0 one-frame sequences that
       are released. Every pair of grants put port 1 in the group that
       port 0's releases did not refill, until that group had 6 free rows
       and the other 256. Seven ports then brought four frames each with the
       emulator held, the bursts had one group's four writers, and 21 of the
       28 frames were dropped as bad (14 of 28 at 20 banks).
     - serious
     - A pair is held back while one group has more than 4 free rows more
       than the other and room for two more writers, and the second port
       takes that group a cycle later (Frame pool).
     - ``quota`` case ``pair_drift``.
   * - H2
     - The port's starting utilization was 59.8% of its frozen core, and
       the floorplan check and the flow had been moved to a 60% target in
       place of the requirement's 58%.
     - moderate
     - The check and the flow hold the port to 58% +/- 1.5 again. The die
       stays frozen and the core keeps 0.54 um to its edge instead of
       1.08 um, which gives 58.7% at the start.
     - ``make check-floorplan-port``, in CI and in the release run.

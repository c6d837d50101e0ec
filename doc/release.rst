Pinerolo-FCSA 1.2
=================

Release 1.2 is release 1.1 with ECO 1, made as a functional ECO on release
1.1's routed databases: ``fcsa_port`` (146.6 x 99.6 um, placed eight times)
and ``fcsa_top`` (630.4 x 420.1 um with its own logic and 26 SRAMs) keep
their pins, pin order, outline and clock trees. It is built from commit
d285cbd, whose release run (run release-1.2) was a ``make signoff`` from a
clean checkout with an empty build folder, followed by ``make handoff-eco``.
Release 1.1 stays buildable exactly as it was: ``make`` rebuilds it from
the same sources, and the ECO starts from its routed databases.

Changes since 1.1
-----------------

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

The rules are in the interface specification, marked ECO 1 (Transmit,
Transmit steering, Port details, Where requests meet), the method and goals
in the plan (ECO 1), and the review of the new rules in the design review
(Review of ECO 1).

Contents
--------

* The RTL of both levels, frozen, with the changes after the freeze named in
  the README, and the testbench with its reference model: twelve sign-off
  runs and two runs that probe inside the design.
* Constraints of both levels in ``func`` and ``shift``, and the flow from RTL
  to GDS with scan, floorplan, power grid, clock trunks and trees, routing and
  the scripted hold rounds (``make signoff``).
* The hand-off views (``make handoff``): GDS of the port and of the top with
  its ports merged, the port's LEF and Liberty at SS, TT and FF with its clock
  latency, routed netlists and SPEF of both levels, standalone constraints of
  each mode and level, pin orders, the crossing report and a manifest
  (integration notes, Hand-off views).
* ECO 1 (``eco/``): the RTL and bench patches, the netlist change by cone
  transplant, the layout script on each level's routed database, its
  sign-off configurations with a frozen table and goals, and its hand-off
  views (``make handoff-eco``), written in ``build/eco/handoff`` like the
  release's.
* The interface specification, the plan, the design review, the integration
  notes and the records of the runs.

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

Run release-1.2 rebuilt release 1.1 and gave SIGNOFF PASS at both of its
levels again, with every figure equal to run release-1.1's. The ECO levels:

=================================== ============================ ============================
figure                              port, ECO 1                  top, ECO 1
=================================== ============================ ============================
verdict                             SIGNOFF OPEN, 26 passed,     SIGNOFF OPEN, 28 passed,
                                    open: gatesim                open: levels (the port's)
frozen: added / removed / moved     904 / 87 / 203 cells         164 / 42 / 4 cells
setup, func SS                      +56.9 ps                     +82.0 ps
hold, func FF                       +9.4 ps                      +12.5 ps
flat timing, setup and hold         +53.4 ps, +12.1 ps
crossing, largest                   37.3 ps (port alone)         79.6 ps (flat), limit 100
insertion, CLK_LINK_TAP             563.9 ps, limit 595
forwarded clocks                    26.0 ps, limit 30
static IR drop                      0.33%                        1.66%, sum 1.99% of 2.5%
DRC, LVS                            clean                        clean (551 of 2,752 windows)
=================================== ============================ ============================

Release 1.2 is recorded (``runs/signoff.csv``) but not signed off: the
port's gate-level run ``rst_link`` fails from one random start state, for a
fault of the top that release 1.1 has too (Known limitations). ``signoff
run --release`` was therefore not run on the ECO levels. Release 1.1 stays
the signed-off state. Every own check passed on the ECO's layouts.

Known limitations
-----------------

* After ``rst_link_n`` a port's loss notice can wait in staging for a place
  in the release queue while the emulator drains slowly. Staging then takes
  no descriptors, the port's bursts stop, and a frame that the fabric sends
  on a returned R_RDY overflows the RX FIFO and is dropped as bad, so its
  sequence is lost. Release 1.1 has it too. The sign-off's gate-level runs
  of the ECO's port reach it from one random start state; release 1.1's
  RTL fails with ``+test=rst_link +seed=25`` from a start of zeros.
* A link reset received while frames past the credit wait in the RX FIFO
  gives the fabric credit without slots (design review, E2). No run covers
  it.
* Five mutants survive the sign-off benches: 108 of the port's draw and 15,
  17, 29 and 91 of the top's. Two show only inside the design and are caught
  by ``modechange`` and ``crcwrap`` in ``tb/run.sh``, one is proved at the
  port's receive front from a start of zeros, and two change only an order
  that the specification leaves free.
* The top's equivalence proof takes an x of the RTL as a don't-care. The
  release buffer reads past the end of its storage before its first flush.
* The SRAMs have typical timing views only, derated by 10%, and 2 mW each,
  so the figures that rest on them are estimates. The top is timed with the
  port's abstract; flat timing of both netlists is the project's own check.

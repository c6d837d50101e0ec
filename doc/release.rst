Pinerolo-FCSA 1.1
=================

Release 1.1 is the eight-port speed adapter hardened at two levels in ASAP7:
``fcsa_port`` (146.6 x 99.6 um, placed eight times) and ``fcsa_top``
(630.4 x 420.1 um with its own logic and 26 SRAMs). It is built from commit
793129c, whose release run (run release-1.1) was a ``make signoff`` and a
``make handoff`` from a clean checkout with an empty build folder.
Release 1.1 is signed off: the sign-off command gave SIGNOFF PASS at both
levels in that run, and every own check passed.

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
* The interface specification, the plan, the design review, the integration
  notes and the records of the runs.

Changes since 1.0
-----------------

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

=================================== ============================ ============================
figure                              port                         top
=================================== ============================ ============================
verdict                             SIGNOFF PASS, 27 passed      SIGNOFF PASS, 29 passed
setup, func and shift, SS           +59.4 ps, 3.53 ns            +81.2 ps, 4.53 ns
hold, func and shift, FF            +9.5 ps, +10.2 ps            +12.5 ps, +12.5 ps
flat timing, setup and hold         +53.5 ps, +12.1 ps
crossing, largest                   37.7 ps (port alone)         79.6 ps (flat), limit 100
insertion, CLK_LINK                 563.1 ps, limit 595
forwarded clocks                    26.0 ps, limit 30
static IR drop                      0.33%                        1.66%, sum 1.99% of 2.5%
DRC, LVS                            clean                        clean (551 of 2,752 windows)
=================================== ============================ ============================

The release bars (``signoff run --release``) passed at both levels on the
same build, with nothing pending and the figures compared against
``runs/signoff.csv``: port 28 checks passed, top 30. Every own check passed
on the same layouts, and ``make handoff`` wrote its 25 files with every check
passing.

Known limitations
-----------------

* Five mutants survive the sign-off benches: 108 of the port's draw and 15,
  17, 29 and 91 of the top's. Two show only inside the design and are caught
  by ``modechange`` and ``crcwrap`` in ``tb/run.sh``, one is proved at the
  port's receive front from a start of zeros, and two change only an order
  that the specification leaves free.
* The top's equivalence proof takes an x of the RTL as a don't-care. The
  release buffer reads past the end of its storage before its first flush.
* A peer that sends beyond its credit and then loses its link could leave
  the RX FIFO undrained and the port in OFFLINE. A first beat held back on
  the emulator stream for more than 24 cycles, or a queued frame whose
  credit a login request lowers, can lose its transmit credit to the
  responder. No run reaches these cases.
* The SRAMs have typical timing views only, derated by 10%, and 2 mW each,
  so the figures that rest on them are estimates. The top is timed with the
  port's abstract; flat timing of both netlists is the project's own check.
* The models of the credit and staging protocols were last run at commit
  50d5068.

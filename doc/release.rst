Pinerolo-FCSA 1.0
=================

Release 1.0 is the eight-port speed adapter hardened at two levels in ASAP7:
``fcsa_port`` (146.6 x 99.6 um, placed eight times) and ``fcsa_top``
(630.4 x 420.1 um with its own logic and 26 SRAMs). It is built from commit
26a8315, whose release run (run release-1.0) was a ``make signoff`` and a
``make handoff`` from a clean checkout. Release 1.0 is not signed off.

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

Sign-off
--------

The release run ended in SIGNOFF FAIL at both levels. Gate-level simulation
fails run ``rst_link`` from some random start states, at both levels and on
the RTL too: a frame that a link loss cuts while it waits in a port's RX FIFO
gives up its slot before its first burst, its bursts then take the first
slot after the link returns, and later sequences of that port are lost
without a notice. The fix, ``link_up`` held until the port's receive path is
empty, came after the release run in commit 6e386a0. It passes every bench
run from random start states at RTL and on the port's synthesized netlist,
and needs both layouts and the whole sign-off again. The top's ``levels`` check failed
with the port's run, and its ``size`` check only on a pending row that is
now removed. Every other check of the sign-off command and every own check
passes:

================================ ============================ ============================
figure                           port                         top
================================ ============================ ============================
setup, func and shift, SS        +55.7 ps, 3.21 ns            +41.1 ps, +184.1 ps
hold, func and shift, FF         +9.4 ps, +8.9 ps             +13.1 ps, +13.1 ps
flat timing, setup and hold      +27.6 ps, +10.3 ps
crossing, largest                40.0 ps (port alone)         93.4 ps (flat), limit 100
insertion, CLK_LINK              590.1 ps, limit 595
forwarded clocks                 21.7 ps, limit 30
static IR drop                   0.19%                        1.66%, sum 1.85% of 2.5%
DRC, LVS                         clean                        clean (551 of 2,752 windows)
================================ ============================ ============================

Known limitations
-----------------

* The ``rst_link`` fault above.
* CLK_LINK insertion has 4.9 ps of margin and the largest crossing 6.6 ps.
  The top's CLK_SYS tree spreads its registers over 52 ps once routed, where
  the tree builder's estimate gives about 5 ps.
* Four mutants of the top's draw survive the sign-off bench. Two show only
  inside the design and are caught by ``modechange`` and ``crcwrap`` in
  ``tb/run.sh``, one is proved at the port's receive front from a start of
  zeros, and one changes only an order that the specification leaves free.
* The sign-off command's equivalence proofs of surviving mutants read a
  file that it does not write, so none is proved by it.
* The top's equivalence proof takes an x of the RTL as a don't-care. The
  release buffer reads past the end of its storage before its first flush.
* A first beat held back on the emulator stream for more than 24 cycles, or
  a queued frame whose credit a login request lowers, can lose its transmit
  credit to the responder. No run reaches either.
* The SRAMs have typical timing views only, derated by 10%, and 2 mW each,
  so the figures that rest on them are estimates. The top is timed with the
  port's abstract; flat timing of both netlists is the project's own check.
* The models of the credit and staging protocols were last run at commit
  50d5068.

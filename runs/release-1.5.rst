Release 1.5
===========

Run release-1.5 is the second release run of release 1.5. The first (run
release-1.5-first) passed the sign-off command at both levels but read
CLK_LINK_TAP insertion 596.0 ps against the limit of 595 ps, at a CLK_LINK
register of port 6, and its mutation check left three mutants in the ranks
of the quota drop. Commit 39fb661 pads the port's CLK_LINK and CLK_SYS trees
with BUFx2 in place of BUFx4, and commit 3211c74 adds the bench case
``quota:oldest_ports``. Run release-1.5 laid out both levels from a clean
clone of commit 39fb661 with an empty build folder, and the sign-off
command ran with ``--record`` on the port, then on the top, followed by
``make ir-split``, ``make -k own-checks``, ``make handoff`` and ``make
images`` on the same build. The verdict lines are in
``runs/excerpts/release-1.5-*.txt``. The reason runs, the scan chains, the
floorplans and the top's hold rounds are as in ``runs/release-1.5-first.rst``.

Port trees
----------

With the BUFx2 pad the port's trees end, by the estimate after the tree, at
180.6 ps (CLK_LINK, one pad) and 182.5 ps (CLK_SYS, two pads) against the
CLK_FAB aim of 178.7 ps. From the routed port's views (slow corner):

========== ================================ ================================
clock pin  release-1.5-first, mean / latest release-1.5, mean / latest
========== ================================ ================================
clk_link   176.3 / 190.6 ps                 170.2 / 184.5 ps
clk_fab    167.0 / 185.7 ps                 167.5 / 186.7 ps
clk_sys    157.4 / 172.4 ps                 172.7 / 189.2 ps
========== ================================ ================================

The earlier CLK_LINK also relaxes the PCS ready inputs' shift hold at the
top: after the shift round, which leaves them alone, the worst shift hold in
the router's timer was +12.1 ps, and CLK_LINK_TAP setup +64.2 ps.

Results
-------

Run release-1.5 gave SIGNOFF PASS at both levels, and every own check and
hand-off check passed:

=================================== ============================ ============================
figure                              port                         top
=================================== ============================ ============================
verdict                             SIGNOFF PASS, 26 passed      SIGNOFF PASS, 28 passed
setup func SS / TT / FF             +39.0 / +153.0 / +209.9 ps   +84.1 / +225.6 / +296.4 ps
hold func SS / TT / FF              +34.0 / +22.5 / +10.4 ps     +32.3 / +21.4 / +13.0 ps
setup shift SS                      3.36 ns                      +311.6 ps
hold shift FF                       +9.7 ps                      +7.7 ps
static IR drop                      0.20%                        1.66%
power (TT, workload)                11.66 mW                     220.7 mW, ports included
mutants, whole draw / control       30/30, 20/20                 27/30, 17/20
coverage, lines / branches          99.5% / 99.1%                99.5% / 98.8%
cells after synthesis / placed      51,402 / 54,720              82,467 / 137,730
=================================== ============================ ============================

Own checks, before and after the pad:

=============================== =================== ===================
figure                          release-1.5-first   release-1.5
=============================== =================== ===================
CLK_LINK_TAP insertion          596.0 ps (FAIL)     587.4 ps
skew across the levels          87.0 ps             76.5 ps
flat setup / hold               +39.9 / +11.2 ps    +67.6 / +11.5 ps
largest crossing                83.0 ps             85.1 ps
crossing in a port alone        50.0 ps             40.7 ps
transfers in one clock          46.6 ps             42.9 ps
forwarded clocks                3.9 ps              7.1 ps
SLVT share, port / top          1.0 / 3.8%          1.3 / 4.2%
IR split                        1.840%              1.855%
=============================== =================== ===================

Scan shift (128 chains, 0 mismatches), the four-state reset check on RTL and
netlist and the floorplan checks (port 59.8%, top 54.8% at the start) also
passed.

The top's mutant draw leaves 14, 17 and 29 of the whole draw and 91, 100
and 105 of the control draw. ``oldest_ports`` catches 94 now, but 100 and
105, faults of the ranks of ports 1 and 3, still survive the sign-off's
draw, although the case fails on each in a hand-made copy of the RTL built
without assertions. Why the two differ is not traced; both are listed as
open.

Not run
-------

* ``signoff run --release``: it compares with a record that a run of its
  own must write.
* The bench at 20 banks beyond the runs named in ``runs/release-1.5-first.rst``.

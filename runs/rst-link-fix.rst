Run rst-link-fix
================

Both levels laid out again on commit 53156dc, which holds the fix of the
release run's gate-level fault (``link_up`` held until the receive path and
the RX FIFO are empty, commit 6e386a0), and signed off from a clean clone
with an empty build folder. The pending list was emptied before the run.
The make line asked for ``--record`` and ``--release`` together, which the
sign-off command refuses ("write it in a run of your own"), so the port's
sign-off stopped at once, make went on with the own checks, and both
sign-off runs were then started by hand with ``--record`` alone, port first.
``make handoff`` and the routed pictures followed on the same build. The
verdict lines are in ``runs/excerpts/rst-link-fix-port.txt``, ``-top.txt``
and ``-own.txt``.

Both levels ended in SIGNOFF PASS (port 27 passed, top 29 passed), and every
own check passed. Gate-level simulation passes all twelve runs on the
synthesized and the routed netlist of each level, from every start state.

=================================== ============================ ============================
figure                              port                         top
=================================== ============================ ============================
verdict                             SIGNOFF PASS, 27 passed      SIGNOFF PASS, 29 passed
setup func SS / TT / FF             +60.2 / +165.3 / +215.6 ps   +50.6 / +201.5 / +278.7 ps
hold func SS / TT / FF              +41.5 / +25.1 / +12.0 ps     +31.6 / +21.3 / +12.8 ps
setup shift SS / TT / FF            3.39 / 3.80 / 4.02 ns        4.70 / 5.03 / 5.21 ns
hold shift SS / TT / FF             +40.5 / +25.0 / +12.1 ps     +31.6 / +21.3 / +12.8 ps
static IR drop                      0.33%                        1.66%
power (TT, workload)                11.50 mW                     216.0 mW, ports included
mutants, whole draw / control       30/30, 19/20                 27/30, 19/20
coverage, lines / branches          99.3% / 98.8%                99.5% / 98.5%
cells after synthesis               50,024                       58,898
=================================== ============================ ============================

The own checks on the same layouts: flat setup +8.1 ps and hold +12.1 ps,
the largest crossing between domains 91.0 ps (CLK_FAB to CLK_SYS at the
top, SS), transfers in one clock between the levels 66.3 ps of mean, skew
78.0 ps across the levels and 9.7 ps in a port, insertion CLK_LINK_TAP
579.1 ps (limit 595) and CLK_SYS 632.7 ps (limit 714), forwarded clocks
23.6 ps at FF, IR split 0.334% + 1.663% = 1.997% of 2.5%, scan shift,
four-state reset, SLVT and floorplan passing.

The mutation check's proofs of survivors now run: the port's draw proves two
mutants in control logic equivalent. Survivor 108 stayed (the abort walk
after a link loss not waiting for the receive path), which led to the new
``linkreset`` case of run release-1.1. That case found a whole frame
refused at a disable on this RTL, so this run's layouts are not the
release's.

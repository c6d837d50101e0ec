Both levels routed
==================

Both levels from RTL to GDS at commit 50d5068 (``make final-port
abstract-port final-top`` in an empty build folder), the sign-off command on
each (``signoff run`` with ``--record``), and the project's own checks
(``make own-checks``). Figures are the sign-off run's unless named.

========================= ================== ===================== ================
figure                    port               top                   limit
========================= ================== ===================== ================
die                       146.7 x 99.6 um    630.6 x 420.4 um      --
core area                 14,085 um2         262,838 um2           --
starting utilization      57.9%              53.5%                 58%, 54%
cells after synthesis     49,204             59,175                --
placed cells              52,194             111,539               --
setup WNS, func SS        +52.9 ps           -15.2 ps              0
hold WNS, func FF         +9.7 ps            +13.0 ps              0
hold WNS, shift FF        +10.0 ps           +13.0 ps              0
router markers            0                  0                     0
power                     11.6 mW            not recorded          --
IR drop                   0.197%             8.22%                 0.5%, 2.0%
verdict                   PASS               FAIL                  PASS
========================= ================== ===================== ================

The flow's own final reports, at the slow corner with extracted wires, give
the port CLK_LINK +46.7, CLK_FAB +79.9, CLK_SYS +130.9 ps and hold +10.1 ps
at the fast corner, and the top CLK_LINK +398.6, CLK_LINK_TAP -52.8,
CLK_FAB +123.5, CLK_SYS +188.4 ps and hold +13.1 ps after its hold rounds on
the routed database (func with 10 ps of margin, then shift).

The top's CLK_LINK_TAP misses are the PCS inputs. The layout before the last
RTL change (commit cbe94d1) met them by 31.1 ps. The port's internal path from
``pcs_tx_ready`` now takes 310.6 ps of setup in its timing view, against
265.9, and the top's reference registers for the PCS budgets, the reset
pipelines at the column taps, arrive about 210 ps after the port's clock pin
where the port's own registers arrive 126 ps after it. The tree builder
delays the pipelines to the latency that the port's view models, which is
longer than the port's real one.

The port's run passes every check. Before the last RTL change it failed
only ``gatesim``: the ``linkreset`` run failed from a random start state at
seed 1, on the synthesized and the routed netlist and in the RTL, because a
take made in the first cycles after a short OFFLINE answered the top's
``slot_ready`` from before the loss (fixed in commit 50d5068).

The top's run passes bench, coverage, mutants, gate-level simulation,
equivalence, crossings, electrical, clocks, constraints, power, corners,
macros, routing and LVS. It fails:

* size: 58,369 cells against 54,000,
* slack: setup/func/SS at -15.2 ps on six PCS inputs (the flow's own report
  gave -52.8 ps),
* ir: 7.9% on VDD and 8.2% on VSS at a staging context table, against 2.0%,
* rtl: 73 of 11,780 registers of the allocator do not pair with the RTL,
  since synthesis joins equal lane registers, while the equivalence check
  passes. A ``[[retimed]]`` entry for the allocator, tried in a run of this
  check alone, left 1,528 registers unpaired and was taken back.

* drc: 1,410 M6 wires over the 640 nm width limit and 330 V7 vias short of
  their M7 enclosure, around the clock trunks near (220, 195),
* levels: no run of the port's own is found to have judged its GDS, although
  the port's whole run on the same layout passed.

The run ended in SIGNOFF FAIL after 2 hours (the DRC deck took most of it).
Its hold slack is +13.0 ps at FF in both modes, and its power 125.1 mW. The
run was the third attempt: the first was stopped by the
machine running out of memory with the own checks beside it, and in the
second a make with another thread count rebuilt the layouts under it.

The own checks (``make own-checks``) on the same layouts:

================================= =============================================
check                             result
================================= =============================================
scan shift, port                  14 chains, 12,466 flops, 0 mismatches: PASS
scan shift, top with ports        124 chains, 111,123 flops, 0 mismatches: PASS
four-state reset, RTL and netlist 40 groups of control pins, 0 unknown: PASS
flat timing                       setup -41.6 ps on the PCS inputs (func SS),
                                  hold +6.5 ps: FAIL
skew and insertion                skew 8.4 ps in a port, 52.0 ps across the
                                  levels; insertion 600.4 ps on the reset
                                  pipelines (CLK_LINK_TAP, 595): FAIL
crossings                         port alone 54.0 ps: PASS; flat 120.1 ps,
                                  CLK_SYS port to CLK_FAB top: FAIL
SLVT share                        1.4% port, 5.2% top: PASS
floorplan, channels               all items PASS (12.0 um channels)
IR split                          port 0.197%, top 8.22%, sum 8.42%: FAIL
================================= =============================================

Both levels at 16 banks
=======================

``make port top early-top`` after the bank count went back from 12 to 16
(12 banks cannot carry the write rate of eight ports, see the plan's section
First synthesis and the planned size) and after the RTL fixes that the first
bench runs called for. The flow settings are those of
top-scan-en-two-periods. Figures are from the placed DEFs' reports
(``build/<level>/reports/place.summary``), slow corner, ideal clocks, scan
flops, 5% derates and the setup uncertainty in.

========================= ============= ============== ==============
figure                    port          top            limit
========================= ============= ============== ==============
CLK_LINK WNS              99.1          633.2          0
CLK_LINK_TAP WNS          --            40.8           0
CLK_FAB WNS               88.6          133.4          0
CLK_SYS WNS               19.1          27.4           0
TNS                       0             0              0
hold WNS, fast corner     +0.6          -7.3           0 (repaired after the tree)
cells                     44,134        86,997         --
starting utilization      58.2%         54.6%          58%, 54%
placed utilization        60.3%         55.8%          --
SLVT share, placed        3.1%          1.1%           28%
========================= ============= ============== ==============

The top's count includes its tap cells and the placement's repair buffers.
Its start, after the floorplan, was 57,674 cells. The early sign-off runs
passed at both levels (port on its placed DEF, top on its synthesized netlist
with the port's three timing views). Hold is not yet repaired, because the
clock tree has not been built, and nothing was routed.

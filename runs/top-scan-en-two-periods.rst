Both levels with scan_en bounded at two periods
===============================================

``make ci-flow ci-equivalence top ir-port image-port test-place-checks-top
early-port`` with the final settings: chains stitched at both levels, the
fanout limit of 32, the port's M5 straps every 5.4 um, the top's M8 straps
every 10 um, and at the top scan_en bounded by a maximum delay of two
CLK_LINK periods. The package then had 12 banks, so the top here has 22
SRAMs; the run at 16 banks that followed is both-levels-16-banks.

Port
----

=============== ================= ==================
clock           WNS global place  WNS detailed place
=============== ================= ==================
CLK_LINK        122.0             120.4
CLK_FAB         73.4              75.5
CLK_SYS         22.7              29.3
=============== ================= ==================

No endpoint fails. Hold at the fast corner +0.7 ps before the tree, overflow
0.0999, 44,892 cells and 7,294 um2 of standard cells (60.4%). The chains
take 21.8 mm of wire. scan_en reaches its 10,578 flops through 716 nets in
10 levels, at most 32 loads a net. The static IR estimate gives 1.43 mV
(0.227%) on VDD against the 0.5% share, at 14.8 mW. The CI path passed: the
floorplan check, its 19 cases, the place checks and their 6 cases, the
equivalence proof, and the early sign-off run (SIGNOFF PARTIAL, 5 items
passed).

Top
---

=============== ================= ==================
clock           WNS global place  WNS detailed place
=============== ================= ==================
CLK_LINK        660.1             657.9
CLK_LINK_TAP    150.0             82.7
CLK_FAB         209.3             78.3
CLK_SYS         27.3              27.3
=============== ================= ==================

No endpoint fails at either stage. The worst scan_en path has 361 ps in
hand at ``u_port4/scan_en`` against its 1,777.8 ps bound, and its hold has
178 ps. Hold elsewhere is -4.3 ps at the fast corner before the tree.
Overflow 0.0994. Synthesis met its estimate with 7 ps to spare (53,528
cells, area 18,186.8). Cells 54,201 at the floorplan, 65,422 after global
placement and 65,928 after detailed placement, standard-cell area 9,903 um2
(53.5% with the macros). Global placement removed 933 buffers of synthesis
and put in 1,196 port buffers and 11,076 repair buffers, 640 of them on
scan_en, whose tree now has 649 nets in 19 levels. The place checks, the
floorplan check (18 items) and the top's place check cases pass. The chains
take 31.7 mm of wire.

Open
----

* Hold is not repaired before the tree at either level.
* Neither level has been routed, so the denser M5 straps, the finer M8
  straps and the chain wires are untested for congestion and DRC.
* The top's scan_en tree is 19 levels deep; its insertion delay is bounded
  only by the two-period limit.
* No shift simulation has run on the chain lists yet.

Pictures: ``build/fcsa_top/fcsa_top_placed.png`` and
``build/fcsa_port/fcsa_port_placed.png``.

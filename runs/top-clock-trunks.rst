Top clock trunks
================

The first top with its own trunks (``flow/scripts/top_trunks.tcl``) built
both H-trees from RVT ``BUFx12f`` with a repeater at most every 70 um, eight
stages from the ``clk_link`` pin to a tap, and left the trees below the taps
to the tree builder with its stock buffers and a leaf fanout of 32. Reading
the clock paths after the tree (slow corner, 5% late derate in, ps):

================================== ============== ==============
arrival at                         first build    second build
================================== ============== ==============
tap generator's clock gate         369            324
tap output                         465            397
port clock pin (port 0)            576            461
top register, CLK_FAB              834            about 660
top tree below tap 4, CLK_FAB      363 to 376     243 to 262
================================== ============== ==============

Each trunk stage cost about 40 ps, and the top's tree took six levels below
tap 4 with a leaf fanout of 32, so the top's registers came about 100 ps
after the ports' and past the 714 ps insertion limit. The second build
(commit 793fbe0) changed three things:

* LVT ``BUFx16f`` in the trunk with a repeater at most every 130 um, six
  stages to a tap,
* LVT buffers for every tree (both levels),
* a leaf fanout of 64 during the tree step, which saved a level of the top's
  tree.

The two trunks are twins: every buffer of the SCAN_CLK trunk sits beside its
CLK_LINK twin. The centre tap's three segments fold north and back, so all
five taps are three 74 um segments behind the centre. After the second build
the top's registers and the ports' registers sit about equally far behind
their tap (about 250 ps), which is what the plan's hierarchy budget asks
for. The figures above are the router's own estimate before routing; the
measured insertion, skew and crossing figures come from the timing checks
after routing.

The SRAM clock pins are sinks of the centre tap's trees like the registers.
In the first build a link-list memory's clock arrived at 714 to 829 ps and
the registers near it at 712 to 834 ps, so no separate macro tree was
formed and the pins were not taken off and added back.

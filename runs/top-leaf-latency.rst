Top leaf latency
================

The tree builder balances each of the fifteen tap outputs on its own. On the
routed top of commit e638b65 the project's timing checks (slow corner, flat,
all eight ports with their parasitics) found:

* the centre tap's CLK_LINK tree, which clocks only the link reset
  synchronizer, 131.6 ps ahead of the reset pipeline registers at the other
  taps, over the 100 ps allowed across the levels,
* the top's CLK_FAB registers on average 47 ps ahead of the ports' in the
  worst crossing pair, which with the clock paths' spread made 117.3 ps of
  arrival difference between a port register and a top register.

``flow/scripts/top_leaf_latency.tcl`` now pads a centre tap tree at its root
with LVT ``BUFx4`` buffers until the mean arrival of its registers, by the
router's estimate after the tree, is within half a buffer's delay of the
ports' registers (a port's clock pin plus the port's own 126 ps for
CLK_LINK, 157 ps for CLK_FAB and 156 ps for CLK_SYS from its sign-off run).

================================== =============== ================= =================
slow corner, ps                    no padding      CLK_FAB and       CLK_LINK padded
                                   (e638b65)       CLK_LINK padded   alone (cbe94d1)
================================== =============== ================= =================
buffers added, CLK_FAB / CLK_LINK  0 / 0           2 / 5             0 / 5
skew across the levels             131.6           54.4              64.6
largest crossing difference        117.3           133.3             120.8
CLK_LINK_TAP insertion             616.4           616.6             615.5
================================== =============== ================= =================

The estimate put the padded CLK_FAB registers 2.5 ps after the ports'; the
routed crossing report put them 52.8 ps after, about twice the delay that the
two buffers were meant to add, so the worst crossing moved from one side to
the other and grew. CLK_FAB and CLK_SYS are therefore left as built and only
the CLK_LINK tree is padded. Why the routed delay of the padding differs so
much from the estimate was not traced.

Not mended by either: the reset pipeline registers at the column taps reach
616 ps of CLK_LINK insertion against 595, because the tree builder delayed
them to the ports' modelled latency; and the crossing differences, which
hold about 70 ps of clock path spread (5% each way on some 700 ps of
unshared clock path) before any offset between the levels.

Clocks at one latency
=====================

After run top-hold-and-insertion the flat crossing check failed at 153.8 ps
against 100, and the forwarded clocks at 38.4 ps against 30. The three
clocks reached the registers of the two levels at different latencies. In a
port, CLK_FAB ended 51 ps after CLK_LINK. The top's tree builder brought
CLK_FAB to a port's pins up to 34 ps after CLK_LINK, with one more level in
its branch. The top's own CLK_FAB registers sat 35 to 75 ps ahead of the
ports'. CLK_LINK insertion was 592.1 ps of 595, so nothing could be padded
later.

The clock budget was worked through again (plan, Clock distribution) and
reviewed (design review, Review of the clock trees). These runs built it,
each on the RTL of commit 19000d9, from placement of the port to the routed
top, and then ran ``make check-timing``.

What changed
------------

* Trunk: five buffers (``BUFx24``) from the entry to a column tap in place
  of seven, and the centre tap straight off the centre. The trunk to a
  column tap came out at 281 ps, the same as before: the longer segments
  cost what the buffers saved. The double-width rule on the trunk nets was
  not kept by the router, which routed every segment at the default width.
* Tap generators: their clock gates and OR gates taken to LVT ``ICGx2`` and
  ``OR2x6``, 65 ps from the trunk to a tap's output against 96 ps.
* Column branches: one buffer a clock beside each column tap to the two
  ports' pins, in place of the tree builder's two to three levels, 39 ps
  against 89 to 130 ps. The tree builder now works only below the centre
  tap.
* Port: an entry buffer at each clock pin, so that the three pins carry the
  same load, and CLK_LINK and CLK_SYS padded at their roots to CLK_FAB's
  mean register arrival. Without the entry buffers the ``clk_fab`` pin
  carried 7.0 fF against 0.6 fF on ``clk_link``, and CLK_FAB reached the
  ports' pins 16 ps late. A ``BUFx4`` there took 36 to 45 ps, a ``BUFx12f``
  about 20.
* Top leaves: the centre tap's three trees padded to one aim, the mean of
  the ports' registers over the three clocks, and the column taps' reset
  pipelines to their column's mean. The forwarded clocks' buffers take
  their input from the CLK_SYS tree net that brings their pins nearest the
  mean of the top's CLK_SYS registers.
* Estimates: the tree steps read the extraction rules, so their estimates
  foretell extraction. Before that, the estimate after the tree read the
  top's CLK_SYS tree 45 ps and the ports' registers 29 ps later than routed,
  and trees padded to each other by it came out up to 30 ps apart.

Results
-------

Own checks on the routed layouts, slow corner for setup, insertion and
crossings, in ps. Crossings give the largest clock arrival difference
between domains, flat and in the port alone.

================================== ======= ===== ========= ======== ========= ====== =========
layout                             flat    flat  crossings crossings CLK_LINK  skew   forwarded
                                   setup   hold  flat      port     insertion across clocks
================================== ======= ===== ========= ======== ========= ====== =========
before (top-hold-and-insertion)    +11.1   +10.2 153.8     72.5     592.1     97.2   38.4
trunk, taps, branches, each top    +47.8   +10.0 114.5     54.4     557.8     82.7   4.2
tree padded to its own clock
entry buffers (BUFx4), one aim     +26.8   +12.5 98.1      54.8     579.8     82.1   4.8
for the top's trees
BUFx12f entry buffers, aims        +38.5   +11.8 105.2     47.8     570.4     78.3   37.1
corrected by the estimate's error
extraction rules in the estimates  -19.5   +10.6 96.2      51.1     588.8     80.6   10.2
pads beside the port trees' roots, +32.0   +10.4 86.0      37.2     583.4     83.6   13.2
aims corrected again
the same on the RTL of the second  +27.6   +10.3 93.4      40.0     590.1     81.6   21.7
review (commit 26a8315)
CLK_LINK in the port never padded  +63.9   +10.8 113.4     49.2     566.9     75.5   15.4
past CLK_FAB (trial)
================================== ======= ===== ========= ======== ========= ====== =========

The third and fourth rows show how far the estimate after the tree can be
off: padding chosen on it moved the top's CLK_SYS registers 45 ps and the
forwarded clocks past their 30 ps. In the fifth, with the extraction rules
read, CLK_LINK in the ports took a second pad, its insertion rose to
588.8 ps, and the PCS inputs of port 6 needed hold buffers at both levels,
which cost flat setup 19.5 ps. Pads beside the roots of the port's trees
give steps of about 24 ps, and the port's three clocks then came within
3 ps of each other (160.4, 163.2 and 162.9 ps of mean latency).

In the last layout the ports' registers sit at a mean of 532 to 545 ps, the
top's CLK_FAB at 526 ps and its CLK_SYS at 545 ps. The largest crossing is
86.0 ps, and the largest mean difference of a transfer in one clock between
the levels 51.6 ps. CLK_LINK insertion is 583.4 ps, 11.6 ps under the limit.

On the RTL of the second review the port's CLK_LINK took a second pad,
7 ps past CLK_FAB, and CLK_LINK insertion rose to 590.1 ps. Stopping it short
of CLK_FAB gave 28 ps of margin there, but lowered the aim of the top's
trees, which then came 22 ps apart (CLK_FAB at 515.5 ps, CLK_SYS at 537.5 ps
with its registers spread from 508 to 571 ps), and the crossing from the
top's CLK_FAB to its CLK_SYS reached 113.4 ps. That trial was not kept, and
the release run (run release-1.0) reproduced the row before it.

The aims carry corrections for the estimate's error taken from these runs,
which a changed netlist can move. The top's CLK_SYS tree is the weak point:
its registers spread over 50 to 63 ps once routed, against about 5 ps by
the estimate with which it is built.

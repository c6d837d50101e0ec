Pinerolo-FCSA plan
==================

Pinerolo-FCSA is the data plane between a 32GFC fabric and an emulated
storage device. The fabric sees eight N_Ports, each behind a PCS lane.
The block answers login at line rate, returns buffer-to-buffer credit,
acknowledges class 2 frames, stages each exchange in a shared SRAM pool and
releases complete sequences, in order, on one 128-bit stream to the emulator.
Frames for the fabric come back on a second 128-bit stream and are steered to
the port that sends them. The kit is ASAP7.

Pins, registers and observable behaviour are defined in the *Pinerolo-FCSA
interface specification*. This plan adds the structure, floorplan, clocking
and budgets, and derives the main sizes. Where the two differ, the interface
specification wins. Figures that depend on a run are marked "to be
measured" until that run exists.

Data flow
---------

Receive, in one port:

* The link interface registers one 32-bit word per CLK_LINK cycle from the
  PCS, decodes ordered sets and runs the link state machine. The credit
  counter and the R_RDY request sit next to the decoder in CLK_LINK.
* A 2:1 gearbox packs frame words into doublewords for the frame checker in
  CLK_FAB, which checks the CRC, parses the header, assigns the exchange index
  and writes the frame into the RX FIFO (two granules rounded up to a power
  of two, 16 doublewords at 16 banks).
* The port asks the top for a pool burst of up to one granule. Once granted,
  the burst goes over the write crossbar into one bank group. After the
  frame's last burst the port offers a descriptor.

Receive, at top:

* The staging pipeline of the port reads the exchange's context, appends the
  frame's granules to the sequence through the link list, or parks the frame
  when it arrives ahead of its SEQ_CNT, and writes the context back.
* A sequence is complete when its End_Sequence frame and every frame before
  it are appended. Each port's staging offers one complete sequence or
  notice at a time and waits until it is taken, and the re-sequencer takes
  the ports' offers oldest first (an age bit for each pair of ports, ties to
  the lower port),
  walks each in SEQ_CNT order and sends it on ``emu_rx_*`` at 128 bits per
  CLK_SYS cycle. It reports each one it takes back to its port
  (``seq_done``, with ``seq_done_last`` when its End_Sequence frame has
  Last_Sequence), which only then removes the exchange's tag or frees its
  index, since the fabric may deliver a sequence's frames out of order.
* Notices of ended exchanges wait in a queue of their own, 32 places, beside
  the release queue of sequences. A flag on each entry of either queue marks
  where the other kind was taken in between, so the reader rebuilds the
  order of intake, and a notice never waits for a place in the release
  queue, which a slow emulator can keep full. Each port holds 4 of the 32
  places: an abort descriptor carries its notice (``rxd_notice``) only while
  fewer than 4 of the port's notices are out, and the top returns each one
  that the re-sequencer takes on ``notice_done``. The queue never fills and
  staging never waits for it.
* An abort never waits for a notice place. It frees its index and drops the
  index's open sequence and parked frames at once, so one event that ends 64
  exchanges of every port while the emulator takes nothing leaves every
  index free for new exchanges. A notice that finds no place is owed: the
  port keeps a bit for the index and sends the notice on a descriptor of its
  own once a place is free. If a new exchange takes the index first, the
  frame's descriptor carries the notice, staging keeps it in the index's
  context word, and the re-sequencer sends it just ahead of the index's next
  released sequence. A notice thus comes after every sequence that completed
  before its event and ahead of every later sequence of its index.

Transmit:

* The emulator sends whole frames on ``emu_tx_*``. TX steering writes each
  frame into the addressed port's TX FIFO (16 beats, written in CLK_SYS, read
  64 bits at a time in CLK_FAB).
* The framer sends responder frames first (login and PRLI accepts, ACK_1,
  P_RJT), then TX FIFO frames, adding SOF, CRC, EOF and fill words. A 1:2
  gearbox feeds the PCS one word per CLK_LINK cycle.
* A port's ready flag offers a frame start only with a transmit credit for
  it, and the responder leaves that credit to the frame, so a frame on the
  stream does not wait for an R_RDY while the other ports wait behind it.

Registers are reached over the AHB-Lite slave at top, which drives a register
bus in CLK_SYS to the eight ports.

The three widths carry the same rate, so no stage needs a wider path than its
neighbour:

================================== ===== ========= ===========
path                               bits  clock     rate
================================== ===== ========= ===========
PCS word, one port                 32    CLK_LINK  36 Gb/s
checker, framer, pool write        64    CLK_FAB   36 Gb/s
``emu_rx``, ``emu_tx``, TX FIFO    128   CLK_SYS   36 Gb/s
32GFC line, one port               -     -         27.9 Gb/s
================================== ===== ========= ===========

The PCS marks empty cycles with ``rx_valid`` low and holds the transmitter
with ``tx_ready`` low, because 36 Gb/s is above the line rate. At the line
rate a word is valid in 27.9/36 = 77.5% of CLK_LINK cycles.

Levels and names
----------------

We harden two levels. The names are fixed because the sign-off limits use
them.

=============== ============== ======================= ========================= ==============
level           module         instances               cells (synthesis)         routing
=============== ============== ======================= ========================= ==============
port partition  ``fcsa_port``  ``u_port0``-``u_port7`` 49,000 each               M1-M5
top             ``fcsa_top``   one                     59,000 of its own,        M1-M7, power
                                                       26 SRAMs                  on M8-M9
=============== ============== ======================= ========================= ==============

Top pin prefixes are ``pcs0_`` to ``pcs7_``, ``emu_rx_``, ``emu_tx_``,
``ahb_``, ``scan_`` and ``rst_``, with ``clk_link``, ``emu_clk`` and
``ahb_hclk``. The sign-off modes are ``func`` and ``shift``. SDC clock names
are ``CLK_LINK``, ``CLK_FAB``, ``CLK_SYS`` and ``SCAN_CLK``. A clock created
on an inner pin or an output keeps its source clock's name as a prefix (for
example ``CLK_FAB_GATE``, or ``CLK_SYS_EMU`` on ``emu_clk``), so the limits'
patterns still find it.

The pool size is set by one parameter, ``NUM_BANKS`` in ``fcsa_pkg``.
All other pool sizes are derived from it (see Bank count).

Clocks and modes
----------------

========== ===================== ============ ===================================
clock      source                period       domain
========== ===================== ============ ===================================
CLK_LINK   pin ``clk_link``      888.889 ps   link words, gearboxes, credit,
                                              R_RDY
CLK_FAB    CLK_LINK / 2 at taps  1777.778 ps  frames, FIFOs, pool, staging,
                                              re-sequencer
CLK_SYS    CLK_LINK / 4 at taps  3555.556 ps  emulator streams, TX FIFO write,
                                              registers, AHB
SCAN_CLK   pin ``scan_clk``      10 ns        every register in ``shift``,
                                              asynchronous to the others
========== ===================== ============ ===================================

``clk_link`` comes from the link PLL and is distributed as a single CLK_LINK
trunk to five taps (see Clock distribution). Each tap holds a clock generator
made of a 2-bit phase counter on CLK_LINK, three clock-gate cells of one type
and three glitch-free muxes of one type. The gates pass every CLK_LINK pulse,
every second one (CLK_FAB) and every fourth one (CLK_SYS). A divided clock is
therefore high for half a CLK_LINK period, rises with a CLK_LINK edge, and
only rising edges are used. Because the three clocks share the trunk and pass
through the same cells at the tap, they leave a tap within a few picoseconds
of each other at all corners.

The phase counters restart only under a full reset, released at all five
taps on one CLK_LINK edge through reset pipelines of equal depth. A reset of
one domain alone never moves the phase. The phase counters run through a
full reset, so the divided clocks keep their rate and the domain resets reach
the registers as in any other reset. When the release reaches the taps, every
counter is set one cycle past the CLK_SYS phase, so the next CLK_FAB edge is
two CLK_LINK periods away and the next CLK_SYS edge four: neither the
registers nor ``emu_clk`` and ``ahb_hclk`` ever see a divided period shorter
than the rated one. The CLK_FAB and CLK_SYS synchronizers stay asserted until
then, so their pipelines need only two stages, and each domain still leaves
reset within 8 cycles of its clock. From an all-X start, the counters are
unknown until that release.

Every crossing between CLK_LINK, CLK_FAB and CLK_SYS is a direct register
transfer timed at its real ratio. The 10-cycle R_RDY bound leaves no room for
synchronizing FIFOs. The slower side's phase is read from a toggle register in
the slower clock, so the faster side knows which of its edges coincides with
the slower one. Note that a crossing's hold check is against the same edge,
so the clock arrival difference at the two registers must be covered by the
data path's minimum delay.

CLK_SYS also leaves the block as ``emu_clk`` and ``ahb_hclk``. The emulator
streams and the AHB port are timed against these outputs, because a divider
outside the block would have no fixed phase to the one inside. Both outputs
and the ``emu_*`` and ``ahb_*`` registers are leaves of the top's CLK_SYS
tree, and the I/O budgets count from the forwarded clock at its pin.

========= ============= =========== ============================================
mode      ``scan_mode`` ``scan_en`` clocks
========= ============= =========== ============================================
func      0             0           CLK_LINK, CLK_FAB, CLK_SYS
shift     1             1           SCAN_CLK on every register
========= ============= =========== ============================================

The glitch-free muxes switch break-before-make. ``scan_mode`` clears the
functional side of each mux directly, without an edge of the clock being
left, so shift works with ``clk_link`` stopped. Only the SCAN_CLK side is
synchronized, and it is enabled after two SCAN_CLK edges. Since the forwarded
outputs are taken after the tap's mux, ``emu_clk`` and ``ahb_hclk`` carry
SCAN_CLK in ``shift``.

There is one reset pin per domain (``rst_link_n``, ``rst_fab_n``,
``rst_sys_n``), asserted asynchronously and released through a synchronizer
in its own clock. The reset synchronizers sit at the clock entry, and the
synchronous active-high resets reach the ports as levels. All other flops
use synchronous reset, because the ASAP7 scan flops have no reset pin. What
each reset does at the pins is defined in the interface specification,
section Resets.

Credit, slots and the R_RDY bound
---------------------------------

A port advertises BB_CREDIT buffers, and each credit that the fabric holds is
backed by a slot of pool space. With the transmitter idle and a slot ready,
the EOF to R_RDY time is counted in CLK_LINK cycles from the EOF word at the
PCS input pins:

========================================== ======
step                                       cycle
========================================== ======
PCS input register                         1
ordered-set decode                         2
credit decision on the ready slot          3
selector replaces the next fill word       4
PCS output register                        5
skid for a low ``pcs_tx_ready``            6
limit                                      10
========================================== ======

The plan uses 6 of the 10 cycles, a margin of 4 cycles (3.6 ns). The path
from the EOF word to the R_RDY stays in CLK_LINK. The ready slot is a level
that the top raised before the frame ended, so its crossing from CLK_FAB is
not on the path. The bound holds while
the port has a ready slot (``slot_ready`` high). The directed ``rrdy`` run
measures it as ``FIGURE rrdy_cycles`` (to be measured).

Pool and granules
-----------------

At the default ``NUM_BANKS`` = 16 the pool is sixteen 256 x 64 banks in two
groups of eight. A granule is one row across a group:

* granule = 8 banks x 8 bytes = 64 bytes (16 words, one pool burst)
* pool = 2 groups x 256 rows = 512 granules = 32 KB
* slot at RDFS 2,112 = ceil((24 + 2,112) / 64) = ceil(33.4) = 34 granules

Word j of a burst that starts in cycle t0 goes to bank (phase + t0 + j) mod 8
of its group. Writers in one group hold different phases, so two writers
do not meet in a bank. One phase per group is kept for the re-sequencer, which
leaves seven, and the allocator keeps at most four writers in a group. With
two groups that still lets all eight ports write at once, but one group alone
takes less than seven ports bring at the line rate (7 x 0.76 doublewords a
cycle against four writers, and only five phases at 12 banks). The first grant
of a cycle therefore takes the group with more free rows, so one port alone
spreads its granules over both groups, and a group runs out of rows only when
the pool is nearly full.

Two ports that request together are granted one in each group. That leaves
the gap between the groups' free rows as it is, while each release frees rows
in their own group, so two ports that keep requesting together, one of them
released and the other not, would drive the groups apart until one is empty.
A pair is therefore held back while one group has more than 4 free rows more
than the other and room for two more writers, and the second port takes that
group a cycle later. The gap is read a cycle late, and a cycle moves it by
three rows at most (one take, two frees), so the group with more rows is still
the one that the first grant takes. Over a wider gap a pair goes ahead only
while the group with more rows has its writers. Holding every pair back over
the gap would instead leave a nearly full pool's last rows in the other group
unused, while all bursts wait for one group's four writers.

The allocator grants at most one burst a cycle. With minimum frames (SOF, 6
header words, CRC, EOF and 6 fill words, 15 words) at the line rate, one port
starts a frame every 15 / 0.775 = 19.4 CLK_LINK cycles, or 9.7 CLK_FAB cycles.
Eight ports then ask for 8 / 9.7 = 0.83 bursts a cycle, within the one grant
a cycle. Each granule's link entry is written once, when its successor is
known, so the two link memories see the same 0.83 writes a cycle between
them. Eight ports of one-frame sequences also complete 0.83 sequences a
cycle, so the re-sequencer's intake takes a sequence in every CLK_FAB cycle
while it gathers them behind a full release queue. Only a cycle in which a
chain read may hold the previous boundary write back refuses one; that write
goes in the next cycle, before any read can reach its granule.

A port's use of the pool is its staged granules plus ``slot_size`` for each
slot it holds or has set aside. The top sets a slot aside only while the use
plus ``slot_size`` stays within the port's ``POOL_QUOTA``, and a port at its
quota with no complete sequence drops its oldest incomplete one after 255
CLK_FAB cycles. While the port holds a slot or writes a frame, the fabric may
still send the frame that completes the sequence. In ACTIVE each held slot
backs a credit of the fabric, which Fibre Channel lets it use after any gap,
so the port reports ``link_active`` and the top then drops nothing. Outside
ACTIVE slots held in a link reset back no credit until the LRR, which may
itself wait for a slot, so there the drop comes 4,095 cycles after the last
frame's end (a full frame at the 32GFC rate takes about 350 cycles). The register
block refuses quota settings that add up to more than 512. With that sum,
each port's quota is space that no other port can take, so a port that cannot
get a slot is held back only by its staged data, and its drop rule
frees it. If quotas could add up to more than the pool, ports within their
quotas could fill the pool between them, a port would wait for space held by
others, and no drop rule would fire.

The quota also limits credit. The port takes BB_CREDIT slots before its login
accept, so a quota below BB_CREDIT x ``slot_size`` holds the accept back. A
ready slot next to the held ones needs (BB_CREDIT + 1) x ``slot_size``, which
is 68 granules at BB_CREDIT 1 and RDFS 2,112. The reset quota of 64 is below
that, so the R_RDY bound at the full RDFS needs a larger quota for the port,
and eight such ports (8 x 68 = 544) do not fit the pool. At RDFS 2,024 or
below the slot is 32 granules and eight ports at BB_CREDIT 1 fit.

Context word
------------

Staging keeps one 64-bit word per exchange index in its port's context
table, a 64 x 64 register file. It is read for each descriptor and written
back when the frame is staged, and after a fabric reset every word is
written with zeros, one a cycle, before the first descriptor. The context first
planned held OX_ID, SEQ_ID, the first and the expected SEQ_CNT, head, tail
and the tail's pending link entry. That is 16 + 8 + 16 + 16 + 9 + 9 + 18 =
92 bits, which does not fit the word. The RTL keeps only what the staging
step needs from the table and moves the rest to registers, the port or the
link memory:

======= ============== ===== ================================================
bits    field          width content
======= ============== ===== ================================================
7:0     ``seq_id``     8     SEQ_ID of the open sequence
23:8    ``expected``   16    next SEQ_CNT to append
32:24   ``head``       9     first granule of the sequence
41:33   ``tail``       9     last granule of the last frame appended
46:42   ``tail_words`` 5     words in the tail granule
49:47   ``tail_rot``   3     bank rotation of the tail granule
50      ``broken``     1     a frame was lost, so the sequence is dropped when
                             it completes
51      ``notice_owed`` 1    the index's next released sequence takes the
                             index's notice along
63:52   -              12    unused, written as zero
======= ============== ===== ================================================

``tail_rot`` is ceil(log2(``NUM_BANKS`` / 2)) bits wide, 4 bits at 18 and 20
banks, which moves ``broken`` and ``notice_owed`` up by one. Up to release
1.4 the unused bits held a stamp of the order of opening for the quota drop,
which wrapped after 8,192 openings (design review, R6). The fields of the
first plan that are not in the word, and the staging state kept beside it:

=============================== ==============================================
field                           where it is kept
=============================== ==============================================
OX_ID                           the port's tag table, (S_ID, OX_ID) for each
                                index in its first sequence, in registers of
                                the exchange block; the top sees the index
first SEQ_CNT                   not kept: frames are appended in SEQ_CNT
                                order, so the link order is the release order
pending link entry: word count  the word (``tail_words``, ``tail_rot``)
and rotation
pending link entry: next        the link memory, written at the tail granule
granule and frame end           when the next frame is appended; the tail of
                                a complete sequence travels in its release
                                queue entry instead
open sequence flag              a register for each index, which the quota
                                pick and the read forwarding need without a
                                table read
order of opening                a 6-bit rank for each index in registers, 0
                                for the open sequence opened first, and a
                                count of open sequences; a new sequence takes
                                the count, and when one closes every rank
                                above it moves down one, so the quota drop
                                takes the open index of rank 0 however many
                                sequences opened since
parked frames                   four register entries for each port (index,
                                SEQ_CNT, End_Sequence, head, tail, word count
                                and rotation)
=============================== ==============================================

Bank count
----------

``NUM_BANKS`` may be 12 to 20 and must be even. The pool keeps 512 granules,
and a granule is as many doublewords as a group has banks. A check at
elaboration stops any other value. The table gives what moves with the
parameter (SRAM area includes the 2,575 um2 of context tables and link
memories; utilization as for the top outline below):

========== ====== ======== ====== =========== ======== ======= ========= ======== =======
banks      group  granule  pool   slot at     writer   row     row end   SRAM     top
                  bytes           RDFS 2,112  phases   length  (x, um)   (um2)    util.
========== ====== ======== ====== =========== ======== ======= ========= ======== =======
12         6      48       24 KB  45          5        148.3   266.3     11,002   51.8%
14         7      56       28 KB  39          6        173.0   291.0     12,406   52.8%
16         8      64       32 KB  34          7        197.8   315.8     13,811   53.8%
18         9      72       36 KB  30          8        222.5   340.5     15,215   54.8%
20         10     80       40 KB  27          9        247.2   365.2     16,620   55.9%
========== ====== ======== ====== =========== ======== ======= ========= ======== =======

* Writer phases are the group's banks less the one kept for release. The cap
  of four writers per group holds at all counts.
* A link entry holds the next granule (9 bits), the word count (5 bits), the
  rotation (3 or 4 bits) and a frame-end flag. The re-sequencer adds a
  sequence boundary above it in a gathered release chain (end flag, port and
  index, 10 bits). That is at most 29 bits, within the 32-bit link memory at
  all counts.
* A row is half the banks, each 16.72 um wide with an 8 um channel on its pin
  side, starting at x = 118. At 18 and 20 banks the row runs past x = 328
  into the staging area, so the rows, staging area and outline are placed
  again for those counts.
* The slot size, rows and outline are derived again when the bank count is
  set after trial synthesis. The first synthesis set it to 12 (see First
  synthesis and the planned size).

First synthesis and the planned size
------------------------------------

The first synthesis of the whole RTL (slow corner, mixed threshold voltage,
registers kept under their RTL names) gave these counts. The port's counts
do not depend on the bank count.

=============================== ============ ============ ============
netlist                         cells        registers    estimate
=============================== ============ ============ ============
``fcsa_port``                   41,285       10,578       26,000
``fcsa_top`` of its own, 16     55,485       11,226       18,000
banks
``fcsa_top`` of its own, 12     52,985       10,856
banks
total at 16 banks               385,765                   226,000
total at 12 banks               383,265
=============================== ============ ============ ============

The port is larger than planned because of the storage that the
specification fixes: the (S_ID, OX_ID) tag table (64 x 40 bits, about 12,100
cells with its compare), the TX FIFO (16 x 136 bits, about 6,300), the RX
FIFO (about 4,200) and the template set (16 x 64 bits, in the register block
of about 3,700). At the top, the eight staging pipelines with their parking
tables take about 21,000 cells, the re-sequencer 8,500, the write crossbar
7,300 and the allocator 4,300.

The bank count moves the total by 2,500 cells across the accepted range, 0.6%
of it, so it cannot bring the design near 226,000 cells. Neither padding nor
cutting of function was used to move the count.

The RTL grew after this first synthesis by the class 2 answer store in the
port (interface specification, Responder) and by registers kept under their
RTL names for register matching. At the RTL freeze the counts were 49,190
cells for the port and 59,283 for the top of its own, 452,803 in all, and the
sign-off count of the top is 58,406. We therefore correct the planned size to
about 450,000 cells after synthesis: eight ports of about 49,000 cells and a
top of about 59,000 of its own. The top's planned size in the sign-off limits
is 60,000 cells. The outlines were frozen at the RTL freeze (port die
146.61 x 99.63 um, top die 630.40 x 420.12 um), and later RTL changes are
placed inside them.

The count nearest the estimate, 12, does not carry the pool's write rate.
The allocator grants one burst a cycle, and a burst fills one granule of
``NUM_BANKS/2`` doublewords, so 12 banks take at most 6 doublewords a CLK_FAB
cycle, while eight ports at 27.9 Gb/s bring 8 x 0.78 = 6.2. The first bench
runs at 12 banks showed it as RX FIFO overflow under round robin. 14 banks
(7 doublewords a cycle) is the smallest count that carries the rate, with 12%
margin on the allocator, but it was not simulated. We build with 16, the
planned count with 29% margin and 26 SRAMs, and list 14 as a trial
for the next pass.

Emulator stream
---------------

``emu_rx_*`` carries 128 bits per CLK_SYS cycle, 128 x 281.25 MHz = 36 Gb/s,
against the goal of 27.9 Gb/s sustained with all eight ports loaded. The
re-sequencer reads a granule of G doublewords on its group's release phase in
G CLK_FAB cycles and sends it as G/2 beats, which take G/2 CLK_SYS cycles, the
same time. The read therefore keeps pace with the stream only when the next
granule's read starts right after the last one, and the double buffer hides
the link-list read between them.

A frame of B bytes (header and payload) costs ceil(B / 64) granules of 8
CLK_FAB cycles. That gives these upper bounds at 16 banks:

======================================== =========== =========
frame                                    granules    stream
======================================== =========== =========
2,136 bytes (full RDFS)                  34          35.3 Gb/s
24 bytes (header only)                   1           13.5 Gb/s
======================================== =========== =========

The workload run reports the sustained rate as ``FIGURE emu_gbps`` (to be
measured). Its frame mix must keep the granule fill above 27.9 / 36 = 77.5%
for the goal to be reachable at all.

Port partition floorplan
------------------------

The port is sized from the cell estimate at 58% starting utilization. Its
width is set so that four ports and three 12 um channels fit across the top,
and its height so that the two port rows leave room for two bank rows and
their buses.

=================================== ==========================================
item                                value
=================================== ==========================================
cells, estimate                     26,000
cell area, estimate                 4,200 um2 (about 0.16 um2 a cell)
core needed at 58%                  4,200 / 0.58 = 7,241 um2
outline                             104 x 70 um = 7,280 um2, 57.7%
measured after first synthesis      7,026 um2 of cells (with scan flops), so
                                    the core is 12,062 um2 and the die
                                    135.9 x 92.3 um, 58.2% at the start
                                    (run both-levels-16-banks)
=================================== ==========================================

The outline is derived again from the first synthesized cell area. A change
of the width moves the port columns and the top outline with it. The outline
was frozen with the RTL, and the repairs since then are placed inside it.
Release 1.5's repairs bring the port to 8,425 um2 of cells with scan twins,
which is 59.8% of the first core (144.45 x 97.47 um) and beyond the 58% +/- 1.5
that sized it. The die stays frozen at 146.61 x 99.63 um, and the core now
keeps 0.54 um (two rows, ten sites) to the die edge instead of 1.08 um. That
gives a core of 145.53 x 98.55 um = 14,342 um2 and 58.7% at the start. The
top keeps its placement 1 um off the port's edge, so the cells of the two
levels stay 1.54 um apart.

The port's 74 PCS pins are on its north edge. Everything else, 354 pins, is
on its south edge, with the three clock pins at the middle of that edge.
Pins on both edges are on M5, whose 0.048 um pitch gives 2,166 tracks over
104 um, so the south edge uses about one track in six. The scan pins are on
the south edge too, and the top routes each chain from the die edge to them
over the port on M6 and M7. The supply pins are the port's M5 straps.

Top floorplan
-------------

The top outline follows from the placed area at 54% and a 3:2 aspect ratio:

=================================== ==========================================
item                                area (um2)
=================================== ==========================================
8 ports at 104 x 70                 58,240
16 x fakeram_256x64 (16.72 x 42.0)  11,236
8 x fakeregfile_64x64 (8.36 x 28.0) 1,873
2 x fakeram7_256x32 (8.36 x 42.0)   702
SRAMs in all                        13,811
top cells (18,000, estimate)        2,700
total                               74,751
core at 54%, plus 40 x 40 keep-out  74,751 / 0.54 + 1,600 = 140,028
3:2 outline                         x = sqrt(1.5 x 140,028) = 458.3, so 459 x 306
utilization at 459 x 306            74,751 / (140,454 - 1,600) = 53.8%
measured after first synthesis      ports 8 x 12,550, SRAMs 13,811, top
                                    cells 9,351 um2: die 587.6 x 391.8 um,
                                    54.6% at the start (run
                                    both-levels-16-banks)
measured at the routed state        ports 8 x 14,618 (146.7 x 99.6 um, with
                                    the class 2 answer store), SRAMs
                                    13,811: die 630.8 x 420.4 um, 53.5% at
                                    the start (run both-levels-routed)
=================================== ==========================================

In the first plan the width also fitted the port columns (4 + 4 x 104 +
3 x 12 = 456 um). With the ports at 146.6 x 99.6 um the columns set the
width, 4 + 4 x 146.6 + 3 x 12 + 4 = 630.4 um, and the height is two port
rows of 104.6 um (5 um from the die edge) and a middle band of 211 um.

============================== ============== ============== ================================
region                         x (um)         y (um)         contents
============================== ============== ============== ================================
north port row                 4, 163, 321,   315-415        ports 0-3, R0, PCS edge north
                               480 (+147)
south port row                 same           5-105          ports 4-7, MX, PCS edge south
PLL keep-out                   0-40           190-230        no cells, routing or straps
clock and reset entry          40-60          beside 210     entry buffers, reset
                                                             synchronizers
bank group 0                   126-316        222-264        8 banks, pins west
bank group 1                   126-316        156-198        8 banks, pins west
write bus bands                126-316        264-315,       port write buses on M5-M7
                                              105-156
staging                        336-400        105-315        context tables, link memories,
                                                             allocator, staging pipelines
east logic                     400-630        105-315        re-sequencer, TX steering, AHB
============================== ============== ============== ================================

The region table gives the routed state of the frozen outline, 630.4 x
420.1 um (run top-hold-and-insertion).

Each bank has an 8 um channel on its pin (west) side for its crossbar mux.
The write buses also run over the banks, which block only M1 to M4. The staging
memories take 2,575 um2 of the 11,664 um2 staging area. Ports 0 and 4 share
a column, and so on, so port N is in column N mod 4 from the west.

Pins by side:

.. list-table::
   :header-rows: 1
   :widths: 20 64 8

   * - side
     - pins
     - count
   * - north
     - ``pcs0_`` to ``pcs3_`` and ``scan_in``/``scan_out`` 0 to 55, each
       port's over its column
     - 408
   * - south
     - ``pcs4_`` to ``pcs7_`` and ``scan_in``/``scan_out`` 56 to 111
     - 408
   * - east
     - ``emu_clk``, ``emu_rx_*``, ``emu_tx_*``, ``ahb_*`` and
       ``scan_in``/``scan_out`` 112 to 127
     - 412
   * - keep-out east face
     - ``clk_link``, ``scan_clk``
     - 2
   * - west, beside the keep-out
     - ``rst_link_n``, ``rst_fab_n``, ``rst_sys_n``, ``scan_mode``, ``scan_en``
     - 5

That is 1,235 pins in the routed state. The east side holds 412 pins along
its whole height, about one a micron, on M4 and M6.

Longest crossbar wire
~~~~~~~~~~~~~~~~~~~~~

The longest pool write runs from the east end of port 3's (or 7's) south edge
to the lowest pin of the westmost bank in the other row. From port 3 that is
x 456 to 118 and y 234 to 99, so 338 + 135 = 473 um of wire. The path starts
at a port output register, so the top gets most of the CLK_FAB cycle for it
(see Boundary budgets). Its placed timing is to be measured.

Cells of the top by purpose
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top has 58,898 standard cells after synthesis and 106,855 in its routed
netlist. We counted every instance of each stage's database of the release
build (run release-1.1) by its master and by the name that its step gave
it, with ``flow/scripts/cell_purpose.tcl``. ``make cells-top`` runs it on
each stage and writes the tables below to ``reports/cells.rst``. Repair
names each buffer by what it mends:

======================================= =========================================
name                                    step
======================================= =========================================
``rebuffer``                            timing repair, and the timing-driven
                                        global placement, which keeps the
                                        buffers of its own repair
``load_slew``, ``max_length``, ``wire`` slew, load and wire length repair
``hold``                                hold repair, also in the two hold rounds
                                        on the routed top
``input``, ``output``                   buffers on the top's pins
``remap``                               logic rebuilt by setup repair
======================================= =========================================

Clock tree buffers are those that drive a clock net, with the trunk, branch
and delay cells of the flow's own scripts. Logic is the rest of the
synthesized and RTL cells. The rows of cells count the 26 SRAMs and 8
partitions too, so 58,932 at synthesis and 106,889 at the end hold the
58,898 and 106,855 standard cells.

=============================== ========= ========= ================ ========= ========== ============ ============== ======
purpose                         synthesis floorplan global placement placement clock tree global route detailed route final
=============================== ========= ========= ================ ========= ========== ============ ============== ======
logic                               46501     46501            46501     46501      46293        46290          46290  46290
synthesis buffers                     835       814                0         0          0            0              0      0
flops                               11515     11515            11515     11515      11515        11515          11515  11515
clock gates                            45        45               45        45         45           45             45     45
tie cells                               2       601              601       601        601          601            601    601
SRAMs                                  26        26               26        26         26           26             26     26
partitions                              8         8                8         8          8            8              8      8
clock tree buffers                      0        20               20        20        492          494            494    494
repair: rebuffer                        0       229            31981     31981      29861        29686          29686  29686
repair: load_slew                       0         0                0       441        305        12218          12218  12218
repair: max_length                      0         0                0       803        509         2539           2539   2539
repair: hold                            0         0                0         0        870         1494           2286   2286
repair: wire                            0         0                0         0          0          120            120    120
repair: input                           0         0              510       510        492          492            492    492
repair: output                          0         0              370       370        369          369            369    369
repair: remap                           0         0                0         0        199          200            200    200
tap and end cells                       0     24843            24843     24843      24843        24843          24843  24843
decap                                   0         0                0         0          0            0              0 371230
fill                                    0         0                0         0          0            0              0  58692
buffers (tree and repair)             835      1063            32881     34125      32898        47412          48204  48204
cells without tap, end and fill     58932     59759            91577     92821      91585       106097         106889 106889
all instances                       58932     84602           116420    117664     116428       130940         131732 561654
=============================== ========= ========= ================ ========= ========== ============ ============== ======

* Global placement takes out the buffers of synthesis and of the
  floorplan's repair, buffers the pins, and keeps 31,981 buffers of its
  timing-driven repair, which grew the placed cell area by 34%.
* The clock tree adds 472 tree buffers. The timing repair behind it takes
  out 2,120 of the placement's buffers, adds 870 hold buffers and rebuilds
  199 cells.
* The repair after global route adds 11,913 ``load_slew``, 2,030
  ``max_length``, 120 ``wire`` and 624 hold buffers, and the hold rounds
  on the routed top add 792 more.
* In the routed top, buffers are 48,204 of the 106,889 cells (45%), and
  only 494 of them are in the clock tree.

A buffer tree is a net followed from the cell or pin that drives it through
every repair buffer to its sinks. The trees of the routed top fall into
these classes (each in the first that fits):

======================= ===== ======= ======== ========= ========== ==== ===== ====== ====
buffer trees            trees buffers rebuffer load_slew max_length hold input output wire
======================= ===== ======= ======== ========= ========== ==== ===== ====== ====
with a top-level pin     1230    6316     3773       976        174  502   492    369   30
into several partitions   188    9660     4454      3980       1226    0     0      0    0
into one partition         39     338      229       104          5    0     0      0    0
fanout over 32            470    2648     2449       198          1    0     0      0    0
into SRAMs               1766    3804     2318       654         23  809     0      0    0
HPWL 200 um or more       724    9640     6465      2768        360    6     0      0   41
HPWL under 200 um        8805   15304     9998      3538        750  969     0      0   49
all                     13222   47710    29686     12218       2539 2286   492    369  120
======================= ===== ======= ======== ========= ========== ==== ===== ====== ====

These nets take the most buffers:

======================= ================= ====== ========= =========== ======= ======== ========= ========== ====
net                     driver            sinks  HPWL (um) routed (um) buffers rebuffer load_slew max_length hold
======================= ================= ====== ========= =========== ======= ======== ========= ========== ====
``scan_en``             pin               11,410       789      17,851   1,405    1,284        56         10   55
CLK_FAB reset, inverted ``fab_stages[4]``  1,917       331       2,810     157      152         5          0    0
CLK_FAB reset           ``fab_stages[4]``    773       317       1,864      80       72         8          0    0
``reg_wdata[13]``       ``reg_wdata[13]``     10       751       1,591      65       30        25         10    0
``reg_wdata[11]``       ``reg_wdata[11]``     10       740       1,527      64       31        29          4    0
``reg_wdata[22]``       ``reg_wdata[22]``     10       769       1,514      64       33        25          6    0
``txq_data[55]``        ``out_beat[63]``       9       732       1,507      63       32        22          9    0
``txq_data[63]``        ``out_beat[71]``       9       717       1,499      63       31        22         10    0
``txq_data[25]``        ``out_beat[33]``       9       723       1,557      63       32        25          6    0
``txq_data[62]``        ``out_beat[70]``       9       721       1,529      63       31        20         12    0
======================= ================= ====== ========= =========== ======= ======== ========= ========== ====

* ``scan_en`` reaches 11,402 SE pins and the eight ports' ``scan_en`` pins
  through a tree up to 35 buffers deep. Its path of least slack has 33
  buffers and 261 ps of slack on the flow's bound of 1,777.8 ps at SS,
  and its worst hold slack is 50.8 ps at FF. A tree within the fanout limit
  of 32 needs about 360 buffers at its leaves, and the port's own
  ``scan_en`` takes 463 buffers for 12,612 pins, about 27 pins a buffer
  against 8 at the top. Nearly all of the top's tree (1,394 buffers) was
  built by the timing repair of global placement. It looks like a fault of
  that repair under the flow's loose bound rather than a need of the net.
* The top's own CLK_FAB reset (``u_clocking.g_pipeline[4].fab_stages[4]``,
  in both polarities) reaches 2,690 register pins through 237 buffers,
  about 11 pins a buffer. The port's ``rst_fab`` reaches 427 through 26.
* 176 nets carry the same bit from the top to all eight ports:
  ``txq_data`` (128), ``reg_wdata`` (32), ``reg_addr`` (7), ``txq_bytes``
  (4), ``txq_first``, ``txq_last``, ``txq_sofi``, ``txq_class2`` and
  ``reg_write``. They take 9,573 buffers, 46 to 65 a net, about one every
  26 um of their 253 mm of routed wire. Their drivers
  (``u_tx_steer.out_beat`` and ``u_regs``) sit in the east logic at x 371
  to 576 um, and each net runs to pins between x 8 and 530 um in both port
  rows. Global placement left 4,860 buffers on them and the repair
  after global route nearly doubled that. On ``txq_data[55]`` the path to
  port 4 runs through 36 buffers with slews of 17 to 53 ps and 1,431 ps of
  setup slack at SS, and on ``reg_wdata[13]`` through 38 buffers with
  1,199 ps. Neither the slew limit of 320 ps nor these paths ask for that
  many buffers. The repair after global route also buffers nets into and
  over blocks for sharper edges than the libraries' limits ask (see
  Tools, Notes on the tools).

The slacks and slews above were read with ``report_checks`` in the
router's timer on the final database, with the flow's constraints and the
extracted SPEF of the same run. We have not yet run a layout without the
placement's or the route repair's extra buffers, so how many of the 48,000
the top needs is open.

The same count for one port partition (``make cells-port``):

=============================== ========= ========= ================ ========= ========== ============ ============== ======
purpose                         synthesis floorplan global placement placement clock tree global route detailed route final
=============================== ========= ========= ================ ========= ========== ============ ============== ======
logic                               36383     36383            36213     36213      36181        36181          36181  36181
synthesis buffers                    1071      1071                0         0          0            0              0      0
flops                               12612     12612            12612     12612      12612        12612          12612  12612
tie cells                               1        14               14        14         14           14             14     14
clock tree buffers                      0         0                0         0        267          267            267    267
repair: rebuffer                        0         0             3359      3359       2952         2952           2952   2952
repair: load_slew                       0         0                0         3          2            2              2      2
repair: hold                            0         0                0         0        484          792            792    792
repair: input                           0         0              237       237        237          237            237    237
repair: output                          0         0              200       200        200          200            200    200
tap and end cells                       0      1629             1629      1629       1629         1629           1629   1629
decap                                   0         0                0         0          0            0              0  28447
fill                                    0         0                0         0          0            0              0  27585
buffers (tree and repair)            1071      1071             3796      3799       4142         4450           4450   4450
cells without tap, end and fill     50067     50080            52635     52638      52949        53257          53257  53257
all instances                       50067     51709            54264     54267      54578        54886          54886 110918
=============================== ========= ========= ================ ========= ========== ============ ============== ======

The port has no block and no long net, and its repair added 4,183 buffers,
most of them placement's (``rebuffer``, 1,999 of them inverters) and hold
buffers.

Clock distribution
------------------

``clk_link`` and ``scan_clk`` enter at the keep-out's east face (x = 40,
y = 210 on the 630.4 x 420.1 um die). Each drives a trunk of LVT ``BUFx24``
along the middle of the die, between the two bank rows, to five taps: one
at the middle of each port column (x = 77, 236, 395 and 553) and one at the
centre (x = 315) for the top's own registers. Each tap generator makes
CLK_LINK_TAP, CLK_FAB and CLK_SYS from the trunk with a clock gate and a
glitch-free mux each (see Clocks and modes).

================================= =========== ======== ===================
segment                           wire (um)   buffers  layers
================================= =========== ======== ===================
entry to centre                   275         3        M6-M7, double width
centre to a column node           159         1        M6-M7, double width
column node to a column tap       79          1        M6-M7, double width
centre to the centre tap          0           1        -
column tap to a port's clock pins 108         1        M5-M7
================================= =========== ======== ===================

Every column tap is the same five buffers and about 510 um of trunk from
the entry, so the ports' clocks track across corners. The trunks are built
by ``flow/scripts/top_trunks.tcl`` after the grid, and each SCAN_CLK buffer
stands beside its CLK_LINK twin. The tap generators' gates and muxes,
which the RTL instantiates as the kit's smallest RVT cells, are taken to
LVT ``ICGx2`` and ``OR2x6`` there, because every picosecond behind a tap is
not shared by the tap's three clocks.

The clocks then reach the registers of both levels at one latency:

* A column tap brings each clock to its two ports' clock pins through one
  ``BUFx16f`` beside the tap. The three clocks' branches are the same cell
  and the same wire, so they reach a port's pins together. The tree builder
  does not touch them (``flow/scripts/top_pre_cts.tcl``).
* Inside a port the CLK_FAB tree, with 8,400 registers, is the deepest. The
  CLK_LINK and CLK_SYS trees are padded at their roots to its mean register
  arrival (``flow/scripts/port_tree_balance.tcl``). The port's abstract
  gives the mean latency from each clock pin to its registers at each
  corner.
* The tree builder builds the top's three trees below the centre tap. Its
  outputs come about 40 ps before a column tap's and 90 ps before a port's
  pins, and each tree is padded at its
  root to the mean arrival of the ports' registers of its clock: a port's
  clock pin plus the port's latency from the abstract. The column taps'
  reset pipelines hang on chains padded the same way
  (``flow/scripts/top_leaf_latency.tcl``).
* The forwarded clocks' buffers take their input from the CLK_SYS tree net
  at which ``emu_clk`` and ``ahb_hclk`` come nearest the mean arrival of
  the top's CLK_SYS registers. Both pins are fixed at the middle of the east
  edge, beside the tree, so that the tree net to each buffer stays short.

Latency budget for each functional clock, late arrival, in ps. The slow
corner's figures are the planned ones, from the cell and wire delays of the
first routed state; the fast corner's are about 0.63 of them, as measured
there.

================================================== ======= =======
segment                                            SS      FF
================================================== ======= =======
entry and trunk to a column tap (5 buffers)        215     140
tap generator                                      70      40
branch to a port's clock pins                      50      32
port tree, three clocks at one latency             155     100
at a port's registers                              490     312
limit, CLK_LINK                                    595     595
limit, CLK_FAB and CLK_SYS                         714     714
margin for CLK_LINK                                105     283
entry and trunk to the centre tap (4 buffers)      175     115
tap generator                                      70      40
top tree, padded to the ports' registers           245     157
================================================== ======= =======

Crossings
~~~~~~~~~

A crossing's two clocks share the trunk up to the point where their paths
part, and the clock arrival difference at its launch and capture registers
is the difference of their mean arrivals (nominal) plus the spread of late
against early arrival on the paths that are not shared. With 5% derates on
cells and wires, compounded through the slews, that spread was 15% of a path
in the first routed state (96 ps on a 614 ps path at SS), so each side adds
7.5% of its unshared path.

==================================== ============== ========== ======= ======= =========
crossing                             paths part at  unshared,  spread  spread  nominal
                                                    a side SS  SS      FF      left, SS
==================================== ============== ========== ======= ======= =========
two clocks inside a port             the tap        275        41      26      49
two clocks at the top                the centre tap 315        47      30      43
two clocks, top and port             the centre     355        53      34      37
==================================== ============== ========== ======= ======= =========

The nominal difference left is 100 ps less the spread and a reserve of
10 ps. It has to hold these, which add at worst:

===================================================== ======
item                                                  ps
===================================================== ======
port trees padded to one latency, within              10
the three clocks at a port's pins, within             5
top trees and pipelines padded to the ports, within   13
half the spread of a top tree's registers             15
worst nominal between top and port (sum)              43
worst nominal inside a port                           15
===================================================== ======

The sum between top and port exceeds the 37 ps left there by 6 ps, which
takes 6 of the 10 ps reserve. It applies only to the few transfers between
a top register and a port register in different clocks (the reset pipelines
and the credit and TX FIFO handshakes). At FF every spread is smaller by a
third, so the slow corner decides.

Transfers in one clock between top and port registers (``slot_ready``,
``slot_take``, ``rxq_grant``) are no crossings between domains. They are
held to the skew limit across the hierarchy and by flat timing, and the
crossing report lists them in rows of their own.

Skew
~~~~

Within one clock, skew inside a port is held to 30 ps by the tree builder,
and each clock reaches the eight ports' pins within 10 ps, since every
column tap has the same trunk and branch. Skew across the hierarchy is then
the port's 30 ps, the pins' 10 ps and the top tree's padding and spread, at
most 30 + 10 + 13 + 15 = 68 ps, within 100 ps. Scan shift uses the same
trees.

Boundary budgets
----------------

Clock uncertainty is 3% of each period for setup (26.7 ps CLK_LINK, 53.3 ps
CLK_FAB, 106.7 ps CLK_SYS) and 8 ps for hold. Every I/O budget counts from
the mean clock arrival at the registers of its interface once the tree is
built (the PCS pins from the CLK_LINK_TAP registers, the emulator and AHB
pins from the top's CLK_SYS registers), so the insertion delay is not part
of the budget, and the minimum input and output delay is 0. Chip
integration times the PCS against that latency (integration notes). Top-level I/O budgets, the
share taken outside the block:

=============== ============ ============================= =================
pins            clock        input and output delay        share of period
=============== ============ ============================= =================
``pcsN_*``      CLK_LINK     355 ps                        40%
``emu_*``       ``emu_clk``  1.78 ns                       50%
``ahb_*``       ``ahb_hclk`` 1.96 ns                       55%
=============== ============ ============================= =================

Each port output leaves a register, and each port input except
``rxq_grant`` goes straight to one. We give the top 70% of the period at those
pins and keep 30% inside the port, because the long wires (crossbar, register
bus, TX steering) are at top. ``rxq_grant`` feeds the RX FIFO read pointer
through logic in the port, so it gets half of CLK_FAB (889 ps) on each side.
The PCS pins of a port take the top's 40% plus the top's pin buffer and the
2 um stub to the port, which the first top placement measures. Flat timing
across the hierarchy checks that the levels' budgets add up.

Power
-----

The port has M1 rails with M2 followpins and M4 and M5 straps, and its supply
pins are its M5 straps. The top has M5 straps every 5.4 um over its cells,
M8 straps 1.2 um wide every 5 um for each supply and M9 straps 1.6 um wide
every 40 um, joined down to the port pins and to M5 straps every 2.7 um over
each SRAM, whose supply pins are on M4. Each stack of vias from M5 to M8
holds at most six rows of cuts, so that its M6 landing stays under the 640 nm
width limit of M6.

The top is fed at bump sites on its M9 straps rather than along their whole
length: a microbump array of 40 um pitch, one bump every 40 um along each
strap, starting 20 um from its end, so each supply has a bump every 40 um
across the die and every 40 um up it, with the other supply's bumps between.
Each bump's pad covers 16 um of its strap, which the sign-off configuration
lists as five supply sources 4 um apart (generated by
``flow/scripts/bump_sites.py`` from the routed DEF).

The static IR limit of 2.5% per rail is shared between the levels, since
their drops add:

======================= ========= ===================
level                   share     at 0.7 V
======================= ========= ===================
inside a port           0.5%      3.5 mV
top grid                2.0%      14.0 mV
total                   2.5%      17.5 mV
======================= ========= ===================

Each SRAM is taken at 2 mW, so the 26 macros draw 52 mW, about 74 mA at
0.7 V. Cell power comes from the workload run's activity.

Libraries
---------

SLVT cells are at most 28% of the cell count at each level, counted on the
synthesized and on the routed netlist (to be measured). The SRAM views are
typical only, so their timing carries a 10% derate and figures that rest on
them are estimates. Each macro sits behind a wrapper, with a model of our
own where the shipped one lacks pins of the LEF.

Scan
----

The first synthesis gave each port 10,578 registers (725 in CLK_LINK, 6,520
in CLK_FAB and 3,333 in CLK_SYS) and the top 11,112 of its own (10,436 in
CLK_FAB, 676 in CLK_SYS). Eight chains of at most 1,000 registers can't hold a
port, so each port had twelve chains (seven in CLK_FAB, four in CLK_SYS and
one in CLK_LINK). The class 2 answer store (interface specification,
Responder) added 1,888 CLK_FAB registers, 12,466 in all, so each port now has
fourteen chains (nine in CLK_FAB, four in CLK_SYS and one in CLK_LINK). The
eight chains a port of the first plan were a planning figure for a smaller
port, and fourteen stand. The top had twelve (chains 112 to 123), eleven
of them in CLK_FAB with 10,946 registers. Release 1.5 adds the quota drop's
order of opening, a rank of 6 bits for each of the 512 exchange indexes,
which brings the top to 13,798 CLK_FAB registers (920 a chain), so the top now has
sixteen chains (112 to 126 in CLK_FAB, 127 in CLK_SYS). No chain
holds more than 1,000 registers, and none needs to cross a domain inside a
port. A port's chains run from top pins on its own edge and back, so no chain
crosses a partition. A chain that must cross a clock domain does so through a
lockup latch (DLLx1) clocked by the launching domain. Clock gates take
``scan_en`` on their test input. The tap generators and reset synchronizers
are not scanned. Flops are swapped to scan flops after the floorplan and
stitched by location after the first global placement. In ``shift`` the three
clock pins of a port come from the same tap through separate muxes. No chain
crosses a domain inside a port, so the skew between them reaches only the
functional paths between domains, which hold fixing at the fast corner
covers in ``shift`` as in ``func``.

Verification
------------

The interface specification and a reference model come before the RTL. The
credit, slot, quota and release protocol is model-checked before its RTL in
two Murphi models, run by ``make model`` outside CI:

=================== ==========================================================
model               scope
=================== ==========================================================
``model/credit.m``  messages: two ports, a slot of two granules, a pool of
                    six, BB_CREDIT up to two, sequences of three frames, so
                    that slots and quotas bind
``model/staging.m`` cycles: one staging pipeline with its context table, link
                    arbiter, stall and forwarding
=================== ==========================================================

The self-checking top-level testbench is written from the specification by
someone other than the RTL's author and tests the ports where they stand.
Each run is chosen with ``+test=NAME``:

============== ================================================================
run            checks
============== ================================================================
workload       all eight ports loaded, prints ``FIGURE emu_gbps``
rrdy           transmitter idle, slot ready, prints ``FIGURE rrdy_cycles``
login          FLOGI, PLOGI and PRLI accepts, slots held before the accept,
               then the exchanges scenario below
class2         ACK_1, P_RJT for refused frames, responder queue full
order          out-of-order and parked frames, lost SOFi, exchange index
               collisions, 65 open exchanges
quota          quota refused over 512, BB_CREDIT 2 at full size on all ports,
               sequence larger than its quota
minframes      minimum frames on all eight ports
txpath         one link down while others transmit, a gap inside a frame,
               then the txcredit scenario below
rst_link       ``rst_link_n`` alone in mid-traffic with open exchanges, one
               notice per index, first access after release
rst_fab        ``rst_fab_n`` alone in mid-traffic, first access after release
rst_sys        ``rst_sys_n`` alone in mid-traffic, first access after release
linkreset      LR and LRR with owed R_RDYs and without ready slots, link loss
               with open exchanges, and a loss just behind an EOF on port 0
               (OLS after 0 to 3 fill words, a disable swept over 24 cycles):
               a staged frame's sequence comes before the notices, and
               a whole frame is never refused
modechange     func to shift and back with ``clk_link`` and ``scan_clk``
               running, once in each CLK_LINK phase of CLK_SYS: no tap output
               has a phase shorter than half a CLK_LINK period, the first
               SCAN_CLK pulse, the divider phase after shift, traffic after
               the full reset
crcwrap        ``RX_CRC_ERRORS`` of port 0 preset below bit 27 and bit 31 and
               counted through its wrap to zero
============== ================================================================

Two scenarios run as the second part of another run:

============== ================================================================
scenario       checks
============== ================================================================
exchanges      LOGO, PLOGI and ABTS on one port with two initiators' exchanges
               open: one notice per ended index, BA_ACC, a new exchange on the
               link right after each event, frames of ended exchanges refused,
               every freed index taken again
txcredit       a port without transmit credit behind its flag, an ACK_1 or
               accept that takes the last credit as the emulator samples the
               flag, ``emu_tx_ready`` low at most 16 cycles while another port
               has room, prints ``FIGURE stream_stall_cycles``
============== ================================================================

The first part ends as a run does, with its counters checked and every link
taken down. All three reset pins then fall together, and the reference model
and agents start again from their state after reset. Both scenarios can also
be chosen alone with ``+test=exchanges`` and ``+test=txcredit``.

The sign-off bench takes twelve runs at most, and lists the twelve from
workload to linkreset. No run of it may reach inside the design, since the
mutation check runs it on a flattened copy.
``tb/run.sh`` therefore runs modechange and crcwrap on its own build, which
adds ``tb/fcsa_tb_probes.sv``: probes of the fifteen tap outputs and the
counter preset. Without the probes, modechange checks only ``emu_clk`` and
``ahb_hclk``, and crcwrap fails at its first preset.

The project's scripts cover a scan shift simulation through every chain (also
started with ``clk_link`` held low), a short four-state simulation in which no
control output is unknown after reset, flat timing across the hierarchy, the
crossing report, and the skew script at both levels. How each review finding
is covered is listed in the design review record.

ECO 1
-----

Release 1.1 left two weaknesses that no run reached. Both were written as
bench cases from the specification first, and both fail on the release's
RTL, so they were fixed as a functional ECO on the release's routed
databases (release 1.2). Release 1.3 takes the ECO's changes into its RTL
and bench and lays both levels out anew, so the ECO's patches and scripts in
``eco/`` run only at commit fd870a5, the last of release 1.2. The section
below describes that ECO as it was made.

============================ ========= ==========================================
fault                        level     change
============================ ========= ==========================================
a fabric sends past its      port      ``link_ctrl`` takes every slot that the
credit, then the link is               top sets aside while in OFFLINE until
lost: the frames past the              ``link_up`` falls, with no R_RDY, and
credit hold the RX FIFO, so            stops taking while ``rst_link_n`` is
``link_up`` never falls and            low (registers ``take_toggle`` and
the port stays in OFFLINE              ``wait_low``)
a first beat held on the     top       ``emu_tx_port_ready[N]`` is also low while
stream behind another port             the stream is inside a frame for a port
loses its kept credit to the           without room, or a beat for another port
responder and waits for an             waits in the steering (the eight flag
R_RDY                                  registers)
a FLOGI or PLOGI that lowers port      the credit moves to the new limit less
the limit leaves the port              the frames outstanding, and the excess
more frames outstanding than           is a debt that the next R_RDYs pay
the fabric's new BB_Credit             (``credit`` and 16 new ``debt``
                                       registers)
============================ ========= ==========================================

No fix needs a new pin. The port's 16 debt registers are the only new
registers. They are scan flops on the clock and scan enable of the credit
registers beside them, each put into the chain just ahead of its neighbour,
so the port's chains grow by 16 flops and keep their count. The top adds no
register.

Method
~~~~~~

The RTL and bench changes stand as two patches in ``eco/``, applied to a copy
of the sources (``make eco-source``). The new cases run one at a time on the
release's RTL (``make eco-reason``), each held to its outcome there, and all
of them pass on the patched copy. The patched copy is synthesized with the
release's script. A file per level names the registers whose input cones
change, and ``eco/patch.py`` compares those cones with the release's
synthesis and writes the edits: a cone is copied from the patched netlist
into the routed database, reusing any release net whose cone has the same
structure, and the register's input moves to the copy. Registers keep their
names. New logic that reads an input port reads the output of that port's
buffer, so every input port keeps its single load.

The edits run on each level's routed database (``eco/layout.tcl``, stages
``make eco-port`` and ``make eco-top``). Cells left without a load are swept
out. New cells are placed beside their loads and legalized with every cell of
the release locked, the touched nets lose their wires and are routed again,
and the repair of slew, capacitance, setup and hold runs with every other net
and cell marked dont_touch. The result is extracted and written as DEF,
netlist and GDS. The port's LEF and timing views are written from it, one
corner a session, and the top reads them and merges the changed port's GDS.

Goals
~~~~~

The sign-off configurations of ECO 1 take the same locked limits as the
release, a frozen table that starts from the release's routed DEF of each
level, and goals on the frozen figures. The goals are bounds derived from the
change, not from a run:

============== ======================================= =========================
figure         port                                    top
============== ======================================= =========================
cells added    1,100: 730 cells of the patched         200: 80 cells of the
               cones (714 gates and 16 debt flops),    eight flag cones, and as
               and half as many again for the repair   many again for repair
cells removed  200: the release's cones of the 34      400: the release's cones
               changed register inputs                 of the eight flags
cells moved    400: neighbours of the new cells that   300: as for the port
               legalization shifts within their rows
nets rerouted  2,500: at most four nets for each       2,000: as for the port
               added, removed or moved cell
============== ======================================= =========================

The port's frozen table also lets its clock tree gain the 16 debt
registers. Everything else in each level's pins, pin order, outline and
clock tree is kept.

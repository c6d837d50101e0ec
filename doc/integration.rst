Pinerolo-FCSA integration notes
===============================

``fcsa_top`` is a hard block of 630.4 x 420.1 um in ASAP7, long east-west. It
contains eight ``fcsa_port`` partitions of 146.6 x 99.6 um and 26 SRAMs,
routes signals on M1 to M7 and carries its power straps on M8 and M9. A
40 x 40 um keep-out at the middle of the west edge (x 0 to 40, y 190.1 to
230.1) is left empty for the link PLL and its loop filter. Ports 0 to 3 sit
along the north edge and ports 4 to 7 along the south edge, each facing its
SerDes quad. The emulator streams and the AHB port are on the east edge.

Pins, registers and behaviour are defined in the *Pinerolo-FCSA interface
specification*, and the floorplan and budgets in the *Pinerolo-FCSA plan*.
These notes give what the chip must provide and what the logic around the
block must do.

Placement and pins
------------------

============================ =====================================================
place                        pins
============================ =====================================================
north edge, west to east     ``pcs0_*`` to ``pcs3_*``, each over its port, with
                             that port's ``scan_in``/``scan_out`` (14N to 14N+13)
south edge, west to east     ``pcs4_*`` to ``pcs7_*``, the same way
east edge                    ``emu_clk``, ``emu_rx_*``, ``emu_tx_*``,
                             ``ahb_hclk``, ``ahb_*``, ``scan_in``/``scan_out``
                             112 to 127
keep-out east face (x 40)    ``clk_link``, ``scan_clk``
west edge, beside keep-out   ``rst_link_n``, ``rst_fab_n``, ``rst_sys_n``,
                             ``scan_mode``, ``scan_en``
============================ =====================================================

The exact order and position of each pin is in the pin order files of the
hand-off. The keep-out is free of the block's cells, routing and straps on
all layers, so the PLL can be placed there and reach ``clk_link`` directly.

Clocks
------

``clk_link`` is the 1.125 GHz output of the link PLL. It must be driven from
inside the keep-out onto the pin at its east face (x 40.5, y 209.1), with a
short wire, because all clock budgets of the block start at that pin. The
pin's load is the input of one ``BUFx24``, and the block is timed with a
``BUFx4`` driving every input, so the PLL's output must be at least that
strong. The block divides the clock by 2 and 4 itself, at five taps: one
at the middle of each port column and one at the centre for the top's own
logic. A trunk of five buffers reaches every column tap alike, each tap
brings its three clocks to its two ports' pins through one buffer each, and
the top's own trees are padded to the latency of the ports' registers, so
that all three clocks reach the registers of both levels at one latency
(plan, Clock distribution).

================================= =============== ===============
latency from ``clk_link``, ps     SS              FF
================================= =============== ===============
at the ports' clock pins          359.2 to 370.5  244.2 to 252.6
deepest CLK_LINK register (late)  591.0           392.5
deepest CLK_FAB or CLK_SYS        596.7           395.8
register (late)
================================= =============== ===============

The limits are 595 ps for CLK_LINK and 714 ps for the divided clocks. The
figures come from the flat timing of run release-1.6 (the skew check of
the timing checks). From a port's clock pins its Liberty view adds the
latency given under Timing views, and transfers in one clock between the
levels differ by at most 49.4 ps of mean arrival.

``scan_clk`` (100 MHz at most) also enters at the keep-out's east face
(y 211.1), so the chip routes it into the PLL area. It is asynchronous to
``clk_link``, and its trunk's buffers stand beside those of ``clk_link``.

CLK_SYS (281.25 MHz) leaves the block on two outputs. ``emu_clk`` is for the
emulator cable block and ``ahb_hclk`` for the AHB master. The logic on the
other side of ``emu_*`` and ``ahb_*`` must launch and capture on these
clocks. A CLK_SYS made outside the block from ``clk_link`` will not work,
because its divider starts at any of four phases against the one inside.
Both pins sit at the middle of the east edge on M4 (``emu_clk`` at y 209.1,
``ahb_hclk`` at y 211.1), beside the CLK_SYS tree. Both outputs leave the
tree through a buffer each and reach their pins within 12.3 ps of CLK_SYS's
mean arrival at the top's registers (limit 30 ps, run release-1.6), so the
outside logic may count its budgets from the forwarded clock at the pin.

The budgets of the outside logic at the block's pins, counted from the
forwarded clock at its own pin, are:

=============== ============= ============================ =============================
pins            clock         outside logic may use        block holds its outputs
=============== ============= ============================ =============================
``emu_*``       ``emu_clk``   1.78 ns of 3.556 ns          at least 0 ns after the edge
``ahb_*``       ``ahb_hclk``  1.96 ns of 3.556 ns          at least 0 ns after the edge
``pcsN_*``      CLK_LINK      355 ps of 889 ps             at least 0 ns after the edge
=============== ============= ============================ =============================

For inputs the outside share covers its clock-to-output and wire to the
block's pin. For outputs it covers the wire and setup at its flop. The clock
insertion of the outside logic, measured from ``emu_clk`` or ``ahb_hclk``,
comes out of its share, and its hold needs the same care. The PCS budgets
count from the mean CLK_LINK arrival at the block's PCS registers, so the PCS
clock must be balanced to the latency that the port's Liberty view gives
(the mean at the ports' registers in the table above).

In ``shift`` the forwarded clocks carry SCAN_CLK, because the clock switch
sits ahead of them. The emulator and AHB master should be quiet during scan.

Resets
------

============== ======= ============================================================
pin            domain  effect
============== ======= ============================================================
``rst_link_n`` link    all links go OFFLINE; open exchanges end with notices
``rst_fab_n``  fabric  pool, staging, release and FIFOs cleared
``rst_sys_n``  system  registers to reset values, so all links are disabled
============== ======= ============================================================

The pins are active low and may be asserted asynchronously. Each is released
inside the block on an edge of its own clock, in every port and at top. A
full reset is all three pins low together. It is the only reset that restarts
the clock dividers, and it must be applied at power-up with ``clk_link``
running. A reset of one domain alone leaves the dividers, and so the phase of
``emu_clk`` and ``ahb_hclk``, as they were.

``emu_clk`` and ``ahb_hclk`` keep running at 281.25 MHz through a full reset.
When its release reaches the dividers, about four ``clk_link`` cycles after the
pins rise, their phase is set anew, which can make one period longer (up to
seven ``clk_link`` periods) but never shorter than four. Logic on those clocks
can therefore be held in reset across a full reset and released on them.

While a domain is in reset, every interface that it serves refuses transfers
(``emu_rx_valid``, ``emu_tx_ready`` and ``emu_tx_port_ready`` low, or
``ahb_hreadyout`` low for ``rst_sys_n``). After a release the first transfer
may come in the first cycle. A sequence partly sent on ``emu_rx_*`` when
``rst_fab_n`` or ``rst_sys_n`` is asserted is not finished, so the emulator
must discard it. The full list of effects is in the interface specification,
section Resets.

Scan
----

========= ============= =========== ============================================
mode      ``scan_mode`` ``scan_en`` clocks
========= ============= =========== ============================================
func      0             0           ``clk_link`` and its divided clocks
shift     1             1           ``scan_clk`` on every register
========= ============= =========== ============================================

``scan_mode`` is static during a test. There are 128 chains, 14 per port
(``scan_in``/``scan_out`` 14N to 14N+13 for port N: 14N to 14N+8 in CLK_FAB,
14N+9 to 14N+12 in CLK_SYS and 14N+13 in CLK_LINK) and 16 at top (112 to 126
in CLK_FAB, 127 in CLK_SYS). Each chain stays in one clock domain, so it has
no lockup latch, and no chain crosses a partition: a port's chains enter and
leave on the top's pins over that port. The longest chain holds
975 registers (limit 1,000). The pin order files list every chain
with its clock, length, inversion and pins. ASAP7's scan flop has only an
inverted output, so a chain of odd length inverts.

To enter shift, hold ``scan_en`` and ``scan_mode`` high and give two
``scan_clk`` edges: ``scan_mode`` closes the functional side of each clock
switch at once, without an edge of ``clk_link``, so shift works with
``clk_link`` stopped, and the SCAN_CLK side opens after two ``scan_clk``
edges. To leave shift, lower ``scan_mode`` with ``scan_clk`` still running:
the functional side opens only after two more ``scan_clk`` edges. Each side's
gate is an integrated clock gate, so a closing side ends its pulse whole.
Functional state is undefined across a mode change, so a full reset must
follow before traffic. A capture cycle (``scan_mode`` 1, ``scan_en`` 0) runs
on ``scan_clk`` too and is not a separately timed mode. The block is timed in
``func`` and ``shift``.

PCS groups
----------

Port N connects to one lane of its SerDes quad through ``pcsN_*``. The PCS
delivers one 32-bit word per ``clk_link`` cycle with ``pcsN_rx_valid`` high,
and a ``pcsN_rx_ctrl`` bit for each byte that is a control character. On
transmit the block offers a word every cycle and holds it until
``pcsN_tx_ready`` is high. The PCS must hold ``pcsN_rx_valid`` low in empty
cycles, since the link clock runs faster than the line.

Power
-----

The supply nets are VDD and VSS. The block carries its grid up to M9 and is
fed by a microbump array of 40 um pitch on its M9 straps: a bump every 40 um
along each strap, starting 20 um from its end, each with a pad that covers
16 um of the strap. The M8 straps stand 5 um apart and feed the ports' M5
straps where they cross. The M9 straps of each supply stand 40 um apart, so
the chip's bumps must land on that array. The sign-off configuration lists
each pad as five supply points (``make bump-sites``).

The static IR limit of 2.5% per rail is taken inside the block and shared
between the levels: 0.5% in a port and 2.0% at top. The release run reads
0.27% in the port and 1.66% at the top, 1.93% of the 2.5%, with
each SRAM at 2 mW. The drop in the chip's grid above the bumps is not part of
it.

The SRAMs have typical timing views only, which the constraints derate by
10%, and their 2 mW is an estimate, so every figure that rests on them
(their paths, the top's power and IR drop) is an estimate. The top is timed
with the port's abstract, not its netlist; flat timing of both netlists is
the project's own check.

Hand-off views
--------------

``make handoff`` gathers the views of both levels in ``build/handoff``, in a
folder for each level (``fcsa_top/`` and ``fcsa_port/``) whose files are named
after it (LEVEL below). Any layout stage that is out of date runs first, so
from a clean checkout it builds the whole design after ``make signoff``. The
views are checked before they are gathered, and the target fails on a failed
check and when a file is missing or empty.

=============================== ============================================ ==========================================
file                            contents                                     made by
=============================== ============================================ ==========================================
``LEVEL.gds``                   routed layout, the top's with the ports      the flow's final stage
``LEVEL.v``                     routed netlist                               the flow's final stage
``LEVEL.spef``                  parasitics of the routed level               the flow's extraction
``LEVEL.lef``                   abstract with pins and obstructions          the abstract stage, in the SS session
``LEVEL_CORNER.lib``            timing at SS, TT and FF (CORNER ``slow``,    the abstract stage, one session a corner
                                ``typical``, ``fast``), with clock latency
``LEVEL.latency.txt``           clock latency at each corner, from the       ``checks/handoff/views.py liberty``
                                Liberty views
``LEVEL.MODE.sdc``              constraints of ``func`` and ``shift``,       ``flow/scripts/handoff_sdc.py``
                                standing alone
``LEVEL.pins.txt``              signal pins in order along each edge, then   ``flow/scripts/pin_orders.py``
                                the scan chains
``fcsa_top.crossings.rpt``      crossing paths, flat, at SS and FF, and      ``checks/timing/crossing_report.py``
                                the same as TSV (``.tsv``)
``checks.txt``                  the result line of each hand-off check       ``make handoff``
``MANIFEST``                    SHA-256, commit and path of every file       ``make handoff``
=============================== ============================================ ==========================================

The figures below come from ``make handoff`` on the layouts of run
release-1.6 (laid out at commit 3b24f67, handed off at commit 0557a49).

Release 1.6 keeps the top's outline and supply and the order of its pins,
so the floorplan and the chip's routing to the block stay as they were. The
top has 128 scan chains, with its own chains 112 to 127 on the east edge.
Both levels were laid out anew, so every view changes with them. The port's
die is unchanged, and its core now keeps 0.54 um to the die edge.

Layout
~~~~~~

The top's GDS contains the eight ports' layout. The check compares the port
cell in it with the port's own GDS: every shape of the cell itself, the set of
library cells below it and its outline must match, and it must be placed eight
times. The library cells that the port shares with the top hold most shapes
twice in the top's GDS (239 of 240), because the merge takes them both from
the kit and from the port's GDS. The geometry is the same. The SRAMs are left
as empty cells, because the kit's memories come with LEF and Liberty views
only. Those views are not copied. They are typical only, and the constraints
derate the SRAMs' timing by 10%, so figures that rest on them are estimates.

Both abstracts block every layer that the level uses over its whole die. The
port's pins lie on its north and south edges on M5, and its obstructions cover
the whole block on M1 to M5, which the check confirms for every pin shape and
layer. At the top the obstructions include the keep-out, so the chip must place
the PLL over the block's outline, at the coordinates given in Placement and
pins.

Timing views
~~~~~~~~~~~~

Each Liberty view is written in a session that loads only its own corner,
because with several corners loaded the fast view takes the slow corner's
clock-to-output, which hides hold misses at the next level. The check
evaluates every clock-to-output table of the three views at three points
(0, 40 and 80 ps of input slew with 10, 20 and 40 fF of load) and fails unless
FF < TT < SS at each. The views are written from each level's flow
constraints with the clock tree built, and leave out the input driving cells,
which the timing model would otherwise add into every arc. The top's views
read the parasitics extracted from its routed layout, and the port's views
read those of its own.

The views carry the latency from each clock pin to the level's registers as
min and max clock tree path arcs. The port's, at 60 ps of slew on the clock
pin (the sign-off limit of clock pin slew on ASAP7), are:

========== ================ ================ ================
clock pin  SS (ps)          TT (ps)          FF (ps)
========== ================ ================ ================
clk_link   175.3 to 188.4   134.8 to 145.1   111.1 to 119.8
clk_fab    167.7 to 188.2   128.4 to 145.1   106.0 to 120.9
clk_sys    173.9 to 190.6   131.4 to 144.7   106.9 to 118.5
========== ================ ================ ================

``LEVEL.latency.txt`` gives the same arcs at 0 and 60 ps for both levels.

Constraints
~~~~~~~~~~~

The sign-off constraints source the sign-off helper, whose
``at_mean_arrival`` picks, in each session, the register nearest the mean
clock arrival, from which the interface budgets count. The hand-off files
name that register instead, so they read alone. The generator takes each
register's latency from two timer sessions on the level's routed netlist and
SPEF, at SS and FF, with the sign-off file loaded (the top with the port's
Liberty views, as sign-off times it). It picks the register nearest the mean
at both corners, and writes the file with ``-reference_pin`` on that register,
the variables and the conditions on ``clock_tree_built`` and
``writing_views`` resolved, and without ``source``. The header names each
register with the mean arrival at each corner. The generator stops on a
``source`` of any other file, a variable that the file does not set, an
unknown condition and any command that is not SDC.

Because the reference pins lie inside the level's netlist, the files serve
for timing the level's netlist in the chip, not its Liberty view.

``make check-handoff-sdc`` reads each file again in the timer at SS, on the
same netlist and SPEF, and fails on any message while the file is read, on an
error, and on an unconstrained endpoint that the sign-off file does not also
leave. The worst slack is printed beside that of the sign-off file in the same
session, for comparison only, because the two may name different registers.

======================= =========================== ================== ==================
file                    unconstrained endpoints     worst setup (ps)   worst hold (ps)
                        (hand-off, sign-off)        hand-off, sign-off hand-off, sign-off
======================= =========================== ================== ==================
``fcsa_port.func.sdc``  0, 0                        49.9, 49.9         39.3, 39.2
``fcsa_port.shift.sdc`` 0, 0                        3213.7, 3213.5     35.6, 35.6
``fcsa_top.func.sdc``   3, 3                        52.2, 62.0         34.7, 34.7
``fcsa_top.shift.sdc``  49, 49                      394.5, 394.5       34.7, 34.7
======================= =========================== ================== ==================

The check's report counts the lines of the timer's list, which opens with a
line that gives the number, so it reads 4 and 50 for the top. The top's
unconstrained endpoints are the same in both files, and each is listed with
its reason in the timing constraints notes (Unconstrained endpoints). They
are the two forwarded clock outputs and ``ahb_htrans[0]``, which has no
load, and in ``shift`` also the 31 register inputs and gate enables on the
stopped ``clk_link`` trunk and the test enables of its 15 tap gates.

Pin orders
~~~~~~~~~~

The pin files list every signal pin with its edge, its order and position
along the edge, its layer and its clock in each mode, read from the routed DEF
and the hand-off constraints. The position is the centre of the pin shape in
um from the die's lower left corner, x on the north and south edges and y on
the east and west edges. ``clk_link`` and ``scan_clk`` stand 0.5 um east of the
keep-out and are listed on the edge ``keepout-east``. The clock is the one
that the mode's constraints time the pin on, ``source`` on a clock's own pin
and ``generated`` on a forwarded clock. A pin held by case analysis reads
``constant``, and a reset with only a bound and no clock reads
``asynchronous``. Below the pins follows the chain table of the scan stitch,
with each chain's clock, length, inversion and pins. The top's file lists its
own chains 112 to 127, and the port's file its chains 0 to 13, which are
chains 14N to 14N+13 of port N at the top.

Crossing report
~~~~~~~~~~~~~~~

The crossing report is written from the two flat ``func`` sessions of the
timing checks, at SS and FF, which ``make handoff`` runs when they are out of
date. It has a row for every endpoint and pair of clocks with the worst setup
path into it, its launch and capture registers, the clock arrival difference
between them (as the timing checks define it, with the nominal difference of
the means beside it), and the setup and hold slack. The hold slack is that of
the worst hold path into the same endpoint from the same clock, whose launch
register is named when it differs. Crossings between clocks are listed in
every direction found: in a port, at the top, top to port and port to top.
Transfers in one clock between top and port registers, or from one port
through the top to a port, have a table of their own. Summaries give the
number of endpoints, the worst setup and hold path and the largest difference
for each pair of clocks, direction and corner. Paths from the block's inputs
or to its outputs, which have no launch or capture register, are only
counted. The report is also written as a TSV with the same columns.

=================================== ================================================
figure                              value
=================================== ================================================
crossing rows, SS and FF            36,376
same-clock rows, SS and FF          69,540
worst crossing setup                86.9 ps, CLK_FAB to CLK_SYS in a port, SS
worst crossing hold                 18.3 ps, CLK_SYS to CLK_FAB in a port, FF
largest difference of a crossing    90.1 ps, CLK_SYS port to CLK_FAB top, SS
worst same-clock setup              144.0 ps, CLK_FAB port to top, SS
worst same-clock hold               29.5 ps, CLK_FAB top to port, FF
largest difference in one clock     91.9 ps with the spread, CLK_FAB port to
                                    top, SS; 44.5 ps of mean arrival at most
=================================== ================================================

The report lists only the worst path into each endpoint for each pair of
clocks, and its difference is taken at that path's registers. The crossings
check of the timing checks takes every launching register behind an endpoint,
so its largest difference can be larger than the report's; in this run the
check gives 91.3 ps between domains against the limit of 100 ps. A
transfer in one clock between the levels is held to the skew limit on the
difference of the means (at most 45.5 ps in the check), not on the
difference with the spread. No
path of CLK_LINK itself (the phase counters and the full-reset pipeline on the
raw trunk) reaches a register of another clock in these sessions. The
script fails when a session or one of its sections is missing, when a session
did not finish or logged an error, and on a line that it cannot parse.

Manifest
~~~~~~~~

``MANIFEST`` has a line for every file: its SHA-256, the commit of the
checkout that made the hand-off (with ``-dirty`` when the checkout had
changes) and its path. ``checks.txt`` holds the result line of the Liberty,
LEF, GDS and constraint checks. Their failing cases run with
``make test-handoff-checks`` (``checks/README.rst``).

Emulator
--------

Receive stream (``emu_rx_*``):

* The block sends each complete sequence whole, frame after frame in SEQ_CNT
  order, and does not interleave another sequence inside it.
  ``emu_rx_port`` and ``emu_rx_index`` hold for the whole sequence.
* A frame starts with ``emu_rx_first``, whose beat holds header words 0 to 3,
  and ends with ``emu_rx_last`` and ``emu_rx_bytes``. ``emu_rx_seq_end``
  marks the last beat of the sequence.
* The emulator must use ``emu_rx_index`` as RX_ID in every frame that it sends
  in that exchange.
* A notice is a single beat with ``emu_rx_first``, ``emu_rx_last``,
  ``emu_rx_seq_end`` and ``emu_rx_drop`` high, data zero and ``emu_rx_bytes``
  0. It means that the exchange of ``emu_rx_index`` on ``emu_rx_port`` has
  ended without its sequences. The emulator must drop what it holds for that
  exchange and send no more frames with that RX_ID for it, because the index
  can be given to a new exchange.
* An ended exchange frees its index at once, whatever the emulator takes,
  and its notice may come later. The notice comes after every sequence of
  the exchange that was complete before it ended, and ahead of every later
  sequence on its index: where a new exchange reuses the index first, the
  notice comes just before that exchange's first released sequence, with
  the same port and index. Later sequences of other indexes may pass a
  notice. An index that is ended again before its notice has gone gets one
  notice, since the emulator has seen no sequence of the second exchange.
* Back pressure with ``emu_rx_ready`` is allowed at any beat.

Transmit stream (``emu_tx_*``):

* A frame is its header and payload. The block adds SOF, CRC and EOF, using
  ``emu_tx_sofi`` and ``emu_tx_class2`` from the first beat, and EOFt when
  F_CTL has End_Sequence.
* The emulator starts a frame only for a port whose ``emu_tx_port_ready`` bit
  was high in the cycle before the first beat, with ``emu_tx_port`` on the
  first beat, and then sends its beats back to back, pausing only while
  ``emu_tx_ready`` is low. A frame started on an older sample of the flag
  may have no transmit credit, and then holds the stream for every port
  until an R_RDY comes. A gap inside a frame can empty the port's FIFO, and
  the frame then ends on the link with EOFa (``TX_UNDERRUNS``).
* A frame with Last_Sequence and End_Sequence whose RX_ID is an exchange index
  returns that index to the port's free list.
* Frames for a port whose link is down are taken and discarded
  (``TX_FLUSHED``). Framing errors on the stream are discarded and counted
  (``EMU_TX_ERRORS``).

A sequence larger than its port's quota is dropped and never released. When
the emulator solicits data from an initiator, it must size each sequence to
fit in the port's quota less BB_CREDIT slots, in granules, where a frame of B
bytes (header and payload) takes ceil(B / 64) granules.

Software
--------

* Quotas (``POOL_QUOTA``) must add up to 512 granules or less. A write that
  would exceed 512 ends with an AHB ERROR and changes nothing, so to move
  space between ports, lower one quota before raising another. After reset
  each quota is 64.
* A port's quota must be at least BB_CREDIT x ``slot_size``, or its login
  accept waits for slots that it cannot get. The R_RDY bound needs one slot
  more, (BB_CREDIT + 1) x ``slot_size``, which is 68 granules at BB_CREDIT 1
  and RDFS 2,112.
* ``BB_CREDIT`` (1 to 15) and ``RDFS`` (256 to 2,112, a multiple of 4) take a
  write only while the link is OFFLINE. Any other write is ignored, so
  software should clear ``LINK_CTRL.enable``, check that
  ``LINK_STATUS`` shows OFFLINE, write the value and read it back.
* A template row changes when its odd word is written. Write the even word
  first and the odd word second. Rows 0 to 13 form the login accept and rows
  14 and 15 the PRLI accept. The BB_Credit and receive data field size
  fields of row 0 are replaced by ``BB_CREDIT`` and ``RDFS`` as the accept is
  sent.
* Set quotas, ``BB_CREDIT``, ``RDFS`` and the templates before setting
  ``LINK_CTRL.enable``.
* The AHB port takes single 32-bit transfers. Other sizes and unaligned
  addresses end with ERROR. Counters are 32 bits and wrap.

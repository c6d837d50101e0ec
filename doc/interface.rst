Pinerolo-FCSA interface specification
=====================================

Pinerolo-FCSA terminates eight Fibre Channel N_Ports on the fabric side and
hands received sequences to an emulated storage device on one 128-bit stream.
Frames for the fabric come back on a second 128-bit stream. This document is
the reference for the RTL, the reference model and the testbench: every pin,
register, frame format and ordering rule that can be observed at the pins of
``fcsa_top`` and ``fcsa_port`` is stated here.

Conventions
-----------

* All buses are big-endian in time: the first byte on the link is the most
  significant byte. On a 32-bit word ``[31:24]`` is sent first, on a 64-bit
  word ``[63:32]`` is the first 32-bit word, and on a 128-bit beat
  ``[127:96]`` is the first 32-bit word.
* A frame is the Fibre Channel header (6 words, 24 bytes) followed by the
  payload (0 to 2,112 bytes in whole words). SOF, CRC and EOF are not part of
  it on any bus of this block except the PCS pins.
* "Word" means 32 bits, "doubleword" 64 bits, "beat" 128 bits.
* A pulse is one cycle of the named clock. A level holds until stated.
* All reset pins are active low at the top. Inside the block, resets reach the
  ports as synchronous active-high levels.

Clocks
------

============ ====================== ============ ==================================
clock        source                 period       used by
============ ====================== ============ ==================================
CLK_LINK     pin ``clk_link``       888.889 ps   PCS pins, gearboxes, link state
                                                 machine, credit and R_RDY
CLK_FAB      CLK_LINK divided by 2  1777.778 ps  frame checker, framer, FIFOs,
                                                 pool, staging, re-sequencer
CLK_SYS      CLK_LINK divided by 4  3555.556 ps  emulator streams, TX FIFO write,
                                                 registers, AHB
SCAN_CLK     pin ``scan_clk``       10 ns        every register in scan shift
============ ====================== ============ ==================================

CLK_FAB and CLK_SYS rise together with a rising edge of CLK_LINK, and every
rising edge of CLK_SYS is also a rising edge of CLK_FAB. Each divided clock is
high for half a CLK_LINK period. Only rising edges are used.

The phase of the dividers is set only by a full reset (all three reset pins
low together). A reset of one domain alone never moves it. The divided clocks
keep their rate through a full reset. As the release reaches the taps, every
divider is set to one CLK_LINK cycle past the phase of a CLK_SYS edge, so the
next CLK_FAB edge comes two CLK_LINK cycles later and the next CLK_SYS edge
four, and no divided period is ever shorter than its rated period. After
power-up the phase is unknown until the first full reset's release.

CLK_SYS leaves the block on two outputs, ``emu_clk`` for the emulator and
``ahb_hclk`` for the AHB master. The emulator streams and the AHB port are
timed against these clocks: the external logic must launch and capture on
them, not on a clock divided outside the block, because a divider outside has
no fixed phase to the one inside.

Modes
-----

========= ============= =========== ==============================================
mode      ``scan_mode`` ``scan_en`` clocks
========= ============= =========== ==============================================
func      0             0           CLK_LINK, CLK_FAB, CLK_SYS
shift     1             1           SCAN_CLK drives every register
========= ============= =========== ==============================================

Raising ``scan_mode`` switches the three functional clocks to SCAN_CLK through
glitch-free muxes. The functional side of each mux is disabled by
``scan_mode`` directly, so shift works with ``clk_link`` stopped low (stopped
high, shift cannot start). The first SCAN_CLK pulse comes at the third rising
edge of SCAN_CLK after ``scan_mode`` rises. Lowering ``scan_mode`` shuts the
SCAN_CLK side at once and opens the functional side after two more rising
edges of SCAN_CLK, so SCAN_CLK must give two pulses when shift ends. One
functional pulse at a mode change can be cut short, so a full reset follows
shift. The mux synchronizers are cleared directly by a full reset, so the
three reset pins must not all be low during shift. The clock generators and
reset synchronizers are not scanned.

AHB accesses take one wait state, except port register reads (three) and the
ERROR response of a refused quota write (two cycles after one wait state).

Top-level pins (``fcsa_top``)
-----------------------------

The eight PCS groups repeat for N = 0 to 7. ``pcsN_`` pins of port N are on
its own edge of the block.

====================== ===== ===== ========= ========================================
pin                    dir   width clock     function
====================== ===== ===== ========= ========================================
``clk_link``           in    1     -         link clock from the PLL
``scan_clk``           in    1     -         scan shift clock
``scan_mode``          in    1     static    selects SCAN_CLK for all registers
``scan_en``            in    1     SCAN_CLK  shift enable
``scan_in``            in    128   SCAN_CLK  chain inputs: 14N..14N+13 port N, 112..127 top
``scan_out``           out   128   SCAN_CLK  chain outputs, same numbering
``rst_link_n``         in    1     async     CLK_LINK domain reset
``rst_fab_n``          in    1     async     CLK_FAB domain reset
``rst_sys_n``          in    1     async     CLK_SYS domain reset
``pcsN_rx_valid``      in    1     CLK_LINK  word present on ``pcsN_rx_data``
``pcsN_rx_data``       in    32    CLK_LINK  received word
``pcsN_rx_ctrl``       in    4     CLK_LINK  bit k marks byte k as a control character
``pcsN_tx_data``       out   32    CLK_LINK  transmit word
``pcsN_tx_ctrl``       out   4     CLK_LINK  bit k marks byte k as a control character
``pcsN_tx_ready``      in    1     CLK_LINK  the PCS takes the word on the pins
``emu_clk``            out   1     CLK_SYS   forwarded CLK_SYS for the emulator
``emu_rx_valid``       out   1     emu_clk   beat present
``emu_rx_ready``       in    1     emu_clk   emulator takes the beat
``emu_rx_data``        out   128   emu_clk   frame beat
``emu_rx_first``       out   1     emu_clk   first beat of a frame
``emu_rx_last``        out   1     emu_clk   last beat of a frame
``emu_rx_bytes``       out   4     emu_clk   bytes valid on the last beat (0 means 16)
``emu_rx_port``        out   3     emu_clk   receiving port
``emu_rx_index``       out   6     emu_clk   exchange index (the RX_ID to reply with)
``emu_rx_seq_end``     out   1     emu_clk   with ``emu_rx_last``: last frame of the sequence
``emu_rx_drop``        out   1     emu_clk   with ``emu_rx_last``: an exchange was ended (see below)
``emu_tx_valid``       in    1     emu_clk   beat present
``emu_tx_ready``       out   1     emu_clk   block takes the beat
``emu_tx_data``        in    128   emu_clk   frame beat
``emu_tx_first``       in    1     emu_clk   first beat of a frame
``emu_tx_last``        in    1     emu_clk   last beat of a frame
``emu_tx_bytes``       in    4     emu_clk   bytes valid on the last beat (0 means 16)
``emu_tx_port``        in    3     emu_clk   destination port, on the first beat
``emu_tx_sofi``        in    1     emu_clk   on the first beat: send SOFi (else SOFn)
``emu_tx_class2``      in    1     emu_clk   on the first beat: class 2 (else class 3)
``emu_tx_port_ready``  out   8     emu_clk   bit N: port N can take a whole frame start
``ahb_hclk``           out   1     CLK_SYS   forwarded CLK_SYS for the AHB master
``ahb_hsel``           in    1     ahb_hclk  AHB-Lite slave select
``ahb_haddr``          in    16    ahb_hclk  byte address
``ahb_htrans``         in    2     ahb_hclk  transfer type
``ahb_hwrite``         in    1     ahb_hclk  write
``ahb_hsize``          in    3     ahb_hclk  only 32-bit (010) is supported
``ahb_hwdata``         in    32    ahb_hclk  write data
``ahb_hready``         in    1     ahb_hclk  bus ready
``ahb_hreadyout``      out   1     ahb_hclk  slave ready
``ahb_hresp``          out   1     ahb_hclk  ERROR response
``ahb_hrdata``         out   32    ahb_hclk  read data
====================== ===== ===== ========= ========================================

Port partition pins (``fcsa_port``)
-----------------------------------

The port's resets are synchronous, active high and already synchronized to
their own clock by the top. Every output leaves a register. The one
combinational path from an input to a register inside is ``rxq_grant`` to the
RX FIFO read pointer.

================== ===== ===== ========= ==================================================
pin                dir   width clock     function
================== ===== ===== ========= ==================================================
``clk_link``       in    1     -         CLK_LINK (SCAN_CLK in shift)
``clk_fab``        in    1     -         CLK_FAB (SCAN_CLK in shift)
``clk_sys``        in    1     -         CLK_SYS (SCAN_CLK in shift)
``rst_link``       in    1     CLK_LINK  link domain reset
``rst_fab``        in    1     CLK_FAB   fabric domain reset
``rst_sys``        in    1     CLK_SYS   system domain reset
``scan_en``        in    1     SCAN_CLK  shift enable
``scan_in``        in    14    SCAN_CLK  chain inputs
``scan_out``       out   14    SCAN_CLK  chain outputs
``pcs_rx_valid``   in    1     CLK_LINK  as ``pcsN_rx_valid``
``pcs_rx_data``    in    32    CLK_LINK  as ``pcsN_rx_data``
``pcs_rx_ctrl``    in    4     CLK_LINK  as ``pcsN_rx_ctrl``
``pcs_tx_data``    out   32    CLK_LINK  as ``pcsN_tx_data``
``pcs_tx_ctrl``    out   4     CLK_LINK  as ``pcsN_tx_ctrl``
``pcs_tx_ready``   in    1     CLK_LINK  as ``pcsN_tx_ready``
``rxq_req``        out   1     CLK_FAB   a burst is waiting in the RX FIFO
``rxq_words``      out   5     CLK_FAB   words in that burst, 1 to ``NUM_BANKS``
``rxq_end``        out   1     CLK_FAB   the burst ends its frame
``rxq_grant``      in    1     CLK_FAB   pulse: the burst may start
``rxq_valid``      out   1     CLK_FAB   doubleword on ``rxq_data``
``rxq_data``       out   64    CLK_FAB   burst data
``rxd_valid``      out   1     CLK_FAB   frame descriptor present
``rxd_ready``      in    1     CLK_FAB   top takes the descriptor
``rxd_index``      out   6     CLK_FAB   exchange index
``rxd_seq_id``     out   8     CLK_FAB   SEQ_ID
``rxd_seq_cnt``    out   16    CLK_FAB   SEQ_CNT
``rxd_sofi``       out   1     CLK_FAB   frame began with SOFi2 or SOFi3
``rxd_end_seq``    out   1     CLK_FAB   F_CTL End_Sequence
``rxd_last_seq``   out   1     CLK_FAB   F_CTL Last_Sequence
``rxd_drop``       out   1     CLK_FAB   the frame is not staged (its granules are freed)
``rxd_abort``      out   1     CLK_FAB   the exchange is ended, and no frame goes with this descriptor
``rxd_notice``     out   1     CLK_FAB   the index's notice is handed to the top with this descriptor
``seq_done``       in    1     CLK_FAB   pulse: the top has staged a sequence of this port whole
``seq_done_index`` in    6     CLK_FAB   that sequence's exchange index
``seq_done_last``  in    1     CLK_FAB   that sequence's End_Sequence frame has Last_Sequence
``notice_done``    in    1     CLK_FAB   pulse: the re-sequencer has taken a notice that the port
                                         handed over on an abort descriptor
``slot_ready``     in    1     CLK_FAB   a slot is set aside for this port
``slot_take``      out   1     CLK_FAB   pulse: the port takes that slot
``link_up``        out   1     CLK_FAB   the port's slots are in use: high from leaving
                                         OFFLINE until the receive path has drained after
                                         a link loss (see Link state)
``link_active``    out   1     CLK_FAB   the link is ACTIVE, so every slot held backs a credit
``slot_size``      out   6     CLK_SYS   granules in one slot, from RDFS
``txq_valid``      in    1     CLK_SYS   beat present
``txq_ready``      out   1     CLK_SYS   port takes the beat
``txq_room``       out   1     CLK_SYS   a frame may start (ready flag)
``txq_data``       in    128   CLK_SYS   frame beat
``txq_first``      in    1     CLK_SYS   first beat
``txq_last``       in    1     CLK_SYS   last beat
``txq_bytes``      in    4     CLK_SYS   bytes valid on the last beat (0 means 16)
``txq_sofi``       in    1     CLK_SYS   on the first beat: SOFi
``txq_class2``     in    1     CLK_SYS   on the first beat: class 2
``reg_sel``        in    1     CLK_SYS   pulse: register access
``reg_write``      in    1     CLK_SYS   write, with ``reg_sel``
``reg_addr``       in    7     CLK_SYS   word address in the port's window
``reg_wdata``      in    32    CLK_SYS   write data
``reg_rdata``      out   32    CLK_SYS   read data, valid the cycle after ``reg_sel``
================== ===== ===== ========= ==================================================

Link words
----------

The PCS delivers one word per CLK_LINK cycle with ``pcs_rx_valid`` high, and
holds ``pcs_rx_valid`` low in empty cycles. The block sustains the 32GFC rate
of 27.9 Gb/s, at most 78% of cycles with a word averaged over any frame; a
longer run of words at the full 36 Gb/s can overflow the RX FIFO, and the
frame that finds no room is dropped as bad. Received frames need no fill
words between them. A word with ``pcs_rx_ctrl`` equal
to ``1000`` and ``[31:24]`` equal to BCh (K28.5) is an ordered set. A word
with ``pcs_rx_ctrl`` equal to ``0000`` is data. Any other control pattern is a
code violation.

The block recognizes these ordered sets. Bytes are given from ``[31:24]`` to
``[7:0]``. Where the second byte may be 95h or B5h (the two running disparity
forms), both are accepted, and the block sends the 95h form.

========== ================ ===================================================
name       bytes            use
========== ================ ===================================================
Idle       BC 95 B5 B5      fill word
R_RDY      BC 95 4A 4A      one buffer-to-buffer credit
SOFi2      BC B5 55 55      first frame of a class 2 sequence
SOFn2      BC B5 35 35      other class 2 frame
SOFi3      BC B5 56 56      first frame of a class 3 sequence
SOFn3      BC B5 36 36      other class 3 frame
EOFn       BC 95 D5 D5      end of frame
EOFt       BC 95 75 75      end of the sequence's last frame
EOFa       BC 95 F5 F5      frame aborted by its sender
NOS        BC 55 BF 45      not operational (primitive sequence)
OLS        BC 35 8A 55      offline (primitive sequence)
LR         BC 49 BF 49      link reset (primitive sequence)
LRR        BC 35 BF 49      link reset response (primitive sequence)
========== ================ ===================================================

A primitive sequence is recognized after three consecutive identical words.
Empty cycles (``pcs_rx_valid`` low) do not break a run.

The transmitter offers one word per CLK_LINK cycle on ``pcs_tx_data`` and
``pcs_tx_ctrl``. The PCS takes the word in a cycle where ``pcs_tx_ready`` is
high; otherwise the same word stays on the pins. Between frames the block
sends at least six words that are Idle or R_RDY.

Link state
~~~~~~~~~~

The port's link state machine follows the point-to-point primitive sequence
protocol in simplified form. ``LINK_CTRL.enable`` must be 1 for the link to
leave OFFLINE, and ``enable`` going to 0 sends it to OFFLINE from any state.
``credit_target`` is 1 until the port sends a FLOGI or PLOGI accept, and
``BB_CREDIT`` from then on; it returns to 1 in OFFLINE.

============ ======================================= ===================================================
state        sends                                   leaves on
============ ======================================= ===================================================
OFFLINE      OLS                                     ``enable`` and OLS, LR, LRR or Idle received: LR_SEND
LR_SEND      OLS until ``held`` reaches              LR received: LRR_SEND.
             ``credit_target``, then LR              LRR received after LR was sent: ACTIVE
LRR_SEND     LR until ``held`` reaches               Idle or R_RDY received after LRR was sent: ACTIVE
             ``credit_target``, then LRR
ACTIVE       Idle, R_RDY and frames                  NOS or OLS received: OFFLINE. LR received: LRR_SEND
============ ======================================= ===================================================

Entering LRR_SEND cancels the owed R_RDYs, since a link reset restores the
fabric's credit to ``credit_target``. The port answers with LRR only once it
holds that many slots, so every credit that the fabric holds after a link
reset is backed by pool space. Frames are received and transmitted only in
ACTIVE. The state is read in ``LINK_STATUS``.

``link_up`` rises when the port leaves OFFLINE. It falls in OFFLINE, once the
receive path and the RX FIFO are empty (see Port details), so it stays high
for a while after the link is lost. When it falls, the top returns
every slot of the port to the pool, the port sets ``held`` and the owed R_RDY
count to zero, and the port ends all its open exchanges (see Exchange index).

Credit and R_RDY
~~~~~~~~~~~~~~~~

The port advertises ``BB_CREDIT`` buffers in its login accept. The fabric may
have that many frames outstanding, and each R_RDY that the port sends returns
one. Every credit that the fabric holds is backed by a slot: space in the
pool for one frame of the advertised receive data field size.

* A slot is ``slot_size`` granules, ``slot_size = ceil((24 + RDFS) / (4 x
  NUM_BANKS))``: 34 at the default RDFS of 2,112 bytes and the 16 banks that
  the block is built with, whose granule is 64 bytes.
* The top sets a slot aside for the port while the port's quota allows and
  shows it on ``slot_ready``. The port takes it with a one-cycle
  ``slot_take`` pulse. The top lowers ``slot_ready`` in the cycle after the
  pulse and raises it again only for a new slot. After a take, the port
  ignores ``slot_ready`` until it has seen it low.
* The port counts the slots that it holds (``held``). A take adds one. Each
  frame received (an EOF of any kind, or a frame cut short by the link) uses
  one, and the top releases the part of that slot that the frame did not use
  once the frame's last burst is written.
* Before sending a FLOGI or PLOGI accept, the port takes slots until it holds
  ``BB_CREDIT``. An owed R_RDY takes a ready slot before the accept does, so
  the port never holds a slot that the fabric cannot use. ``POOL_QUOTA[N]``
  must allow at least ``BB_CREDIT`` slots: below that the accept, or the LRR
  after a link reset, waits for ever. For the EOF to R_RDY bound the port also needs its
  ready slot, so software sets ``POOL_QUOTA[N]`` to at least ``(BB_CREDIT +
  1) x slot_size`` (68 granules at the defaults). The reset quota of 64 is
  below that: after reset a port's R_RDY waits for pool space to be released.
* Each frame received adds one owed R_RDY. While an R_RDY is owed and a slot
  is ready and not yet taken, the port takes the slot and sends R_RDY in
  place of the next fill word.

With the transmitter idle and a slot ready, the R_RDY appears on
``pcs_tx_data`` 5 CLK_LINK cycles after the EOF word was on ``pcs_rx_data``:
input register, decode, credit decision, selector, output register. One more
cycle is allowed for a low ``pcs_tx_ready``. Inside a frame being transmitted
the R_RDY waits for the end of that frame. When an R_RDY and the start of a
frame are due on the same word, the R_RDY goes first and the frame starts on
the next word.

R_RDYs received from the fabric add to the transmit credit (see Transmit).

Receive
-------

Frame checker
~~~~~~~~~~~~~

A frame starts with an SOF word in ACTIVE and ends with an EOF word. The 2:1
gearbox packs the frame's words into doublewords in CLK_FAB. The checker
computes the CRC-32 over the header and payload and compares it with the
word before EOF, which is not stored. The CRC takes the words as they stand
on the bus, bit 31 first, with polynomial 04C11DB7h, initial value FFFFFFFFh
and no reflection, and the word sent is the complement of the remainder (the
parameters known as CRC-32/BZIP2). Over the 9 ASCII bytes "123456789" it
gives FC891918h.

A frame is dropped (``rxd_drop`` = 1, counted in ``RX_CRC_ERRORS`` or
``RX_BAD_FRAMES``) when:

* its CRC is wrong (``RX_CRC_ERRORS``),
* it ended with EOFa, or had a code violation, an ordered set other than
  Idle or R_RDY inside it, fewer than 7 words before EOF, or more than
  ``6 + RDFS/4 + 1`` words (``RX_BAD_FRAMES``; words past the limit are not
  stored),
* it is a request that the responder answers (FLOGI, PLOGI, PRLI, ABTS), or
* it found no exchange index (``RX_REFUSED``).

An R_RDY inside a frame is taken as a credit and is not part of the frame. A
frame cut short by the link leaving ACTIVE ends there and is dropped and
counted in ``RX_BAD_FRAMES``.

Header fields used (words of the 24-byte header):

====== ================ ==============================================
word   bits             field
====== ================ ==============================================
0      [31:24] [23:0]   R_CTL, D_ID
1      [23:0]           S_ID
2      [31:24] [23:0]   TYPE, F_CTL
3      [31:24] [15:0]   SEQ_ID, SEQ_CNT
4      [31:16] [15:0]   OX_ID, RX_ID
5      [31:0]           Parameter
====== ================ ==============================================

F_CTL bits used: 23 Exchange_Context, 22 Sequence_Context, 21
First_Sequence, 20 Last_Sequence, 19 End_Sequence and 16 Sequence_Initiative.
A frame with Exchange_Context = 1 is a reply in an exchange that the block
originated. The block originates none, so such a frame is dropped and counted
in ``RX_BAD_FRAMES``.

Exchange index
~~~~~~~~~~~~~~

Each port keeps 64 exchange indexes in a free list, handed out lowest first
after a reset. The index is the RX_ID that the emulator uses in its replies.

* A frame with RX_ID = FFFFh is matched on (S_ID, OX_ID) in the tag table of
  exchanges still in their first sequence. A hit gives that index. A miss
  with SOFi takes a new index from the free list and enters (S_ID, OX_ID) in
  the tag table. A miss without SOFi, or with the free list empty, is refused.
* A frame with RX_ID below 64 whose index is allocated uses it. Any other
  RX_ID is refused.
* A sequence ends when the top has staged it whole, which it reports on
  ``seq_done`` with the index, and not when its End_Sequence frame is
  received, since the fabric may deliver the frames of a sequence out of
  order. A sequence that the top never completes (it lost a frame, or the
  quota dropped it) therefore keeps its exchange until a later sequence with
  Last_Sequence ends or an event below ends the exchange.
* The tag entry is removed when the exchange's first sequence ends.
* An index returns to the free list when a sequence whose End_Sequence
  frame has Last_Sequence ends (``seq_done_last``), if the port has received
  that frame for the index's latest sequence (the one begun by its latest
  SOFi frame). An earlier sequence that ends after it frees nothing. It also
  returns when the emulator sends a frame with Last_Sequence and
  End_Sequence whose RX_ID is that index, and when its exchange is ended by
  link loss, LOGO, PLOGI or ABTS (below).
* An ended index is reported to the top on the descriptor interface with
  ``rxd_abort`` = 1, one descriptor for each index, so the top discards what
  it has staged for it. The index returns to the free list when its abort
  descriptor is queued.
* The emulator learns of an ended exchange from a notice (see Staging and
  order). The port hands the notice to the top with ``rxd_notice`` = 1 on
  the abort descriptor while fewer than 4 of its notices are out, and counts
  a notice out until ``notice_done``. Otherwise the index owes its notice.
  The port then sends the notice on a descriptor of its own, with
  ``rxd_abort`` and ``rxd_notice`` both 1, lowest owed index first, once
  fewer than 4 are out and no abort is due. When a new exchange takes an
  owed index before that, the descriptor of the frame that allocates it has
  ``rxd_notice`` = 1 instead, and the index owes nothing more in the port.

A refused class 2 frame is answered with P_RJT. A refused class 3 frame is
discarded. Both count in ``RX_REFUSED``.

Ending exchanges
~~~~~~~~~~~~~~~~

Four events end exchanges before their last sequence. An exchange belongs to
the S_ID of the frame that opened it.

============ ============================ ==============================================
event        frame                        indexes ended
============ ============================ ==============================================
link loss    ``link_up`` falls            every allocated index
LOGO         R_CTL 22h, TYPE 01h,         every allocated index of the LOGO's S_ID,
             command 05h                  except the exchange that the LOGO opens
PLOGI        R_CTL 22h, TYPE 01h,         every allocated index of the PLOGI's S_ID
             command 03h
ABTS         R_CTL 81h, TYPE 00h          the one index that the ABTS names, found as
                                          for any other frame (RX_ID below 64, or
                                          S_ID and OX_ID in the tag table)
============ ============================ ==============================================

* Only a frame whose CRC and format are good ends exchanges, and then
  whatever else becomes of it. A LOGO that is refused for want of an index
  still ends the exchanges of its S_ID. An ELS request needs at least one
  payload word to be recognized (see Port details).
* A LOGO is an ordinary frame and goes to the emulator. When it opens a new
  exchange (RX_ID FFFFh, SOFi and no tag hit), that exchange stays open for
  the emulator's answer. A LOGO sent inside an open exchange of its S_ID
  ends that exchange too.
* A PLOGI is answered and dropped as in Responder, and an ABTS is answered
  with BA_ACC. The ABTS frame is dropped and counted nowhere, and it never
  opens an exchange. Its Parameter field is not read, and the whole
  exchange ends. An ABTS that names no open exchange gets BA_ACC all the
  same and ends nothing.
* FLOGI, PRLI and other ELS requests end no exchange.
* The ended exchanges are no longer found from the event frame's outcome
  on. A later frame that names one by its RX_ID, or by S_ID and OX_ID
  without SOFi, is refused. With RX_ID FFFFh and SOFi it opens a new
  exchange on another index.
* The event frame's own descriptor comes first, then one abort descriptor
  for each ended index, lowest index first, one a cycle in the CLK_FAB
  cycles where no frame's descriptor is due and fewer than 4 descriptors
  are queued or on their way. A walk therefore leaves half of the
  descriptor queue to frames, and an ended index stays allocated until its
  abort is queued, which never waits for the emulator. Descriptors of
  frames received after the event may come between them. After a link loss the
  aborts wait instead until the receive path is empty (see Port details).
  The descriptors of owed notices (see Exchange index) keep to the same
  rule and wait for every abort that is due.
* An index that the emulator ends (a frame with Last_Sequence and
  End_Sequence) or whose last sequence ends while its abort waits, or in
  the cycle of the event, is freed then and gets no abort and no notice.

Pool write bursts
~~~~~~~~~~~~~~~~~

The checker writes the frame (header and payload, as doublewords) into the RX
FIFO, which holds two granules rounded up to a power of two: 16 doublewords
at 12 to 16 banks and 32 at 18 and 20. The port requests a burst when the
FIFO holds a granule of one frame (``NUM_BANKS`` words, 16 at 16 banks), or
the rest of a frame whose end has been seen. The frame keeps arriving while
the request waits for its grant, so the FIFO keeps at least a granule of room
above the one requested. A burst carries at most one granule and never
mixes two frames.

* ``rxq_req`` is high with ``rxq_words`` and ``rxq_end`` stable until
  ``rxq_grant``.
* In the cycle after the grant, ``rxq_valid`` rises and the burst's
  doublewords follow on ``rxq_data`` in consecutive cycles, first word first.
  An odd last word is in ``[63:32]``.
* ``rxq_req`` may rise again in the cycle of the burst's last doubleword,
  so a port can take a grant every ``NUM_BANKS/2 + 1`` cycles.
* A frame that is dropped still writes its bursts, and the top frees its
  granules; a frame found bad after its first burst cannot be recalled.

Descriptor
~~~~~~~~~~

After the last burst of a frame has been sent, the port offers one descriptor
per frame on ``rxd_*``, in frame order, held until ``rxd_ready``. Descriptors
of ``rxd_abort`` = 1 carry only ``rxd_index`` and have no frame. The port
never has more than 4 frames whose last burst is sent but whose descriptor is
not taken; beyond that it stops requesting bursts.

Responder
---------

The responder answers three ELS requests and ABTS, and acknowledges class 2
frames. An ELS request is a frame with R_CTL = 22h and TYPE = 01h; its
command is the first payload byte. An ABTS is a frame with R_CTL = 81h and
TYPE = 00h. The request's own frame is dropped after parsing.

======== ======= ===================================================================
request  code    answer
======== ======= ===================================================================
FLOGI    04h     LS_ACC with the login payload; the port first holds BB_CREDIT slots
PLOGI    03h     LS_ACC with the login payload; the port first holds BB_CREDIT slots
PRLI     20h     LS_ACC with the PRLI payload
ABTS     -       BA_ACC for the whole exchange
======== ======= ===================================================================

Other ELS requests are ordinary frames and go to the emulator. A FLOGI or PLOGI
request also sets the transmit credit limit to the BB_Credit field of its
payload (bits [15:0] of payload word 1), 1 if that field is 0.

Accept frames
~~~~~~~~~~~~~

Header of every frame that the responder sends (R is the request frame):

========== ==================================================================
field      value
========== ==================================================================
R_CTL      23h for LS_ACC, 84h for BA_ACC, C0h for ACK_1, C3h for P_RJT
D_ID       S_ID of R
S_ID       D_ID of R
TYPE       01h for LS_ACC, 00h otherwise
F_CTL      R's F_CTL with bits 23 and 22 inverted and bits 16 to 0 cleared;
           LS_ACC also sets bits 21, 20, 19 (first, last, end of sequence),
           BA_ACC bits 20 and 19
SEQ_ID     R's SEQ_ID (LS_ACC and BA_ACC: 00h)
CS_CTL     00h (word 1 ``[31:24]``)
DF_CTL     00h
SEQ_CNT    R's SEQ_CNT (LS_ACC and BA_ACC: 0000h)
OX_ID      R's OX_ID
RX_ID      the exchange index for ACK_1 of a staged frame; R's RX_ID otherwise
Parameter  ACK_1: 00000001h. P_RJT: 01290000h. LS_ACC and BA_ACC: 00000000h
========== ==================================================================

Word 2's low byte and word 3's bits [23:16] are DF_CTL; they are 00h.

The LS_ACC payload comes from the template set, 16 rows of 64 bits, written
over the register port:

* Login accept (FLOGI, PLOGI): word 0 is 02000000h, then rows 0 to 13 (112
  bytes), 116 bytes in all. Two fields are overwritten as sent: bits [15:0] of
  row 0's first word (payload word 1, BB_Credit) with ``BB_CREDIT``, and bits
  [11:0] of row 0's second word (payload word 2, receive data field size)
  with ``RDFS``.
* PRLI accept: word 0 is 02100014h, then rows 14 and 15 (16 bytes), 20 bytes
  in all.

The BA_ACC payload is 12 bytes and uses no template row: 00000000h (no
SEQ_ID), R's OX_ID and RX_ID, and 0000FFFFh (SEQ_CNT 0000h to FFFFh).

A row is sent whole, either as it was before a write or after it; which one
is free while a write to that row meets an accept in progress. A row changes
only when its second word (the odd address) is written; the first word waits
in a holding register.

A class 2 frame that is staged, or that is a request the responder
answers, is acknowledged with ACK_1. A refused class 2 frame gets P_RJT. A
class 2 frame dropped for any other reason (CRC, format) gets nothing.
LS_ACC and BA_ACC are sent with SOFi3
and EOFt when the request was class 3, and SOFi2 and EOFt for class 2.
ACK_1 and P_RJT are sent with SOFn2 and EOFt when the acknowledged frame had
End_Sequence, else EOFn.

The responder queue holds 4 frames. At its SOF a frame reserves room in it
for the answers that it may need: two frames for class 2 (ACK_1 and LS_ACC)
and one for class 3. A frame that finds too little room, or that arrives
while an earlier answer is waiting, is stored and described as usual. Its
answers wait until the queue has room, and answers are queued in frame
order.

The port holds back one R_RDY for each such frame until its answers are
queued, or until its outcome is known when it needs no answer. This is the
one exception to the R_RDY rule of Credit and R_RDY. Because the fabric gets
no credit back for these frames, it never has more frames outstanding than
the port can answer:

* At most ``BB_CREDIT`` + 1 answers wait, and the port keeps 16. The one over
  ``BB_CREDIT`` is a short frame whose R_RDY can leave before the hold takes
  effect, and the next R_RDY is then held back in its place. A frame that
  would be the 17th to wait is dropped as bad, which a fabric that keeps to
  its BB_Credit never causes.
* An R_RDY held back is still owed. A link reset cancels it with the others,
  but its answers keep waiting, and until they are queued the port holds
  back as many R_RDYs of the frames that follow.
* A FLOGI or PLOGI accept counts the R_RDYs held back as slots held, since
  each takes its slot when it is released.

With nothing held back, R_RDYs follow Credit and R_RDY unchanged.

Transmit
--------

Frames for the fabric come from two sources: the responder queue and the TX
FIFO. Both need transmit credit. The transmit credit starts at 1 when the
link enters ACTIVE from OFFLINE, is set to the login limit by a FLOGI or
PLOGI request, goes down by one for each frame sent and up by one for each
R_RDY received, and never exceeds the limit. It returns to the limit after a
link reset.

A FLOGI or PLOGI request sets the limit and moves the credit to the
new limit less the frames outstanding (frames sent and not yet answered by an
R_RDY), since those still fill the fabric's buffers. Where more frames are
outstanding than the new limit, the credit is 0 and the excess is a debt: the
next R_RDYs pay it off before the credit grows again. The debt returns to 0
after a link reset and in OFFLINE. The port therefore never has more frames
outstanding than the fabric's BB_Credit of the latest login.

The framer starts a frame only in ACTIVE, with credit, and with at least six
fill words sent since the last frame. The responder goes first, but it uses a
credit only when one is left beyond those kept for the TX FIFO:

* one for each frame whose first beat is in the TX FIFO,
* one while ``txq_room`` is high and for 30 CLK_SYS cycles after it falls,
  for a frame that the emulator may have started on the flag.

An answer that finds only kept credits waits for those frames, or for the 30
cycles to pass. A frame started on a high flag finds its credit kept:
the transmit steering holds no first beat behind another port's frame (see
Transmit steering), so the first beat is in the TX FIFO well inside the 30
cycles, and the frame is on the link within 32 cycles of CLK_SYS of its first
beat being taken, with no R_RDY needed. The one exception is a FLOGI or PLOGI
request that sets the limit below the frames outstanding and kept: the newest
kept frames then wait for the R_RDYs of the frames ahead of them, as the
fabric's new BB_Credit requires, and the answer to the login waits behind
them.

A TX FIFO frame starts only when its last beat is in the FIFO or at least 8
beats of it are. Frames are sent with the SOF that the emulator chose
(``emu_tx_sofi`` and ``emu_tx_class2``), and with EOFt when F_CTL has
End_Sequence, else EOFn. If the FIFO runs dry inside a frame, the frame ends
with EOFa, the rest of its beats are discarded as they arrive, and
``TX_UNDERRUNS`` counts it.

TX FIFO
~~~~~~~

16 beats of 128 bits, written in CLK_SYS and read 64 bits at a time in
CLK_FAB. ``txq_ready`` is high when a beat can be written this cycle.
``txq_room`` is high while the link is not ACTIVE. In ACTIVE it is high when
at least 8 beats are free and the transmit credit is more than the frames
whose first beat is in the FIFO, plus one if a responder frame waits. It is
low in the cycle after a first beat is written. While the link is not ACTIVE,
the port takes beats at full rate and discards them, counting each discarded
frame in ``TX_FLUSHED``, and a frame already in the FIFO is discarded too.
Every beat written before the link is ACTIVE again is discarded, even after
it is, and no frame starts until they are gone, so a frame that was stored
in part when the link left ACTIVE is discarded whole.

Frame pool
----------

The pool has ``NUM_BANKS`` banks of 256 doublewords, in two groups. The bank
count is a parameter (even, 12 to 20), and the block is built with 16, so the
pool holds 32 KB. A granule is one row across a group, ``NUM_BANKS/2``
doublewords (64 bytes at 16 banks), and the pool holds 512 granules whatever
the bank count. Each burst from a port fills one granule.

* The allocator grants at most one burst a cycle in each group, round robin
  from the port after the last one granted, and only to a port whose frame
  has a slot behind it. The first port in that order takes the group with
  more free rows (on a tie the one with fewer writers, then group 0), the
  next port the other group, and a group never has more than four writers.
* A single grant thus goes to the group with more free rows whenever both
  groups can take a writer, and one port alone spreads its granules over
  the two. Freed granules return to their own group, so a release or a drop
  can leave one group with more free rows than the other, by as many as it
  freed more from that group.
* Two ports requesting in one cycle are granted together, one in each group,
  when both groups can take a writer. The pair is held back when, in the
  cycle before, one group had more than 4 free rows more than the other,
  and that group will still have room for a writer after the first grant
  (it keeps at most two writers into the next cycle). The next port then
  waits for a later cycle, in which it takes the group with more free rows
  as well. Otherwise one is granted and the other in a later cycle. Which
  goes first is free; no request waits more than 8 grants.
* Grants thus narrow a gap of more than 4 rows whenever the group with more
  free rows has room, and a pair leaves the gap as it is only while that
  group has its writers. Two ports that keep requesting together therefore
  cannot drive the groups apart while the group with more free rows has
  room. A release can still open a gap of up to a sequence's granules at
  once, and while both groups have their writers, as with eight ports at
  the line rate, grants follow the writers and not the gap.
* A granule is free again once the re-sequencer has read it, or when its
  frame or sequence is dropped.

Slots and quota
~~~~~~~~~~~~~~~

``POOL_QUOTA[N]`` limits what port N may hold, in granules: its staged
granules plus ``slot_size`` for each slot that it holds or that is set aside
for it. The register block refuses a write that would make the quotas add up
to more than 512 (the write ends with an ERROR response and changes
nothing). After a reset every quota is 64.

* The top sets a slot aside for port N (``slot_ready``) when ``link_up`` is
  high and the port's count plus ``slot_size`` is within its quota.
* The granules of a frame come out of the slot that the frame uses. When the
  frame's last burst is written, the rest of the slot is released.
* A frame longer than a slot (possible only after RDFS was changed) is cut
  at the slot and dropped.
* A port's ``slot_take`` reaches the top before any burst of the frame that
  the slot backs.
* A slot taken and the next one being set aside in the same cycle: the
  take is counted first, so the new slot is checked against the quota with
  the taken one included. ``slot_ready`` is low for at least one cycle
  between two slots.

When port N cannot have a slot set aside because of its quota (its link is
up and ``slot_ready`` has been low for a cycle), none of its sequences is
complete and waiting for release, none of its drops is still freeing
granules, and all this has held for 255 CLK_FAB cycles, the top drops its
oldest incomplete sequence (the one whose first frame was staged first),
frees its granules and counts it in ``POOL_DROPS[N]``. The order of opening
is kept for every open sequence, so the oldest is found however many
sequences have opened and closed since it opened. While the port holds a
slot or a frame is being written, the fabric may still send a frame that
completes the sequence:

* In ACTIVE (``link_active`` high) every slot that the port holds backs a
  credit of the fabric, so the top drops nothing while the port holds a slot
  or a frame is being written, however long the fabric waits between frames.
* Outside ACTIVE held slots back no credit until the LRR is sent, and the
  LRR may itself wait for a slot, so the drop then comes after 4,095 CLK_FAB
  cycles, counted again from the end of each frame of the port.

A port whose staged granules stay within its quota less ``BB_CREDIT`` slots
therefore loses no sequence to the quota in ACTIVE.
``POOL_DROPS`` also counts sequences replaced by a new SOFi and broken
sequences when they complete, but not aborted ones.

``POOL_USED[N]`` is the port's staged granules plus ``slot_size`` for each
slot held or set aside, less the granules already written of the frame in
flight. ``POOL_FREE`` is 512 less the sum of ``POOL_USED``. When ``link_up``
falls, the port's slots return at once, except the one behind a frame still
being written, which returns at that frame's end. A sequence larger than its port's quota is therefore
never released, and the pool never fills with sequences that cannot
complete.

Staging and order
~~~~~~~~~~~~~~~~~

Each port has a context table of 64 entries, one per exchange index. A
sequence is staged frame by frame, in SEQ_CNT order:

* A frame with SOFi opens the sequence (any earlier incomplete sequence of
  the same index is dropped and counted in ``POOL_DROPS``). Its SEQ_CNT is
  the sequence's first.
* A frame whose SEQ_CNT is the next expected one is appended. Up to 4 frames
  of a port that arrive ahead of the expected one (by 1 to 32767, modulo
  2^16) are parked and appended when the gap closes.
* A frame of the open sequence that cannot be parked (table full), or that
  arrives behind the expected count, breaks the sequence: it is dropped, and
  so is the sequence once it completes or is replaced; a broken sequence is
  never released.
* A frame with no open sequence and no SOFi, a frame whose SEQ_ID differs
  from the open sequence's without SOFi, a frame that the port marked as
  dropped, and a frame cut at its slot are dropped alone, and leave the open
  sequence as it was. A sequence with a missing frame therefore waits until
  it is replaced, dropped at the quota or ended by an abort.
* A sequence is complete when its End_Sequence frame is appended. Complete
  sequences are released in the order in which they completed, over all
  ports.
* A descriptor with ``rxd_abort`` drops the index's open sequence and its
  parked frames at once. With ``rxd_notice`` it also hands the release a
  notice for the index (see below). Notices and complete sequences are
  released in the order in which staging handed them over.
* A frame descriptor with ``rxd_notice`` leaves the notice with its index,
  and the index's next complete sequence that is released takes it along.
  If the exchange on the index is ended again first, its abort's notice is
  the only one, since the emulator never saw that exchange.
* A notice therefore comes after every sequence that completed before the
  abort descriptor was taken, and ahead of every later sequence of its
  index. Later sequences of other indexes may pass it.

Staging takes descriptors at the rate the ports deliver them, however many
complete sequences or notices wait for release. Notices handed over on
descriptors wait in a queue of 32 places, 4 for each port. A port hands over
a notice only while fewer than 4 of its notices are out, and the top pulses
``notice_done`` when the re-sequencer takes one of them, so the queue never
fills. A complete sequence stays in the pool, counted in its port's
``POOL_USED``, until the re-sequencer has read it. When
the emulator takes sequences more slowly than the links bring them, the
ports' quotas therefore fill, the top sets no more slots aside, and the
R_RDYs stop, so the fabric is held back by its credit rather than by dropped
frames.

Release to the emulator
~~~~~~~~~~~~~~~~~~~~~~~

The re-sequencer sends each complete sequence on ``emu_rx_*``, frame after
frame in SEQ_CNT order, each frame as its header and payload in beats of 16
bytes. ``emu_rx_port`` and ``emu_rx_index`` hold for the whole sequence.

* ``emu_rx_first`` marks a frame's first beat, whose first 16 bytes are the
  header's words 0 to 3. ``emu_rx_last`` marks its last beat, with
  ``emu_rx_bytes`` valid bytes (4, 8, 12 or 0 for 16). Bytes beyond them are
  zero.
* ``emu_rx_seq_end`` is high on the last beat of the sequence's last frame.
* A notice is a single beat with ``emu_rx_first``, ``emu_rx_last``,
  ``emu_rx_seq_end`` and ``emu_rx_drop`` high, data zero and
  ``emu_rx_bytes`` 0: the exchange of ``emu_rx_index`` on ``emu_rx_port`` has
  ended without its sequences, and the index may be reused.
* A sequence that takes its index's notice along (see Staging and order)
  is preceded by that notice, with the same port and index, and the notice
  beat waits like the sequence's first beat until the emulator has taken
  every beat before it.
* A beat is transferred when ``emu_rx_valid`` and ``emu_rx_ready`` are both
  high. ``emu_rx_valid`` does not fall, and the beat does not change, until it
  is transferred.
* Sequences of different exchanges may interleave only at sequence
  boundaries; a sequence is never interrupted.

Transmit steering
~~~~~~~~~~~~~~~~~

``emu_tx_*`` carries whole frames, beats back to back, each frame's port on
its first beat. ``emu_tx_ready`` is the addressed port's ``txq_ready``, so a
port that cannot empty its TX FIFO holds the stream for all eight ports.
``emu_tx_port_ready[N]`` is port N's ``txq_room`` of the cycle before, and is
low from the first beat of a frame for port N until that beat is in the
port's TX FIFO. It is also low while the stream is inside a frame for
another port whose ``txq_room`` is low, and while a beat for another port
waits in the steering, so that no frame is started for port N whose first
beat would queue behind beats that another port cannot take. A port with
room takes the few beats still to come at once. The emulator starts a frame only for a port whose flag was
high in the cycle before the first beat, and then sends its beats without
gaps unless ``emu_tx_ready`` is low.

A port raises its flag only with a transmit credit for the new frame, and
keeps that credit for the frame (see Transmit), so a frame started on a high
flag does not wait for an R_RDY. While the addressed port has ``pcs_tx_ready``
high and no responder frame queued, ``emu_tx_ready`` is low for at most 16
cycles at a time. Such a port frees a FIFO entry at least every 19 CLK_LINK
cycles (six fill words or up to 15 owed R_RDYs between two frames, then one
beat), and the entry reaches ``emu_tx_ready`` within three cycles of emu_clk.

A beat with ``emu_tx_first`` low outside a frame, or a first beat inside a
frame, is discarded and counted in ``EMU_TX_ERRORS``.

Registers
---------

The AHB-Lite port supports single 32-bit transfers (HSIZE = 010); any other
size, and an unaligned address, end with an ERROR response. Bursts are taken
as single transfers. Every transfer has at most 3 wait states (see Modes for
the exact counts). Reads of
unused addresses return 0, and writes to them or to read-only registers are
ignored, with an OKAY response. Counters are 32 bits, count from 0 after
their domain's reset and wrap.

Top registers
~~~~~~~~~~~~~

=============== ======== ==== ============== =================================================
name            address  kind reset          function
=============== ======== ==== ============== =================================================
ID              0000h    RO   46435341h      block identifier
POOL_FREE       0004h    RO   512            granules neither staged nor in a slot
EMU_TX_ERRORS   0008h    RO   0              framing errors on ``emu_tx_*``
POOL_QUOTA[N]   0040h+4N RW   64             [9:0] granules port N may hold
POOL_DROPS[N]   0060h+4N RO   0              sequences of port N dropped by the top
POOL_USED[N]    0080h+4N RO   0              granules held by port N (staged and slots)
=============== ======== ==== ============== =================================================

Port registers
~~~~~~~~~~~~~~

Port N's window starts at 1000h + 200h x N. Addresses below are offsets.

=============== ======== ==== ============== =================================================
name            offset   kind reset          function
=============== ======== ==== ============== =================================================
LINK_CTRL       000h     RW   0              [0] enable
LINK_STATUS     004h     RO   0              [1:0] state (0 OFFLINE, 1 LR_SEND, 2 LRR_SEND,
                                             3 ACTIVE), [11:8] slots held, [19:16] transmit
                                             credit
BB_CREDIT       008h     RW   1              [3:0] credit advertised, 1 to 15
RDFS            00Ch     RW   2112           [11:0] receive data field size, 256 to 2112,
                                             a multiple of 4
RX_FRAMES       010h     RO   0              frames staged
RX_CRC_ERRORS   014h     RO   0              frames dropped for their CRC
RX_BAD_FRAMES   018h     RO   0              frames dropped for their format
RX_REFUSED      01Ch     RO   0              frames refused for want of an exchange index
TX_FRAMES       020h     RO   0              frames sent with EOFn or EOFt, responder frames
                                             included
TX_UNDERRUNS    024h     RO   0              frames ended with EOFa
TX_FLUSHED      028h     RO   0              frames discarded while the link was down
TEMPLATE[r]     080h+8r  RW   0              row r, [63:32] at the even word, [31:0] at the
                                             odd word, which commits the row
=============== ======== ==== ============== =================================================

BB_CREDIT and RDFS take a write only while the link is OFFLINE; a write at
another time, or of a value outside the range, is ignored with an OKAY
response. Only the field is read, so the range applies to the value of
``[3:0]`` or ``[11:0]`` and the bits above it are ignored (a write of 31 to
BB_CREDIT writes 15). Counters of the receive and transmit paths and
``POOL_DROPS`` belong to CLK_FAB; ``TX_FLUSHED`` and ``EMU_TX_ERRORS`` belong
to CLK_SYS.

Resets
------

A full reset is all three reset pins low together. It also restarts the clock
dividers. Each reset pin alone
resets its own domain in every port and in the top, and is released on one
edge of its clock everywhere. A reset passes a synchronizer and a
distribution pipeline, so its effects show at the pins within 8 cycles of its
own clock after the pin falls, and the domain leaves reset within 8 cycles
after the pin rises. A reset pin must stay low for at
least 16 cycles of its clock. While a domain is in
reset, every interface that it serves refuses transfers.

========== =================================================================================
reset      effect
========== =================================================================================
link       Each port's link state goes to OFFLINE (OLS on ``pcsN_tx_*``), with ``held`` and owed R_RDYs zero,
           so ``link_up`` falls and the top returns the ports' slots and ends their
           exchanges. Received words are ignored during reset. A frame being received is
           cut short and dropped; a frame being sent is cut off on the link and counted in
           ``TX_UNDERRUNS``. ``LINK_CTRL`` keeps its value, so the link restarts by itself.
fab        All receive and transmit state of the ports, the pool, staging and release are
           cleared: every granule is free, every context and exchange index is free, the
           RX and TX FIFOs are empty, and the RX and TX counters and ``POOL_DROPS`` are
           zero. ``slot_ready`` is low, the ports' link state machines go to OFFLINE and
           ``emu_tx_port_ready``, ``emu_tx_ready`` and ``emu_rx_valid`` are low. A sequence
           partly sent on ``emu_rx_*`` is not finished. TX steering keeps its state.
sys        Registers return to their reset values, so every link is disabled and goes to
           OFFLINE. The TX FIFOs and TX steering are cleared, and a frame being written is
           lost. ``emu_rx_valid`` and ``emu_tx_ready`` are low and the AHB port answers with
           ``ahb_hreadyout`` low. The re-sequencer starts to read a sequence or a notice
           only after the emulator has taken the last beat before it. The reset drops the
           one that it has started, with what its output buffer holds of it, and the
           release resumes with the next complete sequence after the reset.
========== =================================================================================

After each reset the first transfer may come in the first cycle after release:
an AHB access, a beat on ``emu_tx_*`` to a port whose flag is high, or a word
on ``pcsN_rx_*``.

Port details
------------

These rules complete the sections above at points where a frame or a link
event can take more than one course.

* A primitive sequence counts as received for as long as its run continues.
  One Idle word is enough for "Idle received". The second byte may be 95h or
  B5h for Idle, R_RDY and the EOFs. SOFs are recognized in the B5h form only.
* An SOF inside a frame ends the open frame as bad and starts a new one. The
  ended frame uses a slot and owes an R_RDY. A frame cut by a link reset uses
  a slot, and owes an R_RDY only if it ended in ACTIVE.
* A frame is counted once. A format error takes precedence over a CRC error.
* A frame with nothing to store (too short, or cut before its first stored
  word) still sends one burst of one zero word with ``rxq_end``, so the top
  can release its slot. An over-long frame stores whole doublewords up to the
  limit. On an odd last word, ``[31:0]`` of the last doubleword is zero.
* At its SOF a frame is admitted when the RX FIFO has a free entry and the
  descriptor queue has room. A frame that finds no such room is dropped as
  bad, with one zero word stored and no answer. Room in the responder queue
  does not decide admission (see Responder).
* Exchange indexes are handed out lowest free first. Allocation, tag changes
  and frees happen only for frames whose CRC and format are good.
* On link loss, the abort descriptors follow every descriptor of a frame
  received before the loss, lowest index first, and an index is reused only
  after its abort is queued. The responder queue and the answers waiting for
  it are cleared in OFFLINE. A responder frame cut by a link reset is sent
  again from its start.
* A frame counts in ``TX_FRAMES`` when its EOF enters ``pcs_tx_data``. An
  EOF that waits only for ``pcs_tx_ready`` when the link leaves ACTIVE still
  goes out. A frame that the loss of ACTIVE cuts off before its EOF counts
  in ``TX_UNDERRUNS`` once the framer has issued its SOF, even if the SOF is
  not yet on ``pcs_tx_data`` and its first beat is still in the TX FIFO. A
  frame that the framer has not started counts in ``TX_FLUSHED`` when the TX
  FIFO discards it, and ``TX_FLUSHED`` counts no other frame. Between domain
  resets, every frame taken from the emulator therefore counts once in
  ``TX_FRAMES``, ``TX_UNDERRUNS`` or ``TX_FLUSHED``. An emulator frame frees
  an exchange index only when its EOF enters ``pcs_tx_data`` and is a normal
  EOF. A reset of CLK_SYS alone empties the whole TX FIFO.
* ``credit_target`` becomes ``BB_CREDIT`` when the login accept's SOF is
  sent. ``LINK_STATUS`` fields saturate at 15.
* A template read returns the committed row, not the holding register.
* While 4 frames wait for their descriptors, the port requests no burst.
* ``link_up`` falls only after every slot take that the port made in ACTIVE,
  LR_SEND or LRR_SEND has reached the top, and only once the receive path and
  the RX FIFO are empty. The top keeps a slot after the loss only for a frame
  whose first burst it has granted, so a cut frame still waiting in the RX
  FIFO would otherwise use the first slot taken after the link comes back.
* A fabric that sends past its credit can leave frames in the RX
  FIFO with no slot behind them when the link is lost. In OFFLINE, until
  ``link_up`` falls, the port takes every slot that the top sets aside,
  sends no R_RDY for it and does not count it in ``held``. These frames are
  written, staged and counted in ``RX_FRAMES`` like any frame received
  before the loss, and their sequences are released ahead of the loss's
  notices. The top returns these slots with the others when ``link_up``
  falls. ``link_up`` falls within 24 + 6 x F CLK_FAB cycles of the later of
  the port entering OFFLINE and the top being able to set a slot aside for
  the port, where F is the number of frames in the receive path (at most 8).
  This holds while the quota has room for a new slot each time the port
  takes one and no other port requests bursts. Each burst may wait for up to
  8 grants to other ports beyond that. While the quota keeps the top from
  setting a slot aside, ``link_up`` stays high and the quota drop applies as
  outside ACTIVE (see Slots and quota). A reset of CLK_LINK alone takes no slot while it lasts, and a
  slot set aside meanwhile stays ready and is taken after it. A
  ``slot_take`` that reaches the top with ``link_up`` low changes nothing.
* After a link loss the port keeps its exchange tags until the receive path
  is empty. A frame whose EOF came before OFFLINE is therefore staged in its
  own exchange, and its sequence is released ahead of the loss's notices.
* The port leaves OFFLINE only once ``link_up`` has fallen, so OFFLINE lasts at
  least three CLK_FAB cycles. The top keeps ``slot_ready`` low while
  ``link_up`` is low, so the first slot take after OFFLINE always answers a
  slot set aside after the loss.
* An ELS request is recognized only with at least one payload word, and the
  FLOGI or PLOGI credit field only with at least two; a shorter login request
  sets the transmit credit limit to 1. For a class 2 ELS request, ACK_1 is
  sent before the LS_ACC.
* After an EOFa, the rest of that frame's beats, and any beat outside a
  frame, are discarded until the next first beat.

Where requests meet
-------------------

==================================================== ==================================================
case                                                 outcome
==================================================== ==================================================
two bursts requested in one cycle, same or other     one grant a cycle in each group, round robin;
group                                                 order free; each waits at most 8 grants
a fifth writer for a group                           goes to the other group, or waits
slot taken while the allocator sets the next aside   take counted first; ``slot_ready`` low at least
                                                     one cycle; new slot checked with the take included
R_RDY and a frame start due on one word              R_RDY first, frame on the next word
R_RDY due inside a transmitted frame                 sent after that frame's EOF
responder frame and TX FIFO frame both ready         responder first, unless only credits kept for
                                                     the TX FIFO are left (see Transmit)
an answer due while the emulator may start a frame   flag falls; the answer waits 30 cycles of
on the last credit                                   CLK_SYS, and a frame started meanwhile goes first
a first beat for one port behind the last            not possible: the other ports' flags are low
beats of a frame for a port without room             while such a frame or beat waits
FLOGI or PLOGI request with more frames              credit 0 and a debt of the excess; the newest
outstanding than the new limit                       frames wait for R_RDYs, the accept after them
link loss with frames past the credit in             slots taken without R_RDY until ``link_up``
the RX FIFO                                          falls; the frames are staged and released
AHB write to a template row during an accept         each row sent whole, old or new; which is free
two frames of one exchange back to back              staged in arrival order; SEQ_CNT decides the
                                                     order of release
descriptors of several ports in one cycle            each port stages independently; release follows
                                                     completion order, ties by lower port number
emulator slower than the sequences completing        staging goes on; complete sequences wait in the
                                                     pool until the quota stops the port's R_RDYs
quota reached with no complete sequence              oldest incomplete sequence of that port dropped
                                                     (in ACTIVE only when it holds no slot)
link loss with exchanges open                        indexes freed; staged incomplete sequences
                                                     dropped; one notice per index on ``emu_rx_*``
LOGO, PLOGI or ABTS with exchanges open              as link loss for the indexes that it ends;
                                                     its own descriptor before their aborts
new exchange while the aborts of an event are        takes the lowest free index; an ended index
queued                                               is free once its abort is queued, and a notice
                                                     that it owes goes ahead of its next released
                                                     sequence
a frame's descriptor and an abort due in one cycle   the frame's descriptor first
aborts due while 4 of the port's notices are out     the aborts go without their notices and free
                                                     their indexes; each notice follows on a
                                                     descriptor of its own, or ahead of the index's
                                                     next released sequence
frame for an exchange that an event ended            refused; with RX_ID FFFFh and SOFi, a new
                                                     exchange on another index
emulator frame ending an index whose abort waits,    the emulator's frame frees the index; no
or in the cycle of the event                         abort and no notice for it
a domain reset during a transfer                     see Resets
==================================================== ==================================================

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
low together). A reset of one domain alone never moves it.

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
``scan_mode`` directly, so shift works with ``clk_link`` stopped. The SCAN_CLK
side is enabled after two rising edges of SCAN_CLK. Lowering ``scan_mode``
reverses this. The clock generators and reset synchronizers are not scanned.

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
``scan_in``            in    72    SCAN_CLK  chain inputs: 8N..8N+7 port N, 64..71 top
``scan_out``           out   72    SCAN_CLK  chain outputs, same numbering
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

================= ===== ===== ========= ==================================================
pin               dir   width clock     function
================= ===== ===== ========= ==================================================
``clk_link``      in    1     -         CLK_LINK (SCAN_CLK in shift)
``clk_fab``       in    1     -         CLK_FAB (SCAN_CLK in shift)
``clk_sys``       in    1     -         CLK_SYS (SCAN_CLK in shift)
``rst_link``      in    1     CLK_LINK  link domain reset
``rst_fab``       in    1     CLK_FAB   fabric domain reset
``rst_sys``       in    1     CLK_SYS   system domain reset
``scan_en``       in    1     SCAN_CLK  shift enable
``scan_in``       in    8     SCAN_CLK  chain inputs
``scan_out``      out   8     SCAN_CLK  chain outputs
``pcs_rx_valid``  in    1     CLK_LINK  as ``pcsN_rx_valid``
``pcs_rx_data``   in    32    CLK_LINK  as ``pcsN_rx_data``
``pcs_rx_ctrl``   in    4     CLK_LINK  as ``pcsN_rx_ctrl``
``pcs_tx_data``   out   32    CLK_LINK  as ``pcsN_tx_data``
``pcs_tx_ctrl``   out   4     CLK_LINK  as ``pcsN_tx_ctrl``
``pcs_tx_ready``  in    1     CLK_LINK  as ``pcsN_tx_ready``
``rxq_req``       out   1     CLK_FAB   a burst is waiting in the RX FIFO
``rxq_words``     out   5     CLK_FAB   words in that burst, 1 to 16
``rxq_end``       out   1     CLK_FAB   the burst ends its frame
``rxq_grant``     in    1     CLK_FAB   pulse: the burst may start
``rxq_valid``     out   1     CLK_FAB   doubleword on ``rxq_data``
``rxq_data``      out   64    CLK_FAB   burst data
``rxd_valid``     out   1     CLK_FAB   frame descriptor present
``rxd_ready``     in    1     CLK_FAB   top takes the descriptor
``rxd_index``     out   6     CLK_FAB   exchange index
``rxd_seq_id``    out   8     CLK_FAB   SEQ_ID
``rxd_seq_cnt``   out   16    CLK_FAB   SEQ_CNT
``rxd_sofi``      out   1     CLK_FAB   frame began with SOFi2 or SOFi3
``rxd_end_seq``   out   1     CLK_FAB   F_CTL End_Sequence
``rxd_last_seq``  out   1     CLK_FAB   F_CTL Last_Sequence
``rxd_drop``      out   1     CLK_FAB   the frame is not staged (its granules are freed)
``rxd_abort``     out   1     CLK_FAB   the exchange is ended, and no frame goes with this descriptor
``slot_ready``    in    1     CLK_FAB   a slot is set aside for this port
``slot_take``     out   1     CLK_FAB   pulse: the port takes that slot
``link_up``       out   1     CLK_FAB   the link is active and its slots are in use
``slot_size``     out   6     CLK_SYS   granules in one slot, from RDFS
``txq_valid``     in    1     CLK_SYS   beat present
``txq_ready``     out   1     CLK_SYS   port takes the beat
``txq_room``      out   1     CLK_SYS   a frame may start (ready flag)
``txq_data``      in    128   CLK_SYS   frame beat
``txq_first``     in    1     CLK_SYS   first beat
``txq_last``      in    1     CLK_SYS   last beat
``txq_bytes``     in    4     CLK_SYS   bytes valid on the last beat (0 means 16)
``txq_sofi``      in    1     CLK_SYS   on the first beat: SOFi
``txq_class2``    in    1     CLK_SYS   on the first beat: class 2
``reg_sel``       in    1     CLK_SYS   pulse: register access
``reg_write``     in    1     CLK_SYS   write, with ``reg_sel``
``reg_addr``      in    7     CLK_SYS   word address in the port's window
``reg_wdata``     in    32    CLK_SYS   write data
``reg_rdata``     out   32    CLK_SYS   read data, valid the cycle after ``reg_sel``
================= ===== ===== ========= ==================================================

Link words
----------

The PCS delivers one word per CLK_LINK cycle with ``pcs_rx_valid`` high, and
holds ``pcs_rx_valid`` low in empty cycles. A word with ``pcs_rx_ctrl`` equal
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

``link_up`` is high in every state but OFFLINE. When it falls, the top returns
every slot of the port to the pool, the port sets ``held`` and the owed R_RDY
count to zero, and the port ends all its open exchanges (see Exchange index).

Credit and R_RDY
~~~~~~~~~~~~~~~~

The port advertises ``BB_CREDIT`` buffers in its login accept. The fabric may
have that many frames outstanding, and each R_RDY that the port sends returns
one. Every credit that the fabric holds is backed by a slot: space in the
pool for one frame of the advertised receive data field size.

* A slot is ``slot_size`` granules, ``slot_size = ceil((24 + RDFS) / 64)``
  (34 at the default RDFS of 2,112 bytes).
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
  ``BB_CREDIT``. The accept waits for them.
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

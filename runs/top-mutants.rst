Top mutants
===========

The top's whole sign-off run of run top-pcs-and-stacks (bench of commit
9e42a0d) passed the mutation bars with 26 of 30 mutants caught in the whole
draw and 17 of 20 in control logic. Seven survived. The bench then got
stronger checks and stimulus (commit 2437f0d):

* The link monitor counts the six fill words before an SOF also from the
  last primitive-sequence word that the port sent, so the first frame after
  LRR is judged too (interface specification, Link interface).
* class2 holds port 0's R_RDYs back while six class 2 exchanges arrive, so
  the ACK_1 frames fill the responder queue and later answers must wait for
  room.
* linkreset sends a two-frame class 2 sequence to port 6 on a transmit
  credit of one and starts a link reset with ``pcs_tx_ready`` mostly low;
  the OLS rounds leave unfinished sequences of two and three frames, and
  after each round ``POOL_USED`` must be a whole number of slots.

Each target mutant was first applied by hand in a scratch copy of the RTL
and run against the old and the new bench. A run of the sign-off command
on the new bench (``--only lock,design,bench,coverage,mutants``, the same
draw) then gave:

============================================================ ============== ==============
mutant                                                       old bench      new bench
============================================================ ============== ==============
6, staging: write-back index compare in the read forwarding  survived       linkreset
14, port 2 frame checker: case match of ``hdr_bb_credit``    survived       survived
17, port 4: ``gearbox_empty`` stuck at 1 in receive idle     survived       survived
29, tap 3: scan-side gate enable of the CLK_FAB mux          survived       survived
91, port 0: top bit of the CRC error counter                 survived       survived
107, port exchange: answer room compare in ``wait_pop``      survived       class2
109, port 6 TX: one input bit of the gap counter's load mux  survived       survived
whole draw / control                                         26/30, 17/20   27/30, 18/20
============================================================ ============== ==============

The survivors, as far as reading the RTL and traces of the twelve runs show:

* 14: ``hdr_bb_credit`` is read only through the login credit path, which
  ignores it for frames under eight words, and for longer frames the same
  frame's third doubleword has overwritten the value first. Not proved
  equivalent.
* 17: the term differs only while an abort walk is pending and a word waits
  in the crossing FIFO with the checker idle. No run reaches that cycle.
  Frames received before a link loss leave the FIFO before the walk starts.
* 29: the bench never enters scan mode (the RTL's scan chains are stubs).
  The gate-level scan shift check drives it, but is not part of this draw.
* 91: needs 2^27 CRC errors on one port.
* 109: the hand-made mutant on this line (the gap value loaded outside
  ACTIVE) is caught by linkreset in ten seeds out of ten, but the sign-off
  command mutates one input bit of the mux behind it, which the bench does
  not see. Not yet understood.

All twelve runs pass on the new bench in Verilator (9.0 s together,
``emu_gbps`` 33.14, ``rrdy_cycles`` 6), class2 and linkreset also in the
simulator, and coverage passes at the top.

Gap counter mutant
------------------

A run of the mutation check alone on commit fdd5da7 (the allocator's new
lane registers) drew the same five survivors. Mutant 109 inverts bit 0 of
the gap counter's next value in ACTIVE, so that after an EOF a frame can
start behind three fill words, but only where the counter meets a low
``pcs_tx_ready`` at the right count. txpath now sends 24 short frames back
to back on every port, one port at a time, with each port's PCS holding the
word 30% of the cycles (commit 63bd2af). The peers' check of six fill words
between frames then fails the mutant ("only 3 fill words since the last
frame"), by hand in a scratch copy on twelve seeds, and in the mutation
check:

============================ ============== ==============
bench                        whole draw     control
============================ ============== ==============
commit fdd5da7               27/30          18/20
with the txpath change       27/30          19/20
============================ ============== ==============

The other four stay, for these reasons, found by reading the RTL and the
runs' traces:

* 14: ``hdr_bb_credit`` is read only for frames of eight words or more, and
  in each of those the entry at word 6 overwrites the value that the mutant
  loads early. No proof was run.
* 17: the term differs for one CLK_FAB cycle, when a frame's first entry
  waits in the crossing FIFO with the checker idle while an abort walk is
  pending. Only a frame that arrives after the link returns, with the walk
  still running, reaches it, and there the mutant sends one abort notice
  earlier, an order that the interface specification allows (Port details).
* 29: the scan-side gate enable of a clock mux acts only in scan mode,
  where the RTL's chains are stubs. The gate-level scan shift check drives
  it; the bench does not.
* 91: the top bit of port 0's CRC error counter needs 2^27 errors.

Tests for the four survivors
----------------------------

A run of the mutation check alone on commit 19000d9 (``--only
lock,design,bench,mutants`` after ``make synth-top``) drew the same four
survivors, with 27 of 30 and 19 of 20 caught. Its notes name them exactly::

  survivor 14 (all): rtl/port/fcsa_port_checker.sv:179: the case match for '2'd0: begin'
    stuck at 0, in the logic of u_port2.u_checker.hdr_bb_credit
  survivor 17 (all): rtl/port/fcsa_port.sv:366: u_port4.gearbox_empty stuck at 1 in
    'checker_idle && gearbox_empty', in the logic of u_port4.u_exchange.receive_idle
  survivor 29 (all): rtl/common/fcsa_clock_mux.sv:44: u_clocking.u_tap3.u_mux_fab.scan_enable
    stuck at 0 at pin ENA of u_clocking.u_tap3.u_mux_fab.u_gate_scan
  survivor 91 (control): rtl/port/fcsa_port_exchange.sv:518: u_port0.u_exchange.rx_crc_errors[27]
    stuck at 0 in 'end else if (e3_valid) begin', in the logic of u_port0.u_exchange.rx_crc_errors

So mutant 14 loads ``hdr_bb_credit`` also at the frame's first doubleword,
and mutant 91 clears bit 27 of port 0's CRC error counter in every cycle in
which no frame's outcome arrives.

Two rules of the sign-off bench decide where new tests can go. The design
check allows twelve runs, and the bench has twelve. It also refuses a bench
that reaches inside the design. A scratch copy with two more runs and one
reference to ``dut.u_clocking`` failed with::

  fail bench/runs: 14 runs (at most 12)
  fail bench/inside: 1 places where the bench reaches inside the design: tb/fcsa_tb.sv:161 dut.u_clocking

The mutation check runs the bench on a flattened copy of the RTL whose
internal nets are renamed, so a probe inside the design could not work there
either. Mutants 29 and 91 show only inside the design: tap 3's CLK_FAB
reaches no pin, and no pin can preset a counter. The two new runs therefore
stay out of ``design.json`` and run in ``tb/run.sh``, whose build adds
``tb/fcsa_tb_probes.sv``:

* modechange goes from func to shift and back with ``clk_link`` and
  ``scan_clk`` running, four times. ``scan_mode`` rises a quarter period into
  each of the four CLK_LINK phases of CLK_SYS, and falls so that the
  functional side opens in the same phase. At the pins it checks that
  neither phase of ``emu_clk`` and ``ahb_hclk`` is shorter than half a
  CLK_LINK period, that the first SCAN_CLK pulse comes at the third rising
  edge of ``scan_clk``, that nothing rises before the functional side opens,
  and that CLK_SYS comes back on its divider phase from before shift. The
  probes hold all fifteen tap outputs to the same pulse width and check
  that each follows ``scan_clk`` while ``scan_en`` is high. A full reset
  follows each round, and traffic on all eight ports passes after the last.
* crcwrap presets ``RX_CRC_ERRORS`` of port 0 from the probes (a force for
  one CLK_FAB cycle with no frame under way) to 07FFFFFEh, 7FFFFFFFh and
  FFFFFFFEh, sends frames with a bad CRC, and reads the counter twice, 200
  cycles apart: 08000000h, 80000000h, FFFFFFFFh, then 0 and 2, since the
  interface specification has counters wrap (Registers). Good frames and an
  EOFa frame then leave it alone. Without the probes it fails at its first
  preset.

All fourteen runs pass on the RTL in Verilator, run as ``tb/run.sh`` runs
them with the build held to four jobs: 10.2 s together on a loaded machine,
``emu_gbps`` 33.14, ``rrdy_cycles`` 6, modechange 0.23 s and crcwrap 0.17 s.
Each mutant and some variants of it were applied by hand in a scratch copy
of the RTL, the clock mux changes to one instance and the counter changes to
every port:

================================================== ============ ===============================================
change in the scratch copy                         run          result
================================================== ============ ===============================================
91: bit 27 of the counter cleared while it holds   crcwrap      "RX_CRC_ERRORS carried into bit 27 reads
                                                                00000000, expected 08000000"
the counter saturates at FFFFFFFFh                 crcwrap      "RX_CRC_ERRORS after it wrapped reads ffffffff,
                                                                expected 00000000"
29: scan-side enable of tap 3's CLK_FAB mux at 0   modechange   "CLK_FAB of tap 3 low in a SCAN_CLK high phase
                                                                during shift" (probes)
the same at tap 4's CLK_SYS mux                    modechange   "no SCAN_CLK pulse at the third rising edge of
                                                                scan_clk after scan_mode rose in phase 0"
tap 4's CLK_SYS mux without its synchronizer       modechange   "a forwarded clock rose at rising edge 1 of
                                                                scan_clk after scan_mode rose in phase 0"
tap 4's CLK_SYS mux as a plain mux                 modechange   the same
tap 4's CLK_SYS scan side shut by the              modechange   "a forwarded clock rose before the functional
synchronizer alone                                              side opened in phase 0"
tap 4's divider phase cleared in shift             modechange   "emu_clk came back out of its divider phase,
                                                                141.000 CLK_LINK periods after the reference"
functional gate of tap 4's CLK_SYS mux as an AND   modechange   "emu_clk high for 0.222 ns"
the same at tap 3's CLK_FAB mux                    modechange   "CLK_FAB of tap 3 high for 0.222 ns" (probes)
================================================== ============ ===============================================

Mutant 14
~~~~~~~~~

``hdr_bb_credit`` is read only through the exchange block's credit term,
and only for a frame of eight words or more. Such a frame always has an entry
at words 6 and 7: every entry inside a frame carries two words, and a last
entry that starts at word 6 carries two for the frame to reach eight. That
entry loads the value, so the early load is always overwritten before it is
read.

The mutant is applied from ``tests/mutants/14.patch``. The port-level run
(``make mutant-proof-14``: the mutated port synthesized and proved against
the unchanged RTL after eight ticks of reset in all three domains) ended
undecided when its 30 minutes ran out, which is no pass::

  Found difference: NOT VERIFIED (INCONCLUSIVE: budget-exhausted)
  equivalence: no answer within the budget, which is no pass

The receive front was then proved alone with SymbiYosys (``make
mutant-front-14``). The gearbox feeds the original and the mutated checker
with one entry stream, CLK_FAB is CLK_LINK divided by two as in the port,
``rst_fab`` is held for three CLK_FAB cycles and then free but changes only
at CLK_FAB edges, and every other input is free. From a start of zeros, as
the mutation check's own proofs start, PDR proved in 143 s that both
checkers raise ``end_valid`` together and that, when they do, the end word
counts and the credit terms ``(end_words >= 8 && hdr_bb_credit != 0) ?
hdr_bb_credit : 1`` are equal. The exchange block keeps that term in stage 2
and passes it unchanged to the framer, which loads it only with
``login_limit_valid``, three CLK_FAB cycles after ``end_valid``. Nothing else
in the port reads ``hdr_bb_credit``, so no output of the port can change.
The same proof with the load moved from words 6 and 7 to the first
doubleword fails at step 45. From independent power-up states of the two
checkers, PDR did not end within 25 minutes, and a bounded run found no
difference in 65 steps.

Mutant 17
~~~~~~~~~

The term differs in one CLK_FAB cycle: the first entry of a new frame waits
in the crossing FIFO, the checker is idle, and an abort walk is still
pending after a link loss, with the link back in ACTIVE and the walk held
back, for example by a full descriptor queue. The mutant then queues one abort ahead of that
frame's descriptor and frees the index one frame earlier. At the outputs
this shows as the notice for that index ahead of the new frame's sequence,
as another index for the new exchange (both take the lowest free one, but
the free sets differ by the index just walked), or, when every index was
open at the loss, as the new frame staged where the RTL refuses it (P_RJT
for class 2, ``RX_REFUSED``). The interface specification allows each
outcome both ways: an abort only has to follow the descriptors of frames
received before the loss, and an index is reused only after its abort is
queued. As we read the specification, no check of what it fixes can fail
this mutant, and since outputs change, no equivalence proof can exist. It
stays a survivor.

After this change
~~~~~~~~~~~~~~~~~

A second run of the mutation check alone, on this change's bench (the scan
pins driven from variables, the new runs not listed), drew the same
mutants with the same four survivors:

================= ============================== ==============================================
mutant            before                         after
================= ============================== ==============================================
14                survived                       proved at the receive front from zeros;
                                                 still a survivor in the draw
17                survived                       survived: changes only what the specification
                                                 leaves free
29                survived                       caught by modechange with the probes; survives
                                                 the sign-off bench, which cannot see tap 3
91                survived                       caught by crcwrap with the preset; survives
                                                 the sign-off bench, which cannot preset
whole / control   27/30, 19/20                   27/30, 19/20 (sign-off bench of this change)
================= ============================== ==============================================

Not done or not checked:

* The new runs are not in ``design.json``, so they count for neither
  coverage nor mutants in sign-off. The sign-off figures stay where they
  were.
* In the simulator only modechange and crcwrap were run (seed 1, both
  pass). The twelve older runs were run in Verilator and by the sign-off
  bench, not in the simulator.
* Mutant 14 is proved at the receive front from a start of zeros. The
  proof of the whole port and the one from independent power-up states did
  not end, which is no pass.
* Mutant 17 was not applied by hand and has no run; its reasons come from
  reading the RTL and the specification.
* The signal probes and the preset follow the RTL's hierarchy and names, so
  the two runs cannot run on a netlist.

Release run
-----------

The top's whole sign-off run of run release-1.0 (commit 26a8315, with the
second review's RTL changes) drew 30 mutants again and caught 27 of 30 and
19 of 20. The RTL changes moved the numbering: the stuck case match of
``hdr_bb_credit`` in port 2's checker is mutant 15 in this draw (14 above,
the one that ``make mutant-front-14`` proves at the receive front). The
other survivors are the same: 17 (``gearbox_empty`` in port 4), 29 (the
scan-side enable of tap 3's CLK_FAB mux) and 91 (bit 27 of port 0's CRC
error counter). The port's own run caught 30 of 30 and 19 of 20, with
survivor 108 in control logic: ``loss_walk`` stuck at 0 in the condition
of the abort walk, which then runs after a link loss without waiting for
an empty receive path. No run has yet been built for it.

Port mutant 108
---------------

The port's own draw leaves survivor 108 in control logic in run
rst-link-fix (commit 53156dc)::

  survivor 108 (control): rtl/port/fcsa_port_exchange.sv:347: u_exchange.loss_walk
    stuck at 0 in '!loss_walk', in the logic of u_exchange.walk_allowed

With it the abort walk after a link loss no longer waits for an empty
receive path. ``linkreset`` now ends with a loss just behind an EOF on port
0: OLS after 0 to 3 fill words, and a ``LINK_CTRL`` disable whose write
starts 0 to 23 link cycles before the peer lets the frame's EOF go. The
frame is the last of an unfinished first sequence. The case checks that at
most one of ``RX_FRAMES`` and ``RX_REFUSED`` moves, that a staged frame's
sequence is released ahead of the loss's notices, that no whole frame is
refused, and that ``POOL_USED`` holds whole slots once the link is back.
On the RTL of commit 53156dc:

============================= =============================================================
RTL                           linkreset
============================= =============================================================
commit 53156dc                fails at gap 9: "port 0 counted 0 staged and 1 refused for
                              one frame at the disable"
commit 53156dc, mutant 108    fails at gap 7: "port 0 staged 1 frame at the disable (gap 7)
                              and released 0 sequences before the notices"
commit 0ea1f9b                passes: 11 staged, 0 refused, 13 cut
commit 0ea1f9b, mutant 108    passes
============================= =============================================================

At gaps 9 and 10 the EOF came one or two link cycles before OFFLINE, so the
frame was whole and good, but its exchange lookup came after the exchange
block had cleared its tags on seeing OFFLINE. It was refused and its
sequence lost, against the interface specification, where exchanges end
only when ``link_up`` falls. Commit 0ea1f9b keeps the tags until the receive
path is empty. With the mutant on the old RTL, gaps 7 and 8 put the frame's
end stage on the first cycle of OFFLINE, the walk aborted its index while
the frame was in stage 2, and the frame was staged after its own abort.

On the fixed RTL every frame received before the loss is described before
the tags are cleared and the walk starts, so the walk can meet a busy
receive path only when the link is back in ACTIVE before the walk ends, for
example behind a full descriptor queue. That is the window of top mutant 17,
and the outcomes differ the same way: an abort queued one frame earlier, and
with it the free set that a new exchange picks its lowest index from. The
interface specification allows both. Mutant 108 therefore survives the
release run's draw (run release-1.1), found by reading the RTL and not
proved. All fourteen runs pass on the fixed RTL, and the twelve counted runs
pass from six random start states each (72 of 72, Verilator with random
initial values).

Not covered by the case: a loss by ``rst_link_n`` just behind an EOF, and a
frame at the loss that opens a new exchange. The disable sweep was run in
Verilator only, and its window on the old RTL was two offsets of 24, so
another simulator's scheduling could move it.

Release 1.1
-----------

The release run (run release-1.1, commit 793129c) drew the same mutants at
the top, with the same four survivors (15, 17, 29 and 91, the last now at
line 574 of the exchange block), caught 27 of 30 and 19 of 20. The port's
draw caught 30 of 30 and 19 of 20 with survivor 108, and the mutation
check proved two more of its control mutants equivalent. Its survivor
proofs run in this version of the sign-off command; in the runs of release
1.0 none was proved, since the proofs read a file that the command did not
write.

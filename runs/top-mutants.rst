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

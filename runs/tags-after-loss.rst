Run tags-after-loss
===================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 0ea1f9b
(exchange tags kept after a link loss until the receive path is empty, and
the new ``linkreset`` case), with an empty build folder.

The port passed (SIGNOFF PASS, 27 passed; a separate ``--release`` run of the
same build passed too, 28 passed with the record compared). The top failed
one check::

  electrical fail  slew/func/SS: 1 pins over; worst u_clocking.u_emu_clk_buf/A 0.3469 ns (at most 0.32)
  SIGNOFF FAIL fcsa_top (not signed off): 28 passed; failed: electrical

The same pin failed at every corner and in both modes (0.341 ns at FF), so
the wire, not the driver's corner, set the slew. The pin placer had put
``emu_clk`` at the south corner of the east edge (its buffer at y 23.8), and ``ahb_hclk``
at y 354.5. The leaf-latency step hangs both forwarded clock buffers, which
stand at their pins, on the CLK_SYS tree net whose arrival suits them best.
Here that net's driver stood at (460, 258), so one BUFx16f drove about
400 um to the ``emu_clk`` buffer and 260 um to the other. In run
rst-link-fix both pins had landed at the north corner, about 220 um from
their net's driver, and the same pin was the design's worst at 0.252 ns.
The estimate also put ``emu_clk`` 39.3 ps from CLK_SYS's mean arrival,
against 5.9 ps there.

==================== ========================== ==========================
figure               run rst-link-fix            this run
==================== ========================== ==========================
``emu_clk`` buffer   (628.2, 417.4)              (628.2, 23.8)
tree net's driver    (520.3, 212.0)              (460.2, 258.4)
slew at the buffer   0.252 ns                    0.347 ns (limit 0.32)
estimate, emu_clk    5.9 ps from the mean        39.3 ps from the mean
==================== ========================== ==========================

Fix (commit 793129c): ``emu_clk`` and ``ahb_hclk`` are placed at the middle
of the east edge, on M4 tracks 2 um apart, beside the CLK_SYS tree, and left
out of the pin placer's list. Every other check at the top passed in this
run. Its port figures equal those of run release-1.1, whose port is built
from the same files.

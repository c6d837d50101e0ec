Top at detailed placement with the finer M8 grid
================================================

``make top`` after ``top-stitch-2`` with the top's M8 straps at a 10 um
pitch (``port-ir-grid``) and the scan gates' clock arcs disabled in place of
the clock sense (``top-synth-scan-clk``), on the RTL of the time. The run
before it, with the clock sense, gave the same netlist and the same figures.

Results
-------

=============== ============ =============== =========== ========
clock           WNS global   WNS detailed    TNS (ps)    failing
                place (ps)   place (ps)
=============== ============ =============== =========== ========
CLK_LINK        322.9        241.6           0           0
CLK_LINK_TAP    -53.0        -132.1          -362.0      5
CLK_FAB         -92.2        -171.5          -1,131.6    24
CLK_SYS         -120.2       -199.3          -1,875.2    64
=============== ============ =============== =========== ========

Hold at the fast corner -4.0 ps before the tree, overflow 0.0984. Cells
53,992 at the floorplan, 66,040 after global placement and 67,163 after
detailed placement, standard-cell area 9,963 um2 (53.6% with the macros).
Synthesis met its 889 ps estimate with 5 ps to spare. The place checks (12
chains, scan_en at most 63 loads a net, 30 macros, SLVT 2.3%) and the
floorplan check (18 items) pass, and the top's place check cases fail as
they should.

Every one of the 93 failing endpoints starts at ``scan_en``: 24 ``hrdata``
registers of the AHB slave and other CLK_SYS registers of the east logic, and
the scan_en pins of ports 2, 3, 5, 6 and 7. The tree that placement's repair
builds for its 10,751 sinks has 16 levels, with repeaters in series towards
the east edge and the far ports. No functional path fails.

Chains
------

The top's chains 96 to 106 hold 914 or 915 CLK_FAB registers each and chain
107 holds 669 CLK_SYS registers, 10,728 in all (``build/fcsa_top/scan``).
Nearly all of them sit in the staging column, so each chain's ends are about
190 um from its pins on the east edge.

Open
----

* The scan_en tree misses the flow's one-period target by up to 199 ps.
  Sign-off times scan_en only in shift, with 5.7 ns. Runs
  ``top-max-fanout`` and ``top-scan-en-two-periods`` take this up.
* Hold is not repaired before the tree.
* Routing, the tree and sign-off were not run.

Pictures: ``build/fcsa_top/fcsa_top_placed.png`` and
``build/fcsa_port/fcsa_port_placed.png``.

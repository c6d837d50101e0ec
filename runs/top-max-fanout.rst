Fanout limit of 32 at both levels
=================================

``top-final-placement`` passed its checks, but every failing endpoint started
at ``scan_en``, whose tree repair had built for slew and load alone: up to 63
loads a net at the top and 16 levels with repeaters in series towards the
east edge and the far ports. We added ``set_max_fanout 32 [current_design]``
to the top's flow constraints and ran the top again in a scratch build
folder, then did the same for the port alone.

Top
---

=============== ==================== ====================
clock           WNS without limit    WNS with limit
                (ps, detailed place) (ps, detailed place)
=============== ==================== ====================
CLK_LINK        241.6                280.7
CLK_LINK_TAP    -132.1               10.7
CLK_FAB         -171.5               -7.9
CLK_SYS         -199.3               -35.6
=============== ==================== ====================

TNS went from -3,369 to -48.5 ps and the failing endpoints from 93 to 3, hold
from -4.0 to -4.4 ps, overflow 0.0988. Cells after detailed placement went
from 67,163 to 67,834 (1.0%) and standard-cell area from 9,963 to 9,991 um2.
Synthesis met its clock with 16 ps to spare (53,384 cells, area 18,177.3).
The scan_en tree has 981 nets in 16 levels, at most 32 loads each.

Port
----

=============== ==================== ====================
clock           WNS without limit    WNS with limit
=============== ==================== ====================
CLK_LINK        105.6                119.7
CLK_FAB         66.0                 76.0
CLK_SYS         38.2                 29.6
=============== ==================== ====================

Hold +0.6 and +0.8 ps. Synthesis gave 42,687 cells against 41,618, and
placement 44,892 against 44,480 (0.9%). The scan_en tree keeps 32 loads a
net.

Decision
--------

The limit went into both flow files, and the place checks now hold the
scan_en tree to it. The scratch builds used the RTL of the time, which others
were changing, so the figures compare the limit only roughly. The final
figures are in ``top-fanout-final``.

Run 1: trial synthesis and the number of sets
==============================================

The first full-size synthesis was run to fix ``NUM_SETS``, the only size
parameter of the block. Each trial used the flow's synthesis settings
(``flow/config.mk``: slow corner, LVT first with SLVT allowed, ``-noabc``, no
stock adder map, the area script) on the RTL of commit 84ac9b0, with the top
parameter given to Yosys. Only the number of sets changed between the trials.

===== ============= ===== =========== ====== ===================
Sets  Cells         Flops Logic cells SLVT   Standard-cell area
===== ============= ===== =========== ====== ===================
6     50,775        7,734 48,263      8.5%   6,444.4 um2
7     55,412        8,340 52,770      9.8%   7,036.1 um2
8     59,270        8,946 56,493      10.3%  7,581.0 um2
===== ============= ===== =========== ====== ===================

Macro area is 19,020.7 um2 in every trial (12 ``fakeram_256x128`` and 6
``fakeram7_128x64``).

Decision
--------

The specification plans about 48,000 cells as placed. Placement adds hold
buffers (about 4,200 budgeted), the clock tree and repair, so even six sets
land above the plan. Six sets come nearest, and ``NUM_SETS`` is 6 from
commit 353265b on. The plan's estimate of 38,000 synthesized cells was low,
mostly in the candidate unit, whose carried residuals and steps alone are
about 800 flops per lane.

The locked limits give ``cells = 96000``, twice the specification's planned
size. The size check allows 1.5 times that figure, so it does not bind at
this size. The discrepancy is listed as open in ``signoff/pending``.

Not checked in this run: timing (the netlists were only counted).

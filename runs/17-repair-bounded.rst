Run 17: repair with port registers moved to nearby leaves and a hold margin for the reroute
===========================================================================================

Run 17 repeats run 14's repair and final stages on run 13's routed layout with the repair
stage of commit b9957bf. Placement, tree, global route and the first detailed route are run
13's, unchanged, so every difference below comes from the repair stage.

Cause
-----

Run 14 left three checks open. Its repair stage moved every port register that arrived more
than 30 ps after the mean to the net above its leaf buffer. For lane 0's pattern registers
that net's driver is a BUFx12f at (67.1, 108.0) um, 141 um from the registers, so 24 of them
ended on a long wire (port skew 64.1 ps at FF, clock pin slew 259.9 ps at TT). The hold
repair used a margin of 3 ps, and the full route that follows it moved hold by up to 14 ps,
which left 10 endpoints failing at FF.

Fix
---

The repair stage now moves a port register that arrives more than 38 ps after the mean at SS
only to another leaf of the same clock gate whose driver lies within 30 um and whose
registers arrive at least 4 ps earlier at SS and no later at FF. The hold repair uses a margin
of 12 ps. On run 14's final layout 49 endpoints had less than 12 ps of hold slack at FF and
290 less than 15 ps (a script in the build folder, not committed), so 12 ps covers the
measured change at a small cost::

    repair: WNS -15.0 ps, TNS -78.6 ps, hold WNS -10.8 ps, hold TNS -17.3 ps from extraction
    clock_report: clk slow 222 port registers, from -20.0 to +42.8 ps of the mean
    clock_report: clk fast 222 port registers, from -13.0 to +40.6 ps of the mean
    repair: 16 of 37 port registers later than 38 ps after the mean 380.0 ps moved to an earlier leaf
    repair: WNS 4.3 ps, TNS 0.0 ps, hold WNS 12.2 ps, hold TNS 0.0 ps after repair, changed nets estimated
    repair: 62 cells added, 0 removed, 2 resized, 0 moved; 123 nets changed
    repair: routed after 2028 s in 1 attempts

The moves took 14 input-stage registers from leaf 6 to leaf 7 of the ungated tree, the two
stages of the core reset synchronizer from leaf 26 to leaf 25, and lane 1's request
synchronizer in the table port from leaf 26 to leaf 23. The full route ran seven passes
(13,566, 1,565, 931, 34, 4, 4 and 0 violations).

Result
------

The final stage's own figures from extraction::

    final: WNS 2.9 ps, TNS 0.0 ps, hold WNS 4.8 ps, hold TNS 0.0 ps from extraction
    clock_report: clk slow 222 port registers, from -20.3 to +42.5 ps of the mean
    clock_report: clk fast 222 port registers, from -13.2 to +41.6 ps of the mean
    clock_report: 4369 hold buffers
    loop_slack: lane 0 set-choice loop +316.1 ps over 3 registers, code table read +442.5 ps, level table read +162.9 ps, at SS
    loop_slack: lane 1 set-choice loop +372.2 ps over 3 registers, code table read +496.5 ps, level table read +102.9 ps, at SS
    loop_slack: lane 2 set-choice loop +412.1 ps over 3 registers, code table read +490.6 ps, level table read +113.8 ps, at SS

================================== ================= =================
Figure                             Run 14            Run 17
================================== ================= =================
Setup WNS at SS (final stage)      +10.1 ps          +2.9 ps
Hold WNS, SS and FF (final stage)  -10.9 ps          +4.8 ps
Port registers at SS               -20.8 to +44.2 ps -20.3 to +42.5 ps
Port registers at FF               -14.2 to +64.1 ps -13.2 to +41.6 ps
Hold buffers                       4,337             4,369
Cells added by the repair          30                62
================================== ================= =================

The hold misses are gone and the pattern registers are back on their own leaf, at +40.6 ps
at SS and +41.6 ps at FF. One register still misses by 0.4 ps at SS: lane 1's request
synchronizer, now on leaf 23, whose driver is 26 um away. The leaf's registers arrived at
+38.4 ps, but the clock wire to this one added about 4 ps, so the move gained nothing. The
rule estimated a register's arrival on another leaf by that leaf's mean alone. A rule that
adds the wire from the leaf's driver to the register would have taken leaf 25 (estimated
about +38.5 ps) or kept it in place. Setup at SS fell by 7.2 ps with the larger hold repair and
the new routing, and stays met.

Run 21: the ECO on run 19's layout, closed
==========================================

Run 21 is the ECO stage of commit 725b754 on run 19's signed-off layout, with eight threads.
It differs from run 20 by the buffers beside registers with far new inputs and by the
session of its own that times and mends the routed layout.

Edit and route
--------------

::

    eco: 3 buffers for 3 registers with new inputs more than 50 um away
    eco: 298 cells added, 58 removed, 0 resized, 0 moved by the edit and placement
    eco: 78 copied gates with less than 200 ps of setup slack in SLVT, ECO flops setup +202.8 ps, hold +6.1 ps
    eco: round 1, attempt 1 routed in 2322 s
    eco: round 1 left 0 routing violations

The buffers sit beside lane 2's ``valid_stage[7]`` and ``valid_stage[6]`` and beside a
register of lane 0. The full route ended with 0 violations. The stage's pass line gave five
passes, but it counted only the router's "optimization" and "stubborn tiles" passes and
left out its "guides tiles" passes. The router's own log of this run is no longer kept, so
the true count is not known. It is at least five.

Timing and mend
---------------

The mend session read only the extraction::

    eco: ECO flops setup -6.3 ps, hold +12.0 ps; design WNS -6.3 ps, hold WNS 1.3 ps from extraction
    eco: 6 copied gates with less than 50 ps of setup slack in SLVT, ECO flops setup +34.8 ps, hold +12.0 ps
    eco: design setup +4.3 ps, hold +1.3 ps, 2 instances left under the limit
    eco: 0 flavor swaps, design setup +4.3 ps, hold +1.3 ps; ECO flops setup +34.8 ps, hold +12.0 ps
    eco: 298 changed instances against the limit of 300

The final stage, after fill and a new extraction::

    eco_final: WNS 4.3 ps, TNS 0.0 ps, hold WNS 1.3 ps, hold TNS 0.0 ps from extraction
    clock_report: clk slow 222 port registers, from -19.9 to +39.9 ps of the mean
    clock_report: clk fast 222 port registers, from -13.0 to +40.6 ps of the mean
    clock_report: 4367 hold buffers
    loop_slack: lane 0 set-choice loop +304.0 ps over 4 registers, code table read +439.7 ps, level table read +162.3 ps, at SS
    loop_slack: lane 1 set-choice loop +377.3 ps over 4 registers, code table read +496.4 ps, level table read +104.7 ps, at SS
    loop_slack: lane 2 set-choice loop +375.8 ps over 4 registers, code table read +488.9 ps, level table read +113.6 ps, at SS

================================== ============ ============ ============
Figure                             Run 18       Run 20       Run 21
================================== ============ ============ ============
Cells added                        295          295          298
Design setup at SS after the mend  -5.2 ps      -28.1 ps     +4.3 ps
Hold, final stage                  +1.1 ps      not reached  +1.3 ps
Set-choice loop at SS, worst lane  +304.2 ps    not reached  +304.0 ps
================================== ============ ============ ============

Own checks
----------

On this layout the scan shift simulation passed on all eight chains (chains 0, 2 and 4 hold
1,207 flops, with the new flops after a state flop), the four-state run and the bench
figures passed on the patched RTL (14 cycles, 1,188.1 Mpixel/s), SLVT is 7.2% of the cells,
utilization 52.1% over the L at synthesis, and the formatter pin order equals the base's.

Sign-off
--------

``signoff run signoff/crm_eco.toml --record`` on this layout ended::

    figures: ... cell_area_um2=7805.1 ... power_mw=59.937 ... setup_slack_ns=0.004313 hold_slack_ns=0.003041 ... eco_changed_cells=298
    SIGNOFF PASS crm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen comparison against run 19 found no change of ports, clock tree, pins, pin order
or outline, and counted 298 cells added, 58 removed, 0 resized and 0 moved, with 27,285 nets
routed again. Setup was +4.3, +164.8 and +229.8 ps at SS, TT and FF, hold +13.9, +12.2 and
+3.0 ps, port skew 39.7 ps at SS and 40.5 ps at TT and FF, clock pin slew 35.2 ps at TT (at
a new stay flop), power 59.94 mW and IR drop 1.84%. Mutants caught 90% (control 85%), and
coverage was 99.6% of lines and 99.2% of branches.

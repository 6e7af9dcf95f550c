Run 25: the ECO on run 24's layout
==================================

Run 25 is the ECO stage on run 24's signed-off layout, with eight threads. The edit, the
placement of the new cells and the full route are those of commit 258b4f4's ECO stage, which
is unchanged since run 21. The first mend session failed on hold, and the mend of commit
f647e80 was then run alone on the stage's routed database.

Edit and route
--------------

::

    eco: lane 0 2 flops and 96 gates added, 18 gates swept, 33 nets of the base's logic reused
    eco: lane 1 2 flops and 97 gates added, 20 gates swept, 34 nets of the base's logic reused
    eco: lane 2 2 flops and 96 gates added, 18 gates swept, 33 nets of the base's logic reused
    eco: 0 buffers for 0 registers with new inputs more than 50 um away
    eco: 295 cells added, 56 removed, 0 resized, 0 moved by the edit and placement
    eco: ECO flops setup +44.1 ps, hold -18.3 ps on the placement estimate
    eco: round 1, attempt 1 routed in 3042 s
    eco: round 1 left 0 routing violations

The full route ran eight passes (14,048, 1,692, 981, 52, 13, 8, 8 and 0 violations). On
run 24's layout no new register has an input more than 50 um away, so the edit adds none of
the three buffers that it added on run 19's.

Hold at the new flops
---------------------

The first mend session read the extraction and stopped::

    eco: ECO flops setup +72.5 ps, hold -2.9 ps; design WNS 4.0 ps, hold WNS -2.9 ps from extraction
    eco: 0 flavor swaps, design setup +4.0 ps, hold -2.9 ps; ECO flops setup +72.5 ps, hold -2.9 ps
    eco: ERROR the design still misses after the swaps, and only a second route could repair it

The miss is the scan hop from lane 0's history flop to its stay flop, at FF::

    216.5  clock network delay at h$_DFF_P_/CLK (leaf 11)
     36.2  h$_DFF_P_/QN
      0.8  stay2_s7$_DFF_P_/SI                   arrival 253.4 ps
    263.8  clock network delay at stay2_s7$_DFF_P_/CLK (leaf 9), required 256.4 ps
     -2.9  slack

The stage puts the stay flop on the latest leaf within reach for setup and the history flop
on the state flop's leaf, and chains them history first. The hop therefore goes to a clock
about 12 ps later, with no gate between. In run 21 the same hop met hold. The mend had no
candidate, because it kept every flop's flavor and took no clock-to-output stage. It now
lets a new flop go one flavor slower for hold, taking the flop's own output as the path's
first stage, and names the new flops as the endpoints' cells that no chain of the base holds.
Run alone on ``6_eco_routed.odb`` and ``6_eco.spef``::

    eco: lane\[0\].u_lane.u_set_choice.h$_DFF_P_ to SDFHx1_ASAP7_75t_R, hold slack -2.9 to +5.8 ps
    eco: 1 flavor swaps, design setup +4.0 ps, hold +5.8 ps; ECO flops setup +72.5 ps, hold +5.8 ps
    eco: 295 cells added, 56 removed, 0 resized, 0 moved; 728 nets changed
    eco: 295 changed instances against the limit of 300

The swap keeps the flop's footprint and pins, so the routing and extraction stand. The
history flop of lanes 1 and 2 kept its flavor.

Final stage
-----------

::

    eco_final: WNS 4.0 ps, TNS 0.0 ps, hold WNS 5.8 ps, hold TNS 0.0 ps from extraction
    clock_report: clk slow 221 port registers, from -20.9 to +37.6 ps of the mean
    clock_report: clk fast 221 port registers, from -21.4 to +31.5 ps of the mean
    clock_report: 4338 hold buffers
    loop_slack: lane 0 set-choice loop +358.5 ps over 4 registers, code table read +483.2 ps, level table read +159.1 ps, at SS
    loop_slack: lane 1 set-choice loop +382.2 ps over 4 registers, code table read +503.8 ps, level table read +132.2 ps, at SS
    loop_slack: lane 2 set-choice loop +391.3 ps over 4 registers, code table read +499.1 ps, level table read +149.7 ps, at SS

================================== ============ ============
Figure                             Run 21       Run 25
================================== ============ ============
Base layout                        run 19       run 24
Cells added                        298          295
Design setup at SS, final stage    +4.3 ps      +4.0 ps
Hold, final stage                  +1.3 ps      +5.8 ps
Set-choice loop at SS, worst lane  +304.0 ps    +358.5 ps
================================== ============ ============

Own checks
----------

On this layout the scan shift simulation passed on all eight chains (chains 0, 2 and 4 hold
1,207 flops), the four-state run and the bench figures passed on the patched RTL (14 cycles,
1,188.1 Mpixel/s), SLVT is 7.4% of 58,252 cells, utilization 52.1% over the L at synthesis,
and the formatter pin order equals the base's.

Sign-off
--------

``signoff run signoff/crm_eco.toml --record -j 6`` on this layout ended::

    figures: bench_peak_mpixels_per_s=1188.1 synth_cells=51838 die_area_um2=58273 core_area_um2=57213 cell_area_um2=7822.1 wire_length_um=4.6008e+05 power_mw=59.891 period_ns=0.8417 setup_slack_ns=0.004047 hold_slack_ns=0.005811 timed_endpoints=34985 exceptions=23 excepted_endpoints=1906 max_delays_ns=0.8417 eco_changed_cells=295
    SIGNOFF PASS crm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen comparison against run 24 found no change of ports, clock tree, pins, pin order
or outline. Setup was +4.0, +175.4 and +230.0 ps at SS, TT and FF, hold +21.3, +17.9 and
+5.8 ps, and shift setup +222.1 ps at SS. Port skew read 37.4, 33.4 and 31.3 ps at SS, TT
and FF, and the clock pin slew 46.8 ps at TT. Power was 59.89 mW and IR drop 1.84%. Mutants
caught 90% (control 85%), and coverage was 99.6% of lines and 99.2% of branches.

This run's own sign-off reports were overwritten before an excerpt of its worst paths was
made. Run 28 rebuilt the same layout with the same figures, and its excerpt is
``runs/28-eco-worst-paths.txt``.

Not checked
-----------

The ECO stage ran at eight threads, as in run 21, and its default is now eight as well
(it was four), so that ``make signoff`` routes at the same thread count. The mend session of
commit f647e80 ran alone on the routed database of the stage; the stage as a whole was not
run again with it.

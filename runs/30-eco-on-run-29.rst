Runs 30 and 31: the ECO on run 29's layout
==========================================

Runs 30 and 31 are the ECO stage on run 29's signed-off base, with eight threads. The edit,
placement, full route and mend are those of the stage since run 25, except where noted.

Run 30: the stay flop on a later leaf
-------------------------------------

Run 30 ran ``make signoff-eco`` at commit c36694a. The edit was as on run 24's layout, and
the stage hung each stay flop on the latest leaf of its lane's gated tree within 25 um::

    eco: lane 0 h$_DFF_P_ (SDFHx1_ASAP7_75t_L) on clknet_leaf_11_lane\[0\].gated_clk, clock at 381.0 ps at SS, ...
    eco: lane 0 stay2_s7$_DFF_P_ (SDFHx1_ASAP7_75t_L) on clknet_leaf_4_lane\[0\].gated_clk, clock at 435.5 ps at SS, ...
    eco: lane 1 stay2_s7$_DFF_P_ (SDFHx1_ASAP7_75t_L) on clknet_leaf_9_lane\[1\].gated_clk, clock at 394.5 ps at SS, ...
    eco: lane 2 stay2_s7$_DFF_P_ (SDFHx1_ASAP7_75t_L) on clknet_leaf_117_lane\[2\].gated_clk, clock at 395.9 ps at SS, ...
    eco: 295 cells added, 56 removed, 0 resized, 0 moved by the edit and placement
    eco: ECO flops setup +36.7 ps, hold -108.8 ps on the placement estimate
    eco: round 1, attempt 1 routed in 4674 s
    eco: round 1 left 0 routing violations
    eco: ECO flops setup +83.8 ps, hold -39.7 ps; design WNS 11.4 ps, hold WNS -39.7 ps from extraction
    eco: lane\[0\].u_lane.u_set_choice.h$_DFF_P_ to SDFHx1_ASAP7_75t_R, hold slack -39.7 to -30.4 ps
    eco: ERROR the design still misses after the swaps, and only a second route could repair it

The route ran seven passes (14,163, 1,748, 1,150, 22, 1, 1 and 0 violations). On run 29's
tree, lane 0's set-choice area has a group of leaves about 50 ps later than the leaf of its
state flops, and the stage took one of them. The scan hop from the history flop to the stay
flop has no gate, so it took the whole skew (``6_eco_missed.odb`` with ``6_eco.spef``, at FF)::

    226.1  clock at h$_DFF_P_/CLK (clkbuf_leaf_11)
     48.4  h$_DFF_P_/QN, after the swap to SDFHx1_ASAP7_75t_R
      0.9  stay2_s7$_DFF_P_/SI                   arrival 275.4 ps
    314.1  clock at stay2_s7$_DFF_P_/CLK (clkbuf_leaf_4), required 305.8 ps
    -30.4  slack

The other hold misses were the same hop in lanes 2 and 1 (-12.2 and -3.7 ps, on leaves 13.9
and 10.8 ps later at SS) and lane 0's ``mask_s6[1]`` into the stay flop's D pin (-7.0 ps,
three gates). With five instances left under the limit, the mend could not buffer them.
The later leaf had been taken for the compare's setup, which had +83.8 ps.

The stage now hangs both new flops on the nearest state flop's leaf (commit 928ddb0).

Run 31: both new flops on the state flop's leaf
-----------------------------------------------

Run 31 ran ``make signoff-eco`` at commit 928ddb0. Each lane's history and stay flops
joined the leaf of the state flop beside them, and the scan chain takes the history flop
first::

    eco: lane 0 h$_DFF_P_ (SDFHx1_ASAP7_75t_L) on clknet_leaf_11_lane\[0\].gated_clk, clock at 381.0 ps at SS, beside lane\[0\].u_lane.u_set_choice.state\[1\]$_SDFFE_PP0P_
    eco: lane 0 stay2_s7$_DFF_P_ (SDFHx1_ASAP7_75t_L) on clknet_leaf_11_lane\[0\].gated_clk, clock at 381.0 ps at SS, beside lane\[0\].u_lane.u_set_choice.state\[1\]$_SDFFE_PP0P_
    eco: lane 1 h$_DFF_P_ (SDFHx1_ASAP7_75t_L) on clknet_leaf_16_lane\[1\].gated_clk, clock at 383.7 ps at SS, beside lane\[1\].u_lane.u_set_choice.state\[0\]$_SDFFE_PP0P_
    eco: lane 2 h$_DFF_P_ (SDFHx1_ASAP7_75t_L) on clknet_leaf_10_lane\[2\].gated_clk, clock at 382.0 ps at SS, beside lane\[2\].u_lane.u_set_choice.state\[1\]$_SDFFE_PP0P_
    eco: lane 0 chain 0, 2 flops after position 845 (lane\[0\].u_lane.u_set_choice.state\[1\]$_SDFFE_PP0P_)
    eco: lane 1 chain 2, 2 flops after position 465 (lane\[1\].u_lane.u_set_choice.state\[0\]$_SDFFE_PP0P_)
    eco: lane 2 chain 4, 2 flops after position 365 (lane\[2\].u_lane.u_set_choice.state\[1\]$_SDFFE_PP0P_)
    eco: 295 cells added, 56 removed, 0 resized, 0 moved by the edit and placement
    eco: ECO flops setup -47.6 ps, hold -26.2 ps on the placement estimate
    eco: 105 copied gates with less than 200 ps of setup slack in SLVT, ECO flops setup +112.7 ps, hold -26.2 ps
    eco: round 1, attempt 1 routed in 4976 s
    eco: round 1 left 0 routing violations
    eco: ECO flops setup +76.7 ps, hold +7.7 ps; design WNS 6.9 ps, hold WNS 7.7 ps from extraction
    eco: 0 flavor swaps, design setup +6.9 ps, hold +7.7 ps; ECO flops setup +76.7 ps, hold +7.7 ps
    eco: 295 changed instances against the limit of 300

The route ran five passes (14,252, 1,719, 1,112, 40 and 0 violations). The stay flop's
compare lost the later clock that run 30 gave it, and kept +76.7 ps of setup after
extraction. The hold miss of run 30 was gone.

Sign-off of that layout failed its electrical check, the only check that failed of those
that had run when it was stopped after ``lvs``: 27 pins at SS over the SDC's slew limit of
320 ps, in both modes, the worst at 327.6 ps. All lay on one net. The edit reuses the base's
inverter ``_88293_`` (INVx1_ASAP7_75t_L) after lane 2's ``lowest_s7[2]``, and on this layout
it drove 26 select inputs of lane 2's set choice, 25.7 fF, with 324.8 ps at its own output.
Its hold paths had room (+132.9 ps at FF into ``stay2_s7``).

The mend stage now takes the driver of each slew miss one flavor faster, keeps a swap only
where the count falls and setup and hold are no worse, and fails while a slew miss is left
(commit 816c3ae). Run alone on this run's ``6_eco_routed.odb`` and ``6_eco.spef``::

    eco: _88293_ to INVx1_ASAP7_75t_SL, slew violations 27 to 0
    eco: 1 flavor swaps, design setup +6.9 ps, hold +7.7 ps; ECO flops setup +91.4 ps, hold +7.7 ps; 0 slew violations
    eco: 295 cells added, 56 removed, 1 resized, 0 moved; 722 nets changed
    eco: 296 changed instances against the limit of 300

The swap keeps the footprint and pins, so the routing and extraction stand. It changes a
base cell, so it counts as one resized instance. ``make signoff-eco`` then went on from that
database: the final stage, GDS, views, ``signoff run signoff/crm_eco.toml -j 8`` and every own
check.

The new failure condition was seen to stop the mend once: run on the same routed database
with a change limit of 295, which leaves the mend no instance, it ended::


    eco: design setup +6.9 ps, hold +7.7 ps, 0 instances left under the limit
    eco: 0 flavor swaps, design setup +6.9 ps, hold +7.7 ps; ECO flops setup +76.7 ps, hold +7.7 ps; 27 slew violations
    eco: 295 changed instances against the limit of 295
    eco: ERROR the design still misses after the swaps, and only a second route could repair it

Final stage
-----------

::

    eco_final: WNS 6.9 ps, TNS 0.0 ps, hold WNS 7.7 ps, hold TNS 0.0 ps from extraction
    clock_report: clk slow 222 port registers, from -19.9 to +19.8 ps of the mean
    clock_report: clk fast 222 port registers, from -24.2 to +18.3 ps of the mean
    clock_report: ring_clk slow 118 port registers, from -12.2 to +2.4 ps of the mean
    clock_report: 4503 hold buffers
    loop_slack: lane 0 set-choice loop +361.9 ps over 4 registers, code table read +499.4 ps, level table read +169.3 ps, at SS
    loop_slack: lane 1 set-choice loop +316.2 ps over 4 registers, code table read +512.2 ps, level table read +131.9 ps, at SS
    loop_slack: lane 2 set-choice loop +291.3 ps over 4 registers, code table read +516.8 ps, level table read +140.1 ps, at SS

The edit swept one hold buffer of the base (``hold8182`` in lane 1), so the ECO revision has
4,503 against the base's 4,504.

================================== ============ ============ ============
Figure                             Run 25       Run 30       Run 31
================================== ============ ============ ============
Base layout                        run 24       run 29       run 29
Stay flop's leaf against h's       later        50 ps later  the same
Cells added                        295          295          295
Base cells resized                 0            0            1
Design setup at SS, extraction     +4.0 ps      +11.4 ps     +6.9 ps
Hold, extraction                   +5.8 ps      -39.7 ps     +7.7 ps
Set-choice loop at SS, worst lane  +358.5 ps    not measured +291.3 ps
================================== ============ ============ ============

Own checks
----------

``make signoff-eco`` ran every own check on this layout, and each passed: the scan shift
simulation on all eight chains (chains 0, 2 and 4 hold 1,207 flops), the four-state run and
the bench figures on the patched RTL (14 cycles, 1,188.1 Mpixel/s), SLVT at 7.8% of 58,401
cells, utilization 52.1% over the L at synthesis, the outline check (0 of 10,069,270 DEF and
0 of 27,935,655 GDS shapes outside the L, and the abstract's outline the L), and the
formatter pin order of ``doc/pin_order.rst``. The comparison of clock arrivals with the base::

    arrivals: 3 leaves gained a clock pin: clknet_leaf_10_lane[2].gated_clk, clknet_leaf_11_lane[0].gated_clk, clknet_leaf_16_lane[1].gated_clk
    arrivals: unchanged leaves, largest move at slow +4.12 ps, lane[1].u_lane_control.gradient_threshold_1[0]$_SDFFE_PP0P_/CLK (clk)
    arrivals: unchanged leaves, largest move at fast +3.68 ps, lane[0].u_lane.u_candidate.bin_s4[2]$_DFF_P_/CLK (clk)
    arrivals: clk slow mean 382.56 ps in the base, 383.05 ps in the ECO layout, over 7404 pins
    arrivals: ring_clk slow mean 129.13 ps in the base, 128.76 ps in the ECO layout, over 243 pins

Sign-off
--------

``signoff run signoff/crm_eco.toml -j 8`` in ``make signoff-eco`` on this layout ended::

    figures: bench_peak_mpixels_per_s=1188.1 synth_cells=51838 die_area_um2=58273 core_area_um2=57213 cell_area_um2=7841.4 wire_length_um=4.601e+05 power_mw=59.888 period_ns=0.8417 setup_slack_ns=0.006933 hold_slack_ns=0.007717 timed_endpoints=34985 exceptions=23 excepted_endpoints=1906 max_delays_ns=0.8417 eco_changed_cells=296
    SIGNOFF PASS crm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the figures with run 25's rows of ``runs/signoff.csv``, and every
one lay within 2%. A second sign-off of the same layout, ``signoff run signoff/crm_eco.toml
--record -j 4`` at commit 3c4e290, gave the same figures and SIGNOFF PASS with 29 checks
passed (record not applicable), and wrote them to ``runs/signoff.csv``. The frozen comparison against run 29 found no change of ports, clock tree,
pins, pin order or outline. Setup was +6.9, +161.7 and +210.4 ps at SS, TT and FF, the worst
at SS on lane 1's table-port read (``read_region[1]`` to ``answer_read_data[13]``), and hold
+18.0, +17.3 and +7.7 ps, the worst at FF from lane 0's ``valid_stage[6]`` into
``lowest_s7[0]``. Shift setup was +200.5 ps at SS. Port register skew read 20.2, 21.9 and
24.4 ps at SS, TT and FF, and the clock pin slew 32.4 ps at TT. The worst slew at SS was
318.4 ps against 320 ps, on a select input of lane 2's set choice. Power was 59.89 mW and IR
drop 1.84% on VDD and 1.36% on VSS. Mutants caught 90% (control 85%), and coverage was 99.6%
of lines and 99.2% of branches. DRC ran on 120 of the die's 600 windows, as sign-off draws
them, with 0 violations. The worst paths are in ``runs/31-eco-worst-paths.txt``, and the
layout picture, drawn by ``flow/scripts/picture.tcl``, is ``runs/img/run31_eco_layout.png``.

Not checked
-----------

Run 31's mend ran alone on the routed database of a stage whose mend script lacked the slew
swap, and ``make signoff-eco`` went on from the database that it wrote. The ECO stage as a
whole has not run with the mend of commit 816c3ae. Run 31's ECO stage took 90 minutes on
eight threads, 83 of them the full route (run 30's route took 78 minutes).

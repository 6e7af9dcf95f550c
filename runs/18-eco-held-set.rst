Run 18: the ECO with a held lowest_s7, on run 17's layout
=========================================================

Run 18 is the ECO stage of commit 0a7d8f8 on run 17's final database, with eight threads.

Cause
-----

Runs 15 and 16 missed setup into ``stay2_s7`` by 237.8 and 269.2 ps once routed. The worst
path of run 16 after its SLVT swap, in lane 2::

    159.6  638.5 ^ lane[2].u_lane.valid_stage[7]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)     fanout 10
    160.4  798.8 v _59062_/Y (INVx1_ASAP7_75t_L)                                       fanout 9
     99.2  898.1 v lane[2]...g_cells.g_moved[2].u_mux/Y (AO22x2_ASAP7_75t_SL)          fanout 26
    125.7 1023.8 v lane[2]...g_cells.g_select[1].u_even/Y (AO222x2_ASAP7_75t_SL)
    ...
         -139.2   slack (VIOLATED)

The select between ``lowest_s7`` and the state waited 420 ps for the lane's shared valid
register and a reused inverter, each with about ten loads, before its AO22 drove 26 inputs.

Fix
---

``lowest_s7`` now loads only with a valid pixel (three AOI22 cells a lane), so it holds the
set that ``h`` refers to whether the previous valid pixel is in S7 or has left it, and the
select takes it alone. Its lines are driven by an INVx3, an INVx2, two INVx4 and an AND2x4 of
their own. The state reads ``lowest_s7`` only on a valid pixel, so no output changes; the
proof's stage facts about ``lowest_s7`` now hold on valid pixels, and a new fact ties it to
the state while ``h`` is set between pixels (``make eco-proof``: 15 tasks pass, the three
broken copies fail). Set 0's mask bit, which the score unit always sets, is left out of the
select instead of taking a tie cell. ``make eco-size`` gives 85 cells a lane mapped apart and
505.7 ps for the S6 path before wiring (570.0 ps before).

Trials on run 14's layout (``make eco-trial``, placement estimate) showed three more causes,
each fixed in the stage:

- Pulled toward all their nets, the next-state cells of the loop sat away from the state
  flops, and the loop became the ECO's worst path (+35.0 ps on the estimate). They and the
  history flop now go back to the centre of the state flops before legalization.
- The lanes' core reset mapped to the root of its buffer tree, which gained ten loads in all
  three lanes (53.5 fF, 385 ps of slew). New inputs now take the nearest copy of their signal
  in the base's buffer trees, except behind hold buffers (34 inputs moved).
- Swapping every copied gate to SLVT cost hold. Copied gates now go to SLVT only where a
  path through them has less than 200 ps of setup slack on the estimate, before routing.

=================================== ============ ============ ============
Trial on run 14, placement estimate Lane 0       Lane 1       Lane 2
=================================== ============ ============ ============
Into ``stay2_s7``, after the swap   +203.3 ps    +205.5 ps    +204.0 ps
Into ``h``                          +348.6 ps    +331.9 ps    +276.6 ps
Cells added                         98           99           98
=================================== ============ ============ ============

Result
------

The edit added 295 cells (96, 97 and 96 gates and two flops a lane), removed 58 and moved or
resized none. The full route took 2,160 s and ended with 0 violations. The stage's own
figures from extraction::

    eco: ECO flops setup -37.9 ps, hold +10.5 ps; design WNS -37.9 ps, hold WNS -8.0 ps from extraction
    eco: 6 copied gates with less than 50 ps of setup slack in SLVT, ECO flops setup +2.9 ps, hold +10.5 ps
    eco: repair not needed
    eco: 295 changed instances against the limit of 300

The final stage, after fill and a new extraction::

    eco_final: WNS -5.2 ps, TNS -28.3 ps, hold WNS 1.1 ps, hold TNS 0.0 ps from extraction
    clock_report: clk slow 222 port registers, from -20.3 to +42.0 ps of the mean
    clock_report: clk fast 222 port registers, from -13.2 to +41.4 ps of the mean
    loop_slack: lane 0 set-choice loop +304.2 ps over 4 registers, code table read +441.6 ps, level table read +163.1 ps, at SS
    loop_slack: lane 1 set-choice loop +381.3 ps over 4 registers, code table read +496.4 ps, level table read +103.7 ps, at SS
    loop_slack: lane 2 set-choice loop +380.5 ps over 4 registers, code table read +489.3 ps, level table read +113.7 ps, at SS

==================================================== ============ ============
Figure                                               Run 16       Run 18
==================================================== ============ ============
Cells added by the edit                              284          295
ECO flops, setup at SS after the route               -269.2 ps    -37.9 ps
ECO flops, setup at SS after the SLVT swap           -139.6 ps    +2.9 ps
Set-choice loop at SS, worst lane                    -80.5 ps     +304.2 ps
Design setup at SS, final stage                      not measured -5.2 ps
==================================================== ============ ============

Run 16's figures after its swap come from the third run of that stage described in its
record, and run 18's pre-route swap of 78 gates is part of its route figure.

The ECO's own paths met, but the base lost setup where the new cells load its nets. Sign-off
on this layout (``--only``, without ``frozen`` because run 19 had replaced the base by then)
passed structure, crossings, equivalence, placement, grid, LVS, parasitics, electrical,
corners, constraints, SDC, exceptions, macros, routing and power, and failed ``slack`` on
10 endpoints::

    fail setup/func/SS: -0.005249 ns (at least 0), lane[2].u_lane.valid_stage[7]$_SDFF_PP0_/QN to lane[2].u_lane_control.mask_table[23]$_SDFFE_PP0P_/D; 10 of 17369 endpoints miss, by 0.02834 ns in all

The path runs from lane 2's valid register, which now also feeds the history logic, through
a BUFx2 with 32 loads to the mask table. The stage now mends such misses by flavor swaps on
the worst path within the change limit; on this layout one swap of that BUFx2 to SLVT gives
+5.2 ps with hold unchanged (commit d969855). The pending rows of runs 15 and 16 no longer
matched a miss here, so sign-off asked for their removal.

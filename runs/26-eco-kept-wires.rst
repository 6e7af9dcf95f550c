Run 26: the ECO with the base's wires kept, failed
==================================================

Run 26 is the ECO stage of commit b51ae2f on run 24's signed-off layout, with eight threads
and the held-wire route that is now selected by ``ECO_KEEP_WIRES=1``. It failed sign-off, and
the stage's default is again the full route of run 25. The picture of its routed layout,
drawn by ``flow/scripts/picture.tcl``, is ``runs/img/run26_eco_layout.png``.

Until run 25 the stage removed every wire and routed the whole layout again, the frozen
clock tree included. The frozen check compares the tree's cells and connections, so it
passed, but every wire of the base was new, and the port register skew and the ring clock's
arrival moved on registers and a tree that the change does not touch. The held-wire route
routes only the nets that the change needs and keeps every other wire as it was.

Release and route
-----------------

Run 14 found the reason for the full route: routed alone, the changed nets were left with
shorts against unchanged wires that run over the new cells' pins. The stage therefore
releases three kinds of nets. These are the nets whose pins changed (the six clock leaves
that gain a flop among them), the signal nets with a wire on M1 to M3 within 0.1 um of a new
cell, and the nets whose wires the incremental global route dropped although their pins end
as they were (a new input that moved on to a nearer copy of its signal). The route session
reads the patched layout from DEF, turns every other routed net into a special net with the
same shapes, and routes the released nets alone::

    eco: 728 nets changed and 1253 nets cross the new cells, to route again
    eco: 6 clock nets to route again: clknet_leaf_11_lane\[0\].gated_clk, clknet_leaf_13_lane\[1\].gated_clk, clknet_leaf_15_lane\[1\].gated_clk, clknet_leaf_3_lane\[2\].gated_clk, clknet_leaf_5_lane\[2\].gated_clk, clknet_leaf_9_lane\[0\].gated_clk
    eco: 5 nets lost their wires in the global route with their pins unchanged
    eco: attempt 1 routed 1986 nets in at most 16 passes, 2072 s
    eco_route: 1986 nets to route, 57938 nets held with 1019462 shapes
    eco_route: 5 routing violations
    eco: attempt 1 released 21 more nets
    eco: attempt 2 routed 2007 nets in at most 16 passes, 1583 s
    eco_route: 2 routing violations
    eco: attempt 2 released 8 more nets
    eco: attempt 3 routed 2015 nets in at most 64 passes, 1208 s
    eco_route: 0 routing violations
    eco: 57909 nets kept their wires, 2015 routed again
    eco-pnr: 42 detailed routing passes in 3 attempts, 0 violations after the last

The violations that the first two attempts left were shorts, spacing and end-of-line
keep-out on M2, each between a released net and a held one (for example
``lane[2].u_lane.code_rdata[24]`` against the long net ``net10326``, one of the copies of a
lane's signal that the new cells use). Each attempt released the held nets that the router
named and the signal wires within 0.1 um of the marker, and the third attempt ended clean
after 12 passes. The passes per attempt were 15, 15 and 12, with the violations falling as
2,917, 706, 605, 46, 25, 25, 9, 9, 9, 9, 5 ... in the first attempt and 3,130, 775, 574, 115,
8, 5, 5, 4, 4, 4, 4, 0 in the last. The three attempts took 81 minutes together, about six
of them each for pin access, against 51 minutes for run 25's full route. A clean build of
the base ran beside the first attempt, so its time is longer than the stage needs alone.

The base's own repair stage keeps its full route. It runs before sign-off, on a layout that
is not yet fixed, and changing it would change run 24's layout, which the ECO revision is
compared against.

Database from DEF
-----------------

The stage builds the routed database from the spliced DEF. The first run of the stage read
it with the LEFs alone and extracted the clock about 3% early (ring clock 137.3 ps against
141.6 ps at SS). The LEFs give every layer zero resistance, and the base's database carries
the values of the platform's RC settings, so extraction took each via as 0 ohm. Run 24's own
DEF read the same way extracted to 55% of the base's total resistance. With the layer values
copied from the base's database, that DEF extracted to the base's SPEF exactly (the same
20,651,582 ohm and 75.174 pF in total over 59,652 nets). The stage now copies them, and the
steps after the route (load, extraction, mend and final stage) were run again on the same
spliced DEF with that change, as commit b51ae2f has it. The route itself does not depend on
it.

Clock tree and unchanged wires
------------------------------

On extraction every one of the 57,909 held nets keeps exactly the resistance that it had in
run 24, and so do the 571 clock nets that gained no flop. Their capacitance moves by
coupling to the 2,015 nets routed again: 372 of the held clock nets changed, their total
by +0.37% (2.546 to 2.556 pF), the most on ``clknet_3_3_0_clk_regs`` (19.1 to 21.1 fF).
``make eco-arrivals`` times both layouts, each on its own extraction::

    arrivals: 6 leaves gained a clock pin
    arrivals: unchanged leaves, largest move at slow +5.19 ps, lane[1].u_lane_control.gradient_threshold_0[8]$_SDFFE_PP0P_/CLK (clk)
    arrivals: unchanged leaves, largest move at fast +3.71 ps, lane[1].u_lane_control.gradient_threshold_0[2]$_SDFFE_PP0P_/CLK (clk)
    arrivals: gained leaves, largest move at slow +5.86 ps, lane[2].u_lane.u_set_choice.minimum_s6[11]$_DFF_P_/CLK (clk)
    arrivals: gained leaves, largest move at fast +4.15 ps, lane[2].u_lane.u_set_choice.minimum_s6[11]$_DFF_P_/CLK (clk)
    arrivals: clk slow mean 375.73 ps in the base, 377.47 ps in the ECO layout, over 7404 pins
    arrivals: clk fast mean 236.27 ps in the base, 237.38 ps in the ECO layout, over 7404 pins
    arrivals: ring_clk slow mean 141.60 ps in the base, 141.62 ps in the ECO layout, over 243 pins
    arrivals: ring_clk fast mean 85.15 ps in the base, 85.15 ps in the ECO layout, over 243 pins

The ring clock's tree, which no rerouted net runs beside in numbers, now keeps its arrival
(141.6 ps, against 142.0 ps in run 25). The core clock's arrival moves later by 1.7 ps at SS
on average and by at most 5.2 ps at a register whose leaf gained no flop, all of it from the
added coupling on held wires, mainly on the trunks of ``clk_regs`` and lane 2's gated tree.

Timing and mend
---------------

::

    eco: ECO flops setup +59.5 ps, hold -3.6 ps; design WNS 6.7 ps, hold WNS -3.6 ps from extraction
    eco: lane\[0\].u_lane.u_set_choice.h$_DFF_P_ to SDFHx1_ASAP7_75t_R, hold slack -3.6 to +5.0 ps
    eco: 1 flavor swaps, design setup +6.7 ps, hold +5.0 ps; ECO flops setup +59.5 ps, hold +5.0 ps
    eco: 295 cells added, 56 removed, 0 resized, 0 moved; 2015 nets changed
    eco: 295 changed instances against the limit of 300

The only miss is again the scan hop from lane 0's history flop to its stay flop at FF, and
the same flavor swap mends it. The change still counts 295 instances, because the route adds
or moves none, and the swap of a new flop counts as nothing. Hold at FF ends at +5.0 ps on
the stage's extraction, against +5.8 ps in run 25, so the margin for a second late change
on this layout stays 5 instances and about 5 ps of hold on that hop.

Final stage
-----------

::

    eco_final: WNS 6.7 ps, TNS 0.0 ps, hold WNS 5.0 ps, hold TNS 0.0 ps from extraction
    clock_report: clk slow 221 port registers, from -21.0 to +38.8 ps of the mean
    clock_report: clk fast 221 port registers, from -21.8 to +32.7 ps of the mean
    clock_report: ring_clk slow 243 pins, latency min 127.8 mean 141.6 max 201.8 ps
    loop_slack: lane 0 set-choice loop +361.0 ps over 4 registers, code table read +484.4 ps, level table read +159.5 ps, at SS
    loop_slack: lane 1 set-choice loop +380.9 ps over 4 registers, code table read +504.6 ps, level table read +131.2 ps, at SS
    loop_slack: lane 2 set-choice loop +394.0 ps over 4 registers, code table read +500.8 ps, level table read +152.7 ps, at SS

Sign-off
--------

``signoff run signoff/crm_eco.toml --record -j 8`` on this layout ended in SIGNOFF FAIL::

    FAIL  lvs          6 of 7 items passed, 597 s
            fail shorts: 1 shorts: clknet_leaf_10_lane[1].gated_clk to eco_net_161
    FAIL  routing      2 of 8 items passed, 1246 s
            fail rules/Corner_Spacing/M2: 96 in .../routing/violations.txt: _00223_ and _02057_ at 88.938 37.467 um, ...
            fail rules/Corner_Spacing/M3: 235 in .../routing/violations.txt: _00019_ and lane[0].u_lane.cost_s5[29] at 25.983 68.483 um, ...
            fail rules/Corner_Spacing/M4: 2 in .../routing/violations.txt: ...
            fail rules/Short/M2: 1 in .../routing/violations.txt: clknet_leaf_10_lane[1].gated_clk and eco_net_161 at 85.742 64.719 um
            fail top_layer: 2 nets above M7: lane[0].table_write_data[17] on M8 at 138.128 40.596 um, lane[1].table_write_data[19] on M8 at 102.032 40.196 um

    FAIL  drc          3 of 5 items passed, 1798 s
            fail rule/M2.S.6: 79 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (153.09, 69.56) in crm, ... stock blocks have none
            fail rule/M3.S.6: 190 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (151.08, 72.57) in crm, ... stock blocks have none
            note: the deck ran on 120 of the die's 600 windows; --seed draws others
    figures: ... cell_area_um2=7822.1 wire_length_um=4.6037e+05 power_mw=59.891 period_ns=0.8417 setup_slack_ns=0.006658 hold_slack_ns=0.005043 ... eco_changed_cells=295
    SIGNOFF FAIL crm_eco (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, the frozen comparison with run 24 included, with setup +6.7 ps at
SS and hold +5.0 ps at FF. The worst setup paths at SS are the base's own two, from the core
reset synchronizer into lane 2's pattern register (+4.6 ps in run 24, +6.7 ps here) and lane
2's table-port read (+5.2 and +7.5 ps); their capture clocks arrive later by the coupling
above. The worst hold paths at FF are the ECO's scan hops from ``h`` to ``stay2_s7`` (lane 0
+5.0 ps, lane 2 +9.2 ps). ``runs/26-worst-paths.txt`` holds these paths in the tool's lines. The run was made with ``--record``, which rewrote the ECO
revision's rows of ``runs/signoff.csv``. Those rows were put back to run 25's, because run 25
stays the ECO revision of record.

The short is the cause that run 14 named, in a form that the release missed. The new full
adder ``g_row[5].u_full_adder`` of lane 1 has its CON pin on M2 as well as M1, and
legalization put it under an M2 wire of the clock leaf ``clknet_leaf_10``. The release skips
clock wires, so that wire stayed, and the router reached the pin with a via onto the pin's
M2 shape, which the leaf's wire covers. The router did not report it, because both shapes
are fixed for it, the pin's and the special net's. Of the 1,035 markers in sign-off's tile
reports, 783 lie between a released net and a held one, and its tile reports of run 24 hold
6 corner spacing markers in all. The router takes held nets as special nets and did not hold
new wires to their corner spacing. It also took two released nets to M8, because the route
session gave it no layer bounds (now set to M2 to M7).

Before the sign-off run, the first layout of this stage failed the grid check: the fill that
the final stage adds had no supply connection, because the database read from DEF had no
global connection rules (1,239,750 filler pins on no net). Commit b252266 copies the base's
rules, and the layout above was made with it.

Next attempts
-------------

This was the first of the three attempts that the held-wire route may take before it is
given up. The other way to hold wires keeps the held nets as routed nets with their guides
cleared, so that the router checks every rule against them. A probe on run 24's database
released 27 nets of lane 0's set-choice logic that way. The router then worked over the
whole die, 13 minutes for its first pass, and its count stopped at 57 (106, 58, 65, 57 and
57 after five passes), where the probe was stopped. Its report was not read, so it is not
known which nets those violations are on. New cells whose pins lie under a held clock wire
should also move, or those clock leaves be released by name. Until then ``make eco-layout`` routes every net
again, and the ECO revision of record stays run 25.

Not checked
-----------

The stage ran as a whole up to the route. The steps after it were run again alone from the
same spliced DEF, first with the layer values and then with the supply rules copied (commits
b51ae2f and b252266), and the GDS and views were made again from that. A second run of the
stage on a clean build of run 24's base, started from commit b51ae2f, began its first
attempt with 3,059 violations after the first pass where run 26 had 2,917, so this route was
not shown to repeat. It was stopped once the route was given up. The restored default,
the full route of commit 7373b8f, was then started on the same clean base, but the kernel's
out-of-memory killer stopped it during its route while a probe ran beside it, so the
default stage was not run again after the change. On this layout the scan
shift of the 8 chains, the four-state run and the bench figures on the patched RTL, the SLVT
share (7.4%), utilization (52.1% over the L) and the pin order passed.

Run 14: closure pass with scan order, port buffers and repair on the routed layout
==================================================================================

Run 14 is the base layout of this closure, built with the scripts of commits 23faf4b and
cde851a and the routing change of the repair stage described below. Its placement is run
13's (58,508 instances, WNS +46.0 ps with ideal clocks); its stages from the clock tree on
ran again with the first and last flop of each chain kept in place.

Clock tree and global route
---------------------------

The tree stage moved 6 port registers, split 8 far leaves, ordered the eight chains by clock
arrival and added 3,846 hold buffers (5,190 in run 10). Counted by class on ``5_cts.odb``:

================================== ====== ======
Class                              Run 10 Run 14
================================== ====== ======
Scan shift, flop to flop           4,372  2,829
Functional, across clock gates     883    652
Functional, under one gate         249    134
SRAM inputs                        99     70
SRAM outputs to flops              0      24
Other input ports                  92     121
``scan_in`` ports                  12     16
Total                              5,707  3,846
================================== ====== ======

Run 10's column counts its final layout, run 14's the tree stage. Most of the remaining shift
buffers sit between flops of one leaf: a flop's clock-to-output at FF is 29 to 44 ps, and the
15 ps margin with 10 ps of uncertainty leaves too little where the capturing flop lies further
down the leaf's wire. Global routing then added 473 hold buffers and 895 buffers for slew,
load and the fanout limit of 32 (303 nets), and ended at WNS -31.1 ps, TNS -292.0 ps and hold
-10.6 ps on the estimate, with no overflow (14.73% of the resources used). That is further
from met than the rule for starting detailed routing asks. It was routed anyway, because the
repair on extraction of run 11 had closed -77.1 ps with 45 cells, and the record says so.

Detailed route and repair
-------------------------

Detailed routing took 2,437 s in seven passes (13,398, 1,642, 1,046, 38, 1, 1 and 0
violations). The repair stage read the layout's own extraction::

    repair: WNS -15.0 ps, TNS -78.6 ps, hold WNS -10.8 ps, hold TNS -17.3 ps from extraction
    clock_report: clk slow 222 port registers, from -20.0 to +42.8 ps of the mean
    repair: 41 of 41 port registers later than 30 ps after the mean 380.0 ps moved up one tree level
    repair: WNS 4.3 ps, TNS 0.0 ps, hold WNS 3.1 ps, hold TNS 0.0 ps after repair, changed nets estimated
    repair: 30 cells added, 0 removed, 2 resized, 0 moved; 65 nets changed

Routing only the 65 changed nets, with the guides of the other nets cleared, first stopped on
a scan enable pin without an access point, next to a new hold buffer::

    [ERROR DRT-1231] Pin lane\[0\].u_lane_control.mask_table\[127\]$_SDFFE_PP0P_/SE does not have access point

The stage now gives such a net new guides and routes again. The second attempt ran all 64
passes and stayed at 212 violations (116 shorts, 41 spacing, 44 end-of-line keep-out), between
changed nets and unchanged wires over the new pins, and between clock nets that had gained
registers. The unchanged wires could not move, so the router could not remove them. The
repair stage therefore keeps every net's guides, removes every signal wire and routes the
whole layout again, which the ECO stage does as well.

The full route of the repair stage took 2,474 s in seven passes (13,466, 1,652, 1,075, 17, 1,
1 and 0 violations).

Final layout and sign-off
-------------------------

The final stage renamed the 8 nets that still carried a ``scan_out`` port's name after
placement had moved the port onto its buffer's net. A first sign-off run on the layout
without that rename failed ``structure`` with 8 loops and 8 nets with fighting drivers,
because the netlist writer joined each such net with its port. The stage's own figures
from extraction::

    final: WNS 10.1 ps, TNS 0.0 ps, hold WNS -10.9 ps, hold TNS -59.7 ps from extraction
    clock_report: clk slow 222 port registers, from -20.8 to +44.2 ps of the mean
    clock_report: clk fast 222 port registers, from -14.2 to +64.1 ps of the mean
    clock_report: 4337 hold buffers
    loop_slack: lane 0 set-choice loop +318.3 ps over 3 registers, code table read +444.5 ps, level table read +162.8 ps, at SS
    loop_slack: lane 1 set-choice loop +369.2 ps over 3 registers, code table read +496.4 ps, level table read +104.7 ps, at SS
    loop_slack: lane 2 set-choice loop +411.4 ps over 3 registers, code table read +490.3 ps, level table read +111.7 ps, at SS

``signoff run signoff/crm.toml --record`` on this layout (``runs/signoff.csv``):

===================== ======= =================================================================
Check                 Verdict Figures
===================== ======= =================================================================
lock, design, size    PASS    57,879 placed cells, 48,735 without buffers and ties
bench, coverage       PASS    1,188.1 Mpixel/s, 98.4% lines, 98.7% branches
mutants               PASS    86.7% of all, 90% of control mutants
structure, equiv, rtl PASS    after the rename of the 8 nets above
gatesim, crossings    PASS    24 of 24 runs
placement, grid       PASS
routing, drc, lvs     PASS    0 router violations, 0 DRC violations
power, ir             PASS    59.94 mW (SRAMs 53.35 mW), 1.84% (12.86 mV)
slack                 FAIL    setup +10.1 ps at SS, +164.8 ps at TT, +229.8 ps at FF; hold -3.8
                              ps at SS, -2.0 ps at TT, -10.9 ps at FF; shift setup +273.1 ps
clocks                FAIL    port skew 44.0 ps at SS, 55.3 ps at TT, 64.0 ps at FF against
                              42.1 ps; clock pin slew 259.9 ps at TT against 60 ps
electrical            FAIL    only on the pending rows of run 10 that no longer fail (slew of
                              data nets and port buffers now pass)
sdc, constrained      PASS
exceptions, corners   PASS
parasitics, macros    PASS
goals                 PASS    die area 58,272.6 um2, peak 1,188.1 Mpixel/s
===================== ======= =================================================================

The verdict was SIGNOFF FAIL, with 25 checks passed, because the pending list still held
run 10's rows for setup, data slew and port buffers, which sign-off reports as rows to
remove. With those rows taken out and the three open checks listed,
``signoff run signoff/crm.toml --only slack,clocks,electrical`` on the same layout gave
electrical PASS, slack OPEN and clocks OPEN. The other checks were not run again.

Setup, slew of the data nets and the port buffers now pass, and their rows left the
pending list. Three checks stay open:

- Hold misses by up to 10.9 ps at FF on 10 endpoints. The repair met hold with 3 ps of
  margin on the extraction of the first route, and routing the whole layout again moved
  hold by up to 14 ps. A second repair round, or a Vt swap of the cells on those paths,
  which needs no new routing, is the next step.
- The port-register move of the repair stage made port skew and clock slew worse. It moved
  41 registers that arrived more than 30 ps after the mean to the net above their leaf
  buffer. Twenty-four of them are lane 0's output registers at the notch, and the net above
  their leaf ends far from them, so their clock pins now see 260 ps of slew at TT and arrive
  up to 64 ps after the mean at FF. Before the move the worst was +42.8 ps at SS. The move
  must be bounded by distance, or the leaf must be split toward the notch instead.
- Clock slew, for the same reason.

Hold buffers after the final layout, by class (``make hold-classes``):

================================== ======
Class                              Buffers
================================== ======
Scan shift, flop to flop           2,972
Functional, across clock gates     963
Functional, under one gate         164
Other input ports                  124
SRAM inputs                        71
SRAM outputs to flops              24
``scan_in`` ports                  19
Total                              4,337
================================== ======

The plan allows about 4,200. Run 10 had 5,707.

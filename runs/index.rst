Runs
====

Every run that decided something is listed here, with the title of its record. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the
specification's uncertainty. Until the clock tree is built, clocks are ideal
and parasitics are the placer's estimates. Areas are standard cells without
taps and macros.

=== =================================== ======= ========== ========= ====== ======== ===== ============= ==================================
Run Stage reached                       Commit  WNS (ps)   TNS (ps)  Hold   Overflow DRC   Area (um2)    Record
=== =================================== ======= ========== ========= ====== ======== ===== ============= ==================================
1   synthesis, 6/7/8 sets               84ac9b0 not timed  not timed n/a    n/a      n/a   6,444 at 6    Run 1: trial synthesis and the number of sets
2   synthesis, 6 sets; early sign-off   353265b not timed  not timed n/a    n/a      n/a   6,450         Runs 2 to 4: first placements of the six-set netlist
3   placement, candidate regions        353265b -158.7     -4,468.7  n/a    n/a      n/a   7,296         Runs 2 to 4: first placements of the six-set netlist
4   placement, one global placement     353265b +1.7       0.0       n/a    n/a      n/a   7,277         Runs 2 to 4: first placements of the six-set netlist
5   synthesis, restructured set choice  4c9593b not timed  not timed n/a    n/a      n/a   6,475         Runs 5 and 6: restructured recurrence and cost product
6   placement                           5d3692d +46.7      0.0       n/a    n/a      n/a   7,293         Runs 5 and 6: restructured recurrence and cost product
7   CI flow from a clean clone          61905dc +17.3      0.0       n/a    n/a      n/a   7,296         Run 7: the CI flow from a clean clone
8   clock tree, own SRAM branches       e0521be +0.5       0.0       +6.6   n/a      n/a   not measured  Run 8: the clock tree and the SRAM clock branches
9   routed, filled, GDS; full sign-off  a6d5c8c -1.4       -1.4      -12.7  0        0     7,647.5       Run 9: the first routed layout and its sign-off run
9b  Verilog checks on a renamed copy    a6d5c8c n/a        n/a       n/a    n/a      n/a   7,647.5       Run 9: the first routed layout and its sign-off run
10  routed, filled, GDS; full sign-off  93ef71d -77.1      -461.5    -15.2  0        0     7,811.1       Run 10: the full pass with the fixes of run 9
11  repair on run 10's routed layout    23faf4b +6.5 est.  0.0 est.  +3.1   n/a      165   not measured  Run 11: repair on run 10's routed layout
12  placement and tree, fanout 16, HB   9ab7f0c -439.8     -130844.5 +14.6  n/a      n/a   7,470.6 plc.  Runs 12 and 13: fanout limit, hold buffer cells and scan order
13  tree with scan order, global route  9ab7f0c -49.2 grt  -415.0    -0.2   0        n/a   7,341.8 plc.  Runs 12 and 13: fanout limit, hold buffer cells and scan order
14  routed, repaired, GDS; sign-off     f29786d +10.1      0.0       -10.9  0        0     7,764.3       Run 14: closure pass with scan order, port buffers and repair on the routed layout
15  ECO on run 14's layout, stopped     f29786d -237.8     not meas. -10.5  n/a      0     not measured  Runs 15 and 16: the ECO on run 14's layout
16  ECO again, cells toward their nets  7dedaa0 -269.2     not meas. -11.2  n/a      0     not measured  Runs 15 and 16: the ECO on run 14's layout
17  repair, nearby leaves; sign-off     b9957bf +2.9       0.0       +3.3   0        0     7,766.6       Run 17: repair with port registers moved to nearby leaves and a hold margin for the reroute
18  ECO with a held lowest_s7           0a7d8f8 -5.2       -28.3     +1.1   n/a      0     not measured  Run 18: the ECO with a held lowest_s7, on run 17's layout
19  repair, leaf wire counted; sign-off d453182 +4.3       0.0       +4.3   0        0     7,766.6       Run 19: port register moves with the clock wire counted
20  ECO on run 19, stopped              d969855 -59.9      not meas. +4.7   n/a      0     not measured  Run 20: the ECO on run 19's layout, stopped on the change limit
21  ECO on run 19; sign-off             725b754 +4.3       0.0       +3.0   n/a      0     7,805.1       Run 21: the ECO on run 19's layout, closed
22  placement probes, regions           d453182 +18.3 plc. 0.0       n/a    n/a      n/a   7,329.5 plc.  Run 22: placement probes for the candidate regions
23  short leg blocked, global route     d453182 -61.3 grt  -211.1    +7.1   0        n/a   7,355.1 plc.  Run 23: the short leg closed to global placement
24  routed, repaired, GDS; sign-off     258b4f4 +4.6       0.0       +10.9  0        0     7,783.8       Run 24: closure with every lane in its region
25  ECO on run 24; sign-off             f647e80 +4.0       0.0       +5.8   n/a      0     7,822.1       Run 25: the ECO on run 24's layout
26  ECO on run 24, wires kept; failed   b51ae2f +6.7       0.0       +5.0   n/a      0     7,822.1       Run 26: the ECO with the base's wires kept, failed
27  ECO on run 24, rounds; stopped      f23898a not timed  not timed n/a    n/a      195   not measured  Run 27: the held-wire ECO route in checked rounds, stopped
28  clean build, base; release 1.1      6b4b521 +4.6       0.0       +10.9  0        0     7,783.8       Run 28: one clean build of both revisions for release 1.1
28b clean build, ECO; release 1.1       6b4b521 +4.0       0.0       +5.8   n/a      0     7,822.1       Run 28: one clean build of both revisions for release 1.1
29  rows inset from notch; sign-off     73095bb +8.9       0.0       +10.9  0        0     7,803.1       Run 29: rows inset from the notch, and the layout held to the L
30  ECO on run 29; hold miss, stopped   c36694a +11.4      0.0       -39.7  n/a      0     not measured  Runs 30 and 31: the ECO on run 29's layout
31  ECO on run 29; sign-off             816c3ae +6.9       0.0       +7.7   n/a      0     7,841.4       Runs 30 and 31: the ECO on run 29's layout
32  clean build, base; sign-off         816c3ae +4.7       0.0       +9.4   0        0     7,797.1       Run 32: one make signoff from an empty folder
=== =================================== ======= ========== ========= ====== ======== ===== ============= ==================================

Run 11's figures are the repair's own estimate before routing, and its DRC column is the
router's count after its first pass (the process was stopped). Runs 12 and 13 stopped
before detailed routing: their WNS is that of the tree stage (run 12) and of global routing
(run 13, marked grt), and their area is that of placement. From run 8 on, clocks are propagated. Run 8's figures use placement parasitics with clock
wires on M5, and from run 9 on the timing is sign-off's, from extracted parasitics at SS
(hold at the worst corner). DRC is the router's violation count, and the area is sign-off's
``cell_area_um2``.
Run 22 is eight placement probes with the flow's placement script changed. Its row gives the
probe with a target density of 0.75, with WNS and area from that placement (marked plc.).
Run 23 stopped after global routing, with a copy of the placement script. Its row gives run
23b, with WNS, TNS and hold from global routing (marked grt) and area from placement.
Run 26's DRC column is the router's count. Sign-off's DRC, LVS and routing checks failed on
that layout (see its record).
Run 27 wrote no layout. Its DRC column gives the markers on routed nets of its last rule
check, after the second of its route rounds.
Run 28's two rows are the base and the ECO revision of one build.
Run 29 signed off the base only; its ECO part did not finish.
Run 30's WNS and hold are the ECO stage's own, from its extraction before the mend, which
failed; no sign-off ran on it. Run 31's edit and route ran at commit 928ddb0 and its mend and
everything after it with the scripts of commit 816c3ae.
Run 32's base was built at commit 816c3ae, and its ECO part, which has no row, ran with the
ECO make rules of commit f04a73b and did not finish in the record.

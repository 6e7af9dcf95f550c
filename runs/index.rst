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
=== =================================== ======= ========== ========= ====== ======== ===== ============= ==================================

Hold, overflow and DRC count come with the clock tree and routing, which no
run has reached yet.

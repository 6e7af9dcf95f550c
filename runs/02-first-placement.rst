Runs 2 to 4: first placements of the six-set netlist
=====================================================

Run 2 synthesized the RTL of commit 353265b at six sets: 50,864 cells,
6,449.6 um2 of standard cells and 19,020.7 um2 of macros. ``signoff run
--early`` on that netlist passed lock, sdc, constrained and exceptions
(``SIGNOFF PARTIAL``, 19,905 timed endpoints, 23 exceptions).

Runs 3 and 4 placed that netlist on the L-shaped floorplan, with scan flops
in, at the slow corner with ideal clocks, 5% derates and 25 ps of setup
uncertainty. Run 3 used fixed candidate regions: each lane's candidate and
set-choice cells were spread over its region rows before a second global
placement. Run 4 dropped the regions and used one timing-driven,
routability-driven global placement, then ``repair_timing`` after
legalization.

====== ================================== =========== ============ ============
Run    Placement                          WNS (ps)    TNS (ps)     Utilization
====== ================================== =========== ============ ============
3      candidate regions, no repair       -158.7      -4,468.7     52.5%
4      one global placement               -126.2      not recorded 52.5%
4      after ``repair_timing``            +1.7        0.0          52.5%
====== ================================== =========== ============ ============

Diagnosis
---------

Only the registers keep their module names after flattening, so the regions
held the candidate flops but not their logic. The spread flops stood in
stripes away from their gates, and long wires loaded every stage. The worst
paths of run 3, by endpoint::

  lane[2].u_lane.u_candidate.partial_high_s4[3][15]   -158.67  (S3 partial product)
  lane[2].u_lane.u_set_choice.lowest_s6[*]             -81.41  (S5 minimum tree)
  lane[2].u_lane.u_set_choice.state[2]                 -94.53  (recurrence loop)

The loop ran from ``state`` through a decoder with a fanout of 36, an 8-to-1
multiplexer built as a chain of OA21 gates, a 12-bit comparison and the
next-state multiplexer, 874.6 ps in all. The specification asks for 150 ps of
slack on that loop, so repair alone cannot be the answer there.

Fixes
-----

- Placement without regions (run 4's script became the flow's ``place.tcl``).
- Set choice, second restructuring: S5 compares every pair of keys at once,
  S6 decides for every set whether it may stay (cost within the minimum plus
  the penalty), and the loop keeps only a select of one stay bit by the
  state. The proof is in ``proof/`` (Restructuring 2).
- Cost product in carry-save form: S3 reduces the twelve partial products to
  a sum and a carry vector, and S4 adds them and saturates.

Runs 5 and 6 show the result.

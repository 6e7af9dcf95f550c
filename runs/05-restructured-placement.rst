Runs 5 and 6: restructured recurrence and cost product
======================================================

Run 5 synthesized the RTL with the second restructuring of the set choice and
the carry-save cost product (commit 4c9593b): 51,247 cells, 7,629 flops,
6,474.6 um2 of standard cells, SLVT 11.3% of cells. Run 6 placed it with the
flow of commit 5d3692d (``make place``), at the slow corner with ideal
clocks, 5% derates and 25 ps of setup uncertainty. The same placement with
the script variant that became that flow had given +50.3 ps before the
flow's region report was merged into it.

=================================== ============ ============
Figure                              Run 4        Run 6
=================================== ============ ============
WNS before ``repair_timing``        -126.2 ps    +46.7 ps
WNS after ``repair_timing``         +1.7 ps      +46.7 ps
TNS                                 0.0 ps       0.0 ps
Recurrence loop, worst lane         not measured +349.8 ps
Placed cells (taps aside)           not counted  51,249
SLVT share of placed cells          not counted  7.6%
Utilization over the L              52.5%        52.5%
=================================== ============ ============

The worst endpoints are the S2 residual registers behind the level-table
read, the path that the budget expects to be tightest. In the script variant
they read::

  Endpoint                                           Required  Actual   Slack
  lane[1].u_lane.u_candidate.complement_s3[3][2]/D     791.99  741.65   50.33
  lane[1].u_lane.u_candidate.residual_s3[3][2]/D       792.04  741.40   50.65

The loop from ``state`` back to ``state`` has 414.8, 349.8 and 403.9 ps of
slack in lanes 0, 1 and 2 in run 6, well above the 150 ps that the late
change needs. The floorplan check passed 14 of 14 items on run 6, with 52.0%
over the L at the floorplan and 40.4%, 39.9% and 40.3% in the candidate
regions. ``signoff run --early`` on the placed database passed lock,
placement (taps), constrained, sdc and exceptions once scan_in had a
functional budget (commit acbe40a). Run 6 itself was placed with scan_in at
a zero delay.

The placer keeps most of lane 0's candidate logic in its region (8,033 of
8,790 cells), but only 2,941 of 8,646 of lane 1's and 354 of 8,777 of lane
2's, which moved east into the middle band and the short leg. Timing is met
that way, but it leaves lane 2's candidate logic about 100 um from its level
and code tables, and global routing has to show whether the band and the
short leg route.

The floorplan check was also run on a bad input, the settings file
``tests/cases/signal_layers_settings.tcl`` that lets signals reach M9, against
run 6's database. It failed as it should::

  check_floorplan: FAIL routing_layers: settings M2-M9, database levels 2-7, target M2-M7
  check_floorplan: 13 passed, 1 failed

Not checked here: hold, clock tree, routing and congestion.

Run 22: placement probes for the candidate regions
===================================================

Run 22 is eight global placements of run 19's scan netlist (``3_scan.odb`` of commit
d453182), each with a copy of ``place.tcl`` changed as described below. They test whether
the placer can be made to keep each lane's candidate and set-choice logic in its region, and
why it does not. None of them went past placement, and none of the changes is in the flow.
The copies of ``place.tcl`` are not kept in the repository.

Starting point
--------------

The floorplan check now measures the share of each lane's candidate cells inside its region.
On run 19's placement it reads::

    check_floorplan: PASS region_share: lane_0_candidate holds 7287 of its 8813 cells (82.7%, at least 80%), centre at (37.5, 84.2) um, 19.8 um from its code table's nearest pin
    check_floorplan: OPEN region_share: lane_1_candidate holds 2630 of its 8665 cells (30.4%, at least 80%), centre at (133.6, 90.1) um, 56.4 um from its code table's nearest pin
    check_floorplan: OPEN region_share: lane_2_candidate holds 516 of its 8781 cells (5.9%, at least 80%), centre at (205.1, 55.0) um, 67.9 um from its code table's nearest pin

Lane 1's logic fills lane 2's part of the middle band, and lane 2's lies in the short leg
beside its dither unit. The netlist is wired as planned: each lane's candidate cells connect
only to their own level table (329 to 374 read-data pins) and code table (96 pins).

Run 19's global placement was read before the probes. Each region has 3,075 um2 of rows for
about 1,230 um2 of candidate cells, but other cells claim the same rows. Lane 1's region
also holds 198 um2 of lane 0's candidate cells and 877 um2 of cells outside every region,
and lane 2's holds 724 um2 of lane 1's candidate cells and 559 um2 of the latter. Followed
forward to the first named cell, most of those feed the lane's own table port, lane control
and gradient unit, and lane 0's gradient, dither and table-port logic lies in lane 1's
region. The full-height part of the L is filled to 37.0% of its rows and the short leg to
15.0%.

Probes
------

======= ================================================================ ==========================
Probe   Change to global placement                                       Tests
======= ================================================================ ==========================
22a     each lane's candidate cells in a placer group on its region      groups
22b     as 22a, with the notch blockage removed for global placement     groups
22c     target density 0.75 in place of 0.60                             room
22d     every candidate cell started at a random point of its region     start
22e     table-port and lane-control registers fixed in the short leg     room in the channels
22f     dither and pattern SRAMs moved into their slice's north channel  pull of the short tables
22g     without timing-driven net weights                                timing weights
22h     without routability-driven cell inflation                        inflation
======= ================================================================ ==========================

22e and 22f are not legal floorplans. They move objects only to see where the candidate
logic goes.

In 22a the placer counted the notch's placement blockage into every region's fixed area, and
the region's target density came out negative::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density -0.8200.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Without the blockage (22b) the densities were 0.60, but the placer spread each group over its
region's bounding box as if the two SRAMs beside the south channel were free space, and
legalization, which treats the regions as fences, then failed on 368 cells::

    [INFO DPL-0034] Detailed placement failed on the following 368 instances:
    [ERROR DPL-0036] Detailed placement failed.

Result
------

Shares are of each lane's candidate cells inside its region after global placement. HPWL is
the placer's figure at its last timing update (overflow 0.19), and WNS the placement stage's
own figure at SS with ideal clocks, before and after ``repair_timing``. 22e to 22h stopped
after global placement.

======= ========= ========= ========= ============= =========== ============
Probe   Lane 0    Lane 1    Lane 2    HPWL (m dbu)  WNS before  WNS after
======= ========= ========= ========= ============= =========== ============
run 19  82.8%     30.3%     5.7%      327           +46.0 ps    +46.0 ps
22a     failed    failed    failed    n/a           n/a         n/a
22b     52.5%     54.6%     58.4%     380           n/a         n/a
22c     97.5%     47.0%     2.0%      308           -41.8 ps    +18.3 ps
22d     58.3%     11.7%     0.1%      469           -149.7 ps   +2.2 ps
22e     59.4%     25.5%     0.0%      411           n/a         n/a
22f     68.6%     8.9%      1.7%      342           n/a         n/a
22g     92.1%     32.6%     3.5%      n/a           n/a         n/a
22h     84.8%     31.0%     3.8%      330           n/a         n/a
======= ========= ========= ========= ============= =========== ============

22c's picture is ``runs/img/run22_density.png``, drawn from its global placement by
``flow/scripts/picture.tcl``. In 22e lane 0's logic took the freed rows of lane 1's channel
and lane 1's those of lane 2's, and lane 2's stayed in the short leg. In 22f lane 1's logic
moved further east (centre at x = 160.6 um against 133.6 um). 22g and 22h changed little.

Lane 2's pipeline
-----------------

The centres of lane 2's register groups in run 19's global placement show the pipeline laid
along a line from the level table's read-data pins (x = 161.5 um) to the dither table
(x = 277.8 um), with the wide cost stages in the middle of the short leg::

    x  144.3 y   66.2     8 u_candidate.bin_s4
    x  177.4 y   87.1     5 u_candidate.intensity_s2
    x  184.9 y   60.3    68 u_candidate.residual_s3
    x  198.6 y   59.4   120 u_candidate.carried_s4
    x  212.0 y   54.1   120 u_candidate.product_sum_s4
    x  216.5 y   45.9    72 u_candidate.cost_s5
    x  222.2 y   51.3     3 u_set_choice.state
    x  239.1 y   54.2    12 u_candidate.residual_s9
    x  267.6 y   58.9     8 u_dither.threshold_s9

In 22f, with the dither table in the slice, the dither registers followed it west, but the
cost products, ``cost_s5`` and the set choice stayed at x = 215 to 222 um. That cluster
(about 7,000 cells, most of the lane's 1,240 um2) is densely connected, and the region offers
it a channel 24 um wide and a band 27 um tall. A likely reason, not tested, is that the
placer puts the cluster where a compact area fits next to its inputs: for lane 2 the open
short leg beside its slice, for lane 1 the junction of lane 2's channel and band.

Conclusion
----------

No probe held the regions of lanes 1 and 2. The placer's groups fail on this floorplan (22a,
22b). The logic of lanes 1 and 2 leaves its region with more room (22c, 22e), from a start
inside it (22d), with the short tables beside it (22f), and without timing weights or cell
inflation (22g, 22h), so wire length and density alone take it east. The cause was not found.
The probes rule out room, start, the short tables' place and the placer's timing and
routability modes. The cluster's shape against the region's shape was the hypothesis left
when this record was written. Run 23 then found the cause in the open rows of the short leg,
and closing them to global placement held lanes 0 and 1.

Run 19 meets timing with the logic where it is. The set-choice loop keeps +316.3, +370.6 and
+410.9 ps in lanes 0, 1 and 2 at SS, and the ECO's cells found room beside the ``state``
flops (run 21). The flow keeps run 19's placement. The miss is listed in ``signoff/pending``
under ``check_floorplan_region_share_lane_1`` and ``check_floorplan_region_share_lane_2``,
with three attempts to hold the regions (run 3, 22b and 22c). The other probes looked for the
cause and are not counted as attempts.

Not checked
-----------

No probe was routed or timed with a clock tree. 22b's shares are from global placement, since
legalization failed. 22g has no timing update, so it has no HPWL in the table.

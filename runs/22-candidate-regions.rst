Run 22: placement probes for the candidate regions
===================================================

Run 22 is four placements of run 19's scan netlist (``3_scan.odb`` of commit d453182), each
with a copy of ``place.tcl`` changed as described below. They test whether the placer can be
made to keep each lane's candidate and set-choice logic in its region. None of them went past
placement, and none of the changes is in the flow. The copies of ``place.tcl`` are not kept in
the repository.

Cause
-----

The floorplan check now measures the share of each lane's candidate cells inside its region.
On run 19's placement it reads::

    check_floorplan: PASS region_share: lane_0_candidate holds 7287 of its 8813 cells (82.7%, at least 80%), centre at (37.5, 84.2) um, 19.8 um from its code table's nearest pin
    check_floorplan: OPEN region_share: lane_1_candidate holds 2630 of its 8665 cells (30.4%, at least 80%), centre at (133.6, 90.1) um, 56.4 um from its code table's nearest pin
    check_floorplan: OPEN region_share: lane_2_candidate holds 516 of its 8781 cells (5.9%, at least 80%), centre at (205.1, 55.0) um, 67.9 um from its code table's nearest pin

Lane 1's logic fills lane 2's part of the middle band, and lane 2's lies in the short leg
beside its dither unit. Run 19's global placement was read before any probe. Each region has
3,075 um2 of rows for about 1,230 um2 of candidate cells, but other cells claim the same
rows. Lane 1's region also holds 198 um2 of lane 0's candidate cells and 877 um2 of cells
outside every region. Lane 2's holds 724 um2 of lane 1's candidate cells and 559 um2 of the
latter. Following the unnamed cells of those 877 and 559 um2 forward to the first named cell
gives their owners:

============================ =============== ===============
Unnamed cells that feed      Lane 1's region Lane 2's region
============================ =============== ===============
the lane's own table port    871             898
the lane's own lane control  462             473
the lane's own gradient unit 601             356
lane 0's gradient unit       583             0
lane 0's dither unit         381             0
lane 0's table port          355             101
lane 1's dither unit         0               383
============================ =============== ===============

The channels hold each lane's table-port write logic and lane control beside the tables
that they write, which the plan did not count. Lane 0 keeps its candidate logic, and its
gradient, dither and table-port logic moves east into lane 1's region. Lane 1's candidate
logic moves on into lane 2's, and lane 2's into the empty short leg. At the placer's target
density of 0.60, lane 1's own cells and the other cells of its region would need 68% of its
rows.

Probes
------

======= ============================================================ ============================
Probe   Change to placement                                          Result
======= ============================================================ ============================
22a     each lane's candidate cells in a group on its region         GPL-0305, placer diverged
22b     as 22a, notch blockage removed for global placement          DPL-0036 on 368 cells
22c     target density 0.75 in place of 0.60                         placed, +18.3 ps
22d     every candidate cell started at a random point of its region placed, +2.2 ps
======= ============================================================ ============================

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

22c tested whether the regions fail for lack of room. Lane 0 then kept nearly all its cells,
but lanes 1 and 2 still left theirs (``runs/img/run22_density.png``, drawn from 22c's global
placement by ``flow/scripts/picture.tcl``). 22d tested whether the
start decides the outcome. From inside their regions, the cells of lanes 1 and 2 moved out
again, further than in run 19, and the wire length rose by 43%.

Result
------

Shares are of each lane's candidate cells inside its region after global placement. HPWL is
the placer's figure at its last timing update (overflow 0.19), and WNS the placement stage's
own figure at SS with ideal clocks, before and after ``repair_timing``.

======= ========= ========= ========= ============= =========== ============
Probe   Lane 0    Lane 1    Lane 2    HPWL (m dbu)  WNS before  WNS after
======= ========= ========= ========= ============= =========== ============
run 19  82.8%     30.3%     5.7%      327           +46.0 ps    +46.0 ps
22a     failed    failed    failed    n/a           n/a         n/a
22b     52.5%     54.6%     58.4%     380           n/a         n/a
22c     97.5%     47.0%     2.0%      308           -41.8 ps    +18.3 ps
22d     58.3%     11.7%     0.1%      469           -149.7 ps   +2.2 ps
======= ========= ========= ========= ============= =========== ============

No placement setting held the regions of lanes 1 and 2. The placer's groups overlap the
SRAMs and fail legalization, and with more room or another start the logic of lanes 1 and 2
still moves east. The cause lies in the floorplan, which gives each slice too few rows beside its tables for
the lane's candidate logic and the write and control logic that shares the channel, and the
only free rows lie east. The flow keeps run 19's placement. A fix must change the floorplan,
for example by sizing each region for all the logic measured in it, or by moving each lane's
table-port and lane-control logic to the short leg beside the ring station. Neither was
tried.

Run 19 meets timing with the logic where it is. The set-choice loop keeps +316.3, +370.6 and
+410.9 ps in lanes 0, 1 and 2 at SS, and the ECO's cells found room beside the ``state``
flops (run 21). The miss is listed in ``signoff/pending`` under
``check_floorplan_region_share_lane_1`` and ``check_floorplan_region_share_lane_2``, with
three attempts (run 3, 22b and 22c). Probe 22d was not counted as a fourth, because it moved
no setting.

Not checked
-----------

No probe was routed or timed with a clock tree. 22b's shares are from global placement, since
legalization failed.

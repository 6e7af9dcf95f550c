Run 23: the short leg closed to global placement
=================================================

Run 23 places run 19's scan netlist (``3_scan.odb`` of commit d453182) with a copy of
``place.tcl`` that closes the open rows of the short leg to global placement, and then runs
the flow's own ``cts.tcl`` and ``grt.tcl`` on the result. It stopped after global routing.
The change is not in the flow, and the copy of ``place.tcl`` is not kept in the repository.

Cause
-----

Run 22 showed that the logic of lanes 1 and 2 leaves its region with more room, from a start
inside it, with the short tables moved into the slices, and without the placer's timing or
routability modes. A further probe of run 22's kind closed only the south part of the short
leg, and the shares rose from 82.8%, 30.3% and 5.7% to 87.1%, 64.8% and 34.5% at global
placement, with lane 2's logic now beside the short tables. The open rows of the short leg,
filled to 15% against 37% in the full-height part, are what draw each lane's cost cluster
east.

Fix tried
---------

Two hard placement blockages are added before global placement and removed after it, so that
legalization, repair and the clock tree still use every row:

=================== ============================== =========================================
Blockage            Corners (um)                   Rows it closes
=================== ============================== =========================================
south of the tables (180, 12) to (295, 58)         short leg below the short tables, above
                                                   the ring station's rows
west of the tables  (180, 58) to (209, 118)        the notch strip's lower part and the
                                                   short leg west of the short tables
=================== ============================== =========================================

The first try kept the south blockage through legalization, and ``check_placement`` then
failed on the tap cells under it (``DPL-0004``, 684 cells), so the blockages now go before
legalization.

Result
------

Shares are from the floorplan check on each placed database (``4_place.odb``), with an empty
pending list for run 23. Run 19's placement, tree and global route are those of runs 12 and
13, which run 19 kept.

==================================== ======================== ========================
Figure                               Run 19                   Run 23
==================================== ======================== ========================
Lane 0 cells in region, placed       82.7%                    93.3%
Lane 1 cells in region, placed       30.4%                    83.3%
Lane 2 cells in region, placed       5.9%                     72.3%
Lane 2 centre to code table pin      67.9 um                  33.8 um
HPWL at last timing update           327 m dbu                322 m dbu
WNS at placement (ideal clocks)      +46.0 ps                 +27.5 ps
Port registers moved by the tree     6 of 26                  33 of 52
Port registers after the moves       -19.0 to +54.6 ps        -31.2 to +20.6 ps
Hold cells added with the tree       3,846                    3,805
WNS, hold WNS after the tree         -72.7 ps, +13.3 ps       -72.8 ps, +14.7 ps
Global route overflow                0                        0
WNS, TNS after global-route repair   -31.1 ps, -292.0 ps      -66.4 ps, -437.6 ps
Hold WNS after global-route repair   -10.6 ps                 +3.6 ps
==================================== ======================== ========================

The worst paths after global routing are the table ports' read path and the core reset into
the clock gates::

    -66.4 lane[1].u_lane.read_region[2]$_SDFFE_PP0P_ -> lane[1].u_table_port.answer_read_data[24]$_SDFFE_PP0P_
    -54.5 lane[2].u_lane.read_region[2]$_SDFFE_PP0P_ -> lane[2].u_table_port.answer_read_data[26]$_SDFFE_PP0P_
    -52.6 u_reset_sync_core.stage2$_DFF_P_ -> lane[0].u_clock_gate.u_cell
    -32.2 u_reset_sync_core.stage2$_DFF_P_ -> lane[2].u_clock_gate.u_cell

The picture of run 23's placement is ``runs/img/run23_placement.png``, drawn by
``flow/scripts/picture.tcl``. Each lane's candidate logic now fills its own band and south
channel. Of lane 2's 2,445 cells outside its region, 1,854 lie between the short tables, 454
elsewhere in its slice and 122 in the notch strip.

Lane 2 stays below the target of 80%, and setup after global routing is 35 ps worse than
in run 13, on the table ports' read path, whose cause was not analysed. Detailed routing was
not started, because setup is not nearly met. The blockages are the lead for the next
closure run, which must also fix that read path and take lane 2's share over 80%, for
example by closing the rows between the short tables to global placement as well.

Not checked
-----------

Nothing after global routing: no detailed route, extraction, sign-off, ECO or own check
other than the floorplan check. The set-choice loop slack was not measured. The blockages'
corners were set by reading run 22's pictures, and no other corners were tried.

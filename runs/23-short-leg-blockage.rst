Run 23: the short leg closed to global placement
=================================================

Run 23 places run 19's scan netlist (``3_scan.odb`` of commit d453182) twice with a copy of
``place.tcl`` that closes the open rows of the short leg to global placement, and then runs
the flow's own ``cts.tcl`` and ``grt.tcl`` on each result. Both stopped after global routing.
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

Hard placement blockages are added before global placement and removed after it, so that
legalization, repair and the clock tree still use every row. Run 23a used the first two, and
run 23b all four:

=================== ============================== =========================================
Blockage            Corners (um)                   Rows it closes
=================== ============================== =========================================
south of the tables (180, 12) to (295, 58)         short leg below the short tables, above
                                                   the ring station's rows
west of the tables  (180, 58) to (209, 118)        the notch strip's lower part and the
                                                   short leg west of the short tables
between the tables  (228, 58) to (243, 118) and    the two gaps between the columns of
                    (262, 58) to (277, 118)        short tables (run 23b only)
=================== ============================== =========================================

The first try kept the south blockage through legalization, and ``check_placement`` then
failed on the tap cells under it (``DPL-0004``, 684 cells), so the blockages now go before
legalization.

Result
------

Shares are from the floorplan check on each placed database (``4_place.odb``), with an empty
pending list for run 23. Run 19's placement, tree and global route are those of runs 12 and
13, which run 19 kept.

==================================== ================== ================== ==================
Figure                               Run 19             Run 23a            Run 23b
==================================== ================== ================== ==================
Lane 0 cells in region, placed       82.7%              93.3%              94.8%
Lane 1 cells in region, placed       30.4%              83.3%              92.5%
Lane 2 cells in region, placed       5.9%               72.3%              87.9%
Lane 2 centre to code table pin      67.9 um            33.8 um            14.1 um
Floorplan check                      2 FAIL             1 FAIL             21 PASS
HPWL at last timing update           327 m dbu          322 m dbu          323 m dbu
WNS at placement (ideal clocks)      +46.0 ps           +27.5 ps           +3.8 ps
Port registers moved by the tree     6 of 26            33 of 52           10 of 26
Port registers after the moves       -19.0 to +54.6 ps  -31.2 to +20.6 ps  -17.9 to +39.6 ps
Hold cells added with the tree       3,846              3,805              3,808
WNS, hold WNS after the tree         -72.7, +13.3 ps    -72.8, +14.7 ps    -38.4, +14.7 ps
Global route overflow                0                  0                  0
WNS, TNS after global-route repair   -31.1, -292.0 ps   -66.4, -437.6 ps   -61.3, -211.1 ps
Hold WNS after global-route repair   -10.6 ps           +3.6 ps            +7.1 ps
==================================== ================== ================== ==================

Run 23b's worst paths after global routing are the core reset into the lanes' clock gates
and the table ports' read path::

    -61.3 u_reset_sync_core.stage2$_DFF_P_ -> lane[1].u_clock_gate.u_cell
    -54.7 u_reset_sync_core.stage2$_DFF_P_ -> lane[0].u_clock_gate.u_cell
    -26.3 lane[1].u_lane.read_region[1]$_SDFFE_PP0P_ -> lane[1].u_table_port.answer_read_data[24]$_SDFFE_PP0P_
    -11.2 lane[1].u_lane.u_dither.scaled_s10[11]$_DFF_P_ -> lane[1].u_lane.u_pattern_table.u_macro

At placement its worst path was already the table ports' read path (+3.8 ps, lane 1's
``read_region`` to ``answer_read_data``), which reads the short tables across the short leg.

The picture of run 23b's placement is ``runs/img/run23_placement.png``, drawn by
``flow/scripts/picture.tcl``. Each lane's candidate logic fills its own band and south
channel, and the short leg holds little besides the ring station and the output registers.
In run 23a, of lane 2's 2,445 cells outside its region, 1,854 lay between the short tables,
which run 23b closed as well.

Run 23b holds every region and passes the floorplan check. Setup after global routing is
30 ps worse than in run 13 and TNS better, with hold met. Detailed routing was not started,
because setup is not nearly met. Run 23b's blockages are the lead for the next closure run,
which must also bring the reset into the clock gates and the table ports' read path back to
where repair can close them.

Not checked
-----------

Nothing after global routing: no detailed route, extraction, sign-off, ECO or own check
other than the floorplan check. The set-choice loop slack was not measured. The blockages'
corners were set by hand from the pictures and the macro positions of run 19, not derived by
query, and no other corners were tried.

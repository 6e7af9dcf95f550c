Runs 12 and 13: fanout limit, hold buffer cells and scan order
==============================================================

Runs 12 and 13 tried the placement and clock tree changes of commit 23faf4b before they were
final, from run 10's scan database. Neither went past global routing. Each one decided a
setting that the next run kept or dropped.

Run 12: fanout limit at placement, hold buffer cells
----------------------------------------------------

Run 12 gave placement's ``repair_design`` a fanout limit of 16, for the read-region decode
net of lane 0's table port (45 loads in run 10), and let hold repair in the clock tree stage
use the platform's hold buffers ``HB1xp67`` to ``HB4xp67``, which the platform's dont-use
list bars with every other ``xp`` cell. Both failed::

    [INFO RSZ-0035] Found 389 fanout violations.
    [INFO RSZ-0038] Inserted 2017 buffers in 401 nets.
    place: WNS -682.7 ps before repair_timing
    place: WNS -1.2 ps, TNS -1.2 ps at SS with ideal clocks
    place: 60365 instances, ...

    cts: hold repair added 3393 cells
    cts: WNS -439.8 ps, TNS -130844.5 ps, hold WNS 14.6 ps, hold TNS 0.0 ps

The fanout limit buffered 389 nets, cost 680 ps before timing repair and left 1,514 more
instances than run 10's placement. Hold repair with the ``HB`` cells resized buffers on
setup paths into ``HB`` cells: the worst path, from the core reset synchronizer to a lane's
mask register, ran through eight of them. The limit was taken out of placement and set to 32
in the repair after global routing, and the ``HB`` cells stay barred.

Run 13: scan chains ordered by clock arrival
--------------------------------------------

Run 13 placed without the fanout limit (58,508 instances, WNS +46.0 ps with ideal clocks) and
ordered each chain by clock arrival after the tree. The order started at the latest leaf, so
the first flop of each chain, which ``scan_in`` drives and which is therefore a port register,
came from the latest leaf. ``lane[0].u_lane.u_gradient.column_zero_s2`` arrived 117.8 ps after
the mean, against the 42.1 ps that sign-off allows::

    clock_report: clk slow 222 port registers, from -19.2 to +117.8 ps of the mean

Each chain now keeps its first and its last flop where stitching put them, both being port
registers on leaves near the mean. Run 13 was stopped after global routing, which stood at
-49.2 ps after repair, on a dither-to-pattern-table address path of lane 2 and on read-region
paths of lanes 0 and 1.

============================= ================== ================== ==================
Figure                        Run 10             Run 12             Run 13
============================= ================== ================== ==================
Instances after placement     58,851             60,365             58,508
WNS after placement           +46.0 ps           -1.2 ps            +46.0 ps
Hold buffers at the tree      5,190              3,393              3,844
WNS after the tree            +2.7 ps            -439.8 ps          -72.7 ps
Port registers at SS          -21.1 to +49.2 ps  -22.8 to +61.8 ps  -19.2 to +117.8 ps
============================= ================== ================== ==================

Figures after the tree use placement parasitics with clock wires on M5.

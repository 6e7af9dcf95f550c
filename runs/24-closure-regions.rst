Run 24: closure with every lane in its region
=============================================

Run 24 is the full flow from placement to GDS at eight threads on the scan netlist of run 19,
with the placement stage of commit db7f480 and the repair stage of commit 258b4f4. It puts
run 23b's short-leg blockages into the flow and fixes the two path classes that run 23b left
after global routing.

Changes
-------

Placement closes the short leg's open rows while global placement runs, as run 23b did by
hand. The four blockages now come from the notch, the free strip and the short tables'
positions, and the lowest 10.8 um of the short leg stay open for the ring station::

    place: short leg closed from (180.186, 11.880) to (294.570, 59.008) um
    place: short leg closed from (180.186, 59.008) to (207.574, 118.260) um
    place: short leg closed from (228.294, 59.008) to (241.702, 118.260) um
    place: short leg closed from (262.422, 59.008) to (275.830, 118.260) um

Run 23b's worst paths after global routing ran from the core reset synchronizer into the
lanes' clock gates (-61.3 ps). The tree clocks each gate about 300 ps ahead of its registers
(134 ps against 442 ps at SS in run 23b), and the placer, with ideal clocks, saw those paths
with 262 ps to spare. Placement now sets a clock latency of -300 ps on each gate's clock pin
and 0 on its gated clock pin, so that the gate's clock alone is early. A probe on run 23b's
placement showed the lane registers' clock unchanged by this and the gate paths at -47.9 ps
before repair, which is what the tree later gives them. A first try with +300 ps on every
register clock pin instead moved the port paths as well (-90 ps at ``code_out_data``) and
was dropped. A first start of this run was lost because ``place.tcl`` was edited while
OpenROAD was reading it (``extra characters after close-quote``); the stage was started
again from the committed script.

After the tree one output register, the last of the output valid's delay line, came out
47.7 ps ahead of the mean at SS on the placement estimate, beyond the 42.1 ps that sign-off
allows. The repair stage on the routed layout now gives any port register more than 38 ps
early a clock buffer of its own. On the extracted layout that register was within the
limit, so the step added nothing in this run.

Placement, tree and global route
--------------------------------

::

    place: WNS 1.4 ps, TNS 0.0 ps at SS with ideal clocks
    place: 58694 instances, cells 7367.0 um2, macros 19020.7 um2, utilization over the L 52.7%
    cts: WNS -0.8 ps, TNS -1.5 ps, hold WNS 2.6 ps, hold TNS 0.0 ps
    clock_report: 3864 hold buffers
    grt: WNS -151.1 ps, hold WNS -13.3 ps before repair
    grt: WNS -25.7 ps, TNS -208.4 ps, hold WNS 11.6 ps, hold TNS 0.0 ps

The floorplan check on the placed database passed in full (21 passed), with 95.1%, 92.1%
and 87.0% of each lane's candidate cells in its region, 11.5, 14.2 and 14.4 um from its code
table. A make ci from a clean clone of commit 0343ceb at six threads placed the same shares,
and ``make check-floorplan-fault`` failed the check on all three altered inputs.

After global routing the clock gates' paths were no longer among the ten worst. The worst
were the table ports' read path (lane 1's ``read_region`` to ``answer_read_data``, -25.7 ps)
and lane 0's dither product into its pattern table (-13.4 ps). In the first, the read
region's select runs 130 um east to the multiplexer beside lane 1's short tables and the
selected word comes back west to the table port, and the capture register's leaf of the
ungated tree arrives 114 ps before the launch register's. Run 11 measured extraction at
14 ps better than this estimate on average, 18.5 ps at the median, over the 200 worst
endpoints, so detailed routing was started at -25.7 ps with no overflow.

=============================== ============== ============== ==============
Figure                          Run 13 (19)    Run 23b        Run 24
=============================== ============== ============== ==============
Lane 0, 1, 2 cells in region    82.7, 30.4,    94.8, 92.5,    95.1, 92.1,
                                5.9%           87.9%          87.0%
WNS at placement (ideal)        +46.0 ps       +3.8 ps        +1.4 ps
Hold cells added with the tree  3,846          3,808          3,864
WNS, hold WNS after the tree    -72.7, +13.3   -38.4, +14.7   -0.8, +2.6 ps
WNS after global-route repair   -31.1 ps       -61.3 ps       -25.7 ps
TNS after global-route repair   -292.0 ps      -211.1 ps      -208.4 ps
Hold after global-route repair  -10.6 ps       +7.1 ps        +11.6 ps
Global route overflow           0              0              0
=============================== ============== ============== ==============

Routing and repair
------------------

Detailed routing took 2,328 s in seven passes (13,549, 1,478, 1,072, 25, 3, 3 and 0
violations). The repair stage read the extraction::

    repair: WNS 3.7 ps, TNS 0.0 ps, hold WNS -7.2 ps, hold TNS -12.5 ps from extraction
    clock_report: clk slow 221 port registers, from -21.7 to +37.9 ps of the mean
    clock_report: clk fast 221 port registers, from -22.3 to +32.2 ps of the mean
    repair: 0 of 0 port registers later than 38 ps after the mean 377.1 ps moved to an earlier leaf
    repair: 0 port registers earlier than 38 ps before the mean delayed by a buffer
    repair: WNS 3.7 ps, TNS 0.0 ps, hold WNS 12.2 ps, hold TNS 0.0 ps after repair, changed nets estimated
    repair: 106 cells added, 0 removed, 0 resized, 0 moved; 198 nets changed

Setup from extraction was 29.4 ps better than the global route's estimate, within run 11's
measured spread. The worst setup paths on extraction were the table ports' read path
(+3.7 ps, lane 2) and the core reset into lane 2's output registers and the clock gates
(+4.9 to +14.3 ps). Hold misses were three ``scan_in`` ports and two functional paths.

The route after repair took 2,445 s in seven passes (13,663, 1,483, 989, 51, 6, 6 and 0
violations). The final stage's figures from a new extraction::

    final: WNS 4.6 ps, TNS 0.0 ps, hold WNS 10.2 ps, hold TNS 0.0 ps from extraction
    clock_report: clk slow 221 port registers, from -20.8 to +38.8 ps of the mean
    clock_report: clk fast 221 port registers, from -21.5 to +33.0 ps of the mean
    clock_report: 4340 hold buffers
    loop_slack: lane 0 set-choice loop +392.0 ps over 3 registers, code table read +484.8 ps, level table read +159.2 ps, at SS
    loop_slack: lane 1 set-choice loop +369.2 ps over 3 registers, code table read +503.3 ps, level table read +130.7 ps, at SS
    loop_slack: lane 2 set-choice loop +371.0 ps over 3 registers, code table read +500.9 ps, level table read +152.7 ps, at SS

================================== ================= =================
Figure (final stage)               Run 19            Run 24
================================== ================= =================
Setup WNS at SS                    +4.3 ps           +4.6 ps
Hold WNS, SS and FF                +5.3 ps           +10.2 ps
Port registers at SS               -19.3 to +40.1 ps -20.8 to +38.8 ps
Port registers at FF               -12.5 to +40.7 ps -21.5 to +33.0 ps
Hold buffers                       4,369             4,340
Set-choice loop, lanes 0, 1, 2     +316.3, +370.6,   +392.0, +369.2,
                                   +410.9 ps         +371.0 ps
================================== ================= =================

The picture of the routed layout is ``runs/img/layout.png`` and the congestion map of its
global route ``runs/img/congestion.png``, both from ``flow/scripts/picture.tcl``.

Own checks
----------

On this layout the scan shift simulation passed on all eight chains, the four-state run and
the bench figures passed, SLVT is 7.3% of 58,013 cells, utilization 52.0% over the L at
synthesis, the formatter pin order equals ``doc/pin_order.rst``, and the floorplan check
passed in full (21 passed, nothing open). The hold buffers by class, from ``make
hold-classes``:

================================== ========= =========
Class                              Run 19    Run 24
================================== ========= =========
Scan shift, flop to flop           2,995     2,941
Functional, across clock gates     969       895
Functional, same gate              164       223
SRAM inputs                        71        130
SRAM outputs to flops              24        0
Other input ports                  127       128
``scan_in`` ports                  19        23
Total                              4,369     4,340
================================== ========= =========

Sign-off
--------

``signoff run signoff/crm.toml --record -j 6`` on this layout ended::

    figures: bench_peak_mpixels_per_s=1188.1 synth_cells=51247 die_area_um2=58273 core_area_um2=57213 cell_area_um2=7783.8 wire_length_um=4.5638e+05 power_mw=59.874 period_ns=0.8417 setup_slack_ns=0.00456 hold_slack_ns=0.010936 timed_endpoints=34961 exceptions=23 excepted_endpoints=1906 max_delays_ns=0.8417
    SIGNOFF PASS crm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup was +4.6, +176.8 and +232.5 ps at SS, TT and FF, hold +19.6, +15.5 and +10.9 ps, and
shift setup +221.9 ps at SS. Port skew read 38.6, 34.8 and 32.8 ps at SS, TT and FF against
42.1 ps (lane 2's ``table_write_data[113]``), and the clock pin slew 47.7 ps at TT against
60 ps (lane 1's ``threshold_s9[1]``). Power was 59.87 mW and IR drop 1.84% (12.9 mV, at
lane 2's pattern table). Mutants caught 86.7% (control 90%), and coverage was 98.4% of lines
and 98.7% of branches. The worst setup and hold paths at SS and FF of this sign-off run are
in ``runs/24-worst-paths.txt``.

Not checked
-----------

The estimate's error against extraction was not measured again on this layout; the figure
quoted above is run 11's. The table ports' read path and the core reset's paths into the
output registers and clock gates are the closest to failing (+3.7 to +14.3 ps before the
repair on extraction) and were not changed at their cause.

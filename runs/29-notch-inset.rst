Run 29: rows inset from the notch, and the layout held to the L
================================================================

Run 29 is the base's build by ``make signoff`` at the Makefile's pinned thread counts, with
``build/`` linked to a new folder under ``/var/cache``. A first start of commit 1353fe7 was
stopped in placement to add the stream fix below. ``make signoff`` of commit 38a5fca then took
that start's synthesis, floorplan, macro, grid, pin and scan stages, whose inputs are the
same, and ran to the final stage, which read -2.7 ps of setup. That run was stopped, and
``make signoff`` of commit 73095bb, which adds the final stage's swaps, went on from the
repaired database: the final stage, GDS, views, ``signoff run signoff/crm.toml`` and every own
check. The run then went on to the ECO revision, which did not finish.

Cause
-----

The core is inset 1.08 um from the die, and the notch's south edge is a row boundary
(1.08 + 434 x 0.27 = 118.260 um). The floorplan shortened only the rows whose origin lay at
or above that edge, so row 433 (117.990 to 118.260 um) ran the full core width, to
x = 294.57 um. The M1 and M2 followpins are 0.018 um wide and centred on the row edges, and
an ASAP7 cell's rails overhang its row by the same 9 nm. The rail on row 433's top edge, its
V1 vias and the rails of every cell placed in that row under the notch therefore lay 9 nm
inside the notch, along about 102 um. The abstract cut every obstruction at the notch edge,
and its read-back check compared the abstract with the notch's blockage box, so nothing held
the drawn shapes to the L.

The new outline check found two more shapes over the notch in the stream file. The
platform's KLayout settings write the DEF's placement blockages and regions as layers of
their own, so the GDS held the notch's blockage as a rectangle on an unassigned layer
(31/0) and the lane regions on another (32/0), and the die's rectangle on the boundary
layer 235/0 covered the notch too.

Fix
---

- The rows beside the notch stop 1.08 um short of its south and west edges, as the core
  stops short of the die's edges (``flow/scripts/floorplan.tcl``). The M1 and M2
  obstructions now start at the notch edge like the others.
- The stream stage turns off the placement blockages and regions in its generated
  technology file and draws the boundary layer as the L (``scripts/gds_outline.py``).
- ``make check-outline`` (``scripts/check_outline.py``) reads the final DEF with every
  cell's and macro's LEF geometry, and the final GDS with every cell's layout, and fails on
  any shape outside the L that the die and the specification's notch shares give. It also
  requires the abstract's ``OVERLAP`` polygon to be the L, every abstract shape to lie
  inside it, and its obstructions and pins to cover every drawn metal shape. It runs on both
  revisions in ``make signoff``. ``views_lef_check`` keeps the size and pin comparison, and
  ``make views-lef-fault`` now runs the outline check on the uncut abstract.
- The floorplan check's ``notch_rows`` item fails on any row closer to the notch than the
  core is to the die's west edge.

The check was seen to fail before the mend. Commit 2288b34, whose floorplan is release
1.1's, was built to placement in a folder of its own, and the check ran on its placed DEF
with an abstract written by ``views_lef`` from this run's floorplan (cut at the same notch)::

    check_outline: FAIL 2913 of 4684236 DEF shapes (wires, vias, pins, cells with their LEF geometry, fill) lie outside the L
    check_outline:   DEF M1.SPECIAL: 1 of 3001 shapes outside the L, e.g. (180.198, 118.251) to (294.570, 118.269)
    check_outline:   DEF M2.SPECIAL: 1 of 3001 shapes outside the L, e.g. (180.198, 118.251) to (294.570, 118.269)
    check_outline:   DEF V1.VIA: 2844 of 2665016 shapes outside the L, e.g. (281.763, 118.251) to (281.781, 118.269); ...
    check_outline:   DEF M1.CELLPIN: 65 of 641107 shapes outside the L, e.g. (273.780, 118.251) to (274.050, 118.269); ...
    check_outline: FAIL drawn metal shapes that the abstract's obstructions and pins do not cover: M1 67, M2 2
    check_floorplan: FAIL notch_rows: 292 rows come closer than 1.08 um, the core's inset from the die, to the notch

The 65 cell pins are the rails of the cells that placement put in row 433 under the notch.
On the same commit's pins stage, before placement, the check counted 2,853 shapes (five tap
cells' rails instead of 65). The stream file of that floorplan, written with the platform's
settings, added the die rectangle on 235/0 and the blockage on 31/0. With this run's
floorplan and stream settings the same stages pass, and ``check-outline-fault`` and
``views-lef-fault`` fail the check on a rail laid across the notch edge and on the uncut
abstract.

Placement, tree and global route
--------------------------------

::

    place: WNS 4.1 ps, TNS 0.0 ps at SS with ideal clocks
    place: 58690 instances, cells 7372.7 um2, macros 19020.7 um2, utilization over the L 52.7%
    cts: WNS 0.4 ps, TNS 0.0 ps, hold WNS 10.3 ps, hold TNS 0.0 ps
    clock_report: 4088 hold buffers
    grt: WNS -193.7 ps, hold WNS -10.5 ps before repair
    grt: WNS -26.6 ps, TNS -253.2 ps, hold WNS 11.3 ps, hold TNS 0.0 ps

The floorplan check on the placed database passed in full (21 passed), with 96.0%, 92.4%
and 89.0% of each lane's candidate cells in its region, 11.4, 13.8 and 14.1 um from its
code table. Global routing left no overflow (M2 22.8%, M3 24.2% of resources used).

Routing, repair and the final swaps
-----------------------------------

Detailed routing took 4,973 s in seven passes (13,335, 1,595, 1,077, 6, 1, 1 and 0
violations). This machine's router ran about twice as long as run 24's for the same number
of passes at the same eight threads. The repair stage read the extraction::

    repair: WNS 2.2 ps, TNS 0.0 ps, hold WNS -6.2 ps, hold TNS -9.5 ps from extraction
    clock_report: clk slow 222 port registers, from -19.8 to +18.5 ps of the mean
    repair: WNS 2.2 ps, TNS 0.0 ps, hold WNS 12.1 ps, hold TNS 0.0 ps after repair, changed nets estimated
    repair: 92 cells added, 0 removed, 0 resized, 0 moved; 164 nets changed
    repair: routed after 5687 s in 1 attempts

The route after repair took seven passes as well (13,264, 1,639, 1,098, 20, 2, 2 and 0). The
final stage's first extraction then read::

    final: WNS -2.7 ps, TNS -19.6 ps, hold WNS 11.0 ps, hold TNS 0.0 ps from extraction

The ten late endpoints were lane 1's control registers, reached from the core reset
synchronizer through two ``NAND2x1`` gates and the placement repair's buffer tree
(``place3839`` to ``fanout10075``, ten buffers of which nine LVT), and their capture leaf
arrives 61 ps before the launch register's. That run was stopped in its views. The final
stage now swaps the data cells of every path under +3 ps to their SLVT twins, since a flavor
keeps the footprint and pins and the routed wires stay valid, and writes them in a second
session (``flow/scripts/final_swap.tcl``).

::

    final: WNS -2.7 ps, TNS -19.6 ps, hold WNS 11.0 ps, hold TNS 0.0 ps from extraction
    final_swap: 11 cells swapped, wrote build/pnr/6_final.odb, .def and .v
    final: 11 data cells of late paths swapped to SLVT; WNS 8.9 ps, TNS 0.0 ps, hold WNS 11.0 ps, hold TNS 0.0 ps
    clock_report: clk slow 222 port registers, from -20.0 to +18.6 ps of the mean
    clock_report: clk fast 222 port registers, from -24.9 to +17.4 ps of the mean
    clock_report: 4504 hold buffers
    loop_slack: lane 0 set-choice loop +325.9 ps over 3 registers, code table read +498.2 ps, level table read +168.8 ps, at SS
    loop_slack: lane 1 set-choice loop +330.5 ps over 3 registers, code table read +509.8 ps, level table read +133.5 ps, at SS
    loop_slack: lane 2 set-choice loop +294.5 ps over 3 registers, code table read +517.1 ps, level table read +143.2 ps, at SS

The eleven cells are the two ``NAND2x1`` gates behind the synchronizer (``_59001_`` and
``_59002_``) and the nine buffers of the tree on the late paths, from ``place3839`` to
``fanout10075`` (listed in ``build/pnr/6_final_swaps.txt``). Hold is unchanged, because the
reset's hold paths have far more slack.

Sign-off and own checks
-----------------------

::

    figures: bench_peak_mpixels_per_s=1188.1 synth_cells=51247 die_area_um2=58273 core_area_um2=57213 cell_area_um2=7803.1 wire_length_um=4.5641e+05 power_mw=59.87 period_ns=0.8417 setup_slack_ns=0.008938 hold_slack_ns=0.010851 timed_endpoints=34961 exceptions=23 excepted_endpoints=1906 max_delays_ns=0.8417
    SIGNOFF PASS crm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lvs          7 of 7 items passed, 846 s
    PASS  drc          3 of 3 items passed, 2467 s
    PASS  routing      5 of 5 items passed, 1675 s
    PASS  ir           2 of 2 items passed, 1652 s
    check_outline: PASS 0 of 10046777 DEF shapes (wires, vias, pins, cells with their LEF geometry, fill) lie outside the L
    check_outline: PASS 0 of 27914984 GDS shapes on 35 layers lie outside the L
    check_outline: PASS the abstract's OVERLAP outline is the L
    check_outline: PASS 0 abstract shapes lie outside the L
    check_outline: PASS drawn metal shapes that the abstract's obstructions and pins do not cover: none
    scan_shift: PASS, 8 chains shift with the lengths, inversions and flop order of build/pnr/5_scan_chains.txt
    four_state: PASS, no control output unknown after the resets
    bench_figures: peak throughput 1188.1 Mpixel/s (1188.1 from the counts), at least 1188 needed
    bench_figures: latency 14 cycles, at most 344 (one line plus 24)
    check_vt: PASS SLVT is 7.6% of the cells, at most 25%
    check_utilization: PASS 52.0% over the L at synthesis, target 52% +- 1, notch empty
    check-pin-order: build/pnr/6_final.odb has the pin order of doc/pin_order.rst
    signoff: base, all checks passed

The sign-off run took 41 minutes, 2,467 s of it in DRC. LVS and DRC read the GDS with its
boundary drawn as the L. The worst setup and hold paths at SS and FF are in
``runs/29-worst-paths.txt``: setup at SS is led by lane 1's ``valid_stage[1]``
into its first line buffer SRAM (+8.9 ps), and hold at FF by the pixel inputs into the input
stage's registers (+10.9 ps from ``pix_in_valid``). At TT
the worst setup slack is +160.8 ps and hold +16.3 ps, and mode ``shift`` keeps +210.4 ps of
setup at SS. The mutants check passed with the known survivors 10, 15, 20, 32, 98 and 105
(specification, section "Mutants").

The same layout was signed off again with ``signoff run signoff/crm.toml --record -j 4``
at commit c36694a, which wrote these figures to ``runs/signoff.csv``::

    SIGNOFF PASS crm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    port_skew/func/SS/clk  0.020239 ns (at most 0.042085), mean 0.3828; 0 of 221 port registers over
    port_skew/func/TT/clk  0.022827 ns (at most 0.042085), mean 0.2925; 0 of 221 port registers over
    port_skew/func/FF/clk  0.025001 ns (at most 0.042085), mean 0.2418; 0 of 221 port registers over
    slew/func/TT           32.492 ps (at most 60), u_ring_station.u_sync_acknowledge.stage1[2]$_DFF_P_/CLK

Its figures equal those above, and the mutants check kept the same survivors. That run took
60 minutes on four cores, 3,546 s of it in DRC, beside the ECO stage's route.

``make check-outline-fault`` and ``make views-lef-fault`` ran on this layout. The first
added M1 and M2 VSS rails centred on the notch's south edge and the check failed with 2 of
10,046,779 DEF shapes outside the L and both layers uncovered by the abstract. The second
failed on the uncut abstract (16 abstract shapes outside the L, no ``OVERLAP`` outline).

One formatter pin moved. ``code_out_data[16]`` on the notch's south edge now stands at
x = 228.396 um instead of 228.492 um, because the pins step off the supply straps and the
straps beside the shortened rows changed. The order is the same, and ``doc/pin_order.rst``
was written again from this layout.


=============================== ================= =================
Figure                          Run 24            Run 29
=============================== ================= =================
Lane 0, 1, 2 cells in region    95.1, 92.1, 87.0% 96.0, 92.4, 89.0%
Placed cells                    58,013            58,162
SLVT share                      7.3%              7.6%
Hold buffers                    4,340             4,504
Setup at SS (flow's final)      +4.6 ps           +8.9 ps
Hold (flow's final)             +10.2 ps          +11.0 ps
Port register skew, clk, SS     -20.8 to +38.8 ps -20.0 to +18.6 ps
Set-choice loop, lanes 0, 1, 2  +392.0, +369.2,   +325.9, +330.5,
                                +371.0 ps         +294.5 ps
Detailed route, first and       2,328 and         4,973 and
after repair                    2,445 s           5,687 s
=============================== ================= =================

The ECO revision was not built on this layout. ``make signoff`` goes on to it after the
base's checks, and that part of the run did not finish, so the ECO revision has no
sign-off on the inset floorplan yet.

Floorplan
=========

The block is an L. Its bounding box is 1.5 times as wide as it is tall, and
the formatter's bit-plane buffer takes a notch of 35% of the width and 40% of
the height at the northeast corner. The full-height part of the L holds the
twelve tall SRAMs in three lane slices, lane 0 at the west. The short leg
below the notch holds the six short SRAMs, the ring station and the ring and
scan ports. You build the floorplan and the placement with::

  make pnr-place

The stages read the synthesized netlist (``PNR_NETLIST``) and the functional
constraints (``PNR_SDC``), and write one database per stage to ``build/pnr``:

=================== ============================================================
Database            Contents
=================== ============================================================
``2_floorplan.odb`` Die, rows, notch blockage and obstructions, routing layers
``3_macros.odb``    SRAMs placed with halos, rows cut, candidate regions
``3_pdn.odb``       Taps, end caps and the power grid
``3_pins.odb``      Ports placed off the supply shapes, ``pin_order.txt`` written
``3_scan.odb``      Every flop replaced by its scan twin
``4_gpl.odb``       Global placement
``4_place.odb``     Scan chains stitched, ports buffered, design repaired and
                    legalized
``5_cts.odb``       Clock trees, SRAM clock buffers, scan chains ordered by clock
                    arrival (``5_scan_chains.txt``), setup and hold repair
``5_grt.odb``       Global routing, repair on the routed estimate
``6_route.odb``     Detailed routing
``6_repair.odb``    Repair on the extracted layout (``6_route.spef``), layout routed
                    again from the guides
``6_final.odb``     Filler in every gap, with ``6_final.def``, ``6_final.v`` and
                    ``6_final.spef``, and ``6_final.gds`` streamed from the DEF, with the
                    boundary layer (235/0) drawn as the L
=================== ============================================================

The specification describes the clock tree and routing stages.

Every size below is computed by the scripts from the netlist and the LEF
views, and printed as the stage runs. The figures in this document are those
for the synthesized netlist at six sets.

Outline
-------

The outline is sized so that the standard cells after scan and the SRAMs
fill 52% of the L.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Standard cells after scan
     - netlist area plus scan growth
     - 7,031 um2
   * - SRAMs
     - 12 of 16.72 x 84 um and 6 of 16.72 x 21.6 um
     - 19,021 um2
   * - Area of the L
     - (cells + SRAMs) / 0.52
     - 50,099 um2
   * - Bounding box
     - L / (1 - 0.35 x 0.40)
     - 58,255 um2
   * - Height
     - sqrt(box / 1.5) in whole rows
     - 197.10 um
   * - Width
     - 1.5 x height in whole sites
     - 295.65 um
   * - Notch corner
     - (0.65 W, 0.60 H) in whole sites and rows
     - (192.186, 118.26) um

The scan growth is the width that each flop gains when it becomes an
``SDFH`` cell, 0.073 um2 per flop at the x1 drive (556 um2 for 7,629 flops).
The height is rounded to whole rows of 0.27 um and the width to whole sites
of 0.054 um, so the utilization lands within 0.2% of the target.

The core is inset by 1.08 um (four rows) from the die on every side, and the
rows beside the notch stop the same 1.08 um short of its south and west edges.
Rails at the die edge lose their vias to the straps above, which leaves the
edge rows unpowered, so the inset is needed. A cell's rails also overhang its
row by half their width (9 nm), so a row that ended at the notch would put
supply metal inside it. The ports sit in this margin.

The notch carries a hard placement blockage and an obstruction on every
routing layer. ``make check-outline`` holds every shape of the final DEF and
GDS, and the abstract, to the L.

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry power
alone.

Lane slices
-----------

The full-height part runs from the core edge to the notch's west edge. A
strip of 12 um along that edge is kept free of SRAMs for lane 2's output
registers, and the rest is split into three equal slices:

- slice width = (notch x - core inset - 12 um) / 3
- channel width = slice width - 2 x 16.72 um - 2 um
- middle band = core height - 2 x 84 um

The 2 um gap sits between the back of one slice's east SRAM and the back of
the next slice's west SRAM, so that neither SRAM lies in the other's halo.
Each candidate region is the lane's south channel plus its part of the middle
band. Its cells are the named cells of the lane's ``u_candidate`` and
``u_set_choice`` and the logic that synthesis left unnamed in front of them,
back to the next register, SRAM or named cell. The floorplan stage repeats
the sizing at 6, 7 and 8 sets, scaling the candidate and set-choice cells
with the number of sets, and stops if a channel is under 20 um or a region's
density would pass 55%. The 20 um keeps
room between two facing pin edges for their hold buffers and the first logic
stage behind each pin.

==== ====== ====== ===== ======= ===== ==============
Sets Width  Height Slice Channel Band  Region density
==== ====== ====== ===== ======= ===== ==============
6    295.65 197.10 59.70 24.26   26.94 38.3%
7    298.89 199.26 60.40 24.96   29.10 41.9%
8    302.13 201.42 61.11 25.67   31.26 45.0%
==== ====== ====== ===== ======= ===== ==============

Lengths are in um. The region density here is an estimate from the
synthesized cell area. The placement stage measures it again on the scan
netlist.

Macro placement
---------------

SRAMs are found by their LEF class and sorted by the lane index and the
wrapper in their instance path (``line_buffer``, ``level_table`` and
``code_table``, ``dither``, ``pattern``). The fakeram pins all lie on the
west edge in R0, with the read data in the lowest 37 um. No SRAM is turned
by 90 degrees, so the M4 pins keep their access.

============================ ========== ============ ===============================
SRAM                         Position   Orientation  Pin edge faces
============================ ========== ============ ===============================
Line buffer, west            north edge MY           east, read data to the band
Line buffer, east            north edge R0           west, read data to the band
Code table, west             south edge R180         east, read data to the band
Level table, east            south edge MX           west, read data to the band
Dither table                 short leg  R0           west
Pattern table                short leg  R0           west
============================ ========== ============ ===============================

Within a pair, the instance that sorts first by name goes west. The short
leg is split into three lane columns with each SRAM against the east side of
its column. The pattern table stands 12 um below the notch, which leaves
room for the output registers of lanes 0 and 1, and the dither table stands
one halo below it.

Each SRAM has a 2 um halo on every side, and the rows are cut around it. An
SRAM's x is a whole number of sites, and its y puts the centres of its M4
pins on the M4 tracks (pitch 0.048 um, offset 0.012 um). A mirrored SRAM gets
its own offset, since its pins sit at 84 um less their R0 height.

Pins
----

Ports are spread evenly over their edge on the layer's tracks, with 2 um
kept clear at each end. The order follows the data flow, and within a bus
it follows the bit order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
   * - West, middle band, from south to north
     - M4
     - lane 0 intensity and motion, ``pix_in_valid``, ``pix_in_sof``,
       ``pix_in_eol``, ``clk``, ``rst_n``, then lanes 1 and 2
   * - Notch, south inner edge, from west to east
     - M5
     - ``code_out_data[0]`` to ``[47]`` (lanes 0 and 1)
   * - Notch, west inner edge, from south to north
     - M4
     - ``code_out_valid``, then ``code_out_data[48]`` to ``[71]`` (lane 2)
   * - South, below the short leg, from west to east
     - M5
     - ``scan_in``, ``scan_en``, ``scan_mode``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``,
       ``ring_out_data``, ``ring_out_valid``, ``ring_out_ready``,
       ``scan_out``

The pin stage writes ``build/pnr/pin_order.txt`` from the database, one port
a line with its edge, layer and centre, in the order along each edge. Give
this file to the formatter owner.

Power grid
----------

=============== ========= ========= ======== ============================
Layer           Width     Pitch     Offset   Use
=============== ========= ========= ======== ============================
M1, M2          0.018 um  0.54 um   0        rails along the rows
M5              0.12 um   5.4 um    0.3 um   core straps
M5 over SRAMs   0.12 um   2.16 um   1.0 um   reach the SRAMs' M4 pins
M6              0.288 um  5.4 um    0.513 um core straps
M7              0.544 um  10.8 um   1.0 um   core straps
M8, M9          1.6 um    21.6 um   2.0 um   core straps and supply pins
=============== ========= ========= ======== ============================

The vias from M6 to M8 use a cut pitch of 0.078 um and those from M8 to M9
one of 0.114 um, because the default arrays break the cut spacing. M8 and M9
have no resistance in the platform's RC values, so any later stage that
analyses the grid must set their layer resistance first (8.4e-3 and 8.9e-3
ohm a square). The stage fails if any grid shape enters the notch or if
``check_power_grid`` finds an unconnected shape.

Tap cells stand every 25 um in each row, and each row piece beside an SRAM
ends in a tap at both ends. No cell is then more than 30 um from a tap,
including in the short rows of the middle band.

Scan
----

Every ``DFFHQNx*`` flop is replaced by the ``SDFHx*`` cell of the same drive
and threshold voltage, with ``SE`` on ``scan_en``. The swap is done in the
database, because ``scan_replace`` crashes on this platform. A flop with no
scan twin stops the stage.

After global placement the flops are stitched by location into eight
chains:

===== ============================================= ==========
Chain Flops                                         Clock
===== ============================================= ==========
0, 1  lane 0, south half and north half             ``clk``
2, 3  lane 1, south half and north half             ``clk``
4, 5  lane 2, south half and north half             ``clk``
6     common core logic                             ``clk``
7     ring station                                  ``ring_clk``
===== ============================================= ==========

A flop's clock is found by following its clock pin back through clock gates
and buffers to a port. Within a chain the flops are taken in stripes of
5.4 um from south to north, alternating direction. A flop whose data input
comes from another clock domain or from ``rst_n`` or ``ring_rst_n`` is the
first stage of a synchronizer, and no chain ends on one. Each ``scan_out``
bit is driven by an AND of its chain's last ``QN`` and ``scan_en``. The stage
writes every chain in order to ``build/pnr/scan_chains.txt``. The ASAP7 scan
flop has only ``QN``, so every chain inverts.

Placement
---------

The stage stops if a constraint in ``PNR_SDC`` matches nothing, and, once
the chains are stitched, if any endpoint is unconstrained.

The candidate regions size the floorplan, and the placer keeps each lane's
candidate logic in its own region without a fence. Global placement is
timing and routability driven over the whole L. While it runs, hard
placement blockages close the rows of the short leg south and west of the
short tables and the gaps between their columns. Those rows are filled to a
third of the slices' density, and left open they draw each lane's cost logic
east, away from its code table (runs 22 and 23). The blockages are derived
from the notch, the free strip and the short tables' positions. They leave
the lowest 10.8 um of the short leg open for the ring station and are
removed before legalization, so that the tap cells, repair and the clock
tree still use every row.

Each lane's clock gate gets its clock about 300 ps ahead of the lane's
registers once the tree is built (134 ps against a mean of 442 ps at SS in
run 23b). With ideal clocks the placer would not see that the gate's enable
loses this time, and in run 23b the core reset's path into the gates missed
by 61 ps after global routing. The stage therefore sets a clock latency of
-300 ps on each gate's clock pin and 0 on its gated clock pin for placement
alone. In run 24 the gates' enable paths then met after the tree.

The floorplan check measures the share of each lane's candidate cells inside
its region after placement. On run 29 it gives:

==== ================= ============== =====================================
Lane Cells in region   Cells' centre  Distance to the code table's nearest
                                      pin
==== ================= ============== =====================================
0    8,462 of 8,810    (29.2, 84.9)   11.4 um
1    7,991 of 8,647    (90.8, 88.9)   13.8 um
2    7,810 of 8,771    (151.3, 86.2)  14.1 um
==== ================= ============== =====================================

The target is 80%. Run 19, placed without the blockages, kept only 30.4%
and 5.9% in lanes 1 and 2, and placer groups, a higher target density and a
start inside the regions did not change that (runs 3 and 22).

Scan stitching, ``repair_design``, legalization and ``repair_timing``
follow. Every signal port gets a
``BUFx2`` of its own after stitching, so that the scan ports get one too.
``buffer_ports`` leaves out the inputs that case analysis holds
(``scan_en``, ``scan_mode``) and the scan outputs, whose AND gates are then
constant, so the stage buffers these by hand at their pins. No later repair
removes a buffer, because every ``repair_timing`` runs with
``-skip_buffer_removal``: in run 10 a repair took the buffers off six scan
outputs.

``repair_design`` skips nets that case analysis holds constant, and
``scan_en`` reaches every scan flop. The stage lifts the case analysis of
such inputs for the repair and sets it again afterwards. Timing is then
reported at the slow corner with ideal clocks, in
``build/pnr/reports/4_place_setup.rpt``, and the remaining slew,
capacitance and fanout violations in ``4_place_drv.rpt``.

Checks
------

Run ``make check-floorplan`` after placement. It reads ``4_place.odb``,
``3_scan.odb``, the flow settings and ``signoff/pending``, and fails on any
of these:

- utilization over the L at the floorplan outside 52% +- 2%
- a candidate region over 55% cell density at the floorplan
- a lane that keeps less than 80% of its candidate cells inside its region
  after placement (the check also gives the centre of those cells and its
  distance to the nearest pin of the lane's code table)
- a notch of the wrong size, with rows in it or closer to it than the core's
  inset from the die, or without an obstruction on every routing layer
- an SRAM in the notch, outside the die, off the manufacturing grid, in
  another's halo, without a halo, or turned other than R0, MX, MY or R180
- a port on the wrong edge or layer, or a supply port below M8
- signal routing layers other than M2 to M7 in the settings or the database
- a flop without scan, an ``SE`` not on ``scan_en``, a chain count other
  than eight, a chain that crosses clocks or lanes, ends on a synchronizer's
  first stage or does not end in the AND with ``scan_en``, or a scan flop in
  no chain
- less than 15 um2 of free row area within 8 um of a lane's set-choice
  ``state`` flops, which is the room that the ECO's cells need beside them
- a signal port, other than the two clocks, without a buffer of its own

A miss whose key (``check_floorplan_`` and the item, for example
``check_floorplan_region_share_lane_1``) stands in ``signoff/pending`` is
printed as OPEN and does not fail the check, and a listed item that passes
fails it until its row is removed.

``make check-floorplan-fault`` shows the check failing on three altered
inputs. One is a settings file in ``tests/cases`` that lets signals route up
to M9. Another is a script there that moves a short SRAM into the notch of a
copy of ``4_place.odb`` and turns it by 90 degrees. The third is a pending
list in ``tests/cases`` that still names lane 1's region share, which the
placement meets.

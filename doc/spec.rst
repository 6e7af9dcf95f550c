Applique-CRM specification
==========================

Applique-CRM (``crm``) is the contour-safe subfield code remapper of a 4K
laser-projector DLP controller. It has three lanes, one per color, and each
lane takes one 12-bit pixel per ``clk`` cycle and returns its 24-subfield bit
pattern to the bit-plane formatter 14 cycles later. At 1,188 MHz a lane
carries 1,188 Mpixel/s, against the 995 Mpixel/s of active 4K at 120 Hz. The
block is built flat in ASAP7 with 18 SRAM macros and 58,162 placed cells
(run 29), on an L-shaped outline that leaves a notch for the formatter's
bit-plane buffer.

What you can see at the ports and registers is defined in the document
*Interface*, and the testbench and the reference model are written from it.
This specification describes how the block meets it and how that is checked.
Where the two seem to differ, *Interface* is right.

A lane holds 6 macros and about 12,000 cells. Three hardened lanes would be
three rectangles, and the short leg of the L cannot take one of them, so the
lanes are regions of one flat floorplan instead. The ECO then works on one
database, and no flat timing across levels is needed.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

============ ============ ===================== ============ ==================================================
Clock        Port         Period in ``func``    In ``shift`` Drives
============ ============ ===================== ============ ==================================================
``clk``      ``clk``      841.7 ps (1,188 MHz)  10 ns        lanes, input and output stages, core side of each table port
``ring_clk`` ``ring_clk`` 10 ns (100 MHz)       10 ns        ring station, ring side of each table port
============ ============ ===================== ============ ==================================================

The two clocks are asynchronous to each other. Every signal that crosses
between them goes through a two-stage synchronizer (``crm_sync``) or is held
stable by a handshake that a synchronized signal qualifies.

Each lane runs on its own lane clock behind one clock gate
(``crm_clock_gate``, a wrapper around ``ICGx1_ASAP7_75t_L``). The lane's
logic and its six SRAMs are on that clock. The gate enable is computed on the
ungated ``clk`` and is the OR of four terms:

- ``take``, a pixel arriving for the lane
- ``busy``, a valid pixel in S1 to S13 or a pending line-buffer write
- a table-port access to the lane, from set-up until its read data are
  captured
- the registered core reset

The test enable of every gate is ``scan_en``. The reset term is needed
because lane logic is reset synchronously. Without it a lane in blanking has
its gate closed and ignores ``rst_n`` for as long as it is held, and the same
happens after a scan shift.

Resets
~~~~~~

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each
goes through its own ``crm_reset_sync``, two plain flops that synchronize
both the assertion and the release. Its registered output (``core_reset`` or
``ring_reset``, active high) is the only form of the reset that the logic
sees. It drives every synchronous reset, every lane gate enable and the
gating of ``ring_in_ready`` and ``ring_out_valid``. The raw pins reach the
synchronizers and nothing else.

Synchronizing the assertion as well as the release avoids two faults of an
asynchronously asserted reset into synchronously reset logic. The address
flops and the write enable of a table could see the reset at different
edges and corrupt a write, and a lane gate could close in mid-cycle and give
a short lane-clock pulse.

The following flops have no reset:

- synchronizer flops
- the answer registers of each table port, which load only when a request
  executes
- datapath flops whose value is qualified by a valid bit that is reset

SRAM contents survive both resets. While ``scan_mode`` is high the
synchronizers are bypassed, so the tester drives reset directly. The
behaviour that you see in each reset is given in *Interface*, section
"Resets".

Both resets must be held low for at least 40 ns. The length is set by the
slower clock. A synchronizer takes the second or third edge to assert, and
the logic behind it needs one more edge in reset to clear, so a domain needs
four of its own edges. At 10 ns that is 40 ns for the ring domain. For the
core it is under 3.4 ns, which also covers the single edge that empties the
pipeline and the line-buffer schedule. The ring station must also see every
core reset, because after a core reset the table port waits for the request
to fall and only the station can lower it. A 40 ns pulse is sampled low by at
least three ``ring_clk`` edges even when the first sample goes metastable,
so the station's synchronized copy is high for at least one cycle.

Modes
~~~~~

========== ============ ============== =========================================
Mode       ``scan_en``  ``scan_mode``  Use
========== ============ ============== =========================================
``func``   0            0              normal operation
``shift``  1            1              scan shift, both clocks at 100 MHz
========== ============ ============== =========================================

Sign-off times both modes, holding ``scan_en`` and ``scan_mode`` by case
analysis.

Pipeline
--------

A lane is a fixed-latency pipeline. Every stage advances at every lane-clock
edge and carries a valid bit, so no stage waits for a later pixel. State that
belongs to the pixel stream (recurrence state, window, line-buffer schedule,
position counters) changes only on valid pixels, and a gap in the stream
changes nothing.

A pixel sampled at edge n is in S0 until edge n+1, and stage Si loads at
edge n+i. The output registers load at edge n+13, so the formatter samples
the pattern at edge n+14.

======== =====================================================================
Stage    Work
======== =====================================================================
S0       input register at the west edge (ungated ``clk``), stream counters
S1       transport to the lane, level-table read at bin ``I[11:4]``, line-buffer schedule
S2       residual ``r`` and ``S - r`` of every set, window column shift
S3       cost products reduced to carry-save form, Sobel sums
S4       cost addition and saturation, gradient magnitude, classes and mask
S5       minimum permitted cost ``m`` and its lowest index ``kmin``, every pair compared at once
S6       stay decision of every set (``c_k <= m + P``), choice for a first pixel
S7       set-choice recurrence, code-table and dither-table reads issued
S8       chosen set's residual, step, codes and threshold selected
S9       dither product ``t S``
S10      compare ``256 r > t S``, code select, pattern-table read issued
S11      24-bit pattern half select
S12      transport toward the notch
S13      output register
======== =====================================================================

The latency of 14 cycles is far inside the limit of one line plus 24 cycles.
It is fixed by the first RTL, because every later restructuring of the
recurrence must keep every output identical cycle for cycle. Logic may move
between stages, but S7 holds the recurrence alone.

The code table is read six cycles after the level table, from the bin carried
down to S7, so that its 128-bit word arrives in S8 together with the chosen
set. Only the bin and each set's residual and step travel down the pipeline.
``code_out_valid`` is the common S0 valid delayed by the same 13 stages on
the ungated clock, since all lanes have equal latency. A lane's output
register holds 0 whenever its valid bit is 0.

Units and memories
------------------

============= ==================== ========================== ==========================================
Unit          Module               Macros per lane            Word
============= ==================== ========================== ==========================================
Gradient      ``crm_gradient``     2 line buffers, 256x128    16 pixels of ``I[11:4]``
Score         ``crm_score``        none                       mask table in registers
Candidate     ``crm_candidate``    level and code, 256x128    set k in bits ``16k+15:16k``
Set choice    ``crm_set_choice``   none
Dither        ``crm_dither``       dither, 128x64             8 thresholds of 8 bits
Pattern       ``crm_pattern``      pattern, 128x64            2 patterns, bits ``23:0`` and ``55:32``
============= ==================== ========================== ==========================================

The three lanes hold 12 ``fakeram_256x128`` (16.72 x 84 um) and 6
``fakeram7_128x64`` (16.72 x 21.6 um). Every macro has all its pins on one
long edge in M4. Macros sit behind ``crm_sram_256x128`` and
``crm_sram_128x64``, whose macro instance is ``u_macro``. The wrapper holds
the chip enable low while ``scan_en`` is high. The platform ships no
simulation model for ``fakeram7_128x64``, and the kit's model of
``fakeram_256x128`` ORs written data into the old word, so ``models/``
contains the project's own models of both.

Gradient unit
~~~~~~~~~~~~~

The two line buffers hold rows y-1 and y-2 of the lane. The current row is
packed 16 pixels to a word and written to the first buffer at the address
that the previous row's word was read from, and that previous word goes on to
the second buffer. Each buffer therefore sees one read and one write per 16
pixels, plus one extra read and one extra write at the end of a line. A one-
or two-entry pending write keeps the single-port macro from seeing two
accesses in one cycle.

The window is causal (rows y-2 to y, columns x-2 to x), so the lane never
waits for the next pixel. Substitutions at the left edge, at the top of a
field and beyond a short row are given in *Interface*, section "Window". When
a row moves into the second buffer its valid length becomes the smaller of
its own length and the length of the row after it, because only that many
words were copied. Lengths are 13 bits wide so that 4,096 fits. The
magnitude ``|gx| + |gy|`` is 11 bits.

Score unit
~~~~~~~~~~

The gradient is classed by three 11-bit thresholds and the motion by three
4-bit thresholds. The 8-bit mask is read from a 16-entry register table at
``{motion class, gradient class}`` and is finished in S4. Set 0 is always
permitted, so the mask is never empty. Mask bits at and above ``NUM_SETS``
are ignored.

Candidate unit
~~~~~~~~~~~~~~

For bin ``I[11:4]`` the level table gives each set's lower level and step,
and the code table its lower and upper code. Residual, step and cost are
defined in *Interface*, section "Candidates". Each lane has one 12 x 12
multiplier per set over S3 and S4, which are most of its area. The number of
sets is the parameter ``NUM_SETS`` (6 to 8, default 6) and does not change the
throughput.

Dither and pattern units
~~~~~~~~~~~~~~~~~~~~~~~~

The dither read is issued in S7 at ``{F, y[3:0], x[3]}``, and the threshold
is byte ``x[2:0]`` of the word. The product ``t S`` is formed in S9 and
compared in S10, which keeps S9 out of SLVT. The pattern read is issued in
S10 at ``code[7:1]``, and S11 takes the half that ``code[0]`` selects.

Lane control and the register ring
----------------------------------

Each lane has an enable, an active bit and an idle state, defined in
*Interface*, section "Lanes". ``crm_lane_control`` keeps them on the ungated
clock together with the lane registers, and gives S0 two signals:
``take`` (the lane processes this pixel) and ``first`` (its first pixel since
activation). The register map is in *Interface*, section "Registers".

The ring is a daisy chain with a valid/ready handshake at each port and a
register slice at each hop. ``crm_ring_station`` decodes the 56-bit frames,
serves one request at a time and holds ``ring_in_ready`` low meanwhile. Frame
layout, the order of the answer checks and the staging of table sub-words are
given in *Interface*, sections "Frames", "Tables" and "Answers". The staging
carries a tag of lane, region and word with one valid bit per sub-word, and
is emptied after every write of a highest sub-word whatever its answer.

Each lane has a ``crm_table_port`` that carries a request across to ``clk``
by a four-phase handshake. The station raises ``request`` with its payload
(write flag, region, index and a whole 128-bit word) already stable, and
holds both until it sees ``acknowledge``. Both levels cross through
``crm_sync``. The port executes the request in one SRAM or register access
and loads its answer registers (status and 32 bits of read data) only then.
These registers are not reset. A core reset just after the acknowledge rose
would otherwise clear a read's answer and return 0 with status ok.

Three rules keep the handshake safe across resets:

- the station watches ``rst_n`` through ``crm_sync``, and if the core enters
  reset while it waits, it drops the request and answers core in reset
- after a core reset the port executes nothing until it has seen the request
  low
- after a ring reset the station takes no frame until every lane's
  acknowledge is low

A write answered core in reset may or may not have taken effect, and you
repeat the whole word from its lowest sub-word. The order of events where
requests and pixels meet is given in *Interface*, section "Order of events".
Enable writes and table accesses use the same port one at a time, so a lane
cannot become active during a table access.

Scan
----

The design has full scan in eight chains, and no chain crosses clocks.

======= =================================================
Chain   Flops
======= =================================================
0, 1    lane 0
2, 3    lane 1
4, 5    lane 2
6       common core logic
7       ring domain
======= =================================================

The scan ports are ``scan_en``, ``scan_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]``. ASAP7's scan flop has only a QN output, so the chains
invert. ``scan_out`` is ANDed with ``scan_en`` and stays 0 in ``func``. No
chain ends on the first stage of a synchronizer. The chain lengths are fixed
from the scan netlist. The order inside each chain is set after the clock
tree, by clock arrival, and is written to ``build/pnr/5_scan_chains.txt``.

Floorplan
---------

Outline
~~~~~~~

The outline is sized from the macro area and the synthesized cell area at a
starting utilization of 52% over the L. The figures below are those of the
frozen RTL (run 5's netlist, rebuilt unchanged in run 8's flow). The
floorplan script computes the outline and every position from them and from
the macro sizes, which it reads from the database.

========================================== ================================= ===============
Quantity                                   Derivation                        Value
========================================== ================================= ===============
Tall macros                                12 x 16.72 x 84 um                16,854 um2
Short macros                               6 x 16.72 x 21.6 um               2,167 um2
Standard cells, synthesized                51,247 cells                      6,474.6 um2
Growth from scan flops                     7,629 flops, SDFH against DFFHQN  556.2 um2
L area                                     (19,020.7 + 7,030.8) / 0.52       50,099 um2
Share of the box that the L keeps          1 - 0.35 x 0.40                   0.86
Bounding box (die)                         on the placement grid, at 1.5:1   295.65 x 197.10 um
Notch at the northeast corner              from (192.186, 118.260)           103.46 x 78.84 um
L area as built                            58,272.6 - 8,156.8                50,115.5 um2
Full-height part                           192.19 wide                       192.19 x 197.10 um
Short leg                                  103.46 wide, 118.26 high          103.46 x 118.26 um
========================================== ================================= ===============

The die includes a margin of 1.08 um between its edge and the rows on every
side.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the netlist of run 5, which the flow of runs 7 and 8
rebuilds unchanged. The outline above is fixed from it and can join the
locked limits. A later change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, given in its commit and run record. The
functional change after freeze is made as an ECO on the routed database.

Lane slices
~~~~~~~~~~~

The full-height part holds the twelve tall macros in two rows and three lane
slices, lane 0 at the west. In each slice the two line buffers stand along
the north edge and the level and code tables along the south edge. The two
macros of each pair face their pin edges across the lane's channel, so the
west one of each pair is mirrored about the y axis. The candidate tables are
also flipped about the x axis (R180 on the west, MX on the east), so that
their read-data pins, which fill the lowest 37 um of the pin edge in R0,
face the middle band. No macro is turned by 90 degrees, which keeps its M4
pins accessible.

A strip of about 12 um is kept free along the notch's west inner edge for
lane 2's output registers. The slices share what is left.

================================ ============================== ============
Quantity                         Derivation                     Value
================================ ============================== ============
Slice width                      (192.19 - 1.08 - 12) / 3       59.70 um
Channel width                    59.70 - 2 x 16.72 - halos      24.26 um
Middle band height               197.10 - 2 x 1.08 - 2 x 84     26.94 um
Candidate region                 as built by the floorplan      about 3,700 um2
Candidate and recurrence cells   synthesized, 6 sets            3,431.6 um2 for three lanes
Region density at the floorplan  floorplan stage, 6 sets         38.3%
================================ ============================== ============

Each lane's candidate region is its south channel plus its share of the
middle band, and the plan places the recurrence flops in it against the two
candidate macros. Placement holds this for every lane once the short leg's
open rows are closed to global placement, as *Floorplan*, section
"Placement", shows with the measured shares. The middle band also carries
the input transport and the score unit. The floorplan check holds each region under 55% at the
floorplan, because the cell density of the whole L outside the macros
(about 22%) hides crowded channels. Repair and hold buffers are expected to
add 16 to 31% to the region's cells, which takes it to about 56% inside the
halos. Watch this region first when placement congests.

The fit is checked at 6, 7 and 8 sets. With the candidate and recurrence
cells scaled by the number of sets, the box shrinks to about 289.7 x 193.1
um at 7 sets and 286.7 x 191.1 um at 6 sets. The channel is then 25.3 and
24.7 um and the middle band 25.1 and 23.1 um.

Short leg and pins
~~~~~~~~~~~~~~~~~~

The short leg (102.4 x 117.0 um) holds the six short tables, the dither and
pattern logic of all lanes, the output registers of lanes 0 and 1 below the
notch, and the ring station. The notch carries placement and routing
blockages on every layer.

============================= ====================================================== ====== =========== ==========
Edge                          Ports                                                  Pins   Length      Layer
============================= ====================================================== ====== =========== ==========
West                          ``clk``, ``rst_n``, ``pix_in_*``                       53     195.1 um    M4
Notch, south inner edge       ``code_out_data[47:0]`` (lanes 0 and 1)                48     102.4 um    M5
Notch, west inner edge        ``code_out_data[71:48]`` (lane 2), ``code_out_valid``  25     78.0 um     M4
South, under the short leg    ``ring_*``, ``scan_*``                                 136    102.4 um    M5
============================= ====================================================== ====== =========== ==========

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, clocks on M4 to M7. The power grid has M1 rails,
M5 and M6 straps, a macro grid that reaches the SRAMs' M4 pins, and M7 to M9
straps, with M8 and M9 for power alone. The block's supply pins are on M9. The
grid is built before the pins, and each pin steps off any supply shape of its
layer, because an M5 pin at the notch's south edge reaches into the core.

Global routing uses a capacity adjustment of 25% on every layer and stops on
any overflow. Repair after global routing keeps a margin of 20% on slew and
load, because the scan enable tree met the slew limit on the router's
estimate and missed it after extraction. Detailed routing runs to 64 passes.

A repair stage then works on the routed layout. It extracts the layout in a
session of its own, because extraction drops the router's patches from the
wires in memory. It reads the parasitics into both corners and moves each
register on a port path that arrives more than 38 ps after the mean clock
arrival at SS to another leaf of the same clock gate within 40 um, where it
would arrive at least 4 ps earlier at SS and no later at FF. The arrival on
the other leaf is that leaf's mean plus 0.17 ps for every um that the
register lies further from the leaf's driver than the leaf's own registers
do, the clock wire's cost measured in run 17. It then repairs slew, load and
setup with margins of 10% and 10%, and hold with a margin of 12 ps, because
the full route that follows moved hold by up to 14 ps in run 14. It
legalizes with every unchanged cell locked, so that only new and resized
cells move. The changed
nets get new guides from an incremental global route. Every signal wire is
then removed and the layout is routed again from the guides, because a route
of the changed nets alone, next to the wires that stay, left shorts that the
router could not remove (run 14). A pin without an access point makes the
stage route its net globally again and retry. Filler cells of the three Vt flavors fill
every gap, because each row piece takes the implant of its cells. The GDS is
streamed by KLayout with the platform's technology file, and the SRAMs stay
empty cells because the platform has no layout for them.

Clock tree
~~~~~~~~~~

The tree builder makes one tree for the ungated registers of ``clk`` (the
input stage, the core side of the table ports and the reset synchronizer),
one below each lane clock gate, and one for ``ring_clk``. Its buffers are
``BUFx4``, ``BUFx8`` and ``BUFx12f`` in LVT, and clock wires are estimated on
M5 (about 19 ohm/um) rather than at the platform's default of 51 ohm/um.
The tree builder balances the ungated tree against the lane trees, and the
stage inserts delay buffers at the head of the ungated tree only if its mean
arrival falls more than 15 ps behind the lanes'.

Each macro needs 50 ps of hold at its M4 inputs at every corner. The SRAM
clock pins are taken off before the tree is built, because the tree builder
would otherwise give them a macro tree of their own. Afterwards each SRAM gets
one ``BUFx4`` at its clock pin, driven from the net below its lane tree's
root buffer. The macro is then clocked up to about 75 ps ahead of its lane
registers, so write data and addresses meet the SRAM hold time with few
buffers and the read data gains the same setup. Joined to the nearest leaf of
the lane tree instead, a macro at the edge of the lane was clocked up to
180 ps after the lane registers. The plan allows about 4,200 hold buffers,
two for each SRAM input.

Leaves whose sinks spread further than 40 um from their driver give the far
sinks a ``BUFx4`` of their own. Registers on port paths whose arrival lies
more than 20 ps from the mean then move to the leaf of their own tree that
arrives nearest the mean, within 60 um. The moves come after the leaf
splits, so that no split delays a moved register again.

Each scan chain is then ordered by clock arrival. It keeps its flops, its
first net and its last flop, and runs through its leaves from the latest
arrival to the earliest, nearest neighbour first inside a leaf. Every hop
between leaves then goes to an equal or earlier clock and needs no hold
buffer. A hop inside a leaf can still need one where the capturing flop lies
further down the leaf's wire, and run 14 kept 2,972 such buffers of its
4,337 (run 19: 4,369 in all, run 24: 2,941 of 4,340). Shift setup has the 10 ns period of ``shift``.

After the tree the constraints are read again, so that the port budgets
count from the mean arrival at the registers, and setup and hold are repaired
at SS and FF with a hold margin of 15 ps. The margin is the measured error of
the router's estimate at FF. On the 200 worst hold endpoints of run 10,
extraction was 4.7 ps worse than the estimate on average and 15.1 ps worse at
the tenth percentile. The repair on the routed layout covers the rest with
12 ps.

Budgets
-------

Timing
~~~~~~

Setup is timed at SS, 0.63 V, 100 C with 25 ps of uncertainty on ``clk``
and 200 ps on ``ring_clk``. Hold is timed at SS and at FF, with 10 ps.
Sign-off derates cells and nets by 5% and the SRAMs by 10%, because their
view is typical only, so every figure that includes an SRAM is an estimate.

====================================== ====================================== ===============
Path                                   Derivation                             Budget
====================================== ====================================== ===============
Core period less setup uncertainty     841.7 - 25                             817 ps
SRAM read                              218 ps in Liberty + 10%                240 ps
Logic and wire after an SRAM read      817 - 240, less setup and 5% derate    about 520 ps
Pixel input to the first flop          841.7 - 330 - 25, less setup           about 480 ps
Output register to pin                 841.7 - 380 - 25, less clock-to-Q      about 375 ps
Recurrence loop (estimate)             see below                              about 580 ps
Recurrence setup slack in the base     kept for the ECO                       at least 150 ps
Ring and scan ports                    10 ns - 5 ns - 0.2 ns                  4.8 ns
Crossings and asynchronous inputs      ``set_max_delay``                      841.7 ps at most
====================================== ====================================== ===============

The first restructuring of the loop (a 3-bit state, an 8-to-1 mux of ``e``,
one 12-bit compare, a 2-to-1 mux and the valid enable) was estimated at about
580 ps at SS, and missed by 94 ps once placed. The second restructuring
leaves the loop a select of one stay bit and a 2-to-1 mux, which has at least
349.8 ps of slack after placement (run 6 in ``runs/``). The base must keep at
least 150 ps of setup slack on that loop for the ECO. Two stages were split
to fit the period. The mask is finished in S4 so that S5 holds only the
minimum (magnitude, classes, lookup and minimum in series would take about
935 ps), and the dither product and the compare take S9 and S10 (about 845 ps
together with derate).

Cells
~~~~~

=============================== ============ ==================
Part                            Per lane     All
=============================== ============ ==================
Gradient unit                   1,800        5,400
Score unit                      400          1,200
Candidate unit                  6,500        19,500
Minimum and recurrence          1,300        3,900
Dither unit                     900          2,700
Pattern and output              200          600
Table port and registers        900          2,700
Common logic                                 1,500
Synthesized                     12,000       about 37,500
Hold buffers at the SRAMs                    about 4,200
Clock tree and setup repair                  about 5,000 to 8,000
Placed                                       about 47,000 to 50,000
=============================== ============ ==================

About 7,500 of the cells are scan flops. If the first synthesis lands far
from 48,000 placed cells, ``NUM_SETS`` is set to the value that comes
nearest, and the planned size is corrected if 8 sets still fall short. SLVT
is at most 25% of the cells. Flops and the clock tree are LVT.

The first synthesis at six sets, the fewest that the requirements allow,
gave 51,247 cells, against about 37,500 in the table above, and the placed
design holds more buffers than planned. The estimate of about 48,000 placed
cells cannot be reached without dropping function, so the planned size is
corrected to the measured figures of runs 14, 19, 24 and 29 (58,162 placed cells in run
29, 58,013 in run 24, 57,911 in run 19):

=============================== ================== ======================
Part                            First estimate     Corrected plan
=============================== ================== ======================
Synthesized                     about 37,500       51,247
Buffers of placement repair     in the clock tree  about 1,100
Clock tree                      about 5,000 to     about 1,000
                                8,000 with repair
Hold buffers                    about 4,200        about 4,300 to 4,500
Buffers of routing repair                          about 900
Placed                          about 48,000       about 58,000 (58,162)
=============================== ================== ======================

Sign-off counts 48,735 cells without buffers and ties in the layouts of runs 14 and 19,
close to the first estimate. The buffers make up the difference.

Static IR drop
~~~~~~~~~~~~~~

The limit is 2% of the supply per rail. Sign-off computes the drop at the
typical corner (0.7 V), so each of VDD and VSS may drop 14 mV. The power is
that of the workload run on the final netlist at 1,188 MHz, with extracted
parasitics.

The drop is measured from feed points that stand for the chip grid's bumps,
not from every M9 strap. Each rail has a bump on every second M9 strap of its
own, 43.2 um apart along the strap, and the two rails are staggered. A bump
stands for a 16 um pad, so it feeds its strap at three points 6 um apart.
``scripts/power_sources.tcl`` writes the list from the power grid's database
into the sign-off configuration (88 points on VDD, 66 on VSS). Run 10
measured 1.84% (12.86 mV) at 59.85 mW.

Every SRAM counts 2.5 mW in a cycle in which its chip enable is asserted and
0.3 mW in any other cycle. In the workload an active lane reads its level,
code, dither and pattern tables on every pixel, and each line buffer is
accessed about 2 cycles in 16 (240 reads and 240 writes per buffer on a
3,840-pixel line, plus one of each at its end).

================================== ====== ============== ============
SRAM                               Count  Mean power     Total
================================== ====== ============== ============
Level and code tables              6      2.5 mW         15.0 mW
Dither and pattern tables          6      2.5 mW         15.0 mW
Line buffers (12.6% accessed)      6      0.58 mW        3.5 mW
All SRAMs, by the rule             18                    33.5 mW
All SRAMs, as sign-off counts      18     2.5 mW         45.0 mW
================================== ====== ============== ============

The sign-off configuration can add only one power figure for each macro
type, to every instance of it, so every SRAM is given 2.5 mW there. That is
11.5 mW above the rule, all of it in the line buffers, and keeps the check on
the safe side. The SRAMs alone then draw 64 mA per rail at 0.7 V. In run 10
sign-off counted 53.35 mW in the SRAMs and 6.5 mW in the standard cells.

Verification
------------

The specification and the reference model come first. The top-level
testbench is written from *Interface* alone, independently of the RTL. It
checks every output cycle against the model and reports its progress as it
runs. Each run below is started as ``+test=NAME``.

============== =================================================================== ================
Run            What it does                                                        Covers
============== =================================================================== ================
workload       sustained full-rate stream, prints ``FIGURE peak_mpixels_per_s``    throughput,
               and gives the activity for power                                    power
tables         loads and reads back every table and register of every lane         
ring_errors    sub-words out of order and interleaved, bad addresses, busy         R6
               answers, frames for other stations and responses passing
edges          line and field edges with no blanking, rows of 64/32/64 and         R4, R12
               4,096/16/4,096 pixels, gaps of every length
ramp           a ramp that changes bin every few pixels, line starts where         R1, R2
               staying and switching differ
enable         enable set and cleared mid-field, table and enable writes racing    R7, R13
               a start of field
core_reset     ``rst_n`` held 40 ns in mid-traffic, with every gate closed, in     R3, R5,
               each ring cycle of a table transfer, and a pixel at the first       S1, S2, S3
               allowed edge after release
ring_reset     ``ring_rst_n`` held 40 ns in mid-traffic, in each cycle of a        R11
               transfer, and a frame in the first cycle after release
both_resets    both resets together at 40 ns, from a random start state and
               in each cycle of a table transfer
random         random traffic, settings and ring requests, several seeds
============== =================================================================== ================

The project's own scripts cover what sign-off does not measure.

====================================================== ===========================================================
Command                                                Checks
====================================================== ===========================================================
``make proof``                                         SBY proofs that the restructured recurrence equals the direct form
                                                       and that gradient mutant 97 changes no valid magnitude
``make check-floorplan``                               utilization over the L, region density and share, keep-outs, pin sides,
                                                       macro orientation, chains and routing layers
``make place``                                         the flow through global placement, failing on an unconstrained
                                                       endpoint, an unmatched constraint, an illegal macro or an
                                                       unconnected supply
``make early``                                         ``signoff run signoff/crm.toml --early``, constraints and taps
                                                       on the placed database
``make ci``                                            what CI runs: ``signoff run --only lock,design,bench,mutants,coverage``,
                                                       the placement flow, the early sign-off and the floorplan check
``make check-scan-shift``                              shifts a pattern through all eight chains of the final netlist
                                                       in Icarus, with the chain lengths and inversions of the stitch
``make check-four-state``                              Icarus run of the RTL from an all-X start, failing on any unknown
                                                       control output after the resets
``make check-bench-figures``                           latency and throughput of the bench's workload run against one
                                                       line plus 24 cycles and 1,188 Mpixel/s
``make check-vt``                                      SLVT share of the logic cells of the final layout, at most 25%
``make check-utilization``                             utilization over the L, no cell in the notch, 52% for the
                                                       synthesized logic and macros
``make clock-report``                                  clock latency, skew at the port registers and hold buffers,
                                                       measured over every register and SRAM clock pin
``make views``                                         the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC
                                                       per mode)
====================================================== ===========================================================

Each own check has a ``-fault`` target (``make check-scan-shift-fault`` and so
on) that runs it on a broken input and passes only when the check fails
there. The SDC sets no slew limit on the clock paths, so the flow has no own
clock slew check. The design is signed off when ``make signoff`` rebuilds both
revisions from a clean checkout and ``signoff run signoff/crm.toml`` and
``signoff run signoff/crm_eco.toml`` both end in SIGNOFF PASS, with the
project's scripts passing too. The runs are recorded in ``runs/``.

Mutants
~~~~~~~

Sign-off inserts mutants into the RTL one at a time and counts those that make
a run fail. The bench catches 26 of the 30 mutants drawn over all modules and
18 of the 20 drawn in control logic. The six that survive change nothing that
you can see at the ports while the inputs keep to *Interface*, so no test can
catch them. The table names each one by its number in ``mutants/mutants.csv``
of the sign-off output.

====== ======================================== =====================================================================
Mutant Change                                   Why no run can catch it
====== ======================================== =====================================================================
10     In lane 0, ``take | lane_busy |          The lane clock then never stops. The gate is closed only when the
       port_active`` in the gate enable is      lane takes no pixel, has no valid pixel in S1 to S13 and no pending
       stuck at 1.                              line-buffer write, serves no table access and is not in reset. At
                                                such an edge no stage holds a valid pixel and the output register
                                                already holds 0. Every register that carries state from one pixel to
                                                the next loads only with a valid bit, a table access or reset, and
                                                every SRAM chip enable is low. SRAM read data are used only in the
                                                cycle after the read. An extra lane-clock edge therefore changes no
                                                output. The bench may not look inside the design, and the gate has
                                                no port.
15     In lane 1, ``scan_en`` is inverted at    In ``func`` the lane clock never stops, as with mutant 10. In
       the gate's test enable.                  ``shift`` an idle lane 1 keeps its gate closed, but the RTL has no
                                                scan chains and *Interface* holds ``scan_en`` at 0 in functional
                                                operation. The scan shift check sees it on the netlist. With the
                                                test enable of lane 1's gate tied low in a copy of the final
                                                netlist, as the mutant gives in ``shift``, chains 2 and 3 fail and
                                                the other six pass.
20     In the input stage, the case match of a  A pixel with both marks then leaves ``next_len1`` unchanged instead
       pixel with neither ``pix_in_sof`` nor    of setting it to 1. Such a pixel is a line of one pixel, which
       ``pix_in_eol`` is stuck at 1 in the      *Interface* does not allow. Only the field that holds it can
       logic of ``next_len1``.                  differ, because every row length that a later field reads is set by
                                                a line end of that field.
32     In lane 0's table port, the ``READY``    Every way into ``READY`` (from ``WAIT_LOW`` after a reset, or from
       label in the logic of ``acknowledge``    ``ANSWERED`` with the request low) leaves ``acknowledge`` low, so
       becomes ``WAIT_LOW``, so ``READY``       clearing it again changes nothing.
       clears ``acknowledge`` while the
       request is low.
98     In lane 2's gradient unit, ``row_word``  An active lane takes every pixel that the input stage takes, so in a
       loads at every lane-clock edge instead   cycle without a valid S1 pixel S1 still holds the lane's last pixel
       of only with a valid S1 pixel.           and the load writes the same byte again. In a lane that is not
                                                active the row word is not used before the next field, which writes
                                                every byte of a word up to the row's end before the word is stored.
                                                Bytes past the end of a row are stored but never read, because the
                                                window replaces a row above beyond its length.
105    In the input stage, the ``!reset`` term  Pixels offered in core reset then load the input registers that have
       of ``taken`` is stuck at 1.              no reset (marks, intensity, motion, position and row lengths). Their
                                                valid bit, the stream counters and the field number still reset, and
                                                the next taken pixel reloads them all, so they differ only while
                                                their valid bit is 0. No unit uses them then, as section Resets
                                                says of the datapath flops without reset.
====== ======================================== =====================================================================

These reasons come from reading the RTL. Each mutant was also applied by hand
to a copy of the RTL and checked as follows. None of these checks is kept in
the repository.

- The twelve runs pass with each mutant in place.
- Each mutant was simulated beside the unchanged RTL, with every output
  compared in every cycle. Over the twelve runs, and over three more runs with
  long gaps inside lines, lanes stopped and restarted around table accesses,
  and core resets with pixels offered throughout, no output differs. In a run
  that sends a line of one pixel, mutant 20 differs and the others do not.
- For mutants 20, 32 and 105, an SBY proof (``abc pdr``) of the input stage or
  the table port against its mutant, both copies starting from zeros, shows
  equal outputs. For mutant 20 the proof assumes no pixel with both marks, and
  it fails without that assumption. For mutant 105 the data outputs are
  compared only while the valid output is high, and the proof fails if they
  are compared in every cycle. A second proof shows that ``acknowledge`` is
  low in ``READY`` from any start once a reset has been seen.

The arguments for mutants 10, 15 and 98 therefore rest on reasoning and
simulation, not on a proof.

The ECO revision's sign-off draws its own mutants on the patched RTL. In run
21 the bench caught 27 of 30 over all modules and 17 of 20 in control logic.
Survivors 10, 15, 22, 100 and 107 of that draw are the changes of mutants 10,
15, 20, 98 and 105 above. Survivor 97, the value after the row loop in lane
1's gradient unit stuck at 1 in the logic of ``window_s3``, is new in that
draw. It makes the load ``window_s3[0][0] <= column_s2[0]`` happen at every
edge instead of only on a valid S2 pixel at column 0. On a valid S2 pixel the
valid branch of the same block assigns ``window_s3[0][0]`` later and wins, so
the mutant changes the register only in cycles without a valid pixel at S2.
The proof ``proof/crm_gradient_window.sby``, which ``make proof`` runs, shows
``magnitude_s4`` equal for every valid pixel at S4 and the line-buffer ports
equal in every cycle, so the line buffers also hold the same words
(*Proofs*, section "Gradient window mutant").

Downstream, ``magnitude_s4`` is read only by the score unit, whose
``mask_s5`` is read only by the set choice. ``mask_s5`` loads at every edge,
as do the set-choice registers up to S7 other than the ECO revision's
``lowest_s7``. The valid bits move one stage per edge, so at S7 these
registers hold the values of the pixel that was at S4 three cycles earlier.
The registers that keep a value from one pixel to the next are ``state`` and,
in the ECO revision, ``h`` and ``lowest_s7``. ``state`` and ``h`` load only
on a valid S7 pixel or reset, and ``lowest_s7`` only on a valid S6 pixel. In
the base revision ``lowest_s7`` loads at every edge, and the state reads it
only on a valid pixel. Every value these registers load therefore comes from
the magnitude of a valid pixel, and the mutant changes no output.
This downstream part rests on reading the RTL, not on a proof.

Restructuring of the recurrence
-------------------------------

Direct form
~~~~~~~~~~~

The recurrence is defined in *Interface*, section "Set choice". With state
``s``, penalty ``P``, costs ``c_j`` and permitted mask ``p``, each permitted
set scores ``c_j + P`` if ``j != s`` and ``c_j`` otherwise. The lowest score
wins, ties go to ``s`` and then to the lowest index. In this form the loop
runs through an adder per set and an eight-way minimum with its tie rules.
The direct form is kept in ``proof/`` as the reference.

Restructured form
~~~~~~~~~~~~~~~~~

``crm_set_choice`` computes everything that does not depend on the state
``s`` ahead of S7, and leaves the loop only a select by the state.

===== ======================================================= ===============================================
Stage Work                                                    Registers loaded at the end
===== ======================================================= ===============================================
S5    every pair of keys compared at once, minimum ``m`` and  ``minimum_s6``, ``lowest_s6``, ``cost_s6``,
      its lowest index ``kmin``                               ``mask_s6``
S6    limit ``m + P``, stay bit of every set, first-pixel     ``stay_s7``, ``lowest_s7``, ``first_choice_s7``
      choice
S7    next state, ``s`` if ``stay_s7[s]``, else ``kmin``      ``state``
===== ======================================================= ===============================================

In S5 a permitted set has its cost as key, and a set that is not permitted
gets ``13'h1fff``, which is above every cost. A set wins (``winner_s5``) when
its key is below the key of every lower index and not above the key of every
higher index, so ties go to the lower index. All comparisons run in parallel,
and the stage is one comparison and one AND deep.

S6 decides for every set ``j`` whether it may stay:
``stay_j = p_j and c_j <= m + P``. A permitted set has ``c_j >= m``, so this
is the same as ``e_j = c_j - m <= P``. For the first pixel after activation
the state is taken as 0, and S6 also forms its choice, 0 if ``stay_0`` and
``kmin`` otherwise. ``stay_s7`` is 8 bits wide and zero above ``NUM_SETS``.

On a valid pixel S7 loads ``first_choice_s7`` for a first pixel, and
otherwise ``s`` if ``stay_s7[s]`` and ``lowest_s7`` if not. On a bubble the
state holds, and reset clears it. The loop runs from the 3-bit state register
through an 8-to-1 multiplexer of single bits and a 2-to-1 multiplexer back to
the state, followed by the first-pixel select and the valid enable. It holds
no arithmetic. The state register is ``state`` in ``u_set_choice``, which
the ECO script finds by that name.

The decisions were moved into S6 because placed timing at the slow corner
showed the earlier form short on two paths. Its loop (state, 8-to-1
multiplexer of the 12-bit excess, 12-bit compare, next state) missed by
94 ps, and the three-step S5 minimum tree by 81 ps.

``m + P`` is at most 6,142 and needs 13 bits, as does every key. ``m``
always exists because set 0 is always permitted.

Why the two forms agree
~~~~~~~~~~~~~~~~~~~~~~~

Take any valid pixel and let ``s`` be the state.

If ``p_s`` and ``c_s <= m + P``, then ``s`` scores ``c_s``. Every other
permitted ``j`` scores ``c_j + P >= m + P >= c_s``. So ``s`` has the lowest
score, possibly tied, and wins because ties go to ``s``.

Otherwise either ``s`` is not permitted, and every permitted set scores
``c_j + P``, or ``s`` scores ``c_s > m + P``. In both cases ``kmin`` differs
from ``s`` and scores ``m + P``, which no other set beats. Among the sets
that tie at ``m + P`` the lowest index wins, and that is ``kmin`` by
definition.

The argument holds for any penalty that is not negative, so it also covers
the ECO's doubled penalty.

Proof
~~~~~

``make proof`` builds a miter of the direct form and ``crm_set_choice``
(S5 to S7), fed the same free costs, masks and valid and first bits on every
cycle, so gaps and first pixels are covered. The penalty is an arbitrary
constant, because the lane changes it only while idle. The miter asserts
that the chosen set is equal in every cycle from reset, and SBY proves this
for all cycles at 6, 7 and 8 sets. The proof is split into four groups of
facts, each at the three set counts, and all twelve tasks pass in about
130 s with four jobs. The groups and results are described in *Set-choice
proofs*, section "Restructuring 2: stay decisions ahead of the loop".

================= ========================================================== ===============================
Entry             Form                                                       Proof
================= ========================================================== ===============================
Base              ``stay_s7[s]`` selects ``s`` or ``kmin``                   ``make proof``, twelve tasks pass
ECO               ``h`` selects ``stay2_s7`` or ``stay_s7[s]``               ``make eco-proof``, fifteen pass
================= ========================================================== ===============================

ECO revision
~~~~~~~~~~~~

After netlist freeze the switching penalty doubles when the previous pixel
itself changed set. One history flop per lane holds ``h``, which is set when
the last valid pixel changed the state. It updates on valid pixels only and is
cleared with the state. For a first pixel the state is taken as 0 and ``h`` as
0, so ``first_choice_s7`` does not change. Both revisions are delivered,
because the fix is not yet approved.

The ECO builds on the fact that ``h`` can only be set right after a move, and
a move always goes to the lowest-cost set of the moving pixel. A pixel that is
not kept loses to ``kmin`` under any penalty that is not negative (see *Why
the two forms agree*), and ``kmin`` differs from ``s``, because either ``s`` is
not permitted or ``c_s > m + 2P >= m``. A first choice other than 0 is
``kmin`` too. Only that one set, ``q``, can need the doubled penalty, and it
is known a cycle ahead. While a pixel is in S6 the previous valid pixel is
either in S7 or has already left it. The ECO therefore loads ``lowest_s7``
only with a valid pixel, so that it holds ``q`` in both cases, and the state
reads ``lowest_s7`` only on a valid pixel, so no output changes.

===== ============================================================== ====================
Stage Added work                                                     New flop per lane
===== ============================================================== ====================
S6    ``q`` is ``lowest_s7``, which now loads only while             ``stay2_s7``
      ``valid_s6`` is set. A 6-to-1 multiplexer selects ``c_q``
      and ``p_q``, and ``stay2 = p_q and c_q <= m + 2P``
S7    ``keep = h ? stay2_s7 : stay_s7[s]``. On a valid pixel ``h``      ``h``
      loads ``first_choice_s7 != 0`` for a first pixel and ``!keep``
      otherwise
===== ============================================================== ====================

The loop gains one 2-to-1 multiplexer of a single bit. The compare adds
``m``, ``2P`` and the complement of ``c_q`` in a carry-save row and keeps only
the carry out of the sum plus 1. It takes ``m`` and ``P`` straight from their
registers instead of adding ``P`` to ``limit_s6``, because the stay paths
through that adder have only 14.7 ps (lane 2) to 118.6 ps (lane 0) of setup
slack at SS on run 10's final database. ``m + 2P`` is at most 8,189 and fits
13 bits. The flops are ``h`` and ``stay2_s7`` in ``u_set_choice``, which the
ECO script finds by those names.

The reference model keeps ``h`` in bit 3 of the state that the bench carries
for each lane, so every place that clears the state clears ``h`` too. The
bench's ramp run ends with the ECO's directed cases, which you can also run
alone as ``+test=history``. They cover a change of set followed by a margin of
``P + 16``, ``1.5P``, exactly ``2P`` and ``2P + 16``, two changes in a row,
``h`` across 1, 2 and 6 bubbles, a set that is not permitted, the first pixels
after the lanes are enabled again, ``ring_rst_n``, ``rst_n`` and both resets
after a change of set, a slow pan whose soft edge alternates between two sets,
and 144 pixels over all cases in random order. Against the base RTL the
history run fails, and so do 8 of the 12 sign-off runs.

Cells
^^^^^

At 6 sets the patch places the select, the compare and the next value of
``h`` as LVT cells of the kit, with instance names in ``u_set_choice`` that
survive synthesis. ABC maps the same logic written as plain
RTL to about three times as many cells (see *Size*). None of the cells is on
the flow's dont-use list. At 7 and 8 sets the select and the compare are
plain RTL, so that the proof still runs at those sizes.

================================ ============================================== =================================== =====
Group                            Instances in ``u_set_choice``                  Cells                               Count
================================ ============================================== =================================== =====
Hold of ``lowest_s7``            ``g_cells.g_hold[0:2].u_mux``                  3 AOI22x1                           3
Select lines from ``q``          ``g_cells.u_set_zero``, ``u_even``,            INVx3, INVx2, 2 INVx4, AND2x4       5
                                 ``u_set_one``, ``u_set_two``, ``u_below_two``
Select, for each of the 13 bits  ``g_cells.g_select[0:12].u_even``, ``u_odd``,  2 AO222x2, AOI22x1                  39
                                 ``u_merge``
Carry-save row                   ``g_cells.u_row_start``,                       NAND2x1, 11 FAx1                    12
                                 ``g_cells.g_row[1:11].u_full_adder``
Chain, bits 1 to 6               ``g_cells.u_chain_start``,                     AND2x2, 5 MAJx2                     6
                                 ``g_cells.g_chain[2:6].u_majority``
Chain, bits 7 to 11, twice       ``g_cells.u_zero_start``, ``u_one_start``,     AND2x2, OR2x2, 8 MAJx2              10
                                 ``g_cells.g_upper[8:11].u_majority_zero``,
                                 ``u_majority_one``
Carry out and mask bit           ``g_cells.u_chain_select``, ``g_cells.u_stay`` AO21x1, OA21x2                      2
Next value of ``h``              ``u_first_choice_zero``, ``u_kept``,           AND3x1, 2 AO22x1, NOR2x1            4
                                 ``u_hold``, ``u_clear``
Total                                                                                                               81
================================ ============================================== =================================== =====

The select relies on ``lowest_s7`` never holding 6 or 7 once a valid pixel
has loaded it, and ``h`` is clear until then. Bit 1 of ``q`` alone then marks
sets 2 and 3, and bit 2 marks sets 4 and 5. One AO222 takes the even sets and
one the odd sets with the same three selects, and an AOI22 picks between them
by bit 0. Each select line drives 13 or 26 inputs and gets a strong gate of
its own. Taking the even line straight from the QN output of ``lowest_s7[0]``
would save one cell a lane but lengthens the path by 30 ps before wiring.

ASAP7's flops have only a QN output, so the true value of a register costs an
inverter unless the base already has one. The cells therefore take the
inverted costs, mask bits, ``m``, ``P`` and ``first_choice_s7``, which the RTL
writes as ``~cost_s6`` and so on and synthesis connects to QN. The AO222 cells
pass inverted bits, and the AOI22 gives ``c_q`` and ``p_q``. FAx1 drives both
of its outputs inverted (CON and SN). With ``~m``, ``~2P`` and ``c_q`` at its
inputs it gives the true sum and carry of ``m``, ``2P`` and ``~c_q``. The 1 of
the subtraction enters at bit 0, where ``2P`` is 0, so the row's carry out of
bit 0 is ``m[0] | ~c_q[0]`` (one NAND2 of ``~m[0]`` and ``c_q[0]``) and no
carry leaves bit 0 of the chain. The cells still need the true values of
``valid_s7``, ``state``, ``lowest_s7``, the core reset and ``first_s7``. In the
base's final netlist all of them but ``first_s7`` already have an inverter.

One chain of 11 majority gates makes the S6 path 710.3 ps long. Bits 7 to 11
therefore ripple twice, once for each carry into bit 7, and the carry out of
bit 6 picks one of them with an AO21. This works because the chain for a
carry of 0 never has a higher carry out than the chain for a carry of 1. It
costs 6 cells a lane and shortens the path to 570.0 ps. Both figures are for
the module mapped alone, timed by OpenSTA at SS with the functional clock,
uncertainty and late derate, an ideal clock and no wires, and include the
setup time. The period leaves 816.7 ps. The worst path starts at
``valid_s7`` and runs through the decode AO22 that drives 26 select inputs,
the select, one full adder, six chain cells, the AO21 and the OA21.

Size
^^^^

``make eco-size`` maps ``crm_set_choice`` at 6 sets alone, with and without
the patch, as the flow does (Yosys with the Kogge-Stone adder map, then
``dfflibmap`` and ABC's area script on the SS libraries with the flow's
dont-use list). Its inputs come from flops, as in a lane. A whole-module
difference is not what the ECO adds, because ABC maps the base's logic
differently once the new logic is in the module. The script therefore also
cuts the ECO logic, with the hold of ``lowest_s7``, out at the registers and
nets that the base already has and maps it apart, as it will be added to the
frozen netlist. An inverter that the cut leaves on a register input of the
ECO logic is not counted, because the flop's QN output gives that value (112
a lane).

========================================================== ===================
Mapping                                                    Cells
========================================================== ===================
Base ``crm_set_choice``                                    1,566
Patched ``crm_set_choice``                                 1,684 (118 more)
ECO logic apart: 81 kit cells, 2 from ABC, 2 flops         85 a lane
Whole design, base synthesis                               51,247
Whole design, ``make eco-synth``                           51,824 (577 more)
========================================================== ===================

The synthesis of the whole patched design keeps the 243 kit cells with their
names and has 6 more flops, and ABC maps the base's logic to 328 more cells
elsewhere. The physical ECO takes only the fan-in cones of the changed
registers (``state``, ``lowest_s7``, ``h`` and ``stay2_s7``) from that
netlist, and reuses every gate of the base that computes the same function of
the same nets.

The same logic written as plain RTL was mapped apart in four forms, which
``eco/size`` keeps as patches on the kit-cell form:

================================================================ ==============
ECO logic                                                        Cells a lane
================================================================ ==============
Kit cells (chosen)                                               85
AND-OR select, carry-save compare with ``m + 2P``                208
AND-OR select, ``c_q <= limit_s6 + P`` as written                264
AND-OR select, carry-save compare with ``limit_s6 + P``          229
Indexed part-select, carry-save compare with ``m + 2P``          260
================================================================ ==============

Among the plain forms, the carry-save compare with ``m + 2P`` maps smallest,
and none of them comes near the kit cells.

The ECO stage copies more than the module mapped apart, because ABC maps the
next value of ``state`` differently once ``keep`` depends on ``h``, and the
copy reuses only the base's gates that compute the same function of the same
nets. On run 19's layout (``make eco-trial``) the edit added 99 or 100 cells a
lane and swept 19 or 20 of the base's gates:

================================================ ========== ============
Changed instances                                Per lane   Three lanes
================================================ ========== ============
Kit cells and the two new flops                  83         249
Gates copied from the netlist, most of them for  15 or 16   46
the next value of ``state``
Buffers beside registers with far new inputs     0 to 2     3
Clock hook-up to existing leaves                 0          0
Scan hook-up into existing chains                0          0
Total added by the edit                                     298
Left for flavor swaps of the base's cells                   2
Limit                                                       300
================================================ ========== ============

The kit-cell form fits the limit with 2 instances to spare. On run 24's layout the edit
added 295 (96 or 97 cells a lane and no far-input buffer) and left 5 (runs 25 and 26), and
on run 29's layout it added 295 as well, and the mend's slew swap of one base cell took the
count to 296 (run 31). A flavor swap
of a new flop, which the mend can make for hold, counts as nothing either. Legalization
moves only new cells, so it adds nothing to the count, and a change of a new
cell's Vt or size costs nothing either. A register that drives a new input
more than 50 um away gets a buffer beside it, so that the new wire does not
load the register's own paths (lane 2's valid register lies 110 um from the
lane's state flops). A cheaper form that
doubles ``P`` at the input of the S6 limit adder, for every set, would need
only about 12 two-input selects a lane. Its select, however, is the next value
of ``h``, which depends on the S7 decision of the previous pixel. In run 10
that decision is ready about 420 ps after the clock edge in lane 0, and the
limit adder and compares behind it take about 490 ps, more than the 817 ps
that the period leaves together.

The requirements estimate the change at one history flop per lane and about
40 to 90 gates in all, and the plan at about 60 gates: the flop, a 3-bit
inequality and a 12-bit 2-to-1 multiplexer per lane. That estimate assumes
that the loop still compares ``e_s`` with the penalty. The base's
restructuring moved every compare a stage ahead of the loop, which now only
selects one of the precomputed stay bits (see *Restructured form*). The
doubled penalty therefore needs a compare of its own ahead of the loop, on
the one set ``q`` that can need it. That set is chosen a cycle ahead, so each
lane selects ``c_q`` and ``p_q`` from its six sets (44 cells with the select
lines), compares them with ``m + 2P`` (30 cells) and registers the result in a
second flop, ``stay2_s7``. With the hold of ``lowest_s7`` and the next value
of ``h`` this is 81 kit cells and 2 flops a lane, and the gates copied for the
next value of ``state`` bring the edit to 96 or 97 cells a lane, 295 in all.
That is about three times the upper end of the estimate, within the limit of
300. The cheaper form that doubles ``P`` for every set at the limit adder
would come close to the estimate but misses the period, as shown above.

The first layouts of the ECO (runs 15 and 16) selected ``q`` between
``lowest_s7`` and the state by ``valid_s7``. Routed and extracted, the compare
into ``stay2_s7`` missed setup at SS by 237.8 and 269.2 ps, because the select
waited about 420 ps for the lane's shared valid register and a reused
inverter before its AO22 drove 26 inputs. Holding ``lowest_s7`` removes that
select, and run 18 routed the ECO on run 17's layout with its own flops at
+2.9 ps after six copied gates went to SLVT (*Runs*, run 18).

The frozen design's RTL and scripts stay as they are. The ECO is a script on
the frozen database, with its RTL and test changes as a patch in ``eco/``.
Its flops join existing clock leaves and scan chains, and at most 300
instances may be added, moved or resized. It has its own sign-off
configuration, ``signoff/crm_eco.toml``, with the same limits, a
``[frozen]`` table and its own targets.

Physical ECO
^^^^^^^^^^^^

``make eco-layout`` runs ``eco/eco.tcl`` on the base's final database and the
patched netlist. The stage takes out the fill and copies the fan-in cones of
the new and changed registers from the netlist, reusing every gate of the
base with the same function of the same nets, and sweeps the gates that then
drive nothing. The two new flops of each lane take the state flops' scan
master and join the leaf of the state flop nearest the state flops' centre.
Both go into the scan chain right after that state flop, ``h`` first. The
scan hop from ``h`` to ``stay2_s7`` has no gate, so the two flops must share
a leaf. A later leaf for ``stay2_s7``, which ends the compare, would give its
setup path more time but breaks hold on that hop.

The new cells are pulled ten times toward the cells on their nets. The cells
of the next value of ``state`` and ``h`` and the history flop then go back
to the centre of the state flops, because they close the loop. Each new input
moves to the nearest copy of its signal in the base's buffer trees, and a
register that drives a new input more than 50 um away gets a ``BUFx4`` beside
it. Legalization runs with every unchanged cell locked. Copied gates on paths
with less than 200 ps of setup slack on the placement estimate go to SLVT.

The whole layout is then routed again from its guides, the unchanged nets
from the guides of the base's global route. A late change should keep the
base's wires where it does not need new ones, and the stage has a route that
does so (``ECO_KEEP_WIRES=1``), but it is not yet the default because its
layout failed sign-off (run 26). That route drops the wires of the nets whose
pins changed, which includes the clock leaves that gain a flop, and of the
signal nets with a wire on M1 to M3 within 0.1 um of a new cell. A separate
session (``eco/eco_route.tcl``) reads the patched layout from DEF, turns every
other routed net into a special net with the same shapes and routes the
released nets alone. The new wiring replaces the released nets' entries in the
DEF, and the routed database is read from it with the base's layer resistance
and capacitance and supply connection rules, which DEF does not carry. On run
24's layout it kept 57,909 nets and routed 2,015 again with 0 router
violations (run 26), but the router does not check the corner spacing of new
wires against special nets. Sign-off found a short between a held clock leaf
and the M2 pin of a new full adder placed under it, and 333 corner spacing
markers between released and held nets. The route now runs in rounds, and
after each one ``eco/eco_check.tcl`` checks the spliced layout with every net
regular. The nets on both sides of each marker are routed again in the next
round. In run 27 the markers fell only from 339 to 195 in the second round,
because the nets routed again meet other held wires, and the run was stopped.
``make eco-arrivals`` compares the clock arrival at every register with the
base's, each on its own extraction.

A session of its own extracts the routed layout, and another times it on
that extraction alone (``eco/eco_mend.tcl``). There, copied gates on paths
with less than 50 ps of setup slack go to SLVT, and misses of the whole
design are mended by taking the slowest stage of the worst setup path one
flavor faster, or the fastest stage of the worst hold path one flavor slower,
one cell at a time, within what the change limit leaves. The driver of each
pin over the SDC's slew limit then goes one flavor faster, where that lowers
the count of slew misses and leaves setup and hold no worse. A gate of the
base that the ECO reuses can drive many more loads than it did in the base
(on run 29's layout an inverter after lane 2's ``lowest_s7[2]`` drove 26
select inputs, runs 30 and 31). A flavor swap keeps the footprint and the
pins, so it needs no new route. The stage stops with an error when the count
passes 300 or a setup, hold or slew miss remains. ``eco/eco_final.tcl`` then
fills the rows, writes the database, DEF and netlist, extracts the layout
again and reports timing, the clock tree and the set-choice loop.

``make eco-trial`` runs the stage up to routing and reports the ECO's paths
on the placement estimate, which is how changes of the patch or the stage are
judged before a full route. That estimate gave +203.3 ps into ``stay2_s7``
where run 18's extraction gave -37.9 ps before its last swaps, so only large
differences between trials mean much.

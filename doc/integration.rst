Integration notes
=================

``crm`` is a flat ASAP7 block with an L-shaped outline. It sits beside the
pixel path's motion compensator on its west side and wraps around the
bit-plane formatter's buffer, which takes the notch at its northeast corner.
The die is 295.65 x 197.10 um with a notch of 103.46 x 78.84 um from
(192.186, 118.260) to the northeast corner, fixed from the synthesized area
at RTL freeze. Two revisions
are delivered, the base and the ECO revision, with the same outline, pins,
clock tree and port timing. Use either one in the same place.

For each revision you receive GDS, LEF, Liberty, the netlist, SPEF and the
SDC, all built by the project's Makefile. The base's figures below come from
run 29 and the ECO revision's from run 31, the ECO on run 29's layout. Both
passed sign-off (``runs/``). Release 1.1's revisions (runs 24 and 25) draw
supply metal 9 nm inside the notch along its south edge, so take both
revisions from runs 29 and 31.

Clocks
------

============ ======= ================= ============ ==========================================
Clock        Edge    ``func``          ``shift``    Notes
============ ======= ================= ============ ==========================================
``clk``      west    1,188 MHz         100 MHz      pixel input, code output
``ring_clk`` south   100 MHz           100 MHz      register ring, asynchronous to ``clk``
============ ======= ================= ============ ==========================================

The two clocks have no phase relation, and you need not balance them. The
block times its ports from the mean clock arrival at its port registers. The
insertion delay of each clock is in the Liberty views. In run 29 the mean
arrival at the registers of ``clk`` was 382.6 ps at SS and 241.6 ps at FF,
and that of ``ring_clk`` 129.1 ps and 74.9 ps. The ECO keeps the clock tree's
cells and routes its wires again. In run 31 the mean arrival at the same
registers was 383.1 ps and 242.0 ps for ``clk`` and 128.8 ps and 74.7 ps for
``ring_clk``, and no register of a leaf that gained no flop moved more than
4.1 ps (``make eco-arrivals``).

============================== ============ ======================================================
Ports                          Budget       Meaning for the neighbour
============================== ============ ======================================================
``pix_in_*``                   330 ps       the motion compensator's launch and wire may take
                                            330 ps after the ``clk`` edge
``code_out_*``                 380 ps       the formatter's wire and setup must fit in 380 ps
                                            before the next ``clk`` edge
``ring_*``                     5 ns         each side of a ring hop takes half the 10 ns period
============================== ============ ======================================================

Minimum input and output delays are 0, so a neighbour's hold is checked
against an output that changes no earlier than the clock edge.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring station. Both are
active low and asynchronous, and the block synchronizes both the assertion
and the release in the domain of each. You must hold each of them low for at
least 40 ns. They may be asserted together or alone, in any order and in
mid-traffic. Table contents survive both. What each reset does at the ports
is given in *Interface*, section "Resets". Note that the first pixel is taken
no earlier than the third ``clk`` edge after ``rst_n`` rises.

While ``scan_mode`` is high both synchronizers are bypassed, and the tester
drives the resets directly.

Register ring
-------------

The block is one station of a daisy-chained register ring. Connect
``ring_in_*`` to the previous hop's output and ``ring_out_*`` to the next
hop's input. Each port has a valid/ready handshake and a register slice, so
a hop is a point-to-point connection with 5 ns on each side. Give every
station on the ring its own number through the parameter ``RING_STATION``
(4 bits, default 0). Frames for other stations and all responses pass through
unchanged and in order. Frame layout, answers and status codes are given in
*Interface*, section "Register ring".

The station serves one request at a time and holds ``ring_in_ready`` low
while it does, so frames behind a request wait until its response has been
handed to the station's output register. The station passes at most one
frame every two ``ring_clk`` cycles.
A request to a core in reset is answered with the status core in reset, and
the ring never waits for a core that is held in reset.

Pin sides
---------

============================= ====================================================== ======
Edge                          Ports                                                  Layer
============================= ====================================================== ======
West                          ``clk``, ``rst_n``, ``pix_in_*``                       M4
Notch, south inner edge       ``code_out_data[47:0]`` (lanes 0 and 1)                M5
Notch, west inner edge        ``code_out_data[71:48]`` (lane 2), ``code_out_valid``  M4
South, under the short leg    ``ring_*``, ``scan_*``                                 M5
============================= ====================================================== ======

No pins are placed on the north and east edges. The notch carries placement
and routing blockages on every layer of the block, and is free for the
formatter's buffer. No shape of the block, on any layer, lies outside the L.
The rows stop 1.08 um short of the notch's edges, as they do at the die's
edges, and the GDS draws its boundary layer (235/0) as the L.

Power
-----

The block's supply nets are VDD and VSS. Signals route on M2 to M7, and M8
and M9 carry power alone, so chip signals must not cross the block. The
supply pins are on M9.

The specification's static IR-drop limit is 2% per rail, 14 mV at the typical
corner, and it covers the drop inside the block from its M9 pins. The chip
grid's drop to those pins adds to it and must be budgeted by you at the chip
level. In the block's analysis every SRAM counts 2.5 mW while accessed and
0.3 mW while idle. Sign-off measured 59.87 mW at the sustained workload in
run 29 (59.89 mW for the ECO revision in run 31), and a static drop of at
most 1.84% per rail in both, from the bump points that
the specification describes. Run 24 measured the same total, 53.37 mW of it in
the SRAMs.

Scan
----

The block has eight scan chains, shifted at 100 MHz with ``scan_en`` and
``scan_mode`` high. The base's chains hold 1,205 flops each in lanes 0 to 2
(chains 0 to 5), 156 in the common core logic and 243 in the ring domain. The
ECO revision adds its two new flops of each lane to one of that lane's
chains, after a ``state`` flop, so chains 0, 2 and 4 hold 1,207 flops there.
The order of each revision is in its ``5_scan_chains.txt``. ``scan_in[7:0]`` and ``scan_out[7:0]`` are on the south
edge. Each chain inverts, because the ASAP7 scan flop has only a QN output.
``scan_out`` is 0 while ``scan_en`` is low, and in functional operation
``scan_en`` and ``scan_mode`` must be held at 0.

What the formatter owner receives
---------------------------------

- The pin order of ``code_out_data`` and ``code_out_valid`` along the two
  inner edges of the notch, in the table below.
- The LEF and the Liberty views of both revisions, which have identical
  pins and port budgets.
- The output protocol from *Interface*, section "Output". A pixel taken at
  edge n is sampled by the formatter at edge n+14. ``code_out_data`` is 0
  whenever ``code_out_valid`` is low, and a disabled lane puts 0 in its 24
  bits.
- The 380 ps output budget above.

The formatter's 73 ports run north along the notch's west edge on M4, then
east along its south edge on M5. ``scripts/pin_order.tcl`` generates the
table from the final layout (``make pin-order``), and ``make
check-pin-order`` fails when a layout's order differs from it. Both
revisions have the same pins, because the ECO keeps the pins and their order.

.. include:: pin_order.rst

Views
-----

``make views`` writes the base revision's views to ``build/views/``, and
``make signoff-eco`` writes the ECO revision's to ``build/eco/views/`` with
the same names.

=================== ===========================================================================
File                Contents
=================== ===========================================================================
``crm.lef``         abstract of the L-shaped block, with the pins, the supply pins on M9 and the
                    obstructions cut to the L, plus an ``OVERLAP`` polygon of the L
``crm_SS.lib``      timing model at SS, 0.63 V, 100 C, mode ``func``
``crm_TT.lib``      timing model at TT, mode ``func``
``crm_FF.lib``      timing model at FF, mode ``func``
``crm.v``           netlist without fill, taps and other cells that have no signal pin
``crm.spef``        parasitics from the platform's extraction rules, one set for every corner
``crm_func.sdc``    constraints of mode ``func`` as read on the routed layout
``crm_shift.sdc``   constraints of mode ``shift``
=================== ===========================================================================

Each Liberty view is written in a session that holds only its own corner, so the fast view
carries the fast clock-to-output times. The ports' driving cells are left out while the
models are written, because the model would otherwise count the clock port's driver into
every arc. The models cover mode ``func`` only. ``scan_en`` and ``scan_mode`` have no arcs.

The platform's technology LEF defines no ``OVERLAP`` layer, so a reader with the stock file
warns and drops the polygon. The obstructions alone still keep the notch free. If your
technology LEF defines ``OVERLAP``, the polygon gives the exact L.

Runs 15 and 16: the ECO on run 14's layout
===========================================

Run 15 ran the ECO stage (``eco/eco.tcl`` of commit f29786d, ``make eco-layout``) on run 14's
final database, with the patched netlist of ``make eco-synth`` (52,040 cells, the select and
compare placed as kit cells by hand). It did not finish, and no ECO database was written.

What the stage did
------------------

The edit found the same registers in each lane::

    eco: lane 0 new {h$_DFF_P_} {stay2_s7$_DFF_P_}, changed {state[0]$_SDFFE_PP0P_} {state[1]$_SDFFE_PP0P_} {state[2]$_SDFFE_PP0P_}
    eco: lane 0 2 new flops (SDFHx1_ASAP7_75t_L) on clknet_leaf_8_lane\[0\].gated_clk beside lane\[0\].u_lane.u_set_choice.state\[1\]$_SDFFE_PP0P_
    eco: lane 0 chain 0, 2 flops after position 212 (lane\[0\].u_lane.u_set_choice.state\[1\]$_SDFFE_PP0P_)
    eco: 284 cells added, 29 removed, 0 resized, 0 moved by the edit and placement

The new flops joined an existing leaf of their lane's gated tree and chains 0, 2 and 4, after
a ``state`` flop. The edit added 284 cells (the 240 kit cells, 6 flops and 38 other cells of the
changed cones) and swept 29 gates of the base, so the edit alone used
284 of the 300 instances. The whole layout was routed again from its guides in 2,776 s and
seven passes (14,094, 2,044, 1,377, 65, 5, 5 and 0 violations).

Timing from the layout's extraction::

    eco: ECO flops setup -237.8 ps, hold +15.9 ps; design WNS -237.8 ps, hold WNS -10.5 ps from extraction

The compare into ``stay2_s7`` misses setup at SS by 237.8 ps. The unwired estimate of the
hand-mapped form was 570 ps of the 817 ps that the period leaves. The new cells were placed at
the centre of each lane's ``state`` flops. How far that lies from the cost and minimum
registers that feed the compare was not measured, and the failing path was not reported
before the run stopped. With 284 of 300 instances used by the edit, no repair fits the limit.

Why no database was written
---------------------------

The stage was edited while it ran, to extract in a session of its own (extraction drops the
router's patches, and the stage then writes its database after extracting). OpenROAD reads a
script as it runs it, so the run stopped at the edited lines::

    [ERROR STA-0341] incomplete command at end of file.

The 46 minutes of routing were lost, and no ECO layout, views or sign-off run exist for this
revision. The committed ``eco/eco.tcl`` has the change and has not run since.

Run 16: extraction apart, cells pulled toward their nets
--------------------------------------------------------

Run 16 ran the committed stage of commit 7dedaa0, which writes its database before it
extracts and lets another session extract it, and which moves each new cell ten times to the
mean place of the cells on its nets before legalization. The edit again added 284 cells, the
full route took 2,176 s and eight passes (13,861, 1,724, 1,105, 36, 3, 2, 2 and 0 violations),
and the compare was slower, not faster::

    eco: ECO flops setup -269.2 ps, hold +18.4 ps; design WNS -269.2 ps, hold WNS -11.2 ps from extraction
    eco: ERROR the ECO's paths need repair, and the change limit leaves no room for it

Moving the cells toward their inputs did not help, so the miss lies in the compare itself
(the carry-save row and the carry chain behind the select) with its wires, rather than in
where its cells sit. The stage stopped as it should on the change limit, and make removed
the database that it had written, because the Makefile deletes a failed target. The worst
path was therefore not reported.

A third run, with the stage as committed after this record, swapped the 266 copied gates to
SLVT after extraction, which keeps the routing and counts no change under the limit. Setup
into ``stay2_s7`` improved to -60.5, -139.6 and -115.2 ps in lanes 0, 1 and 2, and the
set-choice loop slack fell to +64.7, +164.9 and -80.5 ps. The worst path runs from
``valid_stage[7]`` through a reused inverter with fanout 9 and the moved-set select (fanout
26) to a full adder whose sum drives about 183 ps of wire, then the carry chain. That run
routed at 4 threads in 3,830 s, on the same base and netlist, and wrote no final layout either.
The stage now also keeps its routed database as ``6_eco_routed.odb`` and starts each stage
from a one-line script that sources it, so that an edit during a run cannot break it.

What follows
------------

- The compare of the ECO form is about 250 ps too slow once routed. A faster carry-out
  structure, or a form that starts the compare earlier in S6, is needed before the ECO can
  meet timing within the limit. The count also leaves only 16 instances for any repair.
- The stage should keep its database when it stops on the limit, so that the failing path
  can be read.
- ``eco_final``, ``make signoff-eco`` and the own checks have not run on an ECO layout.

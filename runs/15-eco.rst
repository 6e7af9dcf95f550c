Run 15: the ECO on run 14's layout
===================================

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

What follows
------------

- The compare must be placed beside the cost and minimum registers, or the S6 stage of the
  ECO form must start earlier, before the ECO can meet timing within the limit. The count
  also leaves only 16 instances for any repair.
- The stage must run once with the extraction in its own session, then ``eco_final``,
  ``make signoff-eco`` and the own checks on the ECO layout.

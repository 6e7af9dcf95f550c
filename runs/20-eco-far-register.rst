Run 20: the ECO on run 19's layout, stopped on the change limit
===============================================================

Run 20 is the ECO stage of commit d969855 on run 19's signed-off layout, with eight threads.
The edit and placement were those of run 18: 295 cells added, 58 removed, 78 copied gates
swapped to SLVT before routing. The full route took 2,485 s and ended with 0 violations.

Result
------

The stage's own lines from extraction::

    eco: ECO flops setup -11.8 ps, hold +11.1 ps; design WNS -59.9 ps, hold WNS -7.4 ps from extraction
    eco: design setup -59.9 ps, hold -7.4 ps from extraction, 5 instances left under the limit
    eco: fanout9726 to BUFx2_ASAP7_75t_SL, setup slack -59.9 to -50.4 ps
    eco: fanout9729 to BUFx2_ASAP7_75t_SL, setup slack -50.4 to -49.2 ps
    eco: fanout9733 to BUFx2_ASAP7_75t_SL, setup slack -49.2 to -47.3 ps
    eco: fanout9731 to BUFx2_ASAP7_75t_SL, setup slack -47.3 to -41.2 ps
    eco: _59785_ to AND3x1_ASAP7_75t_SL, setup slack -41.2 to -28.1 ps
    eco: 5 flavor swaps, design setup -28.1 ps, hold -7.4 ps; ECO flops setup +28.7 ps, hold +11.1 ps
    eco: ERROR the ECO's paths need repair, and the change limit leaves no room for it

The worst path is the one that missed by 5.2 ps in run 18, now by 59.9 ps::

     5   28.6  369.0  197.0  578.1 ^ lane[2].u_lane.valid_stage[7]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     1    0.8   28.0   67.1  645.2 ^ _59777_/Y (AND4x1_ASAP7_75t_L)
     ...
    32   31.8  153.2  110.6 1161.1 v fanout9726/Y (BUFx2_ASAP7_75t_L)
                             -59.9   slack (VIOLATED)

Cause
-----

Lane 2's valid register lies at (161.1, 101.5) um, 110 um from the lane's state flops at
(222.2, 51.3) um. The history logic beside the state flops takes ``!valid_s7`` straight from
the register's QN, so the register drove 112 um of new wire (28.6 fF, 369 ps of slew against
18.5 fF in run 18, whose route happened to be shorter). The copy of a net through the base's
buffer trees does not help here, because the register's output has no buffer. Two more
registers drive new inputs more than 50 um away: lane 2's ``valid_stage[6]`` (the hold of
``lowest_s7``, 72 um) and a register of lane 0 with six new loads at 60 um.

Fix
---

Before legalization the stage now puts a BUFx4 beside each register that drives a new input
more than 50 um away, and hangs those inputs on it. That costs one instance for each such
register, three here, which leaves two of the 300 for the mend after routing. The stage's
database was not kept, because make deletes a failed target; its routed copy
``6_eco_routed.odb`` and the extraction remain in the build folder.

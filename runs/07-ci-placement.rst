Run 7: the CI flow from a clean clone
=====================================

Run 7 is ``bash .ci/run`` in a fresh clone of commit 61905dc with an empty
``HOME``, the way CI runs it. It rebuilt everything from the committed files:
synthesis, floorplan, macros, pins, power grid, scan replacement, placement,
``signoff run --early`` and the floorplan check, in 18 minutes on 8 threads.

Everything passed except the mutants, which caught 24 of 30 in the
all-modules draw (the bar is 26) after the restructuring of run 5 changed the
draw::

  FAIL  mutants      1 of 2 items passed, 166 s
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)

The ramp run then gained directed cases for the two survivors that show at
the ports, a stay decision exactly at the minimum plus the penalty and costs
made by single partial products (commit 4e653f2). With them the default draw
catches 26 of 30 and 18 of 20. The survivors left are the lane clock-gate
enable and its test pin, a pixel with both ``pix_in_sof`` and ``pix_in_eol``
(outside the specification), an early acknowledge that only a core clock
slower than the ring clock would show, a redundant reset term and a
row-word update on bubbles that rewrites the same byte.

The placement differs from run 6 only in the SDC: scan_in now has a 330 ps
budget in func. Timing-driven placement weighs its paths, and the worst slack
moved from the S2 residual registers to the lane registers that a ring write
loads, whose enable fans out from the table port to about 200 flops:

==================================== ============ ============
Figure                               Run 6        Run 7
==================================== ============ ============
WNS at SS, ideal clocks              +46.7 ps     +17.3 ps
TNS                                  0.0 ps       0.0 ps
Recurrence loop, worst lane          +349.8 ps    +362.5 ps
Placed cells (taps aside)            51,249       51,249
SLVT share of placed cells           7.6%         7.6%
Utilization over the L, placed       52.5%        52.5%
==================================== ============ ============

``signoff run --early`` passed lock, placement, constrained, sdc and
exceptions, and the floorplan check passed 14 of 14 items. The register-write
paths (``lane[0].u_lane_control.mask_table[96]``, +17.3 ps) are the first to
watch once the clock tree adds skew.

Run 11: repair on run 10's routed layout
========================================

Run 11 took run 10's routed database (``6_route.odb``, flow at 93ef71d) through the new
repair stage, ``flow/scripts/extract.tcl`` and ``flow/scripts/repair.tcl``, to find out why
the two trials of run 10 had stopped in the detailed router. It also measured the router's
estimate against extraction, counted run 10's hold buffers by class and timed the set-choice
loop on run 10's final layout. Its scripts are those of commit 23faf4b.

Why the detailed router failed
------------------------------

The first trial of this run repaired in the same session that had extracted the layout, and
the router's first pass stood at 608,271 violations by 40% of the die. Clearing the guides of
every net that the repair had not touched changed nothing (608,289 by 30%, 965,446 by 60%)::

    [INFO DRT-0184] Done with 241595 vertical wires in 11 frboxes and 171631 horizontal wires in 7 frboxes.
        Completing 40% with 608271 violations.

Extraction drops the router's patches from the wires in memory, which the final stage
already allowed for by writing its database before extracting. The repair stage therefore
extracts in a session of its own (``6_extract.log``) and reads the SPEF back. With that
change, and with the guides of the 60,314 untouched nets cleared so that the router routes
only the changed nets, track assignment handled 609 wires and the first pass ended at 165
violations after 10.5 minutes::

    repair: 45 cells added, 0 removed, 1 resized, 0 moved; 93 nets to route again
    repair: guides cleared on 60314 unchanged nets
    [INFO DRT-0184] Done with 362 vertical wires in 11 frboxes and 247 horizontal wires in 7 frboxes.
    [INFO DRT-0199]   Number of violations = 165.

The second pass was at 145 violations when the process was stopped by the kernel's
out-of-memory killer (26 GB, with another router session running beside it), so this run
has no routed result of its own. The same stage runs in full in run 14.

================================= =================== =================================
Figure                            Before repair       After repair (changed nets estimated)
================================= =================== =================================
Setup WNS at SS                   -77.1 ps            +6.5 ps
Setup TNS                         -461.5 ps           0.0 ps
Hold WNS                          -16.7 ps            +3.1 ps
Slew violations                   1 net (44 pins)     0
Cells added, resized              n/a                 45 (44 hold buffers, 1 slew buffer), 1
================================= =================== =================================

Estimate against extraction
---------------------------

``scripts/estimate_error.tcl`` wrote the 2,000 worst endpoints of run 10 twice, once from
a global route of ``5_grt.odb`` with the flow's estimate and once from ``6_final.spef``.
On the 200 worst endpoints of the extracted layout, extraction minus estimate was:

===================== ======== ======== ================ ======== ========
Check                 Mean     Median   Tenth percentile  Worst    Best
===================== ======== ======== ================ ======== ========
Setup at SS           +14.2 ps +18.5 ps -22.4 ps         -70.4 ps +109.1 ps
Hold at SS            -9.2 ps  -3.0 ps  -33.4 ps         -47.0 ps +23.5 ps
Hold at FF            -4.7 ps  -4.0 ps  -15.1 ps         -30.6 ps +4.0 ps
===================== ======== ======== ================ ======== ========

The worst setup error, -70.4 ps, is lane 0's read-region decode net, whose wire the
estimate undercounts. The hold margin of 15 ps before routing equals the tenth percentile
at FF and stays. The rest is left to the repair on extraction, which uses 3 ps.

Hold buffers by class
---------------------

``scripts/hold_classes.tcl`` follows each hold buffer chain of run 10's final database to its
source and its sinks:

================================== =======
Class                              Buffers
================================== =======
Scan shift, flop to flop           4,372
Functional, across clock gates     883
Functional, under one gate         249
SRAM inputs                        99
Other input ports                  92
``scan_in`` ports                  12
Total                              5,707
================================== =======

Shift paths between flops of different leaves hold three quarters of the buffers, so the
clock tree stage now orders each chain by clock arrival (runs 12 to 14).

Set-choice loop on run 10's layout
----------------------------------

``scripts/loop_slack.tcl`` on run 10's final database and SPEF, at SS:

==== ================ =============== ================
Lane Set-choice loop  Code table read Level table read
==== ================ =============== ================
0    +272.1 ps        +414.3 ps       +155.8 ps
1    +369.9 ps        +492.5 ps       +101.4 ps
2    +420.9 ps        +489.9 ps       +124.1 ps
==== ================ =============== ================

Every lane keeps more than the 150 ps that the specification sets aside for the ECO.

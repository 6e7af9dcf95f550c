Run 8: the clock tree and the SRAM clock branches
=================================================

Run 8 is ``make pnr-cts`` on the placed database of run 7's flow, with the stage
``flow/scripts/cts.tcl``. It reads slow and fast Liberty (SS and FF), builds the trees
of ``clk`` and ``ring_clk`` with clock wires estimated on M5, reads the constraints again
once the tree is complete, and repairs setup and then hold at both corners with a hold
margin of 10 ps. The SRAM clock pins are taken off their nets before the tree is built.

First attempt: SRAMs joined to the nearest leaf
-----------------------------------------------

The first version joined each SRAM clock pin to the leaf net of its lane tree whose driver
was nearest the pin. The leaves lie inside the lane, while the macro pins lie at its edge,
so each join added a wire of 11 to 50 um. Hold repair then stopped::

    [INFO RSZ-0046] Found 3554 endpoints with hold violations.
    final |       0 |    5918 |            0 |    +1.6% | -48.777 | -5575.528 | lane[1].u_lane.u_code_table.u_macro/wd_in[105]
    [INFO RSZ-0032] Inserted 5918 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst endpoints were SRAM write data and address pins, which need the macro's 50 ps
of hold. A later join that picked the tree net by its arrival, with the wire from its
driver counted at 0.15 ps/um, chose nets 60 to 150 um away, and the macros were then
clocked 30 to 180 ps after the lane registers (for example 592.0 ps against a lane mean of
about 420 ps), which makes hold at the SRAM inputs worse, not better.

The mean arrival of the ungated registers (the input stage, the table ports' core side and
the reset synchronizer, 1,278 registers) was 410.7 ps against 416.3 ps in the lanes, so the
tree builder had balanced the gated and ungated trees and no delay buffers were needed.

Fix: a buffer of its own at each SRAM
-------------------------------------

Each SRAM now gets one ``BUFx4_ASAP7_75t_L`` at its clock pin, driven from the net below
its lane tree's root buffer. The long wire is then on the strong top net of the tree, and
the macro is clocked a few tens of picoseconds ahead of its lane registers. Write data and
addresses meet the SRAM hold time with fewer buffers, and the read data gains the same
amount of setup.

===================================== ========================== ==========================
Figure (slow corner unless named)     Leaf join                  Own buffer per SRAM
===================================== ========================== ==========================
SRAM clock, against the lane mean     +30 to +180 ps             -76 to +3 ps
Hold endpoints before repair          3,554                      2,292
Hold WNS before repair                -113.8 ps                  -105.0 ps
Hold buffers                          5,918, stopped (RSZ-0060)  3,732
Hold WNS after repair (both corners)  -48.8 ps                   +6.6 ps
Setup WNS after repair                not reached                -0.2 ps
===================================== ========================== ==========================

The plan allowed about 4,200 hold buffers, two for each SRAM input, so the count is within
the plan.

Second fix: balance after the branches, and port registers
------------------------------------------------------------

The SRAM branches hang on the top net of each lane tree, and their wires delayed every
lane register by about 60 ps (mean 416.3 ps before the branches, 479.6 ps after). The
ungated registers stayed at 410.7 ps, so the input registers came out 55 to 67 ps ahead of
the mean and every path from the ungated registers into a lane needed hold buffers. The
stage now balances the ungated tree after the branches, which took two ``BUFx4`` at its
head (465.6 ps). It then moves each port register that lies more than 20 ps from the mean
to the leaf of its own tree, within 60 um, whose registers arrive nearest the mean. 31 of
the 67 such registers moved.

===================================== ======================== ==========================
Figure (slow corner unless named)     Own buffer per SRAM      Balanced, ports moved
===================================== ======================== ==========================
Ungated registers, mean arrival       410.7 ps                 465.6 ps
Lane registers, mean arrival          479.6 ps                 479.6 ps
Hold WNS before repair                -105.0 ps                -62.6 ps
Hold buffers                          3,732                    2,719
Port registers of clk, from the mean  -67.0 to +54.9 ps        -24.8 to +33.8 ps
Setup WNS after repair                -0.2 ps                  +0.5 ps
Hold WNS after repair (both corners)  +6.6 ps                  +6.6 ps
===================================== ======================== ==========================

The figures of the second column come from the same stage run at 4 and at 8 threads,
which gave identical logs.

Clock figures
-------------

``scripts/clock_report.tcl`` measured every register and SRAM clock pin after repair, with
placement parasitics and clock wires on M5. Latency is the mean of the early and late
arrival of the rising edge. The final figures, from extracted parasitics, are in the run
record of the routed layout.

============ ====== ========== ===================== ================== =============================
Clock        Corner Pins       Latency (ps)          SRAM pins (ps)     Port registers, from the mean
============ ====== ========== ===================== ================== =============================
``clk``      SS     7,404      327.4 to 535.0, 445.9 327.4 to 393.9     -24.8 to +33.8 ps (221)
``clk``      FF     7,404      195.8 to 346.5, 270.2 195.8 to 248.1     -23.1 to +33.9 ps (221)
``ring_clk`` SS     243        135.6 to 176.6, 148.9                    -12.4 to -0.9 ps (118)
``ring_clk`` FF     243        74.5 to 106.4, 85.5                      -9.4 to +1.6 ps (118)
============ ====== ========== ===================== ================== =============================

The gating check at each lane clock gate starts at -360 ps, because the gate is clocked
near the root and its enable comes from registers at the full latency. Setup repair closes
it by sizing.

``repair_clock_nets`` stops with EST-0104 ("inconsistent parasitics state") once the tree
has been edited, so the stage leaves it out. The tree builder repairs its own long wires.

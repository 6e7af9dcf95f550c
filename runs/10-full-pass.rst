Run 10: the full pass with the fixes of run 9
==============================================

Run 10 is the flow of commit 93ef71d from the floorplan to the filled layout and its GDS,
with ``signoff run signoff/crm.toml --record`` in full on the result. It carries every fix
that run 9 called for: the grid is built before the pins, the ports are buffered, the
clock tree balances the ungated tree after the SRAM branches, moves port registers toward
the mean and gives far leaf sinks a buffer, and global-route repair keeps 20% of slew and
load margin. A trial stage that repaired timing on the routed layout crashed in the
detailed router, so run 10 has none (see below).

Flow figures
------------

============================================= ==========================================
Stage                                         Figure
============================================= ==========================================
Placement (ideal clocks, SS)                  WNS +46.0 ps, TNS 0, 52.7% over the L
Clock tree                                    2 delay buffers on the ungated tree,
                                              8 of 52 far port registers moved, 8 leaves
                                              split, 5,190 hold buffers
Global route, after repair                    0 overflow, 14.12% usage, WNS -65.6 ps
                                              on the router's estimate
Detailed route                                0 violations after 7 passes (8,160, 1,182,
                                              718, 22, 3, 3, 0), 39 minutes on 8
                                              threads, 429,049 um, 547,895 vias
Fill                                          620,545 filler cells
Final, extracted (own report, SS and FF)      WNS -77.1 ps, TNS -461.5 ps,
                                              hold WNS -16.7 ps
Hold buffers in the layout                    5,707
============================================= ==========================================

Global routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              826048        171544           20.77%             0 /  0 /  0
    M3             1064877        237508           22.30%             0 /  0 /  0
    M4              823610        129001           15.66%             0 /  0 /  0
    M5              956564         62999            6.59%             0 /  0 /  0
    M6              814254        143191           17.59%             0 /  0 /  0
    M7              818854          4920            0.60%             0 /  0 /  0
    Total          5304207        749163           14.12%             0 /  0 /  0

The congestion picture of run 10 (from ``make pnr-pictures``, committed with this record as
``runs/img/congestion.png``, which now holds the latest closure run's map) colors each grid
cell by the GUI's routing congestion map, white at 0 and red at full. The floor of about 28%
everywhere is the power grid and the 25% capacity adjustment. The notch shows as
full because it is blocked on every layer. The densest cells lie in the middle band and in
lane 1's south channel, where lane 1's candidate logic spills east.

Clock figures
-------------

From ``scripts/clock_report.tcl`` in the final stage, with extracted parasitics.

============ ====== ======== ===================== ================== =============================
Clock        Corner Pins     Latency (ps)          SRAM pins (ps)     Port registers, from the mean
============ ====== ======== ===================== ================== =============================
``clk``      SS     7,404    264.2 to 424.1, 372.5 264.2 to 312.9     -18.8 to +45.2 ps (222)
``clk``      FF     7,404    164.3 to 280.5, 233.9 164.3 to 207.0     -13.9 to +37.1 ps (222)
``ring_clk`` SS     243      118.3 to 184.3, 135.0                    -16.1 to -1.1 ps (118)
``ring_clk`` FF     243      66.1 to 110.6, 80.1                      -13.1 to +1.7 ps (118)
============ ====== ======== ===================== ================== =============================

Sign-off
--------

``signoff run signoff/crm.toml --record`` ended in SIGNOFF FAIL with 25 checks passed, 3 failed
(slack, clocks, electrical) and 6 not applicable (frozen, antenna, rebuilt, levels, faults,
and record, which this run wrote). The three failures are now listed in ``signoff/pending``.

=========== ======= ==========================================================================
Check       Verdict Figures
=========== ======= ==========================================================================
lock        PASS
design      PASS    14 of 14
size        PASS    48,735 logic cells in the synthesized netlist against 144,000 allowed
bench       PASS    16 of 16; ``bench_peak_mpixels_per_s`` 1188.1
coverage    PASS    98.4% of lines, 98.7% of branches
mutants     PASS    86.7% of all, 90.0% of control mutants caught
gatesim     PASS    24 of 24, synthesized and final netlist, four starts each
equiv       PASS    with scan_en and scan_mode at 0
rtl         PASS
structure   PASS
crossings   PASS    1,029 crossings under the five listed entries
placement   PASS    58,739 placed cells, 47.3% utilization of the core box
macros      PASS
grid        PASS
routing     PASS    0 router violations, 429,049 um of signal wire, 547,895 vias
drc         PASS    120 of 600 windows, 0 markers beyond the 62,850 in rules that stock blocks break
lvs         PASS
parasitics  PASS
corners     PASS
power       PASS    59.85 mW, of which 53.35 mW in the SRAMs
ir          PASS    1.84% (12.86 mV), at the 88 VDD and 66 VSS bump points
sdc         PASS
constrained PASS
exceptions  PASS
goals       PASS
slack       FAIL    setup -77.1 ps at SS (16 endpoints), +120.7 ps at TT, +230.7 ps at FF;
                    shift mode +278.6 ps; hold -15.2 ps at SS, -9.6 ps at TT, -9.3 ps at FF
clocks      FAIL    port skew 45.7 ps against 42.1 ps (2 of 221); clock pin slew 53.8 ps at TT
                    against 60 ps, met; clock skew 79.9 ps
electrical  FAIL    44 pins over the slew limit, worst 484 ps; 6 ``scan_out`` ports without a
                    buffer
=========== ======= ==========================================================================

A repeat of the full ``signoff run signoff/crm.toml`` on the same layout, with the new
pending list, ended in SIGNOFF OPEN: 26 checks passed (the record check now compares the
figures with ``runs/signoff.csv``), and slack, clocks and electrical are open with the same
figures.

Against run 9, the short, the clock pin slew, the scan enable slews, the parasitics and
every Verilog check are cleared, and the port skew is down from 21 registers over to 2.
Setup is worse (-77.1 ps against -1.4 ps): the 5,190 hold buffers of the 15 ps margin and
the one decode net above are the difference.

Causes of the misses
--------------------

- **Setup, -77.1 ps.** The five worst of the 16 failing endpoints (-77.1 to -41.9 ps) are
  answer registers of lane 0's table port, behind the read-region decode of the lane. The
  report lists no more, and no endpoint of ``ring_clk`` fails. The decode net (``net3770``, a ``BUFx5`` with 45
  loads) drives 44 ``A3`` pins of the answer multiplexer with 484 ps of slew after extraction, against 320 ps in Liberty,
  where the router's estimate had met the limit with its 20% margin. The same 44 pins are
  the electrical check's slew misses. A trial repair on the extracted parasitics brought the
  worst slack to +6.2 ps by buffering 13 nets, before its routing step crashed.
- **Hold, -15.2 ps at SS and -9.3 ps at FF.** ``scan_in[0]`` into the first flop of chain 0,
  and a few flop-to-scan-input paths. The flow repairs hold with 15 ps of margin on the
  router's estimate, and extraction moved these by more than that.
- **Port skew, 45.0 ps against 42.1 ps.** Two port registers, the second stage of the core
  reset synchronizer among them. The stage moves only registers further than 20 ps from the
  mean on the placement estimate, and the leaves split afterwards delayed a few more.
- **Port buffers.** Six ``scan_out`` ports meet the AND gate of their chain without a
  buffer. Placement buffers every port after stitching, so a later repair removed these
  buffers again.

Trial repair on the routed layout
---------------------------------

A stage that extracted the routed layout, read the SPEF into both corners, repaired slew,
setup and hold, legalized, dropped the wires of the 237 touched nets and ran
``global_route -end_incremental`` and ``detailed_route`` stopped in the router's first pass
with 1,571,514 violations and then crashed::

    Completing 100% with 1571514 violations.
    Error: checkConnectivity break, net pix_in_intensity[25]

A second try read the guides of the global routing stage before the incremental route and
dropped the wires of every net whose connections had changed (still 237). Its first
detailed routing pass was at 602,666 violations by 30% of the die, and it was stopped. The
same stage on run 9's layout, with a hold margin of 15 ps, had inserted 3,037 hold buffers
for 3 failing endpoints, so its hold margin on extracted parasitics was set to 3 ps.
The stage is not in the flow. Repair on the routed layout, as an ECO-style stage that keeps
the router's guides, is the next step for the last violations.

Own checks
----------

============================ ======= ============================================================
Command                      Verdict Figures
============================ ======= ============================================================
``make check-scan-shift``    PASS    8 chains, 1,205 x 6, 156 and 243 flops, every flop in place
``make check-four-state``    PASS    no unknown control output after the 40 ns resets; 16 valid
                                     outputs, ``code_out_data`` never unknown after the first
``make check-bench-figures`` PASS    1,188.1 Mpixel/s, latency 14 cycles against 344
``make check-vt``            PASS    SLVT 6.9% (4,051 of 58,739), RVT 10.7%, LVT 82.4%
``make check-utilization``   PASS    52.0% over the L at synthesis; 53.5% of logic and macros
                                     and 89.5% of everything placed (with fill) in the layout
``make clock-report``        PASS    the table above
``make views``               PASS    LEF, Liberty at SS, TT and FF, netlist, SPEF, two SDC files
============================ ======= ============================================================

The first scan shift of run 10 failed on chain 2, which came out two flops short. The
netlist was connected as listed. The simulation had no delays, and the chain runs there from
a register on the ungated tree into a lane register whose clock passes more buffers, so the
lane register took its neighbour's new value in a later delta cycle. The scan simulation now
gives every flop primitive a clock-to-output delay of 1 ns (``flow/checks.mk``), and all
chains shift. ``make check-scan-shift-fault`` still fails on the skipped flop of chain 2, and
on chain 2 alone.

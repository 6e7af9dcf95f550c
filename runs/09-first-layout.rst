Run 9: the first routed layout and its sign-off run
===================================================

Run 9 took the placed design through the clock tree of run 8's first fix (an own buffer per
SRAM, no balancing after it, no port register moves), global routing, detailed routing, fill
and GDS, with the scripts of commit a6d5c8c. Two faults of those scripts were mended by hand
between stages, as committed later: the router's deprecated layer options were dropped, and
the filler list was given all three Vt flavors. ``signoff run signoff/crm.toml`` then ran in
full on the result, with ``--out build/signoff_run9``, so that every class of violation is
known.

Routing
-------

Global routing met the capacity after five extra iterations, with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              825874        168365           20.39%             0 /  0 /  0
    M3             1064877        234252           22.00%             0 /  0 /  0
    M4              823610        136997           16.63%             0 /  0 /  0
    M5              956564         71883            7.51%             0 /  0 /  0
    M6              814254        140179           17.22%             0 /  0 /  0
    M7              818854          5344            0.65%             0 /  0 /  0
    Total          5304033        757020           14.27%             0 /  0 /  0

Detailed routing took 36 minutes on 8 threads and ended with no violation after seven passes
(13,447, 1,296, 833, 25, 3, 3, 0). Wire length is 434,049 um, most of it on M3 (141,736 um),
with 545,793 vias. The technology LEF has no antenna rules, so ``repair_antennas`` and
``check_antennas`` found nothing, and sign-off reports the antenna check as not applicable.
Filler went into every gap (625,992 filler cells of the three Vt flavors).

Sign-off
--------

============ ======= =====================================================================================
Check        Verdict What it found
============ ======= =====================================================================================
lock         PASS
size         PASS
bench        PASS    16 of 16
coverage     PASS
mutants      PASS
placement    PASS
macros       PASS
grid         PASS
corners      PASS
sdc          PASS
constrained  PASS
exceptions   PASS
drc          PASS    120 of 600 windows; 63,051 markers in 16 rules that stock blocks break too
goals        PASS    ``bench_peak_mpixels_per_s`` 1188.1
slack        FAIL    setup -1.4 ps at SS (1 endpoint); hold -12.7 ps at SS, -6.0 ps at FF (3 to 9 endpoints),
                     on ``scan_in`` and flop-to-SI paths
clocks       FAIL    port skew 44.8 ps against 42.1 ps (21 of 221 port registers); clock pin slew 161.8 ps at
                     TT against 60 ps (3 pins, behind a leaf that spans 116 um)
electrical   FAIL    730 scan enable pins over the 320 ps slew limit (worst 455 ps); 31 ports meet logic with
                     no buffer
routing      FAIL    1 short: VDD to ``code_out_data[16]`` on M5 at (228.396, 118.009)
lvs          FAIL    the same short
parasitics   FAIL    the 18 SRAM clock nets have no or partial parasitics
rtl          ERROR   Yosys could not read the final netlist: each SRAM clock buffer had the name of its net
equiv        ERROR   the same
structure    ERROR   the same
crossings    ERROR   the same
gatesim      ERROR   the same
power        ERROR   the same
ir           ERROR   the same
record       ERROR   no row in ``runs/signoff.csv`` yet
============ ======= =====================================================================================

Causes and fixes
----------------

- **Short.** Pins were placed before the power grid, and an M5 pin at the notch's south edge
  reached 0.29 um into the core, onto the end of a VDD strap. The grid is now built first
  and ``pins.tcl`` steps each pin off any supply shape of its layer (two pins moved).
- **Port buffers.** The flow never buffered its ports. ``place.tcl`` now runs
  ``buffer_ports`` after the scan stitch, so that the scan ports get buffers too.
- **Clock slew.** Leaf ``clknet_leaf_100_lane[0].gated_clk`` drove ten sinks spread from
  x = 87 um to x = 203 um. The clock tree stage now gives the sinks of a leaf that lie more
  than 40 um from its driver a ``BUFx4`` of their own (eight leaves in the next run).
- **Scan enable slew.** Global-route repair met the limit on the estimate, not on the
  extraction. It now keeps a margin of 20% on slew and load.
- **Names.** Added buffers and their nets share no name any more.
- **Hold.** The hold margin of the flow's repair goes from 10 to 15 ps.
- **Port skew.** Run 8's second fix (balancing after the SRAM branches and moving port
  registers) was not in this layout.

The flow's own timing report after extraction (``final.tcl``) read the constraints before
the parasitics, so its port budgets counted from a register that was not at the mean, and it
read the SPEF into one corner only. It now reads the SPEF into each corner and then the
constraints. The Verilog checks were rerun separately on a copy of this layout with the
instances renamed (run 9b in the index).

Run 9b: the Verilog checks on the renamed copy
----------------------------------------------

A copy of run 9's database with the 18 SRAM clock buffers renamed (``_buffer`` appended by a
one-off ``odb`` script, then DEF and GDS written again) went through ``signoff run --only
equiv,rtl,structure,crossings,gatesim,power,ir,parasitics`` with a configuration that named
the copy. All eight checks passed.

=========== ======= ===================================================================
Check       Verdict Figures
=========== ======= ===================================================================
structure   PASS
crossings   PASS    1,029 crossings, all under the five listed entries
equiv       PASS    166 s, with scan_en and scan_mode at 0
rtl         PASS
gatesim     PASS    24 of 24 (every run on the synthesized and the final netlist)
parasitics  PASS    the renamed SRAM clock nets are annotated
power       PASS    59.8 mW, of which 53.4 mW in the SRAMs
ir          PASS    1.84% (12.86 mV), fed at 88 VDD and 66 VSS bump points
=========== ======= ===================================================================

The parasitics failure of run 9 was therefore the name clash too. The scan shift check
(``scripts/scan_shift.sh`` on run 9's final netlist) shifted all eight chains with their
lengths, inversions and flop order.

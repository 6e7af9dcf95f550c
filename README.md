# Applique-CRM

Applique-CRM (`crm`) is the contour-safe subfield code remapper of a 4K
laser-projector DLP controller. Its three lanes, one per color, each take one
12-bit pixel per cycle at 1,188 MHz and return a 24-subfield bit pattern to
the bit-plane formatter 14 cycles later. Tables and settings load through a
daisy-chained register ring on its own 100 MHz clock. The block is flat, in
ASAP7, with 18 SRAM macros and 58,739 placed cells on an L-shaped outline
whose notch holds the formatter's buffer.

![Routed layout of crm](runs/img/layout.png)

The picture shows run 10's routed layout, drawn by `flow/scripts/picture.tcl`
(`make pnr-pictures`). SRAMs are grey-blue and the notch is dark grey. Lanes
0, 1 and 2 are red, green and blue: named registers in a light shade,
candidate and set-choice logic in a dark one. The ring station is purple,
other cells orange, filler and taps are left out, and the candidate regions
of the floorplan are pale yellow. The congestion map of the same run's global
route is `runs/img/congestion.png`.

The design is not signed off. Run 10 took it from RTL to a routed, filled
layout and GDS at full size, and `signoff run signoff/crm.toml` ran in full on
it. It ended in SIGNOFF FAIL with 25 checks passed and three failed: slack
(setup -77.1 ps at SS on one table-port read path, hold -15.2 ps on scan
inputs), clocks (port register skew 45.7 ps against 42.1 ps) and electrical
(44 pins over the slew limit on the same read path, six scan outputs without
a buffer). Each stands in `signoff/pending` with its figure and cause, and a
repeat of the full run on the same layout with that list ended in SIGNOFF
OPEN, with 26 checks passed. The project's own checks all passed on the same
layout. The flow has no repair
on the routed layout yet, which is the next step for these misses, and the
ECO revision has not been built.

## RTL freeze

The RTL is frozen. Later changes need a reason from a report, a review
finding or a failing test. The outline below is fixed from the frozen
netlist at 52% utilization over the L and can join the locked limits.

| Quantity | Value |
|---|---|
| Synthesized standard cells | 51,247 cells, 6,474.6 um2 (run 5's netlist, rebuilt unchanged in run 10) |
| Scan growth (SDFH against DFFHQN) | 556.2 um2 over 7,629 flops |
| Macros | 18, 19,020.7 um2 |
| Bounding box (die) | 295.65 x 197.10 um |
| Notch at the northeast corner | 103.46 x 78.84 um, from (192.186, 118.260) |
| L area | 50,115.5 um2 |

## Targets

Timing is sign-off's, from extracted parasitics with propagated clocks and
5% derates, at SS, 0.63 V, 100 C for setup and at the worst of SS, TT and FF
for hold. Each run has a record under `runs/`, listed in its index.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 841.7 ps at SS, 25 ps uncertainty | -77.1 ps at SS (16 endpoints, one read path of lane 0's table port); +120.7 ps at TT, +230.7 ps at FF | run 10, 93ef71d |
| Hold | met at SS and FF, 10 ps uncertainty | -15.2 ps at SS, -9.3 ps at FF (13 and 26 endpoints, scan inputs) | run 10, 93ef71d |
| Ring clock | 100 MHz, 200 ps setup uncertainty | no failing endpoint on `ring_clk` | run 10, 93ef71d |
| Scan shift | 100 MHz | setup +278.6 ps at SS; hold as above | run 10, 93ef71d |
| Pixel input, output and ring port budgets | 330 ps, 380 ps, 5 ns | in the SDC from the mean clock arrival; sdc check passed | run 10, 93ef71d |
| Port register skew (sign-off's bar) | within 5% of the period of the mean | 45.7 ps against 42.1 ps (2 of 221 registers) | run 10, 93ef71d |
| Clock pin slew at TT (sign-off's bar) | at most 60 ps | 53.8 ps | run 10, 93ef71d |
| Peak throughput per lane | 1,188 Mpixel/s | 1,188.1 Mpixel/s (bench workload run) | run 10, 93ef71d |
| Pixel latency | at most one line plus 24 cycles | 14 cycles | run 10, 93ef71d |
| Set-choice recurrence | one pixel per lane per cycle, no added cycle | met, proved equal to the direct form | proof, 4c9593b |
| Recurrence setup slack in the base | at least 150 ps | +362.5 ps, worst lane, placed with ideal clocks; not measured on the routed layout | run 7, 61905dc |
| SLVT cells | at most 25% | 6.9% of 58,739 cells | run 10, 93ef71d |
| Static IR drop | at most 2% per rail | 1.84% (12.86 mV), fed at bump points; power 59.85 mW, SRAMs counted at 2.5 mW | run 10, 93ef71d |
| DRC, LVS, routing | clean | DRC and LVS passed; 0 router violations; 0 global-route overflow | run 10, 93ef71d |
| Placed cells | about 48,000 | 58,739, with 5,707 hold buffers and the clock tree | run 10, 93ef71d |
| Utilization over the L | 52% at the start | 52.0% for the synthesized logic and macros; 53.5% in the routed layout | run 10, 93ef71d |
| ECO size | at most 300 instances | not yet built | |

## Documents

The design is described in `doc/`. *Interface* defines everything seen at
the ports and registers, and the specification covers floorplan, clocking,
budgets, verification and the restructuring of the recurrence. The design
review table and the integration notes are there as well. Run records go to
`runs/`.

## Tools

You need the following tools installed:

- `signoff`, the project's sign-off tool, configured in `signoff/`
- OpenROAD-flow-scripts with its ASAP7 platform, for synthesis (Yosys with
  `read_slang`) and the start of the flow
- OpenROAD, for the project's own floorplan, placement, clock tree, routing
  and repair scripts, and the hand-off views
- KLayout with its Python module, for the GDS
- Verilator, for the testbench and the bench figures
- Icarus Verilog, for the four-state run and the scan shift simulation
- SBY with Z3, for the proof of the recurrence
- jq, to read `design.json` in the bench figures script
- Python docutils, for the documents

## Running

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage`, the flow
through placement, the floorplan check and `signoff run signoff/crm.toml
--early`. `make signoff` rebuilds everything from a clean checkout to GDS
and the hand-off views, runs `signoff run signoff/crm.toml` in full and then
every own check, and fails if any of them failed. It takes about two hours
on 8 threads. Each step can also be run alone:

| Command | What it does |
|---|---|
| `make bench` | runs the testbench, mutants and coverage through `signoff run --only` |
| `make proof` | proves the restructured recurrence equal to its direct form |
| `make place` | runs the flow through placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | runs `signoff run signoff/crm.toml --early` on the placed design |
| `make pnr-gds` | runs the flow to the filled layout and its GDS (`build/pnr/6_final.*`) |
| `make views` | writes the hand-off views to `build/views/` |
| `make pnr-pictures` | draws the routed layout and the congestion map |
| `make check-scan-shift` | shifts all eight scan chains of the final netlist in Icarus |
| `make check-four-state` | runs the RTL from an all-X start in Icarus and checks the control outputs |
| `make check-bench-figures` | checks the bench's latency and throughput |
| `make check-vt` | checks the SLVT share of the final layout |
| `make check-utilization` | measures utilization over the L |
| `make clock-report` | prints the clock latency, port register skew and hold buffer count |
| `make signoff` | all of the above on a fresh build, and the full sign-off |

Each own check has a `-fault` target that runs it on a broken input and
passes only when the check fails there.

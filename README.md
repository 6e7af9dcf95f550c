# Applique-CRM

Applique-CRM (`crm`) is the contour-safe subfield code remapper of a 4K
laser-projector DLP controller. Its three lanes, one per color, each take one
12-bit pixel per cycle at 1,188 MHz and return a 24-subfield bit pattern to
the bit-plane formatter 14 cycles later. Tables and settings load through a
daisy-chained register ring on its own 100 MHz clock. The block is flat, in
ASAP7, with 18 SRAM macros and about 51,000 placed cells on an L-shaped outline
whose notch holds the formatter's buffer.

![Placement of crm](runs/img/placement.png)

The picture shows run 7 after placement, drawn by `flow/scripts/picture.tcl`
(`make pnr-picture`). SRAMs are grey-blue and the notch is
dark grey. Lanes 0, 1 and 2 are red, green and blue: named registers in a
light shade, candidate and set-choice logic in a dark one. The ring station is
purple, other cells orange, and the candidate regions of the floorplan pale
yellow.

The design is not signed off. It has been synthesized and placed at full
size; the clock tree, routing and the full sign-off run have not been made
yet, so hold, routing, power and IR drop are still open.

## Targets

Timing figures are at SS, 0.63 V, 100 C with 5% derates and the
specification's uncertainty, after placement with ideal clocks and
estimated parasitics. Each run has a record under `runs/`, listed in its index.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 841.7 ps, 25 ps uncertainty | +17.3 ps worst slack, 0 TNS (placed, ideal clocks) | run 7, 61905dc |
| Hold at SS and FF | met, 10 ps uncertainty | not yet measured (no clock tree) | |
| Ring clock | 100 MHz, 200 ps setup uncertainty | met at placement (no negative slack in any group) | run 7, 61905dc |
| Pixel input delay | 330 ps | included in run 7's timing | run 7, 61905dc |
| Output delay to the formatter | 380 ps | included in run 7's timing | run 7, 61905dc |
| Ring port delays | 5 ns | included in run 7's timing | run 7, 61905dc |
| Peak throughput per lane | 1,188 Mpixel/s | 1,188.1 Mpixel/s (workload run of the bench) | bench, 4c9593b |
| Pixel latency | at most one line plus 24 cycles | 14 cycles | bench, 4c9593b |
| Set-choice recurrence | one pixel per lane per cycle, no added cycle | met, proved equal to the direct form | proof, 4c9593b |
| Recurrence setup slack in the base | at least 150 ps | +362.5 ps, worst lane (placed) | run 7, 61905dc |
| SLVT cells | at most 25% | 7.6% of placed cells | run 7, 61905dc |
| Static IR drop | at most 2% per rail | not yet measured | |
| Placed cells | about 48,000 | 51,249 (taps aside), before clock tree and hold repair | run 7, 61905dc |
| Utilization over the L | 52% | 52.0% at the floorplan, 52.5% placed | run 7, 61905dc |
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
  and ECO scripts
- Verilator, for the testbench
- Icarus Verilog, for the four-state run
- SBY with Z3, for the proof of the recurrence
- Python docutils, for the documents

## Running

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run --only lock,design,bench,mutants`, the flow through global
placement, the floorplan check and `signoff run signoff/crm.toml --early`.
Each step can also be run alone:

| Command | What it does |
|---|---|
| `make bench` | runs the testbench through `signoff run --only lock,design,bench` |
| `make proof` | proves the restructured recurrence equal to its direct form |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make place` | runs the flow through global placement |
| `make early` | runs `signoff run signoff/crm.toml --early` on the placed design |
| `make signoff` | will rebuild both revisions to GDS and run the full sign-off; it stops with a message until the clock tree, routing and ECO stages exist |

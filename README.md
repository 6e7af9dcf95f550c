# Applique-CRM

Applique-CRM (`crm`) is the contour-safe subfield code remapper of a 4K
laser-projector DLP controller. Its three lanes, one per color, each take one
12-bit pixel per cycle at 1,188 MHz and return a 24-subfield bit pattern to
the bit-plane formatter 14 cycles later. Tables and settings load through a
daisy-chained register ring on its own 100 MHz clock. The block is flat, in
ASAP7, with 18 SRAM macros and about 48,000 cells on an L-shaped outline
whose notch holds the formatter's buffer.

![Placement of crm](runs/img/placement.png)

The placement picture above is not made yet, because the design has not been
placed. It will be written by the placement run.

The design is not signed off. No run has been made, and every measured
figure below is still open.

## Targets

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 1,188 MHz (841.7 ps), 25 ps uncertainty | not yet measured |
| Hold at SS and FF | met, 10 ps uncertainty | not yet measured |
| Ring clock | 100 MHz, 200 ps setup uncertainty | not yet measured |
| Pixel input delay | 330 ps | not yet measured |
| Output delay to the formatter | 380 ps | not yet measured |
| Ring port delays | 5 ns | not yet measured |
| Peak throughput per lane (workload run) | 1,188 Mpixel/s | not yet measured |
| Pixel latency | at most one line plus 24 cycles | not yet measured |
| Set-choice recurrence | one pixel per lane per cycle, no added cycle | not yet measured |
| Recurrence setup slack in the base | at least 150 ps | not yet measured |
| SLVT cells | at most 25% | not yet measured |
| Static IR drop | at most 2% per rail | not yet measured |
| Placed cells | about 48,000 | not yet measured |
| Utilization over the L at the floorplan | 52% | not yet measured |
| ECO size | at most 300 instances added, moved or resized | not yet measured |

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

It runs `signoff run --only lock,design,bench`, the flow through global
placement, the floorplan check and `signoff run signoff/crm.toml --early`.
Each step can also be run alone:

| Command | What it does |
|---|---|
| `make bench` | runs the testbench through `signoff run --only lock,design,bench` |
| `make proof` | proves the restructured recurrence equal to its direct form |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make place` | runs the flow through global placement |
| `make early` | runs `signoff run signoff/crm.toml --early` on the placed design |
| `make signoff` | rebuilds both revisions to GDS and runs the full sign-off (hours, outside CI) |

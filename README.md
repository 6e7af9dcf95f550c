# Applique-CRM

Applique-CRM (`crm`) is the contour-safe subfield code remapper of a 4K
laser-projector DLP controller. Its three lanes, one per color, each take one
12-bit pixel per cycle at 1,188 MHz and return a 24-subfield bit pattern to
the bit-plane formatter 14 cycles later. Tables and settings load through a
daisy-chained register ring on its own 100 MHz clock. The block is flat, in
ASAP7, with 18 SRAM macros and 58,162 placed cells on an L-shaped outline
whose notch holds the formatter's buffer. It comes in two revisions: the base,
and an ECO revision in which the switching penalty doubles when the previous
pixel itself changed set.

![Routed layout of crm](runs/img/layout.png)

The picture shows run 29's routed layout of the base, drawn by `flow/scripts/picture.tcl`
(`make pnr-pictures`). SRAMs are grey-blue and the notch is dark grey. Lanes
0, 1 and 2 are red, green and blue: named registers in a light shade,
candidate and set-choice logic in a dark one. The ring station is purple,
other cells orange, filler and taps are left out, and the candidate regions
of the floorplan are pale yellow. The congestion map of run 29's global route
is `runs/img/congestion.png`, and the ECO revision's routed layout of run 31 is
`runs/img/run31_eco_layout.png`.

The rows beside the notch stop 1.08 um short of its south and west edges, as the core stops
short of the die's edges, so that no shape of the block lies in the notch. In release 1.1 the
short leg's top row ended exactly at the notch's south edge, and its top rail, the rail's vias and the rails of the
cells placed in that row lay 9 nm inside the notch along about 102 um. Its GDS also drew the
die's rectangle and the notch's placement blockage over the notch. `make check-outline` now
holds every drawn shape of the final DEF and GDS, and the abstract, to the L, and fails on
that floorplan (`runs/29-notch-inset.rst`).

The base is signed off on the new floorplan. Run 29 (flow of commit 73095bb) gave SIGNOFF
PASS with `signoff run signoff/crm.toml`: 29 checks passed (lock and record included; not applicable: frozen, antenna,
rebuilt, levels, faults), with setup +8.9 ps at SS, hold +10.9 ps at FF, 59.87 mW and 1.84% of
IR drop, and DRC, LVS and the routing checks clean. The final stage swapped 11 data cells of
the core reset's distribution to SLVT, which took setup from -2.7 to +8.9 ps at SS on the
flow's extraction. Every own check passes on that layout, the outline check included, and so
does the floorplan check, with 96.0%, 92.4% and 89.0% of lanes 0, 1 and 2's candidate logic
in their regions. The pending list is empty.

The ECO revision is signed off on run 29's layout. Run 31 (ECO stage of commit 928ddb0, with
the mend of commit 816c3ae) gave SIGNOFF PASS with `signoff run signoff/crm_eco.toml`: 30
checks passed (lock, frozen and record included; not applicable: antenna, rebuilt, levels,
faults), with 296 of the 300 allowed instances changed, setup +6.9 ps at SS, hold +7.7 ps at
FF, 59.89 mW and 1.84% of IR drop, and DRC, LVS and the routing checks clean. The frozen check
found no change of ports, clock tree, pins, pin order or outline against run 29. Every own
check passes on that layout, the outline check and the comparison of clock arrivals with the
base included (`runs/30-eco-on-run-29.rst`). Run 30, the first ECO on this layout, hung the
stay flop on a later leaf than the history flop and missed hold by 39.7 ps on the scan hop
between them, and the first sign-off of run 31 failed on 27 pins over the slew limit at SS
(327.6 ps against 320 ps), both mended as that record says.

Still open on runs 29 and 31:

- No release holds them yet: one `make signoff` of one commit from an empty folder has not
  built both. Run 29 took its first stages from a start that was stopped in placement, and
  run 31's mend ran alone on the routed database of a stage whose mend script was older.
  Run 32, one `make signoff` from an empty folder, built the base again and it passed
  sign-off and every own check (setup +4.7 ps at SS, hold +9.4 ps at FF, 4,466 hold
  buffers), but its ECO part had not finished when its record was written
  (`runs/32-clean-build.rst`). The same scripts at the same thread count did not repeat
  run 29's layout: the tree stage's hold repair added 4,092 buffers instead of 4,088.
- The base has 4,504 hold buffers and the ECO revision 4,503, against the design review's
  budget of about 4,200 (4,340 in run 24).
- The base's final stage needed SLVT swaps on the core reset's distribution into lane 1,
  whose capture leaf arrives 61 ps before the reset synchronizer's. Setup at SS is +8.9 ps
  in the base, into lane 1's line buffer, and +6.9 ps in the ECO revision, on lane 1's
  table-port read.
- The ECO leaves 4 of its 300 instances, little room for a second late change on this
  layout. Hold at FF is +7.7 ps, on lane 0's `valid_stage[6]` into `lowest_s7[0]`, and the
  worst slew at SS is 318.4 ps against 320 ps, on a select input of lane 2's set choice.

Release 1.1 holds both revisions as one `make signoff` built them from a clean checkout of
commit 6b4b521 (run 28), and both pass `signoff run --release` (section "Releases").

The ECO stage still routes every net of the layout again, the clock tree's wires included,
so the ECO revision's wires are new even where the change does not touch them (port register
skew moved from 38.6 to 37.4 ps at SS between runs 24 and 25). A route that keeps every wire
of the base except those of the nets that the change needs (`ECO_KEEP_WIRES=1`) has been
tried twice and has not passed sign-off. The router takes the kept nets as special nets and
does not check the corner spacing of new wires against them. Run 26 kept 57,909 nets, routed
2,015 again and ended with 0 router violations and the ring clock's arrival unchanged at
141.6 ps, but sign-off found 333 corner spacing markers between new and kept wires and a
short between a kept clock leaf and the M2 pin of a new full adder placed under it
(runs/26-eco-kept-wires.rst). Run 27 checked the spliced layout after each route round and
routed the nets at each marker again, but the nets routed again met other kept wires, and
the markers fell only from 339 to 195 in the second round (runs/27-eco-route-rounds.rst).
A probe that held the kept wires near the routed nets as routing obstructions instead left
no corner spacing marker in one round, but its session peaked at 42.5 GB of the machine's
47 GB. This stays open, and the default stays the full route.

## Releases

| Release | Commit | Build | Base | ECO revision | `signoff run --release` |
|---|---|---|---|---|---|
| 1.1 | 6b4b521 | run 28, one `make signoff` from a clean checkout with an empty build folder, 246 minutes | run 24's layout, rebuilt | run 25's layout, rebuilt | SIGNOFF PASS on both, 29 and 30 checks passed |
| 1.0 | f13ab57 | runs 19 and 21, built by that commit's stages | run 19's layout | run 21's layout | SIGNOFF PASS on both, 29 and 30 checks passed |

A release holds both revisions' GDS and hand-off views: `make views` writes the base's to
`build/views/`, and `make signoff-eco` the ECO revision's to `build/eco/views/`, with the
formatter pin order of `doc/pin_order.rst`.

Release 1.1 closes the base and the ECO revision on layouts that keep each lane's candidate
logic in its region, and it is built from committed files alone. Its sign-off figures equal
those of runs 24 and 25 (`runs/28-release-1.1.rst`). Still open in release 1.1:

- The ECO stage routes every net of the layout again, the clock tree's wires included. The
  route that keeps the base's wires has failed twice (runs 26 and 27), and a third attempt
  has not been made. In this release a register whose clock leaf gained no flop arrives up
  to 6.9 ps later at SS than in the base, and the ring clock 0.4 ps later.
- The ECO leaves 5 of its 300 instances and +5.8 ps of hold at FF on the history flop's scan
  hop in lane 0, little room for a second late change on this layout.
- The short leg's top row ends exactly at the notch's south edge, so its M1 and M2 rail, the
  rail's V1 vias and the rails of the cells in that row lie 9 nm inside the notch, and the GDS draws the die's
  rectangle and the notch's placement blockage over it. `make check-outline` fails on this
  floorplan. Run 29 mends the base; no release holds the mended layout yet.
- The base has 4,340 hold buffers, against the design review's budget of about 4,200.
- The closest setup paths are the base's own: lane 2's table-port read (+4.0 ps in the ECO
  revision) and the core reset into lane 2's pattern unit.

To build a release again, check out its commit into a folder of its own beside the locked
limits, with an empty `build/`, and run `make signoff` there. Release 1.1's build is run 28.
Release 1.0's commit built runs 19 and 21, and its rebuild has not been run since that
release was made.

## RTL freeze

The RTL is frozen. Later changes need a reason from a report, a review
finding or a failing test. The outline below is fixed from the frozen
netlist at 52% utilization over the L, and the locked limits hold it as a goal.

| Quantity | Value |
|---|---|
| Synthesized standard cells | 51,247 cells, 6,474.6 um2 (run 5's netlist, used unchanged in runs 10 and 14) |
| Scan growth (SDFH against DFFHQN) | 556.2 um2 over 7,629 flops |
| Macros | 18, 19,020.7 um2 |
| Bounding box (die) | 295.65 x 197.10 um |
| Notch at the northeast corner | 103.46 x 78.84 um, from (192.186, 118.260) |
| L area | 50,115.5 um2 |

## Targets

Timing is sign-off's, from extracted parasitics with propagated clocks and
5% derates, at SS, 0.63 V, 100 C for setup and at the worst of SS, TT and FF
for hold. Each run has a record under `runs/`, listed in its index.

| Target | Specification | Base | ECO revision | Run, commit |
|---|---|---|---|---|
| Core clock, setup | 841.7 ps at SS, 25 ps uncertainty | +8.9 ps at SS, +160.8 ps at TT, +214.5 ps at FF | +6.9 ps at SS, +161.7 ps at TT, +210.4 ps at FF | base run 29, 73095bb; ECO run 31, 816c3ae |
| Hold | met at SS and FF, 10 ps uncertainty | +17.1 ps at SS, +16.3 ps at TT, +10.9 ps at FF | +18.0 ps at SS, +17.3 ps at TT, +7.7 ps at FF | base run 29, 73095bb; ECO run 31, 816c3ae |
| Scan shift | 100 MHz | setup +210.4 ps at SS, hold as above; 8 chains shift in simulation | setup +200.5 ps at SS, hold as above; 8 chains shift in simulation (three with 1,207 flops) | base run 29, 73095bb; ECO run 31, 816c3ae |
| Port budgets | 330 ps in, 380 ps out, 5 ns on the ring | in the SDC from the mean clock arrival; sdc check passed | same SDC; sdc check passed | base run 29, 73095bb; ECO run 31, 816c3ae |
| Port register skew | within 5% of the period of the mean | 20.2 ps at SS, 22.8 ps at TT, 25.0 ps at FF | 20.2 ps at SS, 21.9 ps at TT, 24.4 ps at FF | base run 29, 73095bb; ECO run 31, 816c3ae |
| Clock pin slew at TT | at most 60 ps | 32.5 ps | 32.4 ps | base run 29, 73095bb; ECO run 31, 816c3ae |
| Peak throughput per lane | 1,188 Mpixel/s | 1,188.1 Mpixel/s | 1,188.1 Mpixel/s | base run 29, 73095bb; ECO run 31, 816c3ae |
| Pixel latency | at most one line plus 24 cycles | 14 cycles | 14 cycles | bench figures on each revision's RTL, base run 29, 73095bb; ECO run 31, 816c3ae |
| Set-choice recurrence | one pixel per lane per cycle, no added cycle | met, proved equal to the direct form | met, proved equal to its direct form at 6, 7 and 8 sets | `make proof` and `make eco-proof`, f13ab57 |
| Recurrence setup slack | at least 150 ps kept in the base | +325.9, +330.5, +294.5 ps in lanes 0, 1, 2 at SS | +361.9, +316.2, +291.3 ps in lanes 0, 1, 2 at SS | base run 29, 73095bb; ECO run 31, 816c3ae |
| SLVT cells | at most 25% | 7.6% of 58,162 cells | 7.8% of 58,401 cells | base run 29, 73095bb; ECO run 31, 816c3ae |
| Static IR drop | at most 2% per rail | 1.84% (12.9 mV) on VDD, 1.36% on VSS, at 59.87 mW, SRAMs at 2.5 mW | 1.84% (12.9 mV) on VDD, 1.36% on VSS, at 59.89 mW | base run 29, 73095bb; ECO run 31, 816c3ae |
| DRC, LVS, routing | clean | 0 DRC, LVS passed, 0 router violations, no global-route overflow | 0 DRC, LVS passed, 0 router violations | base run 29, 73095bb; ECO run 31, 816c3ae |
| Candidate logic in its region | at least 80% of each lane's cells after placement | 96.0%, 92.4%, 89.0% in lanes 0, 1, 2 | the base's placement, ECO cells beside the state flops | base run 29, floorplan check of 73095bb; ECO run 31, 816c3ae |
| Outline | 295.65 x 197.10 um (58,272 to 58,273 um2), every shape inside the L | 58,272.6 um2; outline check passed | same outline, pins and pin order (frozen check); outline check passed | base run 29, 73095bb; ECO run 31, 816c3ae |
| Placed cells | about 48,000, corrected to about 58,000 | 58,162, 4,504 hold buffers | 58,401, 4,503 hold buffers; 51,838 synthesized | base run 29, 73095bb; ECO run 31, 816c3ae |
| ECO size | at most 300 instances added, moved or resized | n/a | 295 added, 0 moved, 1 resized (56 removed); sign-off's eco_changed_cells 296 | ECO run 31, 816c3ae |

The base's figures are sign-off's on run 29 (flow of commit 73095bb), with the own checks on
the same layout. Its slack at TT and in mode shift, port register skew and clock pin slew are
from a second sign-off of that layout with `--record` at commit c36694a, which gave the same
figures and wrote them to `runs/signoff.csv`. The ECO revision's figures are sign-off's on run
31, the ECO stage on run 29's layout: its edit, placement and route ran at commit 928ddb0, and
its mend, final stage, views, sign-off and own checks with the ECO scripts of commit 816c3ae,
which differ from 928ddb0's only in the mend (`runs/30-eco-on-run-29.rst`). The recurrence
slack is the final stage's, and the hold buffer count the clock report's.

The ECO is larger than the requirements' estimate of one history flop per lane and about
40 to 90 gates in all. It adds two flops per lane and 289 gates, 295 instances in all. The
estimate assumes that the set-choice loop still compares each set's cost margin with the
penalty. The base's restructuring moved every compare a stage ahead of the loop, so the
doubled penalty needs a compare of its own ahead of the loop, on the one set that can need
it, and a second flop (`stay2_s7`) to hold the result. That set's cost and mask bit are
selected from the lane's six sets, and the select and compare take 74 of the 81 kit cells a
lane (section "Size" of the specification).

The estimate of about 48,000 placed cells is the requirements'. The specification corrects
it to about 58,000 from the measured figures, because six sets, the fewest allowed, already
synthesize to 51,247 cells (section Cells of the specification).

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
- SBY with Z3 and Yices, for the proofs
- jq, to read `design.json` in the bench figures and four-state scripts
- GNU patch, to apply the ECO's patches to a copy of the sources
- Python docutils, for the documents

## Running

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on the base,
the ECO revision's bench and coverage through `signoff run --only` on its
patched copy, the flow through placement, the floorplan check and `signoff run
signoff/crm.toml --early`. `make signoff` rebuilds everything from a clean
checkout: the base to GDS and its hand-off views, then the ECO revision on the
base's final database, with its own views. It runs `signoff run` on
`signoff/crm.toml` and `signoff/crm_eco.toml` and every own check on both
layouts, and fails if any of them failed. It took 246 minutes on 8
threads in run 28. In run 29 the base's part alone took about five and a half hours on a
machine whose router ran at about half run 28's speed. Each step can also be run alone:

| Command | What it does |
|---|---|
| `make bench` | runs the testbench, mutants and coverage through `signoff run --only` |
| `make proof` | proves the restructured recurrence of both revisions equal to their direct forms, and a gradient mutant harmless |
| `make place` | runs the flow through placement |
| `make check-floorplan` | holds the placed design to the floorplan, region share, scan, port buffer and ECO room targets |
| `make early` | runs `signoff run signoff/crm.toml --early` on the placed design |
| `make pnr-gds` | runs the flow to the filled layout and its GDS (`build/pnr/6_final.*`) |
| `make views` | writes the hand-off views to `build/views/` |
| `make pin-order` | writes the formatter pin order table `doc/pin_order.rst` from the final layout |
| `make check-pin-order` | compares a layout's formatter pin order with that table |
| `make pnr-pictures` | draws the routed layout and the congestion map |
| `make hold-classes` | counts the hold buffers of the final layout by path class |
| `make check-scan-shift` | shifts all eight scan chains of the final netlist in Icarus |
| `make check-four-state` | runs the RTL from an all-X start in Icarus and checks the control outputs |
| `make check-bench-figures` | checks the bench's latency and throughput |
| `make check-vt` | checks the SLVT share of the final layout |
| `make check-utilization` | measures utilization over the L |
| `make check-outline` | holds every drawn shape of the final DEF and GDS, and the abstract, to the L |
| `make clock-report` | prints the clock latency, port register skew, hold buffer count and set-choice loop slack |
| `make eco-src` | applies the patches of `eco/` to a copy of the sources under `build/eco/src` |
| `make eco-bench` | runs the ECO revision's bench, mutants and coverage through `signoff run --only` |
| `make eco-proof` | proves the ECO's restructured form and shows three broken copies failing |
| `make eco-size` | maps the ECO logic and counts its cells per lane |
| `make eco-synth` | synthesizes the patched RTL (`build/eco/flow/results/crm/1_synth.v`) |
| `make eco-trial` | runs the ECO's edit and placement only and times its paths on the placement estimate |
| `make eco-layout` | runs the ECO on the base's final database to its GDS (`build/eco/pnr/6_final.*`); `ECO_KEEP_WIRES=1` keeps the base's wires, which has not passed sign-off (runs 26 and 27) |
| `make eco-arrivals` | compares the clock arrival at every register of the ECO layout with the base's |
| `make signoff-base`, `make signoff-eco` | one revision's part of `make signoff` |
| `make signoff` | both revisions on a fresh build, and the full sign-off |

Each own check has a `-fault` target that runs it on a broken input and
passes only when the check fails there.

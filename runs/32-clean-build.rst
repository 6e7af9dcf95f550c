Run 32: one make signoff from an empty folder
=============================================

Run 32 is ``make signoff`` in a checkout of its own with ``build/`` linked to an empty
folder under ``/var/cache``, at the Makefile's pinned thread counts. It started at commit
816c3ae. During the base's repair stage the checkout was moved to commit f04a73b, which
differs from 816c3ae only in documents, run records and the ECO's make rules (content
stamps instead of file dates). Every base stage had already read its scripts, and the base's
stamps hash the same files in both, so the base is the build of either commit. The ECO part
ran with f04a73b's rules. The run's purpose is a release: both revisions from committed
files alone, on the floorplan of run 29.

Base
----

Placement repeated run 29's figures exactly (WNS +4.1 ps with ideal clocks, 58,690
instances, the same cells in each region), and the clock tree built the same 999 buffers
with the same macro and lane arrivals. The placed database differs from run 29's in
content, and the tree stage's hold repair then added 4,092 buffers instead of 4,088. From
there the layout is a new one. The same scripts at the same thread count therefore do not
repeat a layout exactly on this machine, and a figure of run 29 is not one of run 32.

::

    cts: WNS 0.4 ps, TNS 0.0 ps, hold WNS 10.3 ps, hold TNS 0.0 ps
    grt: WNS -181.1 ps, hold WNS -1.6 ps before repair
    grt: WNS -31.9 ps, TNS -258.3 ps, hold WNS 7.6 ps, hold TNS 0.0 ps
    route: routed after 4593 s
    repair: WNS 14.8 ps, TNS 0.0 ps, hold WNS -6.3 ps, hold TNS -6.3 ps from extraction
    repair: 77 cells added, 0 removed, 1 resized, 0 moved; 143 nets changed
    repair: routed after 4337 s in 1 attempts
    final: WNS 4.7 ps, TNS 0.0 ps, hold WNS 9.0 ps, hold TNS 0.0 ps from extraction
    final: 0 data cells of late paths swapped to SLVT; WNS 4.7 ps, TNS 0.0 ps, hold WNS 9.0 ps, hold TNS 0.0 ps
    clock_report: clk slow 222 port registers, from -20.7 to +15.5 ps of the mean
    clock_report: 4466 hold buffers
    loop_slack: lane 0 set-choice loop +325.9 ps over 3 registers, code table read +498.4 ps, level table read +166.9 ps, at SS
    loop_slack: lane 1 set-choice loop +323.6 ps over 3 registers, code table read +510.3 ps, level table read +127.6 ps, at SS
    loop_slack: lane 2 set-choice loop +288.2 ps over 3 registers, code table read +519.2 ps, level table read +144.6 ps, at SS

Global routing left no overflow (M2 22.8%, M3 24.2% of resources used). Detailed routing
took seven passes (13,441, 1,584, 1,009, 26, 2, 2 and 0 violations), and the route after
repair seven as well (13,669, 1,690, 985, 31, 1, 1 and 0). The final stage found no path
under +3 ps, so it swapped no cell, where run 29 needed eleven SLVT swaps on the core
reset's distribution into lane 1.

``signoff run signoff/crm.toml -j 8`` in ``make signoff`` ended::

    figures: bench_peak_mpixels_per_s=1188.1 synth_cells=51247 die_area_um2=58273 core_area_um2=57213 cell_area_um2=7797.1 wire_length_um=4.5687e+05 power_mw=59.863 period_ns=0.8417 setup_slack_ns=0.004749 hold_slack_ns=0.00942 timed_endpoints=34961 ...
    SIGNOFF PASS crm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup was +4.7, +164.8 and +216.4 ps at SS, TT and FF, the worst at SS again lane 1's
``valid_stage[1]`` into its first line buffer SRAM. Hold was +18.6, +15.8 and +9.4 ps, the
worst at FF from ``scan_in[5]`` into a scan input of lane 2's candidate unit. Shift setup was
+197.5 ps at SS. Port register skew read 20.9, 22.3 and 24.3 ps at SS, TT and FF, and the clock
pin slew 33.0 ps at TT. Power was 59.86 mW and IR drop 1.84% on VDD and 1.36% on VSS. DRC,
LVS and the routing checks were clean. The mutants check kept run 29's survivors (10, 15,
20, 32, 98 and 105). The sign-off run took 32 minutes. The worst paths are in
``runs/32-worst-paths.txt``.

Every own check of the base passed: the scan shift of all eight chains, the four-state run,
the bench figures (14 cycles, 1,188.1 Mpixel/s), SLVT at 7.6%, utilization 52.0% over the L,
the outline check (0 of 10,042,972 DEF and 0 of 27,911,624 GDS shapes outside the L, the
abstract's outline the L), and the formatter pin order of ``doc/pin_order.rst``.

================================ ================= =================
Figure                           Run 29            Run 32
================================ ================= =================
Placed cells                     58,162            58,108
Hold buffers                     4,504             4,466
Final SLVT swaps                 11                0
Setup at SS (sign-off)           +8.9 ps           +4.7 ps
Hold at FF (sign-off)            +10.9 ps          +9.4 ps
Port register skew, clk, SS      20.2 ps           20.9 ps
Set-choice loop, lanes 0, 1, 2   +325.9, +330.5,   +325.9, +323.6,
                                 +294.5 ps         +288.2 ps
Power                            59.87 mW          59.86 mW
================================ ================= =================

ECO revision
------------

The ECO part began after the base's checks, with the patched copy and its synthesis. Its
edit and route were still running when this record was written, and the run was then
stopped in the ECO route, about 50 minutes into it. The ECO revision of run 32 has no
layout or sign-off, and run 32 is not a release. The ECO stages now keep
content stamps, so a later ``make signoff`` in the same folder reuses the base, and each ECO
stage that finished, while its inputs stay the same.

Not checked
-----------

The ECO revision of this build has no layout and no sign-off. No release was made, and
``signoff run --release`` was not run on either revision.

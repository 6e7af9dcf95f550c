Run 28: one clean build of both revisions for release 1.1
=========================================================

Run 28 is the build from which release 1.1 is made. Commit 6b4b521 was cloned into a folder
of its own beside the locked limits, with ``build/`` linked to an empty folder, and ``make
signoff`` ran there once at the Makefile's pinned thread counts. It built the base to GDS
and its views, ran ``signoff run signoff/crm.toml`` and every own check on it, then built
the ECO revision on the base's final database and did the same with
``signoff/crm_eco.toml``. On that build, ``signoff run --release`` was then run on both
configurations. The ECO stage of this commit routes every net again, as in run 25.

Run 27 and its probes ran beside this build on the same machine, so its times are longer
than the build needs alone. The base reached its GDS 2 hours 27 minutes after the start,
and its checks ended after 3 hours 1 minute.

Base
----

::

    figures: bench_peak_mpixels_per_s=1188.1 synth_cells=51247 die_area_um2=58273 core_area_um2=57213 cell_area_um2=7783.8 wire_length_um=4.5638e+05 power_mw=59.874 period_ns=0.8417 setup_slack_ns=0.00456 hold_slack_ns=0.010936 timed_endpoints=34961 exceptions=23 excepted_endpoints=1906 max_delays_ns=0.8417
    SIGNOFF PASS crm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: base, all checks passed

The layout is run 24's. Every figure of sign-off's line above equals run 24's, as do the
clock report (4,340 hold buffers, port register skew from -20.8 to +38.8 ps at SS, ring clock
mean 141.6 ps) and the own checks (SLVT 7.3% of 58,013 cells, 52.0% over the L at
synthesis, eight chains shifting). The worst-path excerpt of this build's sign-off reports,
made by ``scripts/path_excerpt.py``, is identical line for line to
``runs/24-worst-paths.txt`` after its title line. ``signoff run signoff/crm.toml --release``
on the same build gave::

    SIGNOFF PASS crm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO revision
------------

::

    eco: 728 nets changed, every signal net to route again
    eco: round 1, attempt 1 routed in 2120 s
    eco: round 1 left 0 routing violations
    eco: ECO flops setup +72.5 ps, hold -2.9 ps; design WNS 4.0 ps, hold WNS -2.9 ps from extraction
    eco: lane\[0\].u_lane.u_set_choice.h$_DFF_P_ to SDFHx1_ASAP7_75t_R, hold slack -2.9 to +5.8 ps
    eco: 295 changed instances against the limit of 300
    eco-pnr: 8 detailed routing passes in 1 attempts, 0 violations after the last
    eco_final: WNS 4.0 ps, TNS 0.0 ps, hold WNS 5.8 ps, hold TNS 0.0 ps from extraction
    clock_report: clk slow 221 port registers, from -20.9 to +37.6 ps of the mean
    clock_report: ring_clk slow 243 pins, latency min 128.1 mean 142.0 max 201.9 ps
    loop_slack: lane 0 set-choice loop +358.5 ps over 4 registers, code table read +483.2 ps, level table read +159.1 ps, at SS
    loop_slack: lane 1 set-choice loop +382.2 ps over 4 registers, code table read +503.8 ps, level table read +132.2 ps, at SS
    loop_slack: lane 2 set-choice loop +391.3 ps over 4 registers, code table read +499.1 ps, level table read +149.7 ps, at SS

The layout is run 25's: the same route of eight passes, the same flavor swap, 295 changed
instances, and setup, hold and loop slack as recorded there. Sign-off and the own checks::

    figures: bench_peak_mpixels_per_s=1188.1 synth_cells=51838 die_area_um2=58273 core_area_um2=57213 cell_area_um2=7822.1 wire_length_um=4.6008e+05 power_mw=59.891 period_ns=0.8417 setup_slack_ns=0.004047 hold_slack_ns=0.005811 timed_endpoints=34985 exceptions=23 excepted_endpoints=1906 max_delays_ns=0.8417 eco_changed_cells=295
    SIGNOFF PASS crm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    scan_shift: PASS, 8 chains shift with the lengths, inversions and flop order of build/eco/pnr/5_scan_chains.txt
    check_vt: PASS SLVT is 7.4% of the cells, at most 25%
    check_utilization: PASS 52.1% over the L at synthesis, target 52% +- 1, notch empty
    signoff: ECO, all checks passed
    signoff: both revisions passed

Each of the fifteen ECO figures in ``runs/signoff.csv`` (run 25's record run) equals this
build's. The worst setup and hold paths at SS and FF are in ``runs/28-eco-worst-paths.txt``,
which stands for run 25's layout as well, since that run's own reports were overwritten
before an excerpt was made. Setup is led by lane 2's table-port read (+4.0 ps) and the core
reset into lane 2's pattern unit (+7.9 ps), and hold at FF by the scan hop from the history
flop to ``stay2_s7`` in lanes 0 and 2 (+5.8 and +8.3 ps).

``make eco-arrivals``, new in ``make signoff`` since run 25, timed this full-route layout
against the base, each on its own extraction::

    arrivals: unchanged leaves, largest move at slow +6.90 ps, lane[2].u_lane.u_candidate.carried_s5[5][3]$_DFF_P_/CLK (clk)
    arrivals: unchanged leaves, largest move at fast +5.61 ps, lane[2].u_lane.u_candidate.carried_s5[5][3]$_DFF_P_/CLK (clk)
    arrivals: clk slow mean 375.73 ps in the base, 376.10 ps in the ECO layout, over 7404 pins
    arrivals: ring_clk slow mean 141.60 ps in the base, 142.01 ps in the ECO layout, over 243 pins

With every wire routed again, a register whose leaf gained no flop moves by up to 6.9 ps at
SS, against 5.2 ps in run 26, whose route kept those wires, and the ring clock moves by
0.4 ps, against 0.02 ps there.

``make signoff`` ended after 246 minutes. ``signoff run signoff/crm_eco.toml --release`` on
the same build then gave::

    SIGNOFF PASS crm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 is made on this build. What stays open with it is listed in the README.

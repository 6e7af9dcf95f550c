Run 19: port register moves with the clock wire counted
=======================================================

Run 19 repeats the repair and final stages on run 13's routed layout with the repair stage of
commit d453182. Only the choice of leaf for late port registers differs from run 17.

Cause
-----

Sign-off on run 17 ended SIGNOFF OPEN with 28 checks passed and one item open::

    fail port_skew/func/SS/clk: 0.042338 ns (at most 0.042085), lane[1].u_table_port.u_sync_request.stage1$_DFF_P_/CLK at 0.4219, mean 0.3795; 1 of 221 port registers over

The repair stage had moved that register from leaf 26 to leaf 23 of the ungated tree,
because leaf 23's registers arrived 4.1 ps earlier. Those registers lie within 2.3 um of
their driver on average, and this one 25.8 um away, so its own clock wire took back all
that the leaf gave.

Fix
---

The estimate of a register's arrival on another leaf now adds 0.17 ps for every um that it
lies further from the leaf's driver than the leaf's own registers do, the figure that run 17
measured, and the reach grows from 30 to 40 um. On run 13's routed layout the synchronizer
then goes to leaf 25, estimated at +38.0 ps, and the other 15 moves are those of run 17.

Result
------

A second ``make`` started by mistake during the run rewrote the stage's log, and was stopped
at once, before its own repair began. The stage's lines before routing were read from the log
while the route was running, before that happened::

    repair: WNS 4.3 ps, TNS 0.0 ps, hold WNS 12.2 ps, hold TNS 0.0 ps after repair, changed nets estimated
    repair: 62 cells added, 0 removed, 2 resized, 0 moved; 122 nets changed
    repair: wires of 59401 nets removed

The list of moved registers is gone with the log; the same code on the same input, run
alone, gives the 16 moves above. The route ran seven passes (13,500, 1,585, 1,099, 22, 1, 1 and 0
violations) in 2,109 s. The final stage's figures from extraction::

    final: WNS 4.3 ps, TNS 0.0 ps, hold WNS 5.3 ps, hold TNS 0.0 ps from extraction
    clock_report: clk slow 222 port registers, from -19.3 to +40.1 ps of the mean
    clock_report: clk fast 222 port registers, from -12.5 to +40.7 ps of the mean
    clock_report: 4369 hold buffers
    loop_slack: lane 0 set-choice loop +316.3 ps over 3 registers, code table read +445.2 ps, level table read +165.1 ps, at SS
    loop_slack: lane 1 set-choice loop +370.6 ps over 3 registers, code table read +495.0 ps, level table read +103.2 ps, at SS
    loop_slack: lane 2 set-choice loop +410.9 ps over 3 registers, code table read +488.1 ps, level table read +115.7 ps, at SS

================================== ================= =================
Figure (final stage)               Run 17            Run 19
================================== ================= =================
Setup WNS at SS                    +2.9 ps           +4.3 ps
Hold WNS, SS and FF                +4.8 ps           +5.3 ps
Port registers at SS               -20.3 to +42.5 ps -19.3 to +40.1 ps
Port registers at FF               -13.2 to +41.6 ps -12.5 to +40.7 ps
================================== ================= =================

Sign-off
--------

``signoff run signoff/crm.toml --record`` on this layout ended::

    figures: ... setup_slack_ns=0.004278 hold_slack_ns=0.004318 ... power_mw=59.924 ...
    SIGNOFF PASS crm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Port skew read 39.9 ps at SS and 40.6 ps at TT and FF (lane 0's ``pattern[3]``), clock pin
slew 32.7 ps at TT, hold 15.1, 12.9 and 4.3 ps at SS, TT and FF, and mutants 86.7% (control
90%). The own checks on the same layout passed: scan shift through the eight chains, SLVT at
7.1% of 57,911 cells, utilization 52.0% over the L at synthesis, the pin order, and the
hold buffer classes (4,369 in all). The four-state run and the bench figures read only the
RTL, and passed on it with run 17's layout (latency 14 cycles, 1,188.1 Mpixel/s).

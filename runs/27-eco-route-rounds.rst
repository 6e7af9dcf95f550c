Run 27: the held-wire ECO route in checked rounds, stopped
==========================================================

Run 27 is the second attempt at an ECO route that keeps the base's wires. It is the ECO
stage of commit f23898a with ``ECO_KEEP_WIRES=1`` on run 24's layout, at eight threads. The
route did not converge and was stopped in its third round, so there is no layout, no
extraction and no sign-off run for it. The stage's default stays the full route of run 25.

Cause carried over from run 26
------------------------------

Run 26 held every unchanged net as a special net and routed the released nets alone. Its
router ended with 0 violations, but sign-off's routing check found 333 corner spacing markers
and one short. Every one of them lies between a released net and a held one, and none
between two released nets. The router checked the released wires against each other, but
not the corner spacing rule of M2 and M3 (0.02 um between convex corners) against the held
special nets.

Change
------

The stage now routes in rounds. After each round, the new wires are spliced into the
layout, and ``eco/eco_check.tcl`` checks that layout with every net regular, using the
router's own rule check (``drt::check_drc``) in three strips of the die on tile grids of
1.86 and 3.0 um. The nets on both sides of every marker that names a routed net are routed
again in the next round, with every other wire held, the earlier rounds' wires too. Markers
between held wires alone are left. Run 26's patched layout, with the released nets not yet
routed, already had 251 markers on the 1.86 um grid: 236 of a single net, mostly end-of-line
keep-out, 14 between two held nets, and the short at the new full adder's pin. Sign-off
passed run 24 with the same held wires.

Run on run 26's spliced layout before this run, the check named all 330 net pairs of
sign-off's 334 routing markers there, in six sessions of about a minute and 10 GB each.
On the DEF's own 0.57 um tile grid the whole die took 30 GB and five minutes.

Result
------

::

    eco: 728 nets changed and 1253 nets cross the new cells, to route again
    eco: 5 nets lost their wires in the global route with their pins unchanged
    eco: round 1 routed 1986 nets, 3787 s
    eco_route: 8 routing violations
    eco: round 1 left 339 rule markers on routed nets in the spliced layout, and 124 between held wires alone, checked in 229 s
    eco: round 2 routes 549 nets named by the check
    eco: round 2 routed 549 nets, 2713 s
    eco_route: 2 routing violations
    eco: round 2 left 195 rule markers on routed nets in the spliced layout, and 121 between held wires alone, checked in 208 s
    eco: round 3 routes 313 nets named by the check

===== ====== =============================== ======================
Round Nets   Router violations by pass       Markers on routed nets
===== ====== =============================== ======================
1     1,986  2,919, 686, 601, 54 ... 8       339
2     549    2,051, 559, 460, 61 ... 2       195
3     313    1,698, 582, 474, 71, 32, 29     not checked, stopped
===== ====== =============================== ======================

Corner spacing between a routed and a held net makes up nearly all of the markers in both
checks.

Round 2 removed the markers of round 1, and its 549 nets made 195 new ones against held
wires, again corner spacing almost entirely. At about one marker for every three nets routed
again, the count falls by about 40% a round, so the stage's six rounds would end near 40
markers. The run was stopped in round 3's seventh pass for that reason. The cause is
unchanged. Each net routed again meets held wires that the router does not check for
corner spacing, so checking after the route moves the markers but does not end them.

The route ran beside a clean build of both revisions (eight threads each on 15 cores), so
its times are longer than the stage needs alone. Round 1 took 63 minutes, against 35 for
run 26's first attempt. The route sessions peaked at 17.2 GB.

What was not done
-----------------

- No layout was written, so there is no extraction, clock arrival comparison, ECO size or
  sign-off figure for this run.
- No held-wire route has passed sign-off yet. A third attempt needs the held wires in a form
  that the router checks with every rule. Two forms have been tried. Held as special nets,
  they are not checked for corner spacing (runs 26 and 27). Left as routed nets with their
  guides cleared, the router took up the whole die (the probe in run 26's record).
- A probe tried a third form after the run. Every held shape of round 2's layout became a
  routing obstruction on its layer (2,199,592 obstructions for 59,611 nets, made in 32 s),
  and round 3's 313 nets were routed among them. The router's count went 3,547, 907, 911,
  217, 123, 85, 56, 51, 51 and 33 in ten passes, against 1,698 to 29 in seven with special
  nets, and the session grew to 33 GB. It was stopped there to leave memory for the clean
  build's ECO route, so neither its final count nor a check of its wires is known.
- A second probe made obstructions only of the 24,016 held nets with a shape within 0.5 um
  of round 3's guides (1,101,777 obstructions) and held the other 35,595 nets as special
  nets. Beside the clean build the kernel ended it twice for memory, and it was stopped once.
  Run alone after that build, at eight threads, it routed round 3's 313 nets in 2,153 s, with
  the router's count going 3,559, 920, 881, 173, 100, 64 and ending at 24 after 24 passes
  (21 end-of-line keep-out, 2 metal spacing, 1 end-of-line spacing). Its wires were spliced
  into round 2's layout and checked as in the rounds:

  ======================================== ================== ======================
  Round 3's 313 nets                       Special nets       Obstructions near them
  ======================================== ================== ======================
  Markers on them before the round         201                201
  Markers on them after the round          not checked        25
  Corner spacing among those               n/a                0
  Session peak                             13.3 GB, stopped   42.5 GB
  ======================================== ================== ======================

  So with obstructions the router kept the corner spacing to the held wires, and what was
  left is the router's own count, end-of-line rules that it saw and did not clear in 24
  passes. The peak of 42.5 GB on a 47 GB machine is the obstacle to using it as it stands.

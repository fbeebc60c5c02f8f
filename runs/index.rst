.. ------------------------------------------------------------------
.. index.rst  Table of implementation runs
.. ------------------------------------------------------------------

====
Runs
====

Each row is one run of the flow or of the sign-off command that decided
something, failed runs included. Setup figures are at the slow corner in
``func`` mode, hold figures the worse of the fast and slow corners. Stage
estimates before routing use placement parasitics; routed and sign-off
figures use extracted parasitics. Areas are standard-cell area without the
macros (22,880 µm²). The record of each run is in the file named in the
last column.

==  ==================  ===========  =========  =======  =========  ========  ======  ===========  ====================================
#   Stage reached       Commit       WNS (ps)   TNS      Hold (ps)  Overflow  DRC     Area (µm²)   Record
==  ==================  ===========  =========  =======  =========  ========  ======  ===========  ====================================
1   placement           16c8da0      +84.6      0        not run    0         —       9,110        ``01-trial-placement.rst``
2   clock tree          a165cbe¹     −174       —        −311       —         —       —            ``02-clock-tree-and-route.rst``
3   clock tree          a165cbe¹     +82.4      0        −93        —         —       —            ``02-clock-tree-and-route.rst``
4   detailed route      a165cbe¹     —          —        —          0         4,662²   —            ``02-clock-tree-and-route.rst``
5   detailed route      a165cbe¹     —          —        —          0         6,919    —            ``02-clock-tree-and-route.rst``
6   ECO and GDS         a165cbe      +115.4     0        +5.4       0         0        10,347       ``02-clock-tree-and-route.rst``
7   sign-off            a165cbe      +121.1     0        +8.1       0         0        10,355       ``03-first-signoff.rst``
8   IR, grid, DRC       6ec014e      +77.7³     0        +7.0³      0         0        10,719³      ``04-power-grid.rst``
9   sign-off            6ec014e      +94.2      0        +5.8       0         0        10,727       ``05-signoff.rst``
10  sign-off            2e87b67      +94.2      0        +5.8       0         0        10,727       ``06-signoff-repeat.rst``
11  ECO and GDS         b279070¹     +127.7     0        +7.4       0         0        10,686       ``07-pins-grid-clock.rst``
12  clock tree          b279070¹     +96.3      0        +5.5       —         —        —            ``07-pins-grid-clock.rst``
13  sign-off            b279070      +143.9     0        +6.6       0         0        9,968        ``07-pins-grid-clock.rst``
14  sign-off            e2f2023      +123.8     0        +8.2       0         0        10,012       ``08-release.rst``
15  release sign-off    082c61d      +123.8     0        +8.2       0         0        10,012       ``08-release.rst``
16  release sign-off    ee17f07      +123.8     0        +8.2       0         0        10,012       ``08-release.rst``
17  ECO sign-off        c4cf9d5¹     +113.7     0        +8.3       0         0        10,023       ``09-release-1.1.rst``
18  sign-off, both      bea1d7c      +123.8⁴    0        +8.2⁴      0         0        10,012⁴      ``09-release-1.1.rst``
19  ECO sign-off        9d9828a      +111.5     0        +7.6       0         0        10,017       ``09-release-1.1.rst``
20  release, both       befbafa      +111.5⁵    0        +7.6⁵      0         0        10,017⁵      ``09-release-1.1.rst``
21  ECO sign-off        b2f4e28¹     —          —        —          —         —        —            ``10-release-1.2.rst``
22  ECO sign-off        b2f4e28      +109.5     0        +7.6       0         0        10,238       ``10-release-1.2.rst``
23  ECO sign-off        fcc0a77      +109.5     0        +7.6       0         0        10,238       ``10-release-1.2.rst``
24  release, all three  be056d0      +109.5⁶    0        +7.6⁶      0         0        10,238⁶      ``10-release-1.2.rst``
25  ECO sign-off        8d16ef7¹     +109.5     0        +7.6       0         —⁷       10,238       ``11-release-1.3.rst``
26  ECO sign-off        8d16ef7¹     +109.5     0        +7.6       0         0        10,238       ``11-release-1.3.rst``
27  ECO sign-off        f3e4d02      —          —        —          —         —        —            ``11-release-1.3.rst``
28  ECO sign-off        f3e4d02      +109.5     0        +7.6       0         0        10,238       ``11-release-1.3.rst``
29  release, all four   e8b8d79      +109.5⁸    0        +7.6⁸      0         0        10,238⁸      ``11-release-1.3.rst``
30  clock tree          8f506c1      +60.4⁹     0        —          —         —        —            ``12-release-1.4.rst``
31  ECO and GDS         8f506c1      +38.4      0        +8.1       0         0        9,976        ``12-release-1.4.rst``
32  sign-off            8f506c1      +53.7      0        +7.7       0         0        —            ``12-release-1.4.rst``
33  sign-off            e52ee96      +46.4      0        +8.1       —         0        10,223       ``12-release-1.4.rst``
34  sign-off            ea2dc02      +68.1      0        +5.2       1¹⁰       0        10,271       ``12-release-1.4.rst``
35  clock tree          fa4b799      —          —        —          —         —        —            ``12-release-1.4.rst``
36  release, all five   c4de376      +68.1¹¹    0        +5.2¹¹     1¹¹       0        10,271¹¹     ``12-release-1.4.rst``
37  ECO and GDS         432526b¹     +115.8¹²   0        +6.7¹²     3         0        10,420¹²     ``13-grade-margin.rst``
38  sign-off            432526b      +126.8     0        +6.6       3         0        10,436       ``13-grade-margin.rst``
39  release, all five   ca70449      +126.8¹³   0        +6.6¹³     3¹³       0        10,436¹³     ``13-grade-margin.rst``
40  ECO trial           ca70449      +108.1¹⁴   —        —          —         —        —            ``13-grade-margin.rst``
41  power run           391304b      —          —        —          —         —        10,238¹⁵     ``14-low-power.rst``
42  threshold trial     fd1e912¹     +55.2¹⁶    0        +13.7¹⁶    —         —        —            ``14-low-power.rst``
43  ECO and GDS         fd1e912¹     +65.1¹⁶    0        +12.2¹⁶    —         —        —            ``14-low-power.rst``
44  ECO and GDS         fd1e912¹     +63.6¹⁶    0        +12.4¹⁶    —         —        —            ``14-low-power.rst``
45  sign-off            fd1e912      +102.6     0        +7.4       1         0        10,128       ``14-low-power.rst``
46  power run           fd1e912¹     +88.1¹⁶    0        +7.7¹⁶     —         —        —            ``14-low-power.rst``
47  ECO and GDS         fd1e912¹     +94.7¹⁶    0        +9.6¹⁶     1         —        —            ``14-low-power.rst``
48  release, all six    bfeebeb      +102.6¹⁷   0        +7.4¹⁷     1¹⁷       0        10,128¹⁷     ``14-low-power.rst``
49  ECO sign-off        2e30d5b      +109.5     0        +7.6       0         0        10,238       ``15-release-1.6.rst``
50  ECO sign-off        2e30d5b      +126.8     0        +6.6       3         0        10,436       ``15-release-1.6.rst``
51  ECO sign-off        2e30d5b      +102.6     0        +7.4       1         0        10,128       ``15-release-1.6.rst``
52  release 1.6         30566f9      +109.5¹⁸   0        +7.6¹⁸     0¹⁸       0        10,238¹⁸     ``15-release-1.6.rst``
53  faults, bench       9cfc653¹⁹    —          —        —          —         —        —            ``16-address-decode.rst``
54  bench checks        9cfc653      —          —        —          —         —        —            ``16-address-decode.rst``
55  release 1.6         9cfc653      +109.5     0        +7.6       0         0        10,238       ``16-address-decode.rst``
56  release 1.6         9cfc653      +126.8     0        +6.6       3         0        10,436       ``16-address-decode.rst``
57  release 1.6         9cfc653      +102.6     0        +7.4       1         0        10,128       ``16-address-decode.rst``
==  ==================  ===========  =========  =======  =========  ========  ======  ===========  ====================================

¹ Intermediate versions of the flow scripts that the commit holds in their
final form. ² Macro pins without an access point, before routing started.
³ Figures of the flow (``make layout``); the sign-off run of grid,
routing, IR and DRC measured no timing. ⁴ Release 1.0's figures; the ECO
sign-off of the same run failed ``equiv`` and was stopped. ⁵ Release 1.1's
figures; release 1.0's equal those of run 18. ⁶ Release 1.2's figures;
those of releases 1.0 and 1.1 equal those of runs 18 and 20. ⁷ Stopped by
a full disk. ⁸ Release 1.3's figures; those of releases 1.0, 1.1 and 1.2
equal those of runs 18, 20 and 24. ⁹ Placement estimate; the clock tree
stage stopped on its budget. ¹⁰ One track on one gcell edge after the
global route's extra passes; the detailed route ended with no violation.
¹¹ The 1.0 GHz grade's figures; those of releases 1.0 to 1.3 equal those
of runs 18, 20, 24 and 29. ¹² Trial b of three, in the flow's timer on
the routed block; trials a and c are in the record. ¹³ The grade's
figures; those of releases 1.0 to 1.3 equal those of runs 18, 20, 24 and
29. ¹⁴ The flow's timer on the routed block with a power recovery that
the repair took back. ¹⁵ Release 1.3's power at TT alone, with the
measures of the grade's run 38. ¹⁶ The flow's timer on the routed block
after the threshold recovery. ¹⁷ The revision's figures, equal to run
45's; those of releases 1.0 to 1.4 equal those of runs 18, 20, 24, 29
and 38. ¹⁸ Release 1.6 at 900 MHz; the grade's and the revision's equal
runs 50 and 51. ¹⁹ Release 1.6's testbench without the test of the
address decode (``MEND_BENCH_PATCH`` empty).

Runs 11 and 12 judged the pins, the grid and the clock tree on the way to
commit b279070, and run 13 is its sign-off in the working folder, which
failed only the ``record`` check against run 10's figures. Run 14 signed
off the release candidate from a clean clone and recorded its figures. Run
15 passed the release bars on commit 082c61d, whose timing models then
failed the project's own check, and run 16 signed off release 1.0, commit
ee17f07. Runs 17 to 20 made release 1.1, an ECO on release 1.0's routed
database: run 17 signed off the first ECO in the working folder, run 18
recorded release 1.0's figures with ``scan_en`` timed from a clean clone,
run 19 recorded those of the ECO in the working folder, and run 20 signed
off both releases from a clean clone of commit befbafa. Runs 21 to 23
made release 1.2, spare cells on release 1.1's routed database, in the
working folder: run 21 stopped on a netlist that the sign-off could not
read, run 22 passed every check but ``record``, and run 23 recorded the
figures. Run 24 signed off all three releases from a clean clone of
commit be056d0. Runs 25 to 28 made release 1.3, the metal fix of review
finding D3 on release 1.2's routed database, in the working folder: run
25 failed ``frozen`` on exceptions that matched no change and was stopped
by a full disk in ``drc``, run 26 passed every check but ``record``, run
27 was killed for want of memory beside a CI run, and run 28 recorded the
figures. Run 29 signed off all four releases from a clean clone of commit
e8b8d79. Runs 30 to 35 made the 1.0 GHz grade in the working folder: runs
30 to 32 without spares (run 30 stopped on the tree budget, run 32 failed
``record`` alone), run 33 with the spares (its spare coverage failed),
run 34 recorded the grade's figures, and run 35 tried the spare
flip-flops as tree sinks and stopped on the tree budget. Run 36 signed
off all five releases from a clean clone of commit c4de376, with the
grade's spare reach failing as a listed miss. Runs 37 and 38 raised the
grade's setup margin for that reach in the working folder: run 37 was
three trials of the repair targets, and run 38 recorded the grade's
figures. Run 39 signed off all five releases from a clean clone of
commit ca70449, and run 40 tried a power recovery on the grade's routed
block. Runs 41 to 47 made release 1.5, the grade's low-power revision, in
the working folder: run 41 measured where the grade's power and leakage
went, runs 42 to 44 tried the threshold recovery, the delay cells in the
hold repair and wider clock spacing on trial layouts, run 45 signed off
the revision and recorded its figures, run 46 tried the grade's placement
under the revision's settings, and run 47 a higher routed repair target.
Run 48 signed off all six releases from a clean clone of commit
bfeebeb. Runs 49, 50 and 51 signed off release 1.6 in the working folder
on the databases of release 1.3, the grade and the revision, whose
figures they equal. Run 52 repeated the three with ``--release`` on a
clean clone of commit 30566f9. Runs 53 to 57 added a test of the AXI
address decode to release 1.6's testbench in the working folder: run 53
(``--only faults``) showed the two planted decode faults passing the
testbench without it, run 54 (the checks of continuous integration)
showed the test catching both, and runs 55, 56 and 57 signed off the
three configurations of release 1.6 again with ``--release``.

Runs 1 to 9 were made on commits of an earlier history of this
repository, which was not kept; the commit names in their rows and
records are those of that history. Run 10 repeats run 9 on this
history's commit 2e87b67, whose files are those that run 9 signed off.

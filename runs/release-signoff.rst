Release: make signoff on a clean checkout
=========================================

``make signoff THREADS=12`` ran three times on a clean clone with an empty
build folder. Each rebuilt both levels from synthesis to GDS with their
hand-off views, ran the sign-off command's whole runs on the lane and then on
the top, and then every own check. The layout is the same in all three: the
second and third builds gave L7 and T7 again, equal in every recorded
figure, so the stages repeat exactly at their pinned thread counts.

=======  =======================  ============  ================  =======
Run      Commit                   Lane          Top               Minutes
=======  =======================  ============  ================  =======
first    2fdf4d7, then a0257fc    SIGNOFF PASS  FAIL (record)     112
second   82dfb22                  SIGNOFF PASS  OPEN (placement)  140
third    82b380d, then 3e8b981    SIGNOFF PASS  OPEN (placement)  154
=======  =======================  ============  ================  =======

The third run is the release. Its clone was brought forward from 82b380d to
3e8b981 while the layout was being built and before the sign-off runs
started. The two commits differ only in the testbench (a ``load_miss``
phase that reads load results on R2 while W2 is backed up), which no layout
stage reads. The sign-off runs and own checks therefore judged the
testbench of 3e8b981 and the layout of both commits.

Release verdicts
----------------

Lane, 987 s::

    PASS  bench        15 of 15 items passed, 592 s
    PASS  mutants      2 of 2 items passed, 780 s
    PASS  gatesim      24 of 24 items passed, 838 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vrf_lane: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults

Top, 2,712 s::

    OPEN  placement    3 of 4 items passed
          error legal: check_placement gave no verdict [open: tool: ...]
    PASS  bench        16 of 16 items passed, 114 s
    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN vrf (not signed off): 29 passed; open: placement;
      not applicable: frozen, antenna, rebuilt, faults

The top's only open item is the sign-off command's placement check, which
stops on the top's rows in all three runs (``signoff/pending``).
``make placement-check`` stands in for it and passed in the release run.
``scripts/signoff.sh`` counts the top's step as failed, because only SIGNOFF
PASS passes it, so the whole ``make signoff`` ends with one failed step.

The testbench of the release run catches more mutants than the first run's,
with the same draw:

=====  ==================  ==================
Level  First run           Release
=====  ==================  ==================
lane   86.7% (26 of 30)    90.0% (27 of 30)
top    90.0% (27 of 30)    96.7% (29 of 30)
=====  ==================  ==================

Release own checks
------------------

==================  ======  ==========================================================
Check               Result  Figure
==================  ======  ==========================================================
x-check             pass    no control output unknown after reset
vt-check            pass    SLVT 2.27% lane, 4.02% top, 2.48% block; hold buffers
                            5.75%, 3.14%, 5.50% of cell area
scan-map            pass    40 chains, 6,872 scan flops a lane and 4,159 at the top
scan-sim-lane       pass    6,872 of 6,872 flops on the worst shift edge
scan-sim-top        pass    13,746 of 59,154 flops on the worst scan_clk edge (quarter
                            14,788)
flat-timing         pass    insertion 536.4 ps func and 567.2 ps capture at SS (595),
                            skew 80.7 ps at most (100), setup +0.4 ps, hold +8.8 ps
floorplan-check     pass    and refuses the lane with a turned macro
placement-check     pass    lane 214,338 and top 1,021,686 cells, fill included, and
                            refuses the top with one cell half a site off
shift-ir            pass    0.846% on VDD and 0.778% on VSS in slot 3 (lanes 6 and 7),
                            of which the lane 0.116% and 0.119%
lane-ir-estimate    pass    0.28% on VDD and 0.19% on VSS of the lane's grid at 20%
                            activity
==================  ======  ==========================================================

The release run's closing table::

    step               result  seconds
    build              pass       1235
    signoff-vrf_lane   pass        987
    signoff-vrf        FAIL       2712    (SIGNOFF OPEN, see above)
    x-check            pass          2
    vt-check           pass         33
    scan-map           pass         30
    scan-sim-lane      pass        260
    scan-sim-top       pass       1771
    flat-timing        pass        143
    floorplan-check    pass          8
    placement-check    pass          6
    shift-ir           pass       1829
    lane-ir-estimate   pass        217
    signoff.sh: 12 passed, 1 failed

The second run (82dfb22) had no placement check yet. Its other steps
passed with the same figures, and its top also ended in SIGNOFF OPEN on the
placement item alone. All figures that rest on the macro's typical-only
view or on the 1.5 mW a macro (drop, power) are estimates.

First run
---------

The first run (2fdf4d7) was the first ``make signoff`` from a clean
checkout. While it ran, the clone was brought forward to a0257fc, which
adds recorded figures (``runs/signoff.csv``) and the script fix below and
changes nothing that is built. The build gave every layout stage twelve
threads, since the stages did not yet keep their own count. The lane came
out equal to L6 in every recorded figure. The top differs from T6, which was
built at eight threads, and the top's default count is now twelve, so that
``make`` builds T7 again.

Verdicts of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~

Lane, 774 s::

    PASS  mutants      2 of 2 items passed, 766 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vrf_lane: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults

Top, 2,746 s::

    OPEN  placement    3 of 4 items passed, 702 s
          error legal: check_placement gave no verdict [open: tool: ...]
    PASS  slack        72 of 72 items passed, 829 s
    PASS  crossings    6 of 6 items passed, 530 s
    PASS  drc          3 of 3 items passed, 2673 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       16 of 17 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record
          writes them): timed_endpoints
    SIGNOFF FAIL vrf (not signed off): 28 passed; failed: record;
      open: placement

The top's recorded figures had come from a run of the figure checks alone,
which left out the check that counts the timed endpoints. They were
recorded again from T7 with that check. The placement item is the sign-off
command's own fault on the top's rows and stays in ``signoff/pending``.

The script ``scripts/signoff.sh`` marked the lane's step as failed although
its log ends in SIGNOFF PASS: it compared the whole last line with
``SIGNOFF PASS``, and the command prints the level and its counts after the
verdict. The rule now takes a line that starts with the verdict and the
level's name.

========================  ===========  ===========  ==========
Figure                    T6           T7           Limit
========================  ===========  ===========  ==========
Setup, SS, sign-off       +11.0 ps     +31.2 ps     0
Hold, FF, sign-off        +0.2 ps      +6.4 ps      0
Flat insertion, func/cap  546.0/576.5  536.4/567.2  595
Flat skew, worst          84.4 ps      80.7 ps      100
Flat setup, worst         +0.4 ps      +0.4 ps      0
Top cells                 33,741       33,447
Hold buffers, cell area   3.58%        3.14%        under 8%
SLVT cells                5.7%         4.0%         35%
Repair stage buffers      26           13
Top drop, VDD / VSS       0.42/0.41%   1.58/1.56%   2.0%
========================  ===========  ===========  ==========

The top's drop rose because T7's run found the lane's own whole run in the
same build and counted each lane at its 38.5 mW, where T6's run had only the
lanes' Liberty.

The worst setup paths are the writeback tags into lanes 6 and 7 and the
worst hold paths the writeback inputs into lanes 2 and 4, at the top's
sign-off as in flat timing.

Own checks of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ======  ==========================================================
Check               Result  Figure
==================  ======  ==========================================================
x-check             pass    no control output unknown after reset
vt-check            pass    SLVT 2.3% lane, 4.0% top, 2.5% block; hold buffers 5.8%,
                            3.1%, 5.5% of cell area
scan-map            pass    40 chains, 6,872 scan flops a lane and 4,159 at the top
scan-sim-lane       pass    6,872 of 6,872 flops on the worst shift edge
scan-sim-top        pass    13,746 of 59,154 flops on the worst scan_clk edge (quarter
                            14,788)
flat-timing         pass    as above
floorplan-check     pass    and refuses the lane with a turned macro
shift-ir            pass    0.846% on VDD and 0.778% on VSS in slot 3 (lanes 6 and 7),
                            of which the lane 0.116% and 0.119%
lane-ir-estimate    pass    0.19% on the lane's grid at 20% activity
==================  ======  ==========================================================

The whole ``make signoff`` took 112 minutes. Its closing table::

    step               result  seconds
    build              pass       1244
    signoff-vrf_lane   FAIL        774    (log ends in SIGNOFF PASS, see above)
    signoff-vrf        FAIL       2757
    x-check            pass          1
    ...
    shift-ir           pass       1359
    lane-ir-estimate   pass        160
    signoff.sh: 10 passed, 2 failed

The own checks also ran once beside the sign-off runs from the same build,
with the same results. All figures that rest on the macro's typical-only
view or on the 1.5 mW a macro (drop, power) are estimates.

Release 1.0: make signoff on a clean checkout
=============================================

``make signoff THREADS=12`` ran on a clean clone of 8fa9a85 with an empty
build folder. It rebuilt both levels from synthesis to GDS with their
hand-off views, ran the sign-off command's whole runs on the lane and then
on the top, and then every own check. It built the lane as L7 and the top
as T13 of ``runs/README.rst``: both final DEFs equal, line for line, those
of the build in which T13 was made. The run took 164 minutes.

The top's run failed on ``record`` alone besides its open placement item,
because ``runs/signoff.csv`` still held the top's power over the whole
workload (316.6 mW), where the run now takes it over the steady window
(347.4 mW), and lacked the window's two figures. The file was recorded
from that run (ee8eca0), the clone was brought forward to ee8eca0, which
changes only records and documents, and the top's whole run and both
``--release`` runs were made there on the same build.

=========================================  =========================  ========
Run                                        Verdict                    Minutes
=========================================  =========================  ========
Build, both levels to GDS and views        pass                       32
Lane, whole run (8fa9a85)                  SIGNOFF PASS               18
Top, whole run (8fa9a85)                   SIGNOFF FAIL, record       41
Top, whole run again (ee8eca0)             SIGNOFF OPEN               68
Lane, ``--release`` (8fa9a85)              SIGNOFF PASS               43
Top, ``--release`` (ee8eca0)               SIGNOFF FAIL, placement    78
Own checks, 11 of them                     all pass                   74
=========================================  =========================  ========

Verdict lines
-------------

Lane, whole run::

    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS vrf_lane: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

Lane, ``--release``, where the lane's own bench does not count::

    all 90 % (at least 85), 27 of 30 caught
    control 100 % (at least 70), 20 of 20 caught
    SIGNOFF PASS vrf_lane: 29 passed

Top, whole run on 8fa9a85::

    OPEN  placement    3 of 4 items passed
    PASS  power        347.4 mW on the run test=workload, mode func, corner SS
          note: each vrf_lane counts with the 42.09 mW of its own run
    PASS  ir           drop/VDD 1.7275 % (at most 2), drop/VSS 1.7057 %
    PASS  slack        72 of 72 items passed
    PASS  mutants      all 100 % (30 of 30), control 100 % (20 of 20)
    FAIL  record       fail power_mw: 347.41, recorded as 316.6
    SIGNOFF FAIL vrf (not signed off): 28 passed; failed: record; open:
      placement

Top, whole run again on ee8eca0, beside the lane's ``--release`` run::

    OPEN  placement    3 of 4 items passed
    PASS  slack        72 of 72 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF OPEN vrf (not signed off): 29 passed; open: placement; not
      applicable: frozen, antenna, rebuilt, faults

Top, ``--release`` on ee8eca0, where nothing may stay open::

    PASS  record       20 of 20 items passed
    SIGNOFF FAIL vrf (not signed off): 29 passed; failed: placement; not
      applicable: frozen, antenna, rebuilt, faults

The placement item stopped as before::

    RESULT 1 vector::_M_range_check: __n (which is 775) >= this->size() (which is 161)

Own checks
----------

============================  ======  ================================================
Check                         Result  Figure
============================  ======  ================================================
x-check                       pass    no control output unknown after reset
vt-check                      pass    SLVT 2.27%, 4.02%, 2.48%; hold buffers 5.75%,
                                      3.15%, 5.50% (lane, top, block)
scan-map                      pass    phase-to-lane map in the hand-off
scan-sim-lane                 pass    8 chains of 859 flops
scan-sim-top                  pass    13,746 of 59,154 flops on the worst edge
                                      (limit 14,788)
flat-timing                   pass    insertion 587.4 ps, skew 90.9 ps, setup +2.7 ps,
                                      hold +8.0 ps
floorplan-check               pass    lane placed at 54.6%, every pin on its side
placement-check               pass    both final DEFs legal; half-site case refused
shift-ir                      pass    0.846% on VDD, 0.778% on VSS, slot 3
lane-ir-estimate              pass    0.28% and 0.19%
handoff-ir                    pass    IR reports of both levels in func and shift
============================  ======  ================================================

The hand-off folders hold every view and report, each report headed with
the run, the layout's md5 and the commit. An excerpt of the top's hold
report in capture mode::

    # vrf timing, mode capture, hold at FF
    Worst and total negative hold slack (ps) at FF with 5% OCV
    worst 6.4, total 0.0

The top's functional IR report takes sign-off's figures from the first top
run, whose verdict was FAIL on ``record`` alone; its power and ir items
passed there and again in the later run.

Differences from the last release run
-------------------------------------

The layout of the top differs from T7 only in the repair stage, which now
times the routed top on sign-off's extractor and added one more hold buffer
(33,448 cells). Sign-off's slack is the same as on T7 in every mode. What
moved:

==============================  ===================  ===================
Figure                          T7 (82b380d run)     Release 1.0
==============================  ===================  ===================
Lane power, SS                  38.51 mW, whole run  42.09 mW, steady
Block power, SS                 316.6 mW             347.4 mW
Top IR drop, VDD and VSS        1.58% and 1.56%      1.73% and 1.71%
Lane IR drop, VDD and VSS       0.265% and 0.27%     0.259% and 0.266%
Flat insertion, capture SS      567.2 ps             587.4 ps
Flat skew, worst                80.7 ps              90.9 ps
Flat setup, capture SS          +0.4 ps              +2.7 ps
Flat hold, FF                   +8.8 ps              +8.0 ps
Top mutants                     96.7%, control 100%  100%, control 100%
Lane mutants                    90.0%, control 95%   100% and 100% (lane
                                                     bench), 90% and 100%
                                                     at the release bar
==============================  ===================  ===================

The flat figures moved because flat timing now reads both levels on the
extractor that sign-off runs (``top-third-pass``), not because the clock
changed. The power moved because sign-off takes it over the workload's
steady window.

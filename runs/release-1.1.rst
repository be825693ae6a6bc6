Release 1.1: make signoff on a clean checkout
=============================================

``make signoff THREADS=12`` ran on a clean clone of 9947c95 with an empty
build folder. It rebuilt both levels from synthesis to GDS with their
hand-off views, ran the sign-off command's whole runs on the lane and then
on the top, and then every own check. It built the lane as L9 and the top
as T16 of ``runs/README.rst``. The lane's final DEF equals L7's
(b648f988fe458104cebe58f50962a5df), and the top's final DEF
(f4cbba6e2f87a75c149699f7dea7b2e4) equals that of the build in which T16
was made. The RTL and the testbench are those of release 1.0. The work
behind the release is in ``top-fourth-pass``.

=========================================  =========================  ========
Run                                        Verdict                    Minutes
=========================================  =========================  ========
Build, both levels to GDS, views, reports  pass                       37
Lane, whole run                            SIGNOFF PASS               15
Top, whole run                             SIGNOFF OPEN               58
Lane, ``--release``, beside the top's run  SIGNOFF PASS               48
Top, ``--release``, beside the own checks  SIGNOFF FAIL, placement    76
Own checks, 11 of them                     all pass                   93
=========================================  =========================  ========

Unlike release 1.0, the top's first whole run passed ``record``. The slack
figures moved (setup 31.2 to 12.5 ps, hold 6.4 to 13.3 ps), but the check
passed them, as its report scales slack figures by the clock period. ``runs/signoff.csv`` now holds
this run's figures. Both ``--release`` runs were made on the release run's
build folder with their own ``--out``. ``make signoff`` exits 1, because the
top is not SIGNOFF PASS.

The CI command, ``.ci/run``, passed 9 of 9 steps on a clean clone of
9947c95 in 20 min 51 s, while the runs above loaded the machine.

Verdict lines
-------------

Lane, whole run::

    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 36 of the die's 153 windows; --seed draws others
    PASS  record       19 of 19 items passed
    SIGNOFF PASS vrf_lane: 29 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults

Lane, ``--release``, where the lane's own bench does not count::

    all 90 % (at least 85), 27 of 30 caught
    control 100 % (at least 70), 20 of 20 caught
    SIGNOFF PASS vrf_lane: 29 passed

Top, whole run::

    PASS  rtl          7 of 7 items passed
          note: not a full proof: 10 of 19167 compare points rest on 20000
          random cycles (u_regstate.free_high_q[0] ...)
    OPEN  placement    3 of 4 items passed
    PASS  power        3 of 3 items passed   (347.4 mW)
    PASS  ir           drop/VDD 1.7275 %, drop/VSS 1.7057 % (at most 2)
    PASS  slack        72 of 72 items passed
    PASS  clocks       24 of 24 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF OPEN vrf (not signed off): 29 passed; open: placement; not
      applicable: frozen, antenna, rebuilt, faults

Top, ``--release``, where nothing may stay open::

    all 100 % (at least 85), 30 of 30 caught
    SIGNOFF FAIL vrf (not signed off): 29 passed; failed: placement; not
      applicable: frozen, antenna, rebuilt, faults

The placement item stopped as in release 1.0, with sign-off 1.6d::

    RESULT 1 vector::_M_range_check: __n (which is 775) >= this->size() (which is 161)

Sign-off's slack figures of the top, in ps:

=======  ========  ========  ========
Mode     Setup SS  Hold FF   1.0
=======  ========  ========  ========
func     +16.0     +13.3     +34.2 / +8.9
shift    +214.9    +13.3     +214.9 / +13.3
capture  +12.5     +13.3     +31.2 / +6.4
=======  ========  ========  ========

Own checks
----------

============================  ======  ================================================
Check                         Result  Figure
============================  ======  ================================================
x-check                       pass    no control output unknown after reset
vt-check                      pass    SLVT 2.27%, 4.11%, 2.49%; hold buffers 5.75%,
                                      3.38%, 5.52% (lane, top, block)
scan-map                      pass    40 chains in the phase-to-lane map
scan-sim-lane                 pass    8 chains of 859 flops
scan-sim-top                  pass    13,746 of 59,154 flops on the worst edge
                                      (limit 14,788)
flat-timing                   pass    insertion 587.4 ps, skew 72.4 ps, setup +10.1 ps,
                                      hold +8.0 ps
floorplan-check               pass    lane placed at 54.6%, every pin on its side
placement-check               pass    both final DEFs legal (214,338 and 1,021,479
                                      cells with fill); half-site case refused
shift-ir                      pass    0.841% on VDD, 0.773% on VSS, slot 3
lane-ir-estimate              pass    0.19%
handoff-ir                    pass    IR reports of both levels in func and shift
============================  ======  ================================================

``make signoff`` took 203 minutes in all and ended with 13 steps passed and
the top's whole run counted as failed, because only SIGNOFF PASS passes it.

What sign-off leaves out
------------------------

Sign-off's notes in these runs name four limits of scope. They hold for
every verdict above.

* **DRC on a sample.** The deck runs on a sample of windows. The release
  run's draw covered 339 of the top's 1,694 windows and 36 of the
  lane's 153. Two further draws at each level, ``signoff run --only drc
  --seed 11`` and ``--seed 12``, each with its own ``--out``, ran on the same
  layouts in the working build (final DEFs equal to the release run's):

  ======  =======  ============  =======  =======  ========
  Level   Windows  Release draw  Seed 11  Seed 12  Together
  ======  =======  ============  =======  =======  ========
  Lane    153      36            36       36       75
  Top     1,694    339           339      339      654
  ======  =======  ============  =======  =======  ========

  No draw found a marker in a judged rule. The markers in the rules that
  stock blocks also break, which sign-off does not judge (ten rules at the
  lane and sixteen at the top), were 28,056, 29,477 and 29,016 in the lane's
  three draws and 415,471, 408,833 and 417,802 in the top's. We told the
  windows apart by the boxes of their shapes on the lower metal and via
  layers in each window's GDS. One pair of windows in the top's release
  draw, and one in its seed-12 draw, had equal boxes, so the top's count may be
  low by up to two. The rest of each die was not checked.
* **Ten compare points on random cycles.** The top's comparison of its
  netlist with the RTL rests 10 of its 19,167 compare points
  (``u_regstate.free_high_q[0]`` to ``[9]``) on random cycles (64 runs of
  20,000), not on a proof, and compares with ``scan_en`` and ``test_mode``
  at 0 only. We ran the equivalence tool on T16's final netlist (``make
  top-eq``): it proved the netlist equal to the RTL at every output and every lane pin
  in 12 s, exit 0, with ``scan_en`` and ``test_mode`` held at 0 and the lanes
  as black boxes. It leaves registers free rather than pairing them, so it
  gives no verdict on the ten points as compare points. A run that paired
  registers one to one, on the synthesized netlist, ended without a verdict
  (exit 2), because three registers and the clock gates found no partner.
  So no proof covers those ten points as such.
* **LVS without devices.** ASAP7 has no LVS deck here. Sign-off traces the
  GDS's metal and vias to the cells' pins and extracts no device. At the top
  each lane is traced to its pins and not checked inside. The lane's own run
  traces the lane's metal to its cells' pins.
* **Ideal supplies and no glitches.** The static drop is solved with ideal
  supplies at the bump points (the 204 source points of each rail at the top,
  the M6 supply pins of the lane), and power leaves out glitches, because the
  activity comes from a run without cell delays.

Differences from release 1.0
----------------------------

==============================  ===================  ===================
Figure                          Release 1.0          Release 1.1
==============================  ===================  ===================
Lanes' mean after the top's     40.6 ps SS, 40.1 FF  10.5 ps SS, 22.2 FF
Top setup, capture SS           +31.2 ps             +12.5 ps
Top hold, worst mode FF         +6.4 ps              +13.3 ps
Writeback hold, capture FF      +6.4 ps              +20.9 ps
Flat setup, capture SS          +2.7 ps              +10.1 ps
Flat hold, FF                   +8.0 ps              +8.0 ps
Flat insertion, capture SS      587.4 ps             587.4 ps
Flat skew, worst                90.9 ps              72.4 ps
Top cells placed, area          33,448, 4,326 um2    33,588, 4,337 um2
Top SLVT and hold shares        4.02% and 3.15%      4.11% and 3.38%
Block power, SS                 347.4 mW             347.4 mW
Top IR drop, VDD and VSS        1.73% and 1.71%      1.73% and 1.71%
Shift IR drop, VDD and VSS      0.846% and 0.778%    0.841% and 0.773%
Lane, all figures               L7                   equal (same layout)
==============================  ===================  ===================

The lane's layout did not change, so its sign-off figures are L7's again.
Its SPEF and views now come from the open extractor. The top's layout
changed only in the repair stage: two buffers in front of the top's feed,
34 port buffers made SLVT, and 138 more hold buffers (1,707 against 1,569)
that the repair stage's hold repair added after the balance. We did not
sort those by path.

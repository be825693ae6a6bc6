ECO 1: at-speed capture in the AXI domain
=========================================

Release 1.1 tested the AXI4-Lite slave for stuck-at faults only. Capture
gave every test clock controller two ``clk`` pulses, and the AXI flops,
behind the divider's gate, took one of them (second review case 4). ECO 1
gives every controller three pulses from the one capture enable and sets
``axi_phase_q`` on the top's shift edges, so that after a load the AXI flops
take pulses 1 and 3, one AXI period apart. It is made on T16's routed final
database, with the L9 lanes untouched, and it is release 1.2.

The change
----------

The RTL, the constraints, the testbench and the flow's scripts of release
1.1 stay as they are. ``eco/rtl.patch`` changes ``vrf_clock_unit``: the pulse
counter gains a third flop and opens the capture gates at counts 1 to 3,
holding at 4, and ``axi_phase_q`` is set to 1 on every top clock edge while
``test_mode`` and ``scan_en`` are high. ``make eco-src`` applies the patches
of ``eco/`` to a copy of the sources in ``build/eco1/src``. Three more
patches change the tests: the bench's capture run expects three top edges
(``eco/tb.patch``), the block's shift simulation three pulses
(``eco/scan_sim.patch``), and ``eco/capture_sim.patch`` adds the capture
simulation.

``make eco`` runs these steps on T16's final database:

#. Synthesis of the patched top, with the release's synthesis script.
#. ``flow/eco/cones.py`` compares the synthesized netlists of the release
   RTL and the patched RTL by random simulation. Synthesis restructured
   logic well away from the clock unit, so a comparison by structure named
   2,818 endpoints. By function, nine differ: the D pins of
   ``pulse_count[0]`` to ``[2]`` and ``axi_phase_q`` and the enables of the
   five capture gates, with one new register. Their new cones hold 14 gates.
   Three signals of the cones that the release netlist already has (the
   divider reset terms and ``scan_en & test_mode``) are taken from there, so
   that the block's reset logic is not built a second time.
#. ``flow/eco/01_patch.tcl`` copies the cones into the database beside the
   clock unit. Each changed endpoint keeps the buffers that the repair
   stages put in front of it, and the first net behind them gets the new
   driver. A gate that takes over an old driver's net takes its threshold
   flavour. The old gates that nothing reads any more are swept. Each new
   cell goes on the nearest run of fillers wide enough, in the row's
   orientation, and no other cell moves.
#. ``flow/eco/02_route.tcl`` reads the patched DEF, turns the wires of every
   other net into special wires, which the router keeps and routes around,
   and routes the 27 changed nets. ``flow/eco/splice.py`` puts their wires
   into the patched DEF.
#. ``flow/eco/03_final.tcl`` fills the gaps, connects the supplies, writes
   the final database, netlist and the open extractor's SPEF, and times
   every mode at SS and FF as the release's final stage does.

``make eco-views`` writes the hand-off views of release 1.2 in
``build/eco1/handoff``, and every own check runs on the ECO's block with
``BUILD=build/eco1``, a build folder laid out over the release's by
``flow/eco/link_build.sh``.

The release run
---------------

``make signoff THREADS=12`` ran on a clean clone of 42ee01a with an empty
build folder, from 22:38 to 02:36 UTC (238 min), and ended with 18 steps
passed, 3 open on 'tool:' rows alone and none failed. The design files are
those of f564c9e; the commits since then changed only
``scripts/signoff.sh``, the ECO's make include and the documents. The build
step (37 min) made the lane's final DEF of L9
(b648f988fe458104cebe58f50962a5df), the top's of T16
(f4cbba6e2f87a75c149699f7dea7b2e4), both equal to release 1.1's, and the
ECO's (7b9f9333d31eec6767fbef19bae7cf15), equal to that of the build in
which the ECO was made. The sign-off runs and the own checks then went in
two rounds side by side, with at most two runs of a top at once. The
memory in use peaked at 46.0 GB, with 2.3 GB still available, 11 min into
the second round (logged every 30 s), and no process was stopped.

===============================================  ===============================  ========
Step                                             Result                           Minutes
===============================================  ===============================  ========
Build: L9, T16, ECO 1, views of 1.1 and 1.2      pass                             37
Lane, whole run                                  SIGNOFF PASS, 29 checks          16
Own checks, 14, on ECO 1's block                 pass, every one                  up to 24
Lane, ``--release``                              SIGNOFF PASS                     30
Release top T16, whole run                       SIGNOFF OPEN, placement alone    90
ECO 1, whole run                                 SIGNOFF OPEN, placement alone    90
ECO 1, ``--release``                             SIGNOFF FAIL, placement alone    94
Hand-off IR reports of release 1.2               pass                             under 1
===============================================  ===============================  ========

The own checks ran with ``BUILD=build/eco1``: x-check, eco-x-check,
vt-check, scan-map, eco-clock-eq, floorplan-check, placement-check,
lane-ir-estimate, flat-timing, eco-bench, eco-scan-sim-top,
eco-capture-sim, scan-sim-lane and shift-ir. ``make signoff`` counts a run
that is open, or at a release fails, on its level's 'tool:' rows alone as
OPEN, not as a failed step; only SIGNOFF PASS is signed off.

The hand-off IR reports of release 1.2 come from ``make eco-handoff-ir``.
The hand-off's IR script, ``flow/handoff/ir.tcl``, is frozen with the flow
and takes a sign-off run only when it is named after the level that it is
given, reading each ``build/`` file that the run lists under the build
folder that it is given. The new target gives it the ECO's run with the
level ``vrf_eco1`` over a folder of links (``build/eco1/irview``) that names
those files as the run does, and first sees it refuse the ECO's run renamed
to ``vrf``. The top's func report is therefore titled ``vrf_eco1``, and it
lacks the lane-run lines that the script writes for a level named ``vrf``
alone; the lane's own func report gives them. The shift reports are made on
the ECO's build folder as before.

Verdict lines of the ECO's runs::

    PASS  frozen       7 of 7 items passed
    OPEN  placement    3 of 4 items passed
    PASS  ir           drop/VDD 1.7275 %, drop/VSS 1.7057 % (at most 2)
    PASS  power        347.4 mW on the run test=workload, mode func, corner SS
    PASS  drc          the deck ran on 339 of the die's 1694 windows
    PASS  goals        cells_added 15 (at most 15), cells_moved 0, cells_resized 0,
                       nets_rerouted 34 (at most 34)
    PASS  record       20 of 20 items passed
    SIGNOFF OPEN vrf_eco1 (not signed off): 30 passed; open: placement; not
      applicable: antenna, rebuilt, faults

    --release:
    all 100 % (at least 85), 30 of 30 caught
    control 100 % (at least 70), 20 of 20 caught
    SIGNOFF FAIL vrf_eco1 (not signed off): 30 passed; failed: placement; not
      applicable: antenna, rebuilt, faults

T16's whole run: SIGNOFF OPEN vrf (not signed off), 29 passed, open:
placement. The lane's runs ended in SIGNOFF PASS (29 passed), its
``--release`` run with 90% of all mutants and 100% of the control mutants
caught by the block's bench, as in release 1.1. Shift IR on the ECO's block:
0.842% on VDD and 0.773% on VSS in slot 3 (release 1.1: 0.841% and
0.773%). The shift simulation's worst edge toggles 13,746 of 59,155 flops
(quarter 14,788).

The placement item was also tried again alone on signoff 1.6d, on T16 and on
the ECO (``signoff run --only placement``): both stopped with the same line,
as record ``top-placement-check`` gives.

The first release run
~~~~~~~~~~~~~~~~~~~~~

A first ``make signoff THREADS=12``, on a clean clone of f564c9e, ended
after 108 min with 15 steps passed and 6 failed. Its figures were those
above, to the last digit, where it gave them:

* The ECO's ``--release`` run was stopped by the kernel for want of memory,
  with three runs of the top, the lane's release run and three simulations
  side by side (48 GB). The ECO's whole run was stopped the same way when
  its release run was started again beside it. To spare the rest, the
  release top's whole run and the lane's release run were stopped by hand.
  The release top's whole run was started again once and stopped again for
  memory, so that the ECO's runs could end.
* ``make eco-capture-sim`` failed at once: it and ``make eco-scan-sim-top``
  started together, and both wrote the stamp of the ECO's sources under the
  same temporary name, so one ``mv`` found the file gone.
* The hand-off IR reports (``make handoff-ir`` on the ECO's build folder)
  failed: the frozen script refused the ECO's run, named ``vrf_eco1``, and
  looked for its layout under ``build/eco1/eco1``.

Each of the others ran again on the same build folder and passed or ended
as above: ECO 1's whole run OPEN (66 min) and ``--release`` FAIL on
placement alone (89 min), the lane's ``--release`` PASS (45 min) and the
capture simulation (19 min). Afterwards each stamp was written under a name
of its own process, the ECO's release run made to wait for the release top's
whole run (521c1b4), and ``make eco-handoff-ir`` added (42ee01a).

What changed in the layout
--------------------------

``build/eco1/reports/compare.rpt`` (``flow/eco/compare.py``) compares the
ECO's final DEF with T16's:

==============================  =====================================================
Item                            ECO 1 against T16
==============================  =====================================================
Cells added                     15: 14 gates and ``u_clock_unit.pulse_count[2]``
Cells removed                   11: 8 gates of the old cones and 3 repair buffers
                                (``load_slew9957`` to ``9959``) that fed only them
Cells moved or resized          0
Fillers                         50 removed under the new cells and the swept gates'
                                places filled, 33 added, 6 names reused elsewhere
Nets                            11 new, 7 gone, 16 with other pins or wires
Clock nets with other wires     1, ``clk_free_flops``: the free clock's leaf, which
                                gained the new flop beside the counter's other two
==============================  =====================================================

No other clock net changed. The trunk, the clock tree, the feed buffers and
the balance pads keep T16's wires, and the top's clock report moved by at
most 0.4 ps (the free flops, 593.3 to 593.6 ps at their latest). The
frozen check of the ECO's sign-off run gives the same counts:

.. code-block:: text

    PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 11 changes
          note: clock_tree: frozen.except allows 1 changes
    figures: cells_added=15 cells_removed=11 cells_resized=0 cells_moved=0 nets_rerouted=34

``nets_rerouted`` counts the 27 routed nets and the 7 nets of the swept
gates. These are the ECO's goals in ``signoff/vrf_eco1.toml``: at most 15
cells added, none moved or resized, and at most 34 nets rerouted.

Timing before and after
-----------------------

The release run measured ECO 1 with the L9 lanes. Against T16, in ps: T16's
sign-off figures come from its whole run in the same release run, and equal
those of the release 1.1 run; its flat figures come from the release 1.1 run.

==========================================  ==============  ==============
Figure                                      T16             ECO 1
==========================================  ==============  ==============
Flat insertion, func and capture at SS      557.3, 587.4    557.3, 587.4
Flat insertion, func and capture at FF      393.5, 412.3    393.6, 412.3
Flat skew, func and capture at SS           41.0, 44.3      41.0, 44.1
Flat skew, func and capture at FF           54.2, 72.4      54.1, 72.3
Flat setup at SS, func, shift, capture      13.7, 211.3,    13.7, 211.3,
                                            10.1            10.0
Flat hold at FF, every mode                 8.0             8.0
Sign-off setup at SS, func, shift, capture  16.0, 214.9,    16.1, 214.9,
                                            12.5            12.7
Sign-off hold at FF, every mode             13.3            13.3
==========================================  ==============  ==============

Every setup and hold figure of the top's sign-off, in every mode at SS, TT
and FF, lies within 1 ps of T16's, and so do insertion and skew. One output
moved more: ``axi_phase`` has 8.7 ps less setup at SS (228.0 to 219.3 ps in
func and capture), because ``axi_phase_q``'s output now also feeds the new
next-state gate, 14 um away. It keeps over 200 ps.

Runs that failed
----------------

* The first copy of the cones took the divider's reset terms from the top's
  input ports and built them again, 22 gates, placed up to 290 um from the
  clock unit, where the port buffers' nets run. Taking the signals that the
  release netlist already has, each from the copy nearest its users, left
  14 gates within 40 um of their endpoints but one.
* The new flop was created with plain brackets in its name, and the final
  stage's renaming of bracketed names renamed it
  ``pulse_count_2_``, which the frozen check then found as an added sink of
  that name. The flop now takes the escaped name of its siblings.
* ``signoff/vrf_eco1.toml`` first listed the 56 removed fillers under
  ``except``, as the plan foresaw (review case E4). The frozen check leaves
  fill aside and failed them as names that match no change, so only the
  swept gates and the new flop are listed.
* In the first whole sign-off run the new cells' supply pins were on no net,
  because a DEF carries no global connection rules: the grid check failed
  108 pins and the IR check could not run. The final stage now gives the
  rules again and stops if any supply pin stays open.
* The capture enable's new driver, a NOR2x1 of RVT, drove the enable's
  14.5 fF buffer tree with a slew of 226 ps, and shift setup at SS fell
  from +211.3 to +197.0 ps on that path. The gate it replaced was SLVT, and
  with that flavour shift setup is T16's again.
* Laying the ECO's folder out as a build folder with links to the release's
  stamps made make rebuild both levels there, since a stamp records its
  inputs' paths. The rebuild gave the same lane and the same repair stage,
  md5 for md5. ``link_build.sh`` now copies each stamp with the paths read
  for the ECO's folder.

What went unchecked
-------------------

* Sign-off's equivalence checks compare with ``scan_en`` and ``test_mode``
  at 0, where the patched and the release RTL are the same function. ``make
  eco-clock-eq`` proves the clock unit's cells of the routed top against the
  patched ``vrf_clock_unit`` with both free, and refuses T16 first. Past the
  unit's outputs, the clock trees, the scan-enable tree, the chains and the
  ``scan_out`` mux are checked by the capture simulation alone, on one
  pattern, without delays.
* The capture simulation checks one AXI transition, ``u_csr.state_q[0]`` to
  ``u_csr.write_address_q[0]``, and the lane pairs' pulses per pair. The
  timing of the 2.352 ns AXI path is left to capture-mode timing, which the
  unchanged capture SDC already times.
* The bench cannot reach the new set term: its mid-traffic captures hold
  ``scan_clk`` low, and its start-up shift runs under both resets, where the
  divider reset wins.
* The comments of ``constraints/vrf/capture.sdc`` still speak of two pulses.
  The constraints are frozen, and the clocks they define fit three.

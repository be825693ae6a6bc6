Release 1.3: four repairs of release 1.2
=========================================

Release 1.2 broke four rules of its specification. A masked pipe's mask
bundle left before the pipe held a credit. The handshake outputs were still
high at the first edges after a reset pin fell. A capture with no shift
since power-up could give the top one clock edge more than the lanes. And a
buffered write could wait in its writeback buffer far longer than the ten
cycles on which register reuse rested. Release 1.3 repairs all four. The
RTL, constraints and bench of release 1.2 stay as they are, and the change
is a set of patches in ``eco/eco2/`` that ``make eco2-src`` applies to a copy
of ECO 1's sources in ``build/eco2/src``.

The repairs
-----------

=============================  ==========================================================
Patch                          Change
=============================  ==========================================================
``1-mask-credit.patch``        ``vrf_sequencer``: a pipe's mask goes ahead of its group only
                               while the pipe holds a credit (``fu_ok`` in ``ahead_ok``)
``2-reset-edges.patch``        ``disp_ready`` and rename's acceptance, every lane's
                               ``opnd_*valid`` (at the top) and the AXI slave's ready and
                               valid outputs are gated with their reset pin, and the
                               internal AXI reset asserts with the synchronizer's output
                               so the AXI registers clear at the first ``axi_clk`` edge
``3-capture-cold.patch``       ``vrf_clock_unit``: the top's phase clock gate takes the
                               inverted ``scan_clk`` held low while the phase counter is 0,
                               so its latch always takes a low enable before a shift
``4-write-drop.patch``         ``vrf_chain_bypass``, ``vrf_writeback_buffer``: a merging
                               writeback drops every other entry that holds its group
                               after its own writeback; two merges of one group in one
                               cycle are still reported on ``sts_error``
``5-bench.patch``              The bench's new runs and the lane bench's new case (below)
``6-constraints.patch``        The reset pins' paths to the gated outputs within two
                               ``clk`` periods, and none of them timed in shift
=============================  ==========================================================

The outputs are gated with the pins themselves, not with the resets behind
them. A first form gated the lanes' valids with each pair's reset register,
and the path from ``rst_n`` through the core synchronizer and the pair
register took about 900 ps before the gate. A pin stays low for four cycles
at least, and the registers behind the outputs are clear by the time it
rises, so the pin alone is enough. Even so, one ``clk`` period (the resets'
maximum delay) is too short for these paths. The AXI outputs' budget of
1,180 ps against ``axi_clk`` left them -4 ps, and ``rst_n``, which enters at
the west end of the south edge, reached the far lanes' operand ports in
861 ps against the 706 ps that their budget leaves (T17's first clock tree
stage). The copy's constraints hold these paths within two periods, with the
reason beside them, and the specification gives that lead.

For the fourth fault no bound on the wait holds for all lawful traffic: a
lane may hold eight entries of one bank in each of its three buffers, and
one bank takes one access a cycle. The repair therefore rests on order. A
register is reused only after its release, which follows the acceptance of
every writeback of its previous value and its last read, so an older entry
of a group that a new writeback merges holds dead data, and the merge drops
it. The specification, section Ordering and chaining, and decision 9 of the
protocol models give the argument.

Tests
-----

``make eco2-bench`` builds the patched bench against release 1.2's RTL first
and requires each new run to fail there at its own check, then runs every
bench run and the lane bench on the patched copies. Each was seen to fail on
release 1.2:

==================  ================================================================
Run                 First failure on release 1.2
==================  ================================================================
``mask_credit``     ``CHECK FAIL mask credit (cycle 542): op 36 (A vd=v5) with 0 pipe A
                    credits granted: 0 groups and 1 masks left, expected 0 of each``
``reset_edges``     ``CHECK FAIL reset edge (cycle 204): disp_ready 1 at clk edge 1
                    after rst_n fell``
``capture_cold``    ``CHECK FAIL scan_en rise (cycle 258): idle capture 0: 1 top clock
                    edges while scan_en was high with scan_clk low``
lane bench          ``CHECK FAIL late write (cycle 1727): gap 4: 1 sts_error pulses for
                    lawful writebacks``
==================  ================================================================

On the patched copies all eighteen runs and the lane bench pass, with 16.00
cycles a pair in ``workload`` and ``conflict_free`` and reallocation within 4
cycles in ``realloc``. Sign-off's bench takes ``mask_credit`` behind
``masked``, ``reset_edges`` behind ``core_reset`` and ``shift_round`` behind
``both_resets`` and ``capture``.

Sign-off's mutants check on T17 passed but noted one survivor, the top's
phase gate condition inverted (``phase_count == 2'd0``), which gives the top
no shift edge at all. No run shifted with the resets released, and the
top's shift edges under reset leave nothing that the ports show. The run
``shift_round`` shifts one whole round of four ``scan_clk`` edges at idle,
from a cleared phase counter and with ``axi_phase`` low, and requires
``axi_phase``, which the top's shift edge sets, to rise exactly once in it;
then both resets, the registers written again and traffic. Its first form
left ``rst_n`` high through the round. In sign-off's gate-level run of the
lane's netlist the shift moved the chains' contents through the lane's
registers, and the sequencer's assertion ``lane_credits_bounded`` fired
(``gatesim``, ``final/test=both_resets,capture,shift_round``, every seed), so
the run now holds ``rst_n`` low from before ``test_mode`` rises, which keeps
the assertions off, and leaves the AXI reset released, since both resets
together hold ``axi_phase`` low. In the top's gate-level run (T18, first
form) the shift moved the chains' contents through the AXI registers too, and
the bench's check that the ``s_axi_`` outputs change only at ``axi_clk``
edges, the one output check that did not follow the bench's rule of judging
nothing in test mode until both resets have acted after it, failed at cycle
1743. That check now follows the rule. ``make
eco2-bench`` now also applies that mutant to a copy of the patched RTL
(``tests/cases/eco2_phase_gate_inverted.patch``) and requires
``shift_round`` to fail there, which it does: ``CHECK FAIL shift round
(cycle 262): axi_phase changed 0 times in a round of four scan_clk edges and
ended 0``. On the patched RTL it passes, alone and behind ``both_resets``
and ``capture``. Sign-off's mutants check on the new bench list (``--only
mutants``, working build folder) caught 30 of 30 at the top and 20 of 20
control mutants, and noted no survivor.

The lane bench's held-conflict case sent W1's writeback of a group one cycle
after W0's and expected ``sts_error``. Under the repaired rule that is the
drop of the older entry, so the case now sends both writebacks in the same
cycle, which the lane still reports. ``capture_cold`` cannot set the top's
phase gate latch high at power-up through the ports, and the simulator
starts it low, so the run first gives one ``scan_clk`` edge of a shift that
it abandons, which leaves the latch high as such a power-up would, and a
power-on reset. A first form set the latch by a module bound into the clock
unit, which sign-off refused (``bench/inside``) and whose name for the latch
its own cell models do not have. ``capture_cold`` is not in sign-off's list,
because it must come first in its simulation.

``make eco2-clock-eq`` (2026-12-23, working build folder, 38 s) cuts the
clock unit out of T18's netlist and proves it against release 1.3's patched
``vrf_clock_unit`` with ``test_mode`` and ``scan_en`` free, as ``make
eco-clock-eq`` does for ECO 1. It refused ECO 1's top first (``differing
outputs axi_reset_n``, the AXI reset that release 1.3 takes from the fall of
the pin) and T18 against the unit with the phase gate's enable inverted
(``differing outputs axi_clk``), then proved T18 equal (``EQUIVALENT``).
ECO 1's top differs from the new unit on ``axi_reset_n`` alone, not on
``top_clk``: the proof lets the reference power up in whatever state serves,
so it cannot see fault 3, a latch that keeps its power-up value. That repair
rests on ``capture_cold`` in the bench.

Why both levels were laid out again
-----------------------------------

The change was first made as ECO 1 was, on the routed databases.

The lane's repair changes the free logic of all 24 writeback entries.
Synthesis of the patched lane gives new cones of 915 gates for the 48
``busy`` and ``merged`` flops and ``sts_error``, because the release lane's
netlist has no net for any of the 72 comparisons of a merge with an entry in
a form that the new one can reuse. Patched into L9's database (716 old gates
swept, 3,694 fillers taken, 7,667 nets routed again, 5,658 of them
neighbours of the new cells whose wires shut in a pin), it missed setup at
SS by 320 ps at ``sts_error`` and by 185 ps at the buffers' ``busy`` flops,
with no sizing or buffering of the new cells. The lane's own flow run on the
patched sources closed at once, on the same floorplan and with the same pins
and LEF.

The top's repair touches the sequencer's issue logic, which feeds the
register state's reader counters and the lane feeds, as well as rename, the
AXI slave and the clock unit. Three patches of ECO 1's database were laid
out, each with the new lane's views:

===============================================  ==========  =========  ================
Patch                                            Cells       Setup, SS  Worst path
===============================================  ==========  =========  ================
Cones as for ECO 1                               233 added   -1,579.9   reset pin to AXI
                                                                        state, through
                                                                        unsized gates
Cones with substitutions, sized and buffered     1,140       -1,018.3   reset pin to AXI
before routing (``flow/eco/01_repair.tcl``)      added                  outputs (-4 ps
                                                                        budget)
As above, reusing shallow nets only, with the    1,076       -887.8     sequencer issue
AXI outputs' exception                           added                  logic into the
                                                                        reader counters
===============================================  ==========  =========  ================

The patched cones are the synthesized logic without the restructuring that
the flow's timing repair gave the release top, and the paths through the
issue logic into the reader counters stayed 700 ps short. The top's own flow
on the patched sources was run instead (T17). ``make eco2-top-patch`` still
builds the last patch, in ``build/eco2/top_eco``, for this record, and the
ECO scripts keep the options that it added. ECO 1 is built as before with
them (final DEF of md5 7b9f9333).

L10 and T17
-----------

``make eco2`` runs the lane's and the top's own flows on the patched
sources, in ``build/eco2/tree``, a tree of links whose ``rtl/``, ``tb/``
and ``constraints/`` are the copy's. L10 is the lane and T17 the top, on the
floorplans, pins and settings of L9 and T16. L10's LEF is equal to L9's, so
the top's routing to the lanes is unchanged in kind.

Two changes of the top's floorplan stage were needed, both inert for a port
wired straight to its lane, as in every earlier release. Pin placement finds
a port's lane pin through one gate, since the operand valids are now gated
between the lanes and their ports. And those 80 gates join the north band's
group beside the port buffers. Outside it, the legalizer moved them 175 um
into the south strip, which took each lane's output across the lane and
back, and T17's first placement missed setup by 96 ps on the lane-to-port
paths after the clock tree.

========================  ==============  ==============  =================
Figure                    L9, T16         L10, T17        Source
========================  ==============  ==============  =================
Lane setup, SS            +28.6 ps        +47.8 ps        lane final stage
Lane hold, FF             +8.0 ps         +3.7 ps         lane final stage
Top setup, SS, func       +17.7 ps        +28.5 ps        top final stage
Top setup, SS, capture    +14.6 ps        +25.5 ps        top final stage
Top setup, SS, shift      +211.3 ps       +160.9 ps       top final stage
Top hold, FF              +13.3 ps        +6.8 ps         top final stage
Flat insertion, SS,       587.4 ps        607.7 ps        ``make flat-timing``
capture
Flat insertion, SS, func  557.3 ps        577.9 ps        ``make flat-timing``
Flat skew, worst          72.4 ps         79.8 ps         ``make flat-timing``
Top cells                 33,588          35,401          top final stage
========================  ==============  ==============  =================

T17's flat insertion misses the 595 ps limit of the requirements by 12.7 ps
in capture at SS. The lanes' mean clock arrival rose by 10.4 ps at SS (504.6
to 515.0 ps, top final stage's balance report), L10's own tree being 6.5 ps
longer than L9's (225.4 against 218.9 ps), and the top's trunk was routed
again. Release 1.1 kept T13's trunk routing for this reason (record
``release-1.1``), which a run on new RTL cannot do.

T18: the trunk drawn wide
-------------------------

A flat timing session run by hand on T17 and on ECO 1 (the flat-timing
script's setup, capture mode at SS alone) gave the clock path of every lane.
T17's latest clock pin was a flop behind a clock gate in lane 2, 218 ps after
the lane's pin, and lane 2's pin came 15 ps after those of lanes 6 and 7.
The trunk nets of T17 and ECO 1 have the same lengths on each layer to 1 um
(their final DEFs), but T17's carry more capacitance (18.4 against 14.9 fF
on the half-0 repeater's net in the final SPEFs, from more neighbours), and
the stages from the centre to pair 1 came 4 to 5 ps slower each. The trunk's rule asks for twice the default width on
M6 and M7, 0.064 um. That width is not in those layers' width tables
(0.032, 0.16, 0.288, 0.416 and 0.544 um), and the router draws every M6 and
M7 segment of the trunk at the default width, written with TAPER, which
records since T13 noted without the cause. ``TOP_TRUNK_WIDTH`` now sets a
width of the table for the rule, spaced 0.08 um from its neighbours, and
release 1.3 takes 0.16 um (``ECO2_TRUNK_WIDTH`` in ``flow/eco2.mk``);
releases 1.1 and 1.2 keep the old rule. In T18's DEF the trunk's M6 and M7
segments carry no TAPER, so they are drawn at 0.16 um.

T18 is T17's placement (stages 1 to 6 unchanged) with the wide trunk. In
the same session by hand, the clock at the lane pins came 15 ps earlier on
lane 2 and 7 ps earlier on lanes 6 and 7. The tree stage's estimate, however, read the wide trunk
faster than the routed wires do, and the global-route stage, which repairs
hold before the repair stage balances the top, saw the lanes further behind
the top than T17 had: it put 854 hold buffers on lane inputs where T17's put
22. Once the repair stage had added its four buffers in front of the top's
feed, one writeback input into lane 7 that carries three of them was left at
-0.1 ps of setup at SS. The repair stage now gives each buffer between a
port and a lane input with under 5 ps of setup at SS the SLVT cell of its
size, nearest the pin first, while the pin keeps 2 ps of hold at FF without
the margin in hand. Two buffers changed on three pins, and the worst of them
keeps 12.6 ps. On T16's routed database the stage finds no such pin, and
T16's repair and final stages run again with it gave the same final DEF
(f4cbba6e). ``make eco2`` made T18 from the committed scripts with the same
final DEF (md5 1b309b13) as the trial run.

========================  ==============  ==============  =========================
Figure                    T17             T18             Source
========================  ==============  ==============  =========================
Lanes' mean clock, SS     515.0 ps        503.9 ps        repair stage, balance
Top setup, SS, func       +28.5 ps        +13.5 ps        top final stage
Top setup, SS, capture    +25.5 ps        +10.6 ps        top final stage
Top setup, SS, shift      +160.9 ps       +91.9 ps        top final stage
Top hold, FF              +6.8 ps         +10.8 ps        top final stage
Flat insertion, SS,       607.7 ps        592.2 ps        ``make eco2-flat-timing``
capture
Flat insertion, SS, func  577.9 ps        562.2 ps        ``make eco2-flat-timing``
Flat skew, worst          79.8 ps         71.9 ps         ``make eco2-flat-timing``
Flat setup, SS, capture   +26.5 ps        +25.5 ps        ``make eco2-flat-timing``
Flat hold, FF             +6.8 ps         +7.6 ps         ``make eco2-flat-timing``
Top cells                 35,401          33,444          top final stage
========================  ==============  ==============  =========================

T18 meets the 595 ps insertion limit with 2.8 ps to spare, and T18 is
release 1.3's top. The top's own setup fell by 15 ps, from the hold buffers
of the global-route stage; the estimate of the wide trunk in the tree stage
was not corrected, which would be the next step for that margin.

The layout picture of T18 is ``doc/images/top_routed_1_3.png`` (``make
eco2-picture``).

Sign-off
--------

Both whole runs were made with ``--record`` in the working build folder.

======================  ==============================  ==============================
Figure                  L10 (``vrf_lane_eco2``)         T17 (``vrf_eco2``)
======================  ==============================  ==============================
Verdict                 SIGNOFF PASS, 29 checks         SIGNOFF FAIL, 28 passed;
                                                        failed placement and levels
Setup, worst mode, SS   +45.6 ps                        +24.3 ps
Hold, worst mode, FF    +6.2 ps                         +6.8 ps
Cell area               5,066.4 um2                     4,567.2 um2
Bench in sign-off       15 items pass                   16 items pass
======================  ==============================  ==============================

T17's placement item is the 'tool:' stop of every top::

    RESULT 1 vector::_M_range_check: __n (which is 775) >= this->size() (which is 161)

It now stands in ``signoff/pending`` as ``vrf_eco2:placement:legal``, and
``make placement-check`` in the tree passes on both levels (``PLACEMENT
PASS vrf: 1015483 cells, fill included, on 159 rows``). The levels item
said ``vrf_lane: no run of its own has judged this GDS``, because the lane's
run is named ``vrf_lane_eco2`` and the configuration did not point to it.
The lane's ``[[macro]]`` now names that run's report, and ``signoff run
--only levels`` passes; the whole run was not repeated. The lane's first
whole run had failed only on its record, which ``--record`` then wrote.

The mutants check passed at the top with one surviving mutant noted:
``phase_count != 2'd0`` inverted in the top's phase clock gate
(``vrf_clock_unit.sv:165``). The run ``shift_round`` now kills it (Tests,
above).

T18's whole run in the working build folder (``--record``), on the first
form of ``shift_round``, ended in SIGNOFF FAIL, 28 checks passed, with
placement open on its 'tool:' row and gatesim failed on
``final/test=both_resets,capture,shift_round`` (the AXI output check at cycle
1743, Tests above). Its figures: setup +9.4 ps in capture and +12.2 ps in
func at SS, hold +10.8 ps at FF, power 348.32 mW, IR drop 1.731%, 33,444
placed cells. Its drc check passed, 3 of 3 items, with the trunk's 0.16 um
wires. With the bench as it stands, ``signoff run --only gatesim`` passed 24
of 24 items on T18 and on L10 (the lane's on the rst_n form, before the AXI
check's change). Sign-off's placement check stopped on T17 (``--only
placement``, again on 2026-12-23) and on T18 with the same vector range
error as on every top.

Release run
-----------

``make signoff THREADS=12`` ran on a clean clone of 163b949 with an empty
build folder (``/var/cache/rel13e``), from 06:25 UTC on 2026-12-23 to 11:02.
Two earlier starts, on 8b5aa74 and 1f9d72a, were stopped in their build step
when sign-off's gate-level runs in the working folder showed the two faults
of ``shift_round`` above.

The build step (4,342 s) rebuilt L9, T16, ECO 1, L10 and T18 with the final
DEFs of the working folder: T16 f4cbba6e, ECO 1 7b9f9333, L10 bf6d3a76, T18
1b309b13.

===========================  ==============================================
Step (163b949)               Result
===========================  ==============================================
build                        pass, 4,342 s
signoff-vrf_lane_eco2        SIGNOFF PASS, 30 checks, 2,055 s
release-vrf_lane_eco2        SIGNOFF PASS, 4,134 s
eco2-x-check, vt-check,      pass
scan-map, floorplan-check,
placement-check,
lane-ir-estimate
eco2-flat-timing             pass: insertion 592.2 ps in capture at SS
eco2-bench                   pass: refusals of release 1.2 and of the phase
                             gate mutant, then 18 runs and the lane bench
eco2-scan-sim-lane,          pass
scan-sim-top, shift-ir
signoff-vrf_eco2             FAIL: stopped for want of memory after its
                             frozen check (the kernel stopped the sign-off
                             process at 08:29 with 45 GB in use); every
                             check that had finished passed
eco2-handoff-ir              FAIL: no report of the top's whole run to read
release-vrf_eco2             SIGNOFF FAIL, 29 passed, 10,184 s: placement
                             (its 'tool:' row) and record, whose figures at
                             163b949 were still T17's (cell area 4,567.2,
                             power 11.374 mW)
===========================  ==============================================

The top's whole run had been started beside the top's release run, the
lane's release run and both scan simulations. ``scripts/signoff.sh`` now
starts the top's release run only after its whole run (5def1f7).

The same folder was then brought forward to the later commits, whose
changes touch records, documents and the scripts of the checks, not the
layouts or the sign-off configurations, and the top's steps and the new
checks were run there with ``STEPS`` on the built layouts (the build step
was not run again):

===========================  ==============================================
Step                         Result
===========================  ==============================================
release-vrf_eco2 (5def1f7)   SIGNOFF FAIL, 30 passed, on placement alone
                             (its 'tool:' row), 10,475 s; record 20 of 20;
                             mutants 30 of 30 and 20 of 20 control
signoff-vrf_eco2 (5def1f7)   SIGNOFF OPEN, 30 passed, on placement alone
                             (its 'tool:' row), 10,666 s
eco2-handoff-ir (5def1f7)    FAIL: the top's run lists the lane's sign-off
                             report among its inputs, and the view folder
                             had no link to it, so the check took the run
                             for one of another layout
eco2-handoff-ir (f11fa7e)    pass: all four reports written, with the link
eco2-clock-eq (f11fa7e)      FAIL: no ``build/eco2/synth_vrf/synth.files``,
                             which only the patch attempt makes
eco2-clock-eq (189205f)      pass, 64 s, from the top's own synthesis
eco2-capture-sim (f11fa7e)   pass, 3,131 s: refuses T16 (pulses 1 and 2,
                             AXI flops 1, no transition), then on T18 every
                             pair and the top take pulses 1, 2 and 3, the
                             AXI flops 1 and 3, the AXI transition is seen,
                             and 59,135 bits unload with none differing
===========================  ==============================================

The top's two runs went side by side, started 26 minutes apart, with
nothing else but the first, stopped, start of the capture simulation in the
working folder; memory in use peaked at 40.9 GB at that start, and stayed
under 31 GB after it was stopped. The capture simulation then ran again once
both runs were in their drc check.

Excerpt of the top's release run on 5def1f7 (``signoff run
signoff/vrf_eco2.toml --release``), each check's verdict line::

    ERROR placement    3 of 4 items passed, 493 s
            error legal: check_placement gave no verdict [open: tool: ...]
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  frozen       4 of 4 items passed, 294 s
    PASS  lvs          7 of 7 items passed, 954 s
    PASS  slack        78 of 78 items passed, 1830 s
    PASS  ir           2 of 2 items passed, 2352 s
    PASS  bench        16 of 16 items passed, 2410 s
    PASS  gatesim      24 of 24 items passed, 3880 s
    PASS  mutants      2 of 2 items passed, 7773 s
    PASS  drc          3 of 3 items passed, 10455 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL vrf_eco2 (not signed off): 30 passed; failed: placement;
      not applicable: antenna, rebuilt, faults

The other 20 checks passed as well (lock, size, structure, design,
crossings, power, grid, parasitics, electrical, corners, coverage, rtl,
macros, routing, exceptions, clocks, constrained, sdc, levels and goals).

T18's figures in sign-off (release run on 5def1f7): setup +12.2 ps (func),
+92.1 ps (shift) and +9.4 ps (capture) at SS; hold +10.8 ps at FF in every
mode; power 348.3 mW over the workload's steady window, each lane at
42.18 mW; IR drop 1.731% on VDD and 1.710% on VSS; 33,444 placed cells,
4,402.5 um2; drc 3 of 3 on 339 of the 1,694 windows. Its frozen check held
ports, pins, pin order and outline to ECO 1's top with 0 changes, beside
4,741 cells added, 4,889 removed and 43,009 nets rerouted.

The shift setup of +92.1 ps (release 1.2: +214.9 ps) is a path inside the
clock unit, from ``pulse_count[0]`` to a test clock controller, not a scan
path; why it is shorter than release 1.2's was not traced.

``signoff help closing`` was read again after its revision. Its traps on a
partition's views (one corner a session, and an SDC without
``set_driving_cell``) were already kept by ``flow/lane/14_abstract_lib.tcl``
and ``flow/top/12_abstract_lib.tcl``, each made per corner in a run of its
own. Sign-off's placement check was tried once more on T18 (``--only
placement``, working folder) and stopped with the same vector range error.

What was not done
-----------------

Release 1.3 is not signed off at the top: the top's whole run is open, and
its release run fails, on the placement 'tool:' row alone, as release 1.2's
were. The final runs were made in the clean clone brought forward, not in a
second clean clone of the last commit, and ``make signoff`` as a whole, in
its current order, has not run from an empty folder. ``make top-eq`` was not
run on T18, and no further DRC draws were made. The tree stage's estimate of
the wide trunk was not corrected, so T18's top has 15 ps less setup than
T17's and 2.8 ps of insertion to spare.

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

On the patched copies all seventeen runs and the lane bench pass, with 16.00
cycles a pair in ``workload`` and ``conflict_free`` and reallocation within 4
cycles in ``realloc``. Sign-off's bench takes ``mask_credit`` behind
``masked`` and ``reset_edges`` behind ``core_reset``.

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
``release-1.1``), which a run on new RTL cannot do. This is a first attempt
at this target for release 1.3, and it stands in ``signoff/pending``.

The layout picture of T17 is ``doc/images/top_routed_1_3.png`` (``make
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
(``vrf_clock_unit.sv:165``). Sign-off's bench list has no capture run that
starts with a stale latch, since ``capture_cold`` must come first in its
simulation; it needs a better test.

What was not done
-----------------

Release 1.3 is not signed off and not released. Its block misses the
insertion limit, and none of the following has run for it yet: ``make
signoff`` on a clean checkout, ``signoff run --release`` on either level,
the hand-off views, and the project's own checks other than the bench
(``make eco2-bench``) and flat timing (``make flat-timing`` in the tree).
``scripts/signoff.sh`` still judges release 1.2. The top's patch attempts and
L10 and T17 ran in one working build folder, not from a clean checkout, and
the ECO scripts' options were checked on release 1.2 only by building ECO 1
again with them (equal final DEF).

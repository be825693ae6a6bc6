Talkeetna-VRF integration notes
===============================

Talkeetna-VRF is the vector rename and register-file block of one core, and
each of the 16 cores carries one beside its vector units. It is a hard block
of 767.988 um by 214.110 um in ASAP7, with its eight lanes along the north
edge facing the functional units, dispatch and commit on the south edge, and
AXI4-Lite on the west edge. It takes one supply from a bump array over its
whole area. The behaviour at the ports is specified in the :doc:`interface`,
and the design in the :doc:`specification`. These notes give what the chip
needs to place, connect, time and test it.

Ports by edge
-------------

Budgets are at SS with OCV, counted from the mean clock arrival at the
top's registers, with every input driven by ``BUFx2_ASAP7_75t_R`` and every
output loading 10 fF. Every port but ``clk`` has a buffer inside the block.
The table gives the budgets of func and capture mode. In shift mode the scan
pins have 1,000 ps each way, counted from the mean arrival of ``scan_clk`` at
its registers, and the functional ports, which the tester neither drives nor
reads while shifting, take the same 1,000 ps. These are the block's
constraints, which sign-off checked in all three modes on T16 in the release
run of 1.1.

=======================  ===========================  =====  ===================================
Edge                     Ports                        Dir    Budget
=======================  ===========================  =====  ===================================
North, over lane ``L``   Lane ``L``'s ``opnd_*``,     out    470 ps output delay on ``clk``
                         482 bits
North, over lane ``L``   Lane ``L``'s ``wb_*``, 240   in     530 ps input delay on ``clk``
                         bits
South, centre            ``disp_*``, 22 bits          in     590 ps input delay on ``clk``
South, centre            ``fu_credit``, 3 bits        in     590 ps input delay on ``clk``, the
                                                             dispatch budget
South, centre            ``disp_ready``               out    590 ps output delay on ``clk``
South, centre            ``commit_valid``             in     645 ps input delay on ``clk``
South, west end          ``scan_clk``, ``scan_en``,   in     Static outside shift. ``scan_in``
                         ``test_mode``,                      keeps a 100 ps input delay on
                         ``scan_in[15:0]``                   ``clk`` to bound its paths
South, west end          ``scan_out[15:0]``           out    Static outside shift, 100 ps output
                                                             delay on ``clk``
West                     ``s_axi_*``, 71 in and 41    both   1,180 ps each way on ``axi_clk``
                         out
West                     ``axi_phase``                out    590 ps output delay on ``clk``, the
                                                             dispatch budget
West                     ``rst_n``, ``axi_rst_n``     in     Asynchronous, at most 1,176 ps
                                                             to the synchronizers
West, south end          ``clk``                      in     Clock, see below
=======================  ===========================  =====  ===================================

Lane ``L`` spans x = 97.488L to 97.488L + 85.536 um and y = 39.960 to
208.980 um (final DEF of T13), and its 722 ports sit on the die edge directly
above its own pins, 0.113 um apart on average and alternating between M3 and
M5, grouped by pipe. The north pins of lane 0 start at x = 2.097 um and those
of lane 7 end at x = 765.852 um. The per-lane fields are packed as the
interface gives, at ``[L*W +: W]`` of each vector. The dispatch, commit and
``fu_credit`` pins lie at x = 378.0 to 390.0 um on the south edge, and the
scan pins at x = 4.0 to 16.0 um. Pins on the north and south edges are on M3
and M5, and pins on the west edge on M4 and M6, with ``clk`` on M6 at
y = 2.0 um and the AXI pins between y = 4.8 and 36.0 um.

The block uses every metal layer over its area, M1 to M7 for signals and M8
and M9 for power, and the top's LEF blocks M1 to M9 over the whole outline.
Chip wiring therefore goes around the block, and only the M9 power pins may
be connected from above.

Clocks
------

``clk`` is the core clock, 850 MHz (1.176 ns), entering at the southwest
corner on M6. Insertion from the ``clk`` pin to every register and SRAM clock
pin must stay within 595 ps, and skew across them within 100 ps. Flat timing
of the routed top with its routed lanes (``make flat-timing`` on T16 with the
L9 lanes, both SPEFs from the open extractor that sign-off runs) measures
them over all 59,207 clock sinks:

=======  ======  =========  =========  =======
Mode     Corner  Earliest   Latest     Skew
=======  ======  =========  =========  =======
func     SS      444.1 ps   557.3 ps   41.0 ps
func     FF      293.2 ps   393.5 ps   54.2 ps
capture  SS      469.4 ps   587.4 ps   44.3 ps
capture  FF      293.2 ps   412.3 ps   72.4 ps
=======  ======  =========  =========  =======

Release 1.3 (T18 with the L10 lanes, ``make eco2-flat-timing``), whose
trunk is drawn at 0.16 um:

=======  ======  =========  =========  =======
Mode     Corner  Earliest   Latest     Skew
=======  ======  =========  =========  =======
func     SS      446.3 ps   562.2 ps   43.6 ps
func     FF      295.4 ps   395.7 ps   53.7 ps
capture  SS      474.0 ps   592.2 ps   43.7 ps
capture  FF      295.4 ps   414.4 ps   71.9 ps
=======  ======  =========  =========  =======

The latest arrival is the insertion that the 595 ps limit applies to, and
skew is the spread of the arrivals taken midway between early and late.
Port budgets count from the mean arrival of ``clk`` at the top's registers,
which sign-off puts at 494.6 ps in func and 523.9 ps in capture at SS, and
at 334.5 ps and 352.3 ps at FF (T16 in the release run of 1.1). Inside the
block the lanes' clock pins see the clock 293.2 to 300.0 ps early and 338.0
to 345.5 ps late at SS in func (T16 final stage), and each lane's registers
a mean of 185.4 ps after its pin (L9). The lanes' registers see
the clock 10.5 ps later at SS and 22.2 ps later at FF in func, because the
repair stage balances the top's registers to just under one buffer before
the lanes' mean at SS. The chip times its side of each port against its own
register clocks and that arrival. The figures rest on the
macro's typical-only timing view and are estimates. The router's own SPEFs
read the trunk faster and had given T7 an insertion of 567.2 ps and a skew
of 80.7 ps at most, so only figures on the open extractor's SPEF apply.

``axi_clk`` is ``clk`` divided by two inside the block, from the same tree.
The ``s_axi_`` ports are sampled and launched on the rising ``clk`` edges that
end a cycle with ``axi_phase`` high. The interconnect either runs on ``clk``
with ``axi_phase`` as its clock enable, or aligns its own divided clock to
``axi_phase``. A reset of one domain alone leaves ``axi_phase`` running in
phase, so the alignment holds across it. While both resets are asserted,
``axi_phase`` stays low.

``scan_clk`` runs only in shift, at up to 200 MHz, and is held low otherwise.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and may be asserted and released at any time, in any order. Each
takes effect as soon as its pin falls and is released through a two-flop
synchronizer on ``clk``, on the second ``clk`` edge after the pin rises. The
logic behind them resets synchronously, so ``clk`` must run while a reset is
low, and each reset must stay low for at least four ``clk`` cycles. At power
up, hold both resets low for at least four cycles of a running ``clk`` with
``test_mode``, ``scan_en`` and ``scan_clk`` low, then release them.

A reset of one domain alone leaves the other working, and no port accepts a
transfer while the logic behind it is in reset. During a core reset,
``disp_ready`` and every ``opnd_*valid`` are low, and ``disp_valid``,
``commit_valid``, ``wb_valid`` and ``fu_credit`` are ignored. During an AXI
reset, the slave's ready and valid outputs are low and a transaction in
progress is dropped. These outputs go low as soon as the pin falls, through
gates that the pin drives, so the edge that ends the cycle of the fall
already sees them low, as far as the path from the pin allows. That path is
held within two ``clk`` periods, less the output's budget, so a fall two
periods before an edge always takes effect there. After ``rst_n`` rises,
``disp_ready`` rises within 8 cycles. The AXI slave accepts requests from
eight ``clk`` cycles after the synchronized ``axi_rst_n`` is high and the
divider runs.

After a reset of both domains, the slave's ready and valid outputs are low
from the first cycle, because ``axi_clk`` follows every ``clk`` edge while
both resets are asserted. A request offered in the first cycle after both
resets end waits until the stretched AXI reset is over (taken in cycle 13 in
``make x-check``, and no earlier than cycle 8 in the ``both_resets`` run).

With ``test_mode`` high the synchronizers are bypassed and the pins drive the
resets directly.

Scan
----

In functional use ``test_mode``, ``scan_en`` and ``scan_clk`` are held low.
``test_mode`` is held high for the whole test. Raising it while ``scan_en``
is low gives every lane pair and the top three ``clk`` pulses, two to four
cycles after the rise, and then stops their clocks. Raise ``test_mode`` at
least 16 ``clk`` cycles before ``scan_en``. The block has 40 chains on
16 pin pairs. ``scan_in[c]`` and ``scan_out[c]`` for ``c`` from 0 to 7 serve
chain ``c`` of each of the four lane pairs in turn, and pins 8 to 15 serve the
top's eight chains. A pair's chain ``c`` runs through chain ``c`` of its even
lane and then of its odd lane, 1,718 flops in all. Seven of the top's chains
have 520 flops, and its chain 7 (``scan_in[15]`` to ``scan_out[15]``) has 519
and unloads the complement of what was loaded (``make scan-map`` on L7 and
T7, whose chains T13 keeps).

To load and unload:

#. With ``scan_clk`` low, raise ``scan_en``. The phase counter leaves its
   cleared state, and the next rising edge shifts pair 0.
#. Run ``scan_clk``. Rising edge ``4k + p`` shifts pair ``p``. The falling
   edge that follows edge ``4k`` shifts the top.
#. Before each rising edge, drive ``scan_in[7:0]`` with the bits for the pair
   that the edge shifts, and strobe ``scan_out[7:0]``, which shows that
   pair's chain ends. Just after the edge, the tester moves ``scan_in`` to
   the next pair's bits and the block moves ``scan_out`` to the next pair.
#. Drive ``scan_in[15:8]`` and strobe ``scan_out[15:8]`` once every four
   periods, before the top's falling edge.
#. Stop ``scan_clk`` low after the top's last falling edge. A full load is
   1,718 rounds of four periods, 6,872 ``scan_clk`` periods. The top
   shifts once a round, so its chains of 520 flops take 1,198 leading
   padding bits and its chain of 519 takes 1,199.

The block's shift simulation (``make scan-sim-top`` on T7 with the L7 lanes)
loads and unloads every chain in this order, and it passed in ``make
signoff`` at 3e8b981.

To capture, keep ``scan_clk`` low, keep ``clk`` running at 850 MHz, and
lower ``scan_en``. Every lane pair and the top then receive exactly three
``clk`` pulses at once. The AXI flops run on ``clk`` divided by two, and
after a load they take the first and the third pulse, so they launch at
pulse 1 and capture at pulse 3, one AXI period later.

==================  ==============  =========
Flops               Capture pulses  Spacing
==================  ==============  =========
Lane pairs 0 to 3   1, 2 and 3      1.176 ns
Top core            1, 2 and 3      1.176 ns
AXI, after a load   1 and 3         2.352 ns
==================  ==============  =========

Keep ``scan_en`` low for at least 16 ``clk`` cycles, then raise it to
unload. The pulse counter needs four ``clk`` cycles once the fall has passed
the synchronizer of ``scan_en``, so 16 leave ample room. Hold the functional
inputs steady through capture. A capture with no shift before it, in
mid-traffic with ``scan_clk`` held low, is a pause of three cycles for the
whole block too: raising ``scan_en`` gives the top no edge, even before the
first shift since power-up, and the top and every pair take the three
pulses. It leaves the AXI divider in its functional phase, and the AXI flops
then take one or two of the pulses as ``axi_phase`` gives them. Release 1.1 gave every domain two pulses and the
AXI flops one, so it tested the AXI flops for stuck-at faults only.

The capture simulation (``make eco-capture-sim``) checks these pulse counts
and one AXI transition from pulse 1 to pulse 3 on the routed block of
release 1.2, and the shift simulation runs there with three pulses (``make
eco-scan-sim-top``). Both pass, and both refuse the routed top of release
1.1 (record ``eco1``).

Every phase clock, the top's included, rests low while ``scan_clk`` is held
low after a whole round, so the test clock muxes switch with both inputs
low.

``make scan-map`` writes the phase-to-lane scan map from the stitched lane
and top, as a comma-separated file with one line per chain under a header
line, and the same table in reStructuredText.

==========  ===============================================================
Column      Content
==========  ===============================================================
phase       ``0`` to ``3`` for a lane pair, ``top`` for the top's chains
clock       The shift clock, ``scan_phase0`` to ``scan_phase3`` or
            ``scan_phase_top``
lanes       The two lanes of the pair, such as ``4 5``, or ``-`` for the top
scan_in     The input pin, such as ``scan_in[3]``
chain       Chain index within each lane, or within the top
scan_out    The output pin, such as ``scan_out[3]``
length      Flops from ``scan_in`` to ``scan_out``
inverted    ``yes`` when the chain delivers the complement of what entered
==========  ===============================================================

The order of the flops in each chain is in the netlist. The kit's scan flops
have only an inverted output, so every link of a chain inverts, and a chain
shifts in the complement of every other bit. Every lane pair chain has an
even length, and the map reads ``no`` for it. The top's chain 7 has an odd
length, and the map reads ``yes``.

Power
-----

The block has one supply, VDD, with ground VSS. Its VDD and VSS pins in the
top's LEF are its M9 straps, 1.6 um wide over the block's full height, a
VDD and a VSS strap in every 6.4 um. The block was analysed with a bump
array of 50 um pitch over the whole block, VDD and VSS alternating as a
checkerboard, 30 bumps a rail, each landing on a 16 um pad over the straps
of its own rail. The bump centres are at x = 33.994 + 50i um (i from 0 to
14) and y = 32.055 + 50j um (j from 0 to 3). A bump is VDD where i + j is
even and VSS where it is odd, so the southwest bump at (33.994, 32.055) is
VDD. These positions come from the top's power-grid stage of T13, which also
gives sign-off its feed points, and the chip's bumps must stand there for
the drops below to hold. The block's grid runs on M8 and M9 in the top and
on M6 and below in the lanes.

Static IR drop inside the block is budgeted at 2.4% of 0.63 V at peak power
(0.4% in a lane and 2.0% from the bumps to the lane power pins), which is 3%
at 1.25 times peak. Drop in the package and bumps is outside that budget.

Peak power is taken over the steady part of the bench's ``workload`` run,
the chained full-length operations on both pipes over which ``pair_cycles``
is measured. A lane draws 42.09 mW there (L7 sign-off) and the top's own
cells 10.68 mW (T13, release run), so the block draws 347.4 mW at peak, some
0.55 A at 0.63 V. For IR analysis each of the 64 macros counts 1.5 mW, so
these figures are estimates. At that power sign-off reads 0.259% on VDD and
0.266% on VSS inside the lane (L7), and 1.73% on VDD and 1.71% on VSS from
the bumps to the lane pins (T13, release run). The worst shift period reads
0.846% for both levels together (``make shift-ir`` on L7 and T7).

Hand-off views
--------------

==========  =====================================================================
View        Content
==========  =====================================================================
GDS         Lane and top, merged with the kit's cells and the macros
LEF         The lane's abstract for the top, and the top's abstract for the chip
Liberty     Timing views of the lane and the top at SS, TT and FF, one corner
            a file
Netlist     Verilog of the lane and the top, with scan
SPEF        Parasitics of the lane and the top
SDC         One set per mode: func, shift and capture
Timing      Per level and mode, setup at SS and hold at FF on the netlist and
            SPEF above, and the flat timing of the block with insertion delay
            and skew
IR drop     Static drop per level and rail, at sign-off's workload power and
            in the worst shift period
Scan map    The phase-to-lane scan map above
==========  =====================================================================

``make`` builds these views, the timing reports and the scan map from the
routed databases into ``build/handoff/vrf_lane/`` and ``build/handoff/vrf/``.
Each SDC is written by the timer from the mode's constraints on the final
netlist, so it reads without the project's constraint files. The IR reports
take the power and drop figures of the sign-off runs and of ``make
shift-ir``, so ``make signoff`` writes them last (``make handoff-ir``; for
release 1.2, ``make eco-handoff-ir`` into ``build/eco1/handoff/``, whose top
report is titled ``vrf_eco1``, after the ECO's sign-off run). No IR report is
written from figures that were taken on another layout.

Each report begins with lines that name the script or sign-off run that made
it, the layout files with their md5, the commit and the date. In the names
below, ``LEVEL`` is ``vrf_lane`` or ``vrf`` and ``MODE`` is ``func``,
``shift`` or ``capture``.

============================  ==================================================
File                          Content
============================  ==================================================
``LEVEL_MODE_setup_SS.rpt``   Worst and total setup slack, and the worst path
                              of each clock and of each port group
``LEVEL_MODE_hold_FF.rpt``    The same for hold
``vrf_flat_timing.rpt``       Slack of every mode at SS and FF with the lanes'
                              netlists under the top, insertion delay and skew
                              of ``clk``, and the worst path of each clock
``LEVEL_ir_func.rpt``         Sign-off's power on its workload and its drop on
                              VDD and VSS
``LEVEL_ir_shift.rpt``        The lane's drop at its worst shift edge, and at
                              the top the drop of each slot on each rail with
                              the lane's added
``vrf_scan_map.csv``          The scan map, also as ``vrf_scan_map.rst``
============================  ==================================================

The top's timing reports time each lane by its Liberty view, so paths inside
a lane appear only in the flat report. Sign-off extracts its own parasitics.
For T16 and the L9 lanes the handed-off SPEFs, and the lane's Liberty views
that the top's reports read, come from the same open extractor, which
reproduced sign-off's slack on T7 to 0.01 ps. The router's own extraction of
the lane is still written, but only the top's placement and routing stages
read views made from it. T7's reports
read the router's own SPEF, and there the worst functional hold at FF on
the writeback inputs read +17.4 ps in ``vrf_func_hold_FF.rpt`` against
+8.9 ps in sign-off.

Not yet signed off
------------------

The block is not signed off. Both levels of release 1.3 are routed. The
lane (L10) is signed off: its whole sign-off run and its release run ended
in SIGNOFF PASS on 30 checks. The top (T18) is open on one row alone, the
'tool:' row of sign-off's placement check in the pending list: its whole
run ended in SIGNOFF OPEN with 30 checks passed, and its release run in
SIGNOFF FAIL on that item alone. Its placement-legality item stops inside
the sign-off command on the top's rows and gives no verdict, as on every
top since T7. Sign-off's other placement items, placed, inside and taps,
judge the top and pass. The router's own placement check (``make
placement-check``, ``make eco2-placement-check`` for release 1.3) stands in
for the legality item. It is clean on both final DEFs and refuses a top with
one cell half a site off. The verdicts of release 1.3 are given in the run
record ``eco2``, those of release 1.2 (ECO 1 on T16) in the record ``eco1``
and those of release 1.1 in ``release-1.1``. The open items and weak
points, each with its figure:

* Placement legality of the top has no verdict from sign-off, as above.
* Every figure that rests on the ``fakeram7_128x64`` macro, whose timing view
  is typical only, is an estimate, and so is its 1.5 mW for IR analysis.
* The equivalence proofs of the clock unit (``make eco-clock-eq`` for
  release 1.2, ``make eco2-clock-eq`` for release 1.3) hold ``test_mode``
  and ``scan_en`` free, and end at the unit's outputs. Beyond them, the clock trees
  after the mode muxes, the scan-enable tree, the chains and the ``scan_out``
  mux are checked by the capture simulation alone (``make
  eco-capture-sim``, ``make eco2-capture-sim``).
* The budgets of ``fu_credit`` and ``axi_phase`` (590 ps each, the dispatch
  budget) are in the block's constraints but not among its locked targets.
* The clock has little room left. Flat insertion is 587.4 ps in capture at
  SS against 595 ps (``make flat-timing`` on T16 with the L9 lanes), and it
  rests on T13's placement and routing, which T16 keeps. The trunk nets of
  releases 1.1 and 1.2 carry a double-width rule, which is not a width of
  the M6 and M7 width tables, so the router draws the trunk at the default
  width, and every rebuild of the top since T13 routed it 6 to 14 ps slower,
  over the limit. Release 1.3 draws it at 0.16 um and has 592.2 ps (T18). At FF the lanes' registers sit 22.2 ps after the top's
  (T16 final stage), 2.2 ps over the 20 ps that the lanes' port budgets
  allow; in release 1.3 they sit 14.4 ps after the top's at FF and 0.2 ps
  before them at SS (T18 final stage), under the 15 ps that the budgets
  assume, with hold at FF on the writeback inputs +29.2 ps in func and
  +26.6 ps in capture (T18 hand-off hold reports). The writeback hold and flat setup are no longer thin. Since the
  repair stage balances the top's registers on the routed top, hold at FF on
  the writeback inputs into the lanes is +23.4 ps in func and +20.9 ps in
  capture (T16 hand-off hold reports, where T13 had +8.9 ps and +6.4 ps in sign-off),
  and flat setup is +13.7 ps in func and +10.1 ps in capture at SS.
* A long load miss stops both arithmetic pipes for its whole length (second
  review case 5, open). The ``load_miss`` run measures a gap of 300 cycles in
  the pipes for a miss of 300 cycles (``miss_pipe_gap``).
* The resets' functional-mode crossing is taken on its written reason in
  the sign-off configuration, not checked, because the resets assert
  asynchronously into synchronous logic.
* Mutants caught at f75ca01 (sign-off's bench and mutant checks) are 100% in
  the top (30 of 30) and 100% of its control logic (20 of 20). The lane
  reaches 100% with the lane bench ``vrf_lane_tb``, an extra bench, but 90%
  (27 of 30) by the design's bench alone, which is the figure that counts at
  a release, against the 85% required. Its control logic is at 100%.
* Some buffered reads are not exercised at the top. The top's bench never
  reaches R0 against W0 entry 6, which only the lane bench reaches, and R1,
  R3 and R4 are never served from a writeback buffer at the top.
* The twelve bench runs that sign-off repeats for every mutant and
  gate-level start take about 20% less processor time than at 3e8b981,
  short of the quarter that was aimed at.

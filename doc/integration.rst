Talkeetna-VRF integration notes
===============================

Talkeetna-VRF is the vector rename and register-file block of one core, and
each of the 16 cores carries one beside its vector units. It is a hard block
of 771.444 um by 214.110 um in ASAP7, with its eight lanes along the north
edge facing the functional units, dispatch and commit on the south edge, and
AXI4-Lite on the west edge. It takes one supply from a bump array over its
whole area. The behaviour at the ports is specified in the :doc:`interface`,
and the design in the :doc:`specification`. These notes give what the chip
needs to place, connect, time and test it.

Ports by edge
-------------

Budgets are at SS with OCV, counted from the mean clock arrival at the
block's registers, with every input driven by ``BUFx2_ASAP7_75t_R`` and every
output loading 10 fF. Every port has a buffer inside the block.

=======================  ===========================  =====  ===================================
Edge                     Ports                        Dir    Budget
=======================  ===========================  =====  ===================================
North, over lane ``L``   Lane ``L``'s ``opnd_*``,     out    470 ps output delay on ``clk``
                         482 bits
North, over lane ``L``   Lane ``L``'s ``wb_*``, 240   in     530 ps input delay on ``clk``
                         bits
South, centre            ``disp_*``, 22 bits          in     590 ps input delay on ``clk``
South, centre            ``fu_credit``, 3 bits        in     590 ps input delay on ``clk``
South, centre            ``disp_ready``               out    590 ps output delay on ``clk``
South, centre            ``commit_valid``             in     645 ps input delay on ``clk``
South, west end          ``scan_clk``, ``scan_en``,   in     Shift-mode constraints
                         ``test_mode``,
                         ``scan_in[15:0]``
South, west end          ``scan_out[15:0]``           out    Shift-mode constraints
West                     ``s_axi_*``, 71 in and 41    both   1,180 ps each way on ``axi_clk``
                         out
West                     ``axi_phase``                out    590 ps output delay on ``clk``
West                     ``rst_n``, ``axi_rst_n``     in     Asynchronous
West, south end          ``clk``                      in     Clock, see below
=======================  ===========================  =====  ===================================

Lane ``L`` spans x = 97.920L to 97.920L + 85.968 um, and its 722 ports sit
on the die edge directly above its own pins, 0.113 um apart on average and
alternating between M3 and M5, grouped by pipe. The per-lane fields are packed
as the interface gives, at ``[L*W +: W]`` of each vector. Pins on the north
and south edges are on M3 and M5, and pins on the west edge on M4 and M6. The
block uses every metal layer over its area, M1 to M7 for signals and M8 and
M9 for power, so chip wiring goes around it.

Clocks
------

``clk`` is the core clock, 850 MHz (1.176 ns), entering at the southwest
corner. Insertion from the ``clk`` pin to every register and SRAM clock pin
must stay within 595 ps, and skew across them within 100 ps. Inside a lane
the mean insertion is 184 ps at SS and the skew 29 ps (estimates from the
routed lane), and the figures across the whole block are not yet measured.
Port budgets count from the mean arrival, so the chip times its side of each
port against its own register clocks plus that insertion.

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
passes a two-flop synchronizer on ``clk``, so ``clk`` must run while a reset
is asserted, and the reset takes effect a few cycles after the pin falls. Hold
each reset low for at least 16 ``clk`` cycles.

A reset of one domain alone leaves the other working, and no port accepts a
transfer while the logic behind it is in reset. During a core reset,
``disp_ready`` and every ``opnd_*valid`` are low, and ``disp_valid``,
``commit_valid``, ``wb_valid`` and ``fu_credit`` are ignored. During an AXI
reset, the slave's ready and valid outputs are low and a transaction in
progress is dropped. After ``rst_n`` rises, ``disp_ready`` rises within 8
cycles. The AXI slave accepts requests from eight ``clk`` cycles after
the synchronized ``axi_rst_n`` is high and the divider runs.

After a reset of both domains, the slave's ready and valid outputs are
unknown for the first 4 ``clk`` cycles, because they are cleared only at an
``axi_clk`` edge and the divider was stopped. This is open.

With ``test_mode`` high the synchronizers are bypassed and the pins drive the
resets directly.

Scan
----

``test_mode`` is held high for the whole test. The block has 40 chains on
16 pin pairs. ``scan_in[c]`` and ``scan_out[c]`` for ``c`` from 0 to 7 serve
chain ``c`` of each of the four lane pairs in turn, and pins 8 to 15 serve the
top's eight chains. A pair's chain ``c`` runs through chain ``c`` of its even
lane and then of its odd lane, 1,718 flops in all. The top's chains have
519 or 520 flops (``make scan-map`` gives each), and a chain of 519 flops
unloads the complement of what was loaded.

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
   1,718 rounds of four periods, 6,872 ``scan_clk`` periods, and the top's
   chains take 1,186 leading padding bits.

To capture, keep ``scan_clk`` low, keep ``clk`` running at 850 MHz, and
lower ``scan_en``. Every lane pair and the top then receive exactly two
``clk`` pulses at once, which launch and capture. Keep ``scan_en`` low for at
least 16 ``clk`` cycles, then raise it to unload. Hold the functional inputs
steady through capture. The AXI flops receive only one of the two pulses, so
their stuck-at faults are tested and their transition faults are not.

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
shifts in the complement of every other bit. Every chain of the block has an
even length, and the map reads ``no`` for each.

Power
-----

The block has one supply, VDD, with ground VSS. Its VDD and VSS pins are
landing pads on M9 under a bump array of 50 um pitch over the whole block,
VDD and VSS alternating as a checkerboard, so each rail has one bump per
5,000 um2. The pad positions are in the top's LEF. The block's grid runs on
M8 and M9 in the top and on M6 and below in the lanes.

Static IR drop inside the block is budgeted at 2.4% of 0.63 V at peak power
(0.4% in a lane and 2.0% from the bumps to the lane power pins), which is 3%
at 1.25 times peak. Drop in the package and bumps is outside that budget.
Peak power is not yet measured. For IR analysis each of the 64 macros counts
1.5 mW, an estimate. On the bench's workload sign-off reads 0.26% in the
lane and 1.58% from the bumps to the lane pins (estimates, since they rest
on that figure), and the worst shift period reads 0.846% for both levels
together (``make shift-ir``).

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
Reports     Timing per mode and corner, IR drop per level and in shift
Scan map    The phase-to-lane scan map above
==========  =====================================================================

``make`` builds these views from the routed databases into
``build/handoff/vrf_lane/`` and ``build/handoff/vrf/``, and ``make scan-map``
writes the scan map, traced from the routed lane and top. Each SDC is
written by the timer from the mode's constraints on the final netlist, so it
reads without the project's constraint files.

Not yet signed off
------------------

Both levels are routed. The lane passes sign-off in every mode. The top
passes every check but the placement check, which stops inside the sign-off
command on the top's rows and gives no verdict. The router's own placement
check on the top's final DEF (``make placement-check``) is clean. In
particular:

* The block is not signed off while that check gives no verdict.
* Every figure that rests on the ``fakeram7_128x64`` macro, whose timing view
  is typical only, is an estimate, and so is its 1.5 mW for IR analysis.
* Transition faults inside the AXI domain are not tested.
* The budgets of ``fu_credit`` and ``axi_phase`` are in the block's
  constraints but not among its locked targets.

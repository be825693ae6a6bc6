Talkeetna-VRF design review
===========================

The architecture of Talkeetna-VRF was reviewed before any design work,
against the requirements alone. Concrete cases were worked through it, and
only faults that could be shown were reported. A second review, after the
first fixes, found six more cases. The protocol models later found one more
fault, which changed the architecture and is listed in the same form. Every
fix below is part of the :doc:`specification`.

Tests are the testbench's runs, named by their plusargs (``+test=NAME``) and
run by ``make bench`` on the RTL. Flow and sign-off runs are named by their
make target or by the sign-off run. The state says "passes" with the runs
that passed, or "open" with what failed or has not run. Every state below
reads from the current runs. "L7 sign-off" is the lane's whole sign-off run
on the L7 layout, which ended in SIGNOFF PASS. "Top bench" is the top's
sign-off bench and gate-level runs at b466a35, which passed all twelve bench
runs on the RTL and on the netlists. The layouts of release 1.1 are run L9
for the lane, whose layout is L7's, and run T16 for the top, which keeps
T13's placement and routing. Release 1.2 is ECO 1, a change of the clock
unit made on T16's routed database with the L9 lanes unchanged, and the rows
that name it read from its own runs. The clock and timing states read from
T16 with the L9 lanes. The other own checks ran on T13 with the L7 lanes, or
on T7 where T13 keeps its layout and a check has not run again. The release run of 1.1,
``make signoff`` on a clean checkout of 9947c95, runs them all again on L9
and T16, and its verdicts are given in the run record ``release-1.1``. The
protocol models (``make model``) run outside it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 18 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1.1
     - ``v1 = v2 + v3`` and then ``v4 = v1 * v5`` in the next cycle. The
       second reads ``v1``'s old register, and if it overwrites ``v1`` its
       history entry names the old register, which then leaks. After 32
       leaks dispatch stops.
     - High
     - The destination in rename's second stage is bypassed to the sources
       and old mapping read in the first stage.
     - ``+test=rename``, and the pipeline model under ``make model``
     - Passes (``rename`` in the L7 sign-off and the top bench, ``make
       model``)
   * - 1.2
     - Credits per collector entry loop for about eight cycles. At
       ``OPC_DEPTH`` = 4 a port moves 4 groups in 8 cycles, so two
       full-length operations take about 32 cycles against 16.
     - High
     - Credits cover a lane command queue of 8. The lane reserves its own
       collector entries at the read grant and writeback entries when a
       bundle forms.
     - ``+test=workload`` (``pair_cycles`` against the goal of 16),
       ``+test=conflict_free``
     - Passes (``workload`` and ``conflict_free``, 16 cycles a pair in the
       L7 sign-off and the top bench)
   * - 1.3
     - A short operation writes only some of the 16 groups, so the others
       keep their in-flight bits and the register is never released. After
       32 such operations the free list is empty.
     - High
     - Every operation streams all 16 groups. Masked and tail elements take
       the old destination value.
     - ``+test=masked``, ``+test=realloc`` (free count back to 32 when
       idle)
     - Passes (``masked``, ``realloc`` with 4 cycles, L7 sign-off and top
       bench)
   * - 1.4
     - The in-flight bit cleared only after the bank write, so a reader could
       never find its group in a writeback buffer, and the bypass was dead
       logic.
     - Medium
     - The bit clears when all lanes accept the writeback, and the bypass
       serves buffered groups. A writeback that meets a buffered write of
       the same group is reported on ``sts_error``, which sets
       ``ERROR.lane``.
     - ``+test=bypass``, with the bypass's use measured. ``ERROR`` must be
       clear at the end of every run.
     - Passes (``bypass``, L7 sign-off and top bench)
   * - 1.5
     - A masked load into ``v1`` had no port to read the old ``v1``, so
       masked-off elements took whatever the W2 entry held.
     - Medium
     - R6 reads ``v0`` and then the old destination of a masked or short
       load, into the W2 entry.
     - ``+test=masked``
     - Passes (``masked``, L7 sign-off and top bench)
   * - 1.6
     - With ``scan_clk`` stopped for capture, a glitch-free clock mux never
       leaves the phase clock and its synchronizer swallows both ``clk``
       pulses, so each pair gets an unknown number of capture cycles.
     - High
     - A test clock controller per pair and for the top passes exactly two
       ``clk`` pulses from a pulse counter, and switches only while both
       clocks are low. ECO 1 raises the count to three (row E1).
     - Shift, capture and shift simulation of the netlist, and the
       ``slack`` check in capture mode
     - Passes. ``make scan-sim-top`` on T7 with the L7 lanes loads every
       chain of the block, gives each controller's two ``clk`` pulses in
       capture and checks the unload. Sign-off's ``slack`` check in capture
       mode on T16 in the release run of 1.1 reads +12.5 ps of setup at SS
       and +13.3 ps of hold at FF.
       The bench run ``both_resets,capture`` passes in the L7 sign-off and
       the top bench.
       ``scan_phase_top`` rested high after a whole round until its gate was
       moved to slot 1 (specification, section Modes).
   * - 1.7
     - A core reset alone stopped the AXI divider, so the AXI domain froze.
       The interconnect could also restart its own divider a ``clk`` cycle
       apart, so an AXI input changed 4 ps after the block's capturing
       edge.
     - High
     - The divider is reset only while both resets are asserted, and
       ``axi_phase`` gives its phase at the boundary.
     - ``+test=core_reset`` and ``+test=axi_reset`` in mid-traffic, with
       an access in the first cycle after each reset and ``axi_phase``
       checked for its period
     - Passes (``core_reset``, ``axi_reset``, L7 sign-off and top bench)
   * - 1.8
     - With the sequencer queue one slot short, two instructions accepted in
       consecutive cycles leave the second with no slot. Stores alone could
       fill the history queue.
     - Medium
     - ``disp_ready`` reserves registers, queue slots and history entries
       from acceptance.
     - ``+test=limits``, checking the cycle in which ready falls
     - Passes (``limits``, L7 sign-off and top bench)
   * - 1.9
     - ``scan_out`` showed the pair that had just shifted. Its select moved
       before that pair's clock arrived, so the pin changed twice in a slot.
     - Medium
     - ``scan_out`` shows the pair that shifts next.
     - Shift simulation of the block (one strobe per slot), and the
       ``slack`` check in shift mode at SS and FF
     - Passes. ``make scan-sim-top`` on T7 with the L7 lanes unloads every
       pair through ``scan_out``. The ``slack`` check in shift mode on T16
       in the release run of 1.1 reads +214.9 ps of setup at SS and
       +13.3 ps of hold at FF.
   * - 1.10
     - About 5,900 ``opnd_`` and ``wb_`` ports sat over lanes that block M1
       to M6, with no room for their port buffers.
     - High
     - A band of about 5 um between the lanes and the north die edge holds
       the port buffers and the ``wb_`` hold delay.
     - The ``electrical`` check at the top, and the floorplan check in
       ``make ci``
     - Passes. The band is 5.130 um and holds all 5,776 port buffers, and
       hold buffers between them and the lane pins stay in it. T13 routes
       with no router violation, and the slew, capacitance and fanout
       reports of its final stage are empty in every mode and corner. The
       ``electrical`` check passed in every mode and corner on T7.
   * - 1.11
     - Port budgets at the top count from the top's registers, which must
       sit at the lanes' mean arrival. A 330 ps trunk and a 260 to 300 ps
       lane tree left nothing under 595 ps.
     - Medium
     - 290 ps to the lane pins and 240 ps in a lane. The top's registers are
       balanced to the lanes' mean, and lanes close hold against -50 ps of
       input delay.
     - Flat timing script and hold-buffer share
     - Passes. ``make flat-timing`` on T16 with the L9 lanes, both SPEFs
       from the open extractor, gives 557.3 ps of insertion in func and
       587.4 ps in capture at SS, a skew of 72.4 ps at most, setup
       +10.1 ps at SS and hold +8.0 ps at FF. The lane pins came out up to
       33 ps over their 290 ps budget, which the lane's spare absorbs. The
       clock tree stage balances on placement estimates and left T13's
       lanes 40.6 ps after the top at SS once routed, so the repair stage
       now balances the top's registers again on the routed top. In T16's
       final stage the lanes sit 10.5 ps after the top at SS and 22.2 ps
       at FF, 2.2 ps over the 20 ps that the lanes' budgets allow, and the
       writeback inputs keep at least +20.9 ps of hold at FF (hand-off
       hold reports). On the
       router's own SPEFs the check had read T7 at 567.2 ps and 80.7 ps.
       ``make vt-check`` gives 5.52% hold buffers over the block (L9 and
       T16).
   * - 1.12
     - The IR split gave the lane more drop than it uses and the top less.
       The checkerboard gives each rail half the bump density of a case that
       read 1.3% with pad-sized sources.
     - Medium
     - 0.4% in the lane and 2.0% at the top. Bumps are modelled as pad-sized
       sources, and the M8 and M9 straps are sized from a grid-only run.
     - The ``ir`` check at each level, and the shift-period IR script
     - Passes. The top reads 1.73% on VDD and 1.71% on VSS at the block's
       347.4 mW (T13 sign-off in the release run of 1.0). The lane passes with 0.259% on VDD and 0.266% on VSS at
       its 42.09 mW (L7 sign-off), and ``make shift-ir`` gives 0.846% for
       both levels in the worst shift slot (lanes 6 and 7, L7 and T7). All
       are estimates. At the 38.51 mW of a lane's whole run the top had
       read 1.58% (T7 sign-off).

The first review also noted that the size limits allow twice the cell
estimates. That is intended, because synthesis settings alone move the count
by half, and the estimates stay the planned sizes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 18 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 2.1
     - Load results arrived on W2 with no grant and no backpressure. A burst
       of load data while earlier loads still held W2's eight entries had no
       entry to go to.
     - High
     - The block sends a load grant on R6, which reserves a W2 entry, before
       each load writeback, and each grant spends a load/store credit.
     - ``+test=masked``, ``+test=store_stall``
     - Passes (``masked``, ``store_stall``, L7 sign-off and top bench). The
       ``lockstep`` run drives a writeback whose tag names no entry and
       checks ``ERROR.lane``.
   * - 2.2
     - Operand outputs have no ready, so a functional unit that stalls loses
       the bundles that keep arriving.
     - High
     - ``fu_credit`` inputs, one for each pipe and one for the load/store
       unit. A group is sent only against a credit.
     - ``+test=store_stall``, with credits withheld in mid-stream
     - Passes (``store_stall``, L7 sign-off and top bench)
   * - 2.3
     - With both resets asserted the divider stops, so ``axi_clk`` has no
       edge and the synchronous AXI reset never reaches the AXI flops. When
       both resets end together they leave reset with unknown values.
     - High
     - The AXI reset is stretched on ``clk`` until four ``axi_clk`` edges
       after the divider restarts, with the ``s_axi_`` ready and valid
       outputs held low.
     - ``+test=both_resets``, with an AXI access in the first cycle after
       the reset ends, and ``make x-check``
     - Passes (``both_resets``, ``make x-check``). The first fix left the
       ready and valid outputs unknown for 4 cycles after both resets ended,
       because ``axi_clk`` had no edge while the divider was held. The AXI
       clock gate now passes every ``clk`` edge while both resets are
       asserted. ``make x-check`` offers a read in the first cycle after
       both resets end, finds no ready or valid output unknown and sees the
       read taken in cycle 13.
   * - 2.4
     - Capture gives two ``clk`` pulses, but the AXI flops sit behind the
       divider's gate and see only one, so no transition can be launched and
       captured inside the AXI domain.
     - Medium
     - None through release 1.1, which tested the AXI domain for stuck-at
       faults only. ECO 1 gives three capture pulses and sets the divider's
       phase on every shift edge of the top, so after a load the AXI flops
       launch at pulse 1 and capture at pulse 3.
     - Shift, capture and shift simulation, and the capture simulation of
       the routed block with one AXI transition
     - Closed in release 1.2 by the runs of ECO 1 in its release run
       (record ``eco1``): ``make eco-capture-sim`` sees the AXI flops take
       pulses 1 and 3 and one AXI transition launched at pulse 1 and
       captured at pulse 3, ``make eco-scan-sim-top`` passes at three pulses,
       and the ECO's sign-off run is open on the placement item alone.
       Release 1.1 stays as it was, with the AXI flops tested for stuck-at
       faults only.
   * - 2.5
     - A masked or short load that misses the cache holds W2 entries that
       its grants reserved. The lane then holds commands in its queue, and
       because one command carries all three streams, both arithmetic pipes
       stop until the miss returns.
     - Medium
     - The load unit grants a load/store credit only when it holds the data
       of its next group, so W2 entries are held briefly.
     - ``+test=masked``, ``+test=store_stall``, ``+test=load_miss``
     - Open. ``load_miss`` passes in the L7 sign-off and the top bench. A
       masked and a short load miss for 300 cycles beside independent
       arithmetic, results are correct, and dispatch, commits and releases
       go on. But
       the pipes' groups share the load's commands, so both pipes still
       stop for the whole miss (``miss_pipe_gap`` 300). The fix keeps W2
       free, not the pipes.
   * - 2.6
     - The scan phase generator had no defined starting value, so the first
       ``scan_clk`` edge of a load could shift any pair, and the tester's bit
       order would not match the scan map.
     - High
     - The phase counter is cleared asynchronously while ``scan_en`` or
       ``test_mode`` is low and kept out of the chains, so the first rising
       edge shifts pair 0. The top's own gate opens in slot 1, so every
       phase clock rests low while the tester holds ``scan_clk`` low.
     - Shift simulation through every chain of the block, checked against
       the scan map
     - Passes. ``make scan-sim-top`` on T7 with the L7 lanes shifts lanes 0
       and 1 in the first slot of every load, and every unload returns what
       was loaded in the chain order read from the netlist.

Found by the protocol models
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 18 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 3.1
     - A pipe B operation reads the result of a pipe A operation and picks
       up within three counter steps of it. Its first group is one that
       pipe A sends only later, so pipe B cannot send. The lockstep pipes
       send together or not at all, so both wait for ever.
     - High
     - Pickup rule. The queue head does not go to its stream while any
       register that it reads is the destination of an operation on another
       stream that still has groups to send.
     - The pipeline model's ``PICKUP_CHECK`` variant under ``make model``,
       which must be rejected as a deadlock, and the testbench's
       protocol-model cases in ``+test=bypass``
     - Passes (``make model``, ``bypass`` in the L7 sign-off and the top
       bench)

Review of ECO 1
---------------

The plan of ECO 1 was reviewed before the change, against the requirements
and the released design, in the same way as the architecture, and four
faults could be shown.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 18 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - E1
     - The plan gave the top three capture pulses and the lane pairs two. In
       the bench's ``capture`` run lane commands are then lost and lane
       status is counted twice. The first failure is the bench's check of
       two top edges in a row.
     - High
     - All five controllers share one capture enable and give three pulses
       each.
     - The bench's ``capture`` run with three pulses (``make eco-bench``),
       which must first refuse the release 1.1 RTL
     - Passes. ``make eco-bench`` passes all 14 runs on the ECO's RTL and
       refuses the release 1.1 RTL ("2 top clock edges after scan_en fell,
       expected three in a row"). The release bench's ``capture`` run still
       passes on the release RTL and fails on the ECO's ("3 top clock
       edges"). The ECO's sign-off run passes its bench on the RTL and its
       gate-level runs of the bench on the synthesized and final netlists.
   * - E2
     - The block's shift simulation counts two capture pulses and fails on
       the ECO unchanged.
     - Medium
     - The shift simulation counts three on the ECO. The specification and
       the integration notes give the pulses per domain.
     - ``make eco-scan-sim-top`` on the ECO's routed top, and ``make
       eco-capture-sim``, which checks the pulses per domain and one AXI
       transition launched at pulse 1 and captured at pulse 3
     - Passes. On T16's netlist the patched shift simulation fails with "2
       clk pulses reached the chains, not 3", and ``make eco-capture-sim``
       fails on the AXI flops' pulses and the transition. On the ECO's
       routed top ``make eco-scan-sim-top`` passes (three pulses reached
       42,296 flop pins, worst shift edge 13,746 of 59,155 flops), and ``make
       eco-capture-sim`` passes: pairs 0 to 3 and the top took pulses 1, 2
       and 3, the AXI flops 1 and 3, the transition from
       ``u_csr.state_q[0]`` to ``u_csr.write_address_q[0]`` was captured,
       and the 59,135 unloaded bits equal the captured state.
   * - E3
     - Sign-off's equivalence and RTL comparison hold ``scan_en`` and
       ``test_mode`` at 0, where both versions of the RTL are the same
       function, so neither check sees the change.
     - Medium
     - ``make eco-clock-eq`` cuts the clock unit out of the flat routed
       netlist (every cell in the fan-in cones of its outputs back to the
       top's inputs, through the flow's buffers) and proves it equal to the
       patched ``vrf_clock_unit`` with ``test_mode`` and ``scan_en`` free.
     - ``make eco-clock-eq``, which must first find T16 different from the
       patched unit and equal to its own, and ``make eco-x-check``
     - Passes. The ECO's netlist is equivalent (322 cells). T16 is not
       equivalent to the patched unit, differing on ``axi_phase``, and is
       equivalent to the release unit. ``make eco-x-check`` passes the
       four-state run on the ECO's routed netlists and refuses a copy with
       one lane pair's reset cut. The proof ends at the unit's outputs, so
       the clock trees after the mode muxes, the scan-enable tree, the chains
       and the ``scan_out`` mux are checked by the capture simulation alone.
   * - E4
     - The frozen-layout items of sign-off for placement and the clock tree
       fail as the plan declared them, because removed fillers count as
       removed cells and the new flop is a new clock sink.
     - Low
     - The 11 swept cells and the new flop are listed as exceptions with
       their reason. Fill needs no entry, because the check leaves it aside,
       and listing the fillers failed as names that match no change.
     - Sign-off's frozen-layout check of the ECO against T16
     - Passes. Ports, pins, pin order, outline, placement and clock tree are
       kept, with 15 cells added, 11 removed, none resized or moved, and 34
       nets rerouted.

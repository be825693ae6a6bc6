Talkeetna-VRF specification
===========================

Talkeetna-VRF is the vector rename and register-file block of one core of an
out-of-order long-vector processor. It takes one decoded vector instruction
per cycle from dispatch, maps 32 architectural registers onto 64 physical
registers of 8,192 bits, and streams element groups through eight lanes that
sit beside the vector functional units. It is built in ASAP7 for 850 MHz
(1.176 ns) at SS, 0.63 V and 100 C, from 64 SRAM macros and, by the first
estimate, about 216,000 placed cells. As laid out in runs L7 (lane) and T13
(top) it holds 285,408 placed cells, 216,201 of them logic from synthesis.
The layouts of release 1.1 are L9, whose layout is L7's, and T16, which keeps
T13's placement and routing and changes only its repair stage. Release 1.2
is ECO 1, a change of the clock unit's test clocking made on T16's routed
database, with the L9 lanes unchanged.

The block has two levels. The lane is hardened once and placed eight times in
a row along the north edge. The top is a strip along the south edge that holds
rename, register state, commit, the sequencer, the AXI4-Lite slave and the
clock unit. What is seen at the ports and in the CSRs is given in the
:doc:`interface` and is not repeated here.

===============  ============  ==========================  ==================  ===========  ===========
Level            Module        Instances                   Planned cells       Synthesized  Placed
===============  ============  ==========================  ==================  ===========  ===========
Lane (hardened)  ``vrf_lane``  ``u_lane0`` to ``u_lane7``  25,000 each         24,896 each  31,495 each
Top              ``vrf``       1                           21,000 of its own   20,981       33,448
===============  ============  ==========================  ==================  ===========  ===========

The synthesized and placed counts are those of run L7 for the lane and run
T13 for the top. The top was first planned at 16,000 cells, and
section Size of the top gives the reason for the new figure. The placed
counts add the cells that the flow inserts to the logic and leave out taps
and fill. Section Cells as laid out breaks them down.

Each lane holds eight ``fakeram7_128x64`` macros behind the wrapper
``vrf_sram_128x64``. The kit ships an empty stub and a typical-only timing
view for this macro, so we wrote its simulation model ourselves. Read data is
registered on the rising edge and appears 218 ps after it, there is no write
mask, and a cycle holds either a read or a write. Every figure below that
rests on the typical-only view is marked as an estimate.

Sizes come from the package ``vrf_pkg``. The one sizing parameter is
``OPC_DEPTH``, the depth of each operand collector (4 planned, 2 to 6
allowed). Its package default is 4, which is the depth nearest 25,000 cells
and the smallest that meets the sustained rate.

=============  ==========  ===============================
``OPC_DEPTH``  Lane cells  Cycles per pair (``workload``)
=============  ==========  ===============================
2              23,642      32
4              25,613      16
6              26,255      Not run
=============  ==========  ===============================

The cell counts come from ``make lane-synth SYNTH_PARAMS=OPC_DEPTH=N`` and
the cycles from the testbench's ``workload`` run at that depth. They were
taken before every entry of the lane's queues, collectors and buffers became
a register of its own. Since that change ``make lane-synth`` gives 24,896
cells at depth 4, and run L7 laid out the lane from that netlist.

Data organization
-----------------

A physical register is split across the lanes. Lane ``L`` holds bits
``[1024L+1023 : 1024L]`` as 16 element groups (EG 0 to 15) of 64 bits. Inside
the lane, group ``eg`` of physical register ``p`` lives in bank ``eg[2:0]`` at
row ``{p[5:0], eg[3]}``. For example, group 11 of p37 sits in bank 3 at row
75. Eight banks of 128 rows of 64 bits hold exactly 64 registers of 1,024
bits, with no spare row.

Each bank is one single-port macro and serves one read or one write a cycle.
Because the bank depends only on the group, every read of one group of an
operation falls in the same bank, whichever registers it names. The
sequencer's offsets and the buffer depths below follow from that.

Each lane has seven read ports and three write ports.

============  ===================================  =========================  =====
Operation     Pipe ports (R0 to R2 A, R3 to R5 B)  R6                         Write
============  ===================================  =========================  =====
Arithmetic    Sources. The third is the addend     ``v0`` when masked         W0 or
              or the old destination.                                         W1
Load          None                                 ``v0`` when masked, then   W2
                                                   the load grant, with the
                                                   old destination when the
                                                   load is masked or short
Store         None                                 ``v0`` when masked, then   None
                                                   the store data
============  ===================================  =========================  =====

Every operation streams all 16 groups of its destination in every lane,
whatever its vector length. The macros have no write mask, so a masked-off
element, or one past the vector length, keeps the old destination value. The
writeback buffer captures the old destination group from the operation's
old-destination port (R2, R5 or R6) and merges the returned data into it under
the byte strobes. Masks are applied outside the block. The functional units
and the load unit turn ``v0`` into the strobes they return.

Top units
---------

===============  ==================  ================  ===========================================
Unit             Module              Instance          Function
===============  ==================  ================  ===========================================
Rename           ``vrf_rename``      ``u_rename``      Table read and allocation, then table write
                                                       and history entry
Register state   ``vrf_regstate``    ``u_regstate``    Per-register state and release
Commit           ``vrf_commit``      ``u_commit``      History queue of 32, in-order commit
Sequencer        ``vrf_sequencer``   ``u_sequencer``   Queue of 8 operations, lockstep pipes,
                                                       chaining check, offsets, credits
Lane feed        ``vrf_lane_feed``   ``u_feed0`` to 3  One register stage per pair each way,
                                                       pair reset, lockstep compare
AXI4-Lite slave  ``vrf_csr``         ``u_csr``         The registers of the interface
Clock unit       ``vrf_clock_unit``  ``u_clock_unit``  AXI divider and reset stretch, reset
                                                       synchronizers, scan phases, five test
                                                       clock controllers, ``scan_out`` select
===============  ==================  ================  ===========================================

Size of the top
~~~~~~~~~~~~~~~

The requirements estimate 16,000 cells for the top, with no breakdown by
unit. Synthesis gives 20,981 (runs T7 and T13), 31% more, and the top is
now planned at 21,000 cells. The design was neither cut nor padded to meet
either figure. The table splits the synthesized netlist by unit. Flops are counted
from their instance names. Every other cell is counted to the unit whose
registers it feeds, and a cell that feeds registers of more than one unit is
shared. Cells that drive the lane pins count with the lane feed. This split
was traced once from the netlist of T7 and is not a script of the
repository.

================================================  =====  ======
Unit                                              Flops  Cells
================================================  =====  ======
Register state                                    1,683   9,687
Lane feed, four instances                         1,056   2,471
Sequencer                                           506   1,771
Rename                                              266   1,548
AXI4-Lite slave                                     402   1,520
Commit                                              250     843
Clock unit                                           15      67
Shared by the sequencer and the lane feeds                2,253
Shared by register state and the AXI slave                  449
Other shared cells and cells that drive ports               372
Top                                               4,178  20,981
================================================  =====  ======

Register state accounts for the difference. In every cycle each of its 64
registers compares its number with four rename reads, seven read-last
reports and three writebacks, adds up to four readers to its 8-bit counter
and takes up to seven off it, and clears its 16 in-flight bits by group.
That takes about 150 cells a register, and the unit alone comes to 60% of
the first estimate.
The lane feeds add 1,056 flops, because each registers the command and both
lanes' status of its pair and compares each lane's status with lane 0's.

Rename
~~~~~~

In its first stage rename reads the table for ``vs1``, ``vs2``, the old
``vd`` and ``v0``, and takes the lowest-numbered free register from a
priority encoder on the 64-bit free vector. The destination of the
instruction in the second stage is bypassed to these reads, so two dependent
instructions accepted back to back see each other in program order. In the
second stage rename writes the table and the history entry (``has_dest`` and
the old register), sets the 16 in-flight bits of the new register, increments
the reader counter of every register that it reads, and pushes the operation
to the sequencer queue. A store's data register counts as a source.

``disp_ready`` is registered. It counts free registers, queue slots and
history entries as promised from the cycle of acceptance, so it falls before
any of them can run out for an instruction already accepted. It is low while
the core reset is active.

Register state and commit
~~~~~~~~~~~~~~~~~~~~~~~~~

Each register has a free bit, an 8-bit reader counter, 16 in-flight bits and
an overwrite-committed bit. The in-flight bit of (p, eg) clears when lane 0
reports the writeback of that group as accepted (``sts_wb_valid``). The
reader counter is decremented once for each ``sts_rd_last`` bit of lane 0, up
to seven in a cycle and possibly several for one register.

``commit_valid`` is registered, and the commit unit pops the head of the
history queue in the next cycle. When the entry has a destination, it sets
overwrite-committed on the old register. A commit may arrive in the cycle
after its instruction was accepted, while rename stage 2 is still writing the
history entry. Such a commit is counted as pending (at most two, one for each
rename stage) and pops the head in the first cycle that has one. Dropping it
would leak the old register. ``ERROR.commit`` is set only when no accepted
instruction is left uncommitted, counting those still in rename.

A register is released when it is overwrite-committed, its reader counter is
zero and its in-flight bits are clear. The condition is taken from the
registered state at the start of a cycle, and the free bit is set at the end
of that cycle with no register stage in between. The free list is a vector,
not a FIFO, so any number of registers can be released in one cycle. Once
the last condition clears, the register must be allocatable within 4 cycles,
whatever else is released with it.

The early commit is the slowest case, and it meets the limit with no cycle
to spare. A ``commit_valid`` in cycle ``c`` finds its history entry in cycle
``c + 2`` and marks the old register overwritten at the end of that cycle.
When nothing else holds the register, it is released at the end of
``c + 3``, and rename stage 1 can take it in cycle ``c + 4``. Any further register on this path breaks the requirement. The
``realloc`` run measures 4 cycles for such a commit and 3 for one that finds
its entry (``realloc_cycles``).

Sequencer
~~~~~~~~~

The instruction queue holds 8 renamed operations. Each goes to its stream
(pipe A, pipe B, or the load/store stream on R6) in program order for that
stream. The queue head leaves when its stream is free and the pickup rule
below allows it.

Pipes A and B share one group counter and run in lockstep. In each cycle
either every busy pipe sends its next group or none does. The streams run at
fixed offsets from the counter, which we call the bank-slot offsets.

===============  ============================  ===============
Stream           Group at counter value ``n``  Bank
===============  ============================  ===============
Pipe A           ``n``                         ``n mod 8``
Pipe B           ``(n - 3) mod 16``            ``(n - 3) mod 8``
Load/store (R6)  ``(n - 6) mod 16``            ``(n - 6) mod 8``
===============  ============================  ===============

A pipe that picks up a new operation starts at the group that its offset
gives and streams 16 groups in ascending order modulo 16. The three reads of
one pipe group share a bank and so take three cycles. The offset of 3, with
the lane's one-cycle delay of pipe B (section Read path), keeps pipe B's
three banks clear of pipe A's and leaves a bank for each pipe's write. For example, at ``n = 5`` pipe
A reads group 5 in bank 5, pipe B reads group 2 in bank 2, and R6 reads group
15 in bank 7.

Because the streams send together or not at all, a chained operation on one
stream can hold up every other stream. Take a pipe B operation that reads
the result of a pipe A operation and picks up within three counter steps of
it. Its first group is one that pipe A sends only later, so pipe B cannot
send, pipe A may not send either, and both wait for ever. The pickup rule
prevents this. The queue head does not go to its stream while any register
that it reads (sources, old destination, ``v0``, store data) is the
destination of an operation on another stream that still has groups to send
after this cycle. Once picked up, an operation then waits only for
writebacks of groups already sent. A producer on the same stream has always
finished sending when its consumer picks up, so chaining on one pipe is
not affected. The rule costs the overlap of chained operations on
different streams. It was not in the plan, and the protocol models found it.

A group is sent when all of these hold:

* Every source's in-flight bit for that group is clear (chaining).
* A lane-queue credit is held. There are 8, one per lane command, and
  ``sts_credit`` of lane 0 returns them.
* The receiver's ``fu_credit`` counter is above zero. The counters start at
  0 after reset and stop at 63.

One command per cycle carries that cycle's pipe A group, pipe B group and R6
group to every lane. ``cmd_*_last`` marks the 16th group of each operand, so
that the lane reports the last read. For a masked arithmetic group the
``v0`` group goes through R6 in the same command when R6 is free. When both
pipes need a mask in one cycle, or the load/store stream holds R6, the
lockstep pipes wait. R6 serves pipe masks first, then the load/store stream.
A pipe mask that meets the load/store stream goes ahead alone, in a command
that carries no other group. The load/store stream therefore sends a group
in every cycle in which the pipes send theirs.

For each group, a masked load sends a mask bundle and then a load grant,
which also reads the old ``vd`` when the load reads its old destination. A
masked store sends a mask bundle and then the store data. Each R6 bundle of
kind 2, 3 or 4 spends one load/store credit. The load unit grants a credit
only when it holds the data of its next group, so a W2 entry is held for a
few cycles only, and a load grant always comes before its writeback.

Lane feed
~~~~~~~~~

Each lane feed registers the command once for both lanes of its pair, the
pair's core reset, and both lanes' status, and compares each lane's status
with lane 0's. A difference sets ``ERROR[0]`` and the lane's bit in
``LOCKSTEP_LANES``, and the top acts on lane 0 only. Any lane's ``sts_error``
sets ``ERROR[1]``.

Ordering and chaining
---------------------

Three rules give every operand the value of its architectural register in
program order.

* A reader sends group ``eg`` of a source only after the source's in-flight
  bit for ``eg`` is clear, which is after every lane has accepted the
  producer's writeback of that group. A dependent operation therefore starts
  while its producer still runs. The chaining loop (group sent, operand out,
  functional unit, writeback accepted, status back through the feed, bit
  cleared) is about ten cycles plus the functional unit's latency.
* A register is reused only after the release conditions above, so no reader
  and no writeback can still refer to it.
* Operations of one pipe leave in queue order, and the lanes receive
  identical commands and writebacks, so they stay in lockstep.

A read can reach the lane while the group it wants still sits in a writeback
buffer. The chaining bypass then gives the read the buffered data as the
entry is written to its bank, so the read needs no bank access of its own.

A buffered write has no short bound on its wait. Only the oldest merged
entry of a write port asks for its bank, so an entry behind others of a busy
bank waits for their grants as well, often far longer than ten cycles.
Register reuse rests on the merge instead. A register is
reused only after its release, and the release follows the acceptance of
every writeback of its previous value and the last read of it. So when a
writeback merges, any other entry that holds its group after its own
writeback holds a value that nothing can read any more. The merge drops
that entry at the same edge at which it writes its own, and the dropped
entry never reaches its bank. After every edge at most one entry holds a
group's data, and a write of a group never reaches the bank after a later
one, whatever the traffic. Reallocation and the 16 cycles a pair are
unaffected, because the drop adds no wait. Two writebacks of one group that
merge in the same cycle cannot be ordered. The lane reports them on
``sts_error``, which sets ``ERROR.lane``, and at the top they cannot occur.

The outcome wherever requests meet on one register, bank or entry is listed
in the interface, section Where requests meet.

Protocol models
~~~~~~~~~~~~~~~

These rules are the ordering protocol of the register file, so they are
model-checked before the top's RTL for them is written. One model covers the
messages between rename, the sequencer, the lanes and commit, and one covers
the rename and send pipeline cycle by cycle. They found three things that
the plan did not state: the pickup rule (section Sequencer), the early commit
that must be kept as pending, and a release path that meets the 4-cycle
limit with no cycle to spare (section Register state and commit). The models,
what they check and leave out, and what their writer had to decide are
described in :doc:`protocol_models`.

Lane units and pipeline
-----------------------

=====  ===========================  ===================  ==================================
Stage  Module                       Instances            Function
=====  ===========================  ===================  ==================================
C      ``vrf_lane_cmd``             ``u_cmd``            Command queue of 8, bundle queues
                                                         of 8, 8 and 4, a read pointer per
                                                         port, bundle forming
A      ``vrf_bank_arb``             ``u_arb``            Bank decode, rotating priority
                                                         over ten requesters, address and
                                                         data mux, registers at the macros
M      ``vrf_sram_128x64``          ``u_bank0`` to 7     Macro access
X      ``vrf_operand_xbar``,        ``u_opxbar``,        Eight banks to seven ports,
       ``vrf_operand_collector``    ``u_opc0`` to 6      ``OPC_DEPTH`` entries per port
O      Output register              In ``vrf_lane``      Bundles to ``opnd_*``
W      ``vrf_writeback_buffer``,    ``u_wbuf0`` to 2,    Writeback capture, strobe merge,
       ``vrf_writeback_xbar``       ``u_wbxbar``         8 entries per port, to the banks
B      ``vrf_chain_bypass``         ``u_bypass``         Buffered groups to collectors
S      ``vrf_lane_status``          ``u_status``         ``sts_*`` reports, all registered
=====  ===========================  ===================  ==================================

Read path
~~~~~~~~~

A command enters the 8-entry queue from the lane feed. It leaves the queue,
and ``sts_credit`` returns its credit, once each of its groups has been
copied into its stream's bundle queue, which holds 8 groups for pipe A, 8 for
pipe B and 4 for R6. The loop from the sequencer through the feed, the queue
and back is about eight cycles, which the 8 commands of the queue just cover.
Pipe B's groups enter their queue one cycle after pipe A's, which puts pipe
B's reads four banks behind pipe A's.

Each read port walks its pipe's bundle queue with a pointer of its own. It
requests only while its collector has a free entry, which is reserved at the
grant. Within a pipe, R1 reads a group only after R0 has and R2 only after
R1, so the three reads of a group reach their bank in consecutive cycles.
The arbiter decodes bank and row, picks one of up to ten requesters per bank
by rotating priority, and registers address and data at the macro pins, so
the macro inputs come from flops placed beside the macro. The rotation runs
R0, R1, R2, W0, R3, R4, R5, W1, R6, W2, which is the order in which two
streaming pipes visit a bank. In steady state every requester finds the
priority at itself, and a waiting write never takes a read's slot. A loser
retries in the next cycle. The macro samples its pins at the next edge, and
its read data arrives in the cycle after that, 218 ps after the edge
(estimate). The crossbar takes it to the collector of its port.

A bundle is formed at the head of its queue once every port it reads holds
its data and its writeback buffer has a free entry, which the bundle then
reserves. The port whose data arrives last can flow through from the crossbar
into the output register, which drives ``opnd_*`` directly.

A read of a group that a writeback buffer still holds must not read the bank,
which has stale data. It waits until the held entry wins its bank, and the
crossbar then gives it the write data in place of read data. The read counts
as granted and costs no bank access. A bank whose write serves such a read
takes no write in the next cycle, so that the write data stays at its pins
for the crossbar.

Every entry of the command queue, the bundle queues, the collectors and the
writeback buffers is a register of its own on its own clock gate, not a
memory array.

Write path
~~~~~~~~~~

A writeback-buffer entry is reserved when its bundle is formed, and the
lowest free entry is taken. The entry's number goes out as the slot field of
the tag. The entry holds the destination register, the group and, when the
bundle read it, the old value. The ``wb_`` inputs are registered as they
enter the lane. The writeback then merges into its entry under the strobes.
Of the merged entries, the oldest requests its bank as W0, W1 or W2, so a
writeback that comes late holds back no other group. The entry is freed when
its write is granted, or when a later writeback of its group merges and
drops it (section Ordering and chaining). ``sts_wb_valid`` rises in the
cycle after the writeback arrives.

A writeback whose tag names no reserved entry is ignored. Two other kinds
are merged and written, and leave the group's contents undefined: strobes
low on an entry with no old value, and two writebacks of one group that
merge in the same cycle. The lane reports all three on ``sts_error``, which
sets ``ERROR.lane`` at the top, and the last two on ``sts_wb_valid`` as
well. It has no assertion on them, so a testbench can drive them. A
writeback of a group that another entry holds after its own writeback is no
fault: it drops that entry (section Ordering and chaining). A core reset
clears the lane's control state (valid bits, pointers and counters). Data
storage is not reset.

Sustained rate and buffer occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane must finish two full-length operations, one on each pipe, every 16
cycles when no two accesses of a cycle meet in one bank. The testbench's
sustained workload runs three-source operations on both pipes, each
depending on the one before it on its pipe, and prints ``pair_cycles``, which
must be at most 16.

That workload needs six reads and two writes a cycle from eight banks, so
every bank slot is used and a slot lost to a conflict is a lost cycle. The
bank-slot offsets and the one-cycle delay of pipe B in the lane give this
schedule, in the cycle in which pipe A's R0 reads bank ``n`` (banks modulo 8).

=========================  ==========================================
Bank                       Access
=========================  ==========================================
``n``, ``n-1``, ``n-2``    Pipe A's reads on R0, R1 and R2
``n-3``                    Pipe A's write (W0)
``n-4``, ``n-5``, ``n-6``  Pipe B's reads on R3, R4 and R5
``n-7``                    Pipe B's write (W1)
=========================  ==========================================

Each bank therefore sees its requesters in the arbiter's rotation order, one
a cycle. An R6 read or a W2 write takes a slot that the pipes would
otherwise use, so the load/store stream slows the pipes while it runs.

Buffer occupancy follows from the stages. A read granted in cycle ``a`` has
its data at the collector in cycle ``a + 2``. The three reads of a group are
granted in successive cycles, and the bundle is formed in the cycle in which
its last data arrives.

================================  =======================  ===========  =============
Entry                             Held from, to            Cycles held  Entries
================================  =======================  ===========  =============
Collector, first read of a group  Grant, bundle formed     5            ``OPC_DEPTH``
Collector, last read of a group   Grant, bundle formed     3            ``OPC_DEPTH``
Writeback buffer W0 or W1         Bundle formed, write     8            8
================================  =======================  ===========  =============

Cycles are counted with both ends. A collector entry that leaves can be
reserved again in the same cycle, so at one group a cycle the port that reads
first needs four entries, and ``OPC_DEPTH`` of 4 has no margin. A writeback
entry is reserved only when its bundle forms, and in steady state its write
is granted 7 cycles later, at the pipe's next write slot in that bank. Eight
entries, which the 3-bit slot field of the tag fixes, therefore just cover
one group a cycle. The ``workload`` run (latency 2) and the ``conflict_free``
run (latency 4) both measure 16.00 cycles per pair (``make bench``). With
``OPC_DEPTH`` of 2 the ``workload`` run measures 32.

The chaining loop of about ten cycles plus the functional unit's latency must
fit in the 16 cycles between two passes of a pipe over one group. At the
interface's largest latency of 4 cycles, about two cycles are spare.

Clocks
------

==================  ==========================================  ========  =============
Clock               Source                                      Period    Modes
==================  ==========================================  ========  =============
``clk``             Port ``clk``, southwest corner              1.176 ns  func, capture
``axi_clk``         Gate on the top clock, every other cycle    2.352 ns  func, capture
``scan_clk``        Port ``scan_clk``                           5 ns      shift
``scan_phase<p>``   Gate on ``scan_clk`` for pair ``p`` (0 to   20 ns     shift
                    3), one rising edge in four
``scan_phase_top``  Gate on inverted ``scan_clk``, one falling  20 ns     shift
                    edge in four
==================  ==========================================  ========  =============

``axi_clk`` rises on every second rising edge of ``clk`` and comes from the
same tree, so paths between the two domains are timed as synchronous and need
no synchronizer. The divider is one flop that toggles on the top clock and
enables the ``axi_clk`` gate. The output ``axi_phase`` is that flop. It is
high in the ``clk`` cycle that ends on a rising edge of ``axi_clk``, which
gives the interconnect the divided clock's phase at the boundary. The
divider is reset only while both resets are asserted, so a reset of one
domain alone leaves ``axi_clk`` running in phase.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
asynchronous at the pins. Each takes effect as soon as its pin falls, with no
clock edge needed, and is released through a two-flop synchronizer on
``clk``, on the second edge after the pin rises. Inside, both are synchronous
resets, because the kit's scan flops have no reset pin. The core reset
reaches each lane pair through one register in its lane feed, which is
cleared with the core reset and released one edge after it. So no register
runs from its power-up state once a reset pin is low, and the synchronizers
and the four pair reset registers, which are cleared asynchronously, are kept
out of the scan chains. With ``test_mode`` high the pins drive the resets
directly.

A reset of one domain alone leaves the other domain working, and no port
accepts a transfer while the logic behind it is in reset.

* While the core is in reset, ``disp_ready`` and every ``opnd_*valid`` are
  low, and ``disp_valid``, ``commit_valid``, ``wb_valid`` and ``fu_credit``
  are ignored. All core state returns to its reset value. The AXI slave keeps
  working, and core registers read their reset values.
* While the AXI domain is in reset, ``s_axi_awready``, ``wready``,
  ``arready``, ``bvalid`` and ``rvalid`` are low, a transaction in progress
  is dropped, and ``CONTROL`` returns to its reset value. The core ports keep
  working.
* While both are in reset, the divider stops and ``axi_phase`` stays low.

These outputs go low as soon as the pin falls, so the edge that ends the
cycle of the fall already sees them low and no transfer completes there.
The registers behind them clear only at a clock edge, so each output is
gated with its reset pin itself. Rename gates ``disp_ready`` and its own
acceptance with ``rst_n``, the top gates every lane's ``opnd_*valid`` with
``rst_n``, and the AXI slave gates each ready and valid with ``axi_rst_n``.
A pin stays low for four ``clk`` cycles at least, and the registers behind
these outputs are clear by the time it rises. In the layout the path from
each pin to its outputs is held within two ``clk`` periods, less the
output's budget, so a fall two periods before an edge always takes effect
there, and one closer to the edge than its path at a later edge. One period
is too short: ``rst_n`` enters at the west end of the south edge and the
operand ports span the north edge, and the AXI outputs' budget alone is
longer than a period.

The internal AXI reset is stretched on ``clk``. A 4-bit counter on the top's
clock is cleared while the synchronized ``axi_rst_n`` is low and counts once
it is high. The internal reset is asserted while the synchronized
``axi_rst_n`` is low, so it follows the pin at once, and it ends when the
counter reaches 8. The divider runs again in the same cycle in which the
synchronized ``axi_rst_n`` rises, so the AXI registers see four ``axi_clk``
edges of reset even when both resets end together, and they take it at the
first ``axi_clk`` edge after the pin falls. After ``rst_n`` rises,
``disp_ready`` rises within 8 cycles.

While both resets are asserted the divider is held, but the gate of
``axi_clk`` then passes every ``clk`` edge, so the AXI registers take their
reset all the same. ``make x-check`` offers a read in
the first cycle after both resets end at power-up. No ``s_axi_`` ready or
valid output is unknown in any cycle after the resets, and the read is taken
in cycle 13, after the stretched reset. The ``both_resets`` run ends both
resets together in mid-traffic with a read offered in the first cycle. It
checks every ready and valid low until eight cycles after the resets end
and the read taken no earlier, and it passes. So the AXI slave accepts no
transfer during its reset after a reset of both domains either.

Modes
-----

=======  =============  ===========  ============================================
Mode     ``test_mode``  ``scan_en``  Clock of each lane pair and of the top
=======  =============  ===========  ============================================
func     0              0            ``clk``
shift    1              1            ``scan_phase<p>`` for pair ``p``,
                                     ``scan_phase_top`` for the top
capture  1              0            Three ``clk`` pulses after ``scan_en`` falls
=======  =============  ===========  ============================================

Each lane pair and the top's own flops take their clock from a test clock
controller in the clock unit, and the pair controllers are placed below their
pairs. With ``test_mode`` low a controller passes ``clk``. With
``test_mode`` high it passes its phase clock while ``scan_en`` is high, and
after ``scan_en`` falls exactly three ``clk`` pulses. The pulses come through
a clock gate whose enable is one pulse counter for all five controllers. The
counter has three bits and runs on the free ``clk`` behind a synchronizer of
``scan_en``. It is cleared while the synchronized ``scan_en`` is high, opens
the gates at counts 1 to 3, and holds at 4 until the next shift clears it.
Capture is launch-on-capture at 850 MHz.

====================  ==============  =========
Flops                 Capture pulses  Spacing
====================  ==============  =========
Lane pairs 0 to 3     1, 2 and 3      1.176 ns
Top, ``top_clk``      1, 2 and 3      1.176 ns
AXI, ``axi_clk``      1 and 3         2.352 ns
====================  ==============  =========

The AXI row holds after a load. Every domain advances by three ``clk``
cycles in step, so a capture in mid-traffic is a pause of the same length for
the whole block.

The controller's muxes are plain cell muxes, so their select may change only
while both clock inputs are low. The tester holds ``scan_clk`` low during
capture, and the capture gates are closed whenever ``scan_en`` changes. The
four pair phase clocks are ``scan_clk`` through a clock gate, so they rest
low while ``scan_clk`` is held low. ``scan_phase_top`` comes from a clock
gate enabled while the phase counter is 1, whose clock is the inverted
``scan_clk`` held low while the counter is 0. The counter is cleared while
``scan_en`` is low and leaves 0 only at the first rising ``scan_clk`` edge
of a shift, and again at 0 after a whole round of four. In both states the
gate's clock is low, so its latch is open, takes the low enable, and
``scan_phase_top`` rests low whatever the latch held before, its power-up
value included. The test mux therefore switches to a low clock as
``scan_en`` rises, and no domain's clock has an edge there. The tester stops
``scan_clk`` low after a whole round, as it must for the pairs' clocks.

The AXI flops sit behind the ``axi_clk`` gate, whose test enable is
``scan_en``, so in shift they follow the top's phase clock. In capture the
gate is enabled by the divider flop ``axi_phase_q``, which toggles on the
top's clock. While ``test_mode`` and ``scan_en`` are high, every shift edge
of the top sets ``axi_phase_q`` to 1 (and ``axi_phase`` with it). After a
load the gate is therefore open at capture pulse 1, closed at pulse 2 and
open again at pulse 3. The AXI flops launch at pulse 1 and capture at pulse
3, one AXI period later, so transition faults inside the AXI domain are
tested at speed. This adds no timing relation, and the capture constraints
stay as they were. Functional mode is unchanged.

A capture that no shift edge of the top precedes, such as one in mid-traffic
with ``scan_clk`` held low, leaves ``axi_phase_q`` in its functional phase.
The top and every lane pair take exactly the three pulses, and the AXI flops
take one or two of them, as the divider gives them, and stay in step with
``axi_phase``.

Release 1.1 gave every controller two pulses, of which the AXI flops took
one, so it tested the AXI domain for stuck-at faults only.

Scan
----

Scan is full, with the kit's clock gates in test mode. Flops of the clock
unit, the first stage of every synchronizer and the four pair reset
registers, which have a reset pin that no scan flop of the kit has, are kept
out of the chains (19 flops of the top, and 20 in release 1.2 with the
pulse counter's third flop).
The flow swaps flops for scan flops after the floorplan and stitches the
chains by location after the first global placement.

=========  =====  =================  =====================================
Chains     Count  Flops each         Pins
=========  =====  =================  =====================================
Lane       8      859                The lane's own
Lane pair  8      1,718 (two lanes)  ``scan_in[7:0]``, ``scan_out[7:0]``
Top        8      519 or 520         ``scan_in[15:8]``, ``scan_out[15:8]``
=========  =====  =================  =====================================

Each lane has 6,872 scan flops and the top 4,159, all on chains (``make
scan-map`` on L7 and T7, whose chains T13 keeps). Chain ``c`` of lane pair
``p`` runs from ``scan_in[c]`` through chain ``c`` of lane ``2p`` and then
chain ``c`` of lane ``2p+1``.
``scan_in[c]`` reaches lane ``2p`` of all four pairs, and ``scan_out[c]``
shows the end of chain ``c`` of lane ``2p+1`` of the pair that shifts next,
chosen by the phase counter. The kit's scan flops have only an inverted
output, so every link of a chain inverts. Every pair chain has an even
number of flops and delivers what entered. The top's chains are stitched by
location into seven of 520 flops and one of 519, and the chain of 519
delivers the complement of what entered.

=======================================  ==========  ========================================
Edge of ``scan_clk``                     Shifts      Pins
=======================================  ==========  ========================================
Rising edge ``4k``                       Lanes 0, 1  ``scan_in[7:0]``, ``scan_out[7:0]``
Rising edge ``4k+1``                     Lanes 2, 3  ``scan_in[7:0]``, ``scan_out[7:0]``
Rising edge ``4k+2``                     Lanes 4, 5  ``scan_in[7:0]``, ``scan_out[7:0]``
Falling edge after rising edge ``4k``    The top     ``scan_in[15:8]``, ``scan_out[15:8]``
Rising edge ``4k+3``                     Lanes 6, 7  ``scan_in[7:0]``, ``scan_out[7:0]``
=======================================  ==========  ========================================

The phase counter is a 2-bit counter on ``scan_clk``, kept out of the chains.
It is cleared asynchronously while ``scan_en`` or ``test_mode`` is low, so
the first rising edge after ``scan_en`` rises always shifts pair 0. Rising
edge ``4k`` moves the counter to 1, which opens the gate of
``scan_phase_top`` for the falling edge that ends that slot. That is the
only edge on which the top's flops shift.

Each ``scan_in[c]`` carries the bits of the four pairs in turn at 200 MHz,
and each lane shifts at 50 MHz. ``scan_out[c]`` moves to the next pair just
after each rising edge, before the pair that has just shifted changes its
last flop. The pin therefore changes once a slot and holds the next pair's
settled bit until the edge that shifts it.

The common pins create hold paths at every crossing between phases.

* From ``scan_in[c]`` to the first flop of each pair. The tester changes the
  pin for pair ``p+1`` just after the edge that shifts pair ``p``, while
  pair ``p``'s clock arrives only after its insertion delay. The flow closes
  these 32 paths with delay cells where each branch leaves the strip for its
  pair.
* From the phase counter through the ``scan_out`` select to the pin. The
  select must move before the pair that has just shifted changes its last
  flop.
* Inside a pair, from the last flop of lane ``2p`` to the first of lane
  ``2p+1``. Both lanes take the same phase clock, so this is an ordinary hold
  path across two lane trees.

No chain passes from one phase clock to another inside the block, so no
lockup latch is needed. All these paths are checked in shift mode at FF.

Every rising edge clocks two lanes out of eight, and the top shifts on
falling edges of its own. Even if every flop of the shifting pair toggled, an
edge would toggle ``2F / (8F + T)`` of all flops, where ``F`` is a lane's
flop count and ``T`` the top's. With ``F`` = 6,872 and ``T`` = 4,159 that is
13,744 of 59,135 flops, or 23.2%, below a quarter. The lane's shift
simulation (``make scan-sim-lane``) loads checkerboard, alternating and
random patterns through all eight chains of the routed lane and checks a
shift, capture and shift sequence against every flop. Its worst edge toggles
all 6,872 of the lane's flops, which is the case the bound assumes (L7).

The shift simulation of the whole block (``make scan-sim-top``) does the same
through all 40 chains of the routed top and its eight lanes, and checks the
``clk`` pulses of each test clock controller in capture, two in release 1.1.
``make eco-scan-sim-top`` runs it with three on the routed top of ECO 1. On
T7 with the L7 lanes (``make signoff`` at 3e8b981) its worst ``scan_clk``
edge toggles 13,746 of 59,154 flops, against a quarter of 14,788, on the rising edge that
shifts lanes 2 and 3. The flop count includes the 19 flops off the chains, which the bound
above leaves out.

The phase-to-lane scan map is written from the stitched lane and top by
``make scan-map`` for the test team. Its format is in the
:doc:`integration`.

Floorplan
---------

The die is a row of eight lanes near the north edge over a strip for the top.
The plan's figures (lanes of 80 um by 160 um, a die of about 724 um by
205 um) were set from the cell estimate. As built, from the lane's LEF (L7)
and the top's final DEF (T13, whose floorplan is that of T7):

=====================  =======================  ==============================================
Item                   Size                     Derivation
=====================  =======================  ==============================================
Lane core              83.376 um by 166.860 um  Placed lane at 54%, see below
Lane                   85.536 um by 169.020 um  Core and a margin of 1.08 um (four rows)
Lane pitch             97.488 um                Lane and 12 um at most, on a 0.144 um grid
Channel between lanes  11.952 um                97.488 - 85.536, 7 channels
Die width              767.988 um               7 x 97.488 + 85.536 = 767.952, rounded up
                                                to the 0.054 um grid
North band             5.130 um                 Port buffers and ``wb_`` hold delay
Top strip              39.960 um                Placement and wiring of the top
Die height             214.110 um               39.960 + 169.020 + 5.130
=====================  =======================  ==============================================

Lane ``L`` is placed at x = 97.488L um and y = 39.960 um, unrotated, so lane
0 starts at the west edge and lane 7 ends 0.036 um short of the east edge.

Lane utilization counts placed cells and macros against the lane's core.
The floorplan takes the synthesized cells, adds what the flow places before
global placement (each flop grown to its scan twin, a buffer on every port
but the clock, the scan-enable buffers and the taps) and the eight macros of
2,889 um2, and sizes a core twice as tall as wide for 54%. The placed lane
reads 54.6% in the floorplan check, and the routed lane 57.5% in sign-off
with the clock tree, repair and hold buffers added (L7). The outline was
sized from the 24,896-cell netlist that L7 was built from.

Every top-level port needs a buffer, and the lanes block M1 to M6 beneath
them. The band between the lanes and the north die edge therefore holds the
top's buffers for the ``opnd_`` and ``wb_`` ports, 5,776 in all, and the hold
delay of the ``wb_`` inputs. The channels are plain. They hold no cells and
carry only the top's straps and wires.

The strip is not sized by area. The routed top holds 4,326 um2 of cells,
band buffers included (``make vt-check`` on T13), against about 30,700 um2 of
strip. Its height keeps the centre
units compact next to the dispatch pins, leaves room for the clock trunk, and
keeps the horizontal wiring light. Each side of the centre carries the
commands of two pairs and lane 0's status, under 300 nets, against about
1,450 tracks on M4 and M6 in 40 um.

Inside a lane, data flows from south to north. The south band holds the
command queue and the bank arbiter. The middle holds the eight macros in two
columns of four (86.4 um of macro height), with their pins facing a central
channel where the crossbars and the macro pin registers sit. The macro has
all its pins on one side edge, on M4. The east column keeps that orientation,
so its pins face west, and the west column is mirrored so its pins face east.
The north band holds the collectors, writeback buffers and output registers
under the ``opnd_`` and ``wb_`` pins, and gets three quarters of the height
outside the macro stack. Banks 0 to 3 go up the west column and 4 to 7 up
the east one, with a halo of 2.16 um that leaves room for hold buffers at the
macro inputs.

In the top strip, rename, register state, commit and the sequencer sit at the
centre above the dispatch and commit pins. A lane feed and the pair's test
clock controller sit below each lane pair. The AXI slave is at the west end
near its pins, and the clock unit at the southwest corner next to ``clk``.

=====  ==================  ===============================================  ======
Level  Edge                Ports                                            Layers
=====  ==================  ===============================================  ======
Lane   North               ``opnd_*`` (482 outputs) and ``wb_*`` (240       M3, M5
                           inputs), grouped by pipe
Lane   South, west half    ``cmd_*``, ``rst_n``                             M3, M5
Lane   South, centre       ``clk``                                          M5
Lane   South, east half    ``sts_*``, ``scan_en``                           M3, M5
Lane   South, each strip   ``scan_in[c]`` and ``scan_out[c]`` of chain      M3, M5
                           ``c``, at the strip's two ends
Top    North, over a lane  That lane's ``opnd_*`` and ``wb_*``              M3, M5
Top    South, centre       ``disp_*``, ``commit_valid``, ``fu_credit``      M3, M5
Top    South, west end     ``scan_clk``, ``scan_en``, ``test_mode``,        M3, M5
                           ``scan_in``, ``scan_out``
Top    West                ``s_axi_*``, ``axi_phase``, ``rst_n``,           M4, M6
                           ``axi_rst_n``
Top    West, south end     ``clk``                                          M6
=====  ==================  ===============================================  ======

On the north edge each pipe's section holds its bundle signals, its three
operand ports and its writeback port, because the writeback buffer merges with
the old destination that the pipe's third port reads. The 722 north pins of a
lane alternate between M3 and M5 along the lane's core less 1 um at each end.
They stand 0.113 um apart on average, 0.226 um on each layer, and the top's
ports stand right above them (final DEFs of L7 and T13). Each chain is stitched
up and down one of eight vertical strips of the lane, so its ``scan_in`` and
``scan_out`` pins stand at the ends of its strip. ``fu_credit`` enters at the
south centre with the dispatch pins, beside the sequencer. Lanes route on M1
to M6 and the top on M1 to M7.

Cells as laid out
~~~~~~~~~~~~~~~~~

``make cell-counts`` classes every instance of the routed lane and top by
the name that the flow step gives it and by its master, and fails on an
instance that fits no class. The block counts eight lanes and the top.
Placed cells are every standard cell but taps and fill, the count that
``make vt-check`` uses. The flow places fillers only, no decaps. The figures
are from the final DEFs of L7 and T13.

================================  =======  =======  =========
Class                             Lane     Top      Block
================================  =======  =======  =========
Logic from synthesis              24,422   20,825   216,201
Tie cells                         0        24       24
Scan-enable buffer tree           187      184      1,680
Port buffers                      916      5,909    13,237
Clock tree                        312      183      2,679
Hold buffers                      3,384    1,569    28,641
Repair buffers                    1,993    4,593    20,537
Gates remapped by timing repair   281      161      2,409
Placed cells                      31,495   33,448   285,408
Taps                              1,809    2,763    17,235
Fill                              181,034  985,473  2,433,745
SRAM macros                       8        0        64
================================  =======  =======  =========

The logic holds 7,163 flops and clock gates in each lane and 4,189 in the
top. Timing repair replaced 474 of the lane's 24,896 synthesized cells and
154 of the top's 20,981 with cells that it counts as its own, and two of the
top's remaining cells are ties, which gives the logic row. The top's port
buffers are the 5,776 of the north band and 133 on the south and west edges.
Its clock tree counts the trunk and the tree builder's buffers, and the
lane's the tree and the eight macro clock buffers.

Clock tree
----------

``clk`` enters at the southwest corner. A balanced trunk runs along the strip
on M7 to the four pair controllers, with matched delay to each, and each lane
builds its own tree from its clock pin at the centre of its south edge. The
SRAM clock pins join the register tree rather than a separate macro tree. The
top's own registers are balanced to the lanes' mean arrival at SS and FF,
because port budgets at the top count from the top's registers. The repair
stage does this on the routed and extracted top, as described below.

==================================================================  ======
Insertion at SS                                                     Budget
==================================================================  ======
Port to the lane clock pins (trunk, test clock controller, branch)  290 ps
Lane clock pin to the lane's registers and SRAM pins                240 ps
Spare under the 595 ps cap                                          65 ps
==================================================================  ======

The clock pin of lane 7 lies about 730 um from the corner along the strip,
so the trunk takes most of the budget. The lane's figure was set from trial
trees of the placed lane. The tree that was kept uses SLVT buffers and lets
the tree builder size the clock gates, because the smallest gate drove its
flops with a slow edge and needed two more levels of buffers behind it. Each
macro clock pin hangs on a ``BUFx8`` of its own beside the pin, fed two
levels above the nearest leaf, so the macros are clocked at the registers'
mean. The routed lane has a mean insertion of 185.4 ps at SS and 122.8 ps
at FF in run L9 (``make lane-final``, on the open extractor's SPEF). The
split of 290 ps and 240 ps therefore holds, with about 55 ps to spare in the
lane. These figures rest on the macro's typical-only view for its clock pin
and are estimates. On the routed top (run T6) the trunk has nine cells from
the pin to a lane, repeaters about 140 um apart on M6 and M7. The trunk nets
carry a double-width routing rule, but the router draws every trunk segment
at the default width. In T16, whose trunk and its routing are T13's, the lane
pins see the clock at 293.2 to 300.0 ps early and 338.0 to 345.5 ps late at
SS (tree report of the final stage, on the open extractor's SPEF), 316 to
323 ps midway. That is up to 33 ps over the 290 ps budget, and the lanes'
spare absorbs it. The router's own SPEF had put the same pins of T7 at 295 to
303 ps midway, because it reads the long trunk wires faster. Every rebuild of
the top since T13 (T8 to T12, T14 and T15) routed the trunk 6 to 14 ps
slower, which the 595 ps limit cannot take (599.3 ps in T14 and 599.9 ps in
T15). Release 1.1 therefore keeps T13's placement and routing.

The doubled width, 0.064 um, is not in the M6 and M7 width tables (0.032,
0.16, 0.288, 0.416 and 0.544 um), which is why the router drew the default.
Release 1.3's top (T18) draws the trunk's M6 and M7 wires at 0.16 um, 0.08 um
from their neighbours; releases 1.1 and 1.2 keep the doubled rule. With the
L10 lanes, T18's lane pins see the clock at 292.5 to 298.5 ps early and 337.4
to 344.1 ps late at SS in func (tree report of T18's final stage), and the
block's insertion is 592.2 ps in capture at SS (``make eco2-flat-timing``).

The clock tree stage balances the top's registers against the lanes' mean
on placement estimates. Routed and extracted, T13's lanes sat 40.6 ps after
the top at SS and 40.1 ps at FF. Of the 40.6 ps, 17.6 ps is the stage's own
estimate, which times every trunk wire at about half the delay that a new
session on the same database gives. The other 18.8 ps is routing, with the
top's own tree 15.3 ps faster than its estimate and the lanes' path 3.4 ps
slower. The repair stage therefore balances the top again on the routed top,
timed on the open extractor's SPEF. It takes the lanes' mean register
arrival as the clock pins plus the lane's own mean tree delay and puts
``BUFx4f_ASAP7_75t_SL`` buffers in front of the top's feed buffer
(``clk_top_feed``), one at a time, until the top lies less than one buffer
before the lanes at SS. Because the port budgets count from the top's
registers, the stage then reads the constraints again before its scan and
writeback hold repair. T16 took two buffers. In its final stage the top's
registers see the clock at 494.1 ps at SS and 334.4 ps at FF in func, and
the lanes' registers 10.5 ps later at SS and 22.2 ps later at FF (record
``top-fourth-pass``).

Flat timing across both levels (``make flat-timing`` on T16 with the L9
lanes, both SPEFs from the open extractor) gives an insertion of 557.3 ps in
func and 587.4 ps in capture at SS, where every branch also passes its
capture gate and test mux, and 393.5 ps and 412.3 ps at FF. The skew is
41.0 ps in func and 44.3 ps in capture at SS, and 54.2 ps and 72.4 ps at FF.
The balance moves only the top's registers, so the insertion is that of T13
while the skew fell from 90.9 ps at most. The same check on the router's own
SPEFs had read T7 at 536.4 ps and 567.2 ps of insertion at SS and 80.7 ps of
skew at most.

=========================================================  ======
Skew across every register and SRAM clock pin of ``clk``   Budget
=========================================================  ======
Spread inside one lane                                     50 ps
Spread of the eight lane clock pins                        20 ps
Top's registers around the lanes' mean                     15 ps
Spare under the 100 ps limit                               15 ps
=========================================================  ======

The routed lane's spread is 25.5 ps in sign-off's clock check (L9,
estimate), inside its 50 ps. The top's registers sit 10.5 ps before the
lanes' mean at SS, inside their 15 ps, and 22.2 ps before it at FF. That is
7.2 ps over their share and 2.2 ps over the 20 ps that the lane's port
budgets allow (section Port budgets). The writeback inputs into the lanes
still keep +23.4 ps of hold at FF in func and +20.9 ps in capture (T16
hand-off hold reports), and the skew over the block is 72.4 ps at most.

Each lane keeps its port registers (the output register and the ``wb_`` entry
registers) within 30 ps of its own mean arrival. It closes hold on its
``wb_`` and ``cmd_`` inputs against a minimum input delay of -50 ps, so it
tolerates the difference between its clock and the top's.

Power grid and IR drop
----------------------

Lanes carry their grid up to M6 straps. The top drops M7 straps onto the
lanes' M6 and carries power on M8 and M9 from a bump array over the whole
block. Bumps sit on a 50 um grid, VDD and VSS alternating as a checkerboard,
so each rail has one bump per 5,000 um2, about 30 bumps a rail on the die.
Each bump is modelled as source points over its landing pad, not as a single
point. The lane's grid has M5 straps every 2.16 um and M6 straps every
4.32 um. The top's M8 and M9 pairs every 6.4 um and M7 straps every 7.2 um
were sized on the lane's abstract before the lanes' power pins were fixed.
Sign-off's IR check gives the routed lane 0.259% on VDD and 0.266% on VSS,
against its 0.4%, at the lane's peak power below (L7, estimate, as it rests on
the 1.5 mW a macro). At the block's peak power of 347.4 mW, with each lane
at the 42.09 mW of its own run, sign-off reads 1.73% on VDD and 1.71% on VSS
from the top's bumps to the lane pins (T13 in the release run, estimate),
within the top's 2.0%. Together with the lane's 0.266% that is 1.99%, inside
the 2.4% at peak. On T7, with each
lane at the 38.51 mW of its whole workload run, sign-off read 1.58% on VDD and
1.56% on VSS, within the top's 2.0% (estimate). Without the lanes' own runs at
hand it read 0.42% (run T6), from their Liberty alone.

Peak load is chained full-length operations on both pipes of every lane,
which is exactly what the testbench's ``workload`` run does in its steady
part. Power is therefore taken over that part alone, from 403.368 ns to
1007.832 ns of the run (514 cycles), the window over which ``pair_cycles``
is measured. The bench prints its ends as ``power_from_ns`` and
``power_to_ns``. Averaged over the whole run, the reset, the pipes filling
and draining, and the register reads at the end would dilute the peak.

=====================================  ========  ===================================
Power at SS                            mW        Run
=====================================  ========  ===================================
One lane, steady window                42.09     L7 sign-off
One lane, whole ``workload`` run       38.51     L7 sign-off
Top's own cells, steady window         10.68     T13 sign-off, release run
Block at peak, 8 x 42.09 + 10.68       347.4     T13 sign-off, release run
=====================================  ========  ===================================

For IR analysis each macro counts 1.5 mW, 96 mW for the 64 macros, so every
figure here is an estimate. The block's 347.4 mW at peak is about 0.55 A at
0.63 V, against the 0.25 W that the design review's scale of about 1.7 W/mm2
gave. Static drop must stay within 3% at 1.25 times peak power (434 mW),
which is 2.4% at peak. The drops of the two levels add, so the limit is
divided between them.

============================  =====  =========
Share at peak power, SS       Limit  At 0.63 V
============================  =====  =========
Inside a lane                 0.4%   2.5 mV
Bumps to the lane power pins  2.0%   12.6 mV
Total at peak                 2.4%   15.1 mV
Total at 1.25 times peak      3.0%   18.9 mV
============================  =====  =========

Drop in the worst shift period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's drop check takes its power from the functional workload, so the
worst shift period is checked by our own script (``make shift-ir``). It holds
each level to its share above and the sum of the two levels to 3% per rail.

The activity comes from the lane's shift simulation. The check builds the
lane's bench again with every driven net of the routed lane bound into it,
32,357 nets. A first run finds the shift edge that toggles the most flops,
and a second run stops at that edge and records every net from 5 ns before
the rising clock edge to 5 ns after the falling one. On the routed lane the
worst edge is the first of the second alternating load. All 6,872 flops
toggle on it, and the window holds 22,034 net toggles, two on each of the
604 clock nets.

That energy is spread over one ``scan_clk`` period of 5 ns. A pair shifts on
the rising edge that starts its slot, and its phase clock falls again inside
the same slot. In the other three slots the lane's clock rests low while the
other pairs draw their current. Averaging over the 20 ns of the phase clock
would show only a quarter of the current that the lane draws while it
shifts, and the top's grid carries one pair's shift current in every slot.

The lane is solved at SS on its routed grid and parasitics, fed at its M6
supply pins as in sign-off. Each macro counts 1.5 mW, the figure for IR
analysis, in place of the 0.27 mW that its view gives in the slot. The top
is solved once for each of the four slots, from the bumps of its power stage:

* the shifting pair's lanes draw the lane's slot power and the other six
  lanes their leakage;
* the shifting pair's phase clock pulses once in the slot and the other phase
  clocks rest low;
* in slot 0 the top's flops shift on the falling edge, and every one of them
  is taken to toggle, as every lane flop does on the lane's worst edge;
* ``clk`` keeps running through the trunk, ``scan_in`` changes once a slot,
  and the functional inputs hold.

The lane's own drop is then added per rail to the top's drop at the shifting
lanes, which the solver reports at one point in the middle of each lane. A
lane activity with every net's toggles multiplied by eight must fail the
lane's share first, and it reads 0.596% on VDD.

The routed lane draws 19.4 mW in its slot, 7.4 mW in its cells from the
activity and 12 mW for its eight macros. The top's own cells
draw 9.9 mW in slot 0 and 3.3 mW in the others. Slot 3, with lanes 6 and 7 at
the east end, is the worst on both rails, ahead of slot 0 in which the top
also shifts. The figures below are from ``make shift-ir`` on the routed lane
and the routed top with its extracted parasitics (L7 and T7), and rest on
the macro's 1.5 mW, so they are estimates.

==================================  ================  ================  =====
Drop in the worst shift period, SS  VDD               VSS               Limit
==================================  ================  ================  =====
Inside the lane                     0.732 mV, 0.116%  0.752 mV, 0.119%  0.4%
Top, worst of the four slots        4.598 mV, 0.730%  4.147 mV, 0.658%  2.0%
Sum, slot 3                         5.330 mV, 0.846%  4.899 mV, 0.778%  3.0%
==================================  ================  ================  =====

The check leaves some things out. The top's flops are not simulated, since
the block's shift simulation has no net taps, so every one of them is taken
to toggle in slot 0. The simulation has no delays, so glitches are not
counted, and the window leaves out the eight ``scan_in`` changes of the
cycle.

Port budgets
------------

The top's budgets are the specification's targets at SS with OCV, counted
from the mean clock arrival at the registers. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output loads 10 fF.

===============  =================================
Top ports        Budget in func and capture
===============  =================================
``wb_*`` in      530 ps input delay
``opnd_*`` out   470 ps output delay
``disp_*``       590 ps each way
``commit_*`` in  645 ps input delay
``s_axi_*``      1,180 ps each way, on ``axi_clk``
===============  =================================

``fu_credit`` and ``axi_phase`` have no target of their own. The top's
constraints give them the dispatch budget of 590 ps.

The lane's budgets are derived from these. A lane port sits behind the north
band (a buffer and about 5 um of wire, allowed 30 ps), and the lane's clock
may differ from the top's mean by up to 20 ps, so the lane's outer delays are
the top's plus 50 ps. The lane-feed paths stay inside the block. On a command
the top's side is the feed register and up to about 100 um of wire with a
buffer, given 350 ps. On status the top's side is the wire back and the feed
register's setup, given 450 ps. What is left inside the lane is 1,176 ps
less the 35 ps of setup uncertainty and the delay.

=======================  =========  =========  ====================
Lane ports               Max delay  Min delay  Left inside the lane
=======================  =========  =========  ====================
``opnd_*`` out           520 ps     0 ps       621 ps
``wb_*`` in              580 ps     -50 ps     561 ps
``cmd_*``, ``rst_n`` in  350 ps     -50 ps     791 ps
``sts_*`` out            450 ps     0 ps       691 ps
=======================  =========  =========  ====================

The writeback inputs need the whole -50 ps of minimum delay for a second
reason. The top's timing counts a port's budget from a top register and puts
5% OCV on each side of the trunk to the lane's clock pin, with no
reconvergence credit, which is about 30 ps at FF on the 320 ps trunk. A
budget of -20 ps was tried (L8 and T14). Before the repair stage's balance
it left the top's writeback pins up to 33 ps short of hold, and the lane
keeps -50 ps.

In shift mode the lane's clock has a 20 ns period. Its scan ports are timed
with the top flat, where the crossings above are checked.

Targets
-------

All targets are at SS, 0.63 V and 100 C with OCV, and hold is also checked at
FF. Each figure names its run. The clock, timing and threshold-share
figures are those of release 1.1, from the sign-off runs of its release run
(``make signoff`` on a clean checkout of 9947c95, layouts L9 and T16), from
``make flat-timing`` on T16 with the L9 lanes and from ``make vt-check``. The
other figures are release 1.0's, which the release 1.1 run read again within
a few tenths (347.4 mW and 1.73% and 1.71% of drop at the top).
The lane's come from its whole sign-off run on the L7 layout (SIGNOFF PASS,
29 checks), which takes power over the workload's steady window, and the
top's from its sign-off run on T13 in the release run of 1.0, ``make
signoff`` on a clean checkout of 8fa9a85. L9's layout is L7's, and T16
keeps T13's placement and routing.

Release 1.2 changes only the top's clock unit. The final stage of ECO 1
reads the top's setup at SS as +19.4 ps in func, +16.3 ps in capture and
+211.3 ps in shift, against +17.7 ps, +14.6 ps and +211.3 ps in the same
reports of T16, and hold is T16's, +39.0 ps at SS and +13.3 ps at FF.
Sign-off's figures of release 1.2 are in the run record ``eco1``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, check
   * - Insertion delay
     - 595 ps
     - 557.3 ps in func and 587.4 ps in capture at SS, 393.5 ps and
       412.3 ps at FF. Lane alone 185.4 ps of its 240 ps (estimate)
     - ``make flat-timing`` on T16 with the L9 lanes, ``make lane-final``
       on L9
   * - Skew
     - 100 ps
     - 41.0 ps in func and 44.3 ps in capture at SS, 54.2 ps and 72.4 ps
       at FF. Lane alone 25.5 ps of its 50 ps (estimate)
     - ``make flat-timing`` on T16 with the L9 lanes, L9 sign-off
   * - Setup and hold of each level
     - No negative slack
     - Lane setup +24.5 ps at SS and hold +8.0 ps at FF. Top setup
       +16.0 ps in func, +214.9 ps in shift and +12.5 ps in capture at SS,
       hold +13.3 ps at FF in every mode
     - L9 and T16 sign-off in the release run of 1.1
   * - Setup and hold across both levels
     - No negative slack
     - Setup +13.7 ps in func and +10.1 ps in capture at SS, hold +8.0 ps
       at FF
     - ``make flat-timing`` on T16 with the L9 lanes
   * - SLVT cells
     - At most 35%
     - Lane 2.27%, top 4.11%, block 2.49%
     - ``make vt-check`` on L9 and T16
   * - Hold buffers
     - Under 8% of cell area
     - Lane 5.75%, top 3.38%, block 5.52%
     - ``make vt-check`` on L9 and T16
   * - Lane utilization
     - 54%
     - 54.6% placed, 57.5% routed
     - Floorplan check and sign-off on L7
   * - Channels
     - At most 12 um
     - 11.952 um
     - Final DEF of T13, floorplan check
   * - Static IR drop
     - 3% at 1.25 times peak
     - Lane 0.259% on VDD and 0.266% on VSS of its 0.4%, at 42.09 mW;
       top 1.73% on VDD and 1.71% on VSS of its 2.0%, at the block's
       347.4 mW (estimates)
     - L7 and T13 sign-off in the release run of 1.0
   * - Static IR drop, shift
     - 3% in the worst shift period
     - Sum 0.846%, lane 0.119%, top 0.730%, the worst rail of each
       (estimate)
     - ``make shift-ir`` on L7 and T7
   * - Shift toggles
     - A quarter of the flops on one edge
     - 13,746 of 59,154 flops on the worst edge (quarter 14,788)
     - ``make scan-sim-top`` on T7 with the L7 lanes
   * - Sustained rate
     - 16 cycles per two operations
     - 16.00
     - ``workload`` run, L7 sign-off, the top's sign-off bench at
       b466a35
   * - Reallocation
     - 4 cycles
     - 4
     - ``realloc`` run, L7 sign-off, the top's sign-off bench at
       b466a35

Changes after the reviews
-------------------------

The architecture was reviewed twice before design work. Five fixes of the
second review are part of this specification: the ``fu_credit`` inputs, the
load grant before each load writeback, the load unit's rule of granting a
credit only with its next group's data, the stretched AXI reset, and the
scan phase counter's cleared start. With the stretched AXI reset the AXI
outputs are known and low from the first cycle after a reset of both
domains (section Resets). The sixth case, the single capture pulse of the AXI
flops, stayed open through release 1.1. ECO 1 closes it in release 1.2
(section Modes).

Two later changes are also part of it. The protocol models added the pickup
rule, the pending early commit and the release with no register stage. The
lane as built moves commands into bundle queues, reserves writeback entries
when a bundle forms, delays pipe B by one cycle and orders the reads within
a pipe, which brings the sustained rate to 16 cycles.

The layout runs changed three more things. Both resets now assert with their
pins and are released through their synchronizers (run T6), because a lane
whose reset register powered up high acted on a random command at the first
edge. The gate of the top's phase clock opens in slot 1, so every phase clock
rests low while ``scan_clk`` is held low (section Modes). The planned size of
the top went from 16,000 to 21,000 cells, the size that synthesis gives
(section Size of the top). The :doc:`design_review` lists every case with
its test and state.

Talkeetna-VRF interface
=======================

The block renames one decoded vector instruction per cycle and holds the
vector register file of one core. It maps 32 architectural registers onto 64
physical registers of 8,192 bits and streams element groups through eight
lanes. This page gives what is seen at the ports and in the CSRs, fully
enough to verify from. Sizes and names come from the package ``vrf_pkg``.

Every port of the top is a scalar or a packed vector. A per-lane field of
lane ``L`` sits at ``[L*W +: W]`` of its vector, where ``W`` is the field's
width in one lane. Inside a lane, the field of read port ``k`` or write port
``k`` sits at ``[k*W +: W]``.

Terms
-----

Element group (EG)
   64 bits of one register in one lane. Lane ``L`` holds groups 0 to 15 of
   every register, which are bits ``[1024*L + 64*eg +: 64]`` of the 8,192-bit
   register.

Operation
   One renamed instruction as it streams through the lanes: 16 element-group
   operations, one for each group, issued in the same cycle to all eight
   lanes.

Tag
   Seven bits ``{slot[2:0], eg[3:0]}`` that go out with an operand bundle
   and come back with its writeback. ``slot`` names the writeback-buffer
   entry that the lane reserved for the result.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 850 MHz (1.176 ns). Every functional port except
       ``s_axi_*`` is sampled or launched on its rising edge.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin. It takes effect
       when the pin falls and is released on the second ``clk`` edge after
       the pin rises. It must stay low for at least four ``clk`` cycles.
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, asynchronous at the pin. It takes effect
       when the pin falls and is released on the second ``clk`` edge after
       the pin rises. It must stay low for at least four ``clk`` cycles.
   * - ``axi_phase``
     - out
     - 1
     - Phase of the internal ``axi_clk``. Registered on ``clk``. High in the
       ``clk`` cycle that ends on a rising edge of ``axi_clk``.
   * - ``scan_clk``
     - in
     - 1
     - Scan shift clock, 200 MHz. Held low outside shift.
   * - ``scan_en``
     - in
     - 1
     - Scan enable. High during shift.
   * - ``test_mode``
     - in
     - 1
     - Static test mode. Low in functional use.
   * - ``scan_in``
     - in
     - 16
     - Bits 0 to 7 feed chain 0 to 7 of the lane pair that shifts on the
       next rising ``scan_clk`` edge. Bits 8 to 15 feed the top's own
       chains 0 to 7.
   * - ``scan_out``
     - out
     - 16
     - Bits 0 to 7 show chain 0 to 7 of the lane pair that shifts next.
       Bits 8 to 15 show the top's chains.

``axi_clk`` is ``clk`` divided by two inside the block. AXI4-Lite ports are
sampled and launched on its rising edges, which are the rising edges of
``clk`` that end a cycle with ``axi_phase`` high.

Resets
~~~~~~

A reset of one domain alone leaves the other domain working. The outputs
that the table names low go low as soon as the pin falls, so the edge that
ends the cycle of the fall sees them low and completes no transfer, as far
as the path from the pin allows. That path is held within two ``clk``
periods, less the output's budget, so a fall two periods before an edge
always takes effect there.

.. list-table::
   :header-rows: 1

   * - Event
     - Core ports (``disp_``, ``commit_``, ``wb_``, ``fu_``, ``opnd_``)
     - AXI ports (``s_axi_``)
     - ``axi_phase``
   * - ``rst_n`` low alone
     - ``disp_ready`` and every ``opnd_*valid`` low. ``disp_valid``,
       ``commit_valid``, ``wb_valid`` and ``fu_credit`` are ignored. All
       core state returns to its reset value.
     - Keep working. Core registers read their reset values.
     - Keeps its period.
   * - ``axi_rst_n`` low alone
     - Keep working.
     - ``s_axi_awready``, ``wready``, ``arready``, ``bvalid`` and
       ``rvalid`` low. A transaction in progress is dropped. ``CONTROL``
       returns to its reset value.
     - Keeps its period.
   * - both low
     - As for ``rst_n``.
     - As for ``axi_rst_n``.
     - The divider is held, so ``axi_phase`` stays low. ``axi_clk``
       follows ``clk`` meanwhile, so the AXI registers take their reset.

The internal AXI reset is held for at least eight ``clk`` cycles (four
``axi_clk`` cycles) after the divider runs again and ``axi_rst_n`` is high,
so the AXI registers see their reset even when both resets end together.
The ``s_axi_`` ready and valid outputs stay low during that time.

After ``rst_n`` rises, ``disp_ready`` rises within 8 cycles. The first
instruction that is offered in that cycle is accepted. After the AXI reset
ends, a request offered in the first ``axi_clk`` cycle is taken. The ready
outputs are low while the slave is idle and rise in the ``axi_clk`` cycle
after it sees ``awvalid`` with ``wvalid``, or ``arvalid``.

At reset, architectural register ``i`` maps to physical register ``i``,
registers 32 to 63 are free, every reader counter and in-flight bit is
zero, and every credit counter is zero.

Dispatch
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``disp_valid``
     - in
     - 1
     - An instruction is offered.
   * - ``disp_ready``
     - out
     - 1
     - The block accepts the offered instruction at this edge.
   * - ``disp_pipe``
     - in
     - 2
     - 0 arithmetic on pipe A, 1 arithmetic on pipe B, 2 load, 3 store.
   * - ``disp_vd``
     - in
     - 5
     - Destination. For a store, the register that holds the store data.
   * - ``disp_vs1``
     - in
     - 5
     - First source (arithmetic only).
   * - ``disp_vs2``
     - in
     - 5
     - Second source (arithmetic only).
   * - ``disp_src_en``
     - in
     - 3
     - Bit 0 reads ``vs1``, bit 1 reads ``vs2`` (arithmetic only). Bit 2
       reads the old ``vd``: the addend or old destination of an arithmetic
       operation, the old destination of a masked or short load. A store
       always reads ``vd`` and ignores this field.
   * - ``disp_masked``
     - in
     - 1
     - The operation reads ``v0`` for its mask.

An instruction is accepted on a rising ``clk`` edge with ``disp_valid`` and
``disp_ready`` both high. ``disp_ready`` does not depend on ``disp_valid``.
It is low when accepting one more instruction could leave no free physical
register, no sequencer queue slot or no history entry for an instruction
already accepted. Registers, slots and entries are counted as promised from
the cycle of acceptance. With 32 free registers, an empty sequencer queue
(8 slots) and an empty history queue (32 entries), the block accepts at
least 8 back-to-back instructions before ``disp_ready`` can fall.

Rename reads every source's mapping as it stands before the instruction's
own allocation, so an instruction that reads and writes ``v3`` reads the old
``v3``. Two instructions accepted in consecutive cycles see each other in
program order: the second reads the first's new mapping.

Arithmetic and load instructions allocate a new physical register for
``vd``. The free register with the lowest number is taken. A store
allocates nothing.

Commit
------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``commit_valid``
     - in
     - 1
     - The oldest accepted instruction that has not committed commits.

Instructions commit in order, at most one a cycle. A commit with no
uncommitted instruction is ignored and sets ``ERROR.commit``. A commit at
the edge that accepts an instruction counts only the instructions accepted
at earlier edges. Committing an arithmetic or load instruction marks the
physical register that its ``vd`` mapped to before it as overwritten.

A physical register is released when all of the following hold: its
overwriting instruction has committed, its reader counter is zero, and its
16 in-flight bits are clear. Once the last of these conditions is met, the
register is free for allocation within 4 cycles, however many registers are
released in the same cycle.

Operand outputs
---------------

Per lane, the read ports are R0 to R2 (pipe A), R3 to R5 (pipe B) and R6
(loads, stores and masks).

.. list-table::
   :header-rows: 1

   * - Port (per lane)
     - Dir
     - Width
     - Description
   * - ``opnd_data``
     - out
     - 7 x 64
     - Data of R0 to R6.
   * - ``opnd_valid``
     - out
     - 7
     - Bit ``k`` is high when R\ ``k`` carries data in this cycle.
   * - ``opnd_a_valid``
     - out
     - 1
     - A pipe A bundle: one element group of one pipe A operation.
   * - ``opnd_a_tag``
     - out
     - 7
     - Its tag.
   * - ``opnd_b_valid``
     - out
     - 1
     - A pipe B bundle.
   * - ``opnd_b_tag``
     - out
     - 7
     - Its tag.
   * - ``opnd_ls_valid``
     - out
     - 1
     - An R6 bundle.
   * - ``opnd_ls_kind``
     - out
     - 3
     - 0 mask for pipe A, 1 mask for pipe B, 2 mask for the load/store unit,
       3 load grant, 4 store data.
   * - ``opnd_ls_tag``
     - out
     - 7
     - Its tag. The slot field is meaningful for a load grant only.

A pipe A bundle carries, in one cycle, every source that the operation
reads for that group: R0 for ``vs1``, R1 for ``vs2``, R2 for the old
``vd``. ``opnd_valid`` marks which ones. Pipe B uses R3 to R5 alike.

An R6 bundle carries one group. A mask bundle carries group ``eg`` of the
``v0`` that the operation renamed. A load grant tells the load unit that
writeback buffer entry ``slot`` of W2 is reserved for group ``eg``. When
the load reads its old destination, R6 carries that group with the grant
(``opnd_valid[6]`` high), and otherwise ``opnd_valid[6]`` is low. A store
data bundle carries group ``eg`` of the store's ``vd``.

Bundles of one pipe leave in issue order. An operation's 16 groups are
issued in ascending order modulo 16, starting at any group, so a receiver
must take the group from the tag. A masked operation's mask bundle for a
group may leave before, with or after its source bundle, and carries the
same ``eg``. All eight lanes give the same bundles in the same cycle.

Operand outputs have no ready. Each receiver instead grants credits:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fu_credit``
     - in
     - 3
     - Bit 0 pipe A unit, bit 1 pipe B unit, bit 2 load/store unit. A high
       bit in a cycle grants one credit.

Every credit counter is zero after reset. The block issues a pipe A group
only while it holds a pipe A credit, and spends one credit for it. The
mask bundle of a masked pipe A group costs no further credit, and it
leaves only while a pipe A credit is held, as its group must. Pipe B is
alike. Every R6 bundle of kind 2, 3 or 4 spends one load/store credit.
For a load, the load unit grants a credit only when it holds the data of
its next group, so a writeback buffer entry of W2 is held only for a few
cycles. A credit counter holds at most 63. A credit beyond that is lost.

Writeback inputs
----------------

.. list-table::
   :header-rows: 1

   * - Port (per lane)
     - Dir
     - Width
     - Description
   * - ``wb_valid``
     - in
     - 3
     - Bit ``k`` is a writeback on W\ ``k``: W0 pipe A, W1 pipe B, W2 loads.
   * - ``wb_tag``
     - in
     - 3 x 7
     - The tag of the bundle or load grant that it answers.
   * - ``wb_data``
     - in
     - 3 x 64
     - Result.
   * - ``wb_strb``
     - in
     - 3 x 8
     - Byte strobes. A byte with its strobe low keeps the old destination.

A writeback may arrive in any cycle after its bundle or grant, in any order
against other groups, and exactly once for each tag. The lane merges it
with the old destination group that the bundle read (R2, R5 or R6). When
the operation did not read its old destination, every strobe must be high.
Writebacks must reach all eight lanes in the same cycle with the same tags.

Writeback ports have no ready. A writeback buffer entry stays reserved from
its bundle until the group is written to its bank. The lane stops issuing
bundles of a pipe while that pipe's buffer has no free entry.

Each of W0, W1 and W2 has eight entries, so a lane has at most eight groups
of one pipe outstanding, counted from the bundle until the group is written
to its bank. For loads the count starts at the load grant. When the load
unit keeps back the writebacks of eight granted groups, the lane issues
exactly eight load grants, however many credits it holds, and the ninth
waits until one of those writebacks has arrived and its group has left W2
for its bank.

Order and chaining
------------------

The block gives every operand the value of its architectural register as
it stands in program order. A reader's group ``eg`` leaves only after the
writeback of that group by its producer has been accepted in every lane,
so a dependent operation starts while its producer still runs. The lane
serves such a read from its writeback buffer when the group has not yet
reached the bank.

Sustained rate
~~~~~~~~~~~~~~

With credits always available, writebacks returned a fixed number of cycles
after their bundle, and no two accesses of a cycle in one bank, a lane
finishes two full-length operations (one on each pipe) every 16 cycles.
This holds for operations that read up to three sources and depend on the
operation just before them on the same pipe, with a functional-unit latency
of up to 4 cycles. The chaining loop of about ten cycles plus that latency
fits in the 16 cycles between two passes of a pipe over one group.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An instruction names one register as a source and as ``vd``
     - The source reads the old mapping.
   * - ``vs1`` equals ``vs2``
     - Both ports read it. The reader counter counts both.
   * - Back-to-back instructions, the second reading the first's ``vd``
     - The second reads the first's new register.
   * - Several registers meet their release conditions in one cycle
     - All are released. Allocation takes the lowest-numbered free one.
   * - A release and an allocation in one cycle
     - The allocation sees the free vector as it stood before the release.
   * - Accesses of one cycle in one bank
     - Rotating priority over the ten requesters. A loser retries next
       cycle. The order is otherwise free.
   * - Two writebacks of one cycle to one bank
     - Both are written, in either order.
   * - A read of a group still in a writeback buffer
     - Served from the buffer.
   * - A writeback for a group that another entry holds after its own
       writeback
     - The older entry is dropped and never written to its bank. Two such
       writebacks merging in one cycle set the lane's error status; they
       cannot occur under the protocol.
   * - A writeback whose tag names no reserved entry
     - Ignored. Sets ``ERROR.lane``.
   * - Lanes report differently in one cycle
     - The top acts on lane 0 and sets ``ERROR.lockstep`` and the lane's bit
       in ``LOCKSTEP_LANES``.

AXI4-Lite slave
---------------

The slave has a 12-bit address and 32-bit data, and follows AXI4-Lite on
``axi_clk``. It takes one transaction at a time. It raises ``awready`` and
``wready`` together when both ``awvalid`` and ``wvalid`` are high. When a
write and a read are both pending, the write is taken first.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
   * - ``s_axi_awaddr``, ``s_axi_awprot``
     - in
     - 12, 3
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
   * - ``s_axi_bresp``
     - out
     - 2
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
   * - ``s_axi_araddr``, ``s_axi_arprot``
     - in
     - 12, 3
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
   * - ``s_axi_rdata``
     - out
     - 32
   * - ``s_axi_rresp``
     - out
     - 2

An address that no register decodes answers SLVERR, with read data zero.
A write to a read-only register is ignored and answers OKAY. ``awprot`` and
``arprot`` are ignored. Every register is a 32-bit word, so the two low
address bits are ignored as well. Every writable field lies in bits [2:0],
so a write reads only ``wstrb[0]`` and ``wdata[2:0]``. A write with
``wstrb[0]`` low changes no register.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5652_4601
     -
   * - 0x004
     - ``CONFIG``
     - RO
     -
     - [3:0] lanes (8), [11:4] physical registers (64), [17:12]
       architectural registers (32), [20:18] ``OPC_DEPTH``
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x1
     - [0] counters enabled. [1] write 1 to clear the counters, reads 0.
   * - 0x00C
     - ``STATUS``
     - RO
     -
     - [6:0] free registers, [7] core in reset, [13:8] history entries in
       use, [17:14] sequencer queue entries in use, [18] idle. Idle is high
       when neither rename stage holds an instruction, the sequencer queue
       and its streams are empty, and no register has a reader count or an
       in-flight bit. Uncommitted instructions may remain.
   * - 0x010
     - ``ERROR``
     - RW1C
     - 0
     - [0] lockstep, [1] lane, [2] commit
   * - 0x014
     - ``LOCKSTEP_LANES``
     - RO
     - 0
     - [7:0] lanes that reported unlike lane 0. Cleared with ``ERROR[0]``.
   * - 0x020
     - ``CYCLES``
     - RO
     - 0
     - Core cycles while counting.
   * - 0x024
     - ``RENAMED``
     - RO
     - 0
     - Instructions accepted.
   * - 0x028
     - ``COMMITTED``
     - RO
     - 0
     - Instructions committed.
   * - 0x02C
     - ``GROUPS``
     - RO
     - 0
     - Element-group operations issued, of all pipes.
   * - 0x030
     - ``DISPATCH_STALLS``
     - RO
     - 0
     - Cycles with ``disp_valid`` high and ``disp_ready`` low, out of reset.
   * - 0x040
     - ``FREE_LO``
     - RO
     - 0x0000_0000
     - Free vector, registers 0 to 31.
   * - 0x044
     - ``FREE_HI``
     - RO
     - 0xFFFF_FFFF
     - Free vector, registers 32 to 63.
   * - 0x100 + 4i
     - ``MAP[i]``
     - RO
     - i
     - [5:0] physical register that architectural register ``i`` maps to
       in the rename table, ``i`` from 0 to 31.

Counters, status, ``ERROR``, ``LOCKSTEP_LANES`` and the map live in the
core domain. They read their reset values during a core reset. A write to
``CONTROL`` or ``ERROR`` acts at one ``clk`` edge between its W handshake
and its write response, and an event in those cycles may come before or
after it. An error event in the same cycle as a write of 1 to its ``ERROR``
bit leaves the bit set. A counter clear in the same cycle as an increment
leaves the counter at zero.

Lane partition ``vrf_lane``
---------------------------

The lane is hardened once and placed eight times. Its ``opnd_`` and
``wb_`` ports are one lane's fields above, with the same names. Its
``cmd_`` inputs come from the top's lane feed, and its ``sts_`` outputs go
back to it, each through one register per lane pair.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Lane clock from the pair's test clock controller.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered in the top. The lane's
       ``opnd_*valid`` are not gated with it: the top gates them with the
       ``rst_n`` pin.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - The lane's eight chains.
   * - ``cmd_valid``
     - in
     - 1
     - A command: the element-group operations of one cycle. A command
       may hold no group, and it still takes a queue entry and returns its
       credit.
   * - ``cmd_a_valid``, ``cmd_b_valid``
     - in
     - 1, 1
     - The command holds a pipe A (or B) group.
   * - ``cmd_a_eg``, ``cmd_b_eg``
     - in
     - 4, 4
     - Its element group.
   * - ``cmd_a_rd``, ``cmd_b_rd``
     - in
     - 3, 3
     - Which of the pipe's three ports read.
   * - ``cmd_a_src``, ``cmd_b_src``
     - in
     - 3 x 6, 3 x 6
     - Physical register of each port. The third is the old destination.
   * - ``cmd_a_last``, ``cmd_b_last``
     - in
     - 3, 3
     - The read is the operand's last group, so the lane reports it.
   * - ``cmd_a_dst``, ``cmd_b_dst``
     - in
     - 6, 6
     - Destination physical register.
   * - ``cmd_ls_valid``
     - in
     - 1
     - The command holds an R6 group.
   * - ``cmd_ls_kind``
     - in
     - 3
     - As ``opnd_ls_kind``.
   * - ``cmd_ls_eg``
     - in
     - 4
     - Its element group.
   * - ``cmd_ls_rd``
     - in
     - 1
     - R6 reads ``cmd_ls_src`` (low only for a load that reads no old
       destination).
   * - ``cmd_ls_src``
     - in
     - 6
     - Physical register that R6 reads.
   * - ``cmd_ls_last``
     - in
     - 1
     - The read is the operand's last group.
   * - ``cmd_ls_dst``
     - in
     - 6
     - Load destination.
   * - ``sts_credit``
     - out
     - 1
     - A command left the lane's queue.
   * - ``sts_wb_valid``
     - out
     - 3
     - A writeback on W\ ``k`` was accepted this cycle.
   * - ``sts_wb_preg``, ``sts_wb_eg``
     - out
     - 3 x 6, 3 x 4
     - Its register and group.
   * - ``sts_rd_last``
     - out
     - 7
     - R\ ``k`` completed the last read of an operand this cycle.
   * - ``sts_rd_preg``
     - out
     - 7 x 6
     - The operand's register.
   * - ``sts_error``
     - out
     - 1
     - The lane met a writeback it could not take: a tag with no reserved
       entry, strobes low with no old value, or two writebacks of one group
       merging in one cycle.

The lane's command queue holds 8 commands. The sequencer holds one credit
for each and spends one a command. ``sts_credit`` returns it.
``sts_wb_valid`` rises in the cycle after the writeback arrives. Every
``sts_`` output is registered. A register or group field reads zero while
its valid bit is low (``sts_wb_preg`` and ``sts_wb_eg`` with
``sts_wb_valid``, ``sts_rd_preg`` with ``sts_rd_last``), so that lanes in
lockstep report exactly alike. ``sts_error`` is high for one cycle within
two cycles of an edge that brought one or more writebacks that the lane
cannot take.

A command may read a group from the clock edge after the one at which that
group's writeback arrived. Until the group is written to its bank, the lane
serves such a read from the writeback buffer. The top sends such commands
later, after the lane has reported the writeback on ``sts_wb_valid``, so
the lane's own rule is the looser one. A writeback for a group that another
entry holds after its own writeback drops that entry, which is never
written to its bank (the specification, section Ordering and chaining). Two
writebacks of one group that merge in the same cycle are reported on
``sts_error``.

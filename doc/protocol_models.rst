Protocol models
===============

The register file's ordering protocol decides when a reader may send a
group, when a physical register may be released and when it may be handed
out again. Rename, register state, commit, the sequencer and the lanes each
hold a part of it, and a fault shows up only when their messages meet in an
unlucky order. We therefore checked it with two small Murphi models before
the top's RTL for it was written. ``make model`` runs both with the Rumur
checker (Debian package ``rumur``). It runs outside CI because it takes about
five minutes.

The message model (``model/vrf_messages.m``) has the units exchange
messages in any order the protocol allows, and treats a message that its
receiver does not expect as an error. The pipeline model
(``model/vrf_pipeline.m``) steps rename, commit, register state and issue
one clock cycle at a time, with every table they hold.

Sizes
-----

Both models run at one architectural register, three physical registers,
two element groups and two instructions in flight. These are the smallest
sizes at which requests collide. With one architectural register every
instruction that writes overwrites the register that the one before it
wrote, so two instructions accepted back to back always meet in the rename
table. Two spare physical registers let two instructions allocate while the
register they overwrote still waits for its last reader, so releases meet
allocations. Two groups let a reader send one group while the other is
still being written, and give each operation a first and a last group.
The pipeline model has a history queue and a sequencer queue of two entries
each, the fewest that accept two instructions back to back.

At two element groups the bank-slot offsets of pipe B (-3) and of the
load/store stream (-6) become 1 and 0, modulo 2. The offsets keep their
effect that a stream which picks up an operation can need a group that a
stream with another offset sends later, which is what the deadlock below
needs.

========  ==========  ===========  ============
Model     States      Rules fired  Checker time
========  ==========  ===========  ============
Messages  3,927,991   17,771,730   129 s
Pipeline  162,134     2,261,182    88 s
========  ==========  ===========  ============

Figures are from ``make model`` on two threads. Times vary with the load on
the machine, and the pipeline model has also taken 73 s. With the builds and
the eight variants below, the whole target took 5 minutes 13 seconds.

Message model
-------------

Rename takes an instruction in one step. It reads the sources, allocates any
free register, writes the table and the history entry, increments the
reader counters, sets the in-flight bits and queues the instruction. The
sequencer sends a group of any queued instruction once the in-flight bits of
its sources for that group are clear. Each instruction sends its two groups
in order from either group, and instructions may interleave in any order,
which covers both pipes, the load/store stream and every offset. Commands
reach the lane through an in-order queue of two.

The lane takes a command, reads every source group from a writeback buffer
entry that holds it or else from the bank, reports the last read of each
operand, and reserves a buffer entry for the result. Results come back in
any order. The lane accepts each into its entry and reports the write done,
and the entry is written to the bank at any later time. The lane has two
buffer entries. Register state applies the reports and releases a register
once it is overwritten, has no reader counted and no group in flight.
Commit pops the history queue in order at any time.

Data is modelled as a version. Each allocation gives the register a new
version, every write carries its register's version, and every read must
return the version that its instruction was renamed against. A released
register's bank contents become undefined, and reading them is an error.
Rename is a single step in this model, so its mapping is always the latest
one, and this check therefore means that every read returns the latest
program-order write. The pipeline model checks the mapping itself.

Reports are applied in the step in which the lane makes them. A report that
arrives later only holds an in-flight bit or a reader count for longer,
which disables steps and never enables one, so the model covers any delay
of the reports.

The checks are:

* Ownership. No register is mapped twice or allocated while a reader, a
  writer or an uncommitted overwrite still refers to it. No register is
  released while a read or a writeback of it is outstanding. Every reader
  counter equals the number of renamed readers not yet reported.
* Data. Every read returns its producer's version.
* Order. Every report finds its receiver in a state that expects it (no
  write-done for a group not in flight, no last read with no reader counted,
  no commit of a free or already overwritten register).
* Deadlock. Every step except rename moves work forward and none undoes
  another, so with dispatch stopped the model always comes to rest. An
  invariant requires every state in which no such step is enabled to be
  idle with every spare register free. This is stronger than a deadlock
  check, because it also catches a register that leaks.

Pipeline model
--------------

One rule firing is one clock cycle. Its parameters are the inputs of the
cycle: an offered instruction (pipe A with one source or with ``vs1`` equal
to ``vs2``, pipe B, a load, a store, or none), ``commit_valid``, whether
every credit is held, and one report from lane 0 through the lane feed (a
write done, or the last read of one or both operands of one instruction).
The lanes answer any number of cycles after a group is sent, in any order.

The model holds the design's own state and nothing else: ``disp_ready``,
rename stages 1 and 2, the rename table, the free vector, the history queue,
the commit input register and pending count, the overwritten bits, reader
counters and in-flight bits, the sequencer queue, the three streams (pipe A,
pipe B, the load/store stream) and the shared group counter. Beside it runs
a program-order view. It holds the mapping in program order, which groups
each producer has written, and which overwrites have committed at the
pins. The checks are:

* Every source and every old destination that rename stage 1 reads is the
  program-order mapping.
* Stage 1 always finds a free register, and neither queue overflows.
* No group is sent before its producer's write of it has been reported.
* A register is released only when the program-order view says that
  nothing refers to it, and allocated only when nothing does.
* A register is allocatable within 4 cycles of its last release condition.
  When that condition arrives in cycle ``c`` (``commit_valid`` high, or
  lane 0's report at the register state), rename stage 1 must be able to
  take the register in cycle ``c + 4`` at the latest.
* Deadlock. From every state the block can reach idle with every spare
  register free (a liveness property, checked by the Rumur checker).

The cycle behaviour that the model checks is the one that the RTL must
build. It is given under Decisions below.

Findings
--------

Lockstep issue deadlocks on chaining between streams
   Pipes A and B and the load/store stream share one group counter and send
   together or not at all. An operation on pipe B that reads the result of
   an operation on pipe A, and picks up within three counter steps of it,
   needs a group that pipe A sends only later. Pipe B cannot send, so
   pipe A may not send either, and both wait for ever. The same happens to
   a pipe A operation that reads a pipe B or load result still being sent,
   and to a store or load within six steps of a pipe A producer. In the
   model the producer loses its credit in its first cycle, so the consumer
   picks up at the same counter value. A chained producer that waits for its
   own source does the same. The fix is the pickup rule (decision 5). It was
   not in the plan, and it changes the architecture, so the design review
   lists it as case 3.1.

A commit can arrive before its history entry
   ``commit_valid`` may commit an instruction in the cycle after its
   acceptance, while it is still in rename stage 1. The registered commit
   reaches the commit unit one cycle later, when stage 2 is still writing the
   history entry. Dropping such a commit, or flagging it as
   ``ERROR.commit``, leaks the old register.

The release limit is met with no cycle to spare
   The slowest release is that early commit. ``commit_valid`` in cycle ``c``
   waits for the history entry until cycle ``c + 2``, marks the old register
   overwritten at the end of ``c + 2``, releases it at the end of ``c + 3``,
   and rename stage 1 can take it in cycle ``c + 4``. A model with a limit of
   3 cycles fails on this case. Any further register on the path from
   ``commit_valid`` to the free bit breaks the requirement.

Findings 1, 4 and 8 of the design review are reproduced
   Without the stage 2 bypass, the second of two back-to-back instructions
   reads the old mapping (finding 1). Without the chaining bypass, a read
   that follows a write still in a buffer returns stale data (finding 4).
   Without counting instructions in rename, ``disp_ready`` lets a third
   instruction in while two are uncommitted in a history of two (finding 8).

Reads of an operand must stay in order
   If a lane served the last group of an operand before an earlier one, its
   last-read report would let the register be released and rewritten while
   the earlier read is still outstanding.

A buffered write needs no drain bound
   A buffered write can still wait for its bank while its register is
   released, reallocated and written again, and no bound on that wait holds
   for all traffic. The message model takes as an assumption that a
   buffered write is gone from the buffers before the next write of its
   group merges. The lane makes it true by construction: that merge drops
   the older entry (decision 9). The testbench requires ``ERROR.lane``
   clear at the end of every run.

Decisions
---------

These rules are what the models check, and the RTL must follow them. The
top's RTL does: the sequencer holds the queue head under the pickup rule,
the commit unit keeps at most two pending commits, and the register state
sets the free bit at the edge that ends the cycle whose registered state
meets the release condition. Cycle
``t`` is a ``clk`` cycle, and "at the end of ``t``" means at the rising edge
that ends it.

1. Rename stage 1 reads each source and the old destination from the table
   and replaces it with stage 2's new register when stage 2 holds an
   instruction with a destination and the same architectural register. A
   store in stage 2 has no destination and is not bypassed. Stage 1
   allocates the lowest free register from the free vector as it stands at
   the start of the cycle, and clears its free bit at the end of the cycle.
2. Rename stage 2 writes the table and the history entry, pushes the
   sequencer queue, sets the 16 in-flight bits and increments the reader
   counters, all at the end of its cycle. An operation therefore reaches
   the queue in the same cycle as its in-flight bits.
3. ``commit_valid`` is registered. In the next cycle the commit unit pops
   the history head if there is one. A commit that finds the history queue
   empty is counted as pending (at most two, one for each rename stage) and
   pops the head in the first cycle that has one, one pop a cycle.
   ``ERROR.commit`` is set only when no accepted instruction is uncommitted,
   counting those in rename.
4. A register whose state at the start of cycle ``t`` shows overwritten, a
   reader count of zero and no in-flight bit is released at the end of
   ``t``. Its free bit is set and its overwritten bit cleared at that edge,
   with no register stage between the condition and the free bit. Stage 1
   in cycle ``t`` still sees it as taken. Reports that arrive in cycle ``t``
   and stage 2's increments of cycle ``t`` update the counters and bits
   together at the end of ``t``, so several decrements and an increment of
   one register in one cycle add up.
5. Pickup rule. The queue head does not go to its stream while any register
   that it reads (sources, old destination, ``v0``, store data) is the
   destination of an operation on another stream that will still have
   groups to send after this cycle. Once picked up, an operation therefore
   waits only for writebacks of groups already sent, and every wait ends.
   A producer on the same stream has always finished sending when its
   consumer picks up. This rule costs the overlap of chained operations on
   different streams.
6. ``disp_ready`` for cycle ``t + 1`` is computed in cycle ``t`` from the
   state at the start of ``t`` and the acceptance at the end of ``t``.
   It is high when the free registers, less the destinations in stage 1 and
   in the acceptance, are at least one, when the queue entries plus the
   instructions in both rename stages and in the acceptance leave a slot,
   and when the history entries plus the same instructions leave an entry.
   Releases, pickups and commits of cycle ``t`` are not counted back. With
   an empty block this accepts exactly 8 instructions back to back while no
   operation is picked up.
7. In a lane each read port grants its reads in command order, reads
   served by the chaining bypass included, so an operand's last-read report
   follows every read of it.
8. The in-flight bit clears when the lanes accept the writeback, before the
   bank write, so the chaining bypass is required and not an optimization.
9. A buffered write must never reach its bank after a later write of the
   same register and group. A later writeback of a group can exist only
   after the register's release, which follows the acceptance of every
   writeback of the value before and its last read, so the older entry's
   data is dead by then. The merge of the later writeback drops any other
   entry that holds the group after its own writeback, at the edge at which
   it writes its own entry. Two merges of one group in the same cycle
   cannot be ordered, and the lane reports them on ``sts_error``, which
   sets ``ERROR.lane``.

With these rules a register becomes allocatable two cycles after its last
reader or writer report reaches the register state, three cycles after a
``commit_valid`` that finds its history entry, and four after one that does
not.

Variants
--------

Each design rule above has a flag in its model. ``make model`` sets each
flag false in turn, and the checker must reject the variant with the
message below, so every check is seen to fail on a bad input. The variants
run on one thread, which makes their counterexamples repeatable. The logs
with the full traces are in ``build/model``.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Flag
     - Removes
     - Rejected with
   * - ``BUFFER_BYPASS``
     - Chaining bypass (decision 8)
     - Read of a group that no owner of the register has written
   * - ``ORDERED_READS``
     - In-order reads (decision 7)
     - Release while a reader remains
   * - ``DRAIN_BOUND``
     - Drop of the older entry (decision 9)
     - Writeback for a group that a buffer still holds
   * - ``RENAME_BYPASS``
     - Stage 2 bypass (decision 1)
     - Source renamed to a register other than its latest producer's
   * - ``PICKUP_CHECK``
     - Pickup rule (decision 5)
     - Deadlock
   * - ``READY_COUNTS_RENAME``
     - Rename counted in ready (decision 6)
     - More uncommitted instructions than history entries
   * - ``COMMIT_WAITS``
     - Pending commits (decision 3)
     - Register not allocatable within the release limit
   * - ``RELEASE_SAME_CYCLE``
     - Release in one cycle (decision 4)
     - Register not allocatable within the release limit

Cases for the testbench
-----------------------

Each counterexample becomes a case that the testbench must run. The cycle
numbers are those of the model's trace, counted from the first cycle after
reset.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Variant
     - Counterexample
     - Bench case
   * - ``RENAME_BYPASS``
     - ``v0 = op(v0)`` on pipe A accepted in cycles 0 and 1. In cycle 2 the
       second reads ``v0`` in stage 1 from the table, which still names the
       register that the first overwrites.
     - Back-to-back dependent and back-to-back overwriting instructions,
       checked by operand data, the map and the free count when idle
       (``rename``).
   * - ``PICKUP_CHECK``
     - A pipe A ``v0 = op(v0)`` accepted in cycle 0 and a pipe B
       ``v0 = op(v0)`` in cycle 1. No credit in the cycle the first could
       send its first group, so the second picks up at the same counter
       value. Neither stream sends again.
     - New case. A pipe A producer and a pipe B consumer accepted back to
       back, with pipe A's ``fu_credit`` withheld for the first cycles.
       Also a pipe B producer with a pipe A consumer, and a pipe A producer
       followed at once by a store of its result. Every operation must
       finish, and a consumer's first group may leave only after the
       producer's sixteenth. The ``bypass`` run, with pipe B reading pipe
       A's result, must also finish.
   * - ``READY_COUNTS_RENAME``
     - A load in cycle 0, a store in cycle 4 and a pipe A operation in
       cycle 7, with no commit. The third is one more uncommitted
       instruction than the history holds.
     - Each limit reached with instructions in both rename stages, ready
       falling in the cycle after the acceptance that reaches it
       (``limits``).
   * - ``COMMIT_WAITS``
     - A load accepted in cycle 0 and committed in cycle 1. The registered
       commit finds no history entry in cycle 2.
     - New case in ``realloc``. ``commit_valid`` in the first cycle after
       an acceptance, alone and for two back-to-back acceptances on two
       consecutive cycles. ``ERROR.commit`` must stay clear, and each old
       register must be free for the instruction accepted at the end of
       cycle ``c + 3``, where ``c`` is the cycle of its ``commit_valid``.
   * - ``RELEASE_SAME_CYCLE``
     - The same trace. The old register becomes allocatable in cycle 6,
       five cycles after the commit.
     - The same case, with ``realloc_cycles`` at most 4 also for these
       commits.
   * - ``BUFFER_BYPASS``
     - A producer writes group 1 and the lane accepts it. Its consumer sends
       group 1, which reaches the lane before the buffer entry is written
       to the bank.
     - Chained reads of groups still held in a buffer (``bypass``).
   * - ``ORDERED_READS``
     - A reader that also overwrites the register it reads sends groups 0
       and 1. The lane serves group 1 first and reports the last read. The
       reader commits, and its old register is released while group 0's
       read is outstanding.
     - New case in ``bypass``. A reader's early groups lose arbitration to
       buffered writes while its last group is served by the bypass. The
       reader overwrites the register it reads, is committed in the cycle
       after its acceptance, and an instruction waits to take the register.
       Operand data must match.
   * - ``DRAIN_BOUND``
     - A write waits in its buffer entry while its register is released,
       allocated again and written again in the same group.
     - A register reused at the fastest rate (``v0 = op(v0)`` with early
       commits, latency 1) while ten requesters compete for its bank. The
       lane's ``sts_error`` must stay low, so ``ERROR.lane`` stays clear.

What the models leave out
-------------------------

* Sizes. The block has 32 architectural and 64 physical registers, 16
  groups, a queue of 8 and a history of 32. The pipeline model was also run
  with two architectural and four physical registers, and had not finished
  after 15 minutes and 4 million states, so it is cut to one architectural
  register. With one, a stage 2 bypass that ignored the register number
  would pass. The ``rename`` run covers that.
* Masks and R6. The message model reads a mask as one more source (its
  masked store), and the pipeline model has no masked operation. The
  sharing of R6 between pipe masks and the load/store stream, and the load
  unit's credits, are not modelled.
* Credits. One input per cycle says whether every credit is held. Credit
  counters and the lane-queue credit loop are not modelled.
* Lanes. There is one lane, so the lockstep comparison between lanes is not
  modelled. The message model's lane has one in-order command queue in
  place of a pointer per read port, and no bank arbitration, collectors or
  strobe merge. The pipeline model sees the lanes only as reports, at most
  one a cycle, any number of cycles after the group was sent.
* The drop of an older buffered entry, which the message model assumes
  (decision 9). The lane bench drives it in its late-write case.
* Resets, the CSRs and the AXI4-Lite slave.

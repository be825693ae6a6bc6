Mutants: new bench runs and the survivors
=========================================

Sign-off draws 30 mutants at each level and wants 85% of them caught. The
bench caught 70% (21 of 30) at the lane and 80% (24 of 30) at the top at
ad3f873. The survivors sat in the chain bypass compares, the bank arbiter's
priority, the status registers' reset, an R5 collector data bit, a CSR
counter's high bit and the test clock mux of pair 2.

Two kinds of stimulus were missing. Results reached the writeback buffers
and were read again from them only rarely, and no run stalled a load long
enough to fill the buffers and hold collectors. The bench now has:

* ``load_miss``: a masked and a short load, each reading its old value, miss
  for 300 cycles beside independent arithmetic on both pipes and readers of
  the loads' results. Halfway through, the sequencer queue must be full,
  ``disp_ready`` low and the history and free counts as the model has them.
  A load-heavy mix at its start returns load data 4 to 20 cycles late.
* In ``bypass``: each stream's result read at once on every read port, a
  load result read on R0, ``v0`` written on pipe B and read at once as a
  mask or as store data, and a pipe A result whose second group returns 24
  to 39 cycles late while the next operations read the register eight
  higher on R1.

Sign-off allows twelve bench runs, so ``load_miss`` and ``conflict_free``
share one start (``+test=load_miss,conflict_free``). ``make bench`` still
runs each run alone.

Capture in mid-traffic
----------------------

Two survivors of the top showed only in test mode, where the bench judged
nothing. The new ``capture`` run enters capture six times in mid-traffic.
With ``scan_clk`` held low, ``test_mode`` and ``scan_en`` rise together and
every clock of the block stops. ``scan_en`` then falls for 16 cycles, which
gives the top and every lane pair two ``clk`` pulses, and rises again before
the next capture. The bench pauses with the block. It steps its models and
drivers only after an edge that reached the top, which it sees as a toggle
of ``axi_phase``, and holds every input in between, so the ordinary checks
judge the outcome. It also requires no top edge while ``scan_en`` is high and
exactly two, in consecutive cycles, after it falls. On the RTL the two edges
come 4 and 5 cycles after ``scan_en`` falls. Sign-off runs it behind
``both_resets`` (``+test=both_resets,capture``), whose start has the shift
burst that the capture needs.

The first version of the run failed twice, both times on the shift burst
that comes before it.

* On the RTL the top got one edge too many on entering test mode. The burst
  stopped ``scan_clk`` after 17 rising edges, not a whole number of rounds,
  so the gate of the top's phase clock held a high enable and the top's
  clock rested high. The burst now gives whole rounds of four periods.
* At ce5cb85 the lane's gate-level run failed from its second random start,
  the same way. In simulation the phase counter's clear acts only on its
  falling edge, and ``scan_en`` had been low from time zero, so the counter
  kept a power-up value of 1 through the burst. The burst now raises and
  lowers ``scan_en`` once before it shifts, which clears the counter as the
  level of the clear does in silicon (82b380d).

::

  fail synth/test=both_resets,capture: fails from seed2: %Error: vrf_regstate.sv:157:
    Assertion failed in vrf_tb.dut.u_regstate.gen_state[1].write_report_for_group_in_flight
  CHECK FAIL capture (cycle 1303): burst 0: 1 top clock edges in shift with scan_clk held low

Both survivors now fail the run. With pair 2's mode mux stuck, lanes 4 and 5
get no capture pulses and fall two cycles behind the others (``lanes alike``
and operand data fail). With the first flop of the ``scan_en`` synchronizer
inverted, the top gets one capture edge instead of two.

R2 against W2 entry 0
---------------------

A probe bound into lane 0 for this check only, and not committed, measured
how long after its W2 write each R0 to R2 read of a load result was done. In
``bypass``, ``masked`` and ``load_miss`` R2 came at least 3 cycles after the
write. R0 came no earlier than the write, and R2 reads two cycles after R0.
The gap closes when W2 backs up. Loads whose data comes back 1 to 16 cycles
after the grant, each followed at once by a pipe A operation that overwrites
the loaded register and so reads it on R2 as its old destination, keep every
W2 entry busy. In that mix lane 0 served 67 R2
reads from W2, over all eight entries, and R2 won its bank 6 times while its
group sat in entry 0. The specification allows the case, so it is now the
first phase of ``load_miss``. A copy of the RTL with the mutant's change,
built for this check only, failed that run with 176 checks, all of them R2
operands that came from the bank's stale row.

The new phase and the shorter capture run cost about 850 cycles. The twelve
runs of sign-off's list took 39.3 s of processor time together on the RTL at
3e8b981, built as ``make bench`` builds them. The run record Bench time
gives what was done about it. The two phases below add about 220 cycles to
``load_miss``, and the lane bench about 1,700 short cycles of its own.

W2 depth, R5 and the lane alone
-------------------------------

The four survivors of 3e8b981 needed stimulus that the bench did not give.

* W2 entry 7 reserved with every reservation leaves W2 seven usable
  entries. The interface now states the depth (Writeback inputs): a lane
  has at most eight groups of one pipe outstanding, from the bundle or load
  grant until the group is written to its bank. ``load_miss`` holds back
  the data of a full-length load for 40 cycles and requires exactly eight
  grants. With the mutant the run stops at seven (``W2 depth``).
* The top's lane 3 forward of R5 to bank 0. R5 is pipe B's old
  destination, so ``load_miss`` now overwrites loads at once on pipe B, as
  it already did on pipe A for R2, with load data 4 to 12 cycles late. A
  probe bound into the lanes for this measurement only counted one R5 read
  served from W2 on every bank. The mutant then hands R5 the bank's stale
  row (``operand data``, op 66 R5 group 8 in every lane of a copy with the
  change in all lanes).
* The lane's status field and its W1 conflict check cannot be seen from the
  top. All lanes report alike, so the lane feed's compare passes, and the
  top never lets a register be written again while a buffer holds it
  (specification, Ordering and chaining: every buffered write reaches its
  bank within ten cycles, and the shortest path from a release to a new
  write of the register is longer). The new lane bench
  ``vrf_lane_tb``, an extra bench of the lane's sign-off, drives the lane's
  own ports. The interface now gives the port rules it relies on (Lane
  partition ``vrf_lane``): status fields read zero while their valid bit is
  low, and a command may read a group from the edge after its writeback.
  Both mutants changed W0 entry 6 (the entry's register compare), which the
  net names of sign-off's mutated netlist show. The lane bench therefore
  tries every W0 entry.
* R0 against W0 entry 6 (the same compare, for R0). At the top a pipe A
  read of a pipe A result waits for the writeback and then for the lane
  feed, and the buffered write reaches its bank first. No run of the top
  bench reached it, and no proof that it cannot be reached was written.
  The lane bench reaches it: with pipe B reads keeping the bank busy, an R0
  read one or two cycles after the writeback is served from every W0 entry
  in turn. A copy of the RTL with the change failed the lane bench on
  entry 6 (``buffered read``), and copies with the other two lane changes
  failed it as well.

Results
-------

From ce5cb85 on, each level was run with ``signoff run --only
bench,coverage,mutants,gatesim -j 3``. At f75ca01 each level was run with
``signoff run --only bench,mutants -j 4``, with neither coverage nor
gate-level runs.

=====  ======================  =================  ===============
Level  Commit                  Mutants caught     Control logic
=====  ======================  =================  ===============
lane   ad3f873                 70.0% (21 of 30)   passed
top    ad3f873                 80.0% (24 of 30)   passed
lane   e8a3b7c                 86.7% (26 of 30)   95% (19 of 20)
top    e8a3b7c                 90.0% (27 of 30)   100% (20 of 20)
top    82b380d                 96.7% (29 of 30)   100% (20 of 20)
lane   82b380d                 86.7% (26 of 30)   95% (19 of 20)
lane   3e8b981                 90.0% (27 of 30)   95% (19 of 20)
top    3e8b981                 96.7% (29 of 30)   100% (20 of 20)
top    f75ca01                 100% (30 of 30)    100% (20 of 20)
lane   f75ca01                 100% (30 of 30)    100% (20 of 20)
=====  ======================  =================  ===============

At the lane, three of the 30 are caught only by the lane bench, so sign-off
notes 90.0% (27 of 30) by the design's own bench alone, which is the figure
that binds at a release. Control logic is 100% either way. One mutant of
the lane's draw was proved equivalent and one set aside (a RAM address bit
inverted at every access) and both were redrawn. Sign-off's report lines:

::

  top:  all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
  top:  control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
  lane: all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
  lane: note: all: 90.0% by the design's own bench alone, which is what binds at a release
  lane: control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The top's RTL changed between the first two top runs (resets that assert
with their pins), so its draw differs from mutant 16 on. Since e8a3b7c the
RTL is unchanged and both draws are the same.

=====  ========  ===============  ======================  =============
Level  Commit    Bench            Gate-level runs         Coverage
=====  ========  ===============  ======================  =============
top    ce5cb85   pass (12 runs)   pass (24 of 24)         100% of lines
lane   ce5cb85   pass (12 runs)   fail (22 of 24)         100% of lines
top    82b380d   pass (12 runs)   pass (24 of 24)         100% of lines
lane   82b380d   pass (12 runs)   pass (24 of 24)         100% of lines
lane   3e8b981   pass (12 runs)   pass (24 of 24)         100% of lines
top    3e8b981   pass (12 runs)   pass (24 of 24)         100% of lines
top    f75ca01   pass (12 runs)   pass (24 of 24)         not run
lane   f75ca01   pass (12 runs)   pass (24 of 24)         not run
top    b466a35   pass (12 runs)   pass (24 of 24)         not run
=====  ========  ===============  ======================  =============

The top's mutants at ce5cb85 gave the same 29 of 30 as at 82b380d. At
f75ca01 the gate-level runs were ``signoff run --only gatesim -j 4`` on the
netlists then in the build folder, after the mutant runs. They printed the
power window one clk period earlier than the RTL, because a netlist run that
starts ``clk`` at 1 gave the bench a falling edge at time 0. From b466a35
that edge is not counted, and the top's gate-level runs print 403.368 and
1007.832 ns as the RTL does.

The whole sign-off runs of the release (``make signoff`` on a clean checkout
brought forward to 3e8b981, record ``release-signoff``) gave the same
figures at both levels.

Survivors
---------

None at f75ca01. The earlier survivors and the runs that catch them:

========================================  =====================================================
Mutant                                    Run that catches it
========================================  =====================================================
lane: R2 against W2 entry 0               ``load_miss``, its first phase (3e8b981)
top: pair 2 test clock mux, clk1 stuck 0  ``capture`` (82b380d)
top: scan_en synchronizer first flop      ``capture`` (82b380d)
lane: W2 entry 7 on every reservation     ``load_miss``, W2 filled to eight (f75ca01)
top: lane 3 forward of R5 to bank 0       ``load_miss``, loads overwritten on pipe B (f75ca01)
lane: status read register not cleared    lane bench, status fields (f75ca01)
lane: W1 conflict against W0 entry 6      lane bench, W1 writeback meeting each W0 entry
                                          (f75ca01)
lane: R0 against W0 entry 6               lane bench, R0 reads of each W0 entry (f75ca01)
========================================  =====================================================

The last three count only outside a release. At the top, R0 against a W0
entry is still not reached by any run and not proved unreachable, and R1,
R3 and R4 are never served from a buffer, so their compares are checked only
against groups that they must not match.

A probe bound into the lane for measurement only, and not committed,
counted no read served from a writeback buffer in ``workload``, ``bypass``
and ``masked`` before these changes. All streams stop together whenever one
waits on a chained group, so buffer hits are rare by design, and even now
only R0, R2, R5 and R6 get them, R0 and R5 only reading load results.

``load_miss`` also shows that the second review's case 5 is not closed: the
fix keeps W2 entries free, but the three streams share one command, so both
arithmetic pipes stop for the whole miss (``miss_pipe_gap`` 300 cycles).

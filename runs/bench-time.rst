Bench time
==========

Sign-off repeats the twelve runs of ``design.json`` for every mutant and for
every gate-level start, and gives them 40 s together. At 3e8b981 they took
about 38 s of processor time when built as ``make bench`` builds them, and
about 13 s as sign-off builds them (``-O1`` and its own flags), so a slower
machine would have timed out.

Where the time went
-------------------

A profile of the ``bypass`` run (sign-off's build, ``perf record``) put
about 90% of the time in the RTL's own evaluation, mostly the clock-gated
registers of the lanes and the trigger checks that they need, and about 5%
in the bench's models and checks. So the time follows the number of
simulated cycles and the number of time steps in each cycle, and very little
else.

* The per-cycle process waited an eighth of a period after driving the
  inputs, to look at ``disp_ready`` and the AXI outputs once they had
  settled. That was a third time step in every cycle. Removing it alone
  took 10 to 13% off ``workload`` and ``bypass``.
* Every run ends with the same checks, and most of their cycles are AXI
  reads of about ten cycles each (five ``axi_clk`` cycles in the slave, by
  design). The map check alone reads 34 registers, about 370 cycles a run.
  These checks stay, but some waits around them were longer than needed.
* Fixed waits stood where the bench could wait for the event: 150 or 200
  cycles for a credit counter to spend its 63 credits, which takes about 65,
  80 cycles to fill a counter, 20 or 30 cycles for releases that settle in
  eight, and 16 idle cycles after the power-on reset.
* The rename run read the same map entry again within one group (twenty
  overwrites of one register read ``MAP[20]`` twenty times).
* The watchdogs ran far past the end of any run: 20,000 cycles, and a time
  limit of 40 us (about 34,000 cycles). They cost nothing in a passing run,
  but a mutant that hangs the bench ran to them.

Fixes
-----

At b78313f the per-cycle process runs once per falling edge and no more.
Two watchers take over its second look: ``disp_ready`` must not change
while ``clk`` is low (it would then follow the dispatch inputs), and nor may
the AXI outputs once the AXI domain has settled after a reset. Both are at
least as strict as before, since they see every change and not one sample.
The AXI outputs are now taken before the inputs are driven, which is the
same value for outputs that come from registers.

Fixed waits became waits for the count followed by 24 quiet cycles, in which
the next group, which always waits at the head of its queue, would have
left. Release waits are eight cycles, and the ``STATUS`` read adds at least
six more, against the interface's four. The flag reads at the end of a run
(``CONTROL``, ``ERROR``, ``LOCKSTEP_LANES``) now overlap the read-back
stream, and a rename group reads each destination's map entry once. A
failing check's text is no longer built for every operand compare.

At 4b14349 a run in which nothing moves for 600 cycles while work is
waiting ends as hung (the longest planned standstill is the 300-cycle load
miss), and the cycle limit is 12,000, which is 1.5 times the longest run.

Results
-------

Processor time (user and system) of each run, least of three repeats for
sign-off's build and of two for the ``make bench`` build, before and after
alternating, with ``/usr/bin/time``. Both builds take every source of the
commit and no probe. The machine was shared with layout jobs, so single
figures vary by up to 15%. "After" is f75ca01, which also carries the two
new ``load_miss`` phases of the mutant work (about 220 cycles).

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off build, 3e8b981 (s)
     - Sign-off build, f75ca01 (s)
     - ``make bench`` build, 3e8b981 (s)
     - ``make bench`` build, f75ca01 (s)
     - Cycles, 3e8b981
     - Cycles, f75ca01
   * - ``workload``
     - 0.60
     - 0.49
     - 1.48
     - 1.05
     - 1537
     - 1457
   * - ``load_miss,conflict_free``
     - 2.22
     - 1.73
     - 4.97
     - 4.13
     - 5417
     - 5487
   * - ``rename``
     - 1.07
     - 0.90
     - 3.14
     - 2.41
     - 3491
     - 3047
   * - ``masked``
     - 0.97
     - 0.86
     - 2.57
     - 1.87
     - 2533
     - 2585
   * - ``bypass``
     - 3.08
     - 2.29
     - 7.60
     - 6.19
     - 8053
     - 7721
   * - ``limits``
     - 0.87
     - 0.80
     - 3.46
     - 2.47
     - 3293
     - 3089
   * - ``lockstep``
     - 0.56
     - 0.63
     - 2.23
     - 1.80
     - 2235
     - 2013
   * - ``store_stall``
     - 0.84
     - 0.56
     - 2.68
     - 1.80
     - 2541
     - 2131
   * - ``core_reset``
     - 0.60
     - 0.40
     - 1.78
     - 1.43
     - 1691
     - 1639
   * - ``axi_reset``
     - 0.43
     - 0.36
     - 1.77
     - 1.42
     - 1669
     - 1585
   * - ``both_resets,capture``
     - 0.67
     - 0.55
     - 2.78
     - 2.27
     - 2336
     - 2300
   * - ``realloc``
     - 0.98
     - 0.75
     - 3.86
     - 3.01
     - 3573
     - 3327
   * - Total
     - 12.89
     - 10.32
     - 38.32
     - 29.85
     - 38369
     - 36381

Sign-off's own bench check gave ``rtl_simulation_s`` 12.90 at 3e8b981 and
11.17 at b78313f (``signoff run signoff/vrf.toml --only bench -j 4``, four
runs at a time).

What is still open
------------------

The goal was a quarter of the 40 s budget. The ``make bench`` build gained
8.5 s (22%) and sign-off's build 2.6 s (20%), so it is not met. What is left
is the RTL itself in busy cycles, which no change to the bench removes
without less stimulus, and the end-of-run checks, whose AXI reads cannot go
faster than the slave answers. Joining more runs in sign-off's list, with
the end-of-run checks kept between them, would save one start and one
register set-up (about 200 cycles) per join and was not tried.

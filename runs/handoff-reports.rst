Hand-off reports
================

At release 1.1
--------------

The release run (``make signoff`` on a clean checkout of 9947c95, record
``release-1.1``) built every hand-off view and report of both levels from
the layouts L9 and T16, in ``build/handoff/``. Each report is headed with the
md5 of the netlist and SPEF it timed and the commit. The lane's SPEF is now
the open extractor's, like the top's, and so are the lane's Liberty views.

=====  ================  ================================
Level  File              md5
=====  ================  ================================
lane   ``final.def``     b648f988fe458104cebe58f50962a5df
lane   ``final.v``       1a0bf612b37f7bdac00f988650569075
lane   ``final.spef``    e922208beb40a49e830378c882d600ae
top    ``final.def``     f4cbba6e2f87a75c149699f7dea7b2e4
top    ``final.v``       c9b42b55be4492a913acd25fdefb1a70
top    ``final.spef``    729dec7ada16dc54340c60b2f191ba2d
=====  ================  ================================

The worst slack of the timing reports equals sign-off's in every mode: the
lane +24.5 ps of setup and +8.0 ps of hold, the top +16.0, +214.9 and
+12.5 ps of setup in func, shift and capture and +13.3 ps of hold in each.
The port groups of the top's hold reports give the writeback inputs +23.4 ps
in func and +20.9 ps in capture (``wb_tag[54]`` into ``u_lane2/wb_tag[12]``).
The flat report is that of ``make flat-timing`` on T16 with the L9 lanes.

At release 1.0 (L7 and T7)
--------------------------

The hand-off now carries, beside the views, a timing report per level, mode
and check, the flat timing of the block, an IR report per level in func and
shift, and the scan map. We made them at commit cc8c34d on a copy of the
release run's build folder, that is on the lane of run L7 and the top of run
T7 (record ``release-signoff``), with these commands::

    make -j4 THREADS=1 BUILD=COPY -o COPY/vrf_lane/final.odb -o COPY/vrf/final.odb \
      -o COPY/vrf_lane/vrf_lane.lef -o COPY/vrf_lane/vrf_lane_SS.lib \
      -o COPY/vrf_lane/vrf_lane_FF.lib -o COPY/vrf_lane/vrf_lane_TT.lib \
      handoff-timing COPY/handoff/vrf/vrf_scan_map.csv
    make BUILD=COPY handoff-ir

The flat run behind the flat report ran once, before these commits, with the
same ``scripts/flat_timing.tcl``, and make reuses it while its inputs stay the
same. The ``-o`` options keep make from building the layout again. The copy's
stage stamps name ``build/``, and the final stages of both levels have changed
since the release (parasitics from the open extractor, bf3b93b), so make would
otherwise have routed both levels again. The layout files are these:

=====  ================  ================================
Level  File              md5
=====  ================  ================================
lane   ``final.def``     b648f988fe458104cebe58f50962a5df
lane   ``final.v``       1a0bf612b37f7bdac00f988650569075
lane   ``final.spef``    c211c56d8405ec44a3e15c209b05b85e
top    ``final.def``     5c6f3557ec961374ec88f0562cea52b3
top    ``final.v``       1d4eda9cbe30cba245bf26f62db5de6f
top    ``final.spef``    8e97326fec6273547a93adf13f321bb1
=====  ================  ================================

The functional IR reports take their figures from the release run's own
sign-off folders. Each of them was checked against this layout by the SHA-256
of every build file that the sign-off run lists among its inputs, so we ran no
``signoff run --only power,ir`` of our own. The configurations read
``build/``, which on this machine holds another layout. The shift reports take
the figures of the release run's ``make shift-ir``.

Two faults in the first timing session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version timed SS and FF as two scenes of one session. The top's
shift report then read -38.5 ps of hold at FF from ``scan_in[3]`` into
``u_lane4/scan_in[3]``, because the phase clock ``scan_phase2`` took a source
latency of 220.3 ps, a slow-corner figure. Sign-off reads +13.3 ps in shift
at FF. We now time each corner in a session of its own, as sign-off does, and
the report reads +13.3 ps on the same path as sign-off
(``u_regstate.overwritten_q[27]`` into ``overwritten_q[25]``).

In shift the lane's ``scan_out`` and the top's ``s_axi_*`` still had no
timed path. With ``scan_en`` held high by case analysis, the timer keeps only
the clock gate's CLK to GCLK arc under the condition ``ENA + !ENA*SE``, and
in the kit's views that arc has only a falling edge. Every flop behind a
clock gate therefore had no rising clock in shift. The report now reads the
kit's sequential views with that condition removed, and a clock or port group
with no timed path fails it. The flat run is not affected. Its worst shift
hold ends at a flop of a lane's writeback buffer, which sits behind a clock
gate.

==========================================  ==============  ==============  ===============  =========
Figure (ps)                                 Two corners     One corner      Gate arcs fixed  Sign-off
==========================================  ==============  ==============  ===============  =========
Top, shift, hold at FF                      -38.5           +13.3           +13.3            +13.3
Top, shift, ``s_axi_rdata[4]`` setup at SS  not timed       not timed       +536.5           +529.9
Lane, shift, ``scan_out[7]`` setup at SS    not run         not timed       +17,733.5        +17,739
Lane, shift, hold at FF                     not run         +13.9           +8.9             +8.0
Lane, func, hold at FF                      +7.2            +8.9            +8.9             +8.0
==========================================  ==============  ==============  ===============  =========

Reports against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The reports read the handed-off SPEF, which for L7 and T7 is the router's
own extraction, and sign-off extracts afresh. The top's setup reads up to
6.8 ps less than sign-off and its hold on the writeback inputs up to 8.5 ps
more (func +17.4 ps against +8.9 ps, capture +14.6 ps against +6.4 ps), which
is the gap that bf3b93b closed in the flow. A rebuild writes the open
extractor's SPEF, and the reports will follow it.

=====  =======  ==================  ==================  ==================  ==================
Level  Mode     Setup SS, report    Setup SS, sign-off  Hold FF, report     Hold FF, sign-off
=====  =======  ==================  ==================  ==================  ==================
lane   func     +22.6               +24.5               +8.9                +8.0
lane   shift    +17,637.4           +17,637             +8.9                +8.0
lane   capture  +22.6               +24.5               +8.9                +8.0
top    func     +27.7               +34.2               +13.3               +8.9
top    shift    +218.2              +214.9              +13.3               +13.3
top    capture  +24.4               +31.2               +13.3               +6.4
=====  =======  ==================  ==================  ==================  ==================

Excerpts
~~~~~~~~

``vrf/vrf_func_setup_SS.rpt``::

    # vrf timing, mode func, setup at SS
    # made by flow/handoff/timing.tcl on the final netlist and its parasitics
    # commit cc8c34d
    worst 27.7, total 0.0
    clock clk                        27.7  wb_tag[166] -> u_lane7/wb_tag[19]
    input disp_* (22)                84.2  disp_valid -> u_rename.r1_vd[1]$_DFFE_PP_/D
    output opnd_* (3856)            240.1  u_lane2/opnd_ls_tag[2] -> opnd_ls_tag[16]
    input s_axi_* (71)              216.5  s_axi_rready -> u_csr.state_q[2]$_DFFE_PP_/D

``vrf_lane/vrf_lane_func_hold_FF.rpt``::

    worst 8.9, total 0.0
    input wb_* (240)                 14.9  wb_tag[12] -> g_wbuf[1].u_wbuf.merge_slot_q[1]$_DFF_P_/D
    output opnd_* (482)              59.3  g_opc[4].u_opc.opnd_data[22]$_DFF_P_/QN -> opnd_data[278]

``vrf/vrf_flat_timing.rpt``::

    FLAT-TIMING PASS
    capture_slow            0.4          0.0       35.1          0.0
    capture_fast           270.9          0.0        8.8          0.0
    func_slow         59207        410.0        536.4      536.4       58.5
    capture_fast      59207        267.5        392.4      392.4       80.7

``vrf/vrf_ir_func.rpt``::

    # made by sign-off run .../signoff/vrf (signoff run signoff/vrf.toml), its power and ir checks
    total      pass  316.6 mW on the run test=workload, mode func, corner SS
    note: each vrf_lane counts with the 38.51 mW of its own run
    drop/VDD   pass  1.5757 % (at most 2), 9.93 mV at u_lane6 (627.696, 123.728)
    drop/VSS   pass  1.5573 % (at most 2), 9.81 mV at u_lane7 (725.184, 125.28)

``vrf_lane/vrf_lane_ir_func.rpt``::

    drop/VDD   pass  0.25825 % (at most 0.4), 1.63 mV at g_bank[1].u_bank.u_ram (9.44, 54)
    drop/VSS   pass  0.26524 % (at most 0.4), 1.67 mV at g_bank[1].u_bank.u_ram (9.44, 53.616)

``vrf/vrf_ir_shift.rpt``::

    slot  rail      top     lane      sum  percent
    0     VDD     4.263    0.732    4.995   0.793%
    3     VDD     4.598    0.732    5.330   0.846%
    3     VSS     4.147    0.752    4.899   0.778%

Every generator refused its bad input from ``tests/cases`` first: a lane
mode with no clock, a flat summary without its ``capture_fast`` scene, the
lane's sign-off result with another hash for its DEF, and a shift log without
slot 3 on VSS.

Run times
~~~~~~~~~

=============================================================  ==============
Step                                                           Wall time
=============================================================  ==============
Flat timing at one thread                                      8 min 50 s
Twelve timing reports and the bad clock, four jobs at a time   3 min 6 s
One lane session, one top session                              40 s, 45-60 s
Scan map                                                       16 s
IR reports with both bad inputs                                4.4 s
=============================================================  ==============

Not done or not checked
~~~~~~~~~~~~~~~~~~~~~~~

* ``make signoff`` did not run as a whole with the new ``handoff-ir`` step.
  That step alone passed through ``scripts/signoff.sh`` (``STEPS=handoff-ir``,
  4 s). ``make handoff`` did not run as a whole on the copy, whose views were
  already there from the release run.
* The functional drop is sign-off's, at the power of its workload, and against
  sign-off's per-level limit. The reports neither scale it to 1.25 times peak
  nor judge it. No drop is reported for capture.
* A shift report takes the shift-ir check's logs when they are newer than the
  layout files and the lane simulation's stamp matches the lane netlist. The
  logs hold no md5 of the DEF or SPEF that they read.
* The flow's own timing in shift reads the kit's views unchanged. Whether its
  repair in shift saw the gated flops was not examined.

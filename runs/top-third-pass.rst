Top: third pass, extraction and the writeback margins
=====================================================

In the release run (T7 on the L7 lanes) sign-off read hold at FF on the
writeback inputs into the lanes 6 to 10 ps below the flow, and flat setup
was +0.4 ps on the writeback tags into the lanes' status registers. This
pass looked for the cause of each and rebuilt the top six times (T8 to
T13). Every figure below is at FF for hold and at SS for setup, in ps.

The extraction
--------------

We timed the worst path of sign-off's report, wb_tag[54] into lane 2 in
capture mode, on the T7 layout in one session per parasitics file:

========================================  ===========  ================
Parasitics                                Hold slack   u_lane2/clk
========================================  ===========  ================
Sign-off's own SPEF                       +6.8         271.9
The flow's SPEF (the router's extractor)  +15.1        253.2
The open extractor, run by the flow       +6.8         271.9
========================================  ===========  ================

Sign-off's report gives +6.4 ps on this path. The lanes' 10% derate does
not enter it (it acts on cell delays, not on the lane's hold time), and
loading both corners in one session moved it by 0.02 ps. The gap is the
extraction. The router's own extractor reads the long, wide trunk wires
faster, by up to 7 ps a stage (clk_centre 38.2 against 44.7 ps at FF), so
the lanes' clock looked 19 ps earlier and the reference register 11 ps
earlier. The lane's own SPEF differs less: its wb_tag[12] hold read 15.5 ps
against 12.4 ps with the open extractor, and its registers' mean clock
arrival 0.7 ps.

``flow/common/extract.tcl`` now writes the routed SPEF with the open
extractor, from the level's DEF and with the kit's via resistances, as
sign-off does. On T7 it reproduces sign-off's slack to 0.01 ps, and it
takes 27 s for the top. The top's repair stage (``09_eco``) and its final
stage use it, so the repair now judges the paths that sign-off judges, and
flat timing and the hand-off SPEF carry sign-off's wires. Flat timing of
T7 on these parasitics, against the router's:

=====================  ===============  ================
Flat timing on T7      Router's SPEF    Open extractor
=====================  ===============  ================
Insertion, capture SS  567.2            587.4
Skew, worst            80.7             90.9
Setup, capture SS      +0.4             +2.7
Hold, FF               +8.8             +8.0
=====================  ===============  ================

The lane keeps the router's extractor for its own SPEF, and with it its
timing views. T8 to T12 used the open extractor there too: the lane's views
then put 3.5 ps more hold time on its writeback pins, the lanes' clock
pins came 10 to 14 ps later at FF, and the top's balance moved with them.
Those runs are below. The next lane layout should take the open extractor
with a top rebuilt around it.

Rebuilding on sign-off's wires
------------------------------

T8 rebuilt the top on the lanes' new views with no other change. Placed
and globally routed, the writeback hold looked met (+7.9 ps), but routed
and extracted it came out at -8.6 ps, and the repair stage added 12
buffers and mended nothing::

    capture_fast  routed  hold_wns  -8.6  hold_tns  -471.6
    final |  0 |  12 |  0 | +0.0% | -23.586 | -9563.430 | u_lane2/wb_tag[12]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The lanes' half trunk runs some 200 um on wide M6 and M7 wires, and the
placement estimates read it far faster than the extractor. Routed T12 put
the lanes' mean register arrival 51.1 ps after the top's at SS, where the
balance on estimates had left 5.7 ps.

T9 and T10 repaired the writeback inputs at global route with 20 and then
45 ps in hand (1,420 and 1,929 hold buffers). Both came out at -9.2 and
-8.6 ps routed on the same path. The repair never buffers a lane input
that a band port buffer drives: at global route wb_tag[54] into lane 2
stayed at +17 ps on the estimates whatever margin was asked for, and
releasing the port buffers' dont_touch on the routed T10 let the repair
resize 1,018 cells but not touch that path.

T11 and T12 add the missing buffers in the repair stage itself, one for
every 10 ps that a lane input lacks, placed in the band above the pin. The
router's own insertion command took half a second a buffer, and far longer
inside the incremental global route, so the stage makes them in the
database. With the 15 ps in hand of the scan inputs, T11 put three buffers
on wb_tag[12] of lanes 2 and 3, each 29 ps at SS, and broke setup (-10.9
ps): that pin meets a lane setup time of 313 ps as well as a hold time of
41 ps. T12 held each pin to its setup slack and routed clean at +9.1 ps
setup and +7.8 ps hold, but flat timing failed it::

    FLAT-TIMING FAIL insertion capture_slow 602.3 ps over 595.0
    FLAT-TIMING FAIL skew capture_fast 108.5 ps over 100.0
    FLAT-TIMING FAIL setup capture_slow -34.5 ps

The buffers sit on writeback bits whose long paths into the lanes' status
registers are the flat-critical ones, and the lanes' later clock pins
raised insertion and skew.

T13 went back to T7's layout stages and the L7 views, and keeps what held:
the open extractor for the repair and the final SPEF, and the padding of
lane inputs only where they miss without the 15 ps in hand. The results
are in the runs table and in the release record.

Flat setup on the status registers
----------------------------------

The flat-critical path is the same bit in every lane, wb_tag bit 19 of the
lane into ``u_status.sts_wb_eg[9]``, +2.7 ps in lane 7 and +11.5 ps in
lane 2 on T7 with the open extractor::

    530.0 1092.5  input external delay (block mean arrival 562.5)
     26.6 1122.3  input1867/Y     band port buffer
     28.0 1150.3  u_lane7/input321/Y   lane input buffer
    ...           14 lane stages, 3 of them hold buffers (82 ps)
          1612.2  u_lane7/u_status.sts_wb_eg[9]$_SDFF_PP0_/D
    500.6         capture clock, 62 ps before the block's mean
      2.7         slack

The top's share is the band buffer, 27 ps. The rest is inside the lane,
which takes 460 ps from its pin, 82 ps of it in three hold buffers that the
lane's repair put on a segment shared with short paths from wb_tag bits 15
and 16. Those short paths keep 39 and 49 ps of hold at FF, more than they need,
but only a new lane layout can take the buffers off.
The status registers are also early in the lane's tree, 62 ps before the
block's mean, which every lane shares, so no trunk balance toward the east
pair moves this path without moving every lane. We left it, with +2.7 ps
in hand.

The balance behind both margins
-------------------------------

Both thin margins come back to one figure. The clock tree stage balances
the top's registers against the lanes' mean on placement estimates, and
leaves the top ahead by less than one pad (4.2 ps at SS in T13). Routed
and extracted as sign-off does, T13 puts the lanes' mean register arrival
40.6 ps after the top's at SS and 40.1 ps at FF, against the 15 to 20 ps
that the specification's skew and lane-budget tables allow. The top's own
sign-off counts every port budget from a top register, so it reads the
writeback inputs as arriving 40 ps early at the lanes: their hold is thin
there (+7.0 ps) and their setup generous (+32.9 ps). Flat timing counts
from the block's mean, which the lanes' registers dominate, so it reads the
same paths the other way (hold +35 ps at SS, setup +2.7 ps). Balancing on
the routed trunk, with pads added to the top's feed after routing, would
bring the two views together. It was not tried: it changes the clock tree
of a routed top, and is left for the next pass.

What went unchecked
-------------------

Sign-off ran on none of T8 to T12. Their figures come from the flow's
reports with the open extractor and from ``make flat-timing``.

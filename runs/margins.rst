Margins at release 1.0
======================

The worst slack of each level in each mode, setup at SS and hold at FF,
from the sign-off runs of the release run (``make signoff`` on a clean
checkout of 8fa9a85, layouts L7 and T13), and the block's flat figures from
``make flat-timing`` on T13 with the L7 lanes, both levels on the SPEF of
the open extractor that sign-off runs. Slack is in ps, against 0, with the
specification's 35 ps of setup and 8 ps of hold uncertainty inside it.

==================  ========  ==========  ===========================================
Level and mode      Setup SS  Hold FF     Worst path
==================  ========  ==========  ===========================================
Lane, func          +24.5     +8.0        setup wb_tag[19] to u_status.sts_wb_eg[9];
                                          hold inside a W1 writeback buffer
Lane, capture       +24.5     +8.0        as in func
Lane, shift         +17,637   +8.0        setup on the 20 ns phase clock
Top, func           +34.2     +8.9        setup wb_tag[166] to u_lane7/wb_tag[19];
                                          hold wb_tag[54] to u_lane2/wb_tag[12]
Top, capture        +31.2     +6.4        the same two paths
Top, shift          +214.9    +13.3       hold inside the register state's chain
Flat, func          +5.3      +8.0        setup wb_tag bit 19 into a lane's
                                          ``sts_wb_eg[9]``; hold inside a lane
Flat, capture       +2.7      +8.0        setup the same path in lane 7
==================  ========  ==========  ===========================================

======================================  ======  ========  ==========================
Clock figure                            Limit   Measured  Run, check
======================================  ======  ========  ==========================
Insertion from the corner, func SS      595     557.3     ``make flat-timing``, T13
Insertion from the corner, capture SS   595     587.4     ``make flat-timing``, T13
Skew over the block, func SS            100     66.0      ``make flat-timing``, T13
Skew over the block, capture FF         100     90.9      ``make flat-timing``, T13
Skew inside one lane                    50      25.5      L7 sign-off (estimate)
Port registers around their mean, top   58.8    2.3       T13 sign-off, func SS
Port registers around their mean, lane  58.8    16.5      L7 sign-off, func SS
Lanes' mean after the top's, SS         15-20   40.6      T13, routed, open extractor
======================================  ======  ========  ==========================

The lane's figures are the same in every mode because its worst paths do
not pass the mode logic. The top's thin hold and the block's thin flat
setup are the same writeback inputs seen from two references: the top's
sign-off counts the budget from a top register, flat timing from the
block's mean, and routed the lanes' registers sit 40.6 ps after the top's
(``top-third-pass``).

Margins at release 1.1
======================

The worst slack of each level in each mode, setup at SS and hold at FF,
from the sign-off runs of the release run (``make signoff`` on a clean
checkout of 9947c95, layouts L9 and T16), and the block's flat figures from
``make flat-timing`` on T16 with the L9 lanes, both levels on the SPEF of
the open extractor that sign-off runs. Slack is in ps, against 0, with the
specification's 35 ps of setup and 8 ps of hold uncertainty inside it. The
last column gives release 1.0 (L7 and T13).

==================  ========  ==========  =====================================  ==============
Level and mode      Setup SS  Hold FF     Worst path                             1.0
==================  ========  ==========  =====================================  ==============
Lane, func          +24.5     +8.0        setup wb_tag[19] to                    +24.5 / +8.0
                                          u_status.sts_wb_eg[9]; hold inside a
                                          W1 writeback buffer
Lane, capture       +24.5     +8.0        as in func                             +24.5 / +8.0
Lane, shift         +17,637   +8.0        setup on the 20 ns phase clock         +17,637 / +8.0
Top, func           +16.0     +13.3       setup wb_tag[166] to u_lane7/wb_tag    +34.2 / +8.9
                                          [19]; hold inside the register state
Top, capture        +12.5     +13.3       the same two paths                     +31.2 / +6.4
Top, shift          +214.9    +13.3       hold inside the register state's       +214.9 / +13.3
                                          chain
Flat, func          +13.7     +8.0        setup wb_tag bit 19 into lane 7's      +5.3 / +8.0
                                          ``sts_wb_eg[9]``; hold inside a lane
Flat, capture       +10.1     +8.0        the same path                          +2.7 / +8.0
==================  ========  ==========  =====================================  ==============

The writeback inputs into the lanes keep +23.4 ps of hold at FF in func and
+20.9 ps in capture (the top's hand-off hold reports of the release run,
timed one corner a session on the open extractor's SPEF as sign-off does;
sign-off's own report lists only the worst path of each mode), where
release 1.0 had +8.9 and +6.4 ps.

======================================  ======  ========  ===========================  ======
Clock figure                            Limit   Measured  Run, check                   1.0
======================================  ======  ========  ===========================  ======
Insertion from the corner, func SS      595     557.3     ``make flat-timing``, T16    557.3
Insertion from the corner, capture SS   595     587.4     ``make flat-timing``, T16    587.4
Skew over the block, func SS            100     41.0      ``make flat-timing``, T16    66.0
Skew over the block, capture FF         100     72.4      ``make flat-timing``, T16    90.9
Skew inside one lane                    50      25.5      L9 sign-off (estimate)       25.5
Port registers around their mean, top   58.8    2.3       T16 sign-off, func SS        2.3
Port registers around their mean, lane  58.8    16.5      L9 sign-off, func SS         16.5
Lanes' mean after the top's, SS         15-20   10.5      T16 final stage              40.6
Lanes' mean after the top's, FF         15-20   22.2      T16 final stage              40.1
======================================  ======  ========  ===========================  ======

The lane's figures are the same in every mode because its worst paths do
not pass the mode logic, and the same as in release 1.0 because its layout
is L7's. The top's sign-off counts the writeback budget from a top
register, and flat timing from the block's mean. With the top's registers
now 10.5 ps before the lanes' mean, the two agree to within a few ps on the
writeback bits into the lanes' status registers (``top-fourth-pass``).

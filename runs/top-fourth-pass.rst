Top: fourth pass, the balance on routed wires
=============================================

In release 1.0 (T13 on the L7 lanes) the lanes' registers sat 40.6 ps after
the top's at SS once routed and extracted, against the 15 to 20 ps that the
specification allows. The top's writeback hold at FF (+6.4 ps), the block's
flat setup (+2.7 ps) and flat insertion (587.4 ps of 595) all came from that
offset. The lane's timing views were also still made from the router's own
extraction. This pass moved the lane's views to the open extractor, looked
for the place where the tree stage's estimate and the extraction part, and
added a balance step to the top's repair stage. It built L8, T14, T15, T13b and T16.
Figures are at SS for setup and insertion and at FF for hold, in ps, from
the flow's reports on the open extractor's SPEF unless a sign-off run is
named.

The lane's views on the open extractor
--------------------------------------

The lane's final stage now writes ``final.spef`` with the open extractor,
and its Liberty at SS, TT and FF, flat timing and the hand-off take it. On
the L7 layout, which is unchanged, the lane's own figures moved little:

==============================  ==============  ==============
L7 layout, final stage          Router's SPEF   Open extractor
==============================  ==============  ==============
Setup, worst mode               +25.1           +28.6
Hold, worst mode                +8.8            +8.0
Registers' mean clock, SS / FF  185.6 / 122.2   185.4 / 122.8
==============================  ==============  ==============

We timed the routed T13 once with each set of views. The lanes' clock pins
did not move (319.3 and 319.2 ps midway at SS, 233.8 and 233.7 at FF), so
the 10 to 14 ps that T8 to T12 had shown came from those tops' own routing,
not from the views. The writeback pins moved as the lane's extraction says:

==========================  ==============  ==============
T13 routed, lane views      Router's SPEF   Open extractor
==========================  ==============  ==============
Writeback hold, func FF     +9.1            +6.2
Writeback hold, capture FF  +7.0            +4.1
Writeback setup, func SS    +36.0           +39.3
Writeback setup, capture    +32.9           +36.2
==========================  ==============  ==============

Where the estimate and the extraction part
------------------------------------------

The tree stage balances the top's registers against the lanes' mean on
placement estimates and left T13's top 4.2 ps early. We timed the same
database (``07_clock_tree``) in a new session on the same estimates, and the
routed T13 on the open extractor's SPEF:

===================================  ===========  ===========  ========
T13, func SS                         Tree stage   New session  Routed
===================================  ===========  ===========  ========
``clk_trunk1`` input                 42.1         48.6         41.9
``clk_trunk2`` input                 78.4         93.9         85.5
``clk_centre`` input                 114.9        139.5        135.3
Half repeater input, west            152.4        183.1        182.0
Pair 0 mode mux input                220.5        261.7        263.1
Lane 0 clock pin                     272.3        315.8        317.5
Lanes' mean register arrival         457.5        501.4        504.8
Top's mean register arrival          453.3        479.6        464.3
Gap                                  4.2          21.8         40.6
===================================  ===========  ===========  ========

Along the lanes' path a new session agrees with the extracted wires to
within 4 ps. The tree stage's own session timed every trunk wire at about
half the delay that a new session gives, and the error is larger on the
lanes' longer path than on the top's, so 17.6 ps of the gap is the stage's
session. The trunk nets carry a double-width routing rule, and a halved wire
resistance fits these figures. The router, however, writes every M6 and M7
segment of the trunk nets with TAPER in the routed DEF, at the default width,
so the wide wire is never drawn. We did not find out for certain which of
the two the stage's estimate took. The other 18.8 ps is routing. The top's
own tree came out 15.3 ps faster than its estimate, and the lanes' path 3.4 ps
slower.

The balance on the routed top
-----------------------------

The repair stage (``09_eco``) now times the routed top on the open
extractor's SPEF, measures the lanes' mean register arrival (the clock pins
plus the lane's own mean tree delay) against the top's, and puts
``BUFx4f_ASAP7_75t_SL`` buffers in front of the top's feed buffer, one at a
time, until the top lies less than one buffer before the lanes at SS. The
constraints are read again, because the port budgets count from the top's
registers, and the scan and writeback hold repair follows. On T13's layout
two buffers (16.3 and 14.0 ps) took the gap from 40.4 to 10.1 ps, and the
final stage reads 10.5 ps at SS and 22.2 ps at FF.

With the top's registers later, the block's mean clock arrival moved 2.9 ps
later, and flat setup on ``wb_tag`` bit 19 into lane 7's status registers
fell from +2.7 to -0.1 ps. The band buffer in front of that pin takes 26.6 ps
of the path. The repair stage now gives a writeback pin's port buffer the
SLVT cell of the same size where the pin has under 25 ps of setup at SS and
over 20 ps of hold at FF, without the 15 ps in hand. The cell keeps its
footprint, so no wire changes. T16 swapped 34 of them.

Runs
----

* **L8 and T14**: the lane closes its writeback hold against -20 ps of input
  delay instead of -50 ps, so that its repair puts fewer hold buffers on
  segments that long paths share. L8 had 2,595 hold buffers against 3,384
  and +46.7 ps of setup against +25.1. At the top, however, the writeback
  pins then lacked hold by up to 33 ps before the balance, because a port's
  budget counts from a top register and the lane's clock pin with 5% OCV on
  each side and no reconvergence credit, about 30 ps at FF on a 320 ps
  trunk. The repair stage padded 261 pins with 315 buffers and left hold at
  +1.1 ps and setup at +7.8 ps. Flat timing failed insertion (599.3 ps),
  because T14's trunk routed 13.7 ps slower than T13's, and flat setup was
  +5.6 ps. The lane keeps -50 ps.
* **T15**: the top rebuilt from synthesis on the lane's new views, with the
  balance step. Routed, the gap was 52.3 ps and three buffers left 8.5 ps.
  The trunk routed 6.3 ps slower than T13's, as those of T8 to T12 had, and
  flat timing failed insertion (599.9 ps) and setup (-0.6 ps). The top's
  placement and routing stages therefore keep the lane views that T13 was
  built on, now made from the router's extraction as ``placement/`` views.
  The repair and final stages, flat timing, the hand-off and sign-off take
  the open extractor's views.
* **T13b**, T13's layout with the balance step and the lane's new views: the gap fell to 10.7 ps, the top's hold to
  +13.3 ps and its setup to +4.4 ps, and flat setup to -0.1 ps.
* **T16**: the same with the SLVT port buffers. This is the layout of
  release 1.1.

======================================  ==========  ==========  ==========
Figure                                  T13 (1.0)   T14         T16 (1.1)
======================================  ==========  ==========  ==========
Lanes' mean after the top's, SS         40.6        10.3        10.5
Lanes' mean after the top's, FF         40.1        23.2        22.2
Top's writeback hold, FF, worst mode    +4.1 [1]_   +1.1        +20.9 [2]_
Top's setup, SS, worst mode             +36.2 [1]_  +7.8        +12.5 [2]_
Top's hold, FF, worst mode              +4.1 [1]_   +1.1        +13.3 [2]_
Flat setup, SS, worst mode              +2.7        +5.6        +10.1
Flat hold, FF                           +8.0        +8.5        +8.0
Flat insertion, worst mode              587.4       599.3       587.4
Flat skew, worst mode and corner        90.9        75.4        72.4
======================================  ==========  ==========  ==========

.. [1] T13 timed on the lane's new views. On the router's views, as
   release 1.0 signed it off, +6.4 ps of hold and +31.2 ps of setup.
.. [2] Sign-off's figures in the release run, and for the writeback hold
   the hand-off report of that run. The final stage had read +21.5, +14.6
   and +13.3 ps.

What stays open
---------------

The trunk is drawn at the default width, and every rebuild of the top
since T13 (T8 to T12, T14, T15) routed it 6 to 14 ps slower, which the
595 ps insertion limit cannot take. Release 1.1 therefore rests on T13's
placement and routing. Drawing the trunk at its intended width, and giving
the tree stage an estimate that matches the router, were not tried. At FF
the lanes sit 22.2 ps after the top, 2.2 ps over the 20 ps that the lane's
budgets assume. Sign-off ran on T16 only, in the release run (``release-1.1``).
T14, T15 and T13b were judged on the flow's reports and ``make
flat-timing``.

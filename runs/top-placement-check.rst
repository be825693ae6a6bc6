Top: sign-off's placement check
===============================

Sign-off's placement check has four items. On the top, three of them judge
and pass: ``placed`` (every instance placed), ``inside`` (no cell outside
the die) and ``taps`` (the farthest cell 12.42 um from a tap, against 30).
The fourth, ``legal``, runs OpenROAD's check_placement, which stops before
it gives a verdict::

    RESULT 1 vector::_M_range_check: __n (which is 775) >= this->size() (which is 161)

It stopped the same way on T3, on T7 in both clean-checkout runs, and on
T13, each time with the same line. ``make placement-check`` stands in for this item
alone: the router's check_placement on the final DEF of the lane and of the
top, clean on both, and seen to fail on a top with one cell moved half a
site (tests/cases).

The rows
--------

The top has rows only where it has standard cells. Read from the final
DEF (``ROW`` statements, 0.27 um apart, each the die's full width of
767.988 um):

=============================  ======  ===================
Part                           Rows    y of the rows, um
=============================  ======  ===================
South strip                    144     0.54 to 39.15
Lanes and the channels         none    39.42 to 209.25
North band                     15      209.52 to 213.30
=============================  ======  ===================

The lanes are hardened blocks with rows of their own, and the channels
between them carry only wires (11.952 um, below the 14 um that a row needs
for its taps). A row index counted from the core's bottom at the row
pitch, as the check seems to count, reaches 774 at the band's first row,
far past the 159 rows. In a scratch copy outside the repository the check
ran clean once a row stood at every level over the lanes and no placement
blockage was left. Rows added only so that the checker runs would be cells'
sites over the lanes that nothing may use, so the row stays open as a
'tool:' row in ``signoff/pending``.

Retried at release 1.2
----------------------

The item was tried again on signoff 1.6d with ``signoff run --only
placement`` on T16's final database (``signoff/vrf.toml``) and on the ECO's
(``signoff/vrf_eco1.toml``), each with a folder of its own. Both stopped
with the same line, 775 against 161, and the other three placement items,
placed, inside and taps, passed on both. The rows stay open as 'tool:'
rows.

Talkeetna-VRF
=============

Talkeetna-VRF is the vector rename and register-file block of one core of a
long-vector processor, in ASAP7 at 850 MHz. It renames one vector instruction
a cycle onto 64 physical registers of 8,192 bits and streams element groups
through eight hardened lanes over a strip that holds the top's logic. Both
levels are routed, the lane as run L9, whose layout is L7's, and the top as
run T16, which keeps T13's placement and routing. Release 1.2 is ECO 1, a
change of the top's test clocking made on T16's routed database. The lane is
signed off (SIGNOFF PASS on L7). The block is not, because the top is open
on one row alone, the sign-off command's placement check, which stops on the
top's rows. The design review gives the state of every check that covers a
finding, and the run record ``release-1.1`` gives the release run's
verdicts.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_models
   design_review
   integration

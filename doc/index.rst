Talkeetna-VRF
=============

Talkeetna-VRF is the vector rename and register-file block of one core of a
long-vector processor, in ASAP7 at 850 MHz. It renames one vector instruction
a cycle onto 64 physical registers of 8,192 bits and streams element groups
through eight hardened lanes over a strip that holds the top's logic. Both
levels are routed. In the release run the lane passed sign-off (L7), and the
block is not signed off, because the top's run (T7) ended open on the
sign-off command's placement check alone. The design review gives the state
of every check that covers a finding.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_models
   design_review
   integration

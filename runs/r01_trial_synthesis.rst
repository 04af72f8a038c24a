.. ==========================================================================
.. r01_trial_synthesis.rst -- first full-size synthesis and the lane count
.. ==========================================================================

=====================================
Run r01: first full-size synthesis
=====================================

The whole RTL at commit ``32bce7e`` was synthesized at the SS corner with
the project's synthesis script (``make synth``), with registers kept and
clock gates inferred. The netlist has 65,061 cells and 16,441 flops, and
17,507 um2 of area including the 14 macros.

The following table compares the units with the plan's estimates.

==========================  ========  ========
Unit                        Cells     Plan
==========================  ========  ========
Lane (each of 6)            8,030     6,500
Error and step unit         3,658     2,000
Reference ingress           2,232     1,500
Basis generator             2,105     3,000
Crossbar                    2,022     3,000
Tap sequencer               1,529     2,000
Clean egress                1,419       700
Delay line (registers)      1,204     1,200
Core frame bookkeeping      1,467        --
Receive buffer                414       300
Other                         831       100
Total                       65,061    52,800
==========================  ========  ========

Lane count
==========

Six lanes give 65,061 cells and seven would give about 73,100, so six is
the nearer to the planned 51,000 and ``LANES`` stays at 6. The excess
comes from storage that the specification requires and the plan did not
count: each lane keeps four operand sets of 256 bits and an update
pipeline that carries its operand (1,858 flops a lane), each reference
sample carries a 157-bit copy of the configuration, and the error unit
holds the serial step-factor divider. No function was added or removed
to reach a size.

Scan chains
===========

With 16,441 flops, the 48 chains of the first plan would hold 343 flops
each, over the limit of 300. The block now has 64 chains, which the
stitch fills with 256 or 257 flops.

Not checked here
================

Synthesis times paths with ideal clocks and wire estimates by fan-out,
which reported a worst slack of -799 ps on high-fan-out control nets.
Placement (run r02) is the first figure that counts. The macro views are
typical-only, so every area and timing figure that involves them is an
estimate.

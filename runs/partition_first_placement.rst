Partition, first placement
==========================

The first placement of ``sort_partition`` with the full RTL, the constraints
and the grade, at a queue depth of 8, decided how the core is sized.

Synthesis gave 28,519 cells (6,689 registers, 6,898 um2 with 2,809 um2 of
SRAMs). Timing-driven placement then added about 20,000 buffers and
inverters, most of them pairs behind full-adder carry outputs that the 60 ps
transition limit at SS needs, and the placed partition held 49,769 cells, 32%
more cell area than synthesis. A core sized from the synthesized area alone
would have overfilled, so the floorplan grows the cell area by the measured
share (``placement_growth``, 0.32) before dividing by the 52% target.

::

    worst slack max 32.3   (SS, late derate 1.113, 30 ps uncertainty)
    tns max 0.00
    utilization 52.0%, SLVT 11.1%
    global route: 0 edges over capacity

========================== =============
figure                     value
========================== =============
core                       208.224 x 83.700 um
cells after synthesis      28,519
cells after placement      49,769
worst setup slack          +32.3 ps
static drop (VDD, VSS)     0.38%, 0.43%
scan chains                8, 830 to 837 flops
========================== =============

Barring the full-adder cell removed about 2,500 cells at the same area and
slack, so it stays allowed. The worst path ran through the ray unit's carry
chain and met. Hold was not repaired at this stage.

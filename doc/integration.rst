Integration notes
=================

The voxel sorter is delivered as one hard block, ``voxel_sorter``, which
contains four copies of the hardened partition ``sort_partition``. Chip
integration receives the top's views and places the block as a macro. The
ports and registers are given in the interface description (*Voxel sorter
interface*). This note covers what the chip needs beyond them.

Hand-off views
--------------

``make views-top`` and ``make views-partition`` write the views under
``build/``. They are not committed and are rebuilt from the repository.

=============================================== ==============================================
file                                            content
=============================================== ==============================================
``build/voxel_sorter/final.gds``                top layout with the partitions' layout and the
                                                kit cells merged; SRAMs stay abstract
``build/voxel_sorter/views/voxel_sorter.lef``   abstract, signal pins on the die edge
``build/voxel_sorter/views/voxel_sorter.v``     netlist without taps and fill
``build/voxel_sorter/views/*_<corner>.spef``    parasitics at the slow, typical and fast corner
``build/sort_partition/final.gds``              partition layout
``build/sort_partition/views/``                 partition LEF, Liberty by corner, netlist, SPEF
``constraints/voxel_sorter_func.sdc``           functional constraints
``constraints/voxel_sorter_shift.sdc``          scan shift constraints
``constraints/grade.tcl``                       the grade's derates, limits and uncertainty
=============================================== ==============================================

The fakeram SRAM macros (``fakeram_256x64`` in each partition and
``fakeram_256x128`` in the top) have abstract views only. Their timing rests
on a typical-only model, so every figure that includes an SRAM path is an
estimate.

Outline and pins
----------------

The block is 447.984 um wide and 299.16 um high (1.5:1). The partitions
measure 209.952 by 85.86 um and sit in a 2x2 array with channels just under
12 um. Signals use M1 to M7. M8 and M9 carry the block's power mesh and are
the layers on which the chip's grid connects.

=============================== =================================================
edge                            ports
=============================== =================================================
west, beside the north strip    ``ahb_``, ``hclk``, ``hresetn``, ``frame_``,
                                ``scan_in[39]``, ``scan_out[39]``
north                           ``interval_``, ``scan_`` bits 32 to 38
east, at the horizontal channel ``scatter``
south, under the channel        ``rst_n``, ``scan_enable``, ``test_mode``,
                                ``scan_`` bits 0 to 31
southwest corner                ``clk`` (M6)
=============================== =================================================

Signal pins are on M4 and M5, and the clock pin on M6.

Clocks and resets
-----------------

``clk`` must run at 1.0 GHz or below and ``hclk`` at 400 MHz or below. They
are asynchronous to each other. The block's clock tree starts at the ``clk``
pin, so the chip's tree must deliver ``clk`` to that pin with a sharp edge
(the block's own limit for clock slew is 40 ps at the slow corner). Port
budgets count from the block's mean clock arrival, so the chip times the
ports with the block's Liberty or with the port budgets of the specification's
limits (AHB 1.1 ns, scatter 0.5 ns, interval 0.4 ns, frame sideband 0.4 ns,
in and out).

``rst_n`` is asynchronous and must stay low for at least 16 ns. ``hresetn``
must be asserted and released in step with ``hclk`` and stay low for at
least four ``hclk`` cycles. Either reset may be applied alone. The effect of
each reset on the ports is given in the specification's Resets section.

Test
----

In ``shift`` mode both clocks run at 100 MHz and ``scan_enable`` and
``test_mode`` are high. The block has 40 chains of at most 1,000 flops:
``scan_in`` and ``scan_out`` bits 8j to 8j + 7 belong to ``u_partitionj``,
bits 32 to 38 to the top's ``clk`` chains and bit 39 to its ``hclk`` chain.
The flops are ASAP7 scan flops with an inverting output, so a chain may
invert the shifted data. ``test_mode`` bypasses the reset synchronizer, whose
flops are not on a chain.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on the M9 mesh. The
static drop budget is 3% of the supply, shared as 1% inside each partition
and 2% at the top. The top's drop is analysed with current fed at the bump
sites that ``flow/voxel_sorter/pdn.tcl`` lays out on a 50 um pitch, so the
chip's bumps or grid must feed the mesh at least that densely. Analysis uses
3 mW for each 256x64 SRAM and 5 mW for each 256x128 SRAM.

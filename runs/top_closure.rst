Top closure runs
================

These runs took the top from the open sign-off of run 10 to a layout on
which every check of sign-off and every own check passes. They are runs 11
to 16 in the runs table. Figures marked "so" come from sign-off runs with
``--only`` on the layout of that run; the others are the flow's own reports.

Reset crossing
--------------

Run 10 failed ``crossings:reset/rst_n``. Synthesis had folded the test-mode
bypass ``reset = test_mode ? ~rst_n : register`` into the logic behind it,
so ``rst_n`` reached 2,506 clock gate enables and flops through OA222 cells,
and the crossings check could not see ``test_mode = 0`` cut it.

Run 8 had built the bypass from instantiated kit cells and passed crossings,
but detailed routing ended with 1,865 violations. Its reports were read
again before the next attempt:

- The reset net was not the cause. The bypass output drove an inverter and
  a buffer tree of its own, built by repair like any other net.
- Global placement had drawn the register file out of the strip. Its 2,331
  cells spread from y = 69 to 207 um, and 2,824 cells stood in the 7 um band
  between the west die edge and the partitions (7 in run 10), 617 of them
  from the register file.
- Every violation lay in that band (x < 10 um, y = 100 to 200 um): 790 EOL
  keep-out, 354 shorts, 326 end-of-line spacing and 197 cut spacing, on M5
  (628), M3 (556), M4 (142) and M7 (141).
- The crossing paths from the AHB slave to the register file ran through 40
  buffers over the long wires (``request_index[7]`` to ``read_data[4]``,
  -267.9 ps after repair at global route), and hold repair added 6,632
  buffers. Global routing then left an overflow of 2,445.

The bypass is now one kit AOI22 cell for each reset output, behind an
inverted register and an inverter on ``test_mode``. The floorplan takes the
rows out of the west band (628 row segments and their 1,291 tap cells), so
only wires use it.

Drop at the bump sites
----------------------

Sign-off now feeds the top's drop at the bump sites: a checkerboard of 40
VDD and 40 VSS bumps at a 50 um pitch, generated from the floorplan
settings into ``signoff/voxel_sorter_bumps.toml``. Fed at one point of one
M9 strap for each bump, with M8 at a 25 um pitch, sign-off read 4.36%
(VDD) and 4.22% (VSS), worst at the partitions' centres. Sign-off counts
0.40 ohm a square on M8 and M9, and only every eighth M9 strap of a net
carries bumps, so the current of the others crossed up to 25 um of M8. M8
now runs at the M9 pitch of 6.25 um, and each bump feeds every strap of its
net under its 16 um pad.

Clock and data slew
-------------------

With these changes the routed top had two data pins over 60 ps in sign-off
(61.3 and 60.1 ps), and the flat clock check on sign-off's parasitics read
41.9 ps at ``clkbuf_5_0_0_clk/A``. That net runs 121 um from a BUFx24 in the
horizontal channel over the north-west partition and along the strip. The
flow's extraction read it about 3.7 ps lower. A trunk rule at twice the
width was routed at the minimum width, because M6 and M7 allow only 0.032,
0.16 um and wider, and at 0.16 um the extra capacitance put 14 clock pins
near the limit, so it was dropped.

The routed ECO stage now works in rounds against limits 4 ps (data) and
5 ps (clock) inside the specification's: a driver takes its SLVT twin, an
SLVT buffer goes one size up, a clock buffer behind a BUFx24 moves to the
corner of a turning wire, and a straight wire or one load of several gets a
repeater halfway. On run 16 it made 18 changes, among them moving
``clkbuf_5_0_0_clk`` 33.6 um east to where the wire leaves the partition,
and a repeater in the channel ahead of ``clkbuf_4_0_0_clk``.

=================== ========== ========== ========== ========== ==========
figure              run 10     run 12     run 13     run 14     run 16
=================== ========== ========== ========== ========== ==========
crossings (so)      fail       pass       pass       pass       pass
router violations   0          0          0          0          0
setup at SS (so)    +23.6 ps   +13.8 ps   +13.2 ps   +35.0 ps   +39.2 ps
hold at FF (so)     +9.0 ps    +8.5 ps    +8.5 ps    +8.0 ps    +8.0 ps
data slew (so)      met        61.3 ps    met        met        met
drop VSS (so)       1.64% [1]_            4.22%      1.71%      1.71%
drop VDD (so)                             4.36%      1.39%      1.39%
flat clock slew     41.3 ps                          41.9 ps    35.4 ps
=================== ========== ========== ========== ========== ==========

.. [1] fed at the M9 pin shapes along the die edges, not at the bumps

Not checked in these runs: DRC, LVS and the gate-level bench, which the
whole sign-off run covers.

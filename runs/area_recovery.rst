Area and power recovery
=======================

Release 1.0 placed about 236,000 standard cells (each partition counted four
times) against 121,594 from synthesis. The record "Where the added cells
come from" traces them: the repair that timing-driven global placement keeps
from its first timing iteration inserted 19,909 of a partition's 21,494
``rebuffer`` cells and 19,256 of the top's, 45% of the partition's on nets
that met every limit before it. This record gives the tries that followed,
judged at placement and global routing, and the flow that release 1.1 keeps.

Causes and fixes
----------------

Five causes were found in the partition, in this order.

* Timing-driven global placement keeps its trial repairs
  (``-keep_resize_below_overflow``). Set to 0, the placement changes no cell
  and design and setup repair after it do the work (try A).
* The full adder exists in one weak size. At placement 1,641 of its 2,282
  output nets were over the 60 ps transition limit, each with one load. With
  ``FAx1`` barred, synthesis builds the adders from gates that repair can
  size (tries S1 and S2).
* The flow timed ``scan_enable`` at the core clock behind a 600 ps input
  delay, so every repair built its 6,230-pin tree for speed and the setup
  repair of the clock tree stage spent 4,394 buffers on it (try S3). It
  switches in shift mode alone, whose budget is 5,000 ps of 10 ns, so the
  flow's constraints now give it the whole core period while sign-off's
  modes keep their own budgets (try S4).
* Design repair buffers a net over the transition limit even where a larger
  driver would do, and the scan flops could not be sized because the scan
  twins were barred in layout. The flow now sizes weak drivers of nets with
  up to 12 loads, in their own threshold voltage, before design repair, and
  layout may size ``SDFHx1`` to ``SDFHx4`` (try S9). 3,193 drivers were sized
  and design repair then buffered 1,817 nets instead of 4,288.
* Setup repair before detailed routing sized every cell of the netlist
  (17,746 cells, 11,471 of them up, for 11 failing endpoints in try S4).
  Held to the cells of failing paths, it leaves the area alone (try S6).
  Hold repair may use the delay cells ``HB1xp67`` to ``HB4xp67``, which the
  weak-cell pattern bars elsewhere. Freed for every repair, setup repair took
  them as buffers (try S5), so they are freed for hold repair alone.

The largest single change is not a repair setting. Of a partition's 6,229
registers, 4,813 load through an enable, most of them configuration words
that change once a frame (2,164 bits in the parameter table alone), and each
held its value through an ``AO32`` multiplexer while its clock toggled every
cycle. Synthesis now gates enables of eight bits and more with ``ICGx1``
(626 gates in a partition), and the scan stage joins the test enable of each
inferred gate to ``scan_enable``, so that shift clocks every flop. The
partition then synthesizes to 20,733 cells instead of 27,540 (try CG1). The
clock tree's skew at the slow corner grew from 67 ps to 85 ps and hold repair
inserted 2,657 cells instead of 1,673. Gating only enables of 16 bits and
more (try CG16, 329 gates) gave the same count with 91 ps of skew and more
hold cells, so the threshold stays at eight. The RTL is unchanged.

At the top the same settings did not close. Without the placement's kept
repairs, the scatter pipelines' buffers were placed 100 to 170 um from the
scatter pins, on the far side of their pin registers, and the path from
``scatter1_ready`` to ``u_scatter1.u_buffer.empty`` missed by 267 ps after
global routing (try T3). A placement region that held the buffers at the east
end of the middle channel made it worse (tries T5 and T6), and so did heavier
timing weights (try T7). The top therefore keeps the placement's repairs and
takes the other changes (try T8), which with the gated netlist give 36,658
cells at global routing against 39,616 in release 1.0 (try T9).

Tries
-----

Each try is one run of the flow from synthesis, four threads, at the commit
of release 1.0 with the changes named. Cells are standard cells without taps,
fill and decap. Slack is the flow's worst setup slack at SS in ps, and every
try that reached global routing had no place over capacity. Tries S1 to P1
of the partition use release 1.0's outline but for S10 and P1, and the top's
tries T1 to T9 read release 1.0's partition views.

===== =========================================== ======== ======= ======== ========
try   change                                      placed   setup   global   setup
                                                  cells    placed  route    global
                                                                   cells    route
===== =========================================== ======== ======= ======== ========
1.0   release 1.0 flow                            45,671   +45.5   49,092   +14.3
A     placement keeps no trial repairs            42,989   +55.6
S1    full adder barred                           43,387   +39.2
S2    S1 and A                                    33,927   +40.5
S3    S2, scan flops sized, scan_enable held at   34,030   -472.7  39,484   -14.8
      placement
S4    S2, scan flops sized, scan_enable given     33,912   +45.7   36,577   +12.0
      the period in the flow
S5    S4, delay cells for every repair            42,572   +47.4
S6    S4, delay cells for hold, setup repair on   33,913   -52.3   36,440   +10.8
      failing paths
S7    S6 without the failing-path setting         33,912   +45.7   36,411   +18.3
S9    S6, drivers sized before design repair      31,401   +29.4   33,749   +11.2
S10   S9, core sized at 11% growth                31,450   +26.0   33,957   +13.4
CG1   S10, clock gating of 8 bits and more        23,743   +24.7   27,447   +11.5
CG16  S10, clock gating of 16 bits and more       23,439   +19.2   27,499   +13.6
P1    CG1, core sized at 16% growth               23,804   +22.6   27,270   +12.9
T1    top: placement keeps no trial repairs       31,131   -979.7  34,185   -208.7
T2    T1, setup repair on failing paths           25,968   -1334.5 29,828   -796.7
T3    T1, drivers sized before design repair      30,893   -860.4  33,931   -266.7
T4    T2, drivers sized before design repair      25,445   -1261.9 29,186   -765.1
T5    T3, scatter buffers held in a region        27,304   -833.0  stopped
T6    kept repairs, scatter region                44,660   -1675.2 stopped
T7    T3, timing weights raised                   30,759   -1083.6 34,295   -466.7
T8    kept repairs, drivers sized                 38,832   -1124.6 40,797   +13.2
T9    T8, clock gating                            34,607   -1532.0 36,654   +18.4
===== =========================================== ======== ======= ======== ========

At the top the slack at placement reads the scan enable and test mode trees,
which the stage report times at the core clock and whose setup checks the
top's flow cuts only from the clock tree stage on. T5 and T6 were stopped at
the clock tree, with 59,453 and 45,170 cells.

First whole run
---------------

Run 19, a ``make signoff`` of commit 73a5bc2 with the record renewed, ended
with SIGNOFF PASS at both levels, but two own checks failed:

::

    trunk sort_partition: 60.82% of 3107.5 um on M5 and M6 (at least 95%): FAIL
    clock func slow slew: 41.7 ps at clkbuf_6_2_0_clk/A, 2 of 40263 tree pins over 40 ps: FAIL

The partition's tree now runs through the 626 inferred clock gates, and the
router kept only its upper nets on the clock layers, so the nets between the
gates and the cluster buffers went to M2 to M4. The partition now holds every
trunk net to M5 and M6 before global routing, as the top already did, which
gave 98.6%.

The top's flow read the failing pin at 34.4 ps, under the ECO stage's 35 ps
aim, on an 85 um trunk wire from ``clkbuf_5_1_0_clk`` in the vertical
channel to ``clkbuf_6_2_0_clk`` in the strip. Sign-off's extraction, which
the flat check reads, holds nets with a non-default rule to the LEF's spacing
and not to the rule's doubled spacing, so the long trunk wires carry more
coupling there than in the flow's extraction. The ECO stage now aims at 30 ps
on the loads of trunk wires that span 50 um or more, and places a repeater at
a corner of a wire that crosses a partition. The partition's new views gave
the top another tree, on which the stage changed 49 cells and hold at the
fast corner fell from +5.1 to -16.9 ps, so the stage repairs hold after its
rounds (654 buffers, +7.3 ps in the flow). Run 20 is the ``make signoff`` of
these changes from a clean checkout.

Result
------

Run 20 signed off both levels with every own check passing. Counted as
above, and with sign-off's figures:

================================================= =========== =========== ======
figure                                            release 1.0 release 1.1 change
================================================= =========== =========== ======
standard cells, partitions four times and the top 235,981     147,521     -37.5%
logic power, partition (mW)                       15.60       9.58        -38.6%
logic power, block (mW)                           94.67       68.47       -27.7%
cell area, partition (um2)                        5,997.2     4,656.8     -22.4%
cell area, top (um2)                              5,456.0     5,435.6     -0.4%
die area, partition (um2)                         17,175.2    15,018.6    -12.6%
die area, top (um2)                               128,334.3   113,158.8   -11.8%
================================================= =========== =========== ======

Logic power is sign-off's power figure less the SRAMs' analysis powers of
3 mW for each 256x64 and 5 mW for each 256x128 macro. Each target of this
work is met. The top's cell area barely fell, since it keeps its
placement's repairs, and its cells remain above the specification's plan of
about 110,000 for the block.

Top, routed runs
================

The top was carried from placement to GDS on the partition's routed views.
Four faults were found and fixed on the way, and one grid change closed the
static drop.

Scan enable in placement repair. With ``scan_enable`` and ``test_mode`` free
in the flow's constraints, repair spent itself on the 6,100-pin scan enable
tree, and the functional slack was -17 to -54 ps. Placement repair now holds
both at 0, as functional sign-off does, and slew is repaired afterwards with
them free. Shift timing has 6.4 ns of slack at the 10 ns period.

Ports that meet logic. The first routed run failed sign-off's electrical
check on 45 ports that drove logic directly and on the reset bypass nets
(184 ps of slew). The clock tree stage now puts a protected buffer on each
such port, and slew is repaired with the test controls free.

Partition cells in the merged GDS. Same-named vias of the top replaced the
partition's own in the merge, which gave 28,679 M4 markers and an LVS cell
mismatch. The partition's cells now carry its name as a prefix.

Clock slew. Aimed at the 40 ps limit, trunk nets over 100 um came out of
routing at 57 ps, and an SRAM hung directly on a leaf net saw 160 ps. The
tree is now aimed at 28 ps, and each SRAM pair is clocked through three
buffer levels. Every trunk net is held to M6 and M7, where the router on its
own left 79 to 86% of the trunk wire.

Static drop. Sign-off measured 2.09% on VDD and 2.19% on VSS against the
top's 2% limit. The current traces showed each partition's 39 mA leaving its
M6 rows at the partition's centre column and running up to M8 and along it
to the nearest M9 strap of its net, up to 15.5 um away. Wider M7 straps cut
the drop but broke routing and clock slew, and a denser M8 raised the clock
slew over the M7 trunk to 42.8 ps. M9 carries no signals, so its pitch was
cut instead. Straps 5 um wide at a 12.5 um pitch read 1.73% and 1.81% in the
flow, but sign-off's DRC then found 68 markers of M9.W.5, the layer's 2 um
maximum width. The straps now run 1.8 um wide at a 6.25 um pitch, which
brings a strap of each net within about 3 um of every partition centre.

=================== ========== ============ ============ ============
figure              first run  after fixes  M9 5 um      M9 1.8 um
=================== ========== ============ ============ ============
setup (flow, ps)    +6.3       +11.0        +10.3        +10.7
hold (flow, ps)     +5.1       +9.0         +9.0         +9.0
clock slew (ps)     56.7       39.6         39.6         39.6
flow drop VDD/VSS   2.10/2.11% 2.10/2.11%   1.73/1.81%   1.93/1.94%
router violations   0          0            0            0
M9.W.5 markers                              68
=================== ========== ============ ============ ============

A reset bypass built from instantiated kit cells, which passed the
crossings check, left the top unroutable: detailed routing ended with 1,865
violations, clustered at the west edge beside the AHB and frame pins. It was
taken back, and the reset crossing stays open.

Voxel sorter interface
======================

Every port of ``voxel_sorter`` is sampled or launched on the rising edge of
its clock. Every port is driven by ``BUFx4_ASAP7_75t_L`` and every output
carries 10 fF. Formats and numbering are those of the specification
(*Voxel sorter specification*, Numbering and formats).

Top ports
---------

================================ ===== ===== ======= ========================================
port                             dir   width clock   function
================================ ===== ===== ======= ========================================
``clk``                          in    1             core clock, up to 1.0667 GHz (937.5 ps)
``rst_n``                        in    1             core reset, asynchronous, active low
``hclk``                         in    1             AHB clock, up to 400 MHz
``hresetn``                      in    1     hclk    AHB reset, active low
``ahb_hsel``                     in    1     hclk    slave select
``ahb_haddr``                    in    32    hclk    byte address
``ahb_htrans``                   in    2     hclk    IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``                   in    1     hclk    write
``ahb_hsize``                    in    3     hclk    transfer size, 2 (word) only
``ahb_hburst``                   in    3     hclk    ignored
``ahb_hprot``                    in    4     hclk    privileged access when bit 1 is high,
                                                        user access when it is low, bits 0, 2
                                                        and 3 ignored
``ahb_hwdata``                   in    32    hclk    write data
``ahb_hready``                   in    1     hclk    previous transfer complete
``ahb_hreadyout``                out   1     hclk    this slave's ready
``ahb_hrdata``                   out   32    hclk    read data
``ahb_hresp``                    out   1     hclk    0 OKAY, 1 ERROR
``frame_start``                  in    1     clk     start a frame
``frame_release``                in    1     clk     interval table released by the reader
``frame_busy``                   out   1     clk     frame or reset clear in progress
``frame_done``                   out   1     clk     one-cycle pulse at the end of a frame
``frame_parity``                 out   1     clk     toggles at every accepted frame_start
``scatterN_valid``, N = 0 to 3   out   1     clk     record valid
``scatterN_ready``               in    1     clk     record taken
``scatterN_data``                out   36    clk     position in 35:18, point index in 17:0
``interval_valid``               in    1     clk     read request
``interval_ready``               out   1     clk     read can be accepted
``interval_address``             in    11    clk     interval word a
``interval_data_valid``          out   1     clk     read data valid
``interval_data``                out   108   clk     six end offsets, entry e in 18e+17:18e
``scan_enable``                  in    1     both    shift enable
``test_mode``                    in    1     both    test mode, bypasses reset synchronizers
``scan_in``                      in    40    both    chain inputs
``scan_out``                     out   40    both    chain outputs
================================ ===== ===== ======= ========================================

Scatter channel N carries the records of the cells owned by partition N.
A record moves when ``scatterN_valid`` and ``scatterN_ready`` are both high
at a rising edge of ``clk``. Once raised, ``scatterN_valid`` and the data stay
until the record moves, except at reset. The order of records on a channel is
free. Every kept point appears exactly once, on the channel of its cell's
owner, with a position inside its cell's interval.

``frame_start`` and ``frame_release`` are read in every cycle in which they
are high. ``frame_release`` while the table is already released has no
effect.

``scan_in`` bits 8j to 8j + 7 feed the chains of ``u_partitionj`` and bits 32
to 39 the top's own, bit 39 being the ``hclk`` chain. ``scan_out`` follows the
same numbering. In the ``func`` mode ``scan_enable`` and ``test_mode`` are low.

Registers
---------

The block decodes ``ahb_haddr`` bits 11:0, so it occupies a 4 KB window
that the fabric selects with ``ahb_hsel``, and higher address bits are not
compared. Only word accesses (``ahb_hsize`` 2) to the offsets below are
accepted. Reads are served at either privilege, but only privileged software
can change the configuration. Any other size, an offset not listed, a write to
a read-only register, or a write whose address phase has ``ahb_hprot[1]`` low
(a user write) ends with an ERROR response of two cycles and changes nothing.
These errors are decided in the address phase, so the two ERROR cycles
follow at once and no register file handshake is started. A user write is
refused in this way at every offset, in every frame phase and while the core
is in reset.
Write data bits 31:24 are ignored, since no register is wider than 24 bits. Local
registers answer with no wait state. Register file accesses wait for the
clock-domain handshake, take more wait states during the load phase, and end
with ERROR while the core is in reset. Unused bits read as zero.

============ =================== ==== ========= =================================================
offset       name                kind reset     function
============ =================== ==== ========= =================================================
0x000        ID                  RO   0x20000   local, block version, major in bits 31:16 and
                                                minor in bits 15:0 (2.0)
0x004        LOCAL_STATUS        RO   0x1       local, bit 0: the core's reset, from the first
                                                ``clk`` edge after ``rst_n`` falls to edge 3
                                                after it rises, seen through two ``hclk``
                                                flops
0x010        CAMERA_COUNT        RW   6         bits 2:0, 1 to 6; a write whose bits 23:0 hold
                                                another value ends with ERROR after the
                                                handshake and keeps the old value
0x014        CELL_SHIFT          RW   7         bits 3:0
0x018        X_MIN               RW   0         bits 23:0, signed, 2^-8 m
0x01C        Y_MIN               RW   0         bits 23:0, signed
0x020        Z_MIN               RW   0         bits 23:0, signed
0x024        Z_MAX               RW   0         bits 23:0, signed
0x028        FRAME_STATUS        RO   0x171     bit 0 frame_busy, bit 1 frame_parity,
                                                bits 6:4 phase (0 idle, 1 load, 2 pass 1,
                                                3 prefix, 4 pass 2, 5 copy, 6 done, 7 clear),
                                                bit 8 table released; phase 1 (load) is never
                                                read, since register file accesses wait for
                                                the load phase to end
0x02C        IGNORED_STARTS      RW   0         bits 15:0, cycles with frame_start high while
                                                busy and the core out of reset, saturating;
                                                any privileged write clears it
0x030        FRAME_COUNT         RO   0         bits 15:0, frames completed, wrapping
0x034        PASS1_CYCLES        RO   0         bits 23:0, length of the last pass 1,
                                                wrapping
0x038        PASS2_CYCLES        RO   0         bits 23:0, length of the last pass 2,
                                                wrapping
0x100 +      CAMERA_k_M_i_j      RW   0         bits 15:0, m(i,j) of camera k, at
0x40k + 12i                                     0x100 + 0x40k + 4(3i + j)
+ 4j
0x124 +      CAMERA_k_T_i        RW   0         bits 23:0, t(i) of camera k, i = x, y, z at
0x40k + 4i                                      0x124, 0x128, 0x12C plus 0x40k
0x300 + 4d   DEPTH_d             RW   0         bits 15:0, depth(d), d = 0 to 47
============ =================== ==== ========= =================================================

Staging registers (0x010 to 0x024 and 0x100 to 0x3BC) take effect at the
next accepted ``frame_start``. Reads return the staging value.

Where requests meet
-------------------

================================================ =============================================
case                                             outcome
================================================ =============================================
two increments to one cell in one pass           both are counted; in pass 2 they get two
                                                 different positions in the cell, in either
                                                 order
increments to one word from several partitions   all are counted; the bank queue takes them
                                                 one per cycle in round-robin order of the
                                                 lanes
four lanes into one bank in one cycle            one moves per cycle, round-robin; the others
                                                 wait in their lane buffers
copy against interval reads                      no conflict: ``interval_ready`` is low while
                                                 the copy writes the table
interval read in the cycle ``interval_ready``    not accepted
falls
AHB write in the load phase                      held with wait states; written to the
                                                 staging registers after the broadcast, so
                                                 it takes effect at the next frame
AHB read in the load phase                       held with wait states, returns the staging
                                                 value
``frame_start`` while busy                       ignored, and counted in IGNORED_STARTS unless
                                                 the core is in reset
``frame_start`` and ``frame_release`` in one     both act: the release frees the table for
cycle                                            the copy of the frame that starts
``frame_release`` before ``frame_done``          ignored when the table is already released,
                                                 otherwise frees it
``frame_release`` in the ``frame_done`` cycle    releases the new table
staging write against the ``frame_start`` that   a frame takes the staging values written by
loads it                                         the edge that accepts its ``frame_start``. A
                                                 write still in its handshake may land in that
                                                 frame or the next, so software ends a frame's
                                                 writes before the frame starts.
``rst_n`` in a scatter or interval transfer      the transfer at the first edge completes,
                                                 none after it; outstanding reads are dropped
``rst_n`` in a register handshake                ERROR, unless the acknowledge was raised
                                                 before the reset (then OKAY)
``hresetn`` in a register handshake              the write is done in full or not at all;
                                                 which one is free
user write next to a privileged read of the      the write ends with ERROR and changes
same register, in either order                   nothing, and the read returns the value held
                                                 before and after it
user write behind a register file access in its  the access holds ``ahb_hreadyout`` low while
handshake                                        its handshake runs, so the user write's
                                                 address phase stays on the bus and is
                                                 accepted at the edge at which the access
                                                 completes, while the handshake may still be
                                                 returning to idle. The user write then ends
                                                 with ERROR in the next two cycles and starts
                                                 no handshake, and the access before it ends
                                                 as if alone.
privileged access behind a user write            accepted at the end of the second ERROR
                                                 cycle and served as usual
user write in the load phase                     ERROR at once, without waiting for the
                                                 broadcast
user write while the core is in reset, or in     ERROR at once, and nothing changes
the first cycle after ``rst_n`` or ``hresetn``
rises
``ahb_hprot`` on an IDLE or BUSY transfer        ignored, and the transfer gets the zero-wait
                                                 OKAY of any IDLE or BUSY transfer
================================================ =============================================

Partition ports
---------------

Every input of ``sort_partition`` is captured in a register near its pin,
and every output is launched from one.

====================== ===== ===== ===========================================================
port                   dir   width function
====================== ===== ===== ===========================================================
``clk``                in    1     core clock
``reset``              in    1     synchronous reset, active high, from a top register
``scan_enable``        in    1     shift enable
``test_mode``          in    1     test mode
``scan_in``            in    8     chain inputs
``scan_out``           out   8     chain outputs
``cfg_valid``          in    1     configuration word valid
``cfg_address``        in    7     word address, see below
``cfg_data``           in    32    word
``pixel_valid``        in    1     pixel work item valid
``pixel_data``         in    37    base index 36:19, start bin 18:13, column 12:7, row 6:3,
                                   camera 2:0
``pixel_credit``       out   1     one pixel queue entry freed
``egress_valid``       out   4     lane d valid, to partition d
``egress_data``        out   120   lane d in 30d+29:30d
``egress_credit``      in    4     lane d credit returned by partition d
``ingress_valid``      in    4     lane s valid, from partition s
``ingress_data``       in    120   lane s in 30s+29:30s
``ingress_credit``     out   4     lane s credit returned to partition s
``scatter_valid``      out   1     record valid
``scatter_data``       out   36    position 35:18, point index 17:0
``scatter_credit``     in    1     one top scatter buffer entry freed
``table_valid``        in    1     table operation valid
``table_write``        in    1     write (1) or read (0)
``table_clear``        in    1     with a read: clear the word in the next cycle
``table_bank``         in    2     bank
``table_row``          in    8     row
``table_data``         in    54    write data
``table_read_valid``   out   1     read data valid, three cycles after the operation
``table_read_data``    out   54    read data
``status_idle``        out   1     no work in the partition and every egress credit home
====================== ===== ===== ===========================================================

A lane record holds the point index in bits 29:12, the field in 11:10, the
bank in 9:8 and the row in 7:0. In pass 1 the point index is zero.

Configuration words (``cfg_address``):

=========== ==========================================================
address     word
=========== ==========================================================
9k + 3i + j m(i,j) of camera k in bits 15:0, k = 0 to 5
54 + 3k + i t(i) of camera k in bits 23:0
72 + n      depth(2n) in bits 15:0 and depth(2n + 1) in bits 31:16
96 to 99    X_MIN, Y_MIN, Z_MIN, Z_MAX in bits 23:0
100         CELL_SHIFT in bits 3:0
127         phase in bits 1:0 (0 idle, 1 pass 1, 2 pass 2, 3 table);
            invalidates every bank's held word
=========== ==========================================================

Derivative
----------

``voxel_sorter_w`` has the ports, clocks, register map, ID and behaviour of
``voxel_sorter`` given above, cycle for cycle. Only the interval table's SRAMs
differ (*Voxel sorter specification*, Derivative ``voxel_sorter_w``), and no
port shows which SRAM or half holds a word. A read accepted in cycle n returns
in cycle n + 3 whatever words the reads before and after it address, within a
256-bit row or across rows and SRAMs.

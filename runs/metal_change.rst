Metal-only change of release 1.3
================================

Release 1.3 is block version 2.0: configuration writes only from privileged
software (``ahb_hprot[1]`` high), and ID 0x0002_0000. The RTL change is one
term of the AHB slave's ``legal`` decode and the version constant. It is
made in metal on release 1.2's routed top by the change stage
(``flow/voxel_sorter/change.tcl``), with spare cells that release 1.2 placed.
No instance is added, removed, moved or resized, no fill is touched, and the
partition is not changed. Every figure below is from run 23, ``make
signoff`` from a clean checkout of the release 1.3 commit, which rebuilt
release 1.2's base and applied the change. The stage's result is the same,
file for file, as in run 22 and on the trial build it was developed on.

Edits
-----

The stage took seven spares from the three groups nearest the slave, at the
west end of the north strip:

============================ ========== ==================================== ===========
spare                        function   use                                  distance
============================ ========== ==================================== ===========
``spare_002_05_INVx2``       INVx2      ``ahb_hprot[1]`` inverted (user)     50.9 um
``spare_001_11_AOI21x1``     AOI21x1    user write, or ``ahb_hsize[0]``      15.0 um
``spare_001_06_INVx2``       INVx2      ``ahb_hsize[0]`` as the decode sees  1.6 um
                                        it
``spare_000_14_OAI22x1``     OAI22x1    bit 17's select of ID or read data   17.3 um
``spare_000_06_INVx2``       INVx2      the select, inverted                 3.1 um
``spare_000_07_NAND2x1``     NAND2x1    ``hresetn`` and the load term        16.0 um
``spare_000_03_TIEHIx1``     TIEHIx1    bit 16's "offset is ID" input held   17.8 um
                                        high
============================ ========== ==================================== ===========

The distance is from the centre of the cells and pins on the spare's input
nets. The 23 pin edits are in ``build/voxel_sorter/change/edits.txt``: 19 on
the seven spares, and four on the logic (the OR3 of the size decode, the
OAI22 of bit 16 and two pins of bit 17's OAI22). Seven nets were added
(``change_*``), and the wires of 20 nets were laid again.

The plan gated ``ahb_hsize[1]``, which reaches the decode through one
``INVx1``. A spare on that inverter's output put a 20 um wire behind it,
and sign-off's electrical check read 77.7 ps of transition at SS against
the 60 ps limit. ``ahb_hsize[0]`` reaches the decode through its port
buffer, a ``BUFx2`` of LVT, so the gate moved there. The decode needs the bit
low as it needs ``ahb_hsize[1]`` high, so a user write fails it either way.

Routing
-------

The touched nets were routed again by incremental global routing and the
detailed router, which ended with no violation. The new wire on
``ahb_hprot[1]`` runs 69.7 um from the west-edge pin to its spare, and the
longest new net is ``change_odd_size`` at 29.3 um. The router's antenna
check found no violation, but the kit's views hold no antenna rules. The
GDS of the change differs from the base on V1 to M7 only.

Slack of the change's paths
---------------------------

``make change-paths`` times every path through the nets ``change_*`` on the
extracted final top, setup at SS and hold at FF with the grade:

====== ==================================================== ============ =========
mode   paths                                                setup        hold
====== ==================================================== ============ =========
func   AHB inputs to the slave's registers                  +775.7 ps    +34.4 ps
func   register file's read data to ``ahb_hrdata[17]``      +2,081.1 ps  none
       (a crossing under a maximum delay)
shift  AHB inputs to the slave's registers                  +6,375.7 ps  +34.4 ps
shift  register file's read data to ``ahb_hrdata[17]``      +9,581.1 ps  none
       (a crossing under a maximum delay)
====== ==================================================== ============ =========

The worst setup path runs from an AHB input through the new size gate to
``ahb_hrdata[7]``, and the worst hold path from ``hresetn`` through the new
NAND2 to ``ahb_hrdata[17]``. The crossing from the register file has no
hold check, as every crossing of the design.

Checks
------

==================================== ================================================ =========
check                                what it compared                                 result
==================================== ================================================ =========
own equivalence proof                the changed top against the current RTL, with    EQUIVALENT
(``make eqcheck-change``)            the partitions and SRAMs as boxes
the same on the unchanged base       the base against the current RTL                 NOT
(``make test-eqcheck-change``)                                                        EQUIVALENT,
                                                                                      as it must
connection difference                the changed netlist against the base's, against  23 pins,
                                     the stage's list of edits                        7 nets
                                                                                      added:
                                                                                      PASS
base-layer XOR                       the changed top's GDS against the base's, on M1  no
                                     and every layer under it                         difference
partition GDS                        against release 1.2's content digest             equal
rebuilt base                         final DEFs against release 1.2's record          equal
sign-off ``frozen``                  placement, base layers, pins, pin order, outline PASS
                                     and ports against the base's DEF
sign-off ``equiv`` and ``rtl``       the final netlist against the current RTL,       PASS
                                     synthesized again, and the RTL
==================================== ================================================ =========

Each own check was seen to fail on a bad input: the proof on the unchanged
base, and the other four on the cases of ``make test-own-checks``.

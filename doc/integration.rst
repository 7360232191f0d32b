.. ===========================================================================
.. integration.rst   Notes for the chip top that places the macro
.. ===========================================================================

==========================
Integration notes
==========================

1. Views
========

The macro is handed over as the views listed below. ``make views`` builds
them from the routed database, one timing view per corner, each written in
a session with that corner alone loaded.

==========================  ==============================================
View                        File
==========================  ==============================================
layout                      build/views/ouzel_stch.gds
abstract                    build/views/ouzel_stch.lef
netlist                     build/views/ouzel_stch.v
timing, slow                build/views/ouzel_stch_ss.lib
timing, fast                build/views/ouzel_stch_ff.lib
parasitics                  build/views/ouzel_stch.spef
constraints                 constraints/func.sdc, constraints/shift.sdc
==========================  ==============================================

2. Power
========

The block's supply pins are its M7 straps of VDD and VSS. The top's M8 and
M9 mesh runs over the block and must join every M7 strap at each crossing
with its M8 straps. The drop figures of the block are computed with feed
points at those crossings and with the top's M8 pitch stated in the
sign-off configuration: one VDD and one VSS strap every 21.6 um, VDD 5.4 um
above the south edge and VSS 10.8 um above VDD. The feed points are generated
from the floorplan by flow/scripts/power_sources.tcl. The limit of 3 % on each rail is shared between the
block and the top, so the top must keep its own drop at the block's M7
crossings within 3 % less the block's measured drop.

M8 and M9 are left free over the whole block. Signal routing of the top
must not use M1 to M7 over the block.

3. Clocks and resets
====================

``clk`` enters at the middle of the south edge and ``apb_clk`` on the west
edge. The block's insertion delay at the port registers is given with the
timing views. Both clocks must run while either reset is asserted, and each
reset must be held for the length given in the interface chapter, section
8.3. ``rst_n`` must be the reset that the NoC port, the encoder stream, the
descriptor source and the pass-through source receive, because AXI needs
both ends of a link to reset together.

4. Ports
========

The pins sit on the edges given in the specification, section 5.3. Each
input is timed with a BUFx2 driver and each output with a 4 fF load. The
pass-through pins on the west and east edges are at the same height, and
the top should route the ISP and encoder buses to them without crossing
the block.

5. Test
=======

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. The eight
chains run from ``scan_in[i]`` to ``scan_out[i]``, seven on ``clk`` and one
on ``apb_clk``, as the scan chapter lists.

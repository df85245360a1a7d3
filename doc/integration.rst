Otranto-XSFE integration notes
==============================

The block is one flat hard macro, ``xsfe``, with its ports on three edges.
The codestream and ``clk_core`` enter on the west edge at mid-height, each
lane's outputs leave on the east edge level with that lane (lane 0 at the
north), and the ring, both resets and the scan ports are on the south edge.
Signal pins are on Metal3 (west and east edges) and Metal4 (south edge).

Outline and layers
------------------

The core is 1829.28 by 2744.28 um, inside a die with margins of 10.08 um in x
and 11.34 um in y, so the block is 1849.44 by 2766.96 um. The outline is fixed
since RTL freeze. Signals route on Metal1 to
Metal5. The block's grid uses Metal5 and TopMetal1, and TopMetal2 is free for
the chip.

Supplies
--------

``VDD`` and ``VSS`` are the block's only supplies. They are pinned as
TopMetal1 straps that run north to south, 2.2 um wide, at a pitch of 75.6 um
set from 13.6 um inside the core's west edge. The chip's grid
is expected to cross them with TopMetal2 straps running east to west, in
``VDD`` and ``VSS`` pairs at a pitch of 100.8 um, ``VDD`` 25.2 um and ``VSS``
75.6 um above the south end of the block's straps. The block's IR-drop
analysis feeds each net at every crossing of its own straps, 648 points a
net. A chip grid with a coarser pitch raises the drop and needs the analysis
again. The SRAMs' array supply ``VDDARRAY!`` is tied to ``VDD``.

Clocks and resets
-----------------

``clk_core`` is 155 MHz in function and 25 MHz in scan shift, and
``clk_ring`` is 25 MHz and asynchronous to it. Each reset is active low,
asserted asynchronously and released inside the block through two flops of
its own clock, so the chip may drive either reset from any clock domain.
Port timing budgets count from the mean clock arrival at the block's port
registers, so the chip balances its clock to the block's clock pin, not to
those registers.

==========  =========  ============================  ===================
interface   direction  budget (outside the block)    load or driver
==========  =========  ============================  ===================
``cs_*``    in, out    2.9 ns of the 6.45 ns period  sg13g2_buf_4, 20 fF
``lane_*``  in, out    2.6 ns                        sg13g2_buf_4, 20 fF
``ring_*``  in, out    20 ns of the 40 ns period     sg13g2_buf_4, 30 fF
``scan_*``  in, out    half the period of its clock  sg13g2_buf_4, 30 fF
==========  =========  ============================  ===================

Test
----

In scan shift, ``scan_en`` and ``scan_mode`` are both 1, and chains 0 to 15
shift on ``clk_core`` and chain 16 on ``clk_ring``. In function mode both
are 0. The SRAMs have no BIST connection and are not tested by scan.

Hand-off views
--------------

The block will be handed over with its GDS, LEF, Liberty views at the slow
and fast corners, the routed netlist, SPEF and the SDC of each mode, built by
the Makefile. Only the SDC (``constraints/xsfe.sdc``, with the mode chosen by
``SIGNOFF_MODE``) exists so far; the layout views follow once the block is
routed.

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
the chip. The abstract blocks Metal1 to TopMetal1 over the whole outline, so
the chip routes over the block on TopMetal2 only.

Pins
----

Each row below is one port or bus, or one lane's ports. A position is taken
along the edge from the die's south-west corner, in y on the west and east
edges and in x on the south edge, at the pin's centre. Within a row the bits
are not in index order, so the exact place of each pin is taken from the LEF
abstract. The table is generated from the routed DEF of run r33 by
``make pin-table``. The flow places the pins from the placement, so the
positions follow the layout: those of run r33 differ from run r26's.

.. begin generated pin table, written by scripts/pin_table.py from the routed DEF

=====  =========================================================================================  =============  ======  ====  =========  =======
edge   ports                                                                                      dir            layer   pins  from (um)  to (um)
=====  =========================================================================================  =============  ======  ====  =========  =======
west   cs_tdata[63:0]                                                                             input          Metal3  64    1513.26    1582.98
west   cs_tkeep[7:0]                                                                              input          Metal3  8     1534.26    1543.50
west   cs_tlast                                                                                   input          Metal3  1     1532.58    1532.58
west   cs_tready                                                                                  output         Metal3  1     1531.74    1531.74
west   cs_tvalid                                                                                  input          Metal3  1     1530.90    1530.90
west   clk_core                                                                                   input          Metal3  1     1383.48    1383.48
east   lane 0: lane_data[63:0], lane_last[0], lane_ready[0], lane_tag[15:0], lane_valid[0]        input, output  Metal3  83    2486.82    2624.58
east   lane 1: lane_data[127:64], lane_last[1], lane_ready[1], lane_tag[31:16], lane_valid[1]     input, output  Metal3  83    2081.10    2412.06
east   lane 2: lane_data[191:128], lane_last[2], lane_ready[2], lane_tag[47:32], lane_valid[2]    input, output  Metal3  83    1908.90    2069.34
east   lane 3: lane_data[255:192], lane_last[3], lane_ready[3], lane_tag[63:48], lane_valid[3]    input, output  Metal3  83    1442.70    1725.78
east   lane 4: lane_data[319:256], lane_last[4], lane_ready[4], lane_tag[79:64], lane_valid[4]    input, output  Metal3  83    1041.18    1318.38
east   lane 5: lane_data[383:320], lane_last[5], lane_ready[5], lane_tag[95:80], lane_valid[5]    input, output  Metal3  83    697.62     1040.34
east   lane 6: lane_data[447:384], lane_last[6], lane_ready[6], lane_tag[111:96], lane_valid[6]   input, output  Metal3  83    354.90     696.78
east   lane 7: lane_data[511:448], lane_last[7], lane_ready[7], lane_tag[127:112], lane_valid[7]  input, output  Metal3  83    211.26     349.86
south  clk_ring                                                                                   input          Metal4  1     569.76     569.76
south  ring_in_data[7:0]                                                                          input          Metal4  8     580.32     592.80
south  ring_out_data[7:0]                                                                         output         Metal4  8     584.16     599.52
south  rst_ring_n                                                                                 input          Metal4  1     586.08     586.08
south  ring_in_valid                                                                              input          Metal4  1     587.04     587.04
south  scan_mode                                                                                  input          Metal4  1     589.92     589.92
south  rst_core_n                                                                                 input          Metal4  1     593.76     593.76
south  ring_out_valid                                                                             output         Metal4  1     600.48     600.48
south  scan_en                                                                                    input          Metal4  1     720.48     720.48
=====  =========================================================================================  =============  ======  ====  =========  =======

.. end generated pin table

The scan ports are listed under Test. ``lane_ready`` is the only input among
the lane ports.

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

Clocks
------

``clk_core`` is 155 MHz in function and 25 MHz in scan shift, and
``clk_ring`` is 25 MHz and asynchronous to it. Port timing budgets count from
the mean clock arrival at the block's port registers, so the chip balances its
clock to the block's clock pin, not to those registers. The Liberty models
carry the insertion delay from each clock pin as clock tree paths, which the
chip's clock tree can take into account.

The figures below are those of A0's run r33, the models' clock tree paths for
a rising edge at the smallest input transition. B0 has the same tree.

============  ======  =============  ===========
clock         corner  earliest (ns)  latest (ns)
============  ======  =============  ===========
``clk_core``  slow    1.835          2.482
``clk_core``  fast    0.824          1.100
``clk_ring``  slow    0.252          0.260
``clk_ring``  fast    0.113          0.123
============  ======  =============  ===========

At the slow corner the insertion check of run r33 gives 2.703 ns at most to
any sink (the specification's limit is 3.0 ns). The sign-off finds the 1,444
port registers of ``clk_core`` in ``func`` at a mean arrival of 2.388 ns,
within 0.114 ns of it, and the 55 of ``clk_ring`` at a mean of 0.363 ns. The
macro branch runs 0.391 ns ahead of the registers.

Resets
------

Each reset is active low, asserted asynchronously and released inside the
block through two flops of its own clock, so the chip may drive either reset
from any clock domain. What a reset of one domain alone does at the ports is
given in the interface description (Otranto-XSFE interface, Resets).

==============  ============  ==========================================================
port            released by   constraint
==============  ============  ==========================================================
``rst_core_n``  ``clk_core``  ``set_max_delay`` of 6.45 ns from the port, no hold check
``rst_ring_n``  ``clk_ring``  ``set_max_delay`` of 6.45 ns from the port, no hold check
==============  ============  ==========================================================

In scan shift (``scan_mode`` at 1) the reset ports reach the flops past their
synchronizers, so both resets must be held static during shift.

Port budgets
------------

The budgets are the specification's targets. Each is the delay allowed
outside the block, from the chip's launch or to its capture, with the load or
driver that the constraints give the port.

==========  =========  ============================  ===================
interface   direction  budget (outside the block)    load or driver
==========  =========  ============================  ===================
``cs_*``    in, out    2.9 ns of the 6.45 ns period  sg13g2_buf_4, 20 fF
``lane_*``  in, out    2.6 ns                        sg13g2_buf_4, 20 fF
``ring_*``  in, out    20 ns of the 40 ns period     sg13g2_buf_4, 30 fF
``scan_*``  in, out    half the period of its clock  sg13g2_buf_4, 30 fF
==========  =========  ============================  ===================

``scan_en`` has the scan budget against ``clk_core`` at the core chains and
the clock gates, and against ``clk_ring`` at the ring chain (Test). The clock
and reset ports are also driven by ``sg13g2_buf_4`` in the constraints. Setup
uncertainty is 0.2 ns, hold uncertainty 50 ps, and the on-chip variation 5% on
cells and wires.

Test
----

In scan shift, ``scan_en`` and ``scan_mode`` are both 1, and chains 0 to 15
shift on ``clk_core`` and chain 16 on ``clk_ring``. In function mode both
are 0. A change of ``scan_en`` must reach the port between 0 and 20 ns after a
rising edge of ``clk_core`` and also between 0 and 20 ns after a rising edge
of ``clk_ring``, counted as the port budgets are. The two clocks are
asynchronous, so each window is timed on its own, the first in ``shift`` and
the second in ``func``, and a tester that runs both clocks changes ``scan_en``
where the two windows overlap. While a clock is stopped it sets no window,
provided that its next rising edge comes at least 20 ns after the change. The
SRAMs have no BIST connection and are not tested by scan. The scan ports are
on Metal4. The chain lengths are those of run r33.

.. begin generated scan port table, written by scripts/pin_table.py from the routed DEF

=====  ========  =====  ============  =============
chain  clock     flops  scan_in (um)  scan_out (um)
=====  ========  =====  ============  =============
0      clk_core  960    66.24         68.16
1      clk_core  960    180.48        182.40
2      clk_core  960    294.72        296.64
3      clk_core  960    409.44        411.36
4      clk_core  960    523.68        525.60
5      clk_core  960    637.92        639.84
6      clk_core  960    752.16        754.08
7      clk_core  960    866.40        868.32
8      clk_core  960    981.12        983.04
9      clk_core  960    1095.36       1097.28
10     clk_core  960    1209.60       1211.52
11     clk_core  960    1323.84       1325.76
12     clk_core  960    1438.08       1440.00
13     clk_core  960    1552.80       1554.72
14     clk_core  959    1667.04       1668.96
15     clk_core  959    1781.28       1783.20
16     clk_ring  55     2.40          933.60
=====  ========  =====  ============  =============

.. end generated scan port table

Hand-off views
--------------

``make handoff-A0`` and ``make handoff-B0`` build the views below into
``build/handoff/A0`` and ``build/handoff/B0``, and ``make handoff`` builds
both and runs the layer check of the B0 stepping. Each revision's views are
made from its routed layout (``A0_LAYOUT``, by default ``build/xsfe``, and
``B0_LAYOUT``, by default ``build/b0``), its constraints (``A0_SDC`` and
``B0_SDC``, by default ``constraints/xsfe.sdc``) and the folder of the
sign-off run on that layout (``A0_SIGNOFF`` and ``B0_SIGNOFF``, by default
``build/signoff/xsfe`` and ``build/signoff/xsfe_b0``). The build fails unless
that run read the same DEF, GDS and constraints, byte for byte.
``SHA256SUMS`` lists every view with its checksum.

=================================  =========================================================================
file                               content and origin
=================================  =========================================================================
``xsfe.gds``                       the layout stream: the final DEF merged with the kit's cell and SRAM
                                   layouts
``xsfe.lef``                       abstract: outline, signal pins with their antenna figures, ``VDD`` and
                                   ``VSS`` straps on TopMetal1, and Metal1 to TopMetal1 blocked over the
                                   outline (``write_abstract_lef -bloat_occupied_layers``)
``xsfe.v``                         the final netlist with the stitched scan chains and the fill cells, and
                                   without supply connections
``liberty/xsfe_MODE_CORNER.lib``   timing model (``write_timing_model``) for ``func`` and ``shift`` at
                                   ``slow_1p08V_125C`` and ``fast_1p32V_m40C``
``sdc/xsfe_MODE_CORNER.sdc``       the constraints of the mode as the timer reads them (``write_sdc``)
``spef/xsfe_CORNER.spef``          the sign-off's own extraction at the slow, typical and fast corners
``reports/timing/MODE/CORNER/``    the sign-off's timing reports: setup, hold, minimum period and pulse
                                   width, skew, slew, capacitance and fanout
``reports/power.txt``              the sign-off's power figures in the sustained run (typical corner) and
                                   its verdict
``reports/power/instances.tsv``    the sign-off's power of every instance
``reports/signoff.json``           the sign-off's whole report, with every check and figure
=================================  =========================================================================

Each timing model is written in a run of its own, with the libraries of its
corner alone, because a model written with several corners loaded takes the
slow corner's clock-to-output at the fast one as well. The run reads the
routed DEF and the sign-off's parasitics of that corner, and the constraints
of the mode without their ``set_driving_cell`` lines, since a driving cell
would be counted into every arc and the chip counts its own drivers again. The
same run then adds the driving cells and writes the mode's constraints, so a
model, its constraints and its parasitics always belong to one corner. The
constraints of each corner differ only in the reference pin of the port
delays, a port register whose clock arrival is nearest the mean at that
corner. Read with all their lines, they give the block's worst slack within
4 ps of the sign-off's (run r33: setup +0.0823 ns against +0.0854 ns in
``func`` at the slow corner).

The models and the constraints of ``shift`` hold ``scan_mode`` at 1 and time
``scan_en`` as a scan port against ``clk_core``, with the ring chain's scan
enables held. Those of ``func`` hold ``scan_mode`` at 0, and the core chains'
scan enables and the clock gates' test enables at 0 in place of ``scan_en``,
which they time against ``clk_ring`` at the ring chain. Each mode therefore
has its own models. The slow and fast parasitics are one extraction with the
kit's nominal rules, with capacitance scaled by 1.12 and 0.88. The SRAM's fast
view is at -55 C, where the standard cells' is at -40 C.

The B0 stepping
---------------

B0 is a metal-only respin of A0's routed layout. Its ports, outline, pins and
supplies are those of A0, and its layers below Metal1 must be equal to A0's,
which the layer check below tests. Two changes are visible to the chip. Each lane is also held
while its end-of-subpacket flag is set, so a packet with a corrupt length
stops that lane instead of running it into the next subpacket, and ``STATUS``
bit 7 becomes HOLD, a sticky bit set by such a hold and cleared by writing 1.
A held lane stays held until a flush. The specification gives the details
(Otranto-XSFE specification, Spare cells and the B0 stepping).

B0's views come from its own layout and its own sign-off run, so its models,
parasitics and reports differ from A0's and must be taken as a set.
``make xor-below-metal1`` compares the two revisions' GDS on every layer
below Metal1, flattened, with ``scripts/xor_below_metal1.py``. It compares
the kit's front-end layers (wells, buried layers, active, gate oxide, poly,
implants, silicide block and contacts, with every purpose of each) and fails
on any difference, on a layer that the kit does not name, and on an input
that can't be read. On the full GDS it takes about 5 minutes on two threads.

Density and fill
----------------

The block's GDS carries no fill. The kit's density rules, run on it by the
sign-off's drc (``make density``, on run r33's GDS in that run and on run
r26's in run r30), find every layer but GatPoly under its minimum and no layer
over its maximum:

==========  ==========  ==========  ==================  ===================
layer       r33         r26         r26 filled (below)  the kit's minimum
==========  ==========  ==========  ==================  ===================
Activ       34.75%      34.68%      35.40%              35%
GatPoly     18.27%      18.30%      18.74%              15%
Metal1      30.48%      30.39%      31.51%              35%
Metal2      18.92%      17.76%      24.07%              35%, and 25% a window
Metal3      22.95%      22.28%      25.89%              35%, and 25% a window
Metal4      21.71%      22.19%      28.40%              35%, and 25% a window
Metal5      13.35%      12.25%      22.09%              35%, and 25% a window
TopMetal1   5.78%       5.78%       32.50%              25%
TopMetal2   0.00%       0.00%       47.43%              25%
==========  ==========  ==========  ==================  ===================

The filled column is a copy of run r26's GDS filled by the kit's own fill script at
its batch settings, over the whole outline (``make density-filled``): that
fill breaks no rule of the main deck and LVS stays clean, so the block takes
the kit's fill as it is. It brings Activ and both top metals into range, but
Metal1 to Metal5 stay under the 35% global minimum, and Metal2 to Metal5
under the 25% minimum in 46 windows of 800 by 800 um. The chip's fill over
this block must therefore be denser on Metal1 to Metal5 than the script's
batch spacing (1.5 um between squares on Metal1 and Metal2, 2.0 um above),
or the rest of the chip must carry the global figure. Since the abstract
blocks Metal1 to TopMetal1 over the whole outline, fill on those layers is
added to the merged GDS, inside the outline, not by the chip's router.

Not checked
-----------

The following was not done or not checked, and chip integration should
allow for it.

* Neither revision is signed off. Both revisions' sign-offs (run r33) leave
  only the mutants check open, on a fault of the check. Both revisions'
  views were built by that run, and their layers below Metal1 compare equal.
* Global routing of A0 ends 3 tracks over on 3 gcell edges at the macro
  column's edges (run r33). Detailed routing closed with no violation.
* The kit's extra DRC rules ran outside the whole sign-off on run r26's GDS:
  every part of them and the front-end, back-end and well decks ended with no
  marker (record of run r27). The density rules were run outside it on the
  same GDS (run r30): the block's Metal1 to Metal5 stay under the kit's
  minimum even with the kit's fill script's fill (Density and fill, above).
  No denser fill was tried. On run r33's GDS the density rules give the same
  result as built (run r33), and neither the extra rules nor the fill ran on
  it.
* Crosstalk noise is not analysed. Before and after detailed routing the
  layout tool estimates that switching neighbours could move 16 to 24 nets
  into set or reset pins by up to 0.74 of the supply (0.68 routed), the
  worst named being links of the core reset tree's repeater chain
  (``sg13g2_buf_8`` to ``sg13g2_buf_8`` over several hundred micrometres;
  run r30's log, and the same on run r33's, up to 0.75). On run r33's routed
  layout nets of the core reset tree couple up to 72% of their capacitance
  and of the scan enable tree up to 74% (``make control-coupling``, a
  charge-sharing bound without the drivers). No noise analysis was run, and a
  glitch there would clear flops or capture scan data.
* No chip-level run has used the abstract or the timing models, so neither
  has been compared with flat timing of the block inside a chip.
* The layout tool leaves path exceptions with ``-through`` or ``-to`` out of
  the models. The bounds between the two clocks and the hold exceptions
  between them are therefore missing, and the models may be tighter than the
  block on those crossing paths. The reset ports' arcs in the models were not
  compared with the constraints' maximum delay.
* At the slow corner the written constraints may reference another port
  register than the sign-off chose for the same mean. Run r33's read the
  worst setup slack 3 ps below the sign-off's, and the cause of that
  difference was not traced.
* There are no typical-corner models, no netlist with supply connections and
  no transistor-level netlist of the block.
* The antenna figures in the abstract are the layout tool's. The chip's nets
  into the block have not been checked against the kit's antenna rules.

Run r18: A0 closing run, and B0 on its routed layout
====================================================

Run r18 is the flow of commit ``836d8cb``: run r16's stages up to global routing (eight threads), run r17's
detailed routing (eight threads), and the extraction, ECO and final report again (six threads), with each
corner's wire capacitance read as the sign-off reads it. ``make signoff`` then ran on it from a checkout of that
commit (``SIGNOFF_ARGS=--record``), which wrote ``runs/signoff.csv``: A0's whole sign-off, the project's own
checks of A0, B0's ECO, B0's whole sign-off, B0's own checks, the layer check of the two revisions and the
hand-off views.

A0's sign-off
-------------

``SIGNOFF OPEN xsfe (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels,
record``. Every timing, electrical, layout and deck check passes:

============================================  =================================================
figure                                        r18 (A0)
============================================  =================================================
setup, func, slow / typical / fast corner     +0.072 / +1.687 / +2.269 ns
setup, shift, slow / typical / fast corner    +0.176 / +2.483 / +3.705 ns
hold, worst of every mode and corner          +0.106 ns (fast corner)
worst ``lane_ready`` path of each lane        +0.869, +0.877, +0.784, +0.907, +0.694, +0.869,
                                              +0.642, +0.992 ns (lanes 0 to 7)
electrical (slew, capacitance, fanout)        all 19 items pass
DRC (main rules), LVS, routing, antennas      0 markers, clean, 0 violations, pass
static IR drop                                0.47% (5.7 mV)
power, sustained run, typical corner          153.6 mW (clock 42.4, macros 6.1)
clock slew at registers, typical              61 ps
placed cells, utilization                     121,079, 66.9%
coverage                                      96.96% of lines, 95.78% of branches
============================================  =================================================

The flow's own final report read +0.072 ns setup at the slow corner and +0.106 ns hold at the fast one, the
sign-off's figures exactly: the flow's worst slack lies within 0.001 ns of the sign-off's on this layout (runs
r15 to r17 give the steps). Both modes keep the 0.05 ns that the specification's B0 stepping needs.

IR drop rose from 0.18% (r15) to 0.47% with the one-cut stacks, against the specification's 3%.

The project's own checks of A0
------------------------------

Route check, supply feed points, insertion delay (2.637 ns at most, mean 2.276 ns; the macro branch 0.406 ns
ahead of its registers; port registers within 0.088 ns of their mean), scan shift (17 of 17 chains), reset (0 of
18 control outputs unknown), idle power and equivalence are listed below with B0's. The floorplan check failed
on one item, ``layers``: the one-cut stacks carry the grid builder's DRCFILL patches of under 1 um on Metal2 to
Metal4, which the check took for supply wires. The check was mended (commit ``ac9d60f``); run again on r18's final
DEF it passes every item, and it fails a copy with one Metal3 supply stripe added.

Cells added by the layout
-------------------------

==============================================  ========  ========  ========
class (``scripts/cell_classes.py``)             r14       r15       r18
==============================================  ========  ========  ========
synthesized logic                               70,227    75,112    75,199
synthesized flops                               15,110    15,110    15,110
clock tree                                      3,087     2,870     2,653
control trees (scan enable, core reset)         0         3,459     3,776
hold repair                                     7,399     2,247     3,359
setup repair: buffers                           23,744    7,609     7,202
setup repair: rebuilt logic                     6,368     2,668     2,535
slew, capacitance, fanout and length repair     3,632     4,179     4,182
port buffers                                    792       791       791
spare ties                                      3,300     2,940     2,940
spare cells                                     2,970     2,646     2,646
macro ties                                      3,556     672       672
antenna diodes                                  0         10        14
all but fill                                    140,199   120,327   121,093
==============================================  ========  ========  ========

Synthesis gives 96,799 cells; the layout adds 25%. The largest macro output load is 11.2 fF (bank 3
``B_DOUT[27]``, 35 um of wire) at the slow corner's scale.

Global routing
--------------

r18's global routes are r16's: 7 tracks over on 7 edges, and 14 on 14 after the repair's incremental route, at
the mouths of four channels on the column's east side. The pending row ``spec:global_route`` stays with that
figure.

B0 on r18
---------

``make b0-eco`` ran B0's two stages on r18's final database: the fetch hold took 17 spare cells (8 NOR2, 9
inverters) and HOLD 26 (2 scan flops, 5 NOR2, 3 NAND2, 1 AND-OR-invert, 1 MUX2, 14 inverters), each within the
specification's 30; no cell was added, moved, resized or removed, and the router rerouted 141 nets with no
violation and no antenna fault. B0's whole sign-off (``signoff/xsfe_b0.toml``):

``SIGNOFF FAIL xsfe_b0 (not signed off): 27 passed; failed: frozen, slack, faults, record; open: mutants``.

- slack: func setup at the slow corner -0.041 ns on 4 of 31,248 endpoints, lane 2's ``end_of_subpacket``
  through the stage's spare NOR2 and inverter to the lane's output data registers. The flag's X1 register now
  drives 139 fF and the spare inverter 124 fF of the moved stall loads. The stage's own report, on the layout
  tool's extraction, read +0.225 ns, so it did not see the miss. Every other setup and hold item passes (hold
  +0.106 ns, shift +0.176 ns). This stands in ``signoff/pending`` as ``xsfe_b0:slack``.
- frozen: the configuration named the signal layers as frozen, where they are the layers that a metal-only
  change may route on. With the grid's TopVia1 and TopMetal1 frozen instead, the check run again on the same
  layout passes 8 of 8: placement, base layers, clock tree, pins, ports, outline and the two grid layers.
- faults: A0's planted fault patches changed ``rtl/``, which B0's bench never reads. ``make b0-sources`` now
  aims them at the patched copy, and the check run again passes 5 of 5.
- record: ``runs/signoff.csv`` has no B0 row yet; a whole run with ``SIGNOFF_ARGS_B0=--record`` writes one.

DRC (main rules), LVS, routing, antennas, IR drop (0.47%), power (153.6 mW), electrical, crossings, equiv and rtl
(against the patched RTL), coverage (96.98% and 95.81%) and the bench (0.858 groups a cycle, fetch latency 9)
pass. The project's own checks of B0: equivalence with the patched RTL passes (57 s), insertion delay 2.447 ns
(on the stages' own extraction, nominal), scan shift 17 of 17 on A0's chains, reset 0 of 18 unknown, idle power 8.40% of sustained (A0: 8.40%). The
layer check of the two GDS files passes: every layer below Metal1 that either holds (Activ, GatPoly, Cont, pSD,
NWell) is equal, flattened, in 178 s. The
floorplan check failed only its ``layers`` item, as A0's did, before the check was mended; run again on B0's
final DEF it passes every item (spares 2.19%, 6 kinds, 8 of 8 lanes, 294 spare flops on shared leaves).

The kit's extra DRC rules
-------------------------

The sign-off's DRC was run once more on r18's A0 GDS with the extra rules on and every time-out twelve times
longer (``patience = 12`` in a copy of ``signoff/xsfe.toml`` with ``extra_rules = true``; ``signoff run -j 1
--only drc``), on one core beside the runs above. The main rules' part had finished; the extra rules ran for 75
minutes without writing a result, and the run was stopped unfinished. No marker of the extra rules is known.

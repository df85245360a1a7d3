Run r25: the closing run of both revisions
==========================================

Run r25 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record SIGNOFF_ARGS_B0=--record`` on a clean checkout of
commit ``d575904``, with an empty build folder: synthesis, A0's layout to GDS, A0's whole sign-off, the
project's own checks of A0, B0's two ECO stages on A0's routed database, B0's whole sign-off, B0's own checks,
the comparison of the two revisions' layers below Metal1, and the hand-off views of both. It wrote both
revisions' figures to ``runs/signoff.csv``. Its flow is run r20's x13 with the reset trees' leaves at seven
sinks and the B0 stages of commits ``0f5d9cf`` and ``d575904`` (record ``runs/r20_routing_and_trees.rst``).
The continuous-integration command ran on a clean clone of the same commit beside it: 13 steps passed, none
failed, in 31 minutes.

A0's sign-off
-------------

``SIGNOFF OPEN xsfe (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels,
record``.

============================================  =================================================
figure                                        r25 (A0)
============================================  =================================================
setup, func, slow / typical / fast corner     +0.167 / +1.636 / +2.257 ns
setup, shift, slow / typical / fast corner    +1.645 / +3.483 / +4.506 ns
hold, worst of every mode and corner          +0.101 ns (fast corner, both modes)
electrical (slew, capacitance, fanout)        all 19 items pass
DRC (main rules), LVS, routing, antennas      0 markers, clean, 0 violations, pass
static IR drop                                0.53% (6.4 mV)
power, sustained run, typical corner          154.8 mW (clock 42.8, macros 6.1)
clock slew at registers, typical              56 ps
placed cells, utilization                     120,013, 67.6%
coverage                                      96.96% of lines, 95.78% of branches
============================================  =================================================

The flow's own final report reads +0.167 ns setup at the slow corner and +0.101 ns hold at the fast one, the
sign-off's figures. Shift, which failed by 0.455 ns in run r21 on the raw reset's chains, now has +1.645 ns.
Both modes keep the 0.05 ns that the B0 stepping needs.

The project's own checks of A0: supply feed points match the configuration (648 VDD and 675 VSS points); route
check pass (0 router violations, 0 antenna faults); floorplan and spare check, every item passes (channels 106
um, back gaps 10 um, chains of 959 and 960 flops and a ring chain of 55, 2,646 spare cells or 2.20% of
instances in 6 kinds, 294 spare flops all on shared leaves); insertion delay 2.382 ns at most (mean 2.138 ns,
the macro branch 0.356 ns ahead of its registers, port registers within 0.089 ns of their mean); scan shift 17
of 17 chains; reset 0 of 18 control outputs unknown; idle power 8.36% of sustained; the final netlist is
equivalent to the RTL.

Global routing ended 7 tracks over its adjusted capacity on 7 gcell edges after the repair's incremental route
(7 on 7 before it), none short of free tracks: 3 horizontal edges in the gcell column that the macros' east edge
cuts (x 1108.8 to 1116.0 um) at the east mouths of the channels of banks 6 and 7, of the line store and of banks
4 and 5, and 4 vertical edges at the upper corner of banks 4 and 5's channel. ``runs/congestion_r25.png`` is the
map by layer (Metal2 to Metal5 from left to right), drawn by ``scripts/congestion_map.py`` from r25's guides as
in run r16.

Cells added by the layout
-------------------------

==============================================  ========  ========
class (``scripts/cell_classes.py``)             r18       r25
==============================================  ========  ========
synthesized logic                               75,199    75,879
synthesized flops                               15,110    15,110
clock tree                                      2,653     2,831
control trees (scan enable, core reset)         3,776     4,661
hold repair                                     3,359     3,371
setup repair: buffers                           7,202     5,783
setup repair: rebuilt logic                     2,535     2,243
slew, capacitance, fanout and length repair     4,182     3,081
port buffers                                    791       791
spare ties                                      2,940     2,940
spare cells                                     2,646     2,646
macro ties                                      672       672
antenna diodes                                  14        5
all but fill                                    121,093   120,027
==============================================  ========  ========

The control trees grew by 885 cells: the reset tree's leaves take seven sinks (307 more leaves than at eight),
the two trees have 238 repeaters, and the repairs now leave all of their cells as planned.

B0 on r25
---------

``make b0-eco`` ran B0's two stages on r25's final database: the fetch hold took 15 spare cells (14 NAND2, 1
inverter) and HOLD 26 (2 scan flops, 8 NAND2, 2 NOR2, 1 MUX2, 13 inverters), each within the specification's 30;
no cell was added, moved, resized or removed, and the router rerouted 57 and 68 nets with no violation and no
antenna fault. Each stage's own report, on the sign-off's extractor with the corners' scale, read +0.166 ns and
+0.164 ns setup and +0.101 ns hold. B0's whole sign-off (``signoff/xsfe_b0.toml``):

``SIGNOFF OPEN xsfe_b0 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record``.

============================================  =================================================
figure                                        r25 (B0)
============================================  =================================================
setup, func, slow / typical / fast corner     +0.165 / +1.636 / +2.257 ns
setup, shift, slow / typical / fast corner    +1.643 / +3.482 / +4.505 ns
hold, worst of every mode and corner          +0.101 ns (fast corner)
electrical, DRC (main rules), LVS, routing    every item passes, 0 markers, clean, 0 violations
frozen (placement, base layers, clock tree,   8 of 8
pins, ports, outline, TopVia1, TopMetal1)
equiv and rtl against the patched RTL         pass
static IR drop, power                         0.53% (6.4 mV), 154.8 mW
coverage (patched bench)                      96.98% of lines, 95.81% of branches
planted faults (aimed at the patched copy)    5 of 5
============================================  =================================================

B0's own checks: its final netlist is equivalent to the patched RTL (the project's check); floorplan and spare
check, every item passes; insertion delay 2.382 ns at most (mean 2.139 ns, extracted by the sign-off's extractor
at the slow corner's scale); scan shift 17 of 17 chains; reset 0 of 18 control outputs unknown; idle power
8.36% of sustained. The layer check compared A0's and B0's GDS on every layer below Metal1 that the kit names:
Activ, GatPoly, Cont, pSD and NWell hold shapes and are equal, and every other such layer is empty in both
(``XOR PASS``). The hand-off views of both revisions were written to ``build/handoff/A0`` and
``build/handoff/B0`` with their checksums.

What stays open
---------------

- mutants, in both sign-offs: the 'tool:' row, unchanged (runs f03 and r19);
- global routing: 7 tracks over on 7 edges (``spec:global_route``, trials in run r20);
- the codestream syntax against the standard's text (``spec:codestream_syntax``);
- the kit's extra DRC rules: ``make extra-drc`` ran on r25's GDS beside the run, on one core with every time-out
  twenty times longer, and had written no result after more than 110 minutes; no marker of them is known.


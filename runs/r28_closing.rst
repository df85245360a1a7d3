Run r28: a closing run with Metal2 and Metal3 keeping back one track less (not taken)
=====================================================================================

Run r28 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record SIGNOFF_ARGS_B0=--record`` on a clean checkout of
commit ``bdeedc8``, with an empty build folder: synthesis, A0's layout to GDS, A0's whole sign-off, the
project's own checks of A0, B0's two ECO stages on A0's routed database, B0's whole sign-off and own checks,
the comparison of the two revisions' layers below Metal1, and the hand-off views of both. It wrote both
revisions' figures to ``runs/signoff.csv``. Its flow differs from run r26's in the global routing stage alone:
the layer adjustments 0.20 / 0.15 / 0.05 / 0.10 (Metal2 to Metal5; trial a of run r27) and the stage's own
overflow figures. Only that stage reads the adjustments, and the placed and clock-tree layouts equal r26's to
the byte (``cts.def``).

Global routing and detailed routing
-----------------------------------

============================================  ================  ================
route                                         r26               r28
============================================  ================  ================
first whole route                             0                 0
incremental update after the repairs          1 track, 1 edge   0
whole route after the repairs (the guides)    0                 0
detailed routing, violations left             0                 0
ECO stage, violations left                    0                 0
============================================  ================  ================

``runs/congestion_r28.png`` is the map by layer (Metal2 to Metal5 from left to right), drawn by
``scripts/congestion_map.py`` from r28's guides with r28's adjustments. The map's own count (a net's guide
against the tracks of each gcell it crosses, coarser than the router's) puts 609, 30, 323 and 0 gcells of
Metal2 to Metal5 over their capacity, against 665, 46, 354 and 0 for r26's guides with r26's adjustments.

A0's sign-off
-------------

``SIGNOFF OPEN xsfe (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels,
record``.

============================================  ===========================  ===========================
figure                                        r26 (A0)                     r28 (A0)
============================================  ===========================  ===========================
setup, func, slow / typical / fast corner     +0.114 / +1.585 / +2.187 ns  +0.072 / +1.559 / +2.186 ns
setup, shift, slow / typical / fast corner    +1.429 / +3.269 / +4.307 ns  +1.695 / +3.446 / +4.422 ns
hold, worst of every mode and corner          +0.074 ns (fast corner)      +0.080 ns (fast corner)
electrical (slew, capacitance, fanout)        19 of 19 items               19 of 19 items
DRC (main rules), LVS, routing, antennas      0, clean, 0, pass            0, clean, 0, pass
static IR drop                                0.43% (5.2 mV)               0.45% (5.4 mV)
power, sustained run, typical corner          156.0 mW (clock 43.8)        155.5 mW (clock 43.8)
clock slew at registers, typical              56 ps                        56 ps
placed cells, utilization                     120,993, 67.9%               120,856, 67.8%
wire length                                   8,346,540 um, 967,224 vias   8,364,165 um, 991,508 vias
============================================  ===========================  ===========================

The slow corner's worst setup path is now in the parser, ``u_parser.window_data[5]`` to
``u_parser.window_data[105]`` (+0.072 ns); r26's was in the crossbar (+0.114 ns), and r28's lane count paths
follow at +0.095 ns and more. The repairs at global route work on the routes' parasitics, and with other
routes they made other choices (163 fewer hold buffers, 54 fewer rebuilt cells). Both modes keep the 0.05 ns of
setup and hold that the B0 stepping needs. The flow's own final report reads +0.072 ns setup at the slow
corner, as the sign-off does.

=============================================  ========  ========
class (``scripts/cell_classes.py``)            r26       r28
=============================================  ========  ========
synthesized logic                              75,124    75,195
synthesized flops                              15,110    15,110
clock tree                                     2,663     2,663
control trees (scan enable, core reset)        4,661     4,661
hold repair                                    3,488     3,326
setup repair: buffers                          5,733     5,751
setup repair: rebuilt logic                    3,085     3,031
slew, capacitance, fanout and length repair    4,072     4,062
port buffers                                   791       791
spare ties                                     2,940     2,940
spare cells                                    2,646     2,646
macro ties                                     672       672
antenna diodes                                 8         8
all but fill                                   121,007   120,870
=============================================  ========  ========

The project's own checks of A0: supply feed points match the configuration (648 VDD and 675 VSS points); route
check pass (overflow 0, 0 and 0, 0 router violations, 0 antenna faults); floorplan and spare check, every item
passes; insertion delay 2.446 ns at most (mean 2.168 ns, the macro branch 0.405 ns ahead of its registers, port
registers within 0.073 ns of their mean); scan shift 17 of 17 chains; reset 0 of 18 control outputs unknown;
idle power 8.29% of sustained; the final netlist is equivalent to the RTL (46 s).

B0
--

``make b0-eco`` ran B0's two stages on r28's final database: the fetch hold took the same 15 spare cells as on
r26 (14 NAND2, 1 inverter) and HOLD the same 30 (2 scan flops, 6 NAND2, 4 NOR2, 1 MUX2, 17 inverters), and the
router rerouted 57 and 76 nets with no violation. B0's whole sign-off:

``SIGNOFF OPEN xsfe_b0 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record``.

============================================  ===========================  ===========================
figure                                        r26 (B0)                     r28 (B0)
============================================  ===========================  ===========================
setup, func, slow / typical / fast corner     +0.116 / +1.585 / +2.188 ns  +0.029 / +1.559 / +2.186 ns
setup, shift, slow / typical / fast corner    +1.429 / +3.269 / +4.307 ns  +1.695 / +3.446 / +4.422 ns
hold, worst of every mode and corner          +0.074 ns (fast corner)      +0.080 ns (fast corner)
static IR drop, power                         0.43%, 156.0 mW              0.45%, 155.5 mW
coverage (patched bench)                      96.98% / 95.81%              96.98% / 95.81%
============================================  ===========================  ===========================

B0's worst setup path at the slow corner is lane 2's HOLD path, ``gen_lane[2].u_lane.end_of_subpacket`` to
``gen_lane[2].u_lane.top[0]``, at +0.029 ns; the next is A0's parser path (+0.072 ns). The spare cells and their
places are r26's, where B0's worst path had +0.116 ns, so this path lost at least 87 ps to the wires and the
repaired logic around it; it was not traced further. B0's own checks: equivalent to the patched RTL (50 s); floorplan and spare check, every item
passes; insertion delay 2.446 ns at most (mean 2.168 ns); scan shift 17 of 17 chains; reset 0 of 18 control
outputs unknown; idle power 8.29% of sustained. The layer check found A0's and B0's layers below Metal1 equal
(``XOR PASS``, 5 layers compared). The hand-off views of both revisions were written; read with all their lines,
the slow ``func`` constraints give setup +0.0720 ns against the sign-off's +0.0722 ns. The whole run took 2 hours
47 minutes beside other work and ended ``20 passed, 0 failed``. Its ``--record`` figures stayed in its own
checkout: ``runs/signoff.csv`` keeps run r26's.

Decision
--------

Run r28 holds every target and ends global routing at 0 with more margin than r26 (run r27's draws), but its
timing margins are smaller: A0's setup +0.072 ns against +0.114, and B0's +0.029 ns, below the 0.05 ns that A0
keeps for the stepping, against +0.116. The global route of r26 also ends at 0. Run r26 therefore stays the
closing run, and the flow goes back to r26's adjustments (commit ``233936d``); with them the global routing
stage writes r26's guides to the checksum (run r27). Trial a remains the first candidate where a later change
moves the placement and global routing has to be closed again; its cost in timing was not traced beyond the
paths above.

The layers below Metal1 of r26's and r28's A0 differ (Activ, GatPoly, Cont, pSD and NWell, by the project's
layer check): the repairs at global route placed other cells. The kit's extra DRC rules were started twice on
r28's GDS, stopped first by the memory guard that protects a closing run and then by this decision; none of
their parts ended.

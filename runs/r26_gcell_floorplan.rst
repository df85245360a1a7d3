Run r26: the macro column on the global router's gcells, and the closing run
============================================================================

Where run r25 left global routing
---------------------------------

Run r25 ended global routing 7 tracks over its adjusted capacity on 7 gcell edges, and run r20's trials had
seen 3 to 55 with the placer's draw. The global router's gcells are squares of 7.2 um from the die's origin
(15 tracks of 0.48 um; its congestion reports give them so). Reading r25's layout against that grid:

- Each macro's pins (0.26 um deep, on Metal2) lie on its pin edge, and the gcell row that holds them is the first
  that a channel's nets use. Where that row lay mostly over the macro, it kept few tracks: the rows of bank 7,
  line memory 1 and bank 5 were 65%, 81% and 97% macro, and the three horizontal overflows of r25 were in
  exactly those rows (y = 936.0, 1324.8 and 1720.8 um), at the east mouths.
- The column's east edge (x = 1112.75 um) cut the gcell column 1108.8 to 1116.0 um 55% of the way across, and
  that column kept 8 of the usual 22 vertical tracks at the channel corners.
- The nets that left each channel's east mouth, counted on r25's guides at x = 1116.0 um: 313 for the line
  memories' channel, whose rows there were nearly all at their capacity, against 149 to 253 for the bank
  channels. Only 3 to 38 nets of a channel crossed the whole column; the rest start or end in the channel.

Trials
------

Each idea was judged at global route on a copy of the flow (``make route-global``, three threads, from the
floorplan on). Figures are tracks over the adjusted capacity after the repairs' route (the incremental update up to t8's first
figure, a whole route from t8's second figure on); "draws" are the placer's
seeds 1, 2 and 3 (``global_placement -random_seed``), run only to see how far one setting's figure moves.
Where two figures stand, the first is after the first route. The layer adjustments are written Metal2 / Metal3 /
Metal4 / Metal5.

=====  ===============================================================  ========================================
trial  change                                                           figure (draws 1, 2, 3)
=====  ===============================================================  ========================================
t1     pin edges 1.0 um inside the channel-side gcell row (bank         630 on 333 edges (draw 1): 450 cells stood
       channels 106 um, back gaps 8.86 um)                              in the 18.3 um strip under bank 11
t2     t1, and the strips between the column's ends and the core        14, 37 (draws 1, 2)
       blocked
t3     t2, and the line memories' channel 16 gcells (113.2 um)          9, 5, 40
t4     t3, and adjustments 0.30 / 0.30 / 0.10 / 0.15                    6 (draw 1)
t5     t3's tree (draw 1), first route, router settings alone           as t3: 4; timing weighting off: 4; 200
                                                                        rounds: 4; 0.30/0.25/0.05/0.10: 2;
                                                                        0.25/0.20/0.05/0.10: 1;
                                                                        0.30/0.30/0.05/0.15: 1; 0.40/0.30/0/0.15: 2
t6     t3, and adjustments 0.25 / 0.20 / 0.05 / 0.10                    4, 0, 21
t7     t3, and the middle of each channel blocked (7 rows open          2,127, 1,991, 971; setup -1.60 ns at
       beside each pin edge)                                            global route: dropped
t8     t6, and the column's east edge on a gcell line (x = 1116.0)      1, 5, 15 (incremental update after the
                                                                        repairs); 1, 0, 3 routed whole
t9     t8 with the east edge 2.2 um into its gcell column, routed       0, 2, 4
       whole after the repairs
t10    t8, bank channels 16 gcells (113.2 um), the line memories'       1, 2, 9
       17 (120.4 um), back gaps 1.66 um
t11    t8, and the crossbar's, dispatch's and lanes' registers held     setup -1.06, -1.21, -1.26 ns at the clock
       to the east strip by a region                                    tree: dropped
t12    t8, and the TopMetal1 straps 6.88 um further west, so that       1, 2, 0 (the third read as 4 here
       no rail stack stands in the gcell column beside the column's     first; run r27's record): dropped
       east edge (the strap at x = 1119.88 um took a track of it)
=====  ===============================================================  ========================================

What the trials showed:

- With the pin rows on the channels' side and the east edge on a gcell line, the first route ended at 0 on all
  three draws of t8; the overflow comes back when the repairs at global route (about 1,400 resized cells and
  800 hold buffers, then legalization) are routed by the incremental update, which keeps the other nets' routes:
  37, 69 and 220 tracks, which its own passes brought down to 1, 5 and 15. Routed again from scratch, the same
  databases end at 1, 0 and 3.
- Wider channels do not help by themselves (t10): the global router fills them. At 113.2 um the bank channels
  carried 229 to 365 nets out of their east mouths, and 46 to 94 of them crossed the whole column, against 3 to
  47 at 106 um. Which draw puts more of the logic across the column decides it: the placer puts 93 to 99.7% of
  the dispatch's registers and about 13% of the lanes' in the west strip, and draw 3 carries about a third more
  nets through every channel than draw 1. Holding those registers to the east strip (t11) costs over 1 ns of
  setup.
- A hard blockage in the channels' middles (t7) wrecks both routing and timing: the repairs' buffers and the
  legalizer then have no room beside the pins.
- Settings of the router alone (t5) move the figure by a track or two, and no setting held zero on every draw:
  whatever is left lies on a few edges of the pin rows and of the first gcell columns beside the column's edges,
  one track over each, with free tracks beside it. Tracks freed there (t12, and the lower adjustments of t5) are
  taken by nets that the router then leads closer to the column, and the figure stays between 0 and 4.

The flow takes t8: the column's pin edges and east edge on the gcells, the line memories' channel 113.2 um, the
column's end strips blocked (commit ``f822590``), the adjustments from the measured pin access and a whole
route after the repairs (commit ``5df475c``). The floorplan check holds the new rules; on r25's layout it fails
four items (channels, pin_rows, east_edge, ends), which shows that it reads them.

Pin access, measured: in r25's routed layout, wires under 3 um took 4.1% of Metal2's tracks over the core and
4.9% in the band 1112.75 to 1260 um east of the column, 1.7% and 2.5% of Metal3's, 0.3% and 0.5% of Metal4's and
0.1% and 0.3% of Metal5's (``flow/settings.tcl`` gives the adjustments that follow from them). In the same band
the detailed router used 37% of Metal2's tracks and 63% of Metal4's.

On the flow of ``5df475c`` at eight threads (copy g1 of the closing run's layout), detailed routing ended with
no violation in 2 minutes, the ECO with none, and the sign-off's slack and electrical checks (``--only
slack,electrical``) passed 39 of 39 and 19 of 19 items: setup +0.114 ns, hold +0.074 ns.

The closing run
---------------

Run r26 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record SIGNOFF_ARGS_B0=--record`` on a clean checkout of
commit ``7ad1da1``, with an empty build folder: synthesis, A0's layout to GDS, A0's whole sign-off, the
project's own checks of A0, B0's two ECO stages on A0's routed database, B0's whole sign-off and own checks,
the comparison of the two revisions' layers below Metal1, and the hand-off views of both. It wrote both
revisions' figures to ``runs/signoff.csv``. Its layout equals the copy g1 above, to the track.

A0's sign-off: ``SIGNOFF OPEN xsfe (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt,
levels, record``.

============================================  ===========================  ===========================
figure                                        r25 (A0)                     r26 (A0)
============================================  ===========================  ===========================
setup, func, slow / typical / fast corner     +0.167 / +1.636 / +2.257 ns  +0.114 / +1.585 / +2.187 ns
setup, shift, slow / typical / fast corner    +1.645 / +3.483 / +4.506 ns  +1.429 / +3.269 / +4.307 ns
hold, worst of every mode and corner          +0.101 ns (fast corner)      +0.074 ns (fast corner)
electrical (slew, capacitance, fanout)        19 of 19 items               19 of 19 items
DRC (main rules), LVS, routing, antennas      0, clean, 0, pass            0, clean, 0, pass
static IR drop                                0.53% (6.4 mV)               0.43% (5.2 mV)
power, sustained run, typical corner          154.8 mW (clock 42.8)        156.0 mW (clock 43.8)
clock slew at registers, typical              56 ps                        56 ps
placed cells, utilization                     120,013, 67.6%               120,993, 67.9%
wire length                                   n/a                          8,346,540 um, 967,224 vias
global routing, after the repairs             7 tracks on 7 edges          0 (read as 1 here first; run r27)
============================================  ===========================  ===========================

Both modes keep the 0.05 ns of setup and hold that the B0 stepping needs. The flow's own final report reads
+0.114 ns setup at the slow corner, as the sign-off does, and +0.110 ns hold at the fast corner, where the
sign-off reads +0.074 ns. Global routing's first route ended with no overflow, and so did the whole route
after the repairs' cells, whose guides the detailed router followed. This record first gave that route 1 track
over on one vertical edge (x 1116.0 to 1123.2 um, y 1821.6 um): the congestion report held the incremental
update's marker, not that route's (run r27's record, which removes ``spec:global_route`` from the pending list). ``runs/congestion_r26.png`` is the map by layer
(Metal2 to Metal5 from left to right), drawn by ``scripts/congestion_map.py`` from r26's guides; against
``runs/congestion_r25.png`` the band beside the column's east edge on Metal2 is narrower and cooler.

The project's own checks of A0: supply feed points match the configuration (648 VDD and 675 VSS points); route
check pass (0 router violations, 0 antenna faults); floorplan and spare check, every item passes (channels 106
um and 113.2 um for the line memories, back gaps 8.86 um, pin edges 1.0 um inside their gcell rows, the east
edge on the gcell line at 1116.0 um, both end strips blocked, chains of 959 and 960 flops and a ring chain of
55, 2,646 spare cells or 2.19% of instances in 6 kinds, 294 spare flops all on shared leaves); insertion delay
2.475 ns at most (mean 2.180 ns, the macro branch 0.401 ns ahead of its registers, port registers within 0.082
ns of their mean); scan shift 17 of 17 chains; reset 0 of 18 control outputs unknown; idle power 8.25% of
sustained; the final netlist is equivalent to the RTL.

==============================================  ========  ========
class (``scripts/cell_classes.py``)             r25       r26
==============================================  ========  ========
synthesized logic                               75,879    75,124
synthesized flops                               15,110    15,110
clock tree                                      2,831     2,663
control trees (scan enable, core reset)         4,661     4,661
hold repair                                     3,371     3,488
setup repair: buffers                           5,783     5,733
setup repair: rebuilt logic                     2,243     3,085
slew, capacitance, fanout and length repair     3,081     4,072
port buffers                                    791       791
spare ties                                      2,940     2,940
spare cells                                     2,646     2,646
macro ties                                      672       672
antenna diodes                                  5         8
all but fill                                    120,027   121,007
==============================================  ========  ========

The layout took 980 more cells than r25's, most of them in the slew and length repair (991 more) and the rebuilt
logic (842 more). The macros moved by up to 4.9 um in y and 3.25 um in x, which gives the placer another draw;
where the growth comes from was not traced.

B0
--

``make b0-eco`` ran B0's two stages on r26's final database: the fetch hold took 15 spare cells (14 NAND2, 1
inverter) and HOLD 30 (2 scan flops, 6 NAND2, 4 NOR2, 1 MUX2, 17 inverters), each within the specification's
30, the second with none to spare (26 on r25). No cell was added, moved, resized or removed, and the router
rerouted 57 and 76 nets with no violation and no antenna fault. Each stage's own report, on the sign-off's
extractor with the corners' scale, read +0.114 ns and +0.115 ns setup. B0's whole sign-off
(``signoff/xsfe_b0.toml``):

``SIGNOFF OPEN xsfe_b0 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record``.

============================================  ===========================  ===========================
figure                                        r25 (B0)                     r26 (B0)
============================================  ===========================  ===========================
setup, func, slow / typical / fast corner     +0.165 / +1.636 / +2.257 ns  +0.116 / +1.585 / +2.188 ns
setup, shift, slow / typical / fast corner    +1.643 / +3.482 / +4.505 ns  +1.429 / +3.269 / +4.307 ns
hold, worst of every mode and corner          +0.101 ns (fast corner)      +0.074 ns (fast corner)
electrical, DRC (main rules), LVS, routing    every item passes            every item passes
frozen (placement, base layers, clock tree,   8 of 8                       8 of 8
pins, ports, outline, TopVia1, TopMetal1)
equiv and rtl against the patched RTL         pass                         pass
static IR drop, power                         0.53%, 154.8 mW              0.43%, 156.0 mW
coverage (patched bench)                      96.98% / 95.81%              96.98% / 95.81%
planted faults (aimed at the patched copy)    5 of 5                       5 of 5
============================================  ===========================  ===========================

B0's own checks: its final netlist is equivalent to the patched RTL (the project's check); floorplan and spare
check, every item passes; insertion delay 2.475 ns at most (mean 2.181 ns); scan shift 17 of 17 chains; reset 0
of 18 control outputs unknown; idle power 8.25% of sustained.

The layer check compared A0's and B0's GDS on every layer below Metal1 that the kit names: Activ, GatPoly,
Cont, pSD and NWell hold shapes and are equal, and every other such layer is empty in both (``XOR PASS``). The
hand-off views of both revisions were written to ``build/handoff/A0`` and ``build/handoff/B0`` with their
checksums; read with all their lines, the slow ``func`` constraints give setup +0.1138 ns against the sign-off's
+0.1142 ns. The whole run took 2 hours 17 minutes and ended ``20 passed, 0 failed``.

What stays open
---------------

- mutants, in both sign-offs: the 'tool:' row, unchanged (runs f03 and r19); its check, run alone once more
  before this run (``--only mutants``, sign-off 1.6d), fails on the same group (cycle 306, lane 4, job 4);
- global routing: 1 track over on 1 edge (``spec:global_route``), a misreading: the route ended at 0 (run
  r27);
- the codestream syntax against the standard's text (``spec:codestream_syntax``);
- B0's HOLD change takes all 30 spare cells that the specification allows;
- the kit's extra DRC rules (below).

The kit's extra DRC rules
-------------------------

``make extra-drc`` now runs them with eight jobs, which the sign-off splits into six parts of the extra rules
beside its front-end, back-end and well decks, up to four at once, in about 16 GB; on one job the whole deck ran
in one flat process and had written nothing after 165 minutes (run r25). A guard stopped them whenever the
machine's free memory fell under 6 GB, so that the closing run kept its memory.

- r25's GDS (started 19:30 beside other work): parts 1, 2, 3 and 5 of the extra rules ended with no marker
  (in 27 to 51 minutes each), as did the three main decks. Parts 0 and 4 were stopped after 144 minutes: part
  0 had reported 71 of its rules, part 4 its one rule (LU.c), all with no error, and neither had finished.
- r26's GDS, the closing layout: a first start was stopped after 53 minutes during B0's sign-off, with part 1
  finished (no marker, 30 minutes). A second start at 23:35, after the closing run and beside the CI run, had
  by 01:00 finished parts 1 and 2 of the extra rules (no marker, 32 and 51 minutes) and the back-end deck (no
  marker); parts 0, 4 and 5 and the well deck were still running, and part 3 and the front-end deck had not
  started. Parts 0 and 4 took over 144 minutes on r25's GDS.

So on the closing GDS parts 1 and 2 of the six are checked, with no marker; parts 0, 3, 4 and 5 are not. On
r25's GDS, a layout of the same cells with other placement and wires, parts 1, 2, 3 and 5 found none.
Run r27's record has the later runs on the closing GDS, in which every part ended with no marker.

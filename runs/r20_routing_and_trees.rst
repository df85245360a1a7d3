Runs r19 to r21: the rebuilt flow, global routing at the column's east edge, B0's fetch hold, the control trees
================================================================================================================

Run r19: the closing flow rebuilt
---------------------------------

Run r19 rebuilt the flow of commit ``0635ce6`` from an empty build folder on another machine of the same kind
(synthesis to the ECO, eight threads). Every figure equals run r18's: the flow's final report reads +0.072 ns
setup at the slow corner and +0.106 ns hold at the fast one, global routing ends 7 tracks over its adjusted
capacity on 7 gcell edges and 14 on 14 after the repair's incremental route, and the ECO ends with no
violation. The flow repeats exactly with its thread count pinned.

The sign-off's mutants check (``--only mutants``, sign-off 1.6d) ran again on the same sources: with no mutant
switched on, the ``workload`` run of its own netlist still fails at cycle 306 on lane 4, job 4 (tag 0200, data
0 where 04680546049202d6 is expected), the group that run f03 traced to the check's part-select below bit 0. The
pending row keeps its 'tool:' reason.

Run r20: global routing
-----------------------

Each idea was judged at global route on a copy of the flow (``make route-global``, three or four threads), from
the floorplan on. The figures are tracks over the adjusted capacity, with gcell edges, at the end of the first
route and after the repair's incremental route. Seeds other than the flow's own (``global_placement
-random_seed``) were run only to see how far one setting's result moves with the placement draw.

Reading the runs: every overflowed edge of r19 lies within 80 um east of the macro column, at the corners of
four channel mouths. 112 channel cells (read and write registers and macro ties, FIRM from global placement on)
stood up to 36 um east of the column's east edge (x = 1112.75 um): each macro's channel cells were laid from
west to east with a cursor, so those of the east-most pins were pushed past the macro's end into the mouth. The
guides of r20's x7 show where the demand is: 338 nets leave the line store's channel at its east mouth on Metal3
and Metal5 (176 of them on Metal3, whose adjusted capacity there is about 176), 243 to 289 nets each of the bank
channels beside it. The gcell column from 1108.8 to 1116.0 um holds the macros' east edge, so its horizontal
edges keep only 8 to 15 tracks where the gcells beside them have 20 to 23; most overflowed edges of every run
below are in it or in the first 50 um east of it.

=====  =======================================================  ==============  ==============  =================
run    change (cumulative from r19 unless stated)               first route     after repair    other seeds
=====  =======================================================  ==============  ==============  =================
r19    none                                                     7 (7)           14 (14)         n/a
x1     cells at most 50% dense 60 um east of each east mouth    legalization failed: 70 FIRM channel cells under
                                                                the blockage
x2     column's east edge and every channel on gcells           323 (250)       691 (363)       n/a
       (channels 108 um, back gaps 6.86 um)
x4     channel cells laid from both ends of each macro          5 (5)           5 (5)           n/a
x5     x4, and x1's density limit at the mouths                 101 (88)        93 (88)         n/a
x6     x4, and the column's east edge on a gcell boundary       243 (205)       205 (184)       n/a
x7     x4, and Metal2 adjustment 0.40 in place of 0.50          5 (5)           3 (3)           seed 2: 9 / 23
x8     x7, and the column's east edge on a gcell boundary       198 (169)       148 (125)       seed 2: 1 / 5
x9     x7, and channels on gcells (100.8 um, back gaps 14.06)   349 (259)       394 (260)       n/a
x10    x7, and channels on gcells (108 um, back gaps 6.86)      603 (340)       unfinished      n/a
x11    x7, and Metal3 adjustment 0.20                           4 (4)           3 (3)           seed 2: 8 / 9
x12    x11, and Metal5 adjustment 0.05                          1 (1)           1 (1)           seed 2: 6 / 14
x13    x7, and the control trees of run r21's fix (below)       5 (5)           13 (13)         n/a
x14    x13, and Metal3 0.20, Metal4 0.05, Metal5 0.05           2 (2)           3 (3)           n/a
c1     x13, and the column's east edge on a gcell boundary      499 (427)       295 (220)       seeds 2, 3: 15, 20
x16    x13, and no cells within 7 um east of the column's halo  32 (32)         28 (28)         seeds 2, 3: 55, 8
=====  =======================================================  ==============  ==============  =================

The flow takes x4 and x7's changes (commit ``e9394dc``): the channel cells of the east half of each pin edge are
laid from east to west and stay within the macro's span, and Metal2 keeps 40% of its tracks. Metal2's pin access
was measured on x4's routed layout: segments under 3 um took 6% of its tracks over the die and 8% in the band
east of the column, where all of Metal2 took 33%. Every other change above was dropped: aligning the column's
east edge to the gcells moved the overflow into the east end of the channel between banks 6 and 7, where the
legalizer and the repairs then put logic and clock buffers; channels on gcells shortened the back gaps or the
channels and moved the overflow to the column's two ends, where the nets that cross the column go round it;
density limits beside the mouths pushed their cells into the band beside them; and the lower Metal3, Metal4 and
Metal5 adjustments gave no result that held over a second draw.

What is left is not closed. With the flow's settings the figure moves between 3 and 23 tracks with the
placement draw alone (x7 and its seed 2), and the control trees of run r21's fix, which every later layout
needs, moved it from 3 to 13 (x13). Every overflowed edge keeps free tracks, and detailed routing and the ECO end
with no violation on each layout that was routed (r19, x4, x7, x13). ``spec:global_route`` stays open in
``signoff/pending`` with the closing run's figure.

B0's fetch hold on r19's layout
-------------------------------

Run r18's B0 missed setup by 0.041 ns at the sign-off on lane 2, through the fetch-hold stage's spare NOR2 and
inverter: the NOR2 stood beside the skid register and hung on the flag register's own net, so the flag's X1
register drove 139 fF, and one spare inverter drove all of the lane's moved stall loads, 124 fF. The stage had
read +0.225 ns on the layout tool's own extraction. On r19's A0 layout the lanes' flag and skid registers stand
up to 345 um apart, and the moved loads of one lane up to 300 um apart.

The stage now builds the stall as a NAND2 of the two registers' inverted outputs (``Q_N``, unused in A0), one
NAND2 for each group of loads within 120 um of each other, placed at the group's centre, with an inverter where
a group's loads take the inverted stall (commit ``0509a8a``). Each B0 stage is extracted by the sign-off's
extractor with the corners' scale (``flow/extract.tcl``) and timed by ``flow/b0_report.tcl``. On r19's A0: the
fetch hold took 18 spares (15 NAND2, 3 inverters) and HOLD 26, the worst path through any of them has +0.245 ns
(+0.466 through the fetch hold's), and B0 ends at +0.071 ns setup and +0.106 ns hold, A0's own worst paths.

Run r21: the whole sign-off of commit e9394dc
---------------------------------------------

``make signoff`` ran on a clean checkout of commit ``e9394dc`` (x7's flow). A0's whole sign-off:
``SIGNOFF FAIL xsfe (not signed off): 27 passed; failed: slack, electrical; open: mutants``.

- slack: recovery in ``shift`` at the slow corner, -0.455 ns on 143 of 15,085 endpoints, from ``rst_core_n`` to
  bank 9's write-data registers. The path ran through 55 cells in 6.7 ns: 8 on the port's own net to the reset
  bypass mux in the middle of the die, and 47 buffers of the planned reset tree and of the repairs, which wander
  between x = 355 and 1157 um. The tree had 5 levels after it was built; ``repair_design`` rebuffered its nets
  into chains (depth 44), and the setup repair took it to 55. r19's layout had the same kind of chain (depth 51)
  and passed by a small margin.
- electrical: a clock leaf buffer, ``clkbuf_leaf_94__003811_``, drove 10 pins against the kit's limit of 8: the
  ECO had moved two stray spare flops onto the nearest leaf without counting its loads.

Both were mended in commit ``2240054``: each control tree connection longer than 400 um gets a buf_8 repeater
every 400 um, the trees' nets and cells are dont_touch for the repairs, and a stray spare goes to the nearest
leaf with fewer than eight loads. On that flow (x13, the closing run's layout) the deepest reset path has 22
cells, and the sign-off's slack and electrical checks (``--only slack,electrical``) pass 39 of 39 and 19 of 19
items: setup +0.097 ns and hold +0.099 ns. r21 was stopped during B0's whole sign-off to start the closing run;
its B0 stages had used 13 and 27 spare cells.

Runs r22 to r24: whole runs stopped, and what the closing layout's copy showed
------------------------------------------------------------------------------

Runs r22, r23 and r24 were whole ``make signoff`` runs started on commits ``2240054``, ``0f5d9cf`` and ``8764461``
and stopped within minutes of their start, each when B0's stages, run on a copy of the same layout (x13, four
threads), showed a fault that the run would meet later:

- the control trees' nets, dont_touch since ``2240054``, refused a spare flop's reset in the HOLD stage
  (ODB-0373): the B0 stages now lift a net's dont_touch for the move (``0f5d9cf``);
- every leaf of the core reset tree then drove eight flops, so no reset net had room for HOLD's second spare
  flop: the reset trees' leaves now take seven sinks (``8764461``);
- HOLD's tree then hung a first hop of about 400 um on each flag register's own X1 output, which also drives A0
  paths: lane 5's flag reached 90 fF, and B0 ended at +0.029 ns. Taken from the register's inverted output,
  which feeds only the fetch hold's NAND2s, B0 ends at +0.164 ns with 15 spares for the fetch hold and 26 for
  HOLD (``d575904``). A first try that also kept each flag's first repeater within 120 um of its register needed
  31 spares for HOLD, over the specification's 30, and was dropped.

The closing run, r25, is ``make signoff`` on a clean checkout of ``d575904``.

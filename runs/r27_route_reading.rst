Run r27: global routing read again, three placer draws, and the open items tried again
======================================================================================

Run r27 is a set of runs on the layouts of the closing run r26 (commit ``7ad1da1``) and on two other draws of
its placer, with the flow of commits ``4b020a4`` and ``7acf00f``, which change only how the global routing
stage reports its overflow. It decided four things: run r26's global route has no overflow, the margin behind
that zero is small, trial a (Metal2 and Metal3 keeping back one track less a gcell) was worth a closing run
(r28), and the open 'tool:' rows stand.

What run r26's global route ended with
--------------------------------------

The global routing stage routes three times: a first whole route, an incremental update after the repairs
(about 1,400 resized cells and 800 hold buffers), and a whole route from scratch, whose guides the detailed
router follows. Run r26's record gave "1 track over on 1 edge" for that last route, read from its congestion
report ``reports/congestion_repair.rpt``. That report held the incremental update's one marker: the router
keeps a route's markers in the database, and a route that ends with no overflow stores none, so its report is
written from the markers of the route before (the router warned of it in the log; lines in ``tools/README.rst``).
The last route's own final table shows 0 on every layer, and it stopped its extra rounds at the 14th, as it does
once nothing is over.

Commits ``4b020a4`` and ``7acf00f`` clear the markers before each route and write the three routes' figures to
``reports/route_global_overflow.txt``; the route check (``make check-route``) reads them and fails on overflow
that the pending list does not name, on a missing line and on an unread line (each seen on a hand-written
input). On a copy of r26's tree the stage, run again at eight and at six threads, wrote guides with the same
checksum as r26's and reported:

==========================================  ======================
route                                       r26's tree
==========================================  ======================
first whole route                           0
incremental update after the repairs        1 track on 1 edge
whole route after the repairs (the guides)  0
==========================================  ======================

CI's layout of commit ``b737037`` (six threads) routed with the same demand as r26's in both whole routes
(1,139,550 and 1,142,351 track lengths) and also ended at 0: the flow gives the same layout at six and eight
threads.

The margin behind the zero
--------------------------

- The same routed-ready database (``route_global.odb``), loaded in a new session and routed whole with the
  flow's settings, ends 1 track over, at eight threads and at three: a vertical edge in the gcell column just
  east of the macro column (x 1116.0 to 1123.2 um), between the pin row of line memory 1 and the row below it
  (y 1324.8 um), capacity 21, usage 22; 14 nets cross it, 6 of them clock nets. Three whole routes one after
  another in that session each end at 1. The route inside the flow, which starts after the incremental update,
  ends at 0; so the zero holds with no track to spare.
- Two other draws of the placer (``global_placement -random_seed`` 2 and 3, measurement only), with the flow
  otherwise unchanged, at eight threads:

  =======  ==================  =============================================  ===============
  draw     after the repairs   where (gcell edge: x, y in um)                 slack at global
                                                                              route: setup,
                                                                              hold (ns)
  =======  ==================  =============================================  ===============
  1 (r26)  0                   n/a                                            +0.153, -0.049
  2        4 on 4 edges        horizontal, in the line memories' channel      -0.048, -0.038
                               near its east mouth (1108.8 and 1188.0, at
                               1425.6 and 1396.8); vertical, 1116.0 at line
                               memory 0's pin row (1432.8); vertical, 410.4
                               beside bank 5 (1713.6)
  3        5 on 5 edges        at the west mouth of banks 6 and 7's channel   -0.079, +0.015
                               (horizontal at 432.0 and 396.0, vertical at
                               410.4); vertical, 1116.0 at 1036.8 and 1432.8
  =======  ==================  =============================================  ===============

  Slack here is the flow's reading at global route, before detailed routing and the ECO. Every edge over lies
  at a corner of the macro column: in the gcell column east of its east edge, where a TopMetal1 strap's rail
  stacks leave 21 tracks, or in the gcell column that its west edge cuts (x 410.4 to 417.6 um), which keeps 9
  tracks beside a macro, since the macro (x from 413.17 um) blocks Metal1 to Metal4 over most of it.
- The clock tree's non-default rule (double spacing) was read as a cause: of the 11 clock nets across draw 3's
  five edges, 2 carry it (52 of the tree's 2,849 nets do). Not tried.

Trials on the three draws
-------------------------

Each ran the flow from the floorplan (or from the tree, for the adjustments alone) on all three draws, at six
threads; figures are tracks over after the repairs' whole route, with the first route's in brackets, and the
flow's slack at global route.

=====  ===========================================================  ==============  ===========================
trial  change                                                       draws 1, 2, 3   setup; hold at the fast
                                                                                    corner (ns)
=====  ===========================================================  ==============  ===========================
base   the flow                                                     0, 4, 5         +0.153, -0.048, -0.079;
                                                                    (0, 0, 0)       -0.049, -0.038, +0.015
m      no cells in the gcell column east of the column's east       1, 4, 19        +0.332, -0.022, +0.130;
       edge, over each channel's height                             (1, 5, 17)      +0.046, +0.001, +0.056
a      adjustments 0.20 / 0.15 / 0.05 / 0.10 (Metal2 to Metal5;     0, 1, 3         +0.162, +0.174, -0.167;
       one track more on Metal2 and Metal3 in each gcell, still     (0, 0, 1)       +0.019, +0.032, -0.017
       four times the measured pin access)
b      a, and the column's east edge 2.2 um into its gcell          2, 0, 1         +0.093, +0.219, +0.180;
       column (both edges then cut a gcell column, about half       (1, 1, 0)       -0.012, +0.014, +0.040
       each)
=====  ===========================================================  ==============  ===========================

- m: with no cells there, draw 2 still overflowed the same vertical edge (1116.0, 1432.8): the tracks are taken
  by nets that pass the corner, not by cells in it. Draw 3 crowded the channel's east end instead (16 edges).
  The same keep-out at the west mouths could not be placed: each memory's read register for bit 0 stands fixed
  beside its pin at x = 406.56 um, inside it, and detailed placement stopped on the 14 of them. Dropped.
- a lowers the sum from 9 to 4 and keeps draw 1 at 0; b lowers it to 3 but puts draw 1 at 2. Neither holds
  zero on every draw. Detailed routing of a's three draws (four threads) ended with no violation and no
  antenna fault in 258, 264 and 337 s, against 140 s for r26 at eight threads. Draw 1's saved database under a,
  routed again in a new session, ends at 0 where the flow's settings gave 1; draw 2's ends at 1, as in the
  flow.
- a was taken into the flow (commit ``bdeedc8``): only the global routing stage reads the adjustments, so
  placement and the clock tree stay as in run r26. Its closing run, r28, ended global routing at 0 but put
  B0's setup at +0.029 ns, and the flow went back to r26's adjustments (commit ``233936d``, record of run r28).

Run r26's record is corrected here: the closing run's global route ended at 0, not 1, and trial t12's third
draw ended at 0, not 4 (its route's own final table; its report held the update's four markers). Its t9 and t10
figures agree with their routes' final tables; its t8 figures (1, 0, 3) are whole routes run in a new session
on the saved databases, which on r26's own tree gives 1 where the flow gives 0 (above).

Decision: global routing is no longer a pending item: ``spec:global_route`` is removed from the pending list,
and the route check holds the figure at zero from now on. The small margin is listed as a weakness (README,
integration notes), and trial a went to a closing run of its own, r28.

The open items tried again
--------------------------

- Mutants: the sign-off's mutants check, alone (``--only mutants``, sign-off 1.6d) on r26's tree, fails both
  revisions' no-mutant workload run on the same group as before (cycle 306, lane 4, job 4), in 216 s and 233 s.
  ``tests/tool_cases/part_select/run.sh`` now holds the one-statement case of run f03: taken through the
  check's synthesis passes, the insert is wrong in 7 of 8 groups in Verilator 5.046, and in none in the
  four-state simulator (Icarus 13); the RTL itself in Verilator is wrong in none. Verilator cuts the netlist's
  signed 7-bit part-select start to 2 bits. The 'tool:' rows stand.
- Timing views of the hand-off: each corner's view is written in a layout run of its own (``handoff.mk``), so
  a view never takes another corner's delays. In r26's views the first rising-edge clock-to-output table of
  the ``func`` view begins at 1.282 ns at the fast corner and 3.039 ns at the slow one.

The kit's extra DRC rules on r26's GDS
--------------------------------------

``make extra-drc``'s run (eight jobs, the sign-off's parts) on r26's GDS was started twice this session.
The first start (01:28), beside the trials, was stopped at 03:08 by the memory guard that protects a closing
run, during run r28's sign-off; by then parts 1, 2 and 5 of the extra rules and the back-end and well decks had
ended with no marker. The second start (04:59, after two starts on r28's GDS had been stopped) ran beside CI:

======================  ==========================================  ======================================
part                    first start (01:28 to 03:08)                second start (04:59 to 07:32)
======================  ==========================================  ======================================
extra rules, part 0     stopped after 90 minutes                    no marker (139 min)
extra rules, part 1     no marker (33 min)                          no marker (29 min)
extra rules, part 2     no marker (52 min)                          no marker (43 min)
extra rules, part 3     stopped soon after its start                no marker (37 min)
extra rules, part 4     stopped after 90 minutes                    no marker (129 min)
extra rules, part 5     no marker (30 min)                          no marker (25 min)
back-end deck           no marker (23 min)                          no marker
well deck               no marker (22 min)                          no marker
front-end deck          stopped at rule AFil.c                      no marker (20 min)
======================  ==========================================  ======================================

Parts 4 and 0 ended at 07:22 and 07:32, after 7,731 and 8,339 seconds, and the run ended with
``SIGNOFF PARTIAL xsfe_extra: 1 passed``: its drc check passed, with the density check not run (it is not part of
the drc check) and the macros read as black boxes, as in the whole sign-off. So on the closing GDS every part of
the extra rules and the front-end, back-end and well decks ended with no marker. This is the sign-off's own
verdict on its drc check; the two parts' marker databases were not opened separately, and they, with the run's
log, were on a build machine that has since been replaced, so they are no longer at hand.

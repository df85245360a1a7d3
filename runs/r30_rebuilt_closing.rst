Run r30: the closing layout rebuilt whole on a replaced machine, and the density rules
======================================================================================

The build machine was replaced again before this run, with an empty cache; its tools print the versions in
``tools/README.rst`` (Versions), and the sign-off is 1.6d. Run r29 had rebuilt only A0 on the machine before.
Run r30 decided two things: the closing layout of run r26 rebuilds whole, both revisions and every own check,
from committed files; and the block's density, which no run had measured, misses only the kit's minimum
density rules.

The whole make
--------------

``make signoff THREADS=8`` ran on a fresh clone of commit ``700bc55`` (the RTL, constraints, flow and ECO stages
of run r26; the commits since r26 change documents, records, the route check's reading and the job count of
``make extra-drc``), with an empty build folder, from 16:13 to 18:33 (2 hours 20 minutes). It ended
``20 passed, 0 failed``.

==============================================  ==========================================  ==========================
figure                                          r30                                         r26
==============================================  ==========================================  ==========================
A0's whole sign-off                             SIGNOFF OPEN, 30 passed; open: mutants      29 passed (record check
                                                                                            not applicable)
A0 setup, func, slow / typical / fast           +0.114232 / +1.585331 / +2.187332 ns        +0.114 / +1.585 / +2.187
A0 setup, shift, slow / typical / fast          +1.428924 / +3.269099 / +4.307338 ns        +1.429 / +3.269 / +4.307
A0 hold, worst (fast corner)                    +0.073799 ns                                +0.074 ns
A0 placed cells, utilization, wire length       120,993, 67.90%, 8,346,540 um               the same
A0 power (clock, macros), IR drop               156.01 mW (43.79, 6.09), 0.435% (5.22 mV)   156.0 mW, 0.43%
global route: first, update, after the repairs  0, 1 track on 1 edge, 0                     0, 1, 0 (run r27)
guides (``route.guide``) sha256                 begins ``e7cda990514afe46``                  the same (run r29)
router violations, antenna faults               0, 0                                        0, 0
B0's whole sign-off                             SIGNOFF OPEN, 31 passed; open: mutants      30 passed (record check
                                                                                            not applicable)
B0 setup, func slow; hold, worst (fast)         +0.115547 ns; +0.073952 ns                  +0.116 ns; +0.074 ns
B0's spare cells, nets rerouted                 15 and 30; 57 and 76                        the same
==============================================  ==========================================  ==========================

The record check, which holds a whole run's figures to ``runs/signoff.csv`` (written by run r26), passed in both
revisions' sign-offs, so every recorded figure of r26 came again. The project's own checks of both revisions
passed: supply feed points equal to the committed list; route check (figures above); floorplan and spare check;
insertion delay 2.475 ns at most, mean 2.180 ns; scan shift 17 of 17 chains (16 of 959 or 960 flops, the ring's
55); reset, 0 of 18 control outputs unknown; idle power 8.25% of sustained; both final netlists equivalent to
their RTL; A0 and B0 equal on all five drawn layers below Metal1; both hand-off views written. Their checksums,
for a later rebuild to compare (``build/handoff/*/SHA256SUMS``):

=========  ==================================  ==================================
file       A0 (sha256 begins)                  B0 (sha256 begins)
=========  ==================================  ==================================
xsfe.gds   ``e98e565ae0738c90``                ``73fd800dc1a730cc``
xsfe.v     ``48720375bec88550``                ``9d538330c0e754be``
xsfe.lef   ``1dfa0258457d99cf``                ``1dfa0258457d99cf``
=========  ==================================  ==================================

The mutants check failed both revisions' no-mutant workload run on the same group as in runs r19, r26, r27 and
r29 (cycle 306, lane 4, job 4: ``tag 0200 data 0000000000000000``, expected ``04680546049202d6``), so the
'tool:' rows stand.

The density rules
-----------------

The whole sign-off leaves the kit's density rules out (``[decks] density`` is off by default). ``make density``
(commit ``6eac32e``) runs the sign-off's drc with them on A0's GDS as built, with no fill. Its two commands (the
configuration written from ``signoff/xsfe.toml`` with ``density = true`` added, and the sign-off's drc on it)
ran here by hand, before the target was committed, on r30's GDS at six jobs, beside the whole make, in 44
minutes:

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 2662 s
   SIGNOFF FAIL xsfe_density (not signed off): 0 passed; failed: drc; not run: lock, design, ...

The three items that passed are the GDS against the database (wires, cells) and the deck's run; the twelve that
failed are all minimum rules. The deck's own table, over the die (the memories are black boxes, whose inner
shapes the sign-off leaves out):

==========  ==========  ======================  =====================================================
layer       density     the kit's range         rules broken
==========  ==========  ======================  =====================================================
Activ       34.68%      35% to 55%              AFil.g (global minimum)
GatPoly     18.30%      15% at least            none
Metal1      30.39%      35% to 60%              M1.j (global minimum)
Metal2      17.76%      35% to 60%              M2.j; M2Fil.h, 25% in 18 windows of 800 um
Metal3      22.28%      35% to 60%              M3.j; M3Fil.h in 15 windows
Metal4      22.19%      35% to 60%              M4.j; M4Fil.h in 11 windows
Metal5      12.25%      35% to 60%              M5.j; M5Fil.h in 24 windows
TopMetal1   5.78%       25% to 70%              TM1.c (global minimum)
TopMetal2   0.00%       25% to 70%              TM2.c (global minimum)
==========  ==========  ======================  =====================================================

No rule that caps a density is broken, so nothing here asks for less metal; every failure asks for more, which
is what fill adds.

``make density-filled`` (commit ``6eac32e``) then let the kit's own fill script fill a copy of the same GDS, as
a chip fills it: the script fills only the hole of a seal ring, so ``scripts/fill_density.py`` put a ring just
outside the copy, the script ran once for each of its three areas (active and poly, Metal1 to Metal5, TopMetal1
and TopMetal2; 39, 9 and under 1 minute), and its 368,853 fill shapes went flat into the top cell of a copy of
the GDS without the ring. The sign-off's drc, with the density rules, and its lvs then read that copy, at six
jobs, in 47 and 50 minutes:

.. code-block:: text

   FAIL  drc          3 of 12 items passed, 2792 s
   PASS  lvs          10 of 10 items passed, 2997 s
   SIGNOFF FAIL xsfe_filled (not signed off): 1 passed; failed: drc; not run: lock, design, ...

==========  ==========  ==========  ======================  =================================================
layer       as built    filled      the kit's range         rules broken, filled
==========  ==========  ==========  ======================  =================================================
Activ       34.68%      35.40%      35% to 55%              none
GatPoly     18.30%      18.74%      15% at least            none
Metal1      30.39%      31.51%      35% to 60%              M1.j
Metal2      17.76%      24.07%      35% to 60%              M2.j; M2Fil.h in 14 windows (18 as built)
Metal3      22.28%      25.89%      35% to 60%              M3.j; M3Fil.h in 7 windows (15)
Metal4      22.19%      28.40%      35% to 60%              M4.j; M4Fil.h in 5 windows (11)
Metal5      12.25%      22.09%      35% to 60%              M5.j; M5Fil.h in 20 windows (24)
TopMetal1   5.78%       32.50%      25% to 70%              none
TopMetal2   0.00%       47.43%      25% to 70%              none
==========  ==========  ==========  ======================  =================================================

What this shows:

- The fill breaks no rule of the main deck (every item but the density ones passed on the filled copy) and
  shorts nothing (lvs passed), so the block takes the kit's fill as it is.
- Activ, GatPoly, TopMetal1 and TopMetal2 meet their ranges once filled.
- Metal1 to Metal5 stay under the 35% global minimum, and Metal2 to Metal5 under the 25% window minimum in 46
  windows: the kit's script, in batch, keeps 1.5 um (Metal1, Metal2) and 2.0 um (Metal3 to Metal5) between its
  fill squares, and 0.42 um from drawn metal, so between routed wires it places little. Metal2 gains 6.3 points
  and Metal5 9.8. Meeting these rules needs a denser fill than the script's batch settings, or the chip's
  other areas to carry the global figure; neither was tried here.

The delivered GDS stays unfilled, and the density rules stay outside the whole sign-off. This is a weakness for
the chip's integration (README; integration notes, Density and fill), not a pending item: the requirements
give no density target for the block.

A noise estimate that nothing checks
------------------------------------

Reading this run's layout log (lines in ``tools/README.rst``, Warnings read but not acted on): the layout tool's
design repair, at the detailed placement, clock tree and global routing stages, estimates that switching
neighbours could move 21, 21 and 24 nets into set or reset pins by up to 0.74 of the supply, and in the ECO stage,
on the routed layout, 16 nets by up to 0.68; the worst are ``control_repeater_net_117``, ``_116`` and ``_121``:
links of the core reset tree's repeater chain,
from one ``sg13g2_buf_8`` to the next over several hundred micrometres (``control_repeater_117`` stands at
(723.84, 945.00) um and ``control_repeater_118`` at (792.96, 1330.56) um). The tree's nets are kept from the
repairs, the flow does not repair for noise, and the sign-off measures no crosstalk noise. A glitch on the core reset would clear flops, and one on scan enable would
capture scan data in function.

``make control-coupling`` (commit ``ea0c9a0``) then read r30's final layout with the sign-off's slow extraction,
its coupling capacitors kept, and gave for 5,195 nets (every net ahead of a set or reset pin, and every net of
the two planned trees, scan enable's, tree 1, and the core reset's, tree 2) the share of each net's capacitance
that couples to other nets. That share bounds, by charge sharing, the step that neighbours switching together
can put on a quiet net, as a fraction of the supply, if nothing held the net; it leaves out how hard each
driver holds it, so it is an upper bound, not a noise figure.

==========================================  =====  ======================================  ===========================
nets                                        count  largest share                           largest, nets of 20 fF or
                                                                                           more
==========================================  =====  ======================================  ===========================
the spare flops' tie nets                   294    80.97% (``spare_6_54_high_net``,        none of 20 fF
                                                   5.0 fF)
the trees' repeater links                   226    80.43% (``control_repeater_net_14``,    68.85% of 177
                                                   2.4 fF)                                 (``control_repeater_net_75``)
the trees' leaves and branches              4,661  70.79% (``control_tree_1_net_1367``,    70.79% of 1,149
                                                   24.6 fF, scan enable)
the rest (synchronizer outputs, the         14     40.00% (``net129819``, 26.1 fF)         40.00% of 3
reset trees' roots, ``scan_en``)
==========================================  =====  ======================================  ===========================

The core reset tree's leaves and branches reach 65.6% (``control_tree_2_net_2454``, 29.2 fF). The three links that
the estimate named couple 2.7% (``control_repeater_net_116``, 4.4 of 158.9 fF), 2.6% (``_117``, 3.7 of
141.1 fF) and 2.4% (``_121``, 4.0 of 166.4 fF) on the final extraction, so the tool's estimate does not follow
from their coupling, and how it is made was not found; others, such as ``control_repeater_net_17`` (80.4 of 120.7 fF, the largest part to
functional nets and a bank's read data), couple far more. So the routed layout does not clear the concern: the
bound stays high on many control nets, and no analysis with the drivers' strength and the aggressors' timing was
run. It stays a weakness (README; integration notes, Not checked). The earlier runs' logs were not read for the
estimate.

r33: closing run of the mended RTL, A0 and B0 whole sign-off
============================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record SIGNOFF_ARGS_B0=--record`` ran on a clean clone of commit
``f0395cc`` with an empty build folder, from 05:59 to 07:31 (92 minutes), on the machine of runs r31 and r32. It
built A0 from the mended RTL to GDS, ran A0's whole sign-off and the project's own checks, made B0 by the two ECO
stages on A0's routed database, ran B0's whole sign-off and own checks, compared the layers below Metal1 and wrote
both revisions' hand-off views. It ended ``20 passed, 0 failed``. CI ran beside it on another clean clone of the
same commit and ended ``13 passed, 0 failed`` in 28 minutes.

.. code-block:: text

   SIGNOFF OPEN xsfe (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN xsfe_b0 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

The record check was not applicable in either, since both wrote their figures to ``runs/signoff.csv``, which a
later run compares against.

==============================================  ===========================================  ======================
figure                                          r33                                          r26 (earlier RTL)
==============================================  ===========================================  ======================
cells at synthesis, A0 / B0                     97,970 / 97,784                              96,799 / 96,365
placed cells, utilization, at the floorplan     122,317, 68.19%, 62.28%                      120,993, 67.90%, 62.17%
A0 setup, func, slow / typical / fast           +0.085437 / +1.689962 / +2.261585 ns         +0.114 / +1.585 / +2.187
A0 setup, shift, slow / typical / fast          +2.171545 / +3.748228 / +4.629688 ns         +1.429 / +3.269 / +4.307
A0 hold, worst (fast corner)                    +0.109125 ns                                 +0.074 ns
B0 setup, func slow; hold, worst (fast)         +0.084680 ns; +0.109125 ns                   +0.116 ns; +0.074 ns
global route: first, update, after repairs      3, 4, 3 tracks (3 edges after the repairs)   0, 1, 0
router violations, antenna faults, DRC, LVS     0, 0, 0 markers, clean                       the same
A0 power (clock, macros), IR drop               155.15 mW (42.45, 6.27), 0.512% (6.14 mV)    156.01 mW, 0.435%
idle power over sustained, A0 / B0              8.48% / 8.48%                                8.25%
insertion delay at most, mean                   2.703 ns, 2.506 ns                           2.475, 2.180 ns
macro branch ahead of the registers             0.391 ns                                     0.401 ns
port registers, spread about their mean         0.114 ns (1,444 of clk_core in func)         0.082 ns
coverage, lines and branches, A0 / B0           97.23%, 96.10% / 97.10%, 96.00%              96.96%, 95.78%
lowest lane's groups a cycle; fetch latency     0.873; 9 cycles (four first groups)          0.858; 9 (one)
input words a cycle, sustained run              0.919                                        not reported
B0 spare cells (fetch hold, HOLD)               16 and 26                                    15 and 30
B0 nets rerouted (sign-off's frozen check)      136                                          133
==============================================  ===========================================  ======================

Every own check of both revisions passed: supply feed points equal to the committed list; route check (with the
global route's 3 tracks on the pending list, ``spec:global_route``); floorplan and spare check, with every spare
flop on a shared leaf of ``clk_core``; insertion delay; scan shift through 17 of 17 chains (14 of 960 flops, 2 of
959, and the ring's 55); reset, 0 of 18 control outputs unknown; idle power; both final netlists equivalent to
their RTL; the five drawn layers below Metal1 (Activ, GatPoly, Cont, pSD, NWell) equal in A0 and B0; both
hand-off views written. A0's worst setup path runs from a bank's read-data register to the crossbar's return
register; B0's is on the same path. ``scan_en`` into the ring chain's 55 scan enables, now timed in ``func``
against ``clk_ring``, has setup slack +16.974 ns at the slow corner and hold slack +0.728 ns at the fast one
(``u_ring.ring_address[7]`` and ``u_ring.ring_write_data[1]``). The B0 stages took 15 NAND2 and 1 inverter for the fetch hold and 2 scan
flops, 2 NOR2, 8 NAND2, 1 MUX2 and 13 inverters for HOLD. Checksums of the views, for a later rebuild to compare
(``build/handoff/*/SHA256SUMS``):

=========  ==================================  ==================================
file       A0 (sha256 begins)                  B0 (sha256 begins)
=========  ==================================  ==================================
xsfe.gds   ``7e4dab75194af810``                ``ceb30a6c83e0d44a``
xsfe.v     ``7860960533cce726``                ``26b89f729fe78d16``
xsfe.lef   ``cf9a6a829c7f2081``                ``cf9a6a829c7f2081``
=========  ==================================  ==================================

The global routing guides have the checksum of trial 5 of run r32 (sha256 beginning ``714f01b6174ee00d``), built
at seven threads in another folder. The mutants check failed both revisions' no-mutant workload run on the same
group as before the mends, now at cycle 304 (lane 4, job 4: ``tag 0200 data 0000000000000000``, expected
``04680546049202d6``), and ``tests/tool_cases/part_select/run.sh`` still gives 7 of 8 groups wrong in Verilator and
none in Icarus, so the 'tool:' rows stand. The pins follow the placement, so their positions differ from run
r26's; the integration notes' tables were written again from r33's routed DEF.

The layout tool's noise estimate (``tools/README.rst``, Warnings read but not acted on) stands as on run r30: at
detailed placement and the clock tree 21 nets ahead of set or reset pins by up to 0.74 of the supply, at global
routing 27 by up to 0.75, and in the ECO stage, on the routed layout, 20 by up to 0.70, the worst named being core
reset repeater links (``control_repeater_net_115``, ``_119``, ``_168`` and ``_198``). ``make control-coupling``
ran after the make on r33's final layout and slow extraction:

.. code-block:: text

   group control_repeater_: 213 nets, largest share 78.94 % (control_repeater_net_58, 2.9 fF); of 166 nets of
       20 fF or more, 70.06 % (control_repeater_net_182)
   group control_tree_: 4665 nets, largest share 74.22 % (control_tree_1_net_1109, 24.9 fF); of 1401 nets of
       20 fF or more, 74.22 % (control_tree_1_net_1109)
   FIGURE control_coupling_share_max_pct 78.94

The core reset tree's nets reach 71.96% (``control_tree_2_net_1284``, 18.6 fF) and the scan enable tree's 74.22%.
Of the four links named by the estimate, three couple 5.6% to 8.3% of their capacitance and ``_168`` 38.4% (70.6
of 183.7 fF). The bound stays high, and no noise analysis with the drivers' strength was run.

Not run on this layout: the kit's extra DRC rules (``make extra-drc``); their figures in the documents are runs
r26's and r27's. ``make density`` ran after the make on r33's GDS at six jobs (drc 1,619 s): the same twelve
minimum rules fail as on run r26's GDS (run r30) and no maximum. As built, Activ 34.75%, GatPoly 18.27%, Metal1
30.48%, Metal2 18.92%, Metal3 22.95%, Metal4 21.71%, Metal5 13.35%, TopMetal1 5.78% and TopMetal2 0.00%; the window
rule fails in 18, 11, 11 and 24 windows of 800 um on Metal2 to Metal5. ``make density-filled`` was not run on it.
``runs/congestion_r33.png`` is the map by layer drawn from r33's guides, and ``runs/xsfe_routed.png`` and
``runs/xsfe_placed.png`` are pictures of r33's layout.

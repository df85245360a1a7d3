r32: the bank read compare at the banks, spare flops on the core clock
======================================================================

Run r31's last layout had the crossbar compare every lane's row with every bank's written row beside the lanes,
which drew the splitter's write rows across the macro column, and a spare flop of the ring chain moved to a core
leaf. This run tried the mends that followed, each through the ECO stage at seven or eight threads, and B0's two
stages on three of them:

=====  ==========================================  =============  ========  =========  =====  =========  ========
trial  change                                      global route   A0 setup  A0 hold    DRC    B0 setup   B0 hold
                                                   (first, upd.,  (slow)    (fast)                       (fast)
                                                   repairs)
=====  ==========================================  =============  ========  =========  =====  =========  ========
1      compare of the granted row after the        2 / 3 / 5      +0.001    +0.108     0      n/a        n/a
       arbiter's mux, at the bank
2      trial 1's placement, Metal2 and Metal3      1 / 2 / 1      n/a       n/a        n/a    n/a        n/a
       keep back 0.20 and 0.15 (global route)
3      each lane's row against the written row at  4 / 4 / 11     +0.082    +0.096     0      +0.003     +0.096
       each bank, beside the arbiter
4      trial 3 with 0.20 and 0.15                  0 / 4 / 0      +0.071    +0.103     0      +0.058     +0.103
5      trial 4 with spare flops on clk_core only   3 / 4 / 3      +0.082    +0.105     0      +0.081     +0.105
=====  ==========================================  =============  ========  =========  =====  =========  ========

Slacks are the layout tool's own final reading, which matched the sign-off's to the picosecond on run r26's
layout. Trial 1 made the grant path the worst one: from a lane's fetch bank through arbitration, the granted row's
mux, the compare and the withdrawal into another lane's job-ready register. Trial 3 keeps the compare in parallel
with the arbiter, one compare of each lane's row a bank, where both rows already arrive, and the grant gains one
AND. Its worst path lies inside a lane. Keeping back one track less of Metal2 and Metal3 took the same placement
from 5 tracks over to 1 (trials 1 and 2) and trial 3's from 11 to 0 (trial 4). Raising the router's congestion
iterations from 50 to 100 left trial 2's one track as it was; the router stopped after 26 extra iterations.

Trial 4 left three spare flops of the ring clock alone on a leaf that the tree built for them, since the ring's
55 flops fill its leaves of eight, and the floorplan check failed:

.. code-block:: text

   FAIL spare_clocks   294 spare flops, clock tree built; off a shared leaf: spare_10_90 on clknet_leaf_0_clk_ring;
        spare_8_72 on clknet_leaf_0_clk_ring; spare_9_81 on clknet_leaf_0_clk_ring

The spares stage now hangs spare flops on the nearest core flop's clock only (trial 5), and the ECO stage moves a
stray spare flop only to a leaf of its own clock. Trial 5's chains are 16 core chains of 959 and 960 flops and
the ring chain of 55, and every spare flop is on a shared leaf. That change also moved the detailed placement and
the tree, and trial 5's global route ended 3 tracks over on 3 edges, at the column's edges: one gcell at the east
edge beside the line memories' channel (x 1108.8 um, y 1432.8 um) and the gcell that the west edge cuts at 2.77 um
(x 410.4 um, y 648.0 and 1821.6 um), whose vertical tracks are mostly under the macros. The detailed router left
no violation. The closing run r33 rebuilt that layout from a clean clone, to the same global routing guides, and the
overflow stands in the pending list.

r05: early macro branch in the clock tree
=========================================

Run r04 clocked the fourteen memories about 0.6 ns after the registers of
their own gated branch, and the line store's read path missed by 0.172 ns.
The clock tree stage now takes the memories' 28 clock pins off the branch
before the tree is built, and afterwards hangs each facing pair on a leaf
buffer of its own (``sg13g2_buf_8``, four pins). Each leaf's input is moved,
in up to five rounds, to the tree net of the branch whose arrival, plus the
wire to it and the leaf's measured delay, comes nearest 0.4 ns ahead of the
mean arrival at the branch's 1,335 registers.

Three tries were needed, each judged on the stage's own report:

- The leaves were first placed at the centre of their pair's clock pins. The
  channels are full of the memories' port registers, so legalization moved
  them up to 354 um, to the column's east edge or beyond its ends, and their
  measured delay came out 0.36 ns instead of the 0.2 ns assumed. The lead
  spread from -0.03 to +0.55 ns.
- Starting each leaf on the gate's own net, to measure it before the first
  round, added seven long wires to that net and delayed the whole branch by
  0.85 ns (registers at 3.07 ns).
- The kept version places the leaves first, starts them unconnected, leaves
  the gate's net out of the candidates, lets no net feed two leaves and
  searches 900 um around each leaf.

Result at the stage, wires estimated from placement, slow corner::

    macro branch: registers 2.207 ns, macros 1.932 ns (1.746 to 2.323), lead 0.275 ns
    slow setup wns   0.007 tns      0.000 failing 0
    slow hold  wns   0.217 tns      0.000 failing 0
    fast setup wns   1.693 tns      0.000 failing 0
    fast hold  wns   0.100 tns      0.000 failing 0

Setup now meets after the tree, where r04 missed by 0.172 ns. The lead is
0.275 ns on average against the 0.4 ns aimed at. The two outer pairs, whose
leaves stand beyond the column's ends with 150 to 230 um of wire to the pins,
are the furthest off (2.00 and 2.36 ns). Repair after the branch moved the
registers' mean by 0.02 ns. The tree has 2,913 buffers, and repair added
1,817 cells.

The flow's skew bound and gate-copy switch of the tree builder moved into a
hook of the layout tool (see the tools' notes), so that the stage script
itself holds only OpenROAD's commands.

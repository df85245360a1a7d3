r07: first detailed route and ECO
=================================

The flow ran from the early macro branch (r05) and the channel fixes (r06)
through global routing, detailed routing, fill and an ECO stage, on 8
threads, in about 16 minutes from placement.

Timing repair at global routing brought the slow-corner setup from -1.41 ns
to -0.13 ns on its own estimates, but once the repaired nets were routed
again the estimate read -0.98 ns. Detailed routing took 5.7 minutes and left
no violations (6,060 after the first pass, 1,144 after the fourth, 0 at the
end), and no antenna faults. On the router's extracted wires::

    slow setup wns  -0.979 tns    -26.301 failing 190
    slow hold  wns   0.153 tns      0.000 failing 0
    fast setup wns   1.971 tns      0.000 failing 0
    fast hold  wns   0.055 tns      0.000 failing 0

The worst path ran from lane 6's fetch request through the crossbar's
arbitration to bank 0's read-row register at the top of the column, through a
``sg13g2_nand4_1`` that drove 0.09 pF with a 1.7 ns slew. The ECO stage
(repair on the extracted wires, then an incremental detailed route) resized
that gate and eight others and added 117 hold buffers. The route again ended
with no violations::

    slow setup wns  -0.361 tns    -21.945 failing 193
    slow hold  wns   0.243 tns      0.000 failing 0
    fast setup wns   1.971 tns      0.000 failing 0
    fast hold  wns   0.037 tns      0.000 failing 0

Of the 188 slow-corner endpoints that still fail, 106 are in lane 3 and 47
in lane 0, mostly the count buffer's slot registers (113), the fetch row and
bank (27) and the count written to the line store (11). The worst of them
(-0.36 ns) is a 35-gate path from the count buffer to ``entry_count``,
launched at 2.28 ns and captured at 1.97 ns: the lane's own clock spread is
0.19 to 0.22 ns in lanes 0 and 3 against 0.10 to 0.12 ns in the others, and
the 5% derates on a 2.1 ns insertion add to it. The tree builder had reported
a skew of 370 ps over the whole clock and the largest slew at a register as
330 ps.

The layout was streamed to GDS (79 cell kinds, 22 s) and handed to the whole
sign-off as run r08.

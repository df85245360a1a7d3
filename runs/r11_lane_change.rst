r11: lane change, whole sign-off
================================

The lane change (commit ``3457b0c``, shallower count, data and fetch paths)
and the port-buffer hook were taken through the whole flow from synthesis, on
6 threads, from a clean tree of commit ``9c28c22``. Synthesis gave 96,401
cells (15,110 registers). At 62% and 1.5:1 the floorplan came to a core of
1829.28 by 2744.28 um, the outline that RTL freeze then fixed. A first layout
of the same flow before the lane change (r10, spare nets renamed) had given
the same figures as r09 and was not signed off.

The whole sign-off ran on 8 cores in 45 minutes, from a clean tree, with
``--record`` (the first ``runs/signoff.csv``)::

    SIGNOFF FAIL xsfe: 27 passed; failed: slack, electrical; open: mutants

Every check that reads the final netlist passed this time (rtl, structure,
equiv, crossings, gatesim on the synthesized and the final netlist with three
random starts and all ones, power, ir), as did placement, grid, antenna,
macros, parasitics, corners, exceptions, constrained, clocks, sdc, routing,
DRC on the kit's main rules, LVS, goals and the five planted faults. Figures::

    setup   func  slow -0.039   typ +1.424   fast +2.111 ns
    setup   shift slow +0.965   typ +2.962   fast +4.061 ns
    hold    func  slow +0.228   typ +0.147   fast +0.054 ns (shift alike)
    placed cells 140,057, cell area 2,250,036 um2, utilization 71.7%
    wire 9.88 m, 1,193,690 vias, router violations 0, DRC 0
    power 162.3 mW (clock 46.2, macros 6.1, leakage 0.03), typical corner
    IR drop 0.14% (1.68 mV), fed at 648 points a net
    clock slew 61 ps, port skew 0.232 ns, latency 2.63 ns (slow)

The two setup misses were macro read paths of bank 6, from ``B_DOUT`` to the
read-data registers (-0.039 and -0.022 ns). That pair's leaf buffer hung on a
tap driven by an ``sg13g2_buf_2`` with a 0.37 ns slew, so the macros were
clocked 0.38 ns after their read registers. ``electrical`` found one macro
output, the line store's memory 1 ``B_DOUT[19]``, driving 66.04 fF against the
kit's 64 fF. Mutants stays open on its 'tool:' row. Coverage was 96.96% of
lines and 95.78% of branches, with every planted fault caught.

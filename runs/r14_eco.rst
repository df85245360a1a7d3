r12 to r14: ECO on the routed layout
====================================

Three ECO stages were run on the routed database of the frozen outline
(whose clock tree and routes came out as in r11), each from the same routed
database, each followed by extraction.

r12 moved the macro leaves' taps once more on the extracted wires. Before it
the macros led the branch's mean register arrival by 0.515 ns, but six of the
seven leaves moved, the lead fell to 0.285 ns with the latest macro at
2.80 ns, and hold repair then took 1,340 buffers. It was dropped.

r13 instead gives every macro leaf's tap at least the leaf's own cell: six
taps went from ``sg13g2_buf_2`` to ``sg13g2_buf_8``, and the macros then led
by 0.556 ns on the extracted wires (1.94 to 2.36 ns against 2.66 ns). It also
repairs slew and load before timing. The sign-off's slack, electrical and
parasitics checks on it::

    FAIL  slack        38 of 39 items passed
          setup/func/slow_1p08V_125C: -0.019435 ns, lane_ready[5] to
          gen_lane[5].u_lane.lane_job_ready; 1 of 31282 endpoints miss
    FAIL  electrical   17 of 19 items passed
          capacitance: u_line_store.gen_memory[1].u_memory.u_macro/B_DOUT[19]
          66.04 fF (at most 64), func and shift
    PASS  parasitics   3 of 3 items passed

The macro read paths of r11 met. The new miss is an input path into the
lane's registered job-ready level, which the lane change introduced. The
project's floorplan check failed one item on r13: three spare flops stood on
clock leaves that drive no register of the design, since the tree had
clustered them apart.

r14 adds to r13 a move of such spare flops to the nearest leaf that clocks the
design's registers (two moved). Its timing by the layout tool's aimed reading
was as r13's (slow setup -1.096 ns, hold +0.045 ns at the fast corner), with
no router violations and no antenna faults. The whole sign-off ran on it, on
8 cores in 48 minutes, from a clean tree of commit ``8655612``, with
``--record``::

    SIGNOFF OPEN xsfe (not signed off): 27 passed; open: mutants, slack,
    electrical

    setup   func  slow -0.019   typ +1.426   fast +2.115 ns
    setup   shift slow +0.968   typ +2.961   fast +4.060 ns
    hold    func  slow +0.266   typ +0.151   fast +0.054 ns (shift alike)
    placed cells 140,185, cell area 2,251,122 um2, utilization 71.7%
    wire 9.88 m, 1,194,778 vias, router violations 0, DRC 0, LVS clean
    power 162.4 mW (clock 46.3, macros 6.1, leakage 0.03), typical corner
    IR drop 0.14% (1.70 mV)
    clock slew 61 ps, port skew 0.243 ns, latency 2.61 ns (slow)

The worst ``clk_core`` path of each of the sign-off's timing reports (the
figures above are the worst over all path groups)::

    func  slow  setup -0.019  lane_ready[5] -> gen_lane[5].u_lane.lane_job_ready
    func  typ   setup +1.426  lane_ready[5] -> gen_lane[5].u_lane.lane_job_ready
    func  fast  setup +2.115  scan_in[6] -> gen_lane[7].u_lane.u_sign.slot[9]
    func  slow  hold  +0.266  gen_lane[3].u_lane.u_count.slot[53]
                              -> gen_lane[4].u_lane.top_claimed[1]
    func  typ   hold  +0.151  gen_lane[6].u_lane.job_band_groups[30]
                              -> gen_lane[6].u_lane.job_band_groups[13]
    func  fast  hold  +0.054  gen_lane[7].u_lane.end_of_subpacket -> spare_54_486
    shift slow  setup +17.545 scan_in[6] -> gen_lane[7].u_lane.u_sign.slot[9]
    shift typ   setup +18.413 (same path)
    shift fast  setup +18.890 (same path)
    shift hold  as in func at each corner

The open items are those of r13 and stand in the pending list. Global
routing still ends over its adjusted capacity (9,755 tracks on 4,611 gcell
edges, 158 of them short of free tracks, 3.0% of the die over 100%), mostly
at the mouths of the macro channels; detailed routing closes it with no
violations, and the item stands in the pending list too. The sign-off
fed ``VSS`` at 648 points: with the frozen outline one more ``VSS`` strap
reaches the core's east edge, and the points are now generated again (675 for
``VSS``), which the next run uses.

The project's own checks on the same layout::

    floorplan and scan check    all items pass (after the spare-clock item
                                was mended to compare clock pins by name:
                                it had flagged a spare flop whose leaf drives
                                only flops of another drive strength)
    route check                 0 router violations, 0 antenna faults
    insertion delay, extracted  max 2.857 ns, mean 2.552 ns, PASS;
                                macro branch 0.449 ns ahead; port registers
                                within 0.257 ns of their mean
    scan shift, final netlist   17 of 17 chains, SCAN PASS
    reset, four states          0 of 18 control outputs unknown, RESET PASS
    equivalence, final netlist  EQUIVALENT (exit 0), 44 s
    idle power, extracted       workload 173.603 mW, idle 14.274 mW,
                                FIGURE idle_power_ratio_pct 8.22, PASS

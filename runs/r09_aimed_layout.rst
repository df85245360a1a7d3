r09: layout aimed at the sign-off's timing
==========================================

After run r08 the flow changed in three ways, all from that run's reports:
every layout step now aims at the sign-off's reading of timing (a hook of the
layout tool, with repair allowed more area for period), the channels are soft
placement blockages instead of placement groups, and the macro tie nets have
names of their own. The flow ran from global placement to the ECO on 6
threads, on the flow of commit ``d6e6ee2``.

The clock tree came out with 104 ps of skew over the whole clock (370 ps in
r07) and a largest slew at a register of 101 ps (330 ps). With the channels
open to repair buffers, global routing left 2.7% of the die over capacity
(5.2% in r07), and detailed routing and the ECO closed with no violations and
no antenna faults. The layout tool's own reading, now aimed at the sign-off,
was far worse than before::

    slow setup wns  -1.002 tns   -645.756 failing 2054
    slow hold  wns   0.231 tns      0.000 failing 0
    fast setup wns   1.545 tns      0.000 failing 0
    fast hold  wns   0.078 tns      0.000 failing 0

The whole sign-off (8 cores) then timed the same layout with its own
extraction and found every setup and hold check met, in both modes at all
three corners::

    PASS  slack        39 of 39 items passed
    func  slow  setup +0.321 ns (clk_core: lane 1 count pointer to entry_count)
    func  fast  hold  +0.359 ns     shift fast hold +0.092 ns
    PASS  clocks       16 of 16 items passed
    PASS  placement, grid, antenna, macros, corners, exceptions,
          constrained, sdc

So the aim overstates the miss by about 1.3 ns on this design, but repair
working against it left real margin. The sign-off again could not read its
final netlist, now on the spare clusters' tie nets, which shared their cells'
names (3,500 nets); the floorplan check has since been given a names item,
which failed on this layout. ``electrical`` failed one item: 43 codestream
ports had no buffer of their own, which the aim leaves out; the hook now keeps
one on every port.

The lane RTL was being edited in the working tree while this run's bench,
coverage and mutants checks ran, so those results are not counted; they are
taken from run r11. The project's own checks ran on this layout from a clean
tree of the same commit::

    floorplan and scan check    all items pass (utilization 61.99%, aspect
                                1.500, chains 957 to 958 and 55, spares
                                2.23% in 6 kinds, 350 spare flops on shared
                                leaves)
    scan shift, final netlist   FIGURE scan_chains_ok 17, SCAN PASS
    reset, four states          FIGURE unknown_control_outputs 0, RESET PASS
    equivalence, final netlist  EQUIVALENT (exit 0), 23 s
    idle power, extracted       workload 169.106 mW, idle 14.201 mW,
                                FIGURE idle_power_ratio_pct 8.40, PASS
    insertion delay, extracted  max 3.196 ns at a bank's write-data register
                                (channel), mean 2.765 ns, FAIL against 3.0 ns
    macro branch                0.337 ns ahead of the registers
    port registers              clk_core spread 0.108 ns, clk_ring 0.005 ns

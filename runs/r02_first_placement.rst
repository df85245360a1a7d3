r02: first placement at full size
=================================

The 8-lane netlist (95,697 cells from synthesis) was taken through the flow
to detailed placement: floorplan from the synthesized area at 62% and 1.5:1,
scan swap, power grid, global placement, 330 spare clusters, stitching of 17
chains, port buffers, design repair and setup repair. The whole flow took
about two and a quarter minutes on 8 threads.

Floorplan and scan, from the project's floorplan check on the placed DEF::

    ok   utilization    61.99 % at the floorplan
    ok   aspect         1.500, core 1826.88 x 2740.50 um
    ok   orientation    14 macros, MX below R0 in each pair; wrong:
    ok   channels       80.0 um between pin edges
    ok   backs          20.0 um between backs
    ok   chains         lengths 956 956 956 956 956 956 956 956 956 956 956 956 956 956 955 955 58, 15352 of 15352 scan flops, 0 other registers;
    ok   spares         2970 cells, 2.51 % of instances, 6 kinds, 8 of 8 lanes' fetch_stall;
    check_floorplan: all passed

The core is smaller than the estimate of 2.1 by 3.2 mm made before synthesis, because the
cells came out at 1.76 mm2 rather than 2.8 to 3.3 mm2. The 2.6 mm macro column
therefore leaves about 70 um above and below it, and the east strip is about
0.7 mm wide.

Placed timing at the slow corner, ideal clocks::

    tns max -0.06
    wns max -0.06
    worst slack min -0.68

The worst setup paths all lie inside the lanes, from the count stage's group
register to its entry count (28 cells, 5.93 ns against 5.87 ns required)::

    Startpoint: gen_lane[5].u_lane.group[1]$_DFFE_PP0P_
    Endpoint: gen_lane[5].u_lane.entry_count[2]$_DFFE_PP0P_
    -0.06   slack (VIOLATED)

This is within the target of 5% of the period (-0.32 ns) for this stage, so
no RTL change followed. The worst hold slack is at the SRAM inputs
(``u_banks.gen_bank[5].u_bank.u_macro/A_DIN[16]``, -0.68 ns), which hold
repair after the clock tree must mend. Before setup repair the worst endpoint
was a reset recovery check at -10.1 ns on the unbuffered core reset net,
which design repair buffered.

The sign-off's early run on the placed DEF gave SIGNOFF PARTIAL with lock,
sdc, constrained and exceptions passing (23, 19 and 3 items), 10 exceptions
covering 30,170 endpoints.

The floorplan check was seen to fail on two bad inputs: a DEF with one macro
turned to R0 (it named the macro), and a placement in which the repair had
resized 38 flops so that the stitcher left them off the chains. It also failed
once on good data, when a spare flop resized to drive strength 2 was counted
as a kind of its own; kinds are now counted by function.

Not run: the clock tree, routing, extraction and every sign-off check after
placement.

r03: placement of the landed tree, twice
========================================

The flow was run to detailed placement on a clean clone of commit ``eba93b4``
under CI's conditions, and again in the working tree from the same sources.
Both runs gave the same figures, so the flow repeats exactly at a pinned
thread count (8)::

    tns max 0.00
    wns max 0.00
    worst slack max 0.26
    worst slack min -0.68
    Design area 3307751 um^2 66% utilization.

Against r02 the only source change was the line store, whose port registers
and progress counts moved into each memory's own generate block. Synthesis
gave the same cell count (95,697), but a slightly different netlist (109 input
buffers against 111), and placement with setup repair then reached +0.26 ns
where r02 reached -0.06 ns. The worst paths moved from the lanes' count stage
to the splitter's word cursor::

    Startpoint: u_parser.main_valid$_DFFE_PP0P_
    Endpoint: u_splitter.cursor_word[5]$_DFFE_PP0P_
    0.26   slack (MET)

So setup slack at this stage moves by about 0.3 ns with small netlist
changes, which the RTL freeze must allow for. The floorplan check passed (core
1826.88 by 2740.50 um at 61.99%, chains of 955 to 957 flops and 55 on the
ring, spares 2.49% of instances in 6 kinds, 8 of 8 lanes covered), and the
sign-off's early run passed lock, sdc, constrained and exceptions. Hold at
the SRAM inputs is still -0.68 ns before the clock tree.

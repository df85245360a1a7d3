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

The placed netlist was then written out with its chains traced from each
``scan_in`` port to its ``scan_out`` port (17 chains, lengths 957, fifteen of
956 and 55, 15,352 scan flops, none inverted, each on its own clock), and the
project's two netlist checks ran on it in the four-state simulator::

    FIGURE scan_chains_ok 17
    SCAN PASS
    18 control outputs unknown before the resets
    FIGURE unknown_control_outputs 0
    FIGURE control_outputs_not_low_in_reset 0
    RESET PASS

The scan check shifts a pattern through every chain in shift mode and
compares it bit by bit. It failed, as it must, on a copy of the netlist with
one scan input moved to skip a flop (chain 10 one flop short, 501 of 956 bits
wrong), and the chain tracer stopped on the same fault in a copy of the
database. The reset check failed on a copy with one output register's reset
pin tied off. Neither check has run on a netlist with a clock tree, where the
110 chain links from the free clock into gated branches could race in a
simulation without delays.

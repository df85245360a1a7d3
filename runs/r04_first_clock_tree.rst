r04: first clock tree
=====================

A first clock tree stage was added after placement: OpenROAD's tree builder
with leaf clusters of at most 8 sinks, sg13g2_buf_2 to buf_16 and a buf_16
root, then the SDC read again with the tree built, clock net repair, setup
repair, hold repair with a 0.1 ns margin at the slow and fast corners, and
detailed placement. The stage takes about 2 minutes on 6 threads. It is not
yet part of CI.

The tree has 2,904 buffers (11 on ``clk_ring``), 11 to 13 levels on
``clk_core``, and no clock net drives more than 8 loads. Hold repair added
2,454 buffers, 671 of them straight at macro pins. Timing after repair, with
wires estimated from placement (``reports/cts_timing.txt``)::

    slow setup wns  -0.172 tns     -3.382
    slow hold  wns   0.227 tns      0.000
    fast setup wns   1.750 tns      0.000
    fast hold  wns   0.100 tns      0.000

All ten worst setup paths run from the line store's second memory to its
read-data registers. The macro's ``B_CLK`` arrives at 2.63 ns and its read
register's clock at 2.01 ns, so the macro is clocked about 0.6 ns late while
its clock-to-output is 5.58 ns. The specification wants the macro branch
about 0.4 ns early; this tree was built without that branch, and the miss is
its direct result. The early macro branch is the next change.

The project's insertion-delay check measures the arrival at every sink of
``clk_core`` (15,297 register clock pins and the 28 macro clock pins) at the
slow corner with the late derate::

    insertion max 3.771 ns at u_line_store.gen_memory[1].read_row[7]$_DFF_PP0_/CLK
    insertion min 2.500 ns
    FIGURE insertion_delay_ns 3.771
    INSERTION FAIL

That figure comes from the DEF, in which the clock nets carry no layer, so
every clock wire is priced at the flow's generic clock resistance. The layout
tool's own estimate on the database, which knows the layers, gave 2.759 ns
(macro branch mean 2.369 ns, registers 2.204 ns). Neither is extracted, and
the binding figure will come from the routed layout's parasitics. The check
failed as it must on the placed DEF (72.1 ns with no tree) and with its limit
lowered to 2.5 ns.

Port registers of ``clk_core`` (1,407) arrive within 0.249 ns of their mean
by the DEF estimate and 0.074 ns by the database estimate, inside the 0.3 ns
window. The largest clock slew at a register is 355 ps at the slow corner; the
sign-off's limit of 150 ps is at the typical corner and was not checked. The
tree builder warned that its routing reserve takes the whole skew bound of
0.12 ns.

Not run: routing, extraction, sign-off, and the floorplan and netlist checks
on the tree's placement.

Run r16: one-cut grid stacks, Metal2 at half, and the flow's extraction against the sign-off's
==============================================================================================

Run r16 (commit ``91b312f``) added two changes to run r15's flow and the shift constraints of commit
``ab15d9f``. The whole sign-off ran on it up to its timing checks and was stopped there, since its slack check
failed; its layout is the start of run r17.

Global routing
--------------

r15 ended global routing 141 tracks over its adjusted capacity, all on vertical edges beside the macro column's
east edge and at the channels' mouths. Every fifth gcell column there, under each TopMetal1 strap, had 13 free
vertical tracks where the others had 19: the grid joined each rail to the strap through a stack as wide as the
strap (2.2 um), which took six tracks of Metal2 and of Metal4. Each stack carries a few microamperes, so it is now
one cut wide and on the routing tracks (``add_pdn_connect -max_columns 1 -ongrid``), and the strap columns keep
16 tracks. The routed layout of r15 used 23% of Metal2's tracks, pin access included, so Metal2 now keeps half
its tracks (adjustment 0.50 in place of 0.65).

Judged at global route on the same placement and tree (r15's netlist):

=========================================  ===================  ==================
grid stacks, Metal2 and Metal4 adjustment  tracks over (edges)  after the repair
=========================================  ===================  ==================
strap wide, 0.65 and 0.15 (r15's first)    533 (485)            n/a
strap wide, 0.65 and 0.10 (r15)            123 (110)            141 (130)
strap wide, 0.50 and 0.10                  30 (28)              n/a
one cut, 0.65 and 0.10                     79 (73)              121 (112)
one cut, 0.50 and 0.10 (r16)               7 (7)                14 (14)
=========================================  ===================  ==================

The fourteen edges left over after the repair's incremental route are all at the mouths of four channels on the
column's east side, each one or two tracks over an edge of 10 to 21 tracks, none short of free tracks. Detailed
routing ended with no violation. ``runs/congestion_r14.png`` and ``runs/congestion_r16.png`` show the map by
layer before and after (Metal2, Metal3, Metal4 and Metal5 from left to right): ``scripts/congestion_map.py``
draws it from each run's guides, as nets a gcell edge over the tracks left after the macros, the supply stripes
and the adjustments, blue under half, green to red up to capacity and magenta over it. It counts each guide as a
wire and does not model the stacks, so its counts differ from the router's own (the router's figure above is the
one judged); it shows where the demand lies.

Timing: the flow against the sign-off on the same layout
--------------------------------------------------------

The sign-off's slack check failed on r16: func setup at the slow corner -0.097 ns, 9 of 31,246 endpoints, all
lane 7's fetch row registers from ``issued_stream[1]``. The flow had read +0.182 ns on the same layout. The
sign-off's 20 worst setup endpoints and the eight lanes' job-ready levels were timed by both timers
(``scripts/timing_paths.tcl``) and split (``scripts/path_components.py``):

=============================================  ==========  ============  ==========  ============
parasitics read by the flow's timer            largest     launch        cell        wire
                                               difference  (worst)       (worst)     (worst)
=============================================  ==========  ============  ==========  ============
the sign-off's own extraction                  0.002 ns    0.001         0.002       0.000
the flow's own extraction                      0.391 ns    -0.203        -0.113      -0.387
=============================================  ==========  ============  ==========  ============

On the sign-off's parasitics the flow's timer now equals the sign-off's on every one of the 28 endpoints, ports
included, within 2 ps: the aim of run r15 is right. What was left is extraction. The layout tool's own extractor
gave the wires two to four times less resistance than the sign-off's (median ratio 4.2 over the nets above
50 ohm; with the technology LEF's resistances 2.0), and it had no corner scale on capacitance, so its slow corner
read wire delay and slew, and so clock arrival too, 0.28 ns short at the worst endpoint. The flow now extracts
the routed and final layouts with the sign-off's extractor (``flow/extract.tcl``, OpenROAD with the kit's rules
and the technology's cut resistances), and the ECO repairs against that with margins of 0.07 ns for setup and
hold, which leave the 0.05 ns that the B0 stepping's spare gates need. Run r17 is that flow; it found the
corner scale still missing.

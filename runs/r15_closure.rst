Run r15: timing read as the sign-off reads it, wider channels, held channel cells, planned control trees
========================================================================================================

Run r15 took the layout from synthesis to the ECO with the changes of commits ``3d2ae40`` to ``a5b0a6a`` but for
the grid's one-cut stacks and the Metal2 adjustment of 0.50 (those came with run r16), and with an earlier form of
the shift constraints. The whole sign-off ran on it, and the project's own checks.

The flow's reading of timing
----------------------------

On run r14's routed layout the layout tool read the slow corner 1.096 ns short where the sign-off read 0.019 ns.
The sign-off's 20 worst setup endpoints of r14, and the registered job-ready level of every lane, were timed
again on that layout with the sign-off's own slow-corner parasitics: once by the sign-off's timer (openroad, one
corner), once by the layout tool as the flow sets it up (``scripts/timing_paths.tcl`` and
``scripts/path_components.py`` make and split such reports). Each difference splits into launch clock, cell
delay, wire delay, capture clock and checks:

===========================================  ========  =========  =======  ======  ======  =======  =======
endpoint (r14 layout, slow corner)           sign-off  flow (old  differ-  launch  cell    wire     capture
                                             (ns)      aim) (ns)  ence                              and
                                                                                                    checks
===========================================  ========  =========  =======  ======  ======  =======  =======
``u_banks.gen_bank[6].read_data[10]``        +0.201    -0.827     -1.028   0.000   +0.955  +0.074   0.000
``u_banks.gen_bank[7].read_data[6]``         +0.263    -0.755     -1.019   0.000   +0.945  +0.073   -0.001
``gen_lane[7].u_lane.fetch_bank[2]``         +0.312    -1.414     -1.725   0.000   +1.395  +0.331   0.000
``u_parser.stream_available[2]``             +0.523    -1.142     -1.665   -0.092  +1.663  +0.095   0.000
===========================================  ========  =========  =======  ======  ======  =======  =======

Over the 20 endpoints the old reading was 1.0 to 1.7 ns short (1.06 on average), of which 1.08 ns was cell
delay and 0.11 ns wire delay; clock arrival and checks were equal. The cause is the tool's aim at the sign-off,
given without options: it took the design's clock gates as a reason to read every late data path 1.15 times
slower, a derate on top of the constraints' own 5%, and added coupling between neighbouring wires, which the
sign-off does neither of (tools, Hooks). With the aim set to the tables alone (``-placed``), the same 19
register paths lie within 0.009 ns of the sign-off's slack (``-plain`` within 0.01 ns). The flow's own
extraction read these paths 0.08 ns faster than the sign-off's, because it used the platform's rules: it now
uses the kit's, as the sign-off does. Run r16's record compares the closing layout.

Cells added by the layout
-------------------------

From ``scripts/cell_classes.py`` on the final DEFs, fill left out:

=============================================  ========  ========
class                                          r14       r15
=============================================  ========  ========
synthesized logic                              70,227    75,112
synthesized flops                              15,110    15,110
clock tree                                     3,087     2,870
control trees (scan enable, core reset)        0         3,459
hold repair                                    7,399     2,247
setup repair: buffers                          23,744    7,609
setup repair: rebuilt logic                    6,368     2,668
slew, capacitance, fanout and length repair    3,632     4,179
port buffers                                   792       791
spare cells and their ties                     6,270     5,586
macro ties                                     3,556     672
antenna diodes                                 0         10
all but fill                                   140,199   120,327
=============================================  ========  ========

In r14 the setup repair's 23,744 buffers came mostly from the placer's own repair passes and from repair against
the old reading: the core reset's tree was a chain of about 60 buffers, each driving one or two loads, and
repair strung similar chains on scan enable. The placer now leaves the netlist alone, both nets get trees
planned by place before the repairs, and the repair works against the sign-off's reading without the area
allowance of 10 a period. Hold buffers fell with the aim's early-side coupling, and the macro ties with the
grouping of constant pins (3,556 pins on 672 ties). Synthesis gave 96,799 cells (96,401 before the constraints
of commit ``ab15d9f``); 120,327 were placed, 24% more, at 66.7% final utilization. Spare cells keep one tie
cell each (2,940 ties), which no check needs; sharing a tie within a cluster is not done.

Read-data registers and the macro outputs
-----------------------------------------

The read-data registers stood by their pins after global placement in r14, but legalization and repair moved
381 of the 448 by more than 40 um, up to 180 um. The channel cells now keep their places (FIRM) for the whole
flow. The ten largest macro output loads, from ``scripts/macro_loads.tcl`` on each final database and the flow's
own extraction:

=========================================  ==================  ==========================================  ==================
r14 output                                 load, wire          r15 output                                  load, wire
=========================================  ==================  ==========================================  ==================
line memory 1 ``B_DOUT[19]``               59.0 fF, 275 um     bank 3 ``B_DOUT[31]``                       10.6 fF, 31 um
line memory 1 ``B_DOUT[21]``               55.3 fF, 215 um     bank 6 ``B_DOUT[27]``                       10.5 fF, 36 um
line memory 0 ``B_DOUT[22]``               54.5 fF, 215 um     bank 5 ``B_DOUT[31]``                       10.2 fF, 32 um
line memory 1 ``B_DOUT[22]``               54.2 fF, 216 um     line memory 1 ``B_DOUT[26]``                10.1 fF, 36 um
line memory 0 ``B_DOUT[23]``               52.1 fF, 211 um     line memory 1 ``B_DOUT[27]``                10.1 fF, 36 um
line memory 1 ``B_DOUT[23]``               51.1 fF, 190 um     bank 6 ``B_DOUT[12]``                       10.0 fF, 32 um
line memory 0 ``B_DOUT[17]``               48.5 fF, 243 um     bank 8 ``B_DOUT[14]``                       10.0 fF, 34 um
bank 5 ``B_DOUT[22]``                      48.1 fF, 208 um     line memory 1 ``B_DOUT[23]``                10.0 fF, 33 um
bank 2 ``B_DOUT[24]``                      46.9 fF, 180 um     bank 3 ``B_DOUT[23]``                       9.9 fF, 32 um
bank 5 ``B_DOUT[21]``                      46.8 fF, 209 um     bank 8 ``B_DOUT[31]``                       9.9 fF, 32 um
=========================================  ==================  ==========================================  ==================

The sign-off, whose slow corner takes wire capacitance about 1.12 times the flow's extraction, had read
``B_DOUT[19]`` at 66.04 fF against 64 fF in r14; in r15 every capacitance item passes.

Channels and global routing
---------------------------

Every channel signal leaves at one of the two mouths on Metal3 or Metal5. At a cut 20 um inside each mouth, r14's
guides carried up to 197 nets on Metal3 and 189 on Metal5 in the line-memory channel, against 133 and 162
tracks after the adjustments of an 80 um channel. The channels went to 106 um and the gaps between backs from 20
to 10 um, the ties were grouped and the channel cells held; the same cut then carried at most 163 and 171 nets.
Global routing ended 533 tracks over (485 edges, none short of free tracks) with Metal4 at 0.15, all vertical,
beside the column's east edge; with Metal4 at 0.10 it ended 123 over, and 141 after the repair's incremental
route. Detailed routing and the ECO ended with no violation and no antenna fault.

Tried and dropped, each judged at global route from the same netlist: the layer adjustments given to the placer
as well (457 over, the placer then swelled cells elsewhere), and the column 13 um further west to keep the
mouths clear of the TopMetal1 straps' stacks (480 over). Run r16 took the stacks down to one cut instead.

Sign-off
--------

The whole sign-off (1.6d) on r15, ``SIGNOFF FAIL`` with 26 checks passed: slack and electrical failed only
because their pending rows had nothing under them any more, constrained because the shift constraints of the
time false-pathed scan enable between the clocks (fixed in commit ``ab15d9f``: the timing checks then passed on
this layout), and the record check against r14's figures. Mutants stayed open.

====================================  ================  ================
figure                                r14               r15
====================================  ================  ================
setup, func, slow corner              -0.019 ns         +0.185 ns
setup, shift, slow corner             +0.968 ns         +1.510 ns
hold, worst mode and corner           +0.054 ns         +0.063 ns
lane_ready paths, worst per port      -0.019 to +1.030  +0.606 to +0.997
largest macro output load (sign-off)  66.04 fF          passes
power, sustained run, typical         162.4 mW          154.6 mW
static IR drop                        0.14%             0.18%
insertion delay, slow, extracted      2.857 ns          2.388 ns
idle power over sustained             8.22%             8.53%
DRC (main rules), LVS                 clean             clean
====================================  ================  ================

The worst ``lane_ready`` path of each lane, setup at the slow corner in ns (sign-off):

=====  ======  ======  ======  ======  ======  ======  ======  ======
run    0       1       2       3       4       5       6       7
=====  ======  ======  ======  ======  ======  ======  ======  ======
r14    +1.011  +1.030  +0.939  +1.026  +0.946  -0.019  +0.693  +0.827
r15    +0.870  +0.997  +0.805  +0.996  +0.841  +0.806  +0.732  +0.606
=====  ======  ======  ======  ======  ======  ======  ======  ======

Lane 5's miss in r14 was not logic depth: the path from ``lane_ready[5]`` held three hold cells and a 1.1 ns delay
gate left by repair, padding a port input (minimum delay 0) whose register sits on a late gated branch, against
the old reading's hastened early edges. With the tables' reading the padding went and the path has 0.8 ns.

The project's own checks on r15 passed: route check, floorplan and spares (2.20%, 6 kinds, 8 of 8 lanes),
insertion delay, scan shift (17 of 17 chains), reset (0 unknown), idle power and equivalence.

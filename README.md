# Otranto-XSFE

Otranto-XSFE is the JPEG XS codestream front end of a machine-vision frame
grabber chip, on IHP SG13G2 at 155 MHz. It takes a codestream on a 64-bit
AXI4-Stream, parses its markers and headers, stores each precinct's
subpackets by band in twelve two-port SRAM banks, and unpacks them in eight
lanes that send four-coefficient code groups, with tags, to the dequantizer.
An 8-bit register ring carries configuration and status. The block is one
flat level, `xsfe`.

![placed layout](runs/xsfe_placed.png)

The design is **not signed off**. It has been taken through placement and a
first clock tree; the early macro branch, routing, the GDS and the whole
sign-off run are the next work.

## Targets and results

Figures come from the runs in `runs/`. Runs r03 and f01 ran on commit
`eba93b4`, whose RTL, constraints and flow are those of this tree.

| target | limit | measured | run |
| --- | --- | --- | --- |
| lowest lane's code groups a cycle, 2 bits per sample | at least 0.75 | 0.858 | f01 (bench `workload`) |
| bank read request to first code group, no contention | at most 9 cycles | 9 | f01 (bench `fetch`) |
| setup slack at the slow corner, placed, ideal clocks | at least -0.32 ns (5% of 6.45) before routing | +0.26 ns | r03 |
| cells, first synthesis | about 105,000 | 95,697 at 8 lanes (105,193 at 9, see the specification) | r01, r03 |
| utilization at the floorplan | 62% | 61.99% | r03 |
| outline | 1.5 times as tall as wide | 1826.88 x 2740.50 um core | r03 |
| spare cells | at least 2%, 5 or more kinds, one cluster within 80 um of each fetch stall | 2.49%, 6 kinds, 8 of 8 lanes | r03 |
| scan chains | 16 core chains within one flop, 1 ring chain | 956 to 957 flops, ring 55 | r03 |
| constraints (sdc, constrained, exceptions) | sign-off early run passes | PARTIAL, all run items pass | r03 |
| scan shift through every chain, placed netlist | every chain | 17 of 17 | r03 |
| control outputs unknown after reset, four-state simulation | none | 0 of 18 | r03 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | not judged: the sign-off's mutated netlist fails with no mutant on (a 'tool:' row) | f01 |
| planted faults caught (stand-in for mutants) | every one | 5 of 5 | f01 |
| setup and hold, both modes, slow and fast corners, extracted | no negative slack | not run: no clock tree or routing yet | |
| core clock insertion delay | at most 3.0 ns | first tree, not extracted: 3.771 ns by the DEF estimate, 2.759 ns by the layout tool's | r04 |
| setup and hold after the first tree, estimated wires | no negative slack | slow setup -0.172 ns (SRAM read path, no early macro branch yet), hold +0.100 ns | r04 |
| static IR drop | at most 3% a rail | not run | |
| idle standard-cell power over sustained | at most 15% | not run | |
| DRC, LVS, antennas | clean | not run | |

The runs are listed in `runs/runs.rst`, each with its record.

## What is closed and what is open

Closed: the specification, the interface description, the review table and
the integration notes (in `doc/`), the reference model and case generator
(`model/`), the RTL of every unit at full size (`rtl/`), the self-checking
bench with twelve runs (`tb/`), the constraints (`constraints/`), and the
flow through placement (`flow/`).

Open: the early macro branch of the clock tree, routing, the GDS and a whole
sign-off run; coverage in
CI (from RTL freeze on); the RTL freeze itself; and a check of the
specification's codestream syntax and packet grouping against the text of
ISO/IEC 21122-1, which was not at hand. The block is flat, so no
flat-timing script across levels is needed.

The sign-off's mutants check can't serve this design yet: with no mutant on,
its own mutated netlist fails the workload run, while the same synthesis
passes, written out by Yosys itself, pass it (run record f01). The item stands
in `signoff/pending` with a reason that starts with 'tool:'. Until it is
mended, five planted faults in `tests/cases/faults/`, one in each of the
register file, dispatch, the lane, the parser and the ring node, stand in
under the sign-off's faults check, and the bench must catch each.

## Building and testing

The test command, which CI runs:

    make ci

It runs the model's tests, every bench run in the four-state simulator, the
sign-off's function checks (lock, design, bench, mutants, goals, and the
planted faults), the flow at full size through placement, the project's
floorplan and scan check on the placed design, the scan shift and reset
simulations of the placed netlist, and the sign-off's early run on the placed
DEF. It ends with a count of steps passed and failed, and took
about 13 minutes on this machine.

Other targets: `make sim` (every bench run in the four-state simulator),
`make place` and `make picture`, `make early`, `make check-floorplan`,
`make scan-check`, `make reset-check`, `make cts` and `make check-insertion`
(outside CI for now),
`make cases` (writes the bench's cases again from the model). `build/` holds
all output and is never committed.

The project needs the machine's `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step. The kit is
`ihp-sg13g2` under `$PDK_ROOT`, and the flow reads the cell views of the
OpenROAD flow's `ihp-sg13g2` platform under `$FLOW_HOME`.

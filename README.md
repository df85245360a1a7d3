# Otranto-XSFE

Otranto-XSFE is the JPEG XS codestream front end of a machine-vision frame
grabber chip, on IHP SG13G2 at 155 MHz. It takes a codestream on a 64-bit
AXI4-Stream, parses its markers and headers, stores each precinct's
subpackets by band in twelve two-port SRAM banks, and unpacks them in eight
lanes that send four-coefficient code groups, with tags, to the dequantizer.
An 8-bit register ring carries configuration and status. The block is one
flat level, `xsfe`, so no flat-timing script across levels is needed.

![routed layout](runs/xsfe_routed.png)

The design is **not signed off**. The whole sign-off has run on the routed
full-size layout in both modes at every corner (run r14); what it still
fails is listed in `signoff/pending` with its figure, and summed up below.
The RTL is frozen (see the specification, RTL freeze).

## Targets and results

Figures come from the runs in `runs/`, each named in the table. Runs r11 and
r14 ran on the commits their records name; the RTL, constraints and flow of
this tree are those of r14 (commit `8655612`).

| target | limit | measured | run |
| --- | --- | --- | --- |
| lowest lane's code groups a cycle, 2 bits per sample | at least 0.75 | 0.858 | r11 (bench `workload`) |
| bank read request to first code group, no contention | at most 9 cycles | 9 | r11 (bench `fetch`) |
| cells at synthesis | about 105,000 | 96,401 at 8 lanes (105,193 at 9, see the specification) | r01, r11 |
| utilization at the floorplan | 62% | 61.99% | r11 |
| outline, frozen | 1.5 times as tall as wide | core 1829.28 x 2744.28 um | r11 |
| setup, both modes, slow, typical and fast corners, sign-off | no negative slack | func slow -0.019 ns on 1 of 31,282 endpoints (pending); func typical +1.426, fast +2.115; shift slow +0.968, typical +2.961, fast +4.060 ns | r14 |
| hold, both modes, every corner, sign-off | no negative slack | +0.054 ns at the fast corner, met in every mode and corner | r14 |
| global route overflow | none | 9,755 tracks over the adjusted capacity on 4,611 gcell edges (pending) | r14 |
| router violations, antenna faults | none | 0 and 0 | r14 |
| DRC (main rules of the kit's deck), LVS | clean | DRC 0 markers (the extra rules not run), LVS clean | r14 |
| static IR drop, feeds at the chip's TopMetal2 crossings | at most 3% a rail | 0.14% (1.70 mV) | r14 |
| power in the sustained run, typical corner | reported | 162.4 mW (clock 46.3, macros 6.1, leakage 0.03) | r14 |
| idle standard-cell power over sustained | at most 15% | 8.22% (14.27 of 173.60 mW) | r14 |
| core clock insertion delay, slow corner, extracted | at most 3.0 ns | 2.857 ns (mean 2.552 ns) | r14 |
| macro branch ahead of its registers | about 0.4 ns | 0.449 ns, extracted | r14 |
| port registers about their mean clock arrival | within 0.3 ns | 0.257 ns about the mean; the sign-off's port skew 0.243 ns | r14 |
| clock slew at registers, typical corner | at most 150 ps | 61 ps at most | r14 |
| spare cells | at least 2%, 5 or more kinds, one cluster within 80 um of each fetch stall, flops on existing leaves and chains | 2.12% of the non-fill instances (2,970 cells), 6 kinds, 8 of 8 lanes, 330 spare flops all on shared leaves | r14 |
| scan chains | 16 core chains within one flop, 1 ring chain | 961 to 962 flops, ring 53 | r14 |
| scan shift through every chain, final netlist | every chain | 17 of 17 | r14 |
| control outputs unknown after reset, four states, final netlist | none | 0 of 18 | r14 |
| final netlist equal to the RTL | proven | equivalent (the project's check, and the sign-off's equiv and rtl checks) | r14 |
| coverage of the RTL by the bench | 90% of lines and of branches | 96.96% and 95.78% | r11 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | not judged: the sign-off's mutated netlist fails with no mutant on (a 'tool:' row) | f02, r11 |
| planted faults caught (stand-in for mutants) | every one | 5 of 5 | r11 |

The runs are listed in `runs/runs.rst`, each with its record, and the
sign-off's main figures are recorded in `runs/signoff.csv`.

## What is closed and what is open

Closed: the specification, the interface description, the review table and
the integration notes (in `doc/`), the reference model and case generator
(`model/`), the RTL of every unit at full size (`rtl/`), the self-checking
bench with twelve runs (`tb/`), the constraints (`constraints/`), and the
flow from synthesis to GDS (`flow/`), with scan, spares, the clock tree and
its early macro branch, routing and an ECO stage. The RTL is frozen.

Open, each with its figure in `signoff/pending`:

- setup in `func` at the slow corner misses by 0.019 ns on one endpoint, the
  input `lane_ready[5]` to lane 5's registered job-ready level;
- one macro output, the line store's memory 1 `B_DOUT[19]`, drives 66.04 fF
  against the kit's 64 fF at the slow corner;
- the mutants check, a 'tool:' row (below);
- global routing ends 9,755 tracks over its adjusted capacity, mostly at the
  macro channels' mouths, though detailed routing closes with no violations;
- the codestream syntax, unchecked against the standard (below).

The whole sign-off's verdict on r14 is SIGNOFF OPEN: 27 checks passed, and
mutants, slack and electrical are open on those rows.

The sign-off's mutants check can't serve this design yet: with no mutant on,
its own mutated netlist fails the workload run, while the same synthesis
passes, written out by Yosys itself, pass it (run records f01 and f02). The
item stands in `signoff/pending` with a reason that starts with 'tool:'. Until
it is mended, five planted faults in `tests/cases/faults/`, one in each of the
register file, dispatch, the lane, the parser and the ring node, stand in
under the sign-off's faults check, and the bench must catch each. The
specification's codestream syntax and packet grouping have not been checked
against the text of ISO/IEC 21122-1, which was not at hand.

The sign-off runs the main rules of the kit's DRC deck. Its extra rules are
left out (`[decks] extra_rules = false`), as a release of over 10,000 cells
leaves them out: they ran for over 40 minutes on single cores without ending
(run r08). Density is not checked.

## Building and testing

The test command, which CI runs:

    make ci

It runs the model's tests, every bench run in the four-state simulator, the
sign-off's function checks (lock, design, bench, coverage, mutants, goals and
the planted faults), the flow at full size through detailed routing and the
ECO, the sign-off's early run on the placed DEF, the route check (router
violations and antenna faults against the pending list), the sign-off's slack
check on the final layout, the project's floorplan and scan check, the scan
shift and reset simulations of the final netlist, and the equivalence check
of the final netlist against the RTL. It ends with a count of steps passed and
failed, and took 43 minutes on this machine (commit 8655612, alongside a whole sign-off run) on this machine.

`make signoff` builds the design from a clean checkout to GDS, runs the whole
sign-off and then the project's own checks of what it does not measure:
the supply feed points, the route check, the floorplan and spare-cell check,
insertion delay, the scan shift and reset simulations, the idle power ratio
and equivalence. Each prints its figure. Its failures are the next work.

Other targets: `make synth`, `place`, `cts`, `route`, `eco`, `gds`,
`picture`, `early`, `slack`, `check-floorplan`, `check-route`,
`check-insertion`, `check-sources`, `scan-check`, `reset-check`,
`idle-power`, `equivalence`, `sim`, `function` and `cases` (writes the bench's
cases again from the model). Each layout stage saves a database and is redone
only when the content of its inputs changes. `build/` holds all output and is
never committed. The flow runs on six threads (`THREADS`), the count that the
recorded runs used, so that a rerun repeats them.

The project needs the machine's `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step and which hooks
of the layout tool the flow sources. The kit is `ihp-sg13g2` under
`$PDK_ROOT`, and the flow reads the cell views of the OpenROAD flow's
`ihp-sg13g2` platform under `$FLOW_HOME`.

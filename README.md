# Otranto-XSFE

Otranto-XSFE is the JPEG XS codestream front end of a machine-vision frame
grabber chip, on IHP SG13G2 at 155 MHz. It takes a codestream on a 64-bit
AXI4-Stream, parses its markers and headers, stores each precinct's
subpackets by band in twelve two-port SRAM banks, and unpacks them in eight
lanes that send four-coefficient code groups, with tags, to the dequantizer.
An 8-bit register ring carries configuration and status. The block is one
flat level, `xsfe`, so no flat-timing script across levels is needed. It is
delivered in two revisions: A0, and B0, a metal-only respin of A0's routed
layout that holds a lane at a corrupt subpacket end and reports it in
`STATUS` bit 7 (see the specification, Spare cells and the B0 stepping).

![routed layout](runs/xsfe_routed.png)

The closing layout is run r33's (commit `f0395cc`), built from the RTL and constraints as
mended for the nine failing cases of the design review's third reading: the
precinct header, count decode and parser now read `D[b]`, the bounded code
and the packets of an odd-height picture as ISO/IEC 21122-1 has them, a
marker error no longer hides the marker after a stray byte, a drop clears a
lane's skid register, a first code group of two data words is fetched within
9 cycles, a ring access that the core performs after a short core reset is
answered DONE, no bank sees a read and a write of one row in one cycle, and
`scan_en` into the ring chain is timed in `func`. Neither revision is
**signed off**: A0's whole sign-off on r33 gives SIGNOFF OPEN with 29 checks
passed and B0's SIGNOFF OPEN with 30, and in both only the mutants check stays open,
on a fault of the check itself that the pending list names with its
smallest case. Only SIGNOFF PASS is signed off. Global routing ends 3 tracks
over on 3 gcell edges at the macro column's edges, with no router violation,
and the codestream syntax is checked against an open-source decoder of the
standard, not against its text. Release 1.0 (run r25, commit `d575904`) and
the closing layout of runs r26 and r30 (commit `700bc55`) were built from the
RTL before these mends; no release is declared on r33.

## Targets and results

Figures come from the runs in `runs/`, each named in the table. Both
revisions' are those of the closing run r33 (`runs/r33_closing.rst`): one
`make signoff THREADS=8` on a clean clone of commit `f0395cc` with an empty
build folder, which built A0 from the RTL to GDS, ran its whole sign-off and
the project's own checks, made B0 from A0's routed layout by the two ECO
stages, ran B0's whole sign-off and own checks, compared the two revisions'
layers below Metal1 and wrote both revisions' hand-off views. The commits
after `f0395cc` change documents, run records and the sign-off's recorded
figures (`runs/signoff.csv`, written by r33). Runs r31 and r32 decided the
bank read compare, the spare flops' clock and Metal2 and Metal3's share of
tracks on the way to r33.

| target | limit | A0 (r33) | B0 (r33) |
| --- | --- | --- | --- |
| lowest lane's code groups a cycle, 2 bits per sample | at least 0.75 | 0.873 (bench `workload`) | 0.873 (patched bench) |
| bank read request to first code group, no contention | at most 9 cycles | 9, the worst of four first groups with one and two data words, raw, with and without significance coding (bench `fetch`) | 9 |
| cells at synthesis | about 105,000 | 97,970 at 8 lanes (105,193 at 9 before the mends, see the specification) | 97,784 (patched RTL) |
| cells placed, final utilization | about 105,000 | 122,317, 68.2% | same cells (metal-only) |
| outline, frozen | 1.5 times as tall as wide, die at most 5,117,330 um2 | core 1829.28 x 2744.28 um, die 5,117,327 um2, 62.28% at the floorplan | same |
| setup, slow corner, sign-off | no negative slack, +0.05 ns for B0 | func +0.085, shift +2.172 ns (typical and fast +1.690 and +2.262, +3.748 and +4.630) | func +0.085, shift +2.110 ns (typical and fast +1.690 and +2.261, +3.748 and +4.630) |
| hold, every mode and corner, sign-off | no negative slack | +0.109 ns at the fast corner | +0.109 ns at the fast corner |
| slew, capacitance and fanout | the kit's and the constraints' limits | every item passes | every item passes |
| global route overflow | none | 3 tracks on 3 gcell edges after the repairs (first route 3, update 4), at the macro column's edges; in the pending list | not measured: A0's routes with B0's nets routed again |
| router violations, antenna faults | none | 0 and 0 | 0 and 0, 136 nets rerouted |
| DRC (main rules of the kit's deck), LVS | clean | 0 markers, clean (extra and density rules below) | 0 markers, clean |
| layers below Metal1, A0 against B0 | equal | n/a | equal on all 5 drawn layers below Metal1 (Activ, GatPoly, Cont, pSD, NWell) |
| static IR drop, feeds at the chip's TopMetal2 crossings | at most 3% a rail | 0.51% (6.1 mV) | 0.51% |
| power in the sustained run, typical corner | reported | 155.1 mW (clock 42.4, macros 6.3, leakage 0.03) | 155.2 mW |
| idle standard-cell power over sustained | at most 15% | 8.48% | 8.48% |
| core clock insertion delay, slow corner, extracted | at most 3.0 ns | 2.703 ns (mean 2.506 ns) | 2.703 ns (mean 2.507 ns) |
| macro branch ahead of its registers | about 0.4 ns | 0.391 ns | same tree |
| port registers about their mean clock arrival | within 0.3 ns | 0.114 ns | same tree |
| clock slew at registers, typical corner | at most 150 ps | 69 ps | 69 ps |
| spare cells | at least 2%, 5 or more kinds, one cluster within 80 um of each fetch stall, flops on existing leaves and chains | 2.16% (2,646 cells), 6 kinds, 8 of 8 lanes, 294 spare flops all on shared leaves of clk_core | 16 and 26 spare cells used by the two changes (at most 30 each) |
| scan chains, scan shift through every chain | 16 core chains within one flop, 1 ring chain; every chain | 959 to 960 flops, ring 55; 17 of 17 | A0's chains; 17 of 17 |
| control outputs unknown after reset, four states | none | 0 of 18 | 0 of 18 |
| final netlist equal to the RTL | proven | equivalent (the project's check, and the sign-off's equiv and rtl checks) | equivalent to the patched RTL (the project's check, and the sign-off's equiv and rtl checks) |
| coverage of the RTL by the bench | 90% of lines and of branches | 97.23% and 96.10% | 97.10% and 96.00% |
| mutants caught | 26 of 30, and 14 of 20 in control logic | not judged: the check's own netlist is misread by its simulator (a 'tool:' row) | same |
| planted faults caught (stand-in for mutants) | every one | 5 of 5 | 5 of 5, the faults aimed at the patched copy |

The runs are listed in `runs/runs.rst`, each with its record, and the
sign-off's main figures of both revisions in the closing run are recorded in
`runs/signoff.csv`.

## What is closed and what is open

Closed: the specification, the interface description, the review table and
the integration notes (in `doc/`), the reference model and case generator
(`model/`), the RTL of every unit at full size (`rtl/`), the self-checking
bench with twelve runs (`tb/`), the constraints (`constraints/`), the flow
from synthesis to GDS (`flow/`), with scan, spares, planned trees with
repeaters for scan enable and reset, the clock tree and its early macro
branch, routing, the sign-off's extraction and an ECO stage, and the B0
stepping: its RTL and bench patches and its two ECO stages (`eco/`,
`flow/b0_*.tcl`), with a sign-off configuration of its own. The RTL is frozen
at the mends of run r33 (see the specification, RTL freeze). Every ECO and B0
script serves r33's layout, so none stands outside the build.

Open, each in `signoff/pending`:

- the mutants check, a 'tool:' row for A0 and for B0: with no mutant on, the
  check's own netlist writes each lane's count insert as a part-select that
  starts below bit 0, which its simulator reads wrongly, so the workload run
  fails; a one-statement module shows it (run f03,
  `tests/tool_cases/part_select/run.sh`), and it fails the same way with
  sign-off 1.6d (runs r19, r26, r27, r29, r30 and r33). Five planted faults in
  `tests/cases/faults/` stand in under the sign-off's faults check, and two
  memory assertions run with every bench run in the four-state simulator;
- the codestream syntax: its field layouts, codes, `D[b]` bits, bounded code
  and packet grouping agree with the source of an open-source decoder of
  ISO/IEC 21122-1, but the standard's text was not at hand;
- global routing ends 3 tracks over on 3 gcell edges at the macro column's
  edges (run r33), with no router violation. On earlier placements of the
  mended RTL, keeping back one track less of Metal2 and Metal3 took 5 and 11
  tracks to 1 and 0 (run r32).

Weaknesses that are not pending items:

- The first precinct of a slice must not predict vertically in any band, and
  the precinct header checks every band's `D[b]`, also a band that a short
  last precinct of an odd-height picture carries no packet for. A slice of
  one such precinct whose encoder sets bit 0 there is refused with HEADER.
- The bench's test of the bank read compare rests on a case in which the
  splitter writes a row that an overrunning lane reads in the same cycle
  three times on the crossbar before the mend; a change of the case
  generator's pictures can stop that from happening. The memory assertions that catch it run
  only in the four-state simulator (`make sim`, in CI), not in the
  sign-off's bench.
- B0's bench patch orders held precincts by job number in fours, which a
  precinct of two jobs would break; no B0 case holds a lane in such a
  precinct. The lane unit bench's latency check leaves out first groups of
  more than 32 data bits, which the top-level `fetch` run covers.
- The ring node ignores the two ready samples in its synchronizer when it
  raises a request. No test tells two from three ignored samples, so a
  wider window would pass unseen.
- `scan_en` into the ring chain is timed in `func`, where it is always 0 in
  use, against `clk_ring` (integration notes, Test); `shift` times it to the
  core chains against `clk_core`. One mode could not time both without an
  unbounded crossing.
- The kit's extra DRC rules (records of runs r26 and r27) ran on run r26's
  GDS, not on r33's. Its density rules ran on both (runs r30 and r33), and
  the kit's fill only on r26's.
- Reading run r30's layout log found a noise estimate that nothing checks:
  the layout tool's repair step estimates that switching neighbours could
  move 16 to 24 nets into set or reset pins by up to 0.74 of the supply, the
  worst named being links of the core reset tree's repeater chain. The
  tree's nets are kept from the repairs, the flow does not repair for noise,
  and the sign-off measures none (the log lines in `tools/README.rst`). Run
  r33's layout gives the same estimate (20 to 27 nets, up to 0.75 of the
  supply), and on it `make control-coupling` finds core reset and scan enable
  tree nets coupling up to 72% and 74% of their capacitance, a bound by
  charge sharing that leaves out their drivers. No noise analysis was run,
  and a glitch on the core reset would clear flops, so this stays open.

B0 has no item of its own. On r33's layout its two changes take 16 and 26
spare cells, within the 30 each that the specification allows.

The sign-off runs the main rules of the kit's DRC deck, with none of their
markers. Its extra rules are left out (`[decks] extra_rules = false`), as a
release of over 10,000 cells leaves them out. `make extra-drc` ran them in
parts beside other work (records of runs r26 and r27): on run r25's GDS four
of the six parts of the extra rules ended with no marker, and the other two
were stopped after 144 minutes with the rules that they had reported all
clean; on the closing run r26's GDS parts 1, 2, 3 and 5 and the front-end,
back-end and well decks ended with no marker, and so did parts 0 and 4,
after 139 and 129 minutes: that run ended SIGNOFF PARTIAL with its drc
check passed (record of run r27). No marker of the extra rules is known on
those layouts. They were not run on the closing run r33's GDS.

The kit's density rules are outside the whole sign-off too. `make density`
runs them on A0's GDS as built, and `make density-filled` on a copy that the
kit's fill script filled. On run r26's GDS (record of run r30), as built, every layer but
GatPoly is under its minimum and no maximum is broken. Filled, Activ,
GatPoly, TopMetal1 and TopMetal2 meet their ranges, the fill breaks no other
rule and LVS stays clean, but Metal1 to Metal5 stay under the 35% global
minimum (31.5%, 24.1%, 25.9%, 28.4% and 22.1%) and Metal2 to Metal5 under
the 25% window minimum in 46 windows of 800 um: a chip needs a denser fill
than that script's batch settings over this block. On run r33's GDS, as
built, the same minimum rules fail and no maximum (run r33); the fill was not
run on it. The delivered GDS has no fill.

Release 1.0 is both revisions as run r25 built them from a clean checkout:
A0 and B0 stood with only the mutants check open in their sign-off, B0's
layers below Metal1 equal A0's, the idle power ratio held in both (8.36%),
and the hand-off views of both built from the Makefile. It is not a sign-off.
It and the layout of runs r26 and r30 were built from the RTL before the
mends that run r33 laid out.

## Building and testing

The test command, which CI runs:

    make ci

It runs the model's tests, every bench run in the four-state simulator with
the memory assertions bound in, every B0 bench run on the patched copy of the
RTL and bench, the sign-off's function checks (lock, design, bench, coverage,
mutants and the planted faults), the flow at full size through detailed
routing, extraction and the ECO, the sign-off's early run on the placed DEF,
the route check (global routing overflow, router violations and antenna
faults against the pending list), the sign-off's bench, placement, slack and goals checks on the final
layout, the project's floorplan and scan check, the scan shift and reset
simulations of the final netlist, and the equivalence check of the final
netlist against the RTL. It ends with a count of steps passed and failed, and
took 28 minutes on this machine (commit `f0395cc`, beside run r33).

`make extra-drc` runs the kit's extra DRC rules once on A0's GDS, with the
sign-off's time-outs raised and eight jobs (about 16 GB). `make density` and
`make density-filled` run the kit's density rules on A0's GDS, unfilled and
filled by the kit's fill script (about 45 minutes of drc each at six jobs,
and 40 minutes of fill). `make signoff` builds both revisions from a clean checkout to GDS, runs the
whole sign-off on A0 and then the project's own checks of what it does not
measure (supply feed points, route check, floorplan and spare-cell check,
insertion delay, scan shift and reset simulations, idle power ratio and
equivalence), then B0's two ECO stages, B0's whole sign-off
(`signoff/xsfe_b0.toml`), B0's equivalence, floorplan, insertion, scan,
reset and idle power checks, the comparison of every layer below Metal1 of
the two revisions' GDS, and the hand-off views of both (`build/handoff/A0`
and `build/handoff/B0`, described in the integration notes). Each prints its
figure. Its failures are the next work. `SIGNOFF_ARGS=--record` and
`SIGNOFF_ARGS_B0=--record` have each revision's sign-off write its figures to
`runs/signoff.csv`.

Other targets: `make synth`, `place`, `cts`, `route`, `eco`, `gds`,
`picture`, `early`, `slack`, `check-floorplan`, `check-route`,
`check-insertion`, `check-sources`, `scan-check`, `reset-check`,
`idle-power`, `equivalence`, `sim`, `function`, `cases` (writes the bench's
cases again from the model), `b0-sources`, `b0-sim`, `b0-eco`,
`b0-equivalence`, `b0-signoff-run`, `xor-below-metal1`, `handoff-A0`,
`handoff-B0`, `pin-table` (writes the integration notes' pin tables from
a routed DEF), `extra-drc`, `density`, `density-filled` and
`control-coupling` (the coupled share of each control net's capacitance on
the final layout; `COUPLING_ARGS=--max-share S` makes it fail above S). Each layout stage saves a database and is redone only when
the content of its inputs changes. `build/` holds all output and is never
committed. The flow runs on six threads by default (`THREADS`); each run's
record gives the count that it used.

The project needs the machine's `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step and which hooks
of the layout tool the flow sources. The kit is `ihp-sg13g2` under
`$PDK_ROOT`, and the flow reads the cell views of the OpenROAD flow's
`ihp-sg13g2` platform under `$FLOW_HOME`.

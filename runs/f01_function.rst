f01: function checks on the RTL
===============================

``signoff run signoff/xsfe.toml --only lock,design,bench,mutants,goals,faults``
on the 8-lane RTL, last on a clean clone of commit ``eba93b4`` under CI's
conditions. All twelve bench runs passed in the sign-off's simulator and
in the project's four-state simulator (``make sim``), and both goals were met::

    PASS  bench        16 of 16 items passed
    pass bench_lane_groups_per_cycle: 0.858 (at least 0.75)
    pass bench_max_fetch_latency_cycles: 9 (at most 9)

The fetch latency is the bench's count from the beat that completes the first
packet to that packet's first code group, less the specification's 6 cycles of
front end. A trace of the ``fetch`` run showed the lane's first fetch request
6 cycles after that beat and the first code group 9 cycles after the request,
so the figure is exact for this case. An earlier form of the case, whose
completing beat also started the sign subpacket and whose first group needed
two data words, gave 15 and then 10; the case now meets the conditions under
which the specification states the depth.

The mutants check could not start: with no mutant on, the ``workload`` run
fails on the RTL as the mutation tool reads it, while it passes on the RTL as
written::

    ERROR mutants  0 of 1 items passed
    error run: with no mutant on, run test=workload of xsfe_tb does not pass on
    the RTL as Yosys reads it: ... lane 4: group 1 of job 4 (precinct 1
    packet 0): tag 0200 data 0000000000000000, expected data 04680546049202d6

The first wrong group is the second group of the first job that predicts
vertically. The search for the cause went as follows:

* With every clock gate in the sign-off's mutated netlist forced open, the run
  fails at the same group, so it is not a race between gated clocks.
* Each unit read alone by the same front end and written out by Yosys, then
  swapped into the RTL bench one group at a time (lanes; dispatch, crossbar,
  line store and banks; front end, register file and ring node; clock and
  reset unit), passes the workload run.
* The whole design read with the exact pass list of the sign-off's
  ``read_slang.ys`` (read, proc, flatten, opt_expr, opt_reduce, wreduce,
  opt_clean), mapped to gates and written out by Yosys's own writer, passes
  the workload run with 0.858 groups a cycle.
* The line store was rewritten so that each memory's port registers and
  progress counts live in its own generate block, as the banks' do; the RTL
  runs still pass, and the sign-off's baseline still fails the same way.

So the fault lies after the sign-off's Yosys passes, in the netlist that it
writes and simulates, and the mutants row in the pending list says so with
'tool:'. Five planted faults, one in each of the register file, dispatch, the
lane, the parser and the ring node, stand in under the sign-off's faults
check, each of which the bench must catch.

The planted faults, on that same run::

    PASS  faults       5 of 5 items passed, 90 s
    pass levels: caught by bench:run/test=workload
    pass resume_notice: caught by bench:run/test=errors
    pass line_above: caught by bench:run/test=workload
    pass ring_answer: caught by bench:run/test=workload
    pass status_clear: caught by bench:run/test=registers

Not run: coverage, which joins CI at RTL freeze, and the gate-level
simulations, which need the final netlist.

Run f03: the mutants check's failing run without a mutant, and the memory checks
=================================================================================

Run f03 repeated the sign-off's mutants check (``signoff run --only mutants``, sign-off 1.6d) on the frozen RTL
of commit ``bbf6166`` and traced why its own netlist, with no mutant switched on, fails the ``workload`` run.
The check's mutated netlist was byte-identical to that of run r11.

Cause
-----

The check's ``workload`` run was rebuilt from its own command files, and a second bench was built from the RTL
with the same Verilator options and seed. Monitors bound into both logged every cycle from reset: the pins of
all fourteen macros, the root clock gates, the line store's port and read registers and requests, the progress
counts and each lane's count words. The first difference is in lane 0, one cycle before the count words are
written:

=====  ==========================================  ============  ============
cycle  signal                                      check's netl  RTL
=====  ==========================================  ============  ============
172    lane 0 ``counts_with_new`` (same inputs)    0000000a      000000ba
189    lane 0 ``count_write_data``                 0000000a      b9b9baba
190    line memory 0 ``A_DIN``, write of row 00    0000000a      b9b9baba
298    line memory 0 read register (lane 4)        0000000a      b9b9baba
300    lane 4 ``top``                              0             b
=====  ==========================================  ============  ============

Nothing else differs before cycle 172: bank pins, clock gates, read and write timing and progress counts are the
same until after the failing group (cycle 306). The line store returns exactly what was written, so the read is
neither early nor empty, and the earlier reading of the failure (a zero read) was wrong.

The statement behind it is the count insert in ``unpack_lane``::

    counts_with_new[{data_stage_group[2:0], 2'b00} +: 4] = data_stage_e;

The check's netlist writes it as a signed shift, as a part-select that starts below bit 0. Verilator reads that
part-select as the unshifted nibble, where the language standard and Icarus place the bits that are in range.
So every line-store word keeps only group 0's count, and lane 4's first job with vertical prediction decodes
wrong. The check's netlist holds the construct eight times, once a lane. The same netlist, with no mutant, passes
all twelve runs in the four-state simulator and fails eight of twelve in Verilator.

A module of one statement (a 4-bit insert into a 32-bit word at a 3-bit group index), taken through the check's
own synthesis passes, gives 7 of 8 groups wrong in Verilator and none in Icarus. The fault is therefore in what
the check generates and runs, not in the design, and the pending row ``xsfe:mutants`` keeps its 'tool:' reason
with this case. The RTL stays as frozen: an equivalent rewrite of the statement as a loop over constant
part-selects passes the check's passes in Verilator, but it would change frozen RTL only to work round the
check. The five planted faults of the sign-off's faults check still stand in.

Memory checks
-------------

``tb/memory_checks.sv`` binds two assertions into the design: no read and write of one row meet in one cycle at
any memory wrapper (``read_write_apart``), and a lane never reads a line-store word before the progress count
of its slot and packet covers it (``read_after_write``). The sign-off's design check counts any ``bind`` as the
bench reaching inside the design (``bench/inside``), so the file is not in the sign-off's bench list; ``make
sim`` compiles it with every bench run in the four-state simulator, and a run passes only with its ``BENCH PASS``
line and exit code 0.

On the frozen RTL all twelve runs pass with both assertions, and neither is vacuous: in ``workload`` both ports
of each memory are busy together in 359 to 736 cycles without meeting on one row, and 2,304 line-store reads
were checked. Each was seen to fail on a copy of the RTL with a planted fault (not committed):

=========================================================  ========================================================
fault                                                      result
=========================================================  ========================================================
a bank's read row takes the write row while writing        ``read_write_apart`` fires in 10 runs; the other stays
                                                           silent
a lane's progress stall removed                            ``read_after_write`` fires in 8 runs, five of which the
                                                           bench alone passes
=========================================================  ========================================================

Not covered: the assertions are absent from the netlists that the sign-off simulates (the wrappers are gone
there), ``read_after_write`` checks the macro read rather than the lane's request, and the runs ``workload``,
``idle``, ``fetch`` and ``overrun`` never need the progress stall. A fault that lets a bank group hold 1,023
words instead of 768 still passes all twelve runs.

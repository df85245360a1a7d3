f02: function checks with sign-off 1.6d
=======================================

The machine's sign-off moved to version 1.6d, whose notes ask for every
'tool:' row to be tried again. ``make function`` ran on commit ``97acae8``::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    OPEN  mutants      0 of 1 items passed
    PASS  goals        2 of 2 items passed
    PASS  faults       5 of 5 items passed

The mutants check fails as in run f01, before any mutant is drawn: with no
mutant on, the workload run on the mutation tool's netlist reads zero data for
group 1 of lane 4's job 4. The check's message now suggests that a module
which needs delays go under ``[[mutants.keep]]``. The project's RTL has no
delays; a trial with the two wrappers around kit cells (``clock_gate`` and
``sram_2p_256x32``) kept as written failed in the same cycle with the same
data, so the trial was dropped. The item stays in the pending list as a
'tool:' row, and the five planted faults stand in for it.

Coverage joined the function checks after this run. On the RTL of commit
``8ffd0eb`` it reached 96.98% of lines (1,925 of 1,985) and 95.66% of branches
(705 of 737), against 90% for each, with no exclusion.

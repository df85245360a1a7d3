r29: the mutants check again, on a replaced build machine
=========================================================

The build machine was replaced before this run; its tools print the same versions as before (``tools/README.rst``,
Versions), and the sign-off is 1.6d. The mutants check alone ran on commit ``e77dd58`` (RTL and bench as frozen,
the same as r26's), at two jobs:

.. code-block:: text

   signoff run -j 2 signoff/xsfe.toml --only mutants --out <scratch folder>
   OPEN  mutants      0 of 1 items passed, 273 s
         error run: with no mutant on, run test=workload of xsfe_tb does not pass on the RTL as Yosys reads it:
         BENCH FAIL, after: ERROR cycle 306 lanes: lane 4: group 1 of job 4 (expect line 1029, precinct 1
         packet 0, slice 0 picture 0): tag 0200 data 0000000000000000 last 0, expected tag 0200 data
         04680546049202d6

The check's no-mutant run fails on the same group as in runs r19, r26 and r27, so the pending rows for A0 and B0
stand as written, with this run added to their list. B0's check was not run again: it reads the same lane code.

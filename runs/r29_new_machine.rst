r29: the mutants check and A0 again, on a replaced build machine
===============================================================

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

A0 rebuilt on the replaced machine
----------------------------------

On the same machine ``make signoff THREADS=8`` started on a checkout of commit ``1b2da3b`` (the RTL, constraints
and flow of r26) with an empty build folder, and CI (``.ci/run``, six threads) ran on a clean clone of the same
commit beside it. The make was stopped once A0's whole sign-off had started, since its later steps (the project's
own checks on the final layout, B0's stages and sign-off, the views) could not end within the session; the A0
sign-off that was under way ran to its end. It read:

.. code-block:: text

   figures: ... synth_cells=96799 ... power_mw=156.01 period_ns=6.45 setup_slack_ns=0.11423
            hold_slack_ns=0.073799 ...
   SIGNOFF OPEN xsfe (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels

These are r26's figures. The record check, not applicable on r26 (29 passed), now passes against
``runs/signoff.csv``. The global route wrote ``first route: overflow 0``, ``incremental update: overflow 1 tracks
on 1 gcell edges`` and ``after the repairs: overflow 0``, as r26 did, and its guides (``route.guide``) have the
checksum of r26's (sha256 beginning ``e7cda990514afe46``), both in this build and in CI's. CI ended
``13 passed, 0 failed``. So the closing layout rebuilds from committed files on the new machine. B0 was not
rebuilt here.

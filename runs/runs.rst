Runs
====

Each run that decided something has a record beside this table. Slack is at
the slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns setup uncertainty;
before the clock tree, clocks are ideal and wires are estimated from
placement. Area is the standard-cell area plus the fourteen macros.

=====  ======================  ==============  ========  ========  =========  ========  =====  ===========  =======
run    stage reached           LANES           WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    area (um2)   cells
=====  ======================  ==============  ========  ========  =========  ========  =====  ===========  =======
r01    synthesis               8 (also 9, 10)  n/a       n/a       n/a        n/a       n/a    2,794,507    94,968
r02    detailed placement      8               -0.06     -0.06     -0.68      n/a       n/a    3,297,206    116,996
r03    detailed placement      8               +0.26     0.00      -0.68      n/a       n/a    3,307,751    114,569
r04    clock tree and repair   8               -0.172    -3.382    +0.100     n/a       n/a    n/a          n/a
f01    function checks (RTL)   8               n/a       n/a       n/a        n/a       n/a    n/a          n/a
f02    function checks (RTL)   8               n/a       n/a       n/a        n/a       n/a    n/a          n/a
r05    clock tree, macro       8               +0.007    0.000     +0.100     n/a       n/a    n/a          n/a
       branch
r06    global routing          8               n/a       n/a       n/a        60,801    n/a    n/a          n/a
                                                                              then
                                                                              9,361
r07    detailed route, ECO     8               -0.361    -21.945   +0.037     9,361     0      n/a          n/a
r08    whole sign-off of r07   8               -0.898    n/a       met        n/a       0      n/a          n/a
r09    aimed layout, whole     8               +0.321    0.000     +0.092     7,127     0      3,591,133    95,683
       sign-off
r10    layout, spare names     8               n/a       n/a       n/a        n/a       0      n/a          n/a
r11    lane change, whole      8               -0.039    -0.061    +0.054     9,755     0      3,597,769    96,401
       sign-off
r12    ECO, macro retap        8               n/a       n/a       n/a        9,755     0      n/a          96,401
       (dropped)
r13    ECO, macro taps         8               -0.019    -0.019    n/a        9,755     0      n/a          96,401
r14    ECO, spare clocks,      8               -0.019    -0.019    +0.054     9,755     0      3,598,855    96,401
       whole sign-off
f03    mutants check traced    8               n/a       n/a       n/a        n/a       n/a    n/a          n/a
r15    aim, channels, ties,    8               +0.185    0.000     +0.063     141       0      3,349,533    96,799
       control trees, whole
       sign-off
r16    grid stacks, Metal2,    8               -0.097    -0.600    n/a        14        0      n/a          96,799
       sign-off to timing
r17    sign-off's extractor,   8               -0.097    -0.601    +0.100     14        0      n/a          96,799
       sign-off to timing
r18    corner parasitics,      8               +0.072    0.000     +0.106     14        0      3,359,079    96,799
       A0 and B0 whole
       sign-off
r19    r18's flow rebuilt      8               +0.072    0.000     +0.106     14        0      n/a          96,799
r20    global route trials,    8               +0.097    0.000     +0.099     3 to 13   0      n/a          96,799
       B0 fetch hold, trees
r21    whole sign-off of       8               -0.455    -27.45    +0.091     3         0      3,354,798    96,799
       e9394dc (stopped in
       B0)
r22-   whole runs, stopped     8               n/a       n/a       n/a        n/a       n/a    n/a          96,799
r24    at their start
r25    closing run, A0 and B0  8               +0.167    0.000     +0.101     7         0      3,394,844    96,799
       whole sign-off
r26    gcell column trials;    8               +0.114    0.000     +0.074     0         0      3,408,650    96,799
       closing run, A0 and B0                                                 (trials
       whole sign-off                                                         0 to 40)
r27    global route read       8               n/a       n/a       n/a        0; draws  n/a    n/a          96,799
       again; placer draws,                                                   4 and 5
       trials; mutants again
r28    closing run with        8               +0.072    0.000     +0.080     0         0      3,405,059    96,799
       Metal2 and Metal3 one                   (B0
       track freer, A0 and B0                  +0.029)
       whole sign-off (not
       taken)
r29    mutants check and A0    8               +0.114    0.000     +0.074     0         n/a    n/a          96,799
       whole sign-off again,
       replaced build machine
r30    closing layout rebuilt  8               +0.114    0.000     +0.074     0         0      3,408,650    96,799
       whole, A0 and B0
       sign-off, replaced
       machine; density
       rules, control net
       coupling
r31    mended RTL, three       8               -14.584   -14.584   +0.094     473       0      n/a          97,781
       layouts to the ECO                      (ring
       stage (earlier WNS                      chain
       -0.039 and +0.071)                      path)
r32    bank compare at the     8               +0.001    0.000     +0.096     11 to 0   0      n/a          97,984
       banks, Metal2 and                       to
       Metal3 one track                        +0.082
       freer, spare flops on
       clk_core: five trials
r33    closing run, A0 and B0  8               +0.085    0.000     +0.109     3         0      3,423,123    97,970
       whole sign-off                          (B0
                                               +0.085)
=====  ======================  ==============  ========  ========  =========  ========  =====  ===========  =======

From r07 on, slack comes from extracted wires: r07's from the layout tool's
own reading, r08, r09 and r11's from the sign-off, which takes the slow
corner's wire capacitance 1.12 times the rules' nominal value. Hold is the
worst of every mode and corner. Overflow is in tracks over the global
router's adjusted capacity after the last whole route (r26's was first read
as 1 from a report that held an earlier route's marker; run r27's record),
and DRC is the router's count of violations left.
Area is the sign-off's standard-cell area plus the fourteen macros
(1,347,733 um2), and cells are the synthesized count. The hold figures of r02
and r03 are before the clock tree and hold repair, at the SRAM inputs.

``runs/signoff.csv`` holds the sign-off's main figures of both revisions in
the closing run r26, written by the sign-off itself (``signoff run
--record``); its record check compares later whole runs with them, and passed
for both revisions in run r30, which rebuilt r26's layout whole on a replaced
machine.

Runs
====

Each run that decided something has a record beside this table. Slack is at
the slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns setup uncertainty;
before the clock tree, clocks are ideal and wires are estimated from
placement. Area is the standard-cell area plus the fourteen macros.

=====  ======================  ==============  ========  ========  =========  ========  =====  ===========  =======
run    stage reached           LANES           WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    area (um2)   cells
=====  ======================  ==============  ========  ========  =========  ========  =====  ===========  =======
r01    synthesis               8, 9, 10        n/a       n/a       n/a        n/a       n/a    2,794,507    94,968
                                                                                              (at 8)       (at 8)
r02    detailed placement      8               -0.06     -0.06     -0.68      n/a       n/a    3,297,206    116,996
r03    detailed placement      8               +0.26     0.00      -0.68      n/a       n/a    3,307,751    114,569
r04    clock tree and repair   8               -0.172    -3.382    +0.100     n/a       n/a    n/a          n/a
f01    function checks (RTL)   8               n/a       n/a       n/a        n/a       n/a    n/a          n/a
=====  ======================  ==============  ========  ========  =========  ========  =====  ===========  =======

Overflow and DRC count belong to routing, which no run has reached yet. The
hold figures of r02 and r03 are before the clock tree and hold repair, and
r04's hold is the worse of its two corners; it is the SRAM
inputs, as expected before layout.

r08: first whole sign-off run
=============================

The sign-off ran in full (``signoff run``, 8 cores) on the layout of run r07,
with the supply fed at the 648 crossing points of each net that the
integration notes state. It was stopped after 48 minutes, with only DRC left:
the kit's extra rules each ran on a single core and had not ended after 40
minutes. These checks finished::

    PASS  lock, design, size, bench, coverage, placement, grid, antenna,
          macros, corners, exceptions, constrained, sdc, routing, lvs
    OPEN  mutants      (the 'tool:' row of the pending list)
    ERROR rtl, structure, equiv, crossings, power, ir, gatesim (final netlist)
    FAIL  parasitics   0 of 3 items passed
    FAIL  electrical   11 of 19 items passed
    FAIL  slack        38 of 39 items passed
    FAIL  clocks       14 of 16 items passed

Routing (no router violations, no opens or shorts), LVS (every instance's
pins, with the memories as the kit's black boxes), the antenna rules and the
supply grid passed on the first try.

Every check that reads the final netlist stopped on one error::

    ERROR: Failed to detect width for identifier \\macro_tie_3527

The flow had given each macro tie cell and its net the same name, which a
netlist can't hold. The nets are now named ``macro_constant_N``. The same
names left 6,672 nets without parasitics (``parasitics``).

``electrical`` found 240 macro input pins over the slew limit at the slow
corner, the worst ``u_banks.gen_bank[1].u_bank.u_macro/A_DIN[16]`` at
2.18 ns against 0.595 ns. That pin was driven by a hold buffer
(``sg13g2_dlygate4sd3_1``) placed at the top edge of the core, 800 um of wire
away, because buffers that repairs add to a channel's nets could not join the
channel's placement group and were kept out of the channel. The channel groups
are now soft placement blockages, which keep other logic out during global
placement but let repairs place buffers by the pins.

``clocks`` found 51 register clock pins over 150 ps of slew at the typical
corner (worst 244 ps, at a read-row register of bank 11 in its channel), for
the same reason: the tree's leaf buffers stood outside the channels.

``slack`` failed on setup in ``func`` at the slow corner only::

    setup/func/slow_1p08V_125C: -0.89759 ns, gen_lane[7].u_lane.starting to
    gen_lane[7].u_lane.fetch_bank[2]; 491 of 31106 endpoints miss

where the layout tool's own report had read -0.361 ns. The sign-off takes the
slow corner's wire capacitance 1.12 times the rules' nominal value, and an
``sg13g2_inv_1`` on that path drives 280 fF with a 1.8 ns slew. From run r09
on, every layout step aims at the sign-off's reading (a hook of the layout
tool). Hold met at every corner in both modes.

Not run or not finished: DRC (stopped), and every check on the final netlist
(rtl, structure, equiv, crossings, gatesim on the final netlist, power, ir).

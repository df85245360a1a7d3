r01: trial synthesis and the lane count
=======================================

The full RTL was synthesized at the slow corner with the project's synthesis
script (registers kept by name and uninverted) at three lane counts. Cells are
counted before scan, spares and layout repair.

======  =======  =========  ==============  ==========================
LANES   cells    registers  area (um2)      lowest lane, groups/cycle
======  =======  =========  ==============  ==========================
8       94,968   14,946     2,794,507       0.858
9       105,193  16,211     2,930,914       0.603
10      114,784  17,475     3,067,245       not run
======  =======  =========  ==============  ==========================

Area includes the fourteen macros (1,347,733 um2). The groups a cycle are the
bench's ``workload`` figure on the RTL at that lane count.

Nine lanes come nearest the estimate of 105,000 cells. With nine lanes the
sustained run gave this spread of jobs over the lanes::

    lane 0: 2304 code groups in 9 jobs
    lane 1: 3072 code groups in 12 jobs
    lane 8: 2048 code groups in 8 jobs
    FIGURE lane_groups_per_cycle 0.603

The input's 64 bits a cycle bound all lanes together to about 7.7 code groups
a cycle at 2 bits per sample, so a ninth lane only thins each lane's share,
and the lowest lane falls under the goal of 0.75. ``LANES`` stays at 8, which
gives every lane 12 jobs in the same run and 0.858 groups a cycle. Ten lanes
were not simulated, since they share the same input.

What was not checked: the 9-lane layout was placed once and not carried on,
and no other dispatch policy was tried at 9 lanes.

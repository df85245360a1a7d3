r06: global routing, channel mouths
===================================

The first global route of the block failed (GRT-0116). Thirteen percent of
the die asked for more than detailed routing could fill, up to 271% near the
line store's channel, and the router's own diagnosis was::

    [WARNING GRT-1285] 1005 nets must cross the edge of the area from
    (410.4, 1332.0) to (1101.6, 1425.6) um, but at these settings the router
    counts 520 tracks across it

    Layer   Usage   Congestion
    Metal2  50.02%   9281
    Metal3  55.46%  31302
    Metal4  48.45%   7977
    Metal5  39.85%  12241

A map of the congestion report, summed over 100 um squares, put nearly all of
the horizontal overflow at the two mouths of every channel between facing
macros, and in the strips between the outer macros and the core's edge. The
memories block Metal1 to Metal4, so a net that starts in a channel can only
leave it along Metal3 or Metal5 through the mouths.

Counting the nets of one bank channel by what they reach inside it gave the
cause. Of 954 crossing nets, about 500 ran from tie cells at the mouths to
the memories' constant pins (BIST inputs, bit masks, the unused port's data).
The floorplan had placed each macro's ties at their pins, but the repair
before detailed placement replaced the shared ties with 3,556 new cells, and
these could not join the channel's placement group, so they stood outside
it. The two fixes, both in this run:

- every macro pin held at a constant gets a tie cell of its own at the start
  of global placement, placed in the channel by its pin, and marked so that
  repair leaves it and its net alone;
- Metal3's global-route reserve went from 0.5 to 0.3, since Metal3 and
  Metal5 are the only layers through a mouth.

The first fix alone halved the horizontal overflow in the map (43,543 to
25,920); with both, global routing finished::

    Metal2  47.83%  1361
    Metal3  42.95%  4980
    Metal4  45.77%   547
    Metal5  33.75%  2473
    [WARNING GRT-9016] 5059 gcell edges exceed the adjusted capacity by 9361
    tracks, and 5 have more wires than free tracks
    [INFO GRT-0012] Found 0 antenna violations.

What remains over capacity lies at the mouths of two bank channels and in the
strips at the column's ends. Detailed routing closed it (run r07).

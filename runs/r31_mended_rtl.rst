r31: first layouts of the mended RTL
====================================

The RTL was mended for nine failing cases (the design review's third reading): the standard's ``D[b]`` bits,
bounded code and absent packets, the marker error's byte count, the lanes' skid register at a drop, the fetch
order for a first group of two data words, the ring node's order of acknowledge and ready, and a bank read of the
row that port A writes in the same cycle. The layout flow ran to the ECO stage as the mends came in, at eight
threads, with the settings of run r26:

==========================================  =======  ===================  =================  ====  ==========
RTL                                         cells    global route         setup, ECO stage   DRC   hold, fast
                                                     (first, update,      (slow, layout's
                                                     after repairs)       own reading)
==========================================  =======  ===================  =================  ====  ==========
bits, code, absent packets, marker byte     96,981   6 / 2 / 18           -0.039 ns          0     +0.108 ns
and the skid, fetch order and ring node     97,379   1 / 0 / 0            +0.071 ns          0     +0.084 ns
and the bank read compare, every lane's     97,781   227 / 228 / 473      -14.584 ns         0     +0.094 ns
row against every written row
==========================================  =======  ===================  =================  ====  ==========

Two faults showed in the last layout.

The crossbar withdrew a grant by comparing each lane's row with the row written in each of the twelve banks, so
the splitter's write rows and enables (108 nets from the west of the macro column) joined the lanes' grant logic
east of it, and 46% of the crossbar's registers were placed west of the column. The first global route ended 227
tracks over on 98 edges, three quarters of them in the line memories' channel across the column, where Metal3 and
Metal5 carry the line store's read data east:

.. code-block:: text

   first route: overflow 227 tracks on 98 gcell edges
   incremental update: overflow 228 tracks on 106 gcell edges
   after the repairs: overflow 473 tracks on 223 gcell edges

The compare moved to the banks, where the lanes' rows and the written row already meet (run r32).

The setup miss was a crossing in the ring chain, not a slow path:

.. code-block:: text

   Startpoint: scan_in[16] (input port clocked by clk_ring)
   Endpoint: spare_8_72 (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: path delay
                                 -14.58   slack (VIOLATED)

The scan stitch had put the spare flop into chain 16 on its ``clk_ring`` leaf, and the ECO stage then moved it to
the nearest leaf that clocks design registers, which was a core leaf. The ECO stage now moves a stray spare flop
only to a leaf of its own clock (commit ``49cdef3``). The detailed router left no violation in any of the three
layouts. No sign-off ran on them.

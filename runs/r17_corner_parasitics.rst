Run r17: the sign-off's extractor in the flow, and the corners' wire capacitance
================================================================================

Run r17 (commit ``c128ea5``) started from run r16's global routes. Detailed routing ran again, the routed and
final layouts were extracted by the sign-off's extractor (``flow/extract.tcl``), and the ECO repaired against
that extraction with margins of 0.07 ns. The flow's final report read +0.206 ns of setup slack at the slow corner
and +0.109 ns of hold at the fast one. The whole sign-off read setup -0.097 ns, the same 9 endpoints as in r16
(lane 7's fetch row registers from ``issued_stream[1]``), and was stopped after its timing checks; everything it
had run by then passed (hold +0.100 ns).

The flow's SPEF and the sign-off's slow-corner SPEF of r17 are the same file but for two header lines: the date,
and the capacitance unit, ``*C_UNIT 1.12 PF`` in the sign-off's slow file (0.88 in its fast one). The sign-off
carries each corner's wire capacitance, 12% above and below the rules' nominal value, in that unit. Timed by the
layout tool on r17's database, the worst path read:

==========================================  ===============
parasitics                                  ``fetch_row[4]``
==========================================  ===============
the flow's extraction, unit 1 PF            +0.206 ns
the sign-off's slow file, unit 1.12 PF      -0.098 ns
the sign-off itself                         -0.097 ns
==========================================  ===============

So the flow's timer and extraction now equal the sign-off's, and only the corner's scale was missing: 0.30 ns on
this path, which runs over long wires between the lanes and the crossbar. The extraction step now writes one copy
of the SPEF a corner with the sign-off's unit, and the ECO, the final report and the insertion check read them
(commit ``836d8cb``). Run r18 is that flow.

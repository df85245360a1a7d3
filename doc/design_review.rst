Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second set of cases came later from a
reading of the plan and the requirements, and a third from failing cases on
the landed design's RTL and constraints. Every case that held is listed here
with the fix now in the specification and the test or run that covers it.
Bench runs are named as in the testbench (``+test=NAME``).

First review
------------

====  ==========================================================  ========  ===========================================================  ==============================================
case  failing case                                                severity  fix                                                          covered by
====  ==========================================================  ========  ===========================================================  ==============================================
1     A first code group needs the first word of four subpackets  high      The four first words are requested on consecutive cycles in  ``fetch``: ``FIGURE fetch_latency_cycles``
      through one 32-bit port. Counting one stream gave 9                   order of use, the crossbar register loads each window, and   against the goal of at most 9
      cycles, but requests in cycles 0 to 3 put the group out in            signs attach in the output register.
      cycle 10 or 11.
2     Two fixed precinct regions a bank made the splitter wait    high      Each group of three banks is one 768-word circular buffer;   ``workload``: ``FIGURE lane_groups_per_cycle``
      for a whole precinct to finish: 0.55 groups a cycle a                 packets are dispatched when complete and freed in order;     over every cycle of the window, goal at least
      lane against 0.75, hidden by a busy-cycle figure.                     three precincts run at once.                                 0.75
3     Lanes on (N, HL1) and (N+1, HL1) emitted identical tags at  high      The tag carries the packet index and the precinct number     scoreboard that places every beat from its tag
      once, so the dequantizer could not place them.                        modulo 4.                                                    (``workload``, ``backpressure``)
4     A toggle handshake replayed the last ring write after a     high      Four-phase handshake; each reset clears only its own side;   ``reset_core``, ``reset_ring``
      core reset alone, and a ring reset alone issued an access             the core acts only on a request seen rising after its
      built from reset values.                                              reset; a ready level ends an interrupted access with an
                                                                            error; held fields have no reset.
5     Holding a lane on its end-of-subpacket flag stopped every   high      The flag is set only when a demand fetch would pass a        no overrun tag in any normal run (every run);
      lane at the first normal subpacket end, so B0 deadlocked.             stream's end; prefetch stops at each end; A0 marks overrun   ``overrun``; the B0 bench patch for the hold
                                                                            groups in the tag; B0 adds one OR gate a lane.
6     A precinct skipped on a length error left its counts        high      An error drops the precinct being parsed and resumes at the  ``errors`` with vertical prediction in the
      unwritten, and the next precinct's vertical prediction                next slice header, where no band predicts vertically; a      precinct after the error; the watchdog
      waited forever; a flush mid-slice hung the same way.                  flush drops everything.
7     An outline of 2.0 by 3.0 mm started at 73 to 77% instead    high      Outline set from the first synthesis at 62% and 1.5:1.       floorplan check in CI on the placed design
      of 62%.
8     Hold into the SRAMs at the slow corner is 0.9 to 1.0 ns,    medium    About 0.65 ns of delay cells on each driven macro input,     sign-off slack at both corners on every routed
      made worse by the early macro clock: about -0.6 ns on 728             room kept in the channels, hold repaired at both corners.    run; hold buffers counted in the run records
      inputs.
9     The parser trusted the precinct length and ignored          medium    ``cs_tlast`` ends any precinct or skip; ``Lprc`` over 6144   ``errors`` (inflated ``Lprc``, early ``cs_tlast``)
      ``cs_tlast``: a corrupt high bit skipped 512 KB.                      bytes is an error; recovery at the next slice header.
10    With two precincts in flight only 8 jobs existed, so lanes  medium    Three precincts run at once (12 jobs), dispatch is           ``workload``: every lane emits groups, and the
      9 and 10 never worked.                                                round-robin over free lanes.                                 lowest lane's rate meets the goal
11    The plan put the macros' supply pins at one end; they run   medium    Metal5 straps cross every macro over its width.              sign-off macros, grid and ir checks
      across the width on Metal4 about every 18 um.
12    Output budgets at 3.0 ns of insertion seemed to fail        none      Port budgets count from the mean arrival at the port         sign-off sdc and clocks checks
      (``cs_tready`` -0.4 ns).                                              registers, which sit on balanced leaves.
====  ==========================================================  ========  ===========================================================  ==============================================

Second reading
--------------

====  ===========================================================  ========  ==========================================================  ==============================================
case  failing case                                                 severity  fix                                                         covered by
====  ===========================================================  ========  ==========================================================  ==============================================
1     A younger packet that finished first freed its words at      high      A group's words are released only past the oldest           ``backpressure`` (lanes stalled unevenly, so
      once, and the next packet overwrote unread words of an                 consecutive done packets.                                   younger packets finish first)
      older packet whose lane was stalled.
2     A core reset shorter than a ring period let core-ready's     high      Core-ready stays low after a core reset until the core has  ``reset_core`` with a 13 ns reset during an
      low pulse pass unseen; the ring kept its request high and              seen the request low.                                       outstanding access
      the core never acted on it.
3     One resume flag on one lane could not tell old from new      medium    Every lane sends a header beat before its first group of a  ``registers`` (flush) and ``errors``: each
      groups on the other lanes after a drop.                                new slice; the first one after a drop carries the resume    lane's first header beat after the drop has
                                                                             bit.                                                        resume set
4     Flush of the "current slice" could leave a held lane of an   medium    Flush drops every buffered and running job of every slice   ``registers`` (flush in mid-traffic)
      older slice held, or keep or skip the next slice at random.            and resumes at the next slice header not yet parsed.
5     After a resumption the dequantizer could not tell which      medium    The header beat carries the slice index, a picture count    ``errors`` (resume in the next picture)
      slice or picture it received.                                          and a first-slice bit.
====  ===========================================================  ========  ==========================================================  ==============================================

Third reading
-------------

====  ===========================================================  ========  ==========================================================  ==============================================
case  failing case                                                 severity  fix                                                         covered by
====  ===========================================================  ========  ==========================================================  ==============================================
1     ``D[b]`` was read with bit 1 as vertical prediction, the     high      Bit 0 selects vertical prediction and bit 1 significance    ``header``: the coding-mode codestream with
      reverse of ISO/IEC 21122-1, so a standard stream with                  coding, in the specification, the model and the precinct    ``D[b]`` = 2, then 1
      ``D[b]`` = 2 in a slice's first precinct was refused.                  header decoder.
2     Under vertical prediction an odd unary number was taken as   high      Odd ``u <= 2m`` is a decrease of ``(u + 1)/2`` and even     ``header``: the codestream with counts one
      an increase and an even one as a decrease, the reverse of              ``u <= 2m`` an increase of ``u/2``, in the specification,   below and one above their predictors
      the standard, and the rest of the packet was misread.                  the model and the count decode.
3     The last precinct of an odd-height picture carries packets   high      The parser closes a precinct after its last coded packet,   ``header``: the odd-height codestream;
      0 and 1 only, but the parser waited for four and the                   and its dispatch entry starts with the absent packets       ``mixed`` (its 129 by 5 picture) for the
      precinct was dropped as truncated.                                     marked done.                                                dispatch entry
4     One stray byte before an SLH hid the SLH's 0xFF, so the      medium    A marker error takes only a first byte that is not 0xFF,    ``header``: eleven codestreams with 1 to 4
      scan lost that slice.                                                  or a 0xFF before another 0xFF.                              stray bytes at every byte position
5     After a flush or an error drop a stalled lane sent one more  high      A drop clears the skid register and its move into the       ``stalled``: every lane held on a header beat
      beat of the dropped job from its skid register.                        output register.                                            or a code group, then a flush or an error drop
6     A first code group whose data need a second word was valid   high      The lane asks for the second data word before the sign      ``fetch``: four first groups, with one and two
      10 or 11 cycles after the first request.                               word and decodes it as it arrives.                          data words, raw, with and without significance
7     A ring write that met a short core reset was performed but   medium    The ring side takes the acknowledge ahead of the ready      ``reset_core``: writes across resets 1 to 8
      answered ERROR, because the stale ready low arrived after              level and reads a low ready level only from one ring        core cycles wide, 4 to 17 cycles before byte 3,
      the core had acknowledged.                                             cycle after its request.                                    and at random
8     In A0 a lane fetching past its packet's end read the bank    medium    The bank arbiter grants no read of the row that the         ``overrun`` with the memory assertions
      row that the splitter wrote in the same cycle.                         splitter writes in that cycle.                              (``make sim``): wide pictures with short sign
                                                                                                                                         subpackets
9     ``scan_en`` into the ring chain's scan enables was timed in  medium    The ``func`` constraints time ``scan_en`` against           sign-off timing in ``func`` (run r33)
      no sign-off mode, only by the flow.                                    ``clk_ring`` into the ring chain and hold the other scan
                                                                             enables at 0.
====  ===========================================================  ========  ==========================================================  ==============================================

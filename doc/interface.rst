Otranto-XSFE interface
======================

The block has a codestream input on the west edge, ``LANES`` code group outputs
on the east edge (8 as built, lane 0 northmost), and a register ring node, its
resets and the scan ports on the south edge. Every output is driven by a
register, and every input goes to a register with at most a few gates ahead of
it.

Ports
-----

======================  ===  ==========  ========  ==========================================
port                    dir  width       clock     use
======================  ===  ==========  ========  ==========================================
``clk_core``            in   1                     core clock
``rst_core_n``          in   1           async     core reset, active low
``cs_tdata``            in   64          clk_core  codestream bytes, byte 0 in bits 7 to 0
``cs_tkeep``            in   8           clk_core  byte enables
``cs_tvalid``           in   1           clk_core  beat valid
``cs_tlast``            in   1           clk_core  last beat of a codestream
``cs_tready``           out  1           clk_core  beat taken when valid and ready
``lane_valid``          out  LANES       clk_core  bit i: lane i presents a beat
``lane_ready``          in   LANES       clk_core  bit i: the dequantizer takes lane i's beat
``lane_last``           out  LANES       clk_core  bit i: last code group of a job
``lane_data``           out  64 * LANES  clk_core  bits 64i+63 to 64i: lane i's beat
``lane_tag``            out  16 * LANES  clk_core  bits 16i+15 to 16i: lane i's tag
``clk_ring``            in   1                     ring clock, asynchronous to clk_core
``rst_ring_n``          in   1           async     ring reset, active low
``ring_in_data``        in   8           clk_ring  ring bytes from the previous node
``ring_in_valid``       in   1           clk_ring  ring byte valid
``ring_out_data``       out  8           clk_ring  ring bytes to the next node
``ring_out_valid``      out  1           clk_ring  ring byte valid
``scan_en``             in   1           see use   scan shift enable; also forces every clock gate on
``scan_mode``           in   1           static    scan mode: reset bypass
``scan_in``             in   17          see use   chains 0 to 15 on clk_core, 16 on clk_ring
``scan_out``            out  17          see use   chain outputs, tied low until stitched
======================  ===  ==========  ========  ==========================================

Codestream input
----------------

The input follows AXI4-Stream. A beat is taken in a cycle in which
``cs_tvalid`` and ``cs_tready`` are both high. The first byte of the stream is
in ``cs_tdata[7:0]``. ``cs_tkeep`` must be all ones on every beat except the one
with ``cs_tlast``, where its ones must be a run from bit 0 (the bytes that
are kept). ``cs_tlast`` marks the beat that holds the last byte of EOC. A beat
that breaks these rules is an error (``STATUS`` bit TRUNCATED), and the
precinct under way is dropped as the specification describes (Otranto-XSFE
specification, Errors and recovery).

``cs_tready`` is low during a core reset. The reset synchronizer releases the
core logic at the second rising edge of ``clk_core`` after ``rst_core_n``
rises, and ``cs_tready`` may rise at the third. It
falls when the bank groups have no room for the next packet, which is the
normal way for the block to hold back a stream that it can't decode at the
input's rate.

Lane outputs
------------

Each lane's port follows valid/ready rules. Once ``lane_valid[i]`` is high,
``lane_data``, ``lane_tag`` and ``lane_last`` of lane i hold until
``lane_ready[i]`` is high in the same cycle. Lanes are independent, and they
finish jobs out of order, so the tag says where each beat belongs.

A lane sends two kinds of beat. A code group beat carries four coefficients in
16-bit sign-magnitude form, coefficient j in bits 16j+15 to 16j of the lane's
data, with the sign in the top bit and the magnitude below it. Its tag:

====  ============  ==========================================
bits  field         value
====  ============  ==========================================
15    header        0
14    resume        0
13    overrun       1 if the group was decoded with the lane's
                    end-of-subpacket flag set (A0 only, always 0
                    in B0, where the flag holds the lane)
12    precinct end  1 on the last code group of the job (as
                    ``lane_last``)
11    line end      1 on the last code group of each band line
10:9  precinct      precinct number modulo 4
8:7   packet        packet index, 0 to 3
6:3   truncation    the band's truncation position ``T``
2:0   band          band index, 0 to ``Nlx + 2``
====  ============  ==========================================

A header beat comes before the first code group of a job whose slice differs
from the last one that the lane showed, and so before every lane's first code
group after a reset. Its tag has bit 15 set, bit 14 (resume) set on each lane's
first header beat after a drop or a flush, bits 10 to 7 as the job that
follows, and all other bits 0. Its data:

=====  ================================================================
bits   field
=====  ================================================================
15:0   slice index ``Yslh`` of the job that follows
31:16  picture count: pictures whose main header was taken since reset,
       modulo 65536, the first being 0
32     first slice: 1 if the slice is the first of its picture
63:33  0
=====  ================================================================

``lane_last`` is 0 on header beats. A lane whose bit of ``LANE_ENABLE`` is 0
takes no new job, and a job that it is running goes on to its end.

Register ring
-------------

The ring passes bytes from node to node on ``clk_ring``. Every byte that enters
leaves one clock later, with ``ring_out_valid`` equal to ``ring_in_valid``
delayed by one cycle. A frame is four bytes on consecutive valid cycles. Bytes
are counted from the first valid cycle after an idle one, and a fifth valid
byte in a row starts the next frame.

====  ==============================================================
byte  request
====  ==============================================================
0     bits 7 and 6: command (00 read, 01 write, others are forwarded
      unchanged and not acted on); bits 5 to 0: node address
1     register address
2     write data (0 for a read)
3     status, 0x00 in a request
====  ==============================================================

This node's address is ``NODE_ADDRESS`` (0x01 as built). A frame to any other
address passes unchanged. A frame to this node is answered in place: the node
rewrites byte 3, and byte 2 of a completed read, as they pass.

======  ========  =========================================================
status  name      meaning
======  ========  =========================================================
0x80    DONE      the access was performed; byte 2 holds the read data
0x81    ERROR     not performed, or undone by a core reset that followed it
0x82    ACCEPTED  the access has started; send the same frame again to poll
0x83    BUSY      another access is outstanding; this one is not performed
======  ========  =========================================================

An access goes as follows. The first frame to an idle node is latched and
answered ACCEPTED, unless the core is in reset, when it is answered ERROR and
not performed. Each later frame with the same command and register address
polls it: ACCEPTED while it runs, then DONE (with the read data for a read)
once the core has performed it, or ERROR if it ended with an error. The node
is idle again after it has answered DONE or ERROR, since a ``clk_ring`` period
is longer than five ``clk_core`` periods (Otranto-XSFE specification, Clocks,
resets and modes). A frame with another
command or register address is answered BUSY while an access is outstanding or
unreported. An access usually completes within six ring cycles of its first
frame. A frame that is cut short is not acted on. Its bytes pass as the node
had begun to answer them, so a poll of a completed read that is cut after
byte 2 leaves with the read data in byte 2 and its status byte missing.

Registers
---------

All registers are in the core domain and 8 bits wide. Unlisted addresses read
0 and ignore writes, and the access is answered DONE.

=======  =====================  ======  =====  ======================================
address  name                   access  reset  content
=======  =====================  ======  =====  ======================================
0x00     ``ID``                 RO      0x58   block identifier
0x01     ``CONTROL``            WO      0x00   bit 0 FLUSH: writing 1 starts a flush;
                                               reads 0
0x02     ``LANE_ENABLE``        RW      0xFF   bit i enables lane i (lanes 0 to 7)
0x03     ``STATUS``             W1C     0x00   sticky error bits, BUSY and (B0) HOLD,
                                               below
0x04     ``DROPS``              RW      0x00   precincts dropped by errors,
                                               saturating at 255; any write clears it
0x05     ``LANE_ENABLE_UPPER``  RW      below  only when ``LANES`` is above 8: bit i
                                               enables lane 8 + i and resets to 1,
                                               and bits above the lane count read 0
                                               and ignore writes (as built unmapped)
=======  =====================  ======  =====  ======================================

``STATUS`` bits:

===  =========  ==========================================================
bit  name       set when
===  =========  ==========================================================
0    LENGTH     a packet's header and subpackets pass the precinct length
1    SIZE       a packet is over 384 words, or ``Lprc`` over 6144 bytes
2    HEADER     an unsupported header field, or vertical prediction in a
                slice's first precinct
3    TRUNCATED  ``cs_tlast`` before EOC, or a bad ``cs_tkeep``
4    MARKER     a missing or unexpected marker
5    reserved   reads 0
6    BUSY       read only: a job is queued or running, or a precinct is
                being parsed
7    reserved   reads 0 in A0; the B0 stepping makes it HOLD (Otranto-XSFE
                specification, Spare cells and the B0 stepping)
7    HOLD (B0)  a lane is held at the end of a subpacket: set two cycles
                after any lane's end-of-subpacket flag is first 1, and
                again in every cycle while a flag stays 1
===  =========  ==========================================================

Bits 0 to 4 are cleared by writing 1 to them. Writing 0 leaves a bit as it is.
In B0 bit 7 is cleared in the same way, but only while no lane is held. A
write of one leaves it set when any lane's flag was 1 in the cycle before the
core performs the write. A held lane issues no fetch request and decodes
nothing more until a flush or a core reset, so its job does not finish and
BUSY stays set.

Where requests meet
-------------------

=============================================  ==================================================
case                                           outcome
=============================================  ==================================================
two lanes request one bank in one cycle        the bank's round-robin arbiter grants one; the
                                               other keeps its request and is granted within
                                               ``LANES`` cycles; order between lanes is free
two lanes request one line memory port         the memory port's round-robin arbiter grants one,
                                               as for banks
a lane reads counts that are not yet written   the request waits on the progress count and never
                                               reaches the memory
splitter write and lane read of one bank       they use different ports, and a read within a
                                               lane's packet never meets a write of its row (a
                                               packet is read only once it is written, and its
                                               words are written again only after release)
lane read of the row that the splitter writes  the grant is withdrawn, and the lane keeps its
in the same cycle                              request and is granted within ``LANES`` cycles
                                               after that, so it reads the new word. The macro
                                               never sees a read and a write of one row in one
                                               cycle. Only an A0 read past a packet's end can
                                               meet a write in this way
STATUS write of 1 and a set in the same cycle  the set wins: the bit stays 1
DROPS write and a drop in the same cycle       the write wins: the count is 0
flush while jobs run                           every job is dropped; beats already presented are
                                               held until taken; then each lane's next beat is a
                                               header beat with resume set
flush during an error's skip                   one skip to the next unparsed SLH
CONTROL flush written twice before it ends     one flush
ring access during a core reset                ERROR, not performed
ring access while another is outstanding       BUSY, not performed
error while a lane's beat waits for ready      the beat is held until taken; the rest of its
                                               job is dropped if its precinct is dropped
(B0) a lane's flag and a STATUS write of one   the set wins: HOLD stays 1 when any flag was 1 in
                                               the cycle before the write
(B0) flush while a lane is held                the flush clears every flag and drops every job
                                               as above, and HOLD stays 1 until written with
                                               one
(B0) STATUS write of one after that flush      clears HOLD, since the flags are clear from the
                                               cycle after the flush pulse and the write comes
                                               in a later ring access
(B0) STATUS read while a flag is being set     returns HOLD as registered, so a flag that is
                                               first 1 in the cycle of the read or the one
                                               before shows only on the next read
(B0) error drops the precinct of a held job    the job ends as every dropped job does, the lane
                                               keeps its flag until it loads its next job, and
                                               HOLD stays set until written with one
(B0) core reset while a lane is held           every flag and HOLD are cleared
(B0) ring reset while a lane is held           nothing changes in the core: the lane stays held
                                               and HOLD keeps its value
(B0) write of one and read of STATUS in turn   the ring performs them in the order sent, one
                                               access at a time, so the read returns HOLD as
                                               the write left it, set again if a lane is held
=============================================  ==================================================

Resets
------

A core reset (``rst_core_n`` low) clears the parser, the precinct table, the
bank groups' pointers, the lanes, the line store's progress counts and the
registers to their reset values. It holds ``cs_tready`` and every
``lane_valid`` low from the reset's assertion up to the third rising edge of
``clk_core`` after ``rst_core_n`` rises. The ring keeps forwarding frames, and an access to this
node is answered ERROR. The core's ready level stays low after the release
until the core has seen the ring's request low, so an access that was
outstanding when the core reset is answered ERROR on its next poll, however
short the reset was. An access that starts within a few ring cycles after a
short core reset is answered DONE when the core performs it after the release,
and ERROR when it does not, so a write reads back as written exactly when it
was answered DONE.

A ring reset (``rst_ring_n`` low) idles ``ring_out_valid``, drops a half-received
frame and drops an outstanding access. The core keeps decoding, and its
registers keep their values. An access that the core had already performed
stays performed. The first frame to this node after the release is answered
ERROR and not performed, so a poll of an access from before the reset learns
that it was dropped. Later frames are new accesses, answered BUSY until the
core's acknowledge of the old access has fallen.

No port accepts a transfer while the logic behind it is in reset: ``cs_tready``
and ``lane_valid`` are low during a core reset, and ``ring_out_valid`` during a
ring reset.

Scan
----

In shift mode (``scan_en`` and ``scan_mode`` at 1) chain c shifts from
``scan_in[c]`` to ``scan_out[c]`` on every rising edge of its clock, chains 0
to 15 on ``clk_core`` and chain 16 on ``clk_ring``. Chain lengths and order
are in the run record of the placement that stitched them. In func mode both
inputs are 0 and ``scan_out`` holds no meaning. ``scan_en`` switches the
chains of both clocks, so it is timed against each of them, with half the
40 ns shift period outside the block. It may change only in the first half of
a cycle of each running test clock, as the integration notes give it
(Otranto-XSFE integration notes, Test).

Otranto-XSFE specification
==========================

Otranto-XSFE is the JPEG XS codestream front end of a machine-vision frame
grabber. It takes a codestream on a 64-bit AXI4-Stream from the link layer,
finds its markers and headers, stores each precinct's subpackets by band in
twelve SRAM banks, and unpacks them in ``LANES`` lanes (8 as built) that send
four-coefficient code groups to the dequantizer. An 8-bit register ring carries
configuration and status. The block is hardened as one flat level named
``xsfe`` on IHP SG13G2, with a 155 MHz core clock.

The ports, the ring frames and the registers are specified in the interface
description (Otranto-XSFE interface, all sections). This document gives the
decoding rules, the storage and scheduling of the work, the unit pipelines, the
clocks, resets and modes, and the physical plan.

Supported codestreams
---------------------

The front end decodes one component with 12-bit samples, 1 to 5 horizontal
wavelet levels (``Nlx``) and exactly one vertical level (``Nly``), in pictures
64 to 2048 samples wide. A precinct then covers two picture lines. Its bands
are numbered in codestream order:

==========  ==============  ======================================  ====
band        name (Nlx = 5)  width in coefficients                   line
==========  ==============  ======================================  ====
0           LL5             ``L(Nlx)``                              0
1 .. Nlx-1  H5, H4, H3, H2  ``L(k-1) - L(k)`` for level k = Nlx..2  0
Nlx         HL1             ``W - L(1)``                            0
Nlx+1       LH1             ``L(1)``                                1
Nlx+2       HH1             ``W - L(1)``                            1
==========  ==============  ======================================  ====

Here ``L(k) = ceil(W / 2^k)`` is the width of the low band after k horizontal
levels, with ``L(0) = W``, and band i for 1 <= i <= Nlx-1 is the high band of
level ``Nlx + 1 - i``. A band line holds ``ceil(width / 4)`` code groups of four
coefficients. At ``W`` = 2048 and ``Nlx`` = 5 the eight bands hold 16, 16, 32,
64, 128, 256, 256 and 256 code groups, 1024 in all.

A precinct carries up to four packets, each holding one line of one or more
bands (ISO/IEC 21122-1, JPEG XS low-latency lightweight image coding system,
Part 1: Core coding system, the clause on precincts and packets). Packet 0 holds
line 0 of the bands made by horizontal decomposition alone (bands 0 to Nlx-1),
packet 1 holds HL1, packet 2 LH1 and packet 3 HH1. At 2048 samples each packet
holds 256 code groups. A packet is coded only if its bands have a line in the
precinct. LH1 and HH1 have ``floor(Hf / 2)`` lines, so the last precinct of a
picture whose height ``Hf`` is odd carries packets 0 and 1 only, and every
other precinct carries all four.

Packet k of every precinct is stored in bank group k and decoded by one lane as
one job.

Codestream syntax
-----------------

The markers, field layouts and codes below, with the packets of a precinct
above, are this block's specification. They agree with the source of an
open-source decoder of ISO/IEC 21122-1, but the standard's own text was not at
hand, so they stand in the sign-off's pending list until they are checked
against it, and a codestream from another encoder must be checked against them.

Bytes are taken in stream order. Multi-byte fields are big-endian, and bit
fields are packed from the most significant bit of each byte. A marker is the
byte 0xFF followed by its code. Every marker segment except SOC and EOC starts
with a 16-bit length that counts itself and the segment's body.

======  ======  =============================================================
marker  code    handling
======  ======  =============================================================
SOC     0xFF10  starts a codestream (no length)
EOC     0xFF11  ends it (no length)
PIH     0xFF12  picture header, required, checked below
CDT     0xFF13  component table, required, checked below
WGT     0xFF14  weights table, required: gain ``G[b]`` and priority ``P[b]``
SLH     0xFF20  slice header: length 4, then the 16-bit slice index ``Yslh``
other           main header only: skipped by its length (CAP, COM and others)
======  ======  =============================================================

The main header runs from SOC to the first SLH and must hold PIH, then CDT,
then WGT, with skipped segments anywhere between SOC and the first SLH. A PIH,
CDT or SLH length other than 26, 4 and 4 is a HEADER error. SOC, EOC or a
second PIH, CDT or WGT inside the main header is a MARKER error. Any error in
the main header makes the picture header invalid until the next main header
without errors, and only such headers count in the picture count. A main
header is taken, and counted in the picture count, once the marker and length
of its first SLH have been read. A wrong length there is a HEADER error that
loses that slice, not the main header. Each SLH is followed by
``min(Hsl, remaining)`` precincts, where ``remaining`` counts the picture's
``ceil(Hf / 2)`` precincts not yet sent. After the last precinct of a slice the
next marker must be SLH, or EOC after the picture's last slice. ``cs_tlast``
must be set on the beat that carries the last byte of EOC.

Some malformed streams have these outcomes:

* A skipped main-header segment whose length is under 2 is a MARKER error,
  and the picture header is invalid.
* An SOC inside a main header is taken as a MARKER error. The parser then
  hunts for the next SOC, so a valid main header that follows it is not found,
  and that codestream is lost.
* An EOC without ``cs_tlast`` on its beat ends the picture without error, and
  the next codestream may start in the same beat.
* Bytes after EOC in the ``cs_tlast`` beat set MARKER or TRUNCATED, which one
  is free, and drop nothing.

PIH body (after its length of 26):

======  ====  ====================================
field   bits  supported values
======  ====  ====================================
Lcod    32    any (not used)
Ppih    16    any (not used)
Plev    16    any (not used)
Wf      16    64 to 2048
Hf      16    1 or more
Cw      16    0
Hsl     16    1 or more (precincts a slice)
Nc      8     1
Ng      8     4
Ss      8     8
Bw      8     any (not used)
Fq, Br  4, 4  any (not used)
Fslc    1     0
Ppoc    3     0
Cpih    4     0
Nlx     4     1 to 5
Nly     4     1
Lh      1     0 (short packet headers) or 1 (long)
Rl      1     any (not used)
Qpih    2     any (passed to no output)
Fs      2     1 (signs in their own subpacket)
Rm      2     0
======  ====  ====================================

CDT must have length 4 and hold ``B[0]`` = 12, ``sx`` = 1 and ``sy`` = 1.
WGT must have length ``2 + 2 * (Nlx + 3)`` and holds ``G[b]`` then ``P[b]``,
one byte each, band by band in order.

A precinct starts with its header: ``Lprc`` (24 bits, the bytes of its packets
that follow the header, padding included), ``Q`` (8), ``R`` (8), and ``D[b]``
(2 bits a band, band 0 first, each most significant bit first), padded with
zero bits to a byte boundary. The header holds ``D[b]`` for every band, also in
a precinct that carries no packet for the band. Bit 0 of ``D[b]`` selects
vertical prediction and bit 1 significance coding, so ``D[b]`` = 1 is vertical
prediction alone and ``D[b]`` = 2 significance coding alone. Each packet starts
with a packet header:

========  ==============================  =============================
field     short header (Lh = 0, 5 bytes)  long header (Lh = 1, 7 bytes)
========  ==============================  =============================
raw flag  1                               1
Ldat      15                              20
Lcnt      13                              20
Lsgn      11                              15
========  ==============================  =============================

The packet's subpackets follow in order: significance, bitplane count, data and
sign. ``Lcnt``, ``Ldat`` and ``Lsgn`` give the last three in bytes. The
significance subpacket has ``ceil(F / 8)`` bytes, where ``F`` counts one flag
for every significance group of every band of the packet whose ``D[b]`` bit 1
is set. A raw packet has no significance subpacket. Bytes of ``Lprc`` that are
left after the precinct's last packet are padding and are skipped.

The truncation position of band b is
``T[b] = clamp(Q - G[b] - r[b], 0, 15)``, where ``r[b]`` is 1 if ``P[b] < R``
and 0 otherwise.

Decoding a packet
-----------------

A lane decodes the bands of its packet in order, and each band's code groups
from left to right. The bitplane count of a code group, ``e``, is always at
least the band's ``T`` and at most 15. The data of the group holds ``e - T``
bitplanes, so a group with ``e = T`` is zero.

Bitplane counts are coded in one of three ways.

* Raw packet: each count is 4 bits, and ``e = max(raw, T)``.
* No prediction: the count is an unsigned number ``u`` in unary code (``u``
  one bits then a zero bit), and ``e = min(T + u, 15)``.
* Vertical prediction: with ``top`` the count ``e`` of the same code group in
  the same band of the previous precinct, the predictor is
  ``p = max(top, T)`` and ``m = p - T``. The unary number ``u`` gives the
  difference ``d``: ``d = -(u + 1)/2`` for odd ``u <= 2m``, ``d = u/2`` for
  even ``u <= 2m``, and ``d = u - m`` for ``u > 2m``. Then
  ``e = min(p + d, 15)``.

A count coded with more than 31 ones is not supported. Its group and the rest
of its packet are then undefined.

With significance coding on in a non-raw packet, the band's code groups are
taken eight at a time (fewer at the band's end). One flag bit from the
significance subpacket comes before each such significance group. A flag of 1
means that no counts are coded for the group, and each ``e`` is ``p`` under
vertical prediction or ``T`` without it. A flag of 0 means that every count of
the group is coded.

The data subpacket holds, for each code group with ``e > T``, the bitplanes
``e - 1`` down to ``T``. Each bitplane is 4 bits, coefficient 0 first. The
magnitude of a coefficient is the sum of its bits, each weighted by its
bitplane, so its lowest ``T`` bits are zero. The sign subpacket holds one bit
for each coefficient with a non-zero magnitude, in order, where 1 means
negative. A zero coefficient has sign 0.

The counts of the previous precinct are the ``e`` values as decoded, kept in
the line store. The first precinct of each slice must not use vertical
prediction in any band.

The reference model (``model/xsfe_model.py``) implements these rules and
gives each job's code groups with their tags. It is the bench's reference.

Errors and recovery
-------------------

Each error sets its sticky bit in ``STATUS`` and drops the precinct that is
being parsed:

=====================================================  =========
failing case                                           bit
=====================================================  =========
a packet's header and subpackets pass ``Lprc``         LENGTH
a packet over 384 words, or ``Lprc`` over 6144 bytes   SIZE
an unsupported PIH, CDT or WGT field, or vertical
prediction in a slice's first precinct                 HEADER
``cs_tlast`` before EOC, or ``cs_tkeep`` not all ones
on a beat without ``cs_tlast``                         TRUNCATED
a missing or unexpected marker                         MARKER
=====================================================  =========

A packet that meets both the LENGTH and the SIZE case sets both bits and drops
its precinct once. A precinct is being parsed from its first byte to its last.
An error after a slice header and before the first byte of its precinct drops
nothing. A precinct whose last byte comes in a ``cs_tlast`` beat with no EOC
after it is complete and decoded, and the missing EOC sets TRUNCATED.

A packet's words are counted with each subpacket rounded up to whole words.
Dropping a precinct aborts its running jobs, discards its queued and partly
written packets, and returns their words and its line-store slot. Older
precincts are complete and are decoded to the end. The dropped precinct's
number is given to the next precinct. An error found in a precinct's own
header (``Lprc`` over 6144, or vertical prediction in a slice's first
precinct) drops that precinct in the same way, and every dropped precinct
counts once in ``DROPS``. The parser then scans the bytes for the next SLH
marker (0xFF20), or SOC (0xFF10), which starts a new main header. While the
picture header is invalid only SOC ends the scan. ``cs_tlast`` during the scan
is not an error. Where a marker is due and the next two bytes are not a
marker that may stand there, the error takes only the first byte if it is not
0xFF or if the second byte is 0xFF, and both bytes otherwise. A marker that
follows a stray byte is therefore found by the scan. JPEG XS has no marker
emulation prevention, so a 0xFF20 or 0xFF10 in the bytes that a scan skips may
be taken as a marker, and what is decoded from it is then free.

A beat whose ``cs_tkeep`` is not all ones without ``cs_tlast`` is discarded. A
``cs_tlast`` beat whose kept bytes are not a run from bit 0 ends the
codestream with TRUNCATED. ``cs_tlast`` inside a main header makes that header
invalid. Because
the first precinct of a slice never predicts vertically, nothing waits on
counts of the dropped precinct.

A flush (``CONTROL`` bit 0) drops every precinct that is buffered or running,
of every slice, clears every lane's end-of-subpacket flag, and resumes at the
next SLH or SOC not yet parsed. A flush inside a main header makes that header
invalid, so decoding resumes at the next SOC and no error bit is set. The
parser may lag the port by the ingress register, the 4-word FIFO and its
16-byte window, and the flush reaches it a cycle after the write, so an SLH in
the last 8 words accepted before the flush may or may not count as parsed.
Precinct numbers start again at 0, as after a reset, and the slice sequence
number goes on counting. A beat that a lane already presents is still held until it is
taken, as the port rules require.

Each lane marks where old and new data meet with a header beat: before the
first code group of a job from a slice other than the last one that it showed,
the lane sends a header beat with the slice index and picture count. Its tag's
resume bit is set on the first header beat that each lane sends after a drop
or a flush, so the dequantizer can tell, on every lane, which groups came
before the drop.

Bank groups and precinct slots
------------------------------

The twelve banks form four groups of three. Group k holds packet k of
successive precincts in one circular buffer of 768 words. Word ``w`` of a group
lies in bank ``3k + (w mod 3)`` at row ``w / 3``, so consecutive words of one
stream come from the three banks in turn. Bytes fill a word from bit 31 down,
so a lane reads the bitstream from the most significant bit. Each subpacket
starts on a new word, and the splitter pads the last word of each with zeros.

The splitter writes packet k of precinct N at the group's write pointer once
the group has room for the packet's words, which it knows from the packet
header. A packet is handed to dispatch as a job only when its last word is
written. When a lane finishes or drops a job, the job is marked done. The
group's free pointer advances only past the oldest consecutive done packets,
so a younger packet that finishes first never frees words that an older one
still reads. Precincts are numbered in codestream order; ``N mod 4`` is the
precinct index of the tag and the line-store slot.

Dispatch hands jobs to free enabled lanes, oldest precinct first and packet
order within it, round-robin over the free lanes. Precinct N is dispatched only
when every job of precinct N-3 and of every older precinct is done. So at most three precincts run at
once, twelve jobs in all, and the slot of precinct N-4, which only N-3 read
as its line above, is free for N. Dispatch keeps a table of eight precinct
entries indexed by ``N mod 8``. The front end opens a precinct only when an
entry is free, and an entry is freed when every job of its precinct and of
every older precinct is done, whether the precinct carries four packets or
two. An entry counts only the packets that its precinct carries: the parser
gives the index of the precinct's last packet when it opens the precinct, and
the entry starts with the packets after that one marked done.

Line store and progress counts
------------------------------

Two line memories hold four slots of 128 words. Slot s lies in memory
``s / 2`` at rows ``128 (s mod 2)`` up, and packet k of the slot at the 32 rows
from ``32 k``. A word holds eight counts of 4 bits, the first in bits 3 to 0,
indexed by the code group's number within the packet (bands follow one another
in packet 0 without a gap).

A lane writes each word of counts once it holds eight (or the packet's last
ones). The progress count of a slot's packet is the number of its words
written, cleared when the slot is given to a new precinct. A lane on precinct
N that predicts vertically reads word ``j`` of precinct N-1's packet only once
that packet's progress count is above ``j``, and stalls until then. A request
that waits for a word not yet written never reaches the memory, so a read and a
write of one address never meet in one cycle. The lanes' writes and reads go
through one round-robin arbiter a port on each memory.

Units and pipelines
-------------------

======================  =====  ================================================
unit                    clock  job
======================  =====  ================================================
``cs_ingress``          core   registered AXI4-Stream slice, 4-word FIFO
``marker_parser``       core   byte window, markers, main header, slice headers
``precinct_header``     core   precinct and packet headers, ``T[b]``, budget
``subpacket_splitter``  core   word alignment of subpackets, bank writes, jobs
``bank_array``          core   twelve banks with port-A write and read-data
                               registers at the macro pins
``lane_dispatch``       core   precinct table, job queue, lane assignment,
                               in-order release of group words
``bank_crossbar``       core   one round-robin arbiter a bank, 12-to-8 data
                               return
``unpack_lane``         core   four stream buffers, count, data and sign
                               decoding, output skid buffer
``gcli_line_store``     core   two line memories, progress counts, arbitration
``ring_node``           ring   frame decoding and the ring side of the
                               handshake
``reg_file``            core   registers and the core side of the handshake
``clock_reset``         both   reset synchronizers, root clock gates
======================  =====  ================================================

Input and parsing
~~~~~~~~~~~~~~~~~

``cs_ingress`` registers each beat and keeps a 4-word FIFO, so ``cs_tready``
depends only on the FIFO's fill. The parser keeps a 16-byte window, takes up to
8 bytes a cycle from it and refills it a word at a time. Headers are decoded a
field group a cycle. Subpacket bytes go straight to the splitter, 8 a cycle.
The parser closes a precinct after the last packet that the precinct carries
(Supported codestreams) and the padding that ``Lprc`` leaves.

The port takes one word a cycle while the FIFO has room, which is how the
block meets the requirement that the input takes one word per cycle. The
parser spends a cycle on each marker and header field group, and a cycle that
ends a subpacket takes only that subpacket's last bytes, so a long stream is
taken more slowly. In the sustained workload at 2 bits per sample the port
takes 0.919 words a cycle (run r33, bench run ``workload``), with the lanes
below their own rate. The 6 code groups a cycle that eight lanes need at 0.75
each take less than a word a cycle at 2 bits per sample.

Splitter and banks
~~~~~~~~~~~~~~~~~~

The splitter packs subpacket bytes into 32-bit words and writes up to three
words a cycle, each to a different bank of the packet's group (three only
where a subpacket ends). The write pointer moves
over the three banks in turn. Each bank wrapper registers the write enable,
row and data in the macro's channel one cycle before the macro's clock edge.

From the accepted beat that holds a packet's last byte to the lane's first
registered fetch request there are exactly 6 cycles when a lane is free, the
front end has nothing else queued, and no other subpacket or header starts in
that beat: ingress register, FIFO and window, splitter word register, bank
write register with the job offered to dispatch, dispatch assignment, and the
lane's request register. Each subpacket or header that starts in that beat
adds a cycle. The bench's fetch case meets these conditions, and the bench
subtracts the 6 cycles from what it sees at the ports to give the fetch
latency.

Fetch path
~~~~~~~~~~

A fetch takes these steps, one cycle each:

#. the lane's registered request (bank, row, stream);
#. the bank arbiter's grant, returned to the lane in the same cycle, and the
   registered port-B address;
#. the SRAM read;
#. the read-data register at the macro's pins;
#. the crossbar register at the lane's edge.

A word requested in cycle n is in the crossbar register in cycle n + 4 and in
its stream's window register from cycle n + 5. The count step decodes only
from its window register, so that the bit-pointer loop starts from registers.
The data and sign steps also decode from the crossbar register, in the cycle
in which their word arrives.

A job's first code group needs the first word of each non-empty subpacket, and
the second data word when its bitplanes do not fit the first. Which it needs is
not known before its count is decoded, so the lane requests, on consecutive
cycles, the significance word, the count word, the first data word, the second
data word if the data subpacket has one, and the sign word. An empty subpacket
is not fetched. The slowest first group has all five words and is valid at the
lane's port 9 cycles after the first request:

==================  =========  =======  ==============
word                requested  arrives  decoded
==================  =========  =======  ==============
significance        0          4        6, count step
count               1          5        6, count step
first data word     2          6        7, data step
second data word    3          7        7, data step
sign                4          8        8, sign step
==================  =========  =======  ==============

The sign step loads the beat into the output register, so the group is valid
in cycle 9. A packet without a significance subpacket, raw packets among them,
needs one request less, and its first group is valid in cycle 8.

One rule orders these requests and every later one. A stream goes first while
its window holds and awaits fewer words than one code group can need from it
(two for data, one for the others), in order of use. Otherwise data, count,
sign and significance follow in that order.

Lanes
~~~~~

Each lane has four stream buffers, one for each subpacket, each with its own
bit pointer, its window register and prefetch of up to two words. Prefetch of a
stream stops at its subpacket's end. The count pointer loop and the data
pointer loop each close in one cycle, as flat logic with no arbitration inside
the loop, the count loop behind its window register and the data loop behind
its window register and the crossbar register. The count loop masks the two
oldest count words below the pointer and finds the first zero in them, and the
bit after that zero is the next pointer, so the leading-ones detect gives the
new pointer without a window shift or a length add. The unary value and its
bitplane count are taken from the same zero's place, beside the loop, and the
predictor from the line above is registered a cycle ahead of its group. The
data loop adds four bits a plane to its pointer. A lane decodes one code group
a cycle when its windows hold the bits that the group needs, and sends at most
one beat a cycle.

A lane's output is a register with one skid register behind it, which takes a
beat when ``lane_ready`` is low. The beat in the output register is presented
and stays until it is taken. The beat in the skid register is not yet
presented, so a drop of the lane's job or a flush discards it, also when the
job's last group was decoded in the cycle of the drop.

The end-of-subpacket flag (``end_of_subpacket``) is one register a lane. It is
set when a decoding step needs more bits than a stream's window holds and every
word of that subpacket has already been fetched, so that the next fetch would
pass the subpacket's end. It is cleared when a job is loaded and at a flush.
Well-formed packets never set it. In A0 the lane still fetches on, into the
words that follow, and every code group decoded while the flag is set carries
the overrun bit of its tag. In B0 the flag holds the lane instead (Spare cells
and the B0 stepping). The flag is registered one cycle before the fetch
request that it would block.

Each lane's ``fetch_stall`` is one named net with a kept driver. While it is
asserted the lane issues no fetch request and advances no decoding step. In A0
it is asserted while the output skid buffer is full. In B0 it is also asserted
while ``end_of_subpacket`` is set.

Ring handshake
~~~~~~~~~~~~~~

The ring domain and the core domain meet only in a four-phase handshake. The
ring side loads the command, register address and write data into holding
registers that have no reset, then raises its request. The core side acts only
on a request that it has seen rise after its own reset. It performs the access
in the register file in one cycle, holds the read data, and raises its
acknowledge. The ring side then lowers its request, the core side its
acknowledge, and the ring side waits for the acknowledge to fall before a new
request.

The core side's ready level is 0 from a core reset until the core has sampled
the synchronized request low. So a request that is already high when the core
leaves reset keeps ready low until the ring side has seen it, ended the access
with an error and lowered the request, however short the reset was.

The ring side ends a pending access as performed when it sees the acknowledge,
whatever the ready level shows. It ends the access with an error only on a low
ready sample taken one ring cycle or more after it raised the request. The two
samples already in its ready synchronizer at the rise are not used, because
they can show a core reset that ended before the core saw the request, and the
core then performs the access. The core settles its ready level for a request
within four core cycles of the rise (one to reach the core under the crossing
bound and three in the synchronizer), and the level reaches the ring side
within a fifth, 32.25 ns in all. A low sample taken 40 ns after the rise
therefore means that the core refuses the request or was reset after it. The
handshake needs a ring period longer than five core periods, which the func
clocks meet with 7.75 ns to spare. A core reset after the core has performed
the access can still end it with an error, and the registers are then at their
reset values.

The request, the acknowledge and the ready level each pass through a
``sync_2ff``. The held fields and the read data are stable while they are
sampled, and every crossing path is bounded by ``set_max_delay`` of one core
period.

Clocks, resets and modes
------------------------

============  ============  ===================  ==============
clock         port          func                 shift
============  ============  ===================  ==============
``clk_core``  ``clk_core``  6.45 ns (155 MHz)    40 ns (25 MHz)
``clk_ring``  ``clk_ring``  40 ns, asynchronous  40 ns
============  ============  ===================  ==============

A ``clk_ring`` period must be longer than five ``clk_core`` periods, as the
ring handshake needs, so ``clk_ring`` is never faster than ``clk_core``. With a
faster ring clock a new access right after DONE could be answered BUSY while
the core's acknowledge is still falling.

In ``shift`` mode ``scan_mode`` is 1, so each ``reset_sync`` passes its raw
reset port, and ``scan_en`` is 1 while the chains shift, which also forces every
clock gate on through its test enable. In ``func`` both are 0. Every register is
a scan flop. The ``shift`` constraints hold ``scan_mode`` but not ``scan_en``,
so ``scan_en`` itself is timed there as a scan port, with half the 40 ns period
against ``clk_core``, to every scan enable of the core chains and every clock
gate's test enable. The ring chain shifts on ``clk_ring``, which stays
asynchronous to ``clk_core`` in ``shift``, and a port timed against both clocks
in one mode would leave its paths between them unbounded, so the ``shift``
constraints hold the ring chain's scan enables. The ``func`` constraints hold
the core chains' scan enables and the clock gates' test enables at 0 in place of
``scan_en``, and time ``scan_en`` against ``clk_ring``, with half its period, to
the ring chain's scan enables.
The layout flow times ``scan_en`` within one core period from the port to all
of them, the ring chain's within the bound of a crossing, which is tighter than
the shift budget, so no exception is needed. Scan enable and the synchronized core reset each reach about 15,000
pins, and each gets a buffer tree planned by place before the repairs: groups
of at most eight sinks by place, a buffer at each group's centre, four levels
up to the driver, and a repeater every 400 um on each connection longer than
that. The repairs leave these trees as planned: left free, they rebuffered the
trees' nets into chains of up to 55 cells across the die, and the raw core
reset reached its furthest flop in 6.7 ns in ``shift`` (run r21).

Each domain has an active-low reset, asserted asynchronously and released
through a two-stage ``reset_sync``. What a reset of one domain alone does is
given in the interface description (Otranto-XSFE interface, Resets). No port
accepts a transfer while the logic behind it is in reset.

Root clock gates stand for each lane, the crossbar with dispatch, the
splitter, the header decoder and the macro branch (the banks and the line
store). Each gate opens on its unit's busy level or on an event that the unit
must see, such as a job offered to a lane, a fetch request or a bank write,
and stays open for 3 cycles after the last such cycle, which covers the
macro read path and the short pipelines that finish after a busy level falls.
Every gate is open during a core reset and for 3 cycles after it, so each
unit leaves reset with its ready levels set. The ingress, the parser's marker
logic, the register file and the reset synchronizers stay on the free branch.

Size and lane count
-------------------

``LANES`` is 8. The first full synthesis (run r01) gave 94,968 cells at 8
lanes, 105,193 at 9 and 114,784 at 10, against an estimate of about 105,000.
Nine lanes come nearest the estimate, but the lanes then outrun the input. The
input's 64 bits a cycle carry about 7.7 code groups a cycle at 2 bits per
sample, headers included, so nine lanes share at most 0.85 groups a cycle each
on average, and jobs of 256 groups leave some lanes a job short. The sustained
run at 9 lanes gave the lowest lane 0.603 groups a cycle, against the goal of
0.75. Eight lanes reach 0.858. The lanes also came out smaller than the
estimate assumed (about 7,400 cells each), which is why 8 lanes stand about 10%
below it. No logic was added to reach the estimate.

RTL freeze
----------

The outline was frozen at the lane change that run r11 took into layout,
which shortened the lanes' count, data and fetch paths. Its synthesis gave
96,401 cells (15,110 registers), and 96,799 under the constraints that time
scan enable in shift (run r15), at 62.17% of the outline. With the scan flops
swapped in, cells take 1.764 mm2 and the macros 1.348 mm2, so 62% utilization
at 1.5:1 gives a core of 1829.28 um by 2744.28 um, inside a die with margins
of 10.08 um in x and 11.34 um in y. This outline stays fixed. An RTL change
from here on needs a reason from a report, a review or a failing test, named
in its commit, and the floorplan check then holds the changed netlist's
utilization in the fixed outline to 62% within one point. The RTL is frozen
at the mends for the failing cases of the design review's third reading,
whose synthesis gives 97,970 cells (15,119 registers), at 62.28% of the
outline (run r33).

Floorplan
---------

The data flow runs west to east. The outline is a rectangle 1.5 times as tall
as wide, sized from the synthesis so that cells and macros fill 62% of the
core, and fixed at RTL freeze (1829.28 by 2744.28 um). The fourteen macros (702.83 by
136.97 um, 0.096 mm2 each, 1.35 mm2 in all) stand in one column in the middle
of the die, in seven facing pairs. The lower macro of each pair is mirrored
(MX) so that both pin edges face a channel, which holds the read-data
registers, the port-A write registers and the tie cells of both macros. The
bank channels are 106 um wide and the line memories' channel, in the middle of
the column, 113.2 um. Pairs stand 8.86 um apart back to back, so the column is
``6 * (2 * 136.97 + 106) + (2 * 136.97 + 113.2) + 6 * 8.86 = 2719.94`` um tall.
A west strip holds the ingress, parser, header
decoder and splitter, with the codestream pins at mid-height. The east strip
holds the crossbar against the column and the lanes stacked north
to south against the east edge, lane 0 at the north, each lane's port pins
level with it. The placer draws the dispatch's registers into the west strip,
beside the splitter (93 to 99.7% of them in the trials of run r26); held to the
east strip by a region, they cost 1.06 to 1.26 ns of setup at the clock tree,
so they stay where the placer puts them. A south strip holds the ring node, the register file and the
ring, reset and scan pins. Placement blockages keep logic out of the gaps
between pair backs and out of the strips between the column's ends and the
core's edges, where a cell could reach the rest only by wires under the end
macro.

Every signal of a channel leaves it at one of its two mouths, on Metal3 or
Metal5, the only horizontal layers. In run r14, with 80 um channels, up to 375
nets crossed the channel 20 um inside a mouth, where the two layers give 3.69
tracks a um after the global router's adjustments (0.70 of Metal3's and 0.85
of Metal5's tracks at 0.42 um). That needs at least 102 um, so the channel is
106 um wide, and the gaps between backs, which carry no signal, went from 20 to
10 um to make room. The line memories' channel carried 303 to 356 nets out of
its east mouth in runs r25 and r26, where the bank channels carried up to about
250, and is one gcell row wider.

The column is laid on the global router's gcells, squares of 7.2 um from the
die's origin. A gcell row that a macro's pin edge cuts near its middle keeps
only part of its tracks, yet every net of the pins in it starts there: each pin
edge lies 1.0 um inside the gcell row on the channel's side (the pins are
0.26 um deep), and the column's east edge, beside which the crossbar's buses
turn north and south, lies on a gcell line at x = 1116.0 um. The channel cells
stand by their pins for the whole flow,
within the span of their macro: those of the west half of a pin edge are laid
from west to east, those of the east half from east to west, so that none
stands in a mouth, where the nets that leave the channel turn (run r19 had 112
channel cells up to 36 um past the column's east edge).
Constant pins share a tie cell in runs of up to eight neighbouring pins of one
value, within 20 um, so that the ties take one channel row and do not spill
into the mouths.

Before the freeze, the first full placement (run r02) sized the core as
follows. The
scan-inserted cells take 1.756 mm2 and the macros 1.348 mm2, so 62%
utilization needs a core of 5.006 mm2, which at 1.5:1 is 1826.88 um wide and
2740.50 um tall. The macro column was then 2598 um tall, which left about 71 um
above and below it (11.09 and 13.25 um in the frozen core since the channels were widened). The west strip is
403.09 um wide, the column 702.83 um, and the east strip takes the remaining 723.36 um. These sizes are smaller than the
estimate of 2.1 by 3.2 mm made before synthesis, because the cells came out at 1.76 mm2
rather than 2.8 to 3.3 mm2. The frozen outline is 2.40 um wider and 3.78 um
taller, and the strips change alike.

Signals route on Metal1 to Metal5. Over the macros only Metal5 is free, so the
crossbar buses leave each channel eastward on Metal3 and Metal5 and turn north
or south in the east strip.

Clock tree
----------

The tree is rooted at ``clk_core`` on the west edge at mid-height. Its trunk
runs on Metal5 with strong buffers to the die's centre and branches from there.
The macro branch is built first and balanced about 0.4 ns early. Leaves obey
the kit's fanout limit of 8. Insertion delay at the slow corner is at most
3.0 ns to every sink, the macros included. Port registers sit on leaves within
2% of the period (or 300 ps) of their mean arrival.

Power
-----

The block grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1
vertical straps, which are the block's supply pins. Metal5 straps cross the
macros' Metal4 supply pins over each macro. Static IR drop is at most 3% on
each rail, fed where the chip's TopMetal2 straps cross the TopMetal1 pins.
Idle standard-cell power (clock running, no stream) is at most 15% of that of
the sustained run.

Test
----

Full scan with mux-D flops (``sg13g2_sdfrbp_1``), swapped in after the
floorplan and stitched by location after the first global placement: sixteen
core chains balanced within one flop and one ring chain, so no chain crosses
clocks. No chain ends on a synchronizer's first stage. The SRAMs' BIST ports
are tied off and the macros are not tested by scan.

Spare cells and the B0 stepping
-------------------------------

Spares are placed after global placement: at least 2% of instances, in
clusters of scan flop, NAND2, NOR2, AND-OR-invert, MUX2 and inverter, inputs
tied and gates kept, on a uniform grid with one more cluster within 80 um of
each lane's ``fetch_stall`` driver. Spare flops hang on existing leaf clock
nets and sit in the nearest chain, and each leaf of the core reset tree drives
at most seven flops, so that a spare flop that a change puts into use finds a
reset net with room beside it.

B0 is a metal-only respin of the routed A0 database with two changes, both
built from spares, and A0 ships without them. The RTL changes stand as two
patches to a copy of the frozen RTL (``eco/rtl``). Each change is a layout
stage on the routed A0 database, the fetch hold first
(``flow/b0_fetch_hold.tcl``) and HOLD second (``flow/b0_hold_status.tcl``),
and each routes only the nets whose pins it changed. Placement, the layers
below Metal1 and the clock tree stay as in A0.

Fetch hold
~~~~~~~~~~

In B0 each lane's ``fetch_stall`` is asserted while its output skid buffer is
full, as in A0, or while its ``end_of_subpacket`` flag is set. While it is
asserted the lane issues no new fetch request and advances no decoding step. A
request that is already registered still waits for its grant, and the beats in
the output and skid registers still drain. The flag is set and cleared as in
A0 (Lanes), so a held lane decodes nothing more of its job and stays held
until a flush or a core reset. Its precinct is never released, so the front
end soon stops taking the stream (``cs_tready`` low) and ``STATUS`` BUSY stays
set. No code group is decoded with the flag set, so no B0 beat carries the
overrun bit of its tag. A held lane sends the groups before the first one whose
bits pass the end. When the count subpacket runs out, the group just before it
may be held as well, because counts are decoded a group ahead.

One case ends a hold without a flush. When an error drops the precinct of the
held job, the job is aborted as every job of a dropped precinct is, and the
lane becomes free with its flag still set. The flag is cleared when the lane
loads its next job.

HOLD
~~~~

Bit 7 of ``STATUS`` is HOLD in B0. A register on the crossbar's clock,
``lane_held``, takes the OR of the lanes' flags, and HOLD follows the rule of
bits 0 to 4 with ``lane_held`` in place of an error pulse::

    next HOLD = lane_held or (HOLD and not (STATUS write and write data bit 7))

HOLD is therefore set two cycles after any lane's flag is first 1, and stays
set while any lane is held. A write of one clears it only in a cycle in which
``lane_held`` is 0, and a set and a write of one in the same cycle leave it
set. Writing 0 leaves it as it is, a read returns the registered value, and a
core reset clears it, ``lane_held`` included. A flush clears the flags, so
``lane_held`` falls two cycles after the flush pulse, but HOLD stays set until
it is written with one.

The ``lane_held`` register exists for timing. The spares are X1 cells, and
every place where HOLD can meet the register file's clear and read lies about
2,200 um or more from the furthest flag. The sign-off timed that path in one
cycle at 0.76 ns short of the period (func mode, slow corner), so the flags
are registered once in the lanes' strip. The crossbar's clock runs in every
cycle in which a flag can change, because a lane is busy in the cycle that
sets its flag, a job is offered in the cycle before the load that clears it,
a flush opens every gate, and each gate stays open for 3 cycles after.

Spare cells used
~~~~~~~~~~~~~~~~

Each change may take at most 30 spare cells. On the routed A0 database of run
r33 they take these:

==========  ==============================================  ==============================
change      logic                                           spare cells
==========  ==============================================  ==============================
fetch hold  each lane: a NAND2 of the inverted outputs of   15 NAND2, 1 inverter (16)
            the skid register and the flag register, one
            for each group of stall loads, among them, and
            an inverter where a group's loads take the
            inverted level
HOLD        NOR2 and NAND2 tree of the 8 flags into         2 scan flops, 2 NOR2, 8 NAND2,
            ``lane_held``, the HOLD register with its       1 MUX2, 13 inverters (26)
            clear and keep logic, a MUX2 onto bit 7 of the
            read data, and inverters as repeaters
==========  ==============================================  ==============================

The stages find nets and spares by query. In the A0 netlist synthesis kept the
name ``fetch_stall`` on the skid register's own output net, so that one net
feeds two kinds of load in each lane. The fetch-hold stage follows it through
the A0 buffers and inverters and moves a load to the new stall when the load
reaches any register other than the lane's output and skid registers,
``lane_job_ready`` and ``lane_busy``. A branch whose loads all move moves at
its root, so that its A0 buffers stay with it. The A0 net is renamed
``skid_valid``, and the new net takes the name ``fetch_stall``. The
equivalence check of the B0 netlist against the patched RTL proves the split.

The new stall is the NAND2 of the skid and flag registers' inverted outputs
(``Q_N``), which A0 leaves unconnected, so neither register's A0 net takes a
new load. The moved loads of a lane lie up to 300 um apart, so loads within
120 um of each other form a group, and each group gets its own spare NAND2,
the free one nearest the group's centre, which drives only that group's wire.
A first version (run r18) used one NOR2 and one inverter beside the skid
register for all of a lane's loads and hung the NOR2 on the flag's own net:
the flag's X1 register then drove 139 fF and the inverter 124 fF, and lane 2
missed setup by 0.041 ns at the sign-off. Each stage is now timed on the
sign-off's extractor with the corners' capacitance scale
(``flow/b0_report.tcl``), as the A0 ECO is, where the layout tool's own
extraction had read that path 0.266 ns better.

The HOLD stage places each spare gate at the median of its inputs and the
register that it leads to, and repeats longer wires with spare inverters, at
most 450 um after an inverter and 250 um after a NAND2 or NOR2, or across the
macro column on Metal5 where no spare lies within reach. Each register is the
free spare flop on its clock (the crossbar's for ``lane_held``, the register
file's free-running one for HOLD) whose furthest end, weighted, is nearest.
The clear counts twice there, because it starts from the ring's held address
and passes the register file's decode, which leaves it about half of the
period. Each flag is taken from its register's inverted output, which the
fetch hold's NAND2s already use and whose paths keep more slack than the A0
paths on the flag's own net (run r20: B0 at +0.029 ns with the tree on the
flag's own net, +0.164 ns on the inverted output).

Internal interfaces
-------------------

The job record ``job_t`` is defined in the package ``xsfe_pkg``. Its fields
are the precinct number modulo 8, the packet index, the base word in the
group, the words of each subpacket, the raw flag, the packet's bands (count,
first band index, and for each band its code groups a line, ``T``, vertical
prediction and significance coding), and the slice sequence number (a count of
accepted slice headers modulo 256), slice index, picture count and first-slice
flag that the header beat shows. Packed arrays index the packet's bands from
0. Signals below are single-cycle pulses unless they are called levels, and
every unit registers what it receives from another unit's region of the
floorplan before it uses it in a long path.

Front end to dispatch and banks (``marker_parser``, ``subpacket_splitter``
and ``precinct_header`` to ``lane_dispatch``, ``bank_array`` and, for the
write enable and row, ``bank_crossbar``):

========================  =================================  ==========================================
signal                    width                              meaning
========================  =================================  ==========================================
``bank_write_enable``     12                                 write one word into bank j this cycle
``bank_write_row``        12 x 8                             row of each bank's write
``bank_write_data``       12 x 32 word of each bank's write
``job_valid``, ``job``    1, job                             a packet is completely written (held until
                                                             ``job_ready``)
``job_ready``             1                                  level from dispatch
``precinct_open``         1                                  the next precinct number is taken
``precinct_last_packet``  2                                  level from the parser: the last packet of
                                                             the precinct being parsed, 1 or 3
``precinct_drop``         1                                  the youngest open precinct is dropped
``precinct_table_ready``  1                                  level from dispatch: an entry is free
``group_release_valid``   4                                  group k gets words back
``group_release_words``   4 x 10                             how many, in order of the group's packets
========================  =================================  ==========================================

The front end reserves a packet's words in its group when it reads the
packet's header and rolls back only the words of a packet that it has not yet
offered as a job. The words of offered jobs come back through
``group_release``, dropped or not. A flush returns both sides to their reset
state.

Dispatch to lanes (for each lane i):

==================================  ======  ==============================================
signal                              width   meaning
==================================  ======  ==============================================
``lane_job_valid``, ``job``         1, job  a job is offered to the lane (level)
``lane_job_ready``                  1       registered level from the lane: idle and able to load
``lane_job_done``                   1       the lane has decoded the job's last code group
``lane_abort``                      1       the lane's job is dropped
``drop_notice``                     1       any drop or flush: set the lane's resume flag
``flush``                           1       clear ``end_of_subpacket`` and abort
==================================  ======  ==============================================

Lanes to crossbar (for each lane i), and crossbar to banks:

=======================  ========================================  ============================================
signal                   width                                     meaning
=======================  ========================================  ============================================
``fetch_request``        1                                         registered request (level until granted)
``fetch_bank``           4                                         bank 0 to 11
``fetch_row``            8                                         row in the bank
``fetch_stream``         2                                         stream that gets the word
``fetch_grant``          1                                         granted in this cycle (from the arbiter, not
                                                                   registered), unless port A writes the
                                                                   lane's row of that bank in this cycle
``fetch_return_valid``   1                                         crossbar register: a word for the lane, 4
                                                                   cycles after the request's grant cycle
``fetch_return_stream``  2                                         its stream
``fetch_return_data``    32                                        its word
``bank_read_enable``     12                                        port-B enable from each bank's arbiter,
                                                                   registered in ``bank_array``
``bank_read_row``        12 x 8                                    port-B row, registered likewise
``bank_read_data``       12 x 32 read-data register at each macro
=======================  ========================================  ============================================

Lanes to line store (for each lane i):

=============================  =======  ==========================================
signal                         width    meaning
=============================  =======  ==========================================
``count_write_valid``          1        a word of counts to write (level until
                                        granted)
``count_write_slot``           2        precinct number modulo 4
``count_write_packet``         2        packet index
``count_write_word``           5        word within the slot's packet
``count_write_data``           32       eight counts, the first in bits 3 to 0
``count_write_grant``          1        taken in this cycle
``count_read_valid``           1        a word of the line above to read (level)
``count_read_slot``,           2, 2, 5  as for writes
``count_read_packet``,
``count_read_word``
``count_read_grant``           1        taken in this cycle
``count_read_return_valid``    1        the word, 3 cycles after the grant cycle
``count_read_return_data``     32       its counts
``progress``                   4x4x6    level: words written of each slot's packet
``slot_clear``,                1, 2     dispatch gives slot s to a new precinct
``slot_clear_slot``
=============================  =======  ==========================================

Ring node to register file: ``ring_request`` (level), ``ring_write``,
``ring_address`` and ``ring_write_data`` (held, no reset), and back
``core_acknowledge`` and ``core_ready`` (levels) and ``core_read_data``
(held). The register file's request synchronizer gives a false 0 for two
cycles after a core reset, so the core arms only after it holds real samples.

Register file to the rest (levels unless noted): ``flush`` (pulse),
``lane_enable`` (8), and from the rest to the register file the error pulses
``error_length``, ``error_size``, ``error_header``, ``error_truncated``,
``error_marker``, the pulse ``precinct_dropped`` for ``DROPS``, and the levels
``front_busy`` and ``back_busy`` for ``STATUS`` bit 6. The register file keeps
``status_write``, ``status_read_select``, and bit 7 of its write and read data
as named nets for the B0 stepping. In B0 it also takes ``lane_held``, the
registered OR of the lanes' ``end_of_subpacket`` flags.

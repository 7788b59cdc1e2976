Gannet-SFB interface
====================

Gannet-SFB (`gannet_sfb`) is one beam slice of the payload processor. It
takes the 64 subchannels of a frame from the on-board switch, gives each of
the 64 output bins a source subchannel and a gain from the current dwell of
the hop plan, and turns the bins into one beam's wideband signal with a
64-point inverse FFT and a polyphase synthesis filter. This page specifies
what you see at the ports and in the registers, fully enough to verify the
block from it. Arithmetic that must be bit-exact is given in
*Gannet-SFB specification*, section "Arithmetic".

Ports
-----

=================  =====  =====  ============  ======================================
Port               Dir    Width  Clock         Function
=================  =====  =====  ============  ======================================
``clk``            in     1                    sample clock, 137.5 MHz
``rst_n``          in     1      async         sample-domain reset, active low
``ring_clk``       in     1                    control ring clock, 20 MHz
``ring_rst_n``     in     1      async         ring-domain reset, active low
``in_valid``       in     1      ``clk``       switch stream valid
``in_ready``       out    1      ``clk``       switch stream ready
``in_data``        in     32     ``clk``       switch stream word
``out_valid``      out    1      ``clk``       DAC stream valid
``out_ready``      in     1      ``clk``       DAC stream ready
``out_data``       out    32     ``clk``       DAC stream sample
``dwell_strobe``   in     1      ``clk``       dwell strobe from the payload timing unit
``ring_in``        in     4      ``ring_clk``  control ring nibble in
``ring_out``       out    4      ``ring_clk``  control ring nibble out
``scan_en``        in     1                    scan shift enable
``test_mode``      in     1                    test mode
``scan_in``        in     9                    scan chain inputs
``scan_out``       out    9                    scan chain outputs
=================  =====  =====  ============  ======================================

Every input is sampled on the rising edge of its clock. Every output is
driven from a register or from a register through a few gates (``in_ready``
and ``out_valid`` from the skid-buffer counts).

Switch stream word
------------------

=========  ======================================================
Bits       Field
=========  ======================================================
31         frame marker, set on the first word of every frame
30         switch flag, meaningful on a marker word only
29:24      subchannel index, 0 to 63
23:12      I, 12-bit two's complement
11:0       Q, 12-bit two's complement
=========  ======================================================

A word is accepted at a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both high. The switch sends the 64 subchannels of a frame as
64 consecutive words, marker first, in any subchannel order.

DAC stream sample
-----------------

=========  ======================================================
Bits       Field
=========  ======================================================
31:16      I, 16-bit two's complement
15:0       Q, 16-bit two's complement
=========  ======================================================

A sample is delivered at a rising edge where ``out_valid`` and ``out_ready``
are both high. Output frame *f* is 64 consecutive samples (index 0 to 63),
built from input frame *f* and the ``TAPS``-1 frames before it.

Flow control and latency
------------------------

Each stream has a two-entry skid buffer. ``in_ready`` is high while the
input skid holds fewer than two words. ``out_valid`` is high while the output
skid holds a sample. The whole sample path is one lock-step pipeline that
moves one step in each cycle in which the advance enable is high. The advance
enable is a register. Its next state is high when, after this cycle's
transfers, the input skid holds at least one word and the output skid holds
at most one sample. A word that does not arrive, or a sample that is not
taken, therefore freezes the pipeline in the next cycle, and the output never
depends on the stall pattern.

The latency is 216 cycles. It is counted from the rising edge at which a
marker word is accepted to the rising edge at which sample 0 of that frame's
output frame is delivered, with ``in_valid`` and ``out_ready`` held high.
Under stalls the latency is 216 advance cycles. With both streams running
the block delivers one sample per cycle.

The output stream starts with the output frame of the first marker after
reset. Nothing is delivered before it.

Framing
-------

The block keeps one frame counter that drives the frame-buffer slot, the dwell
switch and the ramp step. Until the first marker after a reset, words are
accepted and dropped. The first marker word starts frame 0 at word position 0.
Every later accepted word takes the next position, and position 63 is
followed by position 0 of the next frame.

=================================  =============================================
Case                               Outcome
=================================  =============================================
word at position 0 with a marker   normal frame start
word at position 0, no marker      counted in ``MISSING_MARKER``, used normally
marker at position *p* not 0       counted in ``MISPLACED_MARKER``, used as a
                                   normal word at position *p*
second misplaced marker at the     realignment: counted in ``REALIGN``; the
same position *p* in the frame     pipeline advances through positions *p* to 63
right after the first              with no word written, then takes the marker
                                   word at position 0 of the next frame
subchannel index repeated          the last word written at that index is used
subchannel index missing           the slot keeps that index's previous content
=================================  =============================================

During a realignment ``in_ready`` may stay low while the held marker word
waits, and the frame cut short is a normal frame whose unwritten subchannels
keep their previous content. The realigning frame's latency is 216 plus the
64 - *p* advance cycles of the hold, and every later frame's is 216. A
misplaced marker only arms realignment for the next frame, and the most
recent misplaced marker of a frame is the one that counts. The marker that
completes a realignment is counted in ``REALIGN`` only and arms nothing, and
an earlier misplaced marker of the frame that it cuts short still arms the
next frame. Bit 30 has no effect on a word without bit 31, and the marker
taken after a realignment hold may take a switch.

A framing error can meet a switching instant. A flagged marker that is lost
(its word arrives at position 0 without bit 31) takes no switch, and an armed
switch waits for the next flagged marker. A flagged marker off position 0 is
a normal word, unless it completes a realignment, in which case it opens the
next frame and takes the switch as any flagged marker would.

The frame buffer holds four frame slots. Frame *f* is written to slot
*f* mod 4 and read one frame later. Each slot has a written flag, cleared by
reset and set when position 0 of a frame is written into it. A frame read
from a slot whose flag is clear is empty. It reads as zero, is never
delivered, and the delay-line slot that it fills reads as zero. After every
reset the filter therefore starts from an empty history.

Dwell switching
---------------

A dwell is one of 16 plan-table pages (0 to 15). The current dwell after reset
is 0. The dwells in use are 0 to ``CONTROL.last_dwell``, and a switch goes
from the current dwell *d* to *d* + 1, or to 0 when *d* is ``last_dwell`` or
higher.

A switch is armed by the strobe and applied by the stream. ``dwell_strobe`` is
sampled on every rising edge of ``clk``. A rising edge of the strobe (a high
sample after a low one) sets the armed flag. The sample before the first edge
after ``rst_n`` counts as low, so a strobe held high through the reset arms a
switch at the first edge after the release has passed the synchronizer. A
second rising edge while the flag is set is counted in ``STROBE_MERGED`` and
changes nothing else. The marker word of a frame with the switch flag (bit 30)
set takes the switch when the armed flag was set at an edge strictly before
the edge at which that word was accepted, and no ramp is in progress for that
frame. The armed flag is then cleared. A rising edge sampled at the edge that
accepts a marker taking the switch arms the next switch and is not counted. A
flagged frame that finds no armed switch, or a ramp in progress, is a normal
frame, and an armed switch stays armed. The payload timing unit must raise the
strobe at least one cycle before the flagged marker word is accepted in every
slice. Because the switch rides on a flagged frame that the switch network
sends to all slices, every slice switches on the same output sample whatever
its stalls or jitter.

The first marker after a reset starts dwell 0 without a ramp, takes no switch
even when flagged, and leaves an armed switch armed. Its bins are muted unless
dwell 0 is ready when that marker is accepted, and this is not counted in
``UNREADY_SWITCH``. The frame that takes the switch is the first frame of the
new dwell, and it starts a ramp of four frames (ramp steps 1 to 4). A switch
cannot be taken in the three frames after it, so a dwell lasts at least four
frames.

Each bin takes its gain from its plan entry as follows. The new dwell's entry
is muted when the dwell was not ready when the switch was taken (counted in
``UNREADY_SWITCH``) or when its word has an uncorrectable error. A muted bin
gives zero in every frame. Otherwise, during ramp step *s*, the bin's gain is
(*old* x (4 - *s*) + *new* x *s*) / 4. *new* is the new entry's gain. *old* is
the previous dwell's gain for that bin when the previous entry has the same
source subchannel, and zero when the source differs, when the previous dwell
was muted, or when the previous word has an uncorrectable error. Outside a
ramp the gain is *new*.

Plan table
----------

The plan table holds 16 dwells of 16 words. Word *w* of dwell *d* is at
address 16 *d* + *w* and holds bins 4 *w* to 4 *w* + 3.

=========  =================================================================
Bits       Field
=========  =================================================================
63         unused, written as 0 and never checked
62         overall parity of bits 61:0
61:56      Hamming check bits c5 to c0
55:0       four entries, entry *e* (bin 4 *w* + *e*) in bits 14 *e* + 13 to
           14 *e*: source subchannel in the upper 6 bits, gain in the lower 8
=========  =================================================================

The gain is an unsigned linear factor of *gain* / 128. The code is an
extended Hamming code over code positions 1 to 62. Check bit c\ *i* sits at
position 2\ :sup:`i` and is the XOR of the data bits whose position has bit
*i* set. The data bits d0 to d55 take the other positions in ascending order
(d0 at 3, d1 at 5, d2 at 6, d3 at 7, d4 at 9, and so on). The decoder
recomputes the syndrome and the overall parity. A zero syndrome with even
parity is clean. Odd parity is a single error, corrected when the syndrome
names a position from 1 to 62 (a zero syndrome names bit 62 itself) and
counted in ``CORRECTED``. Even parity with a non-zero syndrome, or odd
parity with syndrome 63, is uncorrectable and counted in ``UNCORRECTABLE``.
Every pipeline read is counted. Each frame reads the 16 words of its dwell,
muted or not, and during ramp steps 1 to 3 also the 16 words of the dwell
being left (step 4 gives that dwell no weight, so it is not read). An empty
frame reads none. The words for frame *f* are read from write position 60 of
frame *f* itself, four advance cycles before the reader starts on that frame,
word 0 first and one word every four advance cycles. A counter read while the
stream is stopped includes every read already made.

Each dwell has a ready bit and a 16-bit written mask, both cleared by reset.
An accepted plan write sets its word's mask bit and clears the dwell's ready
bit. A commit sets the ready bit and clears the mask. After a reset every
dwell must therefore be written in full and committed again.

A dwell is in progress while it is the dwell of the frame being written to the
frame buffer or of the frame being read from it, and, during a ramp, while it
is the dwell being left, until the frame of ramp step 4 has been read from the
frame buffer. That read ends when write position 0 of the second frame after
it is reached, 320 advance cycles after write position 0 of the frame that
took the switch. The dwell of a switch that has been accepted but whose marker
has not yet reached the frame buffer is in progress too. The check is made in
the sample domain in the cycle of the write, and a plan request in the same
cycle as a switch acts first. Before the first marker after a reset no frame
is in progress, so every dwell, dwell 0 included, can be written and committed
before traffic starts.

==============================================  ==============================
Request                                         Outcome
==============================================  ==============================
plan write to a dwell not in progress           written, mask bit set, ready
                                                cleared
plan write to a dwell in progress               refused, counted in
                                                ``REFUSED_WRITE``, the dwell's
                                                mask cleared
commit of a dwell not in progress with its      ready set, mask cleared
mask complete
commit of a dwell in progress, or with an       refused, nothing changes
incomplete mask
ring write and pipeline read of one word        the pipeline read is served
in one cycle                                    first, and the write waits for
                                                a free cycle
ring read of a word while a pipeline read       the pipeline's word is kept in
waits for its capture                           a holding register, so the
                                                ring read is served in the
                                                next stalled cycle and never
                                                waits for the stream
==============================================  ==============================

Delay lines
-----------

The filter keeps ``TAPS`` + 1 delay-line memories of one frame each. Word *n*
holds output branch *n* of one inverse-FFT frame. ``TAPS`` is 3 in releases
1.0 and 1.1 and 4 in release 2.0, so software tells them apart by ``IDENT``
(0x5FB10003 or 0x5FB10004). The register map is otherwise the same.

=========  =================================================================
Bits       Field
=========  =================================================================
63:33      unused, written as 0
32         even parity over bits 31:0
31:16      I
15:0       Q
=========  =================================================================

The empty frame read while frame 0 is written fills delay line 0, and every
later frame fills the next line, so inverse-FFT frame *g* fills line (*g* + 1)
mod (``TAPS`` + 1). A read whose parity fails gives zero for that tap in that
sample and is counted in ``PARITY``. A slot filled by an empty frame, or not
written since reset, reads as zero and is not checked for parity. Bit *i* of
``PARITY_INJECT`` inverts the parity bit of every word written into delay line
*i* while it is set.

Control ring
------------

The ring is a daisy chain of 4-bit nibbles on ``ring_clk``. The block
registers every nibble from ``ring_in`` to ``ring_out``, one ``ring_clk``
cycle later, changed only as this section says. The idle nibble is 0. A packet
is 21 nibbles, sent on consecutive cycles, and starts with nibble 0xA in an
idle position.

=======  ===================  ================================================
Nibble   Request (in)         Out
=======  ===================  ================================================
0        0xA                  0xA
1        hop count *h*        *h* - 1, modulo 16
2        command              status, when *h* = 0, else unchanged
3, 4     address, high first  unchanged
5 to 20  data, high first     response data, when *h* = 0, else unchanged
=======  ===================  ================================================

A packet with hop count 0 is addressed to this block. Its command is issued to
the sample domain once nibble 20 has arrived, unless a request is still
outstanding or the sample domain is in reset, in which case it is refused at
once and never executed. A no-operation and a read or write of ``INJECT_LOW``
or ``INJECT_HIGH`` stay in the ring domain and complete at nibble 20, so they
are never outstanding and a later ``rst_n`` cannot cut them. The status and
response data that an addressed packet carries out are those of the last
completed request, as they stood when nibble 2 and nibble 5 passed. A host
reads a value with one packet and collects it with the next one (a
no-operation is enough).

=========  ==============================================================
Status     Meaning
=========  ==============================================================
bit 3      always 1, so that you can see the packet was answered
bit 2      busy: a request was outstanding when nibble 2 passed
bit 1      refused: the last completed request was refused
bit 0      ready: the sample domain is out of reset
=========  ==============================================================

=========  =====================  ============================================
Command    Name                   Action
=========  =====================  ============================================
0x0        no-operation           completes at once, response data 0
0x1        register write         data 31:0 to the register at the address
0x2        register read          response data 31:0 from the register
0x3        plan write             data 55:0 to plan word at the address,
                                  encoded on the ring side and XORed with
                                  the injection mask
0x4        plan read              response data 63:0 is the stored word
0x5        commit                 dwell in address bits 3:0
others     refused
=========  =====================  ============================================

A register or command that does not exist is refused, and so is a write to
``IDENT``, ``STATUS`` or ``READY``. The response data of a write or of a
refused request is 0. A commit ignores address bits 7:4.

Registers
---------

=========  ====================  ====  ====================================================
Address    Name                  Type  Fields
=========  ====================  ====  ====================================================
0x00       ``IDENT``             RO    31:16 0x5FB1, 7:0 ``TAPS``
0x01       ``CONTROL``           RW    3:0 ``last_dwell`` (reset 15)
0x02       ``STATUS``            RO    3:0 dwell of the frame being written, 6:4 ramp step
                                       (0 outside a ramp), 7 armed, 8 frame counter in sync,
                                       set by the first marker after a reset and kept
                                       through missing and misplaced markers until ``rst_n``
0x03       ``READY``             RO    15:0 ready bit of each dwell
0x04       ``INJECT_LOW``        RW    injection mask bits 31:0 (ring domain, reset 0)
0x05       ``INJECT_HIGH``       RW    injection mask bits 63:32 (ring domain, reset 0)
0x06       ``PARITY_INJECT``     RW    ``TAPS``:0, one bit a delay line (reset 0)
0x10       ``CORRECTED``         RC    15:0 single errors corrected
0x11       ``UNCORRECTABLE``     RC    15:0 uncorrectable plan words read
0x12       ``PARITY``            RC    15:0 delay-line parity errors
0x13       ``MISPLACED_MARKER``  RC    15:0 markers off position 0
0x14       ``MISSING_MARKER``    RC    15:0 position-0 words without a marker
0x15       ``STROBE_MERGED``     RC    15:0 strobe edges merged into an armed switch
0x16       ``REFUSED_WRITE``     RC    15:0 plan writes refused
0x17       ``UNREADY_SWITCH``    RC    15:0 switches into a dwell that was not ready
0x18       ``REALIGN``           RC    15:0 frame realignments
0x19       ``SATURATED``         RC    15:0 output samples clipped at the output rounding
                                       (releases 1.1 to 2.2), bins clipped at the gain
                                       stage (release 2.3); refused in release 1.0
=========  ====================  ====  ====================================================

RC counters saturate at 0xFFFF. Any write clears them, and a read does not.
An event in the cycle of the clearing write still counts.

``SATURATED`` counts the output samples in which the I or the Q result was
clipped when the tap total is rounded to 16 bits (step 11 of the pipeline in
*Gannet-SFB specification*). A sample that clips in both counts once. It is
counted in the cycle in which it enters the output register, so a stalled
cycle counts nothing, and only samples that the block delivers are counted
(not the pipeline's contents after power-up). Clipping inside the inverse FFT
is not counted. Note
that the gain stage limits every bin to 12 bits, so the inverse FFT output
stays within 10,574 and the rounded filter output within 11,246 in magnitude
(the bound that the reference model computes). The output rounding therefore
cannot clip with any plan or input, and ``SATURATED`` reads 0 in releases 1.1
to 2.2.

From release 2.3, ``SATURATED`` counts the bins that the gain stage transmits
with the I or the Q result clipped to 12 bits (step 4 of the pipeline). A bin
clips when round(*x* *W* / 2\ :sup:`9`) lies outside -2048 to 2047, which
needs a weight *W* above 512 (a gain above 128) and a large input. At a gain
of 255 outside a ramp (*W* = 1020), an I or Q of 1028 or more, or of -1029 or
less, clips. A bin that clips in both I and Q counts once. The event is taken
in the advance cycle in which the bin enters the gain-stage output register,
and only for a bin that the stage transmits, so a stalled cycle counts
nothing and a held bin counts once. Muted bins, empty frames and the stage
contents left after ``rst_n`` are never counted. The event is registered at
the gain stage, reaches the register file one cycle later and is added in the
cycle after that, so a bin shows in ``SATURATED`` two cycles after it enters
the gain-stage output register. The stop at 0xFFFF and the clearing rules are
those of every RC counter. A register read
returns its value in data 31:0 with bits 63:32 zero, and unused bits read as
0. Every register except ``INJECT_LOW`` and ``INJECT_HIGH`` is in the sample
domain and is reset by ``rst_n``.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in their own domain. Hold each reset low for at least four ``ring_clk``
cycles. Each domain sees the other's reset through a synchronizer and uses it
only as a synchronous clear of its half of the crossing, so neither reset can
change a memory pin between clock edges.

``rst_n`` alone resets the whole sample path and the sample-domain registers.
``in_ready`` and ``out_valid`` are low from the assertion until the release
has passed the synchronizer. Samples in flight are lost, the frame counter
waits for a new first marker, the current dwell is 0 with every ready bit
clear, and the filter history is empty. The plan table and the frame buffer
keep their contents. The ring keeps forwarding, answers with the ready status
bit clear, and refuses every request. A request that was outstanding is
answered as refused, and whether it took effect is undefined. A request that
the rules refuse is answered as refused whenever ``rst_n`` falls.

``ring_rst_n`` alone resets the ring side: ``ring_out`` is 0, the packet in
progress is dropped, the injection mask is cleared, and the response reads as
refused with data 0, so that a request lost in the reset is never taken for a
success. The same holds after power-up. The nibbles of the dropped packet that
are sampled at the first two ``ring_clk`` edges after the release leave as 0.
Later ones are taken as idle positions, so a 0xA among them starts a packet.
The sample path runs on unchanged. A plan write in progress in the sample domain is
either done whole or not at all. A request is never executed twice, and every
request is answered or refused.

The ring logic leaves reset when the release has passed its synchronizer. A
packet is received when its first nibble is sampled at the third ``ring_clk``
edge after ``ring_rst_n`` rises, or later, provided the rise is at least a
setup time before the first of those edges. The first word offered after ``rst_n`` rises
is accepted as soon as ``in_ready`` is high.

Scan
----

Scan chains 0 to 7 are on ``clk`` and chain 8 on ``ring_clk``. With
``scan_en`` high the chains shift, and every clock gate is open. With
``test_mode`` high both internal resets follow their ports directly, without
the synchronizers.

32-dwell plan (release 3.0)
---------------------------

Release 3.0 holds 32 dwells in two plan-table banks: dwells 0 to 15 in bank 0
and dwells 16 to 31 in bank 1, each bank laid out as the 2.x plan table (word
*w* of dwell *d* at bank address 16 (*d* mod 16) + *w*). Both banks use the
word format, SEC-DED code, injection mask and counters above. The ports, the
packet, the status nibble and every command, register, field and ignored bit
of 2.4 behave exactly as in 2.4, whatever a 2.x host sends in the bits that
2.4 ignores. A 2.x host therefore sees a 16-dwell slice: its plan write, plan
read and commit reach bank 0 only, ``CONTROL`` sets a plan of at most 16
dwells, and after ``rst_n`` the plan wraps after dwell 15. Dwells 16 to 31
are reached only through the commands and registers below, which every 2.x
slice refuses, so a packet meant for a 3.0 slice never acts on a 2.x slice.

=========  =====================  ============================================
Command    Name                   Action
=========  =====================  ============================================
0x6        plan write, bank 1     data 55:0 to bank-1 word at the address
                                  (dwell 16 + address bits 7:4, word address
                                  bits 3:0), encoded on the ring side and
                                  XORed with the injection mask
0x7        plan read, bank 1      response data 63:0 is the stored bank-1 word
0x8        commit, bank 1         dwell 16 + address bits 3:0
0x9 to     refused
0xF
=========  =====================  ============================================

Commands 0x6 to 0x8 follow the rules of commands 0x3 to 0x5 in every other
respect. A commit to bank 1 ignores address bits 7:4, as a commit does.

=========  ====================  ====  ====================================================
Address    Name                  Type  Fields in release 3.0
=========  ====================  ====  ====================================================
0x00       ``IDENT``             RO    31:16 0x5FB1, 8 plan of 32 dwells (1), 7:0 ``TAPS``,
                                       so 0x5FB10104
0x01       ``CONTROL``           RW    3:0 ``last_dwell`` bits 3:0. A write sets
                                       ``last_dwell`` to data 3:0 with bit 4 cleared.
0x02       ``STATUS``            RO    as in 2.4, and 9 bit 4 of the dwell of the frame being
                                       written
0x03       ``READY``             RO    15:0 ready bits of dwells 0 to 15
0x07       ``LAST_DWELL``        RW    4:0 ``last_dwell`` (reset 15)
0x08       ``READY_HIGH``        RO    15:0 ready bits of dwells 16 to 31
=========  ====================  ====  ====================================================

A write to ``READY_HIGH`` is refused, as a write to ``READY`` is. The other
registers are those of 2.4. A 2.x slice refuses commands 0x6 to 0x8 and
addresses 0x07 and 0x08, and reads 0 in ``IDENT`` bit 8 and ``STATUS`` bit 9.

The dwell in progress, the refused write and commit, the unready switch and
the wrap after ``last_dwell`` are 2.4's rules over five-bit dwells. A switch
goes from dwell *d* to *d* + 1, or to 0 when *d* is ``last_dwell`` or above,
so lowering ``last_dwell`` below the current dwell sends the next switch to
dwell 0. With ``last_dwell`` at 31, dwell 31 is followed by dwell 0. A ramp
whose old and new dwells lie in different banks reads each word from its own
bank, at the times given in `Plan table`_.

A pipeline read enables only the bank of its dwell, and a ring request enables
only the bank of its command. The pipeline is served first whatever the banks:
a ring request waits for a cycle in which no pipeline read is made in either
bank, as in 2.4, so a ring request takes the same cycles in either bank. A
ring read of either bank while a pipeline read waits for its capture is
answered from a holding register, as in 2.4.

A 3.0 slice and 2.x slices can share a ring and a payload: the latency stays
216 cycles and the throughput one sample per cycle, so all switch on the same
output sample. A host finds 3.0 slices by ``IDENT`` bit 8 and sends them
commands 0x6 to 0x8 and addresses 0x07 and 0x08 only.

Five-tap filter (release 4.0)
-----------------------------

Release 4.0 is 3.0 with ``TAPS`` = 5: six delay lines, so inverse-FFT frame
*g* fills line (*g* + 1) mod 6. The ports, the packet, the status nibble, the
32-dwell plan and every command, register, field and ignored bit behave as on
3.0, with exactly two differences:

=========  ====================  ====  ====================================================
Address    Name                  Type  Fields in release 4.0
=========  ====================  ====  ====================================================
0x00       ``IDENT``             RO    31:16 0x5FB1, 8 plan of 32 dwells (1), 7:0 ``TAPS``
                                       (5), so 0x5FB10105
0x06       ``PARITY_INJECT``     RW    5:0, one bit a delay line, bit 5 for line 5
                                       (reset 0)
=========  ====================  ====  ====================================================

``IDENT`` reads 0x5FB10104 on 3.0 and 0x5FB10004 on 2.x, so a host tells 4.0
from 3.0 by bits 7:0. ``PARITY_INJECT`` widens as it did from 1.x (bits 3:0)
to 2.0 (bits 4:0). On 4.0 bit 5 inverts the parity bit of every word written
into line 5 while it is set, and line 5's parity errors count in ``PARITY``
as the other lines' do. On 3.0 bit 5 is ignored. A write of 0xFFFFFFFF
therefore reads back as 0x3F on 4.0 and 0x1F on 3.0. Bits above the top line
are ignored on writes and read as 0 on both.

Note that the ``PARITY`` counter behaves as on 3.0 but counts more for the
same fault, because it counts every tap read of a word whose parity fails and
the filter reads each frame at ``TAPS`` ages: a frame written with inverted
parity counts 320 errors on 4.0 against 256 on 3.0. On 3.0's errors case the
counter therefore reads 0x500 on 4.0 where 3.0 reads 0x400.

A 4.0 slice shares a ring and a payload with 3.0 and 2.x slices. Its latency
stays 216 cycles and its throughput one sample per cycle, so it switches on
the same output sample, but its filter centres the signal 32 samples later
than a four-tap slice's (*Gannet-SFB specification*, section "Five-tap filter
(release 4.0)").

Germander-WOU interface
=======================

Germander-WOU orders peer writes for one quadrant (16 ports) of the switch.
Each port sends writes on a request channel and tags each one with the epoch
of its ordering stream. A flag write closes the stream's open epoch and is held
until every write of that epoch and of all earlier epochs of the stream has
been acknowledged by its destination. The flag then leaves on its slice's
release channel. This page gives what you see at the unit's ports
(``wou_top``) and at the ports of one ordering slice (``wou_slice``), fully
enough to verify the unit from its pins.

Every port is synchronous to the rising edge of ``clk``. A transfer on a
valid/ready channel happens in a cycle where both valid and ready are high.
A sender keeps valid and data stable until the transfer. The tag channel and
the slice-side acknowledgment channel have no ready: their receivers accept
every cycle.

Sizes
-----

=================  ======  ==============================================
Name               Value   Meaning
=================  ======  ==============================================
``STREAMS``        16      ordering streams per port (``wou_pkg``)
epoch slots        16      per stream, ``epoch[3:0]``
epoch sequence     7 bit   slot in ``[3:0]``, wrap count in ``[6:4]``
staging slots      64      per port, one per staged flag
outstanding count  16 bit  per epoch, at most 65,535
=================  ======  ==============================================

Unit ports
----------

Port ``p`` of the unit (0 to 15) is served by slice ``p/2`` (``u_slice_0`` to
``u_slice_7``) as its local port ``p%2``. Bus fields of port ``p`` sit at
``[W*p +: W]``.

===============  ===  ===========  ==================================================
Port             Dir  Width        Use
===============  ===  ===========  ==================================================
``clk``          in   1            core clock, 1.0 GHz; 100 MHz in scan shift
``rst_n``        in   1            synchronous reset, active low
``req_valid``    in   16           request beat valid, one bit per port
``req_data``     in   16 x 128     request beat
``req_ready``    out  16           request beat accepted
``tag_valid``    out  16           tag valid, one cycle per tagged write
``tag_data``     out  16 x 12      ``{stream[4:0], epoch_seq[6:0]}``
``rel_valid``    out  8            release beat valid, one bit per slice
``rel_data``     out  8 x 128      release beat
``rel_ready``    in   8            release beat accepted
``ack_valid``    in   16           acknowledgment valid, one bit per input
``ack_data``     in   16 x 22      ``{port[3:0], stream[4:0], epoch[3:0], count[8:0]}``
``ack_ready``    out  16           acknowledgment accepted
``cfg_valid``    in   1            configuration packet valid
``cfg_data``     in   34           configuration packet
``cfg_ready``    out  1            configuration packet accepted
``scan_en``      in   1            scan shift enable, 0 in functional mode
``scan_in``      in   68           scan chain inputs
``scan_out``     out  68           scan chain outputs
===============  ===  ===========  ==================================================

Scan chain ``8k`` to ``8k+7`` runs through ``u_slice_k``, and chains 64 to 67
run through the top's own registers. In functional mode ``scan_en`` must be 0,
and ``scan_out`` is of no meaning.

Requests
--------

A port sends at most one 128-bit beat per cycle. An ordinary write is one beat.
A flag write is three beats: a head beat and two payload beats, with nothing
else between them on that port. The payload beats may follow the head after
idle cycles.

=============  ============  ================================================
Bits           Field         Use
=============  ============  ================================================
``[127]``      flag          1 in the head beat of a flag write
``[126:122]``  stream        ordering stream
``[121:64]``   ignored
``[63:0]``     header        flag writes only: released in beat 0
=============  ============  ================================================

The two payload beats are released unchanged, in the order they were sent.
Every bit of a payload beat is data, including bit 127.

Each port's requests are taken in order. Every ordinary write and every flag
head returns exactly one tag on ``tag_valid``/``tag_data`` of its port, in
request order. Payload beats return no tag. Without a stall the tag is valid
two cycles after the cycle in which the beat was transferred.

Tags
----

After reset, each stream has one open epoch with sequence 0. An ordinary write
is counted in its stream's open epoch and its tag carries that epoch's
sequence. A flag head closes the open epoch with sequence ``n``, opens epoch
``n+1`` (modulo 128, in slot ``(n+1)%16``) and returns tag ``n``. The flag
itself is not counted in any epoch.

Epochs in use
~~~~~~~~~~~~~

The epochs of a stream in use are its open epoch and every closed epoch whose
flag has not yet been released. A flag is released when the release arbiter
takes it out of staging (see `Releases`_), which also frees its staging
slot. A slot is reused only after the flag of its previous epoch has been
released. A flag head is taken only while the number in use is below the
port's epoch window (see `Configuration`_), so at most 16 epochs of a stream
are in use and ``epoch_seq[3:0]`` tells them apart. ``epoch_seq[6:4]`` tells
two uses of one slot apart.

Request stalls
~~~~~~~~~~~~~~

``req_ready`` comes from registers. Each port has a two-entry input buffer, and
``req_ready`` is low while that buffer is full, while the port is disabled
(between flag writes), and while the slice is in reset. The beat at the head
of the buffer waits (and so the port stalls) in these cases:

==========================  ======================================================
Beat                        Waits while
==========================  ======================================================
ordinary write              its stream's open epoch already counts 65,535 writes
flag head                   its stream has ``window`` or more epochs in use
flag head                   the port's close buffer holds two close values
flag head                   the port has no free staging slot
flag head                   the port's previous header is still waiting to be
                            written
payload beat                never
==========================  ======================================================

The stream field has room for 32 streams, and the unit is built with
``STREAMS`` at 16. A request on a stream at or above ``STREAMS`` is accepted,
never waits, returns its tag with ``epoch_seq`` 127, and is otherwise ignored.
An ordinary write on such a stream is not counted, and a flag is neither
staged nor released.

No stall holds a port for ever while destinations acknowledge only
outstanding writes: window, close buffer, staging and count stalls all end as
acknowledgments arrive and flags are released. Note that an acknowledgment
for a closed epoch takes the counter bank's write port even when the epoch is
already drained, so a destination that keeps sending such acknowledgments
every cycle can hold a full close buffer, and with it a flag head, for as
long as it does.

Acknowledgments
---------------

A destination returns a coalesced acknowledgment ``{port, stream, epoch,
count}``: ``count`` ordinary writes of that epoch have completed since its
last acknowledgment. A destination must never count a flag write: the slice
does not count flags, and an acknowledged flag would reduce the count of a
later epoch that reuses its slot. A destination counts only writes whose tags
have been returned, so that no acknowledgment reaches stream lookup before
its writes have been counted. It acknowledges completed writes without
waiting for their epoch to close, since an open epoch that counts 65,535
writes stalls its port. An acknowledgment is accepted on
``ack_valid`` and ``ack_ready``. ``ack_ready`` comes from registers: each input
has a two-entry buffer and ``ack_ready`` is low while it is full or the top is
in reset.

The acknowledgment network routes each acknowledgment to its port. A port
takes at most one acknowledgment per cycle. Acknowledgments at the heads of
several inputs for the same port, stream and epoch are merged in one cycle by
adding their counts (up to 16 x 511 = 8,176, so from the merge on the count is
13 bits wide). Among inputs with different stream or epoch for one port the
winner is chosen round-robin, and the others wait in their buffers. Each
input's acknowledgments are applied in the order accepted. Between inputs the
order is free, since counts only subtract.

Sixteen acknowledgments per cycle are accepted when each cycle's
acknowledgments address distinct ports or merge. Uniform random traffic gives
fewer, because a waiting head blocks its input.

How an acknowledgment is applied depends on its epoch's state in the cycle in
which it reaches stream lookup. A write reaches stream lookup in the cycle
after its transfer and an acknowledgment four cycles after it is accepted,
later while either waits.

==================================  ==============================================
Epoch slot ``epoch`` of the stream  Outcome
==================================  ==============================================
open                                the open count is reduced by ``count``
closing in this same cycle          applied first: the close value is the open
                                    count less ``count``
closed, close value not yet         the buffered close value is reduced
written (in the close buffer)
closed, in the counter bank         the bank's count is reduced
closed and already drained          no effect: the count stays at zero
not in use (released, or never      ignored
opened since reset)
stream at or above ``STREAMS``      ignored
==================================  ==============================================

Every reduction stops at zero: a count larger than the outstanding count
leaves zero. When an ordinary write and an acknowledgment for the same open
epoch meet in one lookup cycle, the new count is the old count plus one less
the acknowledged count, and stops at zero. Two acknowledgments for one bank row or one lane (one stream and
epoch) in adjacent cycles are both applied in full. A closed epoch is drained
when its count reaches zero, or at its close if the close value is zero.

Releases
--------

A flag is eligible for release when its own epoch and every earlier epoch of
its stream are drained, and its header and both payload beats have been
written to the staging memories. Flags of one stream leave in epoch order, so
of two flags of one stream the later is eligible only after the earlier has
left. Each slice's release arbiter picks one flag every three cycles at most:
round-robin among the eligible streams of each port, then round-robin between
its two ports. Order between streams and between ports is otherwise free.

A released flag waits in the slice's release registers until its beats are
transferred. These hold two flags: the one on the channel and the next. So
while ``rel_ready`` is low, up to two flags per slice have been released
(their epochs and staging slots are free again) but have not yet left, and
the arbiter takes no further flag until one has left.

A release is three beats on the slice's channel, each transferred on
``rel_valid`` and ``rel_ready``. The beats of one flag are never interleaved
with another's. The receiver may stall between beats, and ``rel_valid`` does
not fall between the beats of one flag.

====  ================================================
Beat  ``rel_data``
====  ================================================
0     ``{sideband[63:0], header[63:0]}``
1     the first payload beat as sent
2     the second payload beat as sent
====  ================================================

=============  ===============  ============================================
Sideband bits  Field            Use
=============  ===============  ============================================
``[0]``        port             local port of the slice (unit port ``2k+port``)
``[5:1]``      stream
``[12:6]``     epoch_seq        sequence of the epoch that the flag closed,
                                equal to the flag's tag
``[18:13]``    staging slot     the port's staging slot that held the flag
``[63:19]``    reserved         always 0
=============  ===============  ============================================

The sideband carries no write count. An epoch's total write count has no
bound and no requirement needs it, so the bits are reserved.

Without contention and with ``rel_ready`` high, the first release beat is
valid ten cycles after the cycle in which the acknowledgment that drains the
last epoch is accepted at ``ack_valid``.

Configuration
-------------

Configuration packets are write-only. A packet is accepted on ``cfg_valid``
and ``cfg_ready``. ``cfg_ready`` is high whenever the top is out of reset.

============  ===========  ==========================================
Bits          Field        Use
============  ===========  ==========================================
``[33:26]``   address      register address
``[25:16]``   reserved     ignored
``[15:0]``    data         register value
============  ===========  ==========================================

============  ==============  =======  ==============================================
Address       Register        Reset    Meaning
============  ==============  =======  ==============================================
0x00          PORT_ENABLE     0xFFFF   bit ``p`` enables port ``p``
0x10 + ``p``  EPOCH_WINDOW    16       ``data[4:0]``: epochs in use per stream of
                                       port ``p``, 2 to 16; ``data[15:5]`` is
                                       ignored
other         none                     accepted and ignored
============  ==============  =======  ==============================================

A window value of 0 or 1 is taken as 2, and a value above 16 as 16, because a
flag head needs one epoch to close and one to open. A window smaller than the
number already in use stalls the stream's next flag head until releases bring
the number below the window. A disabled port completes the flag write that it
is in, and then holds ``req_ready`` low. Its acknowledgments and releases go
on.

A packet accepted in cycle ``t`` acts on the slices from cycle ``t+3``, and
``req_ready`` follows a new PORT_ENABLE from that cycle. Beats transferred,
and stream lookups made, in cycles ``t+1`` and ``t+2`` may see either
setting.

Reset
-----

``rst_n`` resets the whole core clock domain, together with the requesters,
destinations and release receivers that share it. It must be low for at least
two rising edges of ``clk``. The top registers ``rst_n``, and each slice
registers the top's reset again, so the top's logic is in reset from the
first cycle after ``rst_n`` is sampled low, and the slices one cycle later.

A reset clears every stream (one open epoch with sequence 0 and count 0, no
closed epoch), every close buffer, staging hold and slot pool, the release
channel, the acknowledgment buffers and arbiters, and restores the
configuration registers. Beats, acknowledgments and releases in flight are
dropped. A release cut by reset is not completed, and ``rel_valid`` falls. The
memories are not cleared, since every location is written before it is read.

While the logic behind a port is in reset its ready output is low:
``ack_ready`` and ``cfg_ready`` in the top's reset, ``req_ready`` in the
slice's. ``tag_valid`` and ``rel_valid`` are low too. After ``rst_n`` is first
sampled high, ``ack_ready`` and ``cfg_ready`` rise in the next cycle and
``req_ready`` one cycle later. A sender that holds valid from the first cycle
after reset is accepted as soon as ready rises. A transfer in the cycle in
which ``rst_n`` is first sampled low may be taken by logic that is not yet in
reset, and is then dropped. On the request, tag and release channels the same
holds for the next cycle, since the slices enter reset one cycle after the
top.

Slice ports
-----------

``wou_slice`` has no parameters. Its ports follow the unit's, for its two
local ports. The top drives them through its port buffers, except for the
acknowledgment and configuration inputs, which come from the top's registers.

================  ===  ========  ===========================================
Port              Dir  Width     Use
================  ===  ========  ===========================================
``clk``           in   1
``rst_n``         in   1         from the top's reset register
``req_valid``     in   2
``req_data``      in   2 x 128
``req_ready``     out  2
``tag_valid``     out  2
``tag_data``      out  2 x 12
``rel_valid``     out  1
``rel_data``      out  128
``rel_ready``     in   1
``ack_valid``     in   2         one merged acknowledgment per port per cycle
``ack_data``      in   2 x 22    ``{stream[4:0], epoch[3:0], count[12:0]}``
``cfg_enable``    in   2         port enables
``cfg_window``    in   2 x 5     epoch windows, 2 to 16
``scan_en``       in   1
``scan_in``       in   8
``scan_out``      out  8
================  ===  ========  ===========================================

Latency
-------

======================================  ======  =====================================
Path                                    Cycles  Registers
======================================  ======  =====================================
request transferred to tag valid        2       input buffer, tag
acknowledgment transferred to first     10      hub input, arbitrate, merge, slice
release beat valid                              input, bank read, update, drain,
                                                release arbitrate, staging read,
                                                release
second payload beat transferred to      7       input buffer, payload hold, payload
first release beat valid, epochs                write, drain, release arbitrate,
already drained                                 staging read, release
======================================  ======  =====================================

Every figure holds without contention. Contention only adds cycles. The
stated limits are 4 cycles to the tag and 12 cycles from the acknowledgment
to the release.

Throughput
----------

Each port takes one beat per cycle while no stall applies, each port of the
unit takes one acknowledgment per cycle, and each slice releases one flag
every three cycles while flags are eligible and ``rel_ready`` is high.

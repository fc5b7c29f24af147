Achillea-LIN interface
======================

This document gives what is seen at the ports and in the registers of
``achillea_lin``, fully enough to verify the block from outside. The
arithmetic and the timing of the units are in the specification.

Ports
-----

=====================  =====  =====  ======  =============================================
port                   dir    width  edge    function and timing
=====================  =====  =====  ======  =============================================
``lane{k}_clk``        in     1      south   lane k clock, 1.0 GHz, k = 0 to 3
``lane{k}_code``       in     18     south   raw code, captured on every rising edge of
                                             ``lane{k}_clk``, 450 ps input delay
``lane{k}_clk_valid``  in     1      south   the ADC's clock-valid flag, asynchronous
``ddc_sample``         out    64     north   lane k's sample in ``[16k+15:16k]``, new every
                                             ``core_clk`` cycle, 650 ps output delay
``ddc_overrange``      out    4      north   bit k set when lane k's sample in the same word
                                             saturated, 650 ps output delay
``ddc_cal_freeze``     in     1      north   calibration freeze from the DDC's blocker
                                             detector, 650 ps input delay
``pkt_in_data``        in     32     west    request stream data, 400 ps
``pkt_in_valid``       in     1      west    request stream valid, 400 ps
``pkt_in_ready``       out    1      west    request stream ready, 400 ps
``pkt_out_data``       out    32     west    response stream data, 400 ps
``pkt_out_valid``      out    1      west    response stream valid, 400 ps
``pkt_out_ready``      in     1      west    response stream ready, 400 ps
``core_clk``           in     1      north   core clock, 1.0 GHz
``sysref``             in     1      west    SYSREF strobe, 400 ps input delay to
                                             ``core_clk``; a rising edge counts
``rst_n``              in     1      west    reset, active low, asynchronous
``scan_en``            in     1      west    scan shift enable
``scan_in``            in     12     west    scan chain inputs (chains 0 to 7 west, chain
                                     south   8 + k south beside lane k)
``scan_out``           out    12     west    scan chain outputs, placed as ``scan_in``
                                     south
=====================  =====  =====  ======  =============================================

Every port delay counts from the mean clock arrival at the port registers.
Port timing is given in the constraints of each mode. ``scan_en`` must be low
in functional operation.

Sample stream
-------------

Every ``core_clk`` cycle the block drives one 64-bit word. A lane's field is
zero until the block is framed by its first SYSREF after reset, and while the
lane is not aligned. Otherwise the field carries one corrected sample, and
its latency from the lane clock edge that captured the code is 11 core
cycles plus the lane's frame delay, the same after every reset and every
SYSREF alignment (except within the band described in the specification).

Lane reset and return
~~~~~~~~~~~~~~~~~~~~~

A lane is reset alone by taking its ``lane{k}_clk_valid`` low, or by stopping
its clock. It is dropped within three cycles of clock valid falling, or at
the latest when its synchronized pointer has stood for three cycles, and its
field is zero from eight cycles after the drop (samples read before the drop
still come out). The other three fields are untouched. When the clock runs
again with clock valid high, the lane is aligned again eight cycles after its
pointer runs steadily, with the same latency as before if its phase has not
moved.

Packet streams
--------------

Both streams use valid/ready: a word moves in a cycle in which valid and
ready are both high. The block holds ``pkt_out_valid`` and ``pkt_out_data``
until the word is taken. A request is a header word, followed by a data word
for a write.

==========  ============  =======================================================================
opcode      header        meaning
==========  ============  =======================================================================
``0x1``     ``[31:28]``   write: ``[15:0]`` register address, next word the data. No response.
``0x2``     ``[31:28]``   read: ``[15:0]`` register address. Response: header
                          ``{4'h2, 12'h000, address}``, then the data word.
``0x3``     ``[31:28]``   statistics readback: ``[1:0]`` lane. Response: header
                          ``{4'h3, 2'b00, lane, interval_number[15:0], 8'h00}`` then 512 words:
                          for bin 0 to 63, fields 0 to 3, the low word then the high word.
other       ``[31:28]``   ignored; sets ``bad_opcode`` in ``STICKY``.
==========  ============  =======================================================================

Bits of a header that are not listed are ignored. A write to an address that
does not exist, or to a read-only register, is ignored. A read of an address
that does not exist returns zero.

``pkt_in_ready`` is low during core reset. Out of reset it is high except
from the cycle after a read or readback header is taken until the last word
of its response has been taken, and is high again in the cycle after that
word is taken. One request is thus served at a time, and responses come in
request order. The write data word of a write request is taken as soon as it
is valid. A response word may be held by ``pkt_out_ready`` for any time. The
statistics readback reads lane L's macros two bins ahead of the stream at
most, so a stalled response holds off lane L's sweep (see below) but never
the statistics of other lanes.

A read samples its register in the second cycle after its header is taken,
and the response header is valid in the third. A write to ``CONTROL``,
``FRAME``, ``SOLVER`` or ``STICKY`` acts in the cycle after its data word is
taken, and a write to a coefficient or to ``CLEAR`` acts in the second cycle
after it, which is the write's cycle in `Where requests meet`_.

Registers
---------

Addresses are register numbers (one 32-bit register each). Reset values are
in hexadecimal. The table gives release 1.0; release 1.1 changes ``ID`` and
adds ``OVR_COUNT`` (see Release 1.1 below).

==============  ============  ====  ==========  ===================================================
address         name          type  reset       fields
==============  ============  ====  ==========  ===================================================
``0x0000``      ``ID``        RO    4C494E01    block identifier and version
``0x0001``      ``CONTROL``   RW    0000000F    ``[3:0]`` cal_enable per lane,
                                                ``[4]`` sysref_check_only
``0x0002``      ``FRAME``     RW    00000000    ``[3:0]`` frame delay per lane, applied at the
                                                next SYSREF; a read returns the written value
``0x0003``      ``SOLVER``    RW    00007550    ``[3:0]`` interval (N = 12 + value, at most 8),
                                                ``[6:4]`` MU_W, ``[10:8]`` MU_G, ``[14:12]`` MU_3
``0x0004``      ``STATUS``    RO    00000000    ``[3:0]`` lane good (kept while aligned),
                                                ``[7:4]`` lane aligned, ``[8]`` framed,
                                                ``[9]`` freeze in force, ``[13:10]`` sweep request
                                                latched per lane, ``[14]`` sweep under way,
                                                ``[17:16]`` lane being swept, ``[23:20]`` applied
                                                frame delay per lane
``0x0005``      ``STICKY``    W1C   00000000    ``[3:0]`` drift, ``[7:4]`` slip, ``[11:8]`` drop,
                                                ``[15:12]`` overrange seen, ``[16]`` bad_opcode,
                                                ``[20:17]`` commit cancelled by a host write
``0x0006``      ``CLEAR``     WO    -           a write with bit L set clears lane L's statistics
                                                and restarts its interval without a sweep
``0x0010+L``    ``INTERVAL``  RO    00000000    ``[15:0]`` lane L's interval number
``0x0100+32L``  ``W1``        RW    nominal     lane L weight ``W1[k]`` at ``+k`` (k = 0 to 15),
                                                signed 20 bits, sign-extended on read
``0x0110+32L``  ``G2``        RW    00004000    lane L second-stage gain, ``[15:0]``
``0x0111+32L``  ``K3``        RW    00000000    lane L cubic coefficient, signed 16 bits,
                                                sign-extended on read
==============  ============  ====  ==========  ===================================================

Bits outside a register's fields read as zero, unless the table gives a sign
extension, and are ignored on write. ``CLEAR`` reads as zero.

Where requests meet
-------------------

============================================  ===========================================================
case                                          outcome
============================================  ===========================================================
host write to a coefficient of lane L and     the host value stands and the commit of the sweep is
solver commit of lane L in the same cycle,    cancelled. At the end of the sweep ``STICKY``
or while lane L is being swept                commit-cancelled bit L is set, the lane's mask is cleared
                                              and its interval restarts, as after a commit. A write in
                                              a sweep that a CLEAR or a freeze has already stopped
                                              cancels nothing and sets no bit
host write to a coefficient of lane L while   the sweep of lane M commits normally
lane M (M not L) is being swept
host read of a coefficient in the cycle of    the read returns the value before the commit
a commit
readback of lane L while lane L is being      the readback waits until the sweep has ended, committed
swept                                         or not, then returns the new interval's (empty)
                                              statistics
sweep request of lane L while lane L's        the sweep waits (its accumulation stays stopped) until
readback is under way                         the response's last word has been taken; other lanes'
                                              requests are granted meanwhile
two sweep requests pending                    granted one at a time, lowest lane first
``SOLVER`` written while a sweep runs         it acts at once. The sweep takes each MU value when it
                                              next uses it, and a new interval length moves the
                                              boundaries at once
SYSREF and a lane becoming good in the same   the lane is aligned with the new frame delay
cycle
SYSREF during a freeze                        applied normally; the freeze concerns only statistics
                                              and the solver
freeze during a sweep                         the sweep finishes and does not commit; every request is
                                              dropped, every mask cleared
freeze and a host CLEAR in the same cycle     both clear; the result is the same
host CLEAR of lane L while its sweep request  the request is dropped, and a sweep under way finishes
waits or its sweep runs                       without committing. A CLEAR in the cycle of the lane's
                                              boundary also keeps the interval that starts there from
                                              being swept
host CLEAR of lane L while a sample of lane   the sample's write is cancelled; the bin stays invalid
L is between its read and its write
readback of a bin in the cycle in which       cannot happen: readback uses only edges 2 and 3 of the
accumulation writes it                        lane's slot
============================================  ===========================================================

Release 1.1
-----------

Release 1.1 reads version 2 in ``ID`` and adds a counter of overrange cycles
for each lane. It also sets ``STICKY`` commit-cancelled bit L when a CLEAR or
a freeze stops the sweep after the cancelling write, as `Where requests
meet`_ gives, where release 1.0 loses the bit. Everything else is as in
release 1.0.

=============  =============  ====  ==========  ===============================================
address        name           type  reset       fields
=============  =============  ====  ==========  ===============================================
``0x0000``     ``ID``         RO    4C494E02    block identifier and version
``0x0014+L``   ``OVR_COUNT``  RO    00000000    ``[15:0]`` core cycles with ``ddc_overrange``
                                                bit L high, saturating at FFFF; cleared with
                                                ``STICKY`` bit 12 + L
=============  =============  ====  ==========  ===============================================

The value read counts the flags up to the cycle after the header's cycle. A
write to ``OVR_COUNT`` is ignored.

==============================================  ======================================================
case                                            outcome
==============================================  ======================================================
``STICKY`` clear of bit 12 + L in a cycle in    the counter restarts at one, and the sticky bit stays
which lane L's flag is high                     set, so the two agree
read of ``OVR_COUNT`` L in the cycle in which   the flag of the sampling cycle is not in the value
lane L's flag is high                           read and is counted after it
``OVR_COUNT`` L at FFFF with the flag high      stays FFFF until a clear or a core reset
core reset during a count                       every counter is zero; a read in the first cycle
                                                after the reset ends returns zero
lane L reset alone during a count               the counter takes the flags of samples read before
                                                the drop (up to about ten cycles after clock valid
                                                falls), then keeps its value
read of ``OVR_COUNT`` L taken before a          the read samples before the clear and returns the
``STICKY`` write that clears bit 12 + L         count with the flags up to its sampling cycle
read of ``OVR_COUNT`` L taken after such a      the read returns the flags counted from the clear's
write                                           cycle on; taken in the cycle after the data word, it
                                                samples two cycles after the clear's cycle and
                                                returns 0 to 2
freeze (``ddc_cal_freeze``) during a count      the counter keeps counting; a freeze stops only the
                                                statistics and the solver
==============================================  ======================================================

Achillea-LIN specification
==========================

Achillea-LIN is the background linearizer for one channel of a four-channel
RF-sampling receiver ADC. A channel is four time-interleaved pipelined sub-ADCs
(lanes) at 1 GS/s each. In every core cycle the block takes one raw code from
each lane, corrects it with calibrated first-stage weights, a second-stage gain
and a cubic term on the residue, and sends four 16-bit samples to the DDC, so
the block carries 4 GS/s. In the background it gathers residue statistics per
code bin in sixteen register-file macros, and a slow solver updates each lane's
coefficients from them without dither.

The block is one flat ASAP7 design, ``achillea_lin``, at a 1.0 GHz core clock
(``core_clk``) with four asynchronous 1.0 GHz lane clocks (``lane0_clk`` to
``lane3_clk``), 64,172 cells at synthesis (about 68,000 placed) and sixteen
``fakeregfile_64x64`` macros. The plan's first estimate was about 48,000
placed cells; the size is now that of the frozen RTL. Ports and registers
are listed in the interface document; this document fixes the arithmetic,
the timing of every unit and the physical plan.

The top-level parameter ``RESIDUE_WIDTH`` (written R below, 10 to 14) sets the
cubic path and the statistics widths. It is 10. A width study before the
freeze gave 66,386 cells at R = 10, 74,542 at 12 and 83,120 at 14, all above the plan's estimate of
about 48,000 placed cells, so the width nearest that count is the smallest.
The calibration converges as well at R = 10 as at 12 (see the solver). The
estimate was low mainly in three units. Synthesized alone with Yosys's
generic cells, one correction pipeline takes about 7,800 cells at R = 10
(5,500 planned), the statistics engine about 9,400 and the solver about
13,500 at R = 12 (6,000 and 5,000 planned). The solver grew with the terms
that its update needs to converge on a busy input.

Units
-----

==========================  ===========================  =============================================
unit                        clock                        function
==========================  ===========================  =============================================
lane receiver (four)        lane clock and ``core_clk``  elastic buffer, Gray pointer, lane monitor,
                                                         alignment
correction pipeline (four)  ``core_clk``                 residue, weight look-up, gain, cubic term,
                                                         sum and saturation
statistics engine           ``core_clk``                 lane rotation, moments, read-modify-write
accumulator memory          ``core_clk``                 sixteen ``fakeregfile_64x64``, four per lane
coefficient solver          ``core_clk``                 sequential gradient update of one lane
packet unit                 ``core_clk``                 packet decode, registers, readback
output stage                ``core_clk``                 DDC word and overrange flags
==========================  ===========================  =============================================

Sample arithmetic
-----------------

A raw code is 18 bits: ``c1 = code[17:14]`` (first-stage sub-code),
``c2 = code[13:10]`` (second-stage sub-code) and ``c3 = code[9:0]`` (back end).
Every value below is an integer. ``>>>`` is an arithmetic shift right, which
rounds toward minus infinity.

The sub-ADC's first stage has sixteen decision levels 1/8 of the half scale
apart, and its residue reaches the back end with a nominal span of half the
back-end range (redundancy). The second-stage and back-end codes together are
the residue, counted from the middle of the back-end range:

====================  ====================================================  ================
signal                definition                                            format
====================  ====================================================  ================
``rc``                ``{~code[13], code[12:0]}``, which is                 signed 14 bits
                      ``{c2, c3} - 8192``
``rr``                ``rc >>> (14 - R)``, the top R bits of ``rc``         signed R bits
``g``                 ``(G2 * rc) >>> 14``                                  signed 16 bits
``p``                 ``K3 * rr``                                           signed 16 + R bits
``q``                 ``rr * rr``                                           unsigned 2R - 1 bits
``cubic``             ``(p * q) >>> (3R - 1)``                              signed 15 bits
``s``                 ``W1[c1] + g + cubic``                                signed 21 bits
``y``                 ``(s + 1) >>> 1``, saturated to -32768 .. 32767       signed 16 bits
``overrange``         1 when the saturation changed ``y``                   1 bit
====================  ====================================================  ================

The coefficients of each lane are sixteen first-stage weights ``W1[0..15]``
(signed 20 bits), the second-stage gain ``G2`` (unsigned 16 bits, 1.0 =
16384) and the cubic coefficient ``K3`` (signed 16 bits). Reset gives the
nominal values ``W1[k] = (2k - 15) * 4096``, ``G2 = 16384`` and ``K3 = 0``.
With them, ``s = 8192 c1 + {c2, c3} - 69632``. The nominal residue of code
``c1`` lies in ``{c2, c3}`` from 4096 to 12287, so the nominal output spans
the full 16-bit range and the outer quarters of the back end hold only
overrange of the residue. ``K3`` is the coefficient of the
normalized cube: at ``rr`` of full scale (``2^(R-1)``) and ``K3 = 8192`` the
cubic term is 2048 residue counts.

The cubic term uses ``rr``, the raw residue before the gain, because it
corrects the residue amplifier's own distortion. This also lets the cubic
products start in the same stage as the gain product.

Correction pipeline
~~~~~~~~~~~~~~~~~~~

Each lane's pipeline takes the code from the lane receiver's read register
and produces ``y`` and ``overrange`` for the output stage. A sample flag
(``active``) travels with each code and zeroes the sample where it is low.

=====  =====================================================================
stage  work
=====  =====================================================================
P1     ``rc``, ``rr``, weight look-up ``W1[c1]``
P2     first half of ``G2 * rc``, ``K3 * rr`` and ``rr * rr``
P3     second half of the three products
P4     first half of ``p * q``; ``W1[c1] + g``
P5     second half of ``p * q``, shift
P6     sum, rounding and saturation
=====  =====================================================================

Each product is a carry-save array over two stages. The first forms one row
per bit of the multiplier and reduces the rows with full adders until at most
four are left, which are registered. The second reduces them to two and adds
those. The statistics engine taps ``rr``, ``q``, ``c1`` and ``c2`` at the end
of P3.

Coefficients are read by the pipeline from the lane's coefficient registers
every cycle, ``W1`` in P1 and ``G2`` and ``K3`` in P2. A change of the
registers (a host write or a solver commit) takes effect in full on the
sample that is in P1 in the cycle after the change. The sample then in P2
already holds its old ``W1[c1]`` but reads ``G2`` and ``K3`` in that cycle,
so it combines the old weight with the new gain and cubic coefficient.
Samples further on are unaffected.

Latency
~~~~~~~

Latency is counted in core cycles, from the lane clock edge that captures a
code at the pin to the core clock edge that launches its sample at the DDC
pin, as the number of core edges after the lane edge up to and including the
launching edge.

============================================================  ===========
step                                                          core cycles
============================================================  ===========
code written into its buffer slot (lane clock edge)            0
Gray pointer through the two-flop synchronizer                 2
read distance (``READ_DISTANCE`` = 2, less one)                1
read register                                                  1
P1 to P6                                                       6
output register                                                1
frame delay of the lane (0 or 1)                               0 to 1
total                                                          11 to 12
============================================================  ===========

The limit is 17 cycles, so up to five pipeline stages can still be added if
placed timing asks for them. Every stage added is entered in this table.

Each clock's edge is taken at its reference, the mean clock arrival over the
clock's registers, which is also where the port budgets count from. The ADC
launches a code a lane edge at the lane reference, and the DDC takes a sample
at a core edge at the core reference.

The count holds for every lane phase only if the core decides on a pointer
step exactly at the counting boundary. It decides an offset later:

.. math::

   \text{offset} = (t_\text{pointer} - t_\text{lane ref}) + t_\text{launch} + t_\text{setup}
                  - (t_\text{first stage} - t_\text{core ref})

where the two clock terms are the clock arrivals at the pointer flop and at the
first synchronizer stage, and the launch runs from the pointer flop's clock
to the first stage's D. A lane edge that falls less than the offset before a
core edge is caught one core cycle later than the count says. With a negative
offset, a lane edge less than its magnitude after a core edge is caught one
cycle earlier. The band is the range of phases between the counting boundary
and the decision points of the pointer's three bits, and its width is what
the Gray-bus report (``scripts/clock_report.sh band``) prints for each lane
at SS and at FF, using late arrivals throughout. It also prints how far
on-chip variation can move the decision point. No RTL simulation shows the
band, because the RTL has no delays. The phase simulation gives the
synchronizer model the measured offset of each lane to show what the band
does to the latency.

We close the offset with skew that stays inside each domain's 80 ps, in the
clock-tree stage:

- the pointer flops take their clock from the lane's root buffer, or, in
  the two lanes whose trees have one level less, from a buffer of their own
  on the lane port, which puts them 35 to 45 ps before their lane's
  reference at SS;
- the six synchronizer flops of a lane take theirs from a chain of one or
  two buffers below their core leaf, chosen per lane from the offsets
  measured at SS on the built tree, so that they sit 25 to 35 ps after the
  core reference on the routed block;
- the pointer and synchronizer flops are fast (SLVT, x2), and each pointer
  bit drives its first stage through a private inverter, with its other
  loads behind a buffer;
- the floorplan places each first stage against its pointer flops, which
  keeps the Gray bits' skew far below the 150 ps limit, so that the
  synchronized pointer never takes a value that the lane never held.

Delays in the clock path scale with the corner as the launch does, so the
offset stays small at FF as well. What remains is a band of a few to about
20 ps at SS, set by the 16 ps step of the chain, the spread of the lanes'
trees and the core skew limit; the figures of each run are in the run
records.

Lane receiver
-------------

Write side
~~~~~~~~~~

On every lane clock edge while the lane is out of reset, the code at
``lane{k}_code`` is written into slot ``wr_ptr`` of an eight-entry buffer and
the 3-bit write pointer advances. The pointer is kept in Gray code
(``wr_gray_q``), and that register is the only signal that crosses from the
lane to the core. No signal crosses from the core into a lane. In reset the
pointer is held at zero and nothing is written.

The lane's reset synchronizer runs on the lane clock and takes
``rst_n & lane{k}_clk_valid``. It has two stages, so the lane leaves reset on
the second lane edge after both inputs are high, and enters it on the second
edge after either falls. A synchronous reset needs a running clock, so a lane
whose clock has stopped stays in whatever state it had. The core-side lane
monitor below handles that case.

Core side
~~~~~~~~~

The Gray pointer enters a two-flop synchronizer on ``core_clk``
(``u_gray_sync``) and is converted to binary (``seen``). ``lane{k}_clk_valid``
enters its own two-flop synchronizer (``valid``). The read register
(``read_q``) takes slot ``rd_ptr`` of the buffer through a multiplexer whose
select comes from the core's read pointer, so the data crossing is qualified
by the synchronized pointer.

Lane monitor
~~~~~~~~~~~~

Each lane has a monitor in ``core_clk`` with three states.

``down``
    The lane is not usable. Its DDC field is zero and it takes no part in the
    statistics. The monitor enters ``down`` from core reset and from any drop,
    and moves to ``settling`` when ``valid`` is high.
``settling``
    The monitor checks that the lane clock runs steadily. It keeps an expected
    pointer that starts at ``seen`` and advances by one each cycle, and counts
    the cycles in which ``seen`` lies within one step of it. When ``seen`` is
    further away, the expected pointer restarts from ``seen`` and the count
    from zero. After eight counted cycles the lane is good. A drop condition
    returns the monitor to ``down``.
``aligned``
    The read pointer advances by one each cycle and the lane's samples are
    used.

A good lane (eight counted cycles in ``settling``) is aligned in the first
cycle in which the block is framed (a SYSREF has been seen since the core
reset, see below), and only that lane is touched. Alignment sets

``rd_ptr = seen - (READ_DISTANCE + frame_delay[k])``, with ``READ_DISTANCE`` = 2.

After eight steady cycles the lane has written at least eight slots since it
became valid, so no slot written before a lane reset is ever read.

In ``aligned`` the distance ``seen - rd_ptr`` (modulo 8) is checked every
cycle. The lane stays aligned while the distance is 1 to 4, however often the
synchronized pointer repeats or skips a step. This is what a lane phase that
sits on a core edge looks like under jitter, and the buffer is safe across
that whole range: a distance of 0 would read a slot not yet seen written, and
a distance above 4 would read a slot that the lane may be overwriting. A lane
is dropped (to ``down``) at once when any of these holds:

* ``valid`` is low,
* ``seen`` has not changed for three cycles (a stopped lane clock or a lane
  reset),
* the distance is outside 1 to 4 (``aligned`` only).

A lane that was good (or aligned) and is dropped sets its ``drop``
status bit. A settling lane that restarts its count sets nothing, so the
bit does not rise after every reset. Samples read before the drop
finish the pipeline; the first sample read after it is zero.

SYSREF
~~~~~~

``sysref`` is registered on ``core_clk`` and its rising edge is detected. The
first SYSREF after a core reset frames the block: every lane that is good at
that cycle is aligned by the rule above, and lanes that become good later are
aligned on their own. Until then every DDC field is zero. This keeps the
frame delays, which the host writes after reset, from applying to some words
and not to others.

At every later SYSREF the pending frame delays (register ``FRAME``) become the
applied ones, and every aligned lane compares its running pointer with the
pointer that alignment would give:

``target = seen - (READ_DISTANCE + new_frame_delay)``,
``running = rd_ptr_next - (new_frame_delay - old_frame_delay)``

where ``rd_ptr_next`` is the read pointer that the lane would have in the
next cycle without SYSREF.

* Equal: nothing changes.
* One step apart: the lane's phase has drifted across a core edge since it
  was aligned. The running pointer is kept (adjusted for a changed frame
  delay), so the stream is unbroken and the word keeps one frame, and the
  lane's ``drift`` status bit is set.
* Further apart: the lane is realigned to ``target`` and its ``slip`` status
  bit is set.

With ``sysref_check_only`` set in ``CONTROL``, SYSREF changes no pointer and
no frame delay, and only sets the status bits. The first SYSREF after a core
reset still frames the block and aligns the good lanes, and keeps the applied
frame delays (zero after reset). A lane that becomes good in the same cycle
as a SYSREF is aligned with the new frame delay.

Frame delay
~~~~~~~~~~~

The four lane clocks have independent phases, so the capture instants of one
frame (one sample of each lane taken at the same analog instant) can straddle
a core edge. A frame delay of 1 on the early lanes puts the frame back into
one DDC word. The host writes ``FRAME`` and the next SYSREF applies it.

Statistics engine and accumulator memory
----------------------------------------

Rotation
~~~~~~~~

A two-bit slot counter runs freely from the core reset and nothing else
touches it. In a cycle whose slot equals L, the engine takes lane L's sample
at the end of P3 (``c1``, ``c2``, ``rr``, ``q`` and the sample's ``active``
flag), so each lane contributes every fourth sample. A sample is accumulated
when it is active, the lane is accumulating (see the solver's interval rules)
and no freeze is in force.

The bin is ``{c1, c2[3:2]}``, 64 bins per lane. Bin ``4k + j`` holds the
samples with ``c1 = k`` whose residue lies in quarter ``j`` of the back-end
range (``rc`` from ``-8192 + 4096 j`` to ``-4097 + 4096 j``).

Fields
~~~~~~

Each lane has four ``fakeregfile_64x64`` macros, one per field, addressed by
bin:

=====  ==========================================================================
field  content of the 64-bit word
=====  ==========================================================================
0      sum of ``rr^3`` (signed 64 bits)
1      sum of ``q = rr^2`` (unsigned 64 bits)
2      sum of ``rr * c2`` (signed 64 bits)
3      sample count in ``[63:40]`` (unsigned 24 bits) and sum of ``rr`` in
       ``[39:0]`` (signed 40 bits), added with the carry cut between them
=====  ==========================================================================

At R = 14 and the longest interval (2^20 samples) the fields need 60, 47, 38,
21 and 34 bits, so no field can overflow. The engine computes ``rr^3`` as
``rr * q`` and ``rr * c2`` itself.

Read-modify-write
~~~~~~~~~~~~~~~~~

The read-modify-write of a sample takes four edges, which is exactly one
rotation, so it ends before the same lane's next read and needs no bypass.

=====  =====================================================================
edge   action
=====  =====================================================================
0      sample registered from P3 (engine stage E0); read address to the
       lane's four macros
1      macros read the bin
2      read data of the slot's lane registered (E2), moment products ready
3      the four 64-bit sums registered (E3)
4      the lane's four macros write the sums; the bin's valid bit is set
=====  =====================================================================

One adder per field serves all four lanes, and the four macros of a field
share its write data. Only the slot's lane gets the write enable. Each
macro's read and write clocks are gated by clock gates that are enabled only
in the cycles that use that port, and ``wmask_in`` is tied high through one
tie cell per macro (in release 1.1, four tie cells of 16 pins each for the
eight macros whose tie lies more than 15 um from the pins).

Bin-valid masks
~~~~~~~~~~~~~~~

Nothing ever writes zero into a macro. Each lane has a 64-bit bin-valid mask.
The sum at edge 3 adds to zero in place of the read data when the bin's
valid bit is clear. The valid bit is set only with the write at edge 4. A
clear of a lane's mask (interval start, host clear, freeze, core reset) takes
one cycle and also cancels that lane's write and valid-bit update in flight,
whichever edge the sample has reached. A sample whose read happened before
a clear therefore never writes its old total back.

Use of the read ports
~~~~~~~~~~~~~~~~~~~~~

Relative to lane L's accumulation read at edge 1, its macros are written at
edge 4 and read again at edge 5. Host readback of lane L reads only at edges
2 and 3, when its macros are neither read nor written by accumulation, so a
readback never reads a bin in the cycle in which it is written. The solver
reads a lane only after that lane's accumulation has stopped and drained.
Readback and the solver never use the same lane's macros in one cycle: a
readback of lane L does not start while lane L is being swept, and holds off
the sweep of lane L until its response has been sent. A readback of a bin
whose valid bit is clear returns zero.

Coefficient solver
------------------

Intervals
~~~~~~~~~

A lane's interval is 2^N rotation slots of that lane (2^(N+2) core cycles),
with N = 12 + ``interval`` from the ``SOLVER`` register (0 to 8, larger values
act as 8). A global interval timer counts core cycles from the end of core
reset and from the end of a freeze. Lane L's interval boundaries fall where
the timer, modulo 2^(N+2), equals L * 2^N, so the four lanes' boundaries are
a quarter interval apart and one sweep runs at a time in normal operation.

At a boundary of lane L:

* Its accumulation stops.
* If the interval that ended was complete and clean (the lane was aligned in
  every core cycle of it, from its boundary to the next, its sweep included,
  it was not cleared by the host, and it started at an earlier boundary),
  and the lane's ``cal_enable`` bit is set, a sweep request for lane L is
  latched.
* Otherwise the lane's mask is cleared, its interval number advances, and
  accumulation resumes at once.

The first boundary of each lane after a reset or a freeze therefore only
starts an interval.

The interval number advances at every boundary that latches no request, at
every CLEAR of the lane outside its sweep, and at the end of each of its
sweeps, committed or not, and only once when these meet in one cycle. A lane
whose request waits or whose sweep runs ignores its boundaries. A freeze by
itself advances no number.

Sweep
~~~~~

Requests are latched per lane and granted one at a time, lowest lane number
first, from the first read to the commit. A lane whose readback is in
progress is not granted. A request of lane L is granted in the first cycle
after it is latched, or after the cycle in which a holding readback's last
word is taken, whose slot is L + 1 modulo 4, and not while the registered
freeze is high. The slot is 0 in the first cycle after the core reset ends.
Four cycles after the grant (the drain of the last read-modify-write), the
solver reads the lane's 64 bins, one bin (all four fields) in each rotation
at the lane's own read edge, and computes the new coefficient set into one
set of holding registers with one iterative multiplier, one divider and one
accumulator. It then commits all of the lane's coefficients in one cycle,
clears the lane's mask, advances its interval number, and accumulation
resumes. A waiting lane keeps its accumulation stopped and its bins
unchanged. The sweep takes ``SWEEP_CYCLES`` core cycles from grant to commit
(3,161 cycles), so at N = 12 a lane does not
accumulate for that many of every 2^14 cycles. With the drain counted in, a
lane thus misses 19.3% of its samples at N = 12.

A host write to any coefficient of lane L cancels the commit of a sweep of
lane L in progress, including one that commits in the same cycle: the host's
value stands, the mask is cleared and the interval restarts at the end of the
sweep, as after a commit.

Sweep sequence
~~~~~~~~~~~~~~

The solver first reads the counts of codes 0 and 1 and forms
``G2 * (49152 - 2 * G2 - (K3 >>> 2))`` and ``(32768 - G2)^2``, which hold for
the whole sweep. It then takes the codes in order, 184 cycles each: it reads
the code's four bins at the lane's edge 1, forms ``C`` and ``W1new[k]`` with
the code's moment sums, and reads ahead the counts of code k + 2 for the
neighbour test. The multiplier is a radix-4 Booth loop on the accumulator's
adder, and the divider runs beside it with its own subtractor, one quotient
bit a cycle (two for the gain step's wide divisor), so that the whole sweep, ending with ``G2`` and ``K3`` in the
last 158 cycles, has the same length for any data.

Update equations
~~~~~~~~~~~~~~~~

The sub-ADC's errors are first-stage level errors, a residue gain error and a
cubic distortion of the residue amplifier. The solver assumes a busy,
noise-like input whose density is smooth over each first-stage interval, and
a residue amplifier with enough excess gain (about 2%) that every code's
residue covers its two inner quarters. Under these assumptions, with correct
coefficients, the mean corrected output of each first-stage code lies at the
code's nominal centre once the slope of the input density is taken out, the
residue variance after the gain equals that of a uniform spread over the
nominal span once its curvature is taken out, and the third moments of the
two inner quarters cancel. The update drives each of these to zero. No dither
is used.

All values are integers. ``trunc(a / b)`` divides and rounds toward zero,
``clamp(v, lo, hi)`` saturates and ``round_shift(v, m)`` is
``(v + 2^(m-1)) >>> m`` for m > 0 and v for m = 0. For lane L, with its
statistics ``n``, ``S1`` (sum of ``rr``), ``S2`` (sum of ``rr^2``) and
``S3`` (sum of ``rr^3``) per bin ``b = 4k + j``, and its current
coefficients ``W1``, ``G2``, ``K3``::

    Nc[k] = n[4k] + n[4k+1] + n[4k+2] + n[4k+3]      for every k
    least = 2^(N-7)
    Vsum = 0 ; Nsum = 0 ; E3 = 0 ; Ninner = 0 ; Q = 0
    for k in 0 .. 15:
        Nk  = Nc[k]
        T1  = sum of S1[4k+j] over j ;  T2 = sum of S2[4k+j] ;  T3 = sum of S3[4k+j]
        Ni  = n[4k+1] + n[4k+2]
        T1i = S1[4k+1] + S1[4k+2]
        if Nk < least or Ni == 0: W1new[k] = W1[k] ; continue

        # weight: code mean against its centre, less the density slope
        P   = (G2 * (49152 - 2 * G2 - (K3 >>> 2)) * T1i) >>> (R + 14)
        C   = Nk * (W1[k] - W1NOM[k]) + ((G2 * T1) >>> R) + ((K3 * T3) >>> (3R - 1))
              - trunc(Nk * P / Ni)
        D   = clamp(trunc(C / Nk), -2^23, 2^23 - 1)
        W1new[k] = clamp(W1[k] - round_shift(D, MU_W), -2^19, 2^19 - 1)

        # moments only from codes inside the populated range
        if k == 0 or k == 15 or min(Nc[k-1], Nc[k+1]) < max(least, Nk >>> 2): continue
        M1  = trunc(T1 / Nk)
        Mi  = trunc(T1i * (32768 - G2)^2 / (Ni * 2^28))
        Vsum = Vsum + T2 - T1 * M1 + Nk * Mi * Mi
        Nsum = Nsum + Nk
        E3  = E3 + (S3[4k+2] - S3[4k+1]) - 2^(2R-5) * (S1[4k+2] - S1[4k+1])
        Ninner = Ninner + Ni
        Q   = Q + Nc[k-1] - 2 * Nk + Nc[k+1]

    if Nsum == 0: G2 and K3 are kept (W1new is still committed)
    V0  = trunc((2^(2R-2) + 6) / 12)
    Vsum = Vsum - trunc(Q * V0 / 29)
    EG  = ((((Vsum * G2) >>> 14) * (G2 + trunc(3 * K3 / 20))) >>> 14) - Nsum * V0
    DG  = clamp(trunc(EG * 2^13 / (Nsum * V0)), -2^23, 2^23 - 1)
    G2new = clamp(G2 - round_shift(DG, MU_G), 0, 65535)
    K3T = clamp(trunc((3 * E3 - Q * 2^(3R-12)) * 2^26 / (3 * Ninner * 2^(3R))), -32768, 32767)
    K3new = clamp(K3 + round_shift(K3T - K3, MU_3), -32768, 32767)

``W1NOM[k] = (2k - 15) * 4096``. ``MU_W``, ``MU_G`` and ``MU_3`` (0 to 7) come
from the ``SOLVER`` register. The sum of ``rr * c2`` (field 2) is not used by
the solver. It is kept for the host, which reads it back to judge the
second-stage sub-ADC.

Why these terms:

* ``C / Nk`` is the mean corrected output of code k less its nominal centre,
  computed from the sums without forming each sample. A slope of the input
  density moves that mean by a twelfth of the slope times the window's width
  squared. The inner quarters' mean ``T1i / Ni`` carries the same slope over
  the nominal window and is zero without it, whatever the level error, so
  ``P`` scales it by the squared ratio of the windows (``3 - 2 g``, the first
  terms of ``1/g^2`` for a gain ``g`` near 1) and takes it out. The weight
  moves against what remains.
* ``T2 - T1 * M1`` is Nk times the residue variance. Removing the code's mean
  also removes the slope's share of it, which ``Nk * Mi^2`` puts back.
  ``V0`` is the variance of a uniform spread over the nominal span
  ``2^(R-1)``. ``Q`` is the curvature of the code counts, which widens the
  variance by about ``Q * V0 / 29`` and biases the third moments too. The
  cubic term widens the residue by ``3 K3 / 20`` of the gain, so the gain is
  judged with it. The gain moves by half the relative variance error, which
  is Newton's step for a square.
* The bins are cut on the distorted residue itself. For a spread that is
  uniform before a cubic distortion ``a * u^3``, over an inner quarter of
  width ``A = 2^(R-2)``, the sum of ``rr^3`` less ``A^2 / 2`` times the sum
  of ``rr`` comes to ``-a A^5 / 8`` per sample in the upper quarter and the
  opposite in the lower. ``E3`` collects both inner quarters, and ``K3T`` is
  the coefficient that cancels the estimated ``a``. ``K3`` moves toward it.
* Codes at the edges of the populated range hold only part of a window, so
  they update their weight but give no moments.

The bit-exact model of these equations, and a synthetic sub-ADC on which
they converge, are in ``model/``. With the stated errors (levels off by up to
24 counts, residue gain 1.02 times 0.997 to 1.007, 0.5 to 0.8% compression at
the edge of the nominal span) and a noise-like input at 0.3 of half scale
rms, the coefficients settle within about 150 intervals at N = 12 and
``MU`` = 5, 5, 7, the reset values. At R = 10 (the design's width; run
``python3 model/synthetic_adc.py --width 10``):

====  =================  =================  ==================
lane  rms error (LSB)    SNDR (dB)          largest step (LSB)
      before / after     before / after     before / after
====  =================  =================  ==================
0     25.0 / 2.4         51.8 / 72.3        88.5 / 6.5
1     17.9 / 1.8         54.8 / 74.7        60.0 / 4.3
2     22.8 / 2.7         52.7 / 71.4        81.0 / 7.2
3     24.5 / 2.6         52.0 / 71.7        86.5 / 5.1
====  =================  =================  ==================

At R = 12 the figures are within 0.1 LSB of these.

The remaining error is the noise of 4,096 samples an interval, and it depends
on N + MU only. Comparator offsets of the first stage are not removed: each
weight settles at its level less the mean of its two threshold offsets, and
offsets of 16 counts leave steps of up to 12 LSB. An input made of a few
sines has a lumpy density, and the cubic estimate can then be off by a
factor of two.

Calibration freeze
~~~~~~~~~~~~~~~~~~

``ddc_cal_freeze`` is registered on ``core_clk``. From the cycle after it is
registered high, no write lands in any macro, every lane's mask is clear,
every latched sweep request is dropped, the interval timer is held at zero and
a sweep under way finishes without committing. Every open interval is thereby
discarded, since the blocker's first samples are already in the bins by the
time the DDC reports it. When the registered freeze falls, the timer restarts
and so does every lane's interval with its quarter stagger. A sweep that a
freeze stopped and that still runs when the freeze ends starts its lane's
interval at its own end, so that lane's next boundary only starts an
interval.

Resets
------

The library's flops have no reset pin, so every reset is synchronous, and
only control flops are reset. ``rst_n`` enters a two-flop synchronizer in each
of the five domains. The lane synchronizers also take ``lane{k}_clk_valid``.

=========================  ==================================================================
reset                      effect
=========================  ==================================================================
core (``rst_n`` low)       every register of ``core_clk`` to its reset value: all lanes
                           ``down``, not framed, masks clear, interval timer zero, no sweep,
                           coefficients nominal, ``pkt_in_ready`` and ``pkt_out_valid`` low,
                           DDC word zero. Every lane is reset too.
one lane (its clock        the lane's write pointer returns to zero; the core drops the lane
valid low)                 within three cycles; its DDC field is zero and its statistics stop
                           until it is good and aligned again. The other lanes are untouched.
=========================  ==================================================================

No port accepts a transfer while the logic behind it is in reset:
``pkt_in_ready`` is low during core reset, a lane in reset writes nothing, and
the DDC field of a lane that is not aligned is zero. In the first cycle after
the core reset ends, ``pkt_in_ready`` is high and a packet word is accepted.

Clocks and modes
----------------

======================  =========  =======================================================
clock                   period     source
======================  =========  =======================================================
``core_clk``            1.0 ns     chip clock tree, port ``core_clk``
``lane0_clk`` to        1.0 ns     returned by each sub-ADC with its data
``lane3_clk``
======================  =========  =======================================================

The lane clocks are frequency-locked to ``core_clk``, but their phase is
unknown and drifts with temperature, so all five clocks are asynchronous to
each other. Mode ``func`` runs every clock at 1.0 GHz. Mode ``shift`` runs
every clock at 100 MHz for scan shift. Timing holds at SS (0.63 V, 100 C) with
5% OCV, and hold also at FF, with 10% derate on the macros, whose Liberty is
typical only. Uncertainty is 30 ps for setup and 10 ps for hold.

Every crossing is bounded with ``set_max_delay`` and ``set_false_path -hold``:
600 ps for the Gray pointers, 1.0 ns for the buffer words and the
asynchronous inputs.

Floorplan
---------

The core is sized from the synthesized area for 52% utilization, counted as
standard cells and macros over the core, at an aspect of 2:1 with the long
edges north and south. At R = 10 synthesis gives 8,089 um2 of cells and the
sixteen macros 3,745 um2 (8.36 x 28 um each), so the core is
(8,089 + 3,745) / 0.52 = 22,757 um2, or 213.4 x 106.9 um after rounding to
rows and sites, inside a die with a 2.16 um margin. The numbers live in
``flow/plan.tcl``, which the floorplan script and the floorplan check share.

The west half holds the sample path and the east half the statistics. The
four lanes run side by side in the west half, lane 0 westmost, each with its
18 code pins and clock on the south edge and its 16 sample bits on the north
edge above it, so a lane's data crosses the core once, south to north. The
packet unit's pins are on the west edge. Its registers are left to the
placer, which puts them beside the statistics engine because the 256-bit
readback path is wider than the port traffic.
``core_clk`` enters on the north edge at the boundary of the two halves, the
point that is closest to both the output registers and the macro rows.

The sixteen macros sit in two rows of eight along the north and south core
edges of the east half, flush with the edge because rows shorter than 14 um
beside a macro get no tap. The register file's pins are all on its west edge,
so the macros face each other in pairs across a 6.05 um channel (west macro
mirrored, MY, east macro R0). A row is 4 x (2 x 8.37 + 6.05) = 91.1 um long.
The channels carry a hard placement blockage and are for routing only: the
pins leave on M4 and the wires run to the channel mouths on M5 and above,
also over the macros, which block only M1 to M4. Field F uses channel F of
both rows, lanes 0 and 1 in the north row and lanes 2 and 3 in the south row,
so the field's adder and its shared write data sit in the 50.9 um band
between the rows, near all four of its macros. The moment datapath fills the
rest of the band. The solver is left to the placer too, and it goes between
the lane receivers and the correction pipelines, pulled by its 352-bit commit
bus to the four lanes' coefficient registers.

=====  ====  ==============================================================
edge   pins  ports
=====  ====  ==============================================================
south  88    four lanes of 18 code bits, clock and clock valid; scan chains
             8 to 11 beside their lanes
north  70    ``ddc_sample``, ``ddc_overrange``, ``ddc_cal_freeze``,
             ``core_clk``
west   87    both packet streams, ``sysref``, ``rst_n``, ``scan_en``, scan
             chains 0 to 7
=====  ====  ==============================================================

Signals use M1 to M7 and the grid M1, M2 and M5 to M9. M1 and M2 carry the
rails on the row pitch, M5, M6 and M7 a mesh at a 5.4 um pitch, and M8 and
M9 straps at a 21.6 um pitch whose M9 shapes are the block's supply pins. M7
is on the fine pitch because the register files draw most of the block's
current. With M7 every 21.6 um, the macros at the east edge were fed along
13 um of M6 and the static drop reached 5.1%. Signals hardly use M7, so the
straps cost no routing. The
core's M5 straps cross the macros' M4 supply pins, which connect through a
macro grid. The M6 to M7 and M8 to M9 vias use an explicit cut pitch, because
the stock via arrays break the deck's cut spacing there. The static drop is
held to 3% per rail with each macro counted at 2 mW on top of its Liberty
power.

Clocks and scan
---------------

The ``core_clk`` tree has about 7,000 flops, 32 macro clock pins behind
their own clock gates, and is planned for at most 300 ps of insertion and
60 ps of skew at SS at the tree stage, with clock wires on M5 and above, so
that routing still leaves margin under the 350 ps and 80 ps limits. The
macros' clock pins join the register tree, not a separate macro tree. Each
lane clock drives about 200 flops at its receiver in a small local tree. The
port registers of each clock (DDC and packet registers of ``core_clk``, the
capture slots of each lane) must stay within 30 ps of their mean arrival.

Every flop is replaced by its scan twin after synthesis, and twelve chains
are stitched by location, eight in ``core_clk`` and one in each lane domain,
so no chain crosses a domain and none needs a lockup latch. The ``core_clk``
flops are cut by height into eight bands of equal count. Each band's chain
runs east along the lower half of the band and back west along the upper
half, so both of its ends lie near the west edge at ``scan_in[k]`` and
``scan_out[k]``. A synchronizer's first stage is always followed in its chain
by its own second stage, so no chain ends on a first stage and a first stage
drives no other register. The scan flops have only an inverted output, so
every hop inverts, and a chain of length L returns its input inverted when L
is odd. The clock gates take ``scan_en`` on their test enable.

The layout flow builds the ``core_clk`` tree with BUFx16f and BUFx12f
stages in SLVT, then hangs the 32 register-file clock gates on the tree. Each
gate is upsized to ICGx4, because an ICGx1 driving the macro's 25 fF clock
pin up its 6 um channel gave 700 ps of slew, and is placed at the channel
mouth in front of its pin. Its clock input goes on the net that feeds the
nearest leaf buffer's parent, so the gate takes the place of two buffer
stages and the register file is clocked within the registers' spread.

SLVT cells stay at or below 32% of all cells.

Release 1.1
-----------

Release 1.1 is a functional change to the frozen 1.0 design, made as an ECO
on its routed database. Release 1.0 keeps its RTL, bench and flow scripts, so
that ``make signoff`` still rebuilds it exactly. The 1.1 change is a patch to
the register file, the solver and the bench, and the ECO scripts carry it
into the layout. It adds three things and repairs one.

Overrange counters
~~~~~~~~~~~~~~~~~~

``STICKY`` tells the host that a lane clipped, but gain control ahead of the
ADC needs a rate. Each lane gets a 16-bit read-only counter ``OVR_COUNT`` of
the core cycles in which its overrange flag is high. The flag is bit L of the
``ddc_overrange`` port, so the counter counts exactly the words that the DDC
sees with lane L saturated. The counters sit in the register file beside
``STICKY``, whose overrange bits take the same flag.

====================================  =======================================================
event (lane L)                        counter after the clock edge that ends the cycle
====================================  =======================================================
core reset                            zero
host clear of ``STICKY`` bit 12 + L   one if lane L's flag is high in the clear's cycle, else
                                      zero
flag high, counter below FFFF         one more
flag high, counter at FFFF            FFFF (the counter saturates)
otherwise                             unchanged
====================================  =======================================================

A clear and an increment in the same cycle give one, in the same way as a
set of the sticky bit wins over its clear. The counter is therefore nonzero
exactly when lane L's overrange bit in ``STICKY`` is set, at every cycle.
A freeze neither clears nor stops the counters, which go on counting the
port's flags while the statistics stand still. This matters because the DDC
raises the freeze for a blocker, which is when the ADC clips. After a lane's
clock valid falls, the samples read before the drop still pass through the
pipeline, so the counter can take their flags for up to about ten cycles.
It then holds, since the lane's field and flag are zero while the lane is not
aligned. The core reset clears every counter, and the first read after the
reset ends returns zero unless a flag has been high since.

A read samples the counter in the second cycle after its header is taken,
so it returns the flags counted up to and including the cycle after the
header's cycle. A flag in the sampling cycle itself is counted after the
read. The write data word of a ``STICKY`` write clears in the cycle after the
word is taken. A host that reads a counter and then clears it loses the
flags in between, at least five cycles, because the read holds
``pkt_in_ready`` low until its response has been taken. A host that needs
every cycle takes the difference of two reads without a clear, which holds
while the counter stays below FFFF (65.5 us of continuous clipping).

=====  ================================================================
cycle  read of ``OVR_COUNT`` (header taken in cycle 0)
=====  ================================================================
0      header on ``pkt_in_data`` with valid and ready high
1      the header's opcode is decoded
2      the counter is sampled into the read register
3      the response header is valid on ``pkt_out_data``
=====  ================================================================

Identifier
~~~~~~~~~~

``ID`` reads 4C494E02: ``LIN`` in ASCII in bits 31:8 and the version, 2, in
bits 7:0. Release 1.0 reads version 1.

Register-file input transitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register files' Liberty sets ``default_max_transition`` to 227 ps. The
timing checks of the flow and of sign-off apply the Liberty limits that pins
carry and the SDC's limits, and neither takes this library default. Release
1.1 holds every input pin of the sixteen register files, clock pins included,
to 227 ps at SS and FF on the final database, measured by
``scripts/regfile_slew.sh``. In 1.0 only the write masks missed it (up to
369 ps at SS), because one TIEHIx1 per macro drives all 64 mask pins over up
to 64 um of M4. The tie cell has no timing arc, so that slew is the wire's own.
Release 1.1 gives the eight macros whose tie lies more than 15 um from the
pins three more tie cells, each holding 16 of the mask pins.

Cancelled commit
~~~~~~~~~~~~~~~~

A host write that cancels a sweep's commit sets ``STICKY`` commit-cancelled
bit L at the end of the sweep, even when a CLEAR or a freeze stops the sweep
after the write. Release 1.0 sets the bit only when the sweep was not also
stopped, so a host that writes a lane's coefficients and then clears its
statistics is never told that it cancelled the solver's result.

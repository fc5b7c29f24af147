Phase simulation
================

Each lane receiver hands its Gray write pointer to ``core_clk`` through a
two-flop synchronizer (``u_rx<k>.u_gray_sync``), and the core edge at which
the first stage takes a pointer step fixes the lane's latency when the lane
is aligned. In the routed design the first stage decides a little away from
the counting core edge. We call that distance the decision offset O, which is
the pointer flop's clock arrival about its lane's reference, plus launch and
setup, less the first stage's clock arrival about the core reference. With
O > 0, a lane edge that falls less than O before a core edge is seen one core
cycle later, and with O < 0, a lane edge less than ``|O|`` after a core edge is
seen one cycle earlier. The RTL has no delays, so its simulation decides
exactly at the core edge and cannot show this band (specification, section
Latency).

The phase run puts the band into the simulation. It replaces
``rtl/sync_2ff.v`` with a model, ``tb/phase/sync_2ff.sv``, in which the four
Gray pointer synchronizers take an offset per lane and every other
synchronizer behaves as the RTL. A positive offset is a transport delay on D
into the first stage, and a negative one delays the first stage's clock
while the second stage stays on the core edge. The model is used by this run
only and is not part of the sign-off bench.

The run
-------

The run is ``+test=phase`` of the testbench, so it reuses the lane drivers
and the latency measurement of the other runs. A lane's latency is counted as
the specification counts it, from the lane edge that captures a code at the
pin to the core edge that launches its sample at the DDC pin. Frame delays
stay at zero and calibration is off, so the solver never commits during the
run.

Each draw picks new phases for one or more lanes while they are held in
reset, then lets them align again. The draws cycle through a core reset
(aligned by the first SYSREF after it), a reset of each lane alone through
its clock valid, in random lane order, and a reset of all four lanes at once.
Half of the phases are drawn uniformly over the period and half within
``|O|`` + 30 ps of the core edge. A phase exactly on the core edge or on the
decision point is never drawn, because the simulation orders the events of
one time step arbitrarily. After every draw a SYSREF must leave every lane
where its alignment put it, with no drift or slip bit set.

Every draw prints a line with each lane's phase about the nearest core edge
(negative before it) and its latency, with an asterisk on the lanes that
were realigned in that draw::

    draw    0 core reset    lane0  225 ps 11*  lane1 -438 ps 11*  lane2  -81 ps 12*  lane3   -9 ps 11*
    draw    1 lane 0 reset  lane0 -135 ps 11*  lane1 -438 ps 11   lane2  -81 ps 12   lane3   -9 ps 11

At the end the run prints for every lane its draws, the latencies seen, and
each phase interval that gave a latency other than the most common one,
with the nearest draws on either side. ``FIGURE
phase_latency_spread_cycles`` is the largest latency less the smallest over
all lanes and draws.

The run fails when a realigned lane's latency differs from the one that its
phase and offset predict (11 cycles, plus one inside a positive band, less
one inside a negative band), on a drift or slip at a SYSREF, when a
synchronizer is not the phase model, and when an offset cannot be read or is
half a period or more.

Offsets
-------

==============================  ============================================================
plusarg                         meaning
==============================  ============================================================
``+offset<k>_ps=N``             offset of lane k in ps; wins over the file
``+offsets_file=PATH``          lines ``corner lane offset_late_ps offset_early_ps``, as the
                                band section of ``scripts/clock_report.sh`` writes them
``+corner=NAME``                corner of the file's lines to use (``ss`` or ``ff``)
``+offset_kind=late|early``     column of the file to use, ``late`` by default
``+draws=N``                    number of draws, 600 by default
==============================  ============================================================

Lanes without an offset take 0. The file's values are rounded to whole ps,
the simulation's time step. A missing file, a missing corner, a line that
cannot be read or a lane that has no line or two of them stops the run.

The late column puts the decision point where the latest Gray bit is seen,
and the early column where the earliest one is. A lane edge between the two
can give either latency in silicon, so the two runs of a corner bound the
band.

Commands
--------

``make phase-sim`` builds the phase bench with Verilator and runs it with
all offsets at 0, then once for each of SS and FF with each column of
``build/clock_report/offsets.txt`` when that file exists. With
``PHASE_ROUTED=yes`` a missing file is a failure. ``make phase-sim-selftest``
feeds the run the bad inputs listed under Results. The script behind both is
``tb/phase/run.sh``::

    sh tb/phase/run.sh phase                       # all offsets 0
    sh tb/phase/run.sh phase +offset2_ps=119       # one lane with a band
    sh tb/phase/run.sh phase-routed build/clock_report/offsets.txt
    sh tb/phase/run.sh phase-selftest

A run of 600 draws covers about 37,500 core cycles and takes 2 s of
simulation after a build of about 30 s on two threads.

Results
-------

The runs below are on the RTL of ``b104fbf`` with the testbench of the
commit that adds this record, seed 1 and 600 draws. They use test offsets
chosen to show the band (119 ps is the SS band width that route-2's clock
report gives for lane 3), not the routed offsets, which have not been
simulated yet.

.. list-table::
   :header-rows: 1

   * - run
     - offsets
     - draws per lane
     - latencies
     - spread
   * - offset 0
     - all 0
     - 300
     - 11 at every draw
     - 0
   * - positive band
     - lane 2 at +119 ps, others 0
     - 300
     - lane 2: 11 (234 draws), 12 (66 draws), other lanes 11
     - 1
   * - negative band
     - lane 1 at -80 ps, others 0
     - 300
     - lane 1: 10 (67 draws), 11 (233 draws), other lanes 11
     - 1

With all offsets at 0 every lane gave 11 cycles, also at the draws 1 and
2 ps either side of the core edge::

    PHASE lane 0: latency 11 at every phase drawn, -496 to 481 ps
    PHASE lane 1: latency 11 at every phase drawn, -478 to 497 ps
    PHASE lane 2: latency 11 at every phase drawn, -498 to 499 ps
    PHASE lane 3: latency 11 at every phase drawn, -488 to 487 ps
    FIGURE phase_latency_spread_cycles 0

With 119 ps on lane 2, the draws from 116 to 3 ps before a core edge came
out one cycle later, and the nearest draws outside that interval, at -120
and +1 ps, did not::

    PHASE lane 2: offset 119 ps, 300 draws, latency 11 (234 draws) 12 (66 draws)
    PHASE lane 2: latency 12 from -116 to -3 ps (66 draws), latency 11 at -120 and 1 ps
    FIGURE phase_latency_spread_cycles 1

With -80 ps on lane 1, the draws from 1 to 78 ps after a core edge came out
one cycle earlier::

    PHASE lane 1: offset -80 ps, 300 draws, latency 10 (67 draws) 11 (233 draws)
    PHASE lane 1: latency 10 from 1 to 78 ps (67 draws), latency 11 at -2 and 84 ps
    FIGURE phase_latency_spread_cycles 1

All three runs passed, every SYSREF between draws left the lanes in place,
and the lanes without an offset never moved. The file path was exercised
with a made-up offsets file for both corners and columns, which the run read
and whose bands it reproduced. The self-test failed, as it must, on the RTL
synchronizer, on a line with three fields, on a missing file, on a file
without ``+corner`` and on an offset of 600 ps.

With route-4's offsets
----------------------

The own checks run the phase simulation on the sign-off of record with the
offsets that ``scripts/clock_report.sh`` measured on route-4's final
database (commit ``8889001``), once with the highest and lowest offset of
each lane's bits (late, early) and once at the edges of the on-chip
variation window. The runs are in ``phase_simulation.txt`` of the views.
Each passed, and each shows the band where the offset puts one:

==========  ======  =======================  ============================================
offsets     corner  offset per lane (ps)     draws out of 300 one cycle away, lanes 0-3
==========  ======  =======================  ============================================
late        SS      19, 3, 18, 14            38, 5, 34, 18 later
early       SS      17, 2, 13, 12            28, 5, 24, 21 later
late        FF      5, -3, 5, 6              11 later, 5 earlier, 10 and 13 later
early       FF      5, -4, 3, 5              11 later, 6 earlier, 4 and 12 later
OCV high    SS      46, 31, 47, 41           55, 44, 56, 44 later
OCV low     SS      -30, -45, -34, -35       28, 39, 43, 42 earlier
OCV high    FF      21, 13, 21, 21           37, 28, 40, 33 later
OCV low     FF      -22, -30, -24, -22       35, 32, 28, 32 earlier
==========  ======  =======================  ============================================

The offsets are rounded to the picosecond. A draw one cycle away always lay
between the counting core edge and the lane's offset, for example::

    PHASE lane 3: offset 14 ps, 300 draws, latency 11 (282 draws) 12 (18 draws)
    PHASE lane 3: latency 12 from -13 to -1 ps (18 draws), latency 11 at -15 and 1 ps

Half of the draws fall within the offset plus 30 ps of the edge, so the
counts above are far above the share of phases in the band (at most 1.9% at
SS, from ``runs/route_4.rst``).

What the run does not cover
---------------------------

* The bit skew within a lane. All three Gray bits take the lane's one offset,
  so the synchronized pointer never repeats or skips a step as it can when a
  phase lies between the early and late decision points.
* Metastability and jitter of the lane clocks.
* The gate-level netlists, which have their own synchronizer cells.

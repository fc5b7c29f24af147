Design review
=============

The plan was reviewed twice against the requirements, by reading and
arithmetic, before the RTL was written. Each finding below gives the failing
case, its severity, what the design does about it and the test or run that
covers it. Bench runs are named by their plusargs (``test=NAME``). A cover
marked *open* has no passing test yet, and the item is listed in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Lanes whose edge falls within a launch delay plus setup of a core edge
       come out one cycle later; long launch delay widens the band, skewed
       Gray bits make the pointer repeat, and a SYSREF after drift moves
       latency. A zero-delay phase sweep shows none of it.
     - high
     - First synchronizer stage placed against the pointer flops; the
       clock-tree stage moves the decision point onto the latency count
       with skew (review of the crossing clocking below). SYSREF keeps the
       running pointer when the new one is one step away and flags drift.
       The band stays an open item with its measured width.
     - every run prints ``latency_cycles`` over random phases;
       ``test=sysref``; band section of ``scripts/clock_report.sh``; the
       phase simulation with the measured offsets; the band stays open
   * - R2
     - A stopped lane clock freezes the lane's pointer and reset, so the core
       repeats old codes; a short clock-valid dropout misaligns the lane.
     - high
     - Core-side lane monitor: synchronized clock valid, pointer standing for
       three cycles, read distance outside 1 to 4 each drop the lane; the
       core realigns it.
     - ``test=lane_clock`` (stopped, absent and jumping lane clocks, before
       and after framing), ``test=reset_lane``
   * - R3
     - After a reset the core reads slots written before it, and a pointer
       jump sets the slip flag falsely.
     - medium
     - A lane is aligned only after eight steady cycles, so every slot read
       is fresh. A jump drops the lane and sets ``drop``, not ``slip``.
     - ``test=reset_core``, ``test=reset_lane``, four-state reset simulation
       (``scripts/four_state_reset.sh``)
   * - R4
     - A zero write during a read-modify-write in flight is undone; a SYSREF
       that moves the slot counter loses a sample.
     - medium
     - No zero writes, bin-valid masks, free-running slot counter, sweep
       four cycles after the last read.
     - ``test=statistics``, ``test=sysref``
   * - R5
     - One write bus per field makes a sweep pause the lane for 256 cycles and
       a host clear never finds a free cycle.
     - medium
     - The sweep only reads, masks replace clearing, lane intervals are
       staggered by a quarter, the sweep length is stated.
     - ``test=solver``
   * - R6
     - The blocker's first samples are in the bins before the freeze; a
       freeze in a sweep leaves half-updated weights.
     - medium
     - Freeze discards every open interval and restarts them with the
       stagger; coefficients are computed into holding registers and
       committed in one cycle only without a freeze.
     - ``test=freeze``
   * - R7
     - A returning lane realigned every lane, so a drifted lane slipped.
     - medium
     - Only the returning lane is aligned; SYSREF alone touches all lanes.
     - ``test=reset_lane``
   * - R8
     - Free-running macro clocks draw about 5.4 mW a macro plus the required
       2 mW, four times the planned macro power.
     - high
     - Each macro port clock is gated by its own clock gate, enabled only in
       the cycles that use it.
     - signoff power and ir: the register files take 55.8 of 84.3 mW
       (estimate); IR 5.1% in route-1, 2.3% in route-2 with the M7 mesh
   * - R9
     - A stock ``core_clk`` tree estimates at 390 to 410 ps insertion at SS.
     - medium
     - Planned tree with few large stages, clock gates at the second level,
       clock wires on M5 and above.
     - ``scripts/clock_report.sh`` after the tree and on the routed block;
       the register-file gates are hung on the register tree (route-1)
   * - R10
     - A 6 um channel between facing macros gets no tap, and a field's shared
       write-data chain cannot sit in one channel.
     - medium
     - Routing-only channels with a placement blockage; pin-access flops and
       hold cells at the channel mouths in the band.
     - floorplan check in CI; signoff placement
   * - R11
     - "Write pointer minus distance plus frame delay" moves a lane earlier.
     - low
     - Read pointer = synchronized write pointer minus (distance plus frame
       delay).
     - ``test=sysref``
   * - R12
     - Frame delays reset to zero and lanes align before the host writes
       them.
     - low
     - The host writes ``FRAME`` and the next SYSREF applies it. No lane
       output appears before the first SYSREF after a core reset.
     - ``test=sysref``, ``test=reset_core``
   * - R13
     - A readback stalled by ``pkt_out_ready`` straddles the lane's sweep.
     - low
     - Readback holds off that lane's sweep; the response carries the
       interval number.
     - ``test=solver``
   * - R14
     - With ``scan_en`` held at 1 the flow gives no hold repair to gated
       registers.
     - low
     - The flow SDC leaves ``scan_en`` free; the sign-off modes hold it.
     - signoff timing in mode ``shift``: hold met at every corner in
       route-2
   * - R15
     - Port registers can spread by 80 ps under an 80 ps tree skew.
     - low
     - Port registers of each clock get their own 30 ps target.
     - signoff clocks check (port skew 15.5 ps, route-2) and
       ``scripts/clock_report.sh``
   * - R16
     - Tying ``wmask_in`` pin by pin makes about 1,000 tie cells.
     - low
     - One tie cell per macro drives its 64 mask pins.
     - synthesis cell count

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - A lane phase on a core edge, with jitter, makes the synchronized
       pointer repeat and double step within eight cycles, and the plan's
       step rule drops a healthy lane again and again.
     - high
     - An aligned lane is judged by its read distance (1 to 4), not by its
       steps; stopped-clock and clock-valid checks stay.
     - ``test=jitter``
   * - S2
     - A SYSREF after a drift across a core edge makes one lane skip a sample,
       so every later word mixes two frames.
     - high
     - SYSREF keeps the running pointer when the new one is one step away and
       sets ``drift``. No lane output appears before the first SYSREF after
       reset, so frame delays always apply to every word.
     - ``test=sysref``
   * - S3
     - With ``scan_en`` held at 1 in shift sign-off, registers behind clock
       gates have no clock, so their scan hold checks vanish.
     - medium
     - In the shift SDC the case value is set on the flops' scan-enable pins
       and the clock gates' test enables stay free.
     - signoff timing in mode ``shift``: hold met at every corner in
       route-2
   * - S4
     - A held readback and the quarter stagger alone keep two sweeps apart; a
       late release lets two lanes share the one solver.
     - medium
     - Sweep requests are latched per lane and granted one at a time; a
       waiting lane stays stopped with its bins unchanged.
     - ``test=solver``, ``test=freeze``, ``test=sweeps``
   * - S5
     - A clear at edge 3 of a read-modify-write is undone by the write at
       edge 4 that also sets the valid bit.
     - medium
     - The valid bit is set only with the write, and a clear cancels the
       lane's write and valid-bit update in flight.
     - ``test=statistics``
   * - S6
     - Readback at edge 4 reads a bin in the cycle in which accumulation
       writes it.
     - medium
     - Readback reads a lane only at edges 2 and 3 of its slot.
     - ``test=statistics``

Review of the crossing clocking
------------------------------

The clock-tree stage now moves the decision point of each lane's Gray
pointer onto the latency count (specification, Latency) with skew inside
each domain. Before the first routed run with it, the change was reviewed
against the requirements and the specification by a reviewer who had no
part in it, with the tree-stage databases and the Gray-bus report. Its
figures below are placement estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - The band is not closed, and skew cannot close it. The decision point
       moves 8 to 16 ps between SS and FF, about one chain step, so no chain
       length fits both corners; on-chip variation moves it over about
       100 ps at SS; the flop's own aperture stays.
     - high
     - Accepted. The latency band stays an open item with its routed width
       at SS and FF, and the specification states what limits it. The
       phase simulation runs at the measured offsets and at both edges of
       the variation window.
     - band section of ``scripts/clock_report.sh`` on the sign-off SPEF;
       ``make phase-sim``; open
   * - C2
     - The band section took late arrivals against references that sit
       midway between early and late, so it read about 11 ps low at SS and
       8 ps low at FF, and the chains were chosen from those figures.
     - high
     - Every arrival in the offset is now taken midway between early and
       late, as the references are, and the chains were chosen again.
     - band section; no bad-input case for the offset itself yet (the
       self-test delays a Gray bit)
   * - C3
     - Closing the corrected offset of lane 0 with the chain needs two more
       buffers and puts its first stages 88 ps after the earliest core sink.
     - medium
     - The chains stop at two buffers, which keeps core skew near 66 ps at
       the tree stage; lanes 0 and 2 take their pointer clock from a buffer
       on the lane port instead.
     - skew section of ``scripts/clock_report.sh``; sign-off ``clocks``
   * - C4
     - The offsets given to the phase simulation carry only the spread over
       the Gray bits, not the variation window or the corner spread.
     - medium
     - The report also writes the window edges, and the phase simulation
       runs both files at SS and FF.
     - ``scripts/own_checks.sh`` (phase simulation)
   * - C5
     - The new chain nets were typed as signals, so they would be routed
       and estimated as data nets.
     - low
     - The chain and pointer nets are typed as clock nets.
     - global-route reports; clock report after routing
   * - C6
     - A hold cell (117 ps at SS) sits between the two synchronizer stages
       in every bit, which costs resolution time. It predates the change.
     - low
     - The hop between the stages is marked do-not-touch before hold repair.
       Its hold rests on clock-to-output and the inverter (both stages on one
       clock net).
     - sign-off hold at FF; ``crossings``
   * - C7
     - The same change raised the tree-stage hold margin from 15 to 25 ps,
       which added about 4,250 hold cells without a path that needed it.
     - low
     - Back to 15 ps. The run at 25 ps is recorded with its figures
       (global routing 14 min against 32, but setup -31.6 ps against
       -11.9 ps there).
     - ``runs/latency_band.rst``

Checked and found sound: the Gray launch (66 to 72 ps at SS) and bit skew
(under 6 ps) against 600 and 150 ps; skew and insertion in every domain;
setup and hold at the tree stage; the lane reset synchronizer into the moved
pointer flops; the scan hops into and out of the moved flops; the SLVT share
(5.0%); the monitor's read-distance window against repeated or skipped
pointer steps.

Changes made by the specification
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - The cubic term uses the raw residue ``rr`` before the gain.
     - It corrects the residue amplifier's own distortion, and lets the cubic
       products start in the stage of the gain product (one stage less).
   * - The latency is 11 cycles plus the frame delay, not 12 to 13.
     - The read distance of 2 with a two-flop synchronizer gives three cycles
       from the lane edge to the read, where the plan booked four.
   * - No lane output before the first SYSREF after a core reset.
     - Frame delays, which the host writes after reset, must apply to every
       word (second review S2).

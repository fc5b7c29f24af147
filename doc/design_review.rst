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
     - The flow SDC leaves ``scan_en`` free. The sign-off mode ``func``
       holds it at 0, and ``shift`` leaves it free and times it.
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
     - The shift SDC sets no case value, so the clock gates' test enables
       and the flops' scan-enable pins stay free and are timed from
       ``scan_en``.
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

Review of release 1.1
---------------------

Release 1.1 adds a saturating 16-bit ``OVR_COUNT`` per lane at ``0x0014+L``,
version 2 in ``ID`` and a 227 ps limit on the register files' input
transitions, made as an all-layer ECO on release 1.0's routed database. The
change was judged from its documents and plan: the requirements, the
specification (Release 1.1, and the correction pipeline, lane monitor,
calibration freeze and resets), the interface document, and the ECO plan.
The frozen RTL of the register file, the packet unit, the output stage, the
top level and the correction pipeline's overrange flag was read to check the documents against it, and the 1.0
figures quoted below come from the route-1, route-3 and route-4 run records,
the clock-tree script and the floorplan check. The cases were worked by
hand, cycle by cycle where timing matters. Nothing was simulated or run, and
the RTL patch was not read. In the packet cases, cycle 0 is the cycle in
which a header is taken, and edge n ends cycle n - 1.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - Each new flop is clocked from the leaf of its nearest ungated 1.0 flop,
       with no limit on how many join one leaf. The tree clusters about 20
       sinks a leaf, and the 65 new flops are placed together by the register
       file, so one or two leaves gain 16 to 65 sinks and two to four times
       the load. Every 1.0 flop on such a leaf is clocked later, and the
       repair, which works on touched nets only, never sees the 1.0 paths
       into them. If it is a leaf of the packet unit's word register,
       which the placer put beside the statistics engine, the hold of
       ``pkt_in_data[13]`` (+5.1 ps at FF in 1.0's sign-off) goes negative.
       Repairing that leaf's slew would change a clock-tree cell, which the
       frozen exceptions do not allow.
     - high
     - Fixed in the plan. At most two new flops went on any leaf in runs
       eco-1 to eco-3; from run eco-4 the scripts allow four, about a fifth
       of a leaf's sinks, to reroute fewer leaves (19 leaves used instead of
       33), and leaves
       that clock a port register (any register reached from a data input
       or reaching an output through logic) or a synchronizer take none
       (124 leaves). The sign-off times the whole block in both modes.
     - sign-off ``slack`` and ``clocks`` and the clock report's sections on
       the ECO database
   * - E2
     - The plan reroutes the changed nets only, by an incremental global
       route and the detailed router. That reroute stopped with DRT-1231 on a
       pin that it had not touched in all four route-3 tries, whatever the
       legalization and however many nets it took, and the cause is still not
       found. Route-4 reached sign-off by swapping cell flavours and
       rerouting nothing. The 1.1 ECO has hundreds of new and changed nets to
       route and the plan has no fallback. Also, a 1.0 net that keeps its
       wires and gains a pin (a clock leaf, a split scan link, a net taken
       into a new cone) is not among the nets without wires, so it is left
       open unless its wires are removed first.
     - high
     - Every net whose pins change (found by comparing each net's pins with
       1.0's) loses its wires, clock leaves and scan links included, and is
       routed again. The fallback, a reroute of the whole block from new
       guides, is written in the plan. The cause of route-3's DRT-1231 was
       not looked into.
     - sign-off ``routing``, ``drc`` and ``lvs`` on the ECO database; the
       ECO run record
   * - E3
     - Every buffer of a 1.0 net's tree carries the net's pattern, so step 3
       of the matching finds several 1.0 nets for one cone input, and the plan
       does not say which is taken. The counters' flag can be taken from the
       ``ddc_overrange[L]`` net at the north edge, which loads a port register
       that keeps only 350 ps inside the block, and their reset from the root
       of the reset tree at its synchronizer. Placing new cells at the mean of
       what they connect to then pulls them toward those drivers as well.
     - medium
     - Fixed. After placement each new pin takes the copy of its signal whose
       driver is nearest (253 pins moved in run eco-1); the scripts after run
       eco-3 then take, among copies within 10 um of that one, the copy
       that most new pins take (first used in run eco-4), and from run
       eco-5 never a copy driven by a hold cell while another copy exists
       (run eco-4 failed slew on one). A net that reaches an output port is taken only where no other
       copy exists. Synchronizer outputs and clock-gate enables were not
       excluded by the script; on run eco-1's placed database (the same
       placement as eco-3) no new pin was on a clock-gate enable net or its
       buffered copies, none on a synchronizer's own output, and the only
       synchronizer-derived nets taken were two buffered copies of the
       inverted output of the core reset synchronizer (the reset tree), which
       the counters' core reset needs. That was a query run once, not a
       check in the flow. On run eco-5's final database a narrower query,
       also run once, found none of the 1,365 new input pins on a net
       driven directly by a synchronizer flop or reaching a clock-gate
       enable directly; it did not trace buffered copies.
     - sign-off ``slack`` with its port budgets
   * - E4
     - The plan's only step for the 227 ps limit adds tie cells, which helps
       only tie-driven pins such as the write masks. In route-4's ECO, 91
       register-file pins missed once a design-wide limit bound them, and the
       plan does not say which pins they were. A data, address or enable pin
       over 227 ps gets no step. A clock pin over it (each is driven by an
       ICGx4 up a 6 um channel) can only be mended by changing a 1.0 clock
       gate, which the frozen clock tree forbids.
     - medium
     - Measured on 1.0's final database: only the write masks of five macros
       were over (236 to 369 ps), every other input was under 150 ps and the
       clock pins under 83 ps. The tie cell has no timing arc, so its slew is
       the wire's, and where a tie is more than 15 um from the pins three
       more ties each take 16 of them (eight macros).
     - ``scripts/regfile_slew.sh`` on the ECO database, with a run on a bad
       input
   * - E5
     - The specification says that a lane reset leaves the counter as it is,
       "and so does a freeze". A bench written from that holds the counter
       while ``ddc_cal_freeze`` is in force. The freeze stops only the
       statistics and the solver, the sample path runs on, and the DDC raises
       the freeze for a blocker, which is when the ADC clips. A counter that
       holds in a freeze misses the counts that gain control needs most, and
       one that counts on fails that bench. The interface's table for release
       1.1 has no freeze row.
     - medium
     - Fixed in the specification and the interface's table: a freeze
       neither clears nor stops the counters.
     - ``test=reset_core`` with ``+overrange_counters`` counts through a
       freeze
   * - E6
     - The documents say that a lane reset leaves the counter as it is because
       the lane's flag is low while it is not aligned. After lane L's clock
       valid falls, the core drops the lane up to three cycles later, and the
       samples read before the drop still pass P1 to P6 and the output
       register. A clipping lane thus adds up to about ten counts after its
       clock valid falls, and a bench that checks the counter from that cycle
       fails.
     - low
     - Fixed in both documents as proposed.
     - ``test=reset_core`` with ``+overrange_counters`` (lane reset alone)
   * - E7
     - A host that reads ``OVR_COUNT`` and then clears it loses the flags in
       between, which the specification says are never lost. A read taken in
       cycle 0 samples in cycle 2 and holds ``pkt_in_ready`` low until its
       data word is taken in cycle 4 at the earliest. The ``STICKY`` header
       then comes in cycle 5 and its data in cycle 6, and the counter restarts
       from the flag of cycle 7, so the flags of cycles 2 to 6 are in neither
       value.
     - low
     - Fixed in the specification as proposed.
     - ``test=reset_core`` with ``+overrange_counters`` (read right after a
       clear)
   * - E8
     - The row for a ``STICKY`` clear and a read in flight gives the outcome
       "when it samples first", as if the order were open. It is fixed by the
       stream. A read holds ``pkt_in_ready`` low until its response has been
       taken, so a read taken before the write's header samples before the
       clear. A write's data word always follows its header, so a read taken
       after it, in the next cycle at the earliest, samples two cycles after
       the clear's cycle and returns 0 to 2.
     - low
     - Fixed in the interface's table, both orders.
     - ``test=reset_core`` with ``+overrange_counters``
   * - E9
     - New flops go into the chain link that passes nearest. If that is a
       synchronizer's hop from its first to its second stage, the first stage
       then drives a new flop, against the specification's scan rule (the
       floorplan check's scan section fails it). The plan also does not say
       that hold on the new hops is repaired with ``scan_en`` free, as in the
       flow's SDC. Under the sign-off ``func`` SDC the hops are not timed, and
       most of 1.0's hold buffers went on scan hops (route-1).
     - low
     - Fixed. Links into or out of a synchronizer are skipped, and hold is
       repaired with the flow's SDC (``scan_en`` free): five delay cells on
       new scan hops.
     - scan shift simulation on the ECO database; sign-off ``slack`` in
       ``shift`` at FF
   * - E10
     - The frozen check excepts "the removed gates", which are what the sweep
       removed, so it passes whatever the sweep takes. Read literally, "every
       1.0 gate that then drives nothing" also takes cells without a signal
       output (the tap cells), and a single pass leaves the fan-in of the
       removed gates behind.
     - low
     - Fixed as proposed. ``eco/cones.py`` writes the list before the
       layout is touched (114 cells with the solver repair), the sign-off
       configuration names those cells, and the equivalence check proves
       the result.
     - sign-off ``frozen``, ``equiv`` and ``placement``
   * - E11
     - New cells go to the mean position of the cells they connect to, but
       most of the counters' cells (the flops, the carry and saturation
       gates) connect only to other new cells, so the rule gives them no
       position. The plan has no setup repair at all, and its slew and
       capacitance repair on touched 1.0 nets can upsize a locked 1.0 driver,
       which then overlaps its neighbours or has to move.
     - low
     - The mean is iterated eight times from the placed cells, and the
       script stops if a new cell has no placed neighbour. Every 1.0 cell is
       dont_touch during repair, so none is resized. There is no setup
       repair; the new paths are timed by the sign-off.
     - sign-off ``slack``, ``placement`` and ``frozen`` (cells moved)
   * - E12
     - The specification's read-modify-write section says that ``wmask_in`` is
       tied high through one tie cell per macro. The ECO adds tie cells, so
       this is wrong for release 1.1.
     - low
     - Fixed in the specification.
     - ``scripts/regfile_slew.sh``; the ECO run record

The counter's update table was found sound, and so was its agreement with
``STICKY``. A clear and an increment in one cycle give one, as a set wins
over a clear, so the counter is nonzero exactly when the sticky bit is set,
saturation included. Both take the flag from the ``ddc_overrange`` port
register. The read timing matches the packet unit. The header is registered
at edge 1, decoded in cycle 1 while the address selects load, ``read_q``
takes the counter at edge 3 whatever ``pkt_out_ready`` does, and the
response header is valid in cycle 3. A ``STICKY`` write clears in the cycle
after its data word. The decode of 0x0014 to 0x0017 overlaps neither
``INTERVAL`` (bits 15:2 equal to 4, so 0x0010 to 0x0013) nor the coefficients
(0x0100 to 0x017F), a write there reaches no register, and bits 31:16 read
zero. After a core reset a read in the first cycle returns zero, because the
output register is reset and no lane is framed until a SYSREF. The ID value,
its two changed bits and the count of 65 new registers agree with the RTL.
Simulation with every register cut does find the changed registers. The ID
change on ``read_q[0]`` shows on about nine of the 4,096 patterns, and the
equivalence check stands behind any miss. The new paths should meet 1 GHz by
estimate, since the flag already reaches the register file for ``STICKY`` in
1.0 and the counter adds a 16-bit saturating increment behind it. The scan
shift simulation and the floorplan check take chain lengths and inversion
from the netlist, so longer chains need no change there.

Achillea-LIN integration notes
==============================

Achillea-LIN is delivered as a hard block, ``achillea_lin``, for one channel
of the four-channel receiver. It takes the raw codes of the channel's four
sub-ADC lanes on the south edge, sends four corrected 16-bit samples per
``core_clk`` cycle to the DDC on the north edge, and is configured over a
pair of valid/ready packet streams on the west edge. Inside are 67,727 placed
cells and sixteen ``fakeregfile_64x64`` register files. The ports, registers
and packet formats are in the interface document, the arithmetic and the
unit timing in the specification. These notes give what the chip needs to
place, connect and time the block.

The block is signed off by run route-4, and every figure below comes from
route-4 at commit ``8889001`` unless another run is named. Route-4 is one
``make signoff`` from a fresh clone, continued in the same build as later
commits changed the flow's last stages. Its stages up to detailed routing
were built at ``4c6e2f2``, with the same inputs as route-3. Its ECO stage was
built at ``472f380`` and swapped eight slew-limited drivers to the SLVT
flavour of the same cell without rerouting. Its final stage, GDS, views,
sign-off and own checks ran at ``8889001``. The sign-off log ends with this
verdict::

    SIGNOFF PASS achillea_lin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks, run at the same commit, pass except the latency
band, which stays open (see Latency). Timing figures are those of the sign-off
command, or of the own checks, which time the routed netlist flat with the
views' SPEF. Figures that depend on the register files rest on their
typical-only Liberty and are estimates.

Outline and pins
----------------

The die is 219.294 x 112.320 um, with the core 2.16 um inside it. Signal
pins are 0.024 um wide and sit on the die edge, on M5 along the north and
south edges and on M4 along the west edge. The east edge has no pins. The
block uses every layer from M1 to M9 (signals up to M7, its grid on M8 and
M9). The LEF abstract obstructs all of them from x = 0 to 217.134 um over the
full height, which is the whole outline except the 2.16 um margin along the
east edge. That margin holds none of the block's wires. The chip routes
around the block and not over it.

=====  =====  ====  ========================================================  =======================================================
edge   layer  pins  ports                                                     position along the edge (um from the south-west corner)
=====  =====  ====  ========================================================  =======================================================
north  M5     70    ``ddc_sample[63:0]``                                      x 15.5 to 107.0
                    ``ddc_overrange[3:0]``                                    x 36.7 to 108.3
                    ``core_clk``                                              x 109.6
                    ``ddc_cal_freeze``                                        x 111.7
south  M5     88    ``lane0_code[17:0]``, ``lane0_clk``, ``lane0_clk_valid``  x 17.3 to 37.0, 26.6, 27.7
                    ``lane1_code``, ``lane1_clk``, ``lane1_clk_valid``        x 41.1 to 60.9, 50.5, 51.5
                    ``lane2_code``, ``lane2_clk``, ``lane2_clk_valid``        x 65.0 to 84.7, 74.4, 75.4
                    ``lane3_code``, ``lane3_clk``, ``lane3_clk_valid``        x 88.9 to 108.6, 98.2, 99.3
                    ``scan_in[8+k]``, ``scan_out[8+k]``                       x 15.2 and 16.2 for k = 0, then every 23.9
west   M4     87    ``scan_out[7:0]``, ``scan_in[7:0]``                       y 3.4 to 21.8, interleaved
                    ``scan_en``, ``rst_n``, ``sysref``                        y 23.0, 24.3, 25.5
                    ``pkt_out_ready``, ``pkt_out_valid``                      y 26.7, 27.9
                    ``pkt_out_data[31:0]``                                    y 29.1 to 67.2
                    ``pkt_in_ready``, ``pkt_in_valid``                        y 68.4, 69.7
                    ``pkt_in_data[31:0]``                                     y 70.9 to 108.9
=====  =====  ====  ========================================================  =======================================================

Each lane's clock pin sits in the middle of its 18 code pins. Within a bus
the bits are in order, bit 0 nearest the south-west corner. The positions
were read from route-4's abstract and have not moved since route-2, because
the floorplan is the same. The exact pin shapes are in the LEF abstract.

The supply pins are ten ``VDD`` and ten ``VSS`` straps on M9, 1.6 um wide and
running the full height of the core (y 2.15 to 110.17 um). ``VSS`` straps
lie at x = 4.16 um plus multiples of 21.6 um, each ``VDD`` strap 3.2 um east
of its ``VSS`` strap. The chip's grid must connect to every strap.

Clocks
------

The block has five clocks, all at 1.0 GHz in functional operation and all
asynchronous to each other: ``core_clk`` from the chip's clock tree, and the
four lane clocks ``lane0_clk`` to ``lane3_clk`` that each sub-ADC returns with
its data. Every register uses the rising edge. The block's trees are built
and balanced inside it, so the chip only has to deliver each clock to its
pin.

The table gives the clock arrival at the block's registers after the edge.
The mean is taken over the registers of each clock (register files not
included), each register's arrival taken midway between its early and late
arrival as the sign-off takes it. It includes a ``BUFx2_ASAP7_75t_R`` driving
the clock pin, as the sign-off SDC assumes for every input, and it is the
reference of every port budget below. The mean from the pin leaves out that
driver's delay but keeps its slew, as the timing models do. The late
arrivals are the earliest and latest over the clock's flops and register-file
clock pins, with the driver. They include the crossing flops that the
clock-tree stage puts early or late on purpose (specification, Latency), so
they span more than the registers that face the pins.

=============  =========  ==========  ===========  ==============  ==========  ===========  ==============
clock          registers  SS mean     SS mean      SS late         FF mean     FF mean      FF late
                          (ps)        from the     arrivals (ps)   (ps)        from the     arrivals (ps)
                                      pin (ps)                                 pin (ps)
=============  =========  ==========  ===========  ==============  ==========  ===========  ==============
``core_clk``   7,639      215.3       190.9        212.4 to 268.2  135.0       124.9        129.9 to 166.4
``lane0_clk``  151        76.9        57.7         46.2 to 88.7    46.4        37.7         24.2 to 54.5
``lane1_clk``  151        85.3        71.5         45.8 to 97.4    53.2        47.0         26.7 to 61.5
``lane2_clk``  151        80.4        59.8         49.6 to 91.8    48.0        39.2         26.3 to 55.6
``lane3_clk``  151        80.0        69.1         42.4 to 92.3    50.9        45.6         26.0 to 59.6
=============  =========  ==========  ===========  ==============  ==========  ===========  ==============

The means are the sign-off's, the means from the pin were printed by the
views flow, and the late arrivals come from the own checks' clock report.
Route-4 gives no earliest and latest midway arrival per clock.

At the chip the block's clock arrives through the chip's own tree, so the
block's registers see the chip's arrival at the pin plus the mean from the
pin. The block is timed with 30 ps of setup and 10 ps of hold uncertainty
on every clock. On route-4 the sign-off's worst setup slack is +14.6 ps at SS
in mode ``func``, inside the statistics engine, and +510.7 ps in mode
``shift``. The worst hold slack is +5.1 ps at FF in both modes.

The timing models were written with each clock pin driven at the slew that
the sign-off driver gives it (66 ps rising on ``core_clk`` and 30 to 56 ps on
the lane clocks at SS, 30 and 15 to 27 ps at FF). The models do not follow
the slew at the pin, so a clock edge much slower than that at the chip adds
delay that no view shows.

Port budgets
------------

Each budget counts from the mean clock arrival of its clock, not from the
clock pin. An input budget of 450 ps means that the data may change up to
450 ps after the clock edge has reached the block's registers on average, and
a minimum of 0 means that it must not change before then. For example, at SS
``lane0_code`` may change only between 57.7 and 57.7 + 450 = 507.7 ps after
each ``lane0_clk`` edge reaches the pin (76.9 and 526.9 ps counted from the
input of the sign-off driver). An output budget of 650 ps leaves the chip
650 ps from the pin to its capturing flop, setup included, before the next
mean arrival, and the output does not change before the mean arrival.

================================================================  ============  =========  ====================
ports                                                             clock         direction  budget (max, min)
================================================================  ============  =========  ====================
``lane{k}_code``                                                  lane k        in         450 ps, 0
``ddc_sample``, ``ddc_overrange``                                 ``core_clk``  out        650 ps, 0
``ddc_cal_freeze``                                                ``core_clk``  in         650 ps, 0
``pkt_in_data``, ``pkt_in_valid``, ``pkt_out_ready``, ``sysref``  ``core_clk``  in         400 ps, 0
``pkt_out_data``, ``pkt_out_valid``, ``pkt_in_ready``             ``core_clk``  out        400 ps, 0
``scan_in[7:0]``, ``scan_out[7:0]``                               ``core_clk``  in, out    40% of the period, 0
``scan_in[8+k]``, ``scan_out[8+k]``                               lane k        in, out    40% of the period, 0
``scan_en`` (shift mode only)                                     ``core_clk``  in         4.0 ns, 0
``rst_n``, ``lane{k}_clk_valid``                                  none          in         asynchronous
================================================================  ============  =========  ====================

The scan budgets are 400 ps in functional operation and 4.0 ns in shift mode
at 100 MHz. Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and
every output to drive 10 fF. ``rst_n`` and the clock-valid flags are
synchronized inside the block. The block bounds each of them with a 1.0 ns
``set_max_delay -ignore_clock_latency`` and no hold check, and the chip should
do the same. The timing model still carries a setup value from each of them
to its first synchronizer stage, which the chip can leave out. Bits 27 to 21
of ``pkt_in_data`` are never read and have no arcs.

The port with the least margin is ``pkt_in_data``. Its bit 13 holds by only
+5.1 ps at FF into the packet unit's word register (route-4 sign-off), so the
chip must keep the zero minimum on that bus.

Reset and clock-valid sequence
------------------------------

The block's flops have no reset pin, so every reset is synchronous and needs
its clock running. ``rst_n`` (active low) enters a two-flop synchronizer in
each of the five domains, so a domain enters reset on the second rising edge
of its clock after ``rst_n`` falls and leaves it on the second edge after
``rst_n`` rises. A reset therefore has to last at least three rising edges of
every clock, two through the synchronizer and one to reset the registers.
This minimum is derived from the design, and the testbench holds the reset
longer.

A normal start-up is:

#. Start ``core_clk`` and hold ``rst_n`` low.
#. Start each lane clock and raise its ``lane{k}_clk_valid`` once the clock is
   stable. A lane leaves its own reset on the second lane edge after both
   ``rst_n`` and its clock valid are high.
#. Release ``rst_n``. ``pkt_in_ready`` goes high in the first cycle after the
   core reset ends, and the DDC word stays zero.
#. Write ``FRAME`` (and ``CONTROL`` if needed) over the packet stream.
#. Send the first SYSREF. Every lane that has counted eight steady cycles of
   its write pointer is aligned, and its DDC field carries samples from then
   on. Lanes that become steady later are aligned on their own.

A lane can be stopped and restarted alone by taking its clock valid low, or
by stopping its clock. It is dropped within three cycles of clock valid
falling, or at the latest when its synchronized pointer has stood for three
cycles, and its DDC field is zero from eight cycles after the drop (samples
read before the drop still come out). The other lanes are untouched. When
its clock runs again with clock valid high, it is aligned again eight cycles
after its pointer runs steadily.

SYSREF and frame delay
----------------------

``sysref`` is sampled on ``core_clk`` with the packet budget (400 ps, 0), and
a rising edge counts: the pin must be sampled low on one ``core_clk`` edge and
high on the next. It is sampled during reset too, so a SYSREF that is already
high when the reset ends is not an edge.

The first SYSREF after a core reset frames the block. It applies the frame
delays written to ``FRAME``, aligns every lane that is steady at that cycle,
and releases the DDC fields from zero. Every later SYSREF applies ``FRAME``
again and checks each aligned lane against the pointer that a fresh alignment
would give. Equal pointers change nothing. A lane one step away has drifted
across a core edge since it was aligned: it keeps its running pointer, so the
stream is unbroken, and sets its ``drift`` bit in ``STICKY``. A lane further
away is realigned and sets ``slip``. With ``sysref_check_only`` set in
``CONTROL``, a SYSREF only sets these bits. The first SYSREF after a core
reset still frames the block and aligns the good lanes, and keeps the
applied frame delays (zero after reset).

The four lane clocks have independent phases, so the four samples of one
analog instant (one frame) can be captured on both sides of a ``core_clk``
edge and land in two DDC words. ``FRAME[k]`` set to 1 delays lane k by one
core cycle from the next SYSREF on, and setting it on the lanes that capture
early puts the frame back into one word. For example, if lanes 0 and 1
capture just before a core edge and lanes 2 and 3 just after it, ``FRAME`` =
``0x3`` aligns them. ``STATUS[23:20]`` shows the applied delays.

Latency
-------

A sample leaves the block 11 core cycles after the lane clock edge that
captured its code, plus the lane's frame delay (0 or 1), and the latency is
the same after every reset and every SYSREF. The sign-off bench of route-4
measured 11 cycles in every run, with a spread of 0. The limit in the
specification is 17.

The count holds for every lane phase except a band next to a core edge,
where the core takes a lane's write pointer step one cycle later than the
count says (specification, Latency). The clock-tree stage places the
decision point close to the counting edge. On route-4 the band is 18.5, 2.9,
18.4 and 13.7 ps before a core edge at SS for lanes 0 to 3 (at most 1.9% of
phases) and 5.4, 3.7, 5.3 and 5.6 ps at FF. At FF the band of lane 1 lies
after the edge, where the lane comes out one cycle earlier. On-chip
variation moves the decision points of a lane over 76 to 81 ps at SS. The
Gray pointer bits reach their first synchronizer stage at most 69.0 ps after
their launch at SS (39.4 ps at FF), with a bit skew of at most 5.6 ps,
against limits of 600 and 150 ps.

The phase simulation with route-4's offsets passes. At SS a lane comes out
in 12 cycles only for phases inside its band, and at FF lane 1 comes out in
10 cycles for phases up to 3 ps after a core edge. A lane whose phase sits in
its band can come out one cycle away from the others after an alignment, and
a lane whose phase drifts across its decision point is reported by the next
SYSREF as ``drift`` in ``STICKY`` with its stream unbroken. The chip should
read ``STICKY`` after each SYSREF and set ``FRAME`` from the lanes' phases as
above. The band stays an open item of the project.

Power and supply drop
---------------------

The block has one supply, ``VDD`` with its return ``VSS``. On the sustained
workload (the bench's workload test) at TT (0.7 V, 25 C) route-4 draws
84.32 mW, of which the sixteen register files take 55.83 mW, so about
120 mA flow in ``VDD`` and out of ``VSS``. The register files are counted
with their typical-only Liberty power plus 2 mW each, so the power and the
drop are estimates. The switching activity comes from a simulation without
cell delays, which leaves glitch power out.

====  ===========================  ======================  =============
rail  power or current (estimate)  static drop (estimate)  drop at 0.7 V
====  ===========================  ======================  =============
VDD   84.32 mW, about 120 mA       2.13%                   14.9 mV
VSS   the same current returned    2.33%                   16.3 mV
====  ===========================  ======================  =============

The sign-off computed the drop with the block's grid fed along its ten M9
straps per rail, since its configuration names no bumps. On both rails the
worst point is at the register file ``u_cal.u_accum.u_ram_l1_f3`` near the
north-east corner (x 212.9, y 96.0 um). The chip's grid and bumps add their
own drop on top of this, and the specification holds the block to 3% per
rail. Leakage at SS is several times that at TT and is not in these figures.

Scan and shift mode
-------------------

Every flop is a scan flop. Twelve chains are stitched by location, eight on
``core_clk`` and one on each lane clock, so no chain crosses a domain. The
scan flops have only an inverted output, so every hop inverts, and a chain of
odd length returns its pattern inverted.

=====  =============  ======  ========  ====================
chain  clock          length  output    pins
=====  =============  ======  ========  ====================
0      ``core_clk``   968     true      west
1      ``core_clk``   953     inverted  west
2      ``core_clk``   954     true      west
3      ``core_clk``   953     inverted  west
4      ``core_clk``   952     true      west
5      ``core_clk``   953     inverted  west
6      ``core_clk``   953     inverted  west
7      ``core_clk``   953     inverted  west
8      ``lane0_clk``  151     inverted  south, beside lane 0
9      ``lane1_clk``  151     inverted  south, beside lane 1
10     ``lane2_clk``  151     inverted  south, beside lane 2
11     ``lane3_clk``  151     inverted  south, beside lane 3
=====  =============  ======  ========  ====================

In shift mode ``scan_en`` is high and every clock runs at 100 MHz.
``scan_en`` also drives the test enable of every clock gate, so the gated
registers shift too, and it must settle within 4.0 ns of a shift edge. The
sign-off mode ``shift`` times it to the scan-enable pin of every scan flop
and every clock gate against that budget, so the ``shift`` models give the
chip its setup and hold requirement at ``scan_en``.
Capture runs with ``scan_en`` low at the functional clocks. The chain lengths
come from the stitching of route-4 and are the same as route-2's. The own
checks' shift simulation passes on route-4's final database. It shifts
12,593 cycles through all twelve chains (8,243 flops), and every chain
returns its expected length with no unknown or misplaced bit.

Views
-----

``make views`` writes the hand-off views of the routed database into the
build's ``views`` folder, and ``make signoff`` adds the Gray-bus report and
the phase simulation from the own checks. The views of route-4 were written
this way. Each corner takes three OpenROAD sessions. One extracts the
parasitics and measures the slew that the sign-off drivers give each input
pin, and one writes the models of each mode. A session holds one corner
only, because with two corners loaded the fast model takes the slow corner's
clock-to-output.

====================================  =======================================================================
view                                  how it is made
====================================  =======================================================================
``achillea_lin.lef``                  ``write_abstract_lef -bloat_occupied_layers``
``achillea_lin.gds``                  the flow's GDS, copied
``achillea_lin.v``                    ``write_verilog`` of the routed block, fill and decap cells included.
                                      The final stage renames the 16 crossing-clocking instances whose
                                      names equalled their nets' names by adding ``_cell``.
``achillea_lin_SS.spef``,             OpenRCX with the platform's rules. The rules have one model, so
``achillea_lin_FF.spef``              both files hold the same values.
``achillea_lin_MODE_CORNER.lib``      ``write_timing_model`` in mode ``func`` or ``shift`` at SS or FF, then
                                      each input's setup and hold replaced by the derated values (below)
``achillea_lin_MODE_CORNER_min.lib``  the same model with each clock-to-output table moved to the output's
                                      earliest path
``achillea_lin_func.sdc``,            ``write_sdc`` of each mode's sign-off SDC as read at SS, with each port
``achillea_lin_shift.sdc``            budget's reference register written out
``gray_bus_report.txt``               the own checks' clock report, copied. It gives skew and insertion delay,
                                      the port registers' spread, the Gray launch and bit skew and the
                                      latency band, at SS and FF.
``phase_simulation.txt``              the phase simulation, copied. It runs as RTL and with the measured
                                      offsets, nominal and at the edges of the variation window.
====================================  =======================================================================

The Liberty models are the views to time the block with. Read the late model
with ``read_liberty -max`` and the early one with ``read_liberty -min`` at the
same corner. Read alone, the late model also serves the early analysis and
then gives an output launched from several registers its latest
clock-to-output, which hides hold misses at the receiver. On route-4 the
earliest clock-to-output of ``pkt_in_ready`` at SS is 481.3 ps and its latest
662.7 ps. The models were written without the sign-off SDC's port drivers,
because ``write_timing_model`` counts a driver into every arc and the chip
counts its own driver again, and with the inputs at the slews those drivers
give. ``write_timing_model`` leaves out the derates, so each input's setup
and hold values were replaced by those of the derated paths. They carry the
block's own 5% OCV and must not be derated again. The clock-to-output tables
are without derates, and the chip derates them as the delay of any cell (5%
early and late).

Read back as the only instance of an empty top, with the chip's driver taken
to be the sign-off's, the route-4 models agree with flat timing of the routed
netlist within 3.7 ps on every port at SS (``lane2_code`` setup) and 2.3 ps at
FF, in both modes. A difference over 5 ps fails the read-back. As on
route-2, the remaining difference is the clock pin's net, which the top times
as a driver into the model's pin capacitance and the model as a wire from an
ideal ramp.

Open items and limits
---------------------

The following items are open or were not checked on route-4.

* The latency band above stays an open item in ``signoff/pending``, so the
  own checks report it as open.
* The equivalence and RTL comparisons ran with ``scan_en`` low only and do
  not compare the scan outputs. The scan paths rest on the shift simulation.
* The sign-off DRC ran on 53 of the die's 264 windows, and a full-die run was
  not made. Its 33,003 markers lie in 16 rules that the kit's stock blocks
  also break, and these were not judged.
* The kit has no LVS deck and no antenna rules. The sign-off traced the
  GDS's metal and vias to the cells' pins without extracting devices, took
  the register files as their LEF pins, and made no antenna check.
* The views are not read by the sign-off. Their only check is the read-back
  against flat timing, at SS and FF, and no TT views were made.
* The register files' power, their share of the drop and their timing rest on
  a typical-only model.
* The early model's tables are the late tables moved by the difference found
  at the sign-off load of 10 fF. The read-back checks them at that load only.
* Comparator offsets of the sub-ADCs' first stage are not calibrated out (an
  assumption of the solver, stated in the specification).

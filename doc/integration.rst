Achillea-LIN integration notes (draft)
======================================

Achillea-LIN is delivered as a hard block, ``achillea_lin``, for one channel
of the four-channel receiver. It takes the raw codes of the channel's four
sub-ADC lanes on the south edge, sends four corrected 16-bit samples per
``core_clk`` cycle to the DDC on the north edge, and is configured over a
pair of valid/ready packet streams on the west edge. Inside are 67,728 placed
cells and sixteen ``fakeregfile_64x64`` register files. The ports, registers
and packet formats are in the interface document, the arithmetic and the
unit timing in the specification. These notes give what the chip needs to
place, connect and time the block.

Every figure below comes from the route-2 ECO database (the sign-off database
of the run record *Second full pass: the grid and hold margin*, section *The
ECO*) unless another run is named. Timing figures come from flat timing of
the routed netlist with its extracted SPEF, made while the views were
checked (run record *Hand-off views and their read-back*). Figures that
depend on the register files rest on their typical-only Liberty and are
estimates.

Outline and pins
----------------

The die is 219.294 x 112.320 um, with the core 2.16 um inside it. Signal
pins are 0.024 um wide and sit on the die edge, on M5 along the north and
south edges and on M4 along the west edge. The east edge has no pins. The
block uses every layer from M1 to M9 (signals up to M7, its grid on M8 and
M9), and the LEF abstract blocks all of them over the whole outline, so the
chip routes around the block and not over it.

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
the bits are in order, bit 0 nearest the south-west corner. The exact pin
shapes are in the LEF abstract.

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

The table gives the clock arrival at the block's registers after the edge,
midway between each register's early and late arrival as the sign-off takes
it, over the registers of that clock (register files not included). The
earliest, mean and latest arrivals include a ``BUFx2_ASAP7_75t_R`` driving
the clock pin, as the sign-off SDC assumes for every input, and their mean
is the reference of every port budget below. The mean from the pin leaves
out that driver's delay but keeps its slew, as the timing models do.

=============  =========  ===================  =============  ===================  =============
clock          registers  SS (ps): earliest,   SS: mean from  FF (ps): earliest,   FF: mean from
                          mean, latest         the pin        mean, latest         the pin
=============  =========  ===================  =============  ===================  =============
``core_clk``   7,639      198.2, 215.8, 232.6  191.9          121.9, 135.5, 149.3  125.7
``lane0_clk``  151        65.7, 70.4, 74.1     56.7           39.1, 43.6, 47.3     37.4
``lane1_clk``  151        85.8, 87.4, 90.1     71.6           52.5, 53.9, 56.2     46.8
``lane2_clk``  151        68.8, 72.1, 74.8     57.3           41.5, 44.0, 46.7     37.5
``lane3_clk``  151        77.4, 78.5, 81.2     67.6           48.3, 49.4, 51.8     44.1
=============  =========  ===================  =============  ===================  =============

At the chip the block's clock arrives through the chip's own tree, so the
block's registers see the chip's arrival at the pin plus the mean from the
pin. The block was signed with 30 ps of setup and 10 ps of hold uncertainty
on every clock.

The timing models were written with each clock pin driven at the slew that
the sign-off driver gives it (65 ps rising on ``core_clk`` and 31 to 43 ps on
the lane clocks at SS, 30 and 15 to 20 ps at FF). The models do not follow
the slew at the pin, so a clock edge much slower than that at the chip adds
delay that no view shows.

Port budgets
------------

Each budget counts from the mean clock arrival of its clock, not from the
clock pin. An input budget of 450 ps means that the data may change up to
450 ps after the clock edge has reached the block's registers on average, and
a minimum of 0 means that it must not change before then. For example, at SS
``lane0_code`` may change only between 56.7 and 56.7 + 450 = 506.7 ps after
each ``lane0_clk`` edge reaches the pin (70.4 and 520.4 ps counted from the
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
by stopping its clock. Its DDC field goes to zero within four cycles and the
other lanes are untouched. When its clock runs again with clock valid high,
it is aligned again eight cycles after its pointer runs steadily.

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
``CONTROL``, a SYSREF only sets these bits.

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
the same after every reset and every SYSREF. The bench measured 11 cycles in
every run, with a spread of 0 (route-2). The limit in the specification is
17.

The count holds for every lane phase except a band next to a core edge,
where the core takes a lane's write pointer step one cycle later than the
count says (specification, Latency). The clock-tree stage places the
decision point close to the counting edge, and on the detailed-route
database of run route-3 the band is 18.5, 2.9, 18.4 and 13.7 ps before a core
edge at SS for lanes 0 to 3 (at most 1.9% of phases) and 5.4, 3.7, 5.3 and
5.6 ps at FF (lane 1 after the edge at FF, where it comes out one cycle
earlier). On-chip variation moves each decision point over about 80 ps at
SS. A lane whose phase sits in its band can come out one cycle away from
the others after an alignment, and a lane whose phase drifts across its
decision point is reported by the next SYSREF as ``drift`` in ``STICKY``
with its stream unbroken. The chip should read ``STICKY`` after each SYSREF
and set ``FRAME`` from the lanes' phases as above. These figures are not yet
from a signed database.

Power and supply drop
---------------------

The block has one supply, ``VDD`` with its return ``VSS``. On the sustained
workload (the bench's workload test) at TT (0.7 V, 25 C) it draws 84.3 mW,
of which the sixteen register files take 55.8 mW, so about 120 mA flow in
``VDD`` and out of ``VSS``. The register files are counted with their
typical-only Liberty power plus 2 mW each, so these figures are estimates.

====  ===========================  ======================  =============
rail  power or current (estimate)  static drop (estimate)  drop at 0.7 V
====  ===========================  ======================  =============
VDD   84.3 mW, about 120 mA        2.13%                   14.9 mV
VSS   the same current returned    2.33%                   16.3 mV
====  ===========================  ======================  =============

The sign-off computed the drop with the block's grid fed along its M9
straps, since its configuration names no bumps. The chip's grid and bumps
add their own drop on top of this, and the specification holds the block to
3% per rail. Leakage at SS is several times that at TT and is not in these
figures.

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
registers shift too, and it must settle within 4.0 ns of a shift edge.
Capture runs with ``scan_en`` low at the functional clocks. The chain lengths
come from the stitching of route-2, and a shift simulation passed through
every chain of the route-2 database before its ECO, which changed no scan
net.

Views
-----

``make views`` writes the hand-off views of the signed database into the
build's ``views`` folder. Each corner takes three OpenROAD sessions: one
extracts the parasitics and measures the slew that the sign-off drivers give
each input pin, and one writes the models of each mode. A session holds one
corner only, because with two corners loaded the fast model takes the slow
corner's clock-to-output.

====================================  =======================================================================
view                                  how it is made
====================================  =======================================================================
``achillea_lin.lef``                  ``write_abstract_lef -bloat_occupied_layers``
``achillea_lin.gds``                  the flow's GDS, copied
``achillea_lin.v``                    ``write_verilog`` of the routed block, fill and decap cells included
``achillea_lin_SS.spef``,             OpenRCX with the platform's rules. The rules have one model, so
``achillea_lin_FF.spef``              both files hold the same values.
``achillea_lin_MODE_CORNER.lib``      ``write_timing_model`` in mode ``func`` or ``shift`` at SS or FF, then
                                      each input's setup and hold replaced by the derated values (below)
``achillea_lin_MODE_CORNER_min.lib``  the same model with each clock-to-output table moved to the output's
                                      earliest path
``achillea_lin_func.sdc``,            ``write_sdc`` of each mode's sign-off SDC as read at SS, with each port
``achillea_lin_shift.sdc``            budget's reference register written out
====================================  =======================================================================

The Liberty models are the views to time the block with. Read the late model
with ``read_liberty -max`` and the early one with ``read_liberty -min`` at the
same corner. Read alone, the late model also serves the early analysis and
then gives an output launched from several registers its latest
clock-to-output, up to 115 ps too late at SS on ``pkt_in_ready``, which hides
hold misses at the receiver. The models were written without the sign-off
SDC's port drivers, because ``write_timing_model`` counts a driver into every
arc and the chip counts its own driver again, and with the inputs at the
slews those drivers give. ``write_timing_model`` leaves out the derates, so
each input's setup and hold values were replaced by those of the derated
paths: they carry the block's own 5% OCV and must not be derated again. The
clock-to-output tables are without derates, and the chip derates them as the
delay of any cell (5% early and late).

Read back as the only instance of an empty top, with the chip's driver taken
to be the sign-off's, the models agree with flat timing of the routed netlist
within 3.3 ps on every port at SS and 2.5 ps at FF, in both modes. The
remaining difference is the clock pin's net, which the top times as a driver
into the model's pin capacitance and the model as a wire from an ideal ramp.

What is not signed off
----------------------

* The design as a whole: the clean-checkout ``make signoff`` that would make
  the route-2 ECO result the sign-off of record has not been run end to end.
* The latency band above, which stays an open item.
* The sign-off DRC ran on 53 of the die's 264 windows; a full-die run was not
  made.
* The views: the sign-off does not read them. Their only check is the
  read-back against flat timing, at SS and FF, and no TT views were made.
* The register files' power, their share of the drop and their timing rest on
  a typical-only model.
* The early model's tables are the late tables moved by the difference found
  at the sign-off load of 10 fF. The read-back checks them at that load only.
* Comparator offsets of the sub-ADCs' first stage are not calibrated out (an
  assumption of the solver, stated in the specification).

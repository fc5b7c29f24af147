Hand-off views and their read-back
==================================

The hand-off views were written from the route-2 ECO database
(``6_final.odb`` of the main build, made by the flow of ``ff1e0c1`` through
the ECO and final stages) with ``flow/views.tcl``, one session per corner and
step on 3 threads, the two corners side by side. A corner took about
nine minutes: 2.5 for the extraction step and a little over three for each
mode. The views were written into a work folder, not into the main build,
and the GDS copy of ``make views`` was not run. The read-back
``scripts/view_compare.sh`` then timed each Liberty model as the only
instance of an empty top against flat timing of the routed netlist with the
corner's SPEF, at SS and FF in both modes (5.5 minutes, two sessions at a
time on 3 threads each).

First models
------------

The first models came straight from ``write_timing_model``, with the
sign-off SDC read less its port drivers. Their read-back failed 44 of the 48
rows at SS in mode func, every one of them on the optimistic side::

    group            clock      check      ports     model      flat     diff port diff
    lane1_code       lane1_clk  hold          18       2.8      15.4    -12.7    -16.9
    pkt_in_data      core_clk   setup         25     110.0     136.5    -26.5    -27.8
    ddc_sample       core_clk   output_max    64     422.0     431.0     -9.0     -9.1
    pkt_in_ready     core_clk   output_min     1     596.8     481.4    115.5    115.5

There were three causes.

* ``write_timing_model`` sets the derates aside while it writes: a model
  written after ``unset_timing_derate`` was the same file. Each input's setup
  and hold value therefore lacked the block's 5% OCV on the data and clock
  paths, up to 27.6 ps in mode func at SS (39.9 ps on ``scan_en`` in mode
  shift). The chip cannot add it, because a cell derate does not touch a
  check arc.
* Without a driver the pins saw an ideal ramp. The root buffer of each clock
  tree then switched earlier than behind the sign-off's ``BUFx2``:
  ``ddc_sample[29]`` came out 9.6 ps early, and ``lane0_code[16]`` had its
  setup value 6.6 ps too high and its hold value 6.5 ps too low.
* The model has one clock-to-output arc an output, the latest, which the top
  then derates for the early analysis too. ``pkt_in_ready`` is launched by the
  core reset synchronizer (672 ps at SS) and by the packet unit's
  ``in_ready_q`` (481 ps), so the top saw its earliest change 115 ps late. A
  second, early arc in the same library did not help: OpenSTA keeps one arc
  between two pins, and the early analysis did not change.

The views flow now measures each input's slew under the sign-off driver in
the extraction session and sets it on the pins of the model sessions,
replaces every input's setup and hold value by that of the derated paths, and
writes a second library per mode and corner for ``read_liberty -min``, whose
clock-to-output tables are moved by each output's earliest less latest
arrival without derates. Its report records each model, for example::

    achillea_lin_func_SS: 452 check values replaced by the derated ones (largest change 27.6 ps),
      228 clock-to-output tables shifted in achillea_lin_func_SS_min
    achillea_lin_func_SS: mean clock arrival from the pin, core_clk 191.9 ps, lane0_clk 56.7 ps,
      lane1_clk 71.6 ps, lane2_clk 57.3 ps, lane3_clk 67.6 ps

The read-back failed once more on the way. With the mean clock arrival
computed between reading the SPEF and writing the model, every
clock-to-output of ``core_clk`` came out 30 to 40 ps late (``ddc_sample``
469.2 ps against 431.0 flat at SS): ``write_timing_model`` took the derated
arrivals of that search, although it sets the derates aside. The means are
now taken after the model is written, and the script says why.

Delivered models
----------------

Every port of every mode and corner now reads within 3.3 ps of flat timing.
The largest difference of any one port, model less flat (ps):

.. list-table::
   :header-rows: 1

   * - check
     - first models, func SS
     - func SS
     - shift SS
     - func FF
     - shift FF
   * - input setup
     - -8.2 to -27.8
     - -2.1 to -3.3
     - -2.1 to -3.3
     - -1.0 to -2.5
     - -1.0 to -2.5
   * - input hold
     - -12.3 to -26.1
     - -2.3 to +1.6
     - -2.3 to +1.6
     - 0.0 to +1.9
     - 0.0 to +1.9
   * - clock-to-output, late
     - -7.2 to -9.3
     - -0.2 to +1.6
     - -0.2 to +1.6
     - -0.2 to +1.7
     - -0.2 to +1.7
   * - clock-to-output, early
     - +1.3 to +115.5
     - +1.7 to +3.0
     - +1.7 to +3.0
     - +0.6 to +2.1
     - +0.6 to +2.1

The two modes give the same values on every port they share, since both
time the same paths at the ports and only the budgets differ. Mode shift
adds ``scan_en`` (setup 600.0 ps in the model against 602.8 flat at SS).
Not timed in either are the asynchronous ``rst_n`` and clock-valid flags, the
seven unread ``pkt_in_data`` bits, and ``scan_en`` in mode func, which is held
at 0.

The rest is the clock pin's net. Flat timing drives it through the
``BUFx2`` into its extracted resistance. The top times it in two parts, the
driver into the model's lumped pin capacitance (27.95 ps late on
``core_clk`` at SS, against 31.39 ps flat) and the wire inside the model from
an ideal ramp, whose tree latency came out 5.5 ps longer than flat. The
clock therefore reaches the block's registers 1.5 to 3 ps later at the top,
which the table shows as setup values too low and hold and clock-to-output
values too high by that much. The difference is smaller at FF.

A difference over 5 ps fails the read-back. The boundary net accounts for
3.5 ps at most, and 5 ps stays under the 6.0 ps hold slack at FF, so a model
error that could hide a hold miss at the top fails.

Bad inputs
----------

``scripts/view_compare.sh --selftest`` runs the SS func comparison three
times against one flat session. The SS models pass, the FF models fail, and
an SS model with the setup values of ``lane2_code[5]`` moved by -15 ps
(``tests/cases/view_compare_bad_arc.sh``) fails on that port alone::

    selftest: good model, PASS as expected
    selftest: wrong model, FAIL as expected
    ddc_overrange    core_clk   output_max     4     275.8     461.0   -185.2   -185.2  ddc_overrange[3] FAIL
    selftest: edited model, FAIL as expected
    lane2_code       lane2_clk  setup         18     162.1     164.7     -2.6    -17.7  lane2_code[5]    FAIL

The edited port does not move its group's worst value, which is why the table
also carries the largest difference of any one port.

Worst paths
-----------

``scripts/worst_paths.tcl`` lists the ten worst setup endpoints of each path
group at SS and hold endpoints at FF, in mode func with the views' SPEF.

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS (ps)
     - what limits it
     - hold at FF (ps)
     - what limits it
   * - ``core_clk``
     - +15.5
     - the statistics engine's cube product into the accumulation word
       (``u_cal.u_stats.u_cube.product_q[1]`` to ``write_bit[48..62]``): 26
       cells, 917 ps with the clock-to-output, no cell over 51 ps and no wire
       over 2.3 ps, launched 32.5 ps after the capture (OCV included). Next
       is the cube coefficient product of ``u_corr2`` (+17.1, 26 cells).
     - +6.0
     - ``pkt_in_data`` into ``u_packet.word_q`` (bits 13 to 17): one input
       buffer and 18 ps of wire, captured 22 ps after the reference
       register that the zero minimum budget counts from. Scan hops follow
       at +12.3.
   * - ``lane0_clk``
     - +353.1
     - the code inputs, two cells, with the 450 ps budget
     - +17.4
     - the code inputs into the slot registers, captured about 10 ps after
       the reference register; scan hops from +18.3
   * - ``lane1_clk`` to ``lane3_clk``
     - +271.5 to +276.8
     - the code inputs, each behind a hold buffer of about 105 ps
       (``HB4xp67``) from the hold repair
     - +17.3 to +17.8
     - as ``lane0_clk``
   * - Gray pointers (path delay)
     - +428.0
     - ``u_rx3.wr_gray_q[2]`` to its first synchronizer stage, against the
       600 ps bound
     - -
     - no hold check (false path)

The setup and hold figures are the sign-off's (+15.5 and +6.0 ps), and every
group is limited by logic depth or by where its port registers sit in the
tree, not by wires.

On the sign-off of record
-------------------------

``make signoff`` wrote the views of route-4 (commit ``8889001``) into the
build's ``views`` folder in 593 s on 8 threads, and the own checks read
them back the same way. Every row passed in both modes at both corners.
The largest difference of any one port is 3.7 ps at SS (``lane2_code[0]``
setup, the model 3.7 ps optimistic) and 2.3 ps at FF, against 3.3 and 2.5 ps
on route-2 ECO. The cause is the one above, the clock pin's net, and it
leaves 1.3 ps of the 5 ps limit::

    group            clock      check      ports     model      flat     diff port diff  worst port       result
    lane2_code       lane2_clk  setup         18     155.0     158.7     -3.6     -3.7  lane2_code[0]    PASS
    pkt_in_ready     core_clk   output_min     1     481.3     478.4      2.9      2.9  pkt_in_ready     PASS

Not checked
-----------

* No TT views were written or read back.
* The sign-off does not read the views. The LEF abstract and the netlist were
  read back only as the model's outline and the top's ports, and no chip-level
  LVS or DRC has used the abstract.
* The models are scalar in the pins' slews. The read-back takes the chip's
  driver to be the sign-off's ``BUFx2``, and another driver was not tried.
* The early models were checked at the sign-off load of 10 fF only.
* The main build's ``6_final.gds`` predates the ECO database, since the ECO
  database's GDS was merged in a clone. ``make views`` copies the GDS of the
  build it runs in, so it must follow the GDS stage.

Worst paths of the sign-off of record
=====================================

``make worst-paths`` ran ``scripts/worst_paths.tcl`` on route-4's final
database (commit ``8889001``) in mode ``func``, with the views' SPEF, one
session a corner. It lists the ten worst setup endpoints of each path group
at SS and the ten worst hold endpoints at FF. The generated lists are
``route_4_worst_paths_SS.txt`` and ``route_4_worst_paths_FF.txt`` beside
this file. Their worst values equal the sign-off command's (+14.6 ps setup,
+5.1 ps hold).

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS (ps)
     - what limits it
     - hold at FF (ps)
     - what limits it
   * - ``core_clk``
     - +14.6
     - The statistics engine's cube product into the accumulation word
       (``u_cal.u_stats.u_cube.product_q[1]`` to ``write_bit[48..62]``), 26
       cells and 918 ps with the clock-to-output. No cell is over 48 ps and
       no wire over 2.3 ps, and the launch is 32 ps after the capture (OCV
       included). Tenth is the solver's addend select (+16.7 ps, 14 cells).
     - +5.1
     - ``pkt_in_data[13]`` and ``[17]`` into ``u_packet.word_q``, one input
       buffer and 18 ps of wire, captured 23 ps after the reference that the
       zero minimum budget counts from. Next come the Gray synchronizers'
       stage 1 to stage 2 scan hops (+9.1 to +9.3 ps), which carry no hold
       cells on purpose to keep the resolution time, then ``ddc_cal_freeze``.
   * - ``lane0_clk`` to ``lane3_clk``
     - +272.5 to +278.4
     - The code inputs into the slot registers, each behind a hold buffer
       of about 102 ps (``HB4xp67``) from the hold repair, against the 450 ps
       budget.
     - +15.8 to +19.1
     - The code inputs into the slot registers through their input buffer
       or the enable's AO21, captured about 10 ps after the reference
       register.
   * - Gray pointers (path delay)
     - +510.7
     - ``u_rx2.wr_gray_q[1]`` to its first synchronizer stage through its
       private inverter, against the 600 ps bound.
     - -
     - No hold check (false path).

Every group is limited by logic depth, by the hold buffers that the port
budgets' zero minimum needs, or by where its port registers sit in the tree,
and none by a wire.

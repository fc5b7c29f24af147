Second full pass: the grid and hold margin
==========================================

Run route-2 rebuilt the block with ``make final`` and the flow as committed
in ``ff1e0c1`` (RTL ``da9cd2d``), with two changes from route-1: M7 straps at a
5.4 um pitch in place of 21.6 um, and a 20 ps hold margin at global route.
Synthesis, placement, stitching and the clock trees came out as in route-1
(the same 5_place slack, chains and tree). Global routing added more hold
buffers (3,143 endpoints below the margin) and took 32 minutes; detailed
routing took 72 minutes and ended clean.

The ECO stage then found six nets over its 10% slew margin and no setup or
hold miss, and its reroute was still running when the sign-off had to be
taken. The signed database is therefore the detailed-route database with
fill and GDS (``flow/final.tcl`` on ``6_3_detail_route.odb``), without the
ECO. ``signoff run signoff/achillea_lin.toml --record`` on it took 16
minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - checks passed
     - 24
     - 26
   * - setup slack, SS
     - +6.1 ps
     - +15.5 ps
   * - hold slack, FF
     - -5.4 ps (4 endpoints)
     - +6.4 ps
   * - slew over 320 ps
     - 27 pins at SS, 23 at FF
     - 2 pins at SS (324.5 and 321.9 ps)
   * - static IR drop
     - 5.08% VDD, 5.11% VSS
     - 2.13% VDD, 2.33% VSS
   * - placed cells, cell area
     - 64,692, 9,126 um2
     - 67,723, 9,436 um2
   * - utilization
     - 55.7%
     - 57.0%
   * - power (TT, sustained workload)
     - 84.1 mW, macros 55.8 mW
     - 84.3 mW, macros 55.8 mW
   * - wire
     - 495 mm
     - 497 mm
   * - DRC, LVS, routing
     - clean
     - clean

The run's summary lines, less its notes and the lock line::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 48 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  macros       7 of 7 items passed, 90 s
    PASS  bench        19 of 19 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  crossings    6 of 6 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  parasitics   3 of 3 items passed, 254 s
    FAIL  electrical   11 of 13 items passed, 254 s
            fail slew/func/SS: 2 pins over; worst _097637_/A2 0.3245 ns (at most 0.32), _096606_/A2 0.3219 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst _097637_/A2 0.3245 ns (at most 0.32), _096606_/A2 0.3219 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 260 s
    PASS  corners      11 of 11 items passed, 264 s
    PASS  lvs          7 of 7 items passed, 489 s
    PASS  gatesim      24 of 24 items passed, 596 s
    PASS  exceptions   3 of 3 items passed, 641 s
    PASS  constrained  19 of 19 items passed, 642 s
    PASS  clocks       34 of 34 items passed, 642 s
    PASS  sdc          26 of 26 items passed, 642 s
    PASS  power        7 of 7 items passed, 815 s
    PASS  rtl          6 of 6 items passed, 860 s
    PASS  mutants      2 of 2 items passed, 904 s
    PASS  drc          3 of 3 items passed, 924 s
    PASS  routing      6 of 6 items passed, 931 s
    PASS  ir           2 of 2 items passed, 989 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL achillea_lin (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The result is SIGNOFF FAIL with one failing check, ``electrical``: the two
pins over the slew limit in both modes at SS. They are listed in
``signoff/pending``. Every other check that ran passes: design, bench,
coverage (100% lines and branches), mutants (27 of 30, 20 of 20), gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained,
exceptions and goals. The record check wrote its first row to
``runs/signoff.csv``. The run was made in a separate clone of the same
commit while the ECO stage kept the main build busy; there the lock
check had no locked copy to compare with and was not applicable. It passed
in route-1, and the limits file has not changed since.

Sign-off's clock figures at SS: mean insertion 217 ps, skew 34 ps, port
registers within 15.5 ps of their mean, clock slew 24 ps at TT. The register
files take 55.8 of the 84.3 mW (66%), an estimate because their Liberty is
typical only and each is counted with 2 mW on top of it.

Own checks on the same database: the scan shift passes through all twelve
chains, the SLVT share is 5.1%, utilization 56.8% (cells and macros over the
core), and the four-state reset simulation passes. ``scripts/clock_report.sh``
with the sign-off's SPEF::

    corner clock     sinks  earliest  latest   skew
    ss     core_clk   7671     214.0   253.2   39.2
    ff     core_clk   7671     131.3   161.2   29.9
    ss     lane1_clk   151      92.7    97.6    4.9

    corner lane   launch  bit skew   band  band %
    ss     lane3   138.5      58.6  119.1   11.9%
    ff     lane3    74.7      33.5   63.2    6.3%

Port registers stay within 14 ps of their clock's mean in ``core_clk`` and
5.5 ps in the lanes. The latency band is listed in ``signoff/pending``.

The ECO
-------

The ECO stage then finished: 5 buffers and 1 resize on six nets, 21 nets
rerouted, no setup or hold change, and a reroute of 34 minutes on 8 threads
that ended clean. Its database went through ``flow/final.tcl`` and the GDS
merge in a second clone of ``67cf11c`` while the main build was busy, and
``signoff run signoff/achillea_lin.toml`` on it gave::

    PASS  electrical   13 of 13 items passed, 249 s
    PASS  slack        36 of 36 items passed, 254 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS achillea_lin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The worst slew is now 284 ps at SS, setup +15.5 ps at SS and hold +6.0 ps at
FF, with 67,728 placed cells, IR 2.13% and 2.33%, and 84.3 mW. Lock did not
apply in that clone, as above. The own checks were run on the database
before the ECO, whose eight changed cells touch no clock or scan net.

Next: run ``make signoff`` from a clean checkout, which rebuilds this
database through the ECO stage and makes the sign-off of record.

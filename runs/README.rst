Runs
====

One row for each run of the flow. WNS and TNS are setup at SS with 5% OCV
and 30 ps uncertainty, hold at FF; ideal clocks before the tree, and the
sign-off's own extraction once routed. Records of the runs that decided
something are beside this file. Cell area counts the macros, as
``report_design_area`` does, and leaves out fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - rw10, rw12, rw14
     - a9d3f36
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 8,089 / 9,052 / 10,060
     - residue_width.rst
   * - place-1
     - 1cf85eb
     - placement
     - -95.1
     - -1.24
     - -10.9
     - -
     - -
     - 12,915
     - place_1.rst
   * - place-2
     - da9cd2d
     - placement
     - 0 (+16.3)
     - 0
     - -8.6
     - -
     - -
     - 12,527
     - place_2.rst
   * - route-1
     - da9cd2d
     - GDS, full sign-off
     - +6.1
     - 0
     - -5.4
     - 0
     - 0
     - 12,928
     - route_1.rst
   * - route-2
     - da9cd2d
     - GDS, full sign-off
     - +15.5
     - 0
     - +6.4
     - 0
     - 0
     - 13,239
     - route_2.rst
   * - route-2 ECO
     - da9cd2d
     - GDS, SIGNOFF PASS
     - +15.5
     - 0
     - +6.0
     - 0
     - 0
     - 13,240
     - route_2.rst
   * - route-3
     - da9cd2d
     - detailed route; ECO reroute stopped (DRT-1231)
     - +14.6
     - 0
     - +8.9
     - 0
     - 0
     - -
     - route_3.rst
   * - route-4
     - 8889001
     - GDS, SIGNOFF PASS (sign-off of record)
     - +14.6
     - 0
     - +5.1
     - 0
     - 0
     - 13,239
     - route_4.rst
   * - eco-1
     - 1726201
     - release 1.1 by ECO on route-4: routed, GDS, views; sign-off 28 passed, SIGNOFF FAIL on the goal nets_rerouted alone (1,646 against 1,500), since listed as pending
     - +12.3
     - 0
     - +5.8
     - 0
     - 0
     - 13,322
     - eco_1.rst
   * - eco-2
     - 1726201
     - release 1.1 from a clean checkout on 1.0's clean-rebuilt stages: SIGNOFF OPEN, 28 passed, open: goals (nets_rerouted 1,644)
     - +12.1
     - 0
     - +6.1
     - 0
     - 0
     - 13,322
     - eco_1.rst
   * - eco-3
     - 87348a6 with the load-buffer rule of the next commit
     - release 1.1 in the working build, load buffers by timing (22): routed with 0 router violations and the final stage run; sign-off not finished (machine replaced); 1,507 differing nets by an own DEF comparison, still over 1,500
     - - (estimate +14.2)
     - -
     - -
     - 0
     - 0 (router)
     - -
     - eco_1.rst
   * - eco-4
     - 59a77e9
     - release 1.1 from a fresh clone with an empty build/, through 1.0 and the ECO: SIGNOFF FAIL, 27 passed; failed: electrical (slew 361 ps at SS on a hold-cell net that took a new load) and goals (only the pending row of the now met rerouted-net goal, 1,451 against 1,500)
     - +14.7
     - 0
     - +6.0
     - 0
     - 0
     - -
     - eco_5.rst
   * - eco-5
     - 0754e3b
     - release 1.1, the same clone after the hold-cell fix, ECO stages from placement: SIGNOFF PASS achillea_lin_eco, 29 passed; frozen 7 of 7, 595 cells added, 1,389 nets rerouted; the sign-off of record of release 1.1 without the solver repair
     - +14.8
     - 0
     - +5.1
     - 0
     - 0
     - 13,302
     - eco_5.rst
   * - eco-6
     - 4699a25
     - release 1.1 with the solver repair: release 1.0 from an empty build, the ECO with the repaired patch; first sign-off FAIL on crossings only (the reset crossing listed for func alone, with the SE pins free in shift), 28 passed
     - +14.5
     - 0
     - +4.5
     - 0
     - 0
     - 13,301
     - eco_6.rst
   * - eco-6 sign-off
     - 97df46c
     - the same build, every stage unchanged, sign-off and own checks again: SIGNOFF PASS achillea_lin_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; frozen 7 of 7, 618 cells added, 1,487 nets rerouted; the sign-off of record of release 1.1
     - +14.5
     - 0
     - +4.5
     - 0
     - 0
     - 13,301
     - eco_6.rst

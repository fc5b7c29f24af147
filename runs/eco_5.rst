ECO-4 and ECO-5: release 1.1 from an empty build
================================================

Both runs went from a fresh clone with an empty ``build/`` through release
1.0 and the ECO, on one machine, in one working session. ECO-4 ran the
scripts of ``59a77e9`` and failed one sign-off check (slew at SS on one net
that the ECO loaded); the fix went into ``26110ad``, the pending row of the
met rerouted-net goal came out in ``0754e3b``, and the same clone, pulled to
``0754e3b``, ran ``make signoff-eco`` again as ECO-5. Make reran only the
ECO stages whose inputs changed (placement onward); release 1.0's stages and
the ECO's synthesis and cones stayed as ECO-4 built them from nothing.

Release 1.0 from nothing
------------------------

``make global-route NUM_CORES=14`` then ``make final NUM_CORES=8`` (the
stages before detailed routing give the same result at any thread count;
detailed routing runs at 8 threads, as in route-4):

==============  ==========  ================================================
stage           time (s)    note
==============  ==========  ================================================
synthesis       263
floorplan, PDN  16, 68
scan, global    3, 1,314
placement
placement,      140, 59
stitch
clock tree      330
global route    1,798
detailed route  3,779       8 threads, peak 22.7 GB; 0 violations
ECO (1.0's      443         worst setup +14.6 ps, hold +8.9 ps (flow's RC)
timing repair)
final           17
GDS, views      34, 758     views for ``make eco-selftests``
==============  ==========  ================================================

The worst setup slack after 1.0's ECO stage, +14.6 ps, is route-4's; the
1.0 netlist and DEF were not compared byte for byte with route-4's in this
run (route-4's files were not on this machine).

ECO-4 (scripts of ``59a77e9``)
-------------------------------

``make signoff-eco NUM_CORES=12`` (the ECO's synthesis had run beside 1.0's,
251 s):

==================  ==========================================================
stage               ECO-4
==================  ==========================================================
cones               45 s: 494 gates and 65 flops added, 95 cells removed
placement           132 s: 258 new pins moved to another copy of their
                    signal, 18 of them to a shared copy within 10 um of the
                    nearest; 65 flops in chain 4 on 19 ``core_clk`` leaves
                    (at most four each); 24 write-mask ties
repair              253 s: 21 load buffers, 2 hold cells, 969 nets to route
route               2,066 s, 12 threads, peak 26.0 GB: 5,850, 1,030, 825,
                    118, 0 violations in five passes; no antenna violation
final, GDS, views   20 s, 33 s, 446 s
==================  ==========================================================

Sign-off (``signoff run signoff/achillea_lin_eco.toml --record`` beside the
own checks)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst eco11_g418/A1 0.3612 ns (at most 0.32), u_corr3.w1_q[63]$_SDFFE_PN0P_/SI 0.3603 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; ...
    PASS  frozen       7 of 7 items passed
    FAIL  goals        7 of 8 items passed
            fail pending/nets_rerouted: nothing fails under the pending row achillea_lin_eco:goals:nets_rerouted: remove the row
    SIGNOFF FAIL achillea_lin_eco (not signed off): 27 passed; failed: electrical, goals;
      not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check counted 606 cells added, 95 removed, 0 resized, 0 moved
and **1,451 nets rerouted**, within the goal of 1,500 stated before the
first detailed route; the goal item passed, and the goals check failed only
because the pending row for it still stood. An own DEF comparison (not
kept) read 1,458: 606 new nets, 95 removed, 363 1.0 nets whose pins
changed and 394 1.0 nets that the router moved. Setup +14.7 ps at SS, hold
+6.0 ps at FF, 84.46 mW, IR drop 2.13% VDD and 2.33% VSS; every own check
passed but ``latency_band``.

The three pins over the slew limit are one net: the output of
``hold10340`` (HB4xp67), which 1.0's hold repair put before the scan input
of ``u_corr3.w1_q[63]``. It is a delayed copy of a ``u_corr3`` weight bit,
and the copy choice gave it to a new OA22 gate of the read path 32 um away.
The load-buffer rule reads slew with the placement estimate, which put
the net under 200 ps; routed, it read 361 ps at SS. 32 new pins in all sat
on copies driven by hold cells. The next worst slew at SS after these was
296.5 ps, on a 1.0 pin.

The fix (``26110ad``, ``eco/eco.tcl``): a new pin takes no copy driven by a
hold cell while its signal has another copy. Such a copy exists to delay
one short path, and its driver is the weakest of the group.

ECO-5 (scripts of ``26110ad``, pending list of ``0754e3b``): the sign-off of record
-----------------------------------------------------------------------------------

The clone, pulled to ``0754e3b``, ran ``make signoff-eco NUM_CORES=12``.
Make found release 1.0's stages and the ECO's synthesis and cones unchanged
and ran placement onward:

==================  ==========================================================
stage               ECO-5
==================  ==========================================================
placement           134 s: 229 new pins moved to another copy of their
                    signal, 18 of them to a shared copy; 32 kept off a
                    nearer copy driven by a hold cell, and no new pin on a
                    hold-cell copy (a query of the placed database, run
                    once); 65 flops in chain 4 on 19 leaves; 24 write-mask
                    ties
repair              256 s: 10 load buffers (ECO-4: 21), 2 hold cells,
                    935 nets to route; setup +16.9 ps, hold -12.9 ps
                    (placement estimate; the hold figure is 1.0's untouched
                    register-file write-data paths, as in every ECO run)
route               2,248 s, 12 threads, peak 25.4 GB: 5,828, 1,023, 831,
                    129, 7, 0 violations in six passes; no antenna
                    violation
final, GDS, views   19 s, 37 s, about 450 s
sign-off            about 980 s beside the own checks
==================  ==========================================================

The sign-off command, with the locked limits applying and ``--record``::

    PASS  electrical   13 of 13 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 95 changes
            note: clock_tree: frozen.except allows 65 changes
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS achillea_lin_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed: lock, placement, size, grid, structure, macros, bench
(19 runs), crossings, design, coverage, parasitics, electrical, slack (36
items), equiv, corners, mutants, frozen, gatesim (24 items), lvs, rtl,
exceptions, clocks, constrained, sdc, power, drc, ir, routing, goals.
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no rebuilt view
is listed), ``levels`` (no hardened block inside) and ``faults`` (no fault
is listed) had nothing to judge; ``record`` wrote the 17 figures to
``runs/signoff.csv``, committed in ``8f100d7``. The make's own exit code was
not captured (it ran in the background with its output to a file); its
log ends with the verdict above, and the own checks' results follow.

The own checks on the same database (``make own-checks-eco``, inside the
make)::

    four_state_reset PASS     scan_shift PASS       clock_skew PASS
    port_registers PASS       gray_bus PASS         latency_band OPEN
    register_clocks PASS      phase_simulation PASS view_compare PASS
    design_stats PASS         regfile_slew PASS     max_delay PASS

``latency_band`` stays on the pending list; on 1.1 it reads 18.8 ps at SS
(1.9% of phases, lane 0) and 5.6 ps at FF (0.6%, lane 3), against route-4's
18.5 ps and 5.6 ps.

The ECO's targets, stated before its first detailed route (run eco-1):

=============================  =========================  ==============================
target                         bound                      ECO-5
=============================  =========================  ==============================
1.0 cells moved                0                          0
cells added                    at most 1,678 (2 x 839)    595
nets rerouted                  at most 1,500              1,389
=============================  =========================  ==============================

An own DEF comparison (the same short script as for ECO-4, not kept) reads
1,397: 595 new nets, 95 removed, 340 1.0 nets whose pins changed and 367
that the router moved.

Before and after
----------------

1.0 is route-4's sign-off of record (the same figures came from this
session's rebuild where it was read); 1.1 is ECO-5. Figures that rest on the
register files' typical-only model (power, IR drop, paths through the
macros) are estimates.

================================  =======================  ===========================
figure                            1.0 (route-4)            1.1 (ECO-5)
================================  =======================  ===========================
cells added / removed / resized   -                        595 / 95 / 0 (559 patch
                                                           cells, 24 write-mask ties,
                                                           10 load buffers, 2 hold
                                                           cells)
base-layer cells changed          -                        690 (all-layer ECO, no
                                                           spare cells in 1.0)
nets rerouted                     -                        1,389
synthesized cells                 64,172                   64,341
cell area (flow, with macros)     13,239 um2               13,302 um2 (after repair)
utilization (own check)           57.0%                    57.0%
setup, SS (func)                  +14.6 ps                 +14.8 ps, the same 1.0 path
hold, FF                          +5.1 ps                  +5.1 ps, ``pkt_in_data[13]``
worst slew (limit 320 ps)         303.2 ps at FF           311.3 ps at SS (``_075064_/C``,
                                                           a 1.0 net of 102 loads that
                                                           took four new loads);
                                                           303.2 ps at FF, route-4's pin
clock skew, ``core_clk`` at SS    56 ps                    53.6 ps over 7,736 sinks
IR drop (estimate)                2.13% VDD, 2.33% VSS     2.13% VDD, 2.33% VSS
power (estimate)                  84.3 mW                  84.46 mW
wire length                       496,874 um               506,320 um
counters' worst setup, SS         -                        +217.5 ps, ``count_q[0]`` to
                                                           ``count_q[9]``
counters' worst hold, FF          -                        +8.0 ps, ``count_q[62]`` to
                                                           ``count_q[48]``
register-file inputs over 227 ps  320 of 2,304 (up to      none; worst 155.8 ps at both
                                  369.4 ps)                corners (``wmask_in[0]`` of
                                                           ``u_ram_l2_f0``)
================================  =======================  ===========================

The counters' paths are from ``scripts/eco_paths.tcl`` (the flow's ``func``
constraints, propagated clocks, the views' SPEF, no OCV derate), run by
hand on ECO-5's database for this record; the sign-off's slack check covers
them with the rest.

Weakness found
--------------

The load-buffer rule and the repair read slew with the placement estimate,
which put ECO-4's hold-cell net under 200 ps where the routed net read
361 ps. Leaving hold-cell copies out removed that net, but the estimate is
still what decides: the worst routed slew at SS is now 311.3 ps on a 1.0
net that took four new loads (8.7 ps from the limit). A repair pass on the
routed ECO database with the view parasitics would close that gap; none is
written.

``make eco-selftests``
----------------------

Run as a whole in the same clone (on ECO-4's cones and 1.0's views), it
passed: the cone check with one gate dropped failed as it must (patched
netlist differs at 4 points), ``scripts/regfile_slew.sh --selftest`` failed
on a 10 ps limit (2,192 pins over at each corner) and on a missing SPEF,
and ``scripts/max_delay.py --selftest`` failed on a copy of the ``func``
SDC with a max delay raised to 1.2 ns.

Release run
-----------

``signoff run signoff/achillea_lin_eco.toml --release --out
build/signoff/eco_release`` in the same clone at ``8f100d7`` (eco-5's
build, its recorded figures committed), 1,150 s::

    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS achillea_lin_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Exit code 0. The ``max_delays_ns`` figure still reads 1.6 (the sum of the
constraints' 0.6 and 1.0 ns, as in 1.0); its pending row starts with
``tool:``.

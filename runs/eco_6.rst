ECO-6: release 1.1 with the solver repair, and scan_en timed in shift
=====================================================================

Two faults were found after ECO-5 signed off release 1.1. A host write that
cancelled a sweep's commit lost its ``STICKY`` commit-cancelled bit when a
CLEAR or a freeze followed it in the same sweep, and the sign-off mode
``shift`` set a case value on every scan flop's SE pin, so no path from
``scan_en`` to those pins was timed in either mode. The repair went into
``eco/rtl.patch`` (``coefficient_solver``) and the test into
``eco/bench.patch``; ``constraints/shift.sdc`` lost its case value. Since
the patch changes, the ECO on release 1.0's final database was run again
with the whole patch, so that release 1.1 is laid out and signed off once.

The machine had no build from earlier runs. ``build/`` was linked to an
empty cache folder and release 1.0 was built from nothing, then the ECO.
Every stage input of this build is the same content as at ``97df46c``
(stage stamps are content hashes), though the commands ran as commits
landed: 1.0 and the ECO's synthesis from ``2368ca5`` and ``65d323e``, the
cones, placement onward from ``4699a25``.

Release 1.0 from nothing
------------------------

``make global-route NUM_CORES=14`` then ``make final NUM_CORES=8``:

==============  ==========  ================================================
stage           time (s)    note
==============  ==========  ================================================
synthesis       259
floorplan, PDN  11, 57
global route    1,747       setup -12.8 ps at SS after repair, as route-4
detailed route  4,012       8 threads, peak 22.8 GB
ECO (1.0's      481         worst setup +14.6 ps, hold +8.9 ps (flow's RC),
timing repair)              as route-4 and ECO-4
final           21
==============  ==========  ================================================

The cones stage failed first
----------------------------

``eco/cones.py`` on the repaired patch stopped with::

    cones: the check rejects the OR patches of ['u_cal.u_solver.cancelled_q$_SDFFE_PN0P_/D', ...]; those cones are copied whole
    cones: error: patched netlist differs from the new one at 1 points: ['u_packet.u_registers.sticky_q\\[17\\]$_SDFF_PN0_/D']

Lane 0's commit-cancelled bit changes only where a sweep of lane 0 ends
with a host write and a CLEAR or freeze at once. None of the 4,096 matching
patterns drew that, so the new cone matched 1.0's and the bit was not seen
as changed, and the check on its own patterns then found the difference.
The script now matches again on twice the patterns when its check finds a
difference that no OR patch explains (``4699a25``); it passed on 16,384.
Its OR patch also walked a set in hash order, so two runs gave patches that
differed by one touched net; it walks sorted nets now, and the patch is the
same with ``PYTHONHASHSEED`` 7 and unset.

ECO-6
-----

``make signoff-eco NUM_CORES=12``:

==================  ==========================================================
stage               ECO-6
==================  ==========================================================
synthesis           248 s (beside 1.0's build)
cones               about 120 s: 151 changed points, 507 gates and 65 flops
                    added, 114 gates removed, 11 read-register bits by OR
                    patch, three cones copied whole, 16,384 patterns;
                    synthesized patch 763 cells
placement           114 s: 189 new pins moved to another copy of their
                    signal, 8 of them to a shared copy; 21 kept off a nearer
                    copy driven by a hold cell; 65 flops in chain 4; 24
                    write-mask ties
repair              290 s: 15 load buffers, 7 hold cells, 1,045 nets to
                    route; setup +16.9 ps, hold -12.9 ps (placement
                    estimate; the hold figure is 1.0's untouched
                    register-file write-data paths, as in every ECO run)
route               2,436 s, 12 threads, peak 25.6 GB: 5,984, 810, 693,
                    162, 2, 0 violations in six passes
final, GDS, views   17 s, 38 s, 496 s
==================  ==========================================================

The first sign-off (``--record``, beside the own checks) failed one check::

    FAIL  crossings    7 of 8 items passed, 336 s
            fail unlisted/shift: 5 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core_reset_sync.stage1_q (core_clk), rst_n (asynchronous) to u_rx0.u_lane_reset_sync.stage1_q (lane0_clk), ...
    SIGNOFF FAIL achillea_lin_eco (not signed off): 28 passed; failed: crossings; not applicable: antenna, rebuilt, levels, faults, record

With the SE pins free in mode ``shift``, the reset synchronizers' first
stages take ``rst_n`` on their D pins in ``shift`` too, and the reset
``[[crossing]]`` entry named mode ``func`` alone. It applies in both modes
now, in both configurations (``97df46c``); ``signoff run
signoff/achillea_lin.toml --only crossings`` on release 1.0's rebuilt
database passes with it. ``make signoff-eco NUM_CORES=12`` at ``97df46c``
then found every stage's inputs unchanged and ran the sign-off and the own
checks again::

    PASS  electrical   13 of 13 items passed, 246 s
    PASS  slack        36 of 36 items passed, 262 s
    PASS  crossings    8 of 8 items passed, 281 s
    PASS  frozen       7 of 7 items passed, 443 s
            note: placement: frozen.except allows 114 changes
            note: clock_tree: frozen.except allows 65 changes
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS achillea_lin_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed: lock, placement, grid, size, structure, macros, bench
(19 runs), design, coverage, parasitics, electrical, slack (36 items),
corners, crossings, equiv, mutants, frozen, gatesim (24 items), lvs, power,
exceptions, constrained, clocks, sdc, rtl, ir, drc, routing, goals. The
``frozen`` check counted 618 cells added, 114 removed, 0 resized, 0 moved
and 1,487 nets rerouted. ``record`` wrote the 17 figures to
``runs/signoff.csv``. The working tree held uncommitted document edits and
the new latency-band wording of ``signoff/pending`` during this run; no
stage input and no configuration differed from ``97df46c``.

The own checks on the same database (``make own-checks-eco``, inside the
make)::

    four_state_reset PASS     scan_shift PASS       clock_skew PASS
    port_registers PASS       gray_bus PASS         latency_band OPEN
    register_clocks PASS      phase_simulation PASS view_compare PASS
    design_stats PASS         regfile_slew PASS     max_delay PASS
    OWN CHECKS OPEN: every failure is listed in signoff/pending

``regfile_slew``: 2,304 register-file input pins at each corner, worst
155.8 ps (``wmask_in[0]`` of ``u_ram_l2_f0``) against 227 ps. ``max_delay``:
longest ``set_max_delay`` 1.0 ns in both modes. The make exited with 0.

``latency_band`` stays on the pending list: 3.0 to 18.5 ps at SS (1.9% of
phases at most, lanes 0 and 2) and 3.6 to 5.5 ps at FF (0.5%), against
route-4's 18.5 ps and 5.6 ps.

The ECO's targets, stated in the configuration before the ECO's detailed
route:

=============================  ===================================  ==============
target                         bound                                ECO-6
=============================  ===================================  ==============
1.0 cells moved                0                                    0
cells added                    at most 1,526 (2 x 763)              618
nets rerouted                  at most 1,626 (1,084 and half as     1,487
                               many neighbours)
=============================  ===================================  ==============

``scan_en`` in mode ``shift``
-----------------------------

The sign-off's ``shift`` reports now hold paths from ``scan_en`` to SE
pins; the worst setup (``timing/shift/SS/setup.rpt``)::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_packet.u_readback.slot0_q[204]$_DFFE_PP_
                                            4.8958   slack (MET)

Its hold paths are not among the report's worst. An own query on ECO-6's
database with the views' SPEF and the ``shift`` constraints (run once, not
kept) timed all 8,340 SE pins (8,308 scan flops and 32 clock gates): worst
hold +46.6 ps at FF and +66.5 ps at SS (``u_rx0.u_gray_sync.stage1_q[1]``),
worst setup +4,895.9 ps at SS. The timed endpoints in the sign-off's
figures rose from 35,826 (ECO-5) to 44,134, and the exceptions from 8 to 7
(the case value is gone).

Before and after
----------------

1.0 is route-4's sign-off of record; 1.1 is ECO-6. Figures that rest on the
register files' typical-only model (power, IR drop, paths through the
macros) are estimates.

================================  =======================  ===========================
figure                            1.0 (route-4)            1.1 (ECO-6)
================================  =======================  ===========================
cells added / removed / resized   -                        618 / 114 / 0 (572 patch
                                                           cells, 24 write-mask ties,
                                                           15 load buffers, 7 hold
                                                           cells)
nets rerouted                     -                        1,487
synthesized cells                 64,172                   64,811
setup, SS (func)                  +14.6 ps                 +14.5 ps, the same 1.0 path
hold, FF                          +5.1 ps                  +4.5 ps, ``pkt_in_data[13]``
worst slew (limit 320 ps)         303.2 ps at FF           296.5 ps at SS
                                                           (``_068074_/A1``), 303.2 ps
                                                           at FF
IR drop (estimate)                2.13% VDD, 2.33% VSS     2.13% VDD, 2.33% VSS
power (estimate)                  84.3 mW                  84.46 mW
wire length                       496,874 um               505,776 um
================================  =======================  ===========================

Not run or not kept: ``make eco-selftests`` as a whole (its cone case ran
on this build and failed as it must, at ``count_q[0]``, the dropped gate's
register); a finished ``--release`` run on ECO-6 (one started at
``152b2ff`` with ``-j 4`` beside CI had passed 26 checks, none failed, when
it was stopped for time); the E3 query on ECO-6; 1.0's full
sign-off with the present ``shift`` constraints.

Bench and test
--------------

The new checks are in the ``freeze`` run of the release 1.1 bench: a K3
write followed by a CLEAR, and one followed by a one-cycle freeze, each
during a sweep of lane 1, must set ``STICKY`` bit 18 at the sweep's end and
hold it until the host clears it; a K3 write after a CLEAR (lane 2) or a
freeze (lane 3) has stopped the sweep must set nothing; in every case the
host's coefficient stands and nothing is committed. On the unrepaired patch
the run failed with six errors, the first::

    ERROR at cycle 53128: STICKY 00000000, K3 write then CLEAR during the sweep of lane 1: expected 00040000 under mask 001e0000

On the repaired patch the sign-off bench passed 19 of 19 runs, coverage
stayed at 100% of lines and branches, and mutants at 27 of 30 and 20 of
20; the only drawn mutant in ``coefficient_solver.v`` was killed. Mutants
planted by hand on the repaired lines (dropping or inverting
``~abandoned_q``, a stuck ``cancelled_q`` in the report) each failed the
run; they are not part of the sign-off. A write in the same cycle as a
CLEAR or freeze is not tested.

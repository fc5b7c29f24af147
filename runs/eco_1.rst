ECO-1: release 1.1 on release 1.0's final database
==================================================

ECO-1 carried the overrange counters and version 2 of ``ID`` (the
specification's Release 1.1) into route-4's final database with the scripts in
``eco/`` (method in the ECO document). It ran in the working build, whose 1.0
stages equal route-4's: the patch, placement and repair on 4 threads with
the scripts of ``8b5da1c``, then the route (try 7 below), final stage, GDS,
views and sign-off with ``make signoff-eco NUM_CORES=14`` on the scripts of
``1726201``. Release 1.0's database was also rebuilt from a clean checkout
with an empty ``build/`` at ``2082ffd`` (8 threads, synthesis to the final
stage in about 2 hours, detailed routing 4,503 s): its final netlist and DEF
equal route-4's byte for byte.

The sign-off of ECO-1 passed 28 checks and failed one goal, the ECO's own
target for rerouted nets (1,646 against 1,500 stated before the first
detailed route); ``signoff/pending`` now lists it, so the same run would read
SIGNOFF OPEN. ECO-1 is not the run of record: there is no clean-checkout
sign-off of release 1.1 yet.

Patch
-----

The patched RTL synthesized with 1.0's settings to 64,341 cells (64,172 for
1.0). ``eco/cones.py`` compared it with route-4's final netlist on 4,096
patterns of mixed density.

=========================================  =============================
figure                                     ECO-1
=========================================  =============================
changed points                             146 (65 new flops at D and
                                           CLK, 16 bits of ``read_q``)
patch's synthesized count                  839 cells (774 gates, 65 flops)
gates added by the patch                   494
flops added                                65 (scan twins ``SDFHx1``)
read-register bits by OR patch             12 (bits 1 to 5, 7, 8, 10 to
                                           13, 15)
read-register bits whose cone is copied    4 (bits 0, 6, 9, 14)
1.0 gates removed                          95
1.0 nets taken into the patch              216
new pins moved to a nearer copy            253
=========================================  =============================

The check on patterns of its own rejected the OR patches of bits 6, 9 and
14 (they matched the first patterns only), so their cones are copied whole;
the first try, with even patterns, matched no OR patch at all and would have
copied 1,152 gates and removed 812.

Early sign-off on the placed database
-------------------------------------

``signoff run signoff/achillea_lin_eco.toml --only equiv,frozen,structure,size``
on the placed and repaired database of the first placement (no routing of
the changed nets, instances renamed away from their nets' names as the final
stage does):

::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0
    FAIL  frozen       4 of 6 items passed
            fail placement: 95 changes: _088167_ (removed), ...
            fail clock_tree: 65 changes: u_packet.u_registers.count_q[0]$_SDFFE_PN0P_ (added), ...

The equivalence check proves the patch, OR patches included, against the
new synthesized netlist. The ``frozen`` misses are exactly the 95 removed
gates and the 65 new registers, which the configuration now lists as its
exceptions (cells added 589, moved 0, resized 0 at that point).

Placement and repair
--------------------

All 559 new cells legalized with every 1.0 cell locked (largest move
8.7 um, no 1.0 cell moved). The 65 flops went into chain 4, on 33 leaf nets
(at most two each, none that clocks a port register or a synchronizer; 124
leaves were left alone). Eight register files whose write-mask tie lies 16
to 41 um from the pins got three more tie cells (24 cells).

The first repair left the ``ddc_overrange`` port paths 39.8 ps short at SS
(placement estimate): the counters' flag had been taken from the inverter in
front of the port buffer, and its wire now crossed the block. The repair now
puts the new loads of a 1.0 net behind a BUFx4f beside its driver when they
lie more than 10 um away or number four or more (181 nets); the worst setup
slack then read +14.2 ps at SS, as in 1.0. Five delay cells went on new scan
hops for hold. The worst hold estimate, -12.9 ps at the register files'
write-data pins, is on 1.0 paths that the ECO does not touch and reads
+5.1 ps or better with route-4's extraction; placement estimates read those
nets worse.

Routing
-------

=====  ===================================================  ===========================================
try    method                                               outcome
=====  ===================================================  ===========================================
1      incremental global route in the editing session,     track assignment worked through every net
       detailed route with the 1.0 wires in place           (311,007 vertical wires, as in route-4;
                                                            20.5 GB at 20% of the first pass); stopped
                                                            to keep memory for the clean-checkout
                                                            rebuild, read then as a full reroute
2      the same, the routing split from the repair          the global router left 573 of 982 changed
       session, changed nets re-marked by reconnecting      nets without guides; stopped
       a pin
3      scratch database from the DEF, every other net       981 nets, global route 3 s; detailed route
       held as special wires, global and detailed route     6,168, 1,479, 1,117, 385, 259, 207, 179, 161,
       of the changed nets                                  129, 122, 111 violations in the first eleven
                                                            passes; stopped
4      try 3 with the load buffers (1,161 nets) and nets    6,569, 1,584, 1,196, 408, 272, 200, 168, 158,
       over new cells routed again                          143, 134, 119, 114 violations in the first
                                                            twelve passes; stopped
5      try 4 in rounds: after twelve passes, the held       round 1 (8 threads): 113 violations, 84 held
       nets that the violations name are routed with the    nets released (1,245 nets); round 2
       changed nets in a fresh scratch database             (8 threads): 6,701 ... 337 violations after
                                                            twelve passes, 82 more held nets named;
                                                            worse, so the method was dropped
6      the ECO's own database read whole: global route      global route of 1,161 nets in 17 s; detailed
       of the nets without wires (the others' wires         route (8 threads) 6,629 then 1,009
       count as used), detailed route with the 1.0          violations, then stopped in the third pass
       wires read as initial routing                        with DRT-1231 (no access point) at pins of
                                                            two unchanged nets (48 minutes)
7      try 6 with the wires of the nets that DRT-1231       first attempt (14 threads) stopped the same
       named removed too (``eco/route_nets.txt``, and       way on a third net; the second, with all
       make's retry loop for any new one)                   three: 6,595, 1,034, 867, 111, 1, 1, 0
                                                            violations in seven passes (37 minutes,
                                                            26.2 GB), no antenna violation
=====  ===================================================  ===========================================

Try 6 follows the router's own incremental mode, read in its source: the
first three passes route only the nets without initial routing, and the
later passes rip up only the nets in a violation's region, so a 1.0 net
beside a changed pin can be rerouted there. Each pass still walks the whole
block with every net loaded, which is why try 1 looked like a full route.
The held-wire method of tries 3 to 5 could not move a held wire at all, and
two thirds of its last violations were a changed net against a held net
at a pin (a copy of try 4 stopped after three passes wrote the report:
1,196 violations, 404 of them shorts and 362 end-of-line keep-outs between a
changed and a held net, mostly on M2 in boxes the size of a via landing).

Try 7 is the run of record's route: 1,164 nets routed globally (the 1,161
changed nets and the three of ``eco/route_nets.txt``). The route stage took
5,025 s with the failed first attempt; extraction after it read setup
+12.3 ps at SS and hold +8.0 ps at FF with the flow's parasitics.

Sign-off
--------

``make signoff-eco`` (``signoff run signoff/achillea_lin_eco.toml`` beside
the own checks) on the ECO's final database, with 1.0's final-stage and view
scripts on the ECO's folder::

    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 1646 (at most 1500)
    SIGNOFF FAIL achillea_lin_eco (not signed off): 28 passed; failed: goals;
      not applicable: antenna, rebuilt, levels, faults, record

Every other check passed as well: lock, design, bench (19 runs), coverage,
mutants, gatesim (24 items), size, equiv, rtl, structure, crossings,
placement, macros, grid, power, ir, corners, parasitics, electrical,
clocks, sdc, constrained, exceptions. ``record`` wrote the run's 17 figures
to ``runs/signoff.csv`` under ``achillea_lin_eco``; a later run of the
configuration compares with them.

``signoff run signoff/achillea_lin_eco.toml --release`` on the same database
at ``5c23501`` (with the pending row for the missed goal), run once after it::

    PASS  record       19 of 19 items passed
    FAIL  goals        6 of 7 items passed
            fail nets_rerouted: 1646 (at most 1500) [open: ...]
    SIGNOFF FAIL achillea_lin_eco (not signed off): 29 passed; failed: goals;
      not applicable: antenna, rebuilt, levels, faults

The ECO's targets, stated before the first detailed route:

=============================  =========================  ==============================
target                         bound                      ECO-1
=============================  =========================  ==============================
1.0 cells moved                0                          0
cells added                    at most 1,678 (2 x 839)    769
nets rerouted                  at most 1,500              **1,646, missed**
=============================  =========================  ==============================

The routed DEF against 1.0's gives 1,650 nets whose wiring differs (the
command counts 1,646): 769 new nets, 95 removed with their gates, 392 1.0
nets whose pins changed (their wires were removed before routing, three of
them because of DRT-1231), and 391 1.0 nets that the detailed router's
repair passes rerouted in part beside the new pins. The bound of 1,500 was
set on the changed nets alone (1,161 then) and left the removed nets and
the router's repairs out. It is kept as stated; ``signoff/pending`` lists
the miss.

Before and after
----------------

1.0 is route-4's sign-off of record; 1.1 is ECO-1's sign-off run. Figures
that rest on the register files' typical-only model (power, IR drop, paths
through the macros) are estimates.

================================  =======================  =========================
figure                            1.0 (route-4)            1.1 (ECO-1)
================================  =======================  =========================
cells added / removed / resized   -                        769 / 95 / 0
base-layer cells changed          -                        864 (all-layer ECO, no
                                                           spare cells in 1.0)
nets rerouted                     -                        1,646
synthesized cells                 64,172                   64,341
cell area, utilization            13,239 um2, 57.0%        13,322 um2, 57%
setup, SS (func)                  +14.6 ps                 +12.3 ps
hold, FF                          +5.1 ps                  +5.8 ps
worst slew, FF                    303.2 ps (320)           303.2 ps (320), same pin
clock skew (core_clk, own check)  51.5 ps                  53.1 ps
IR drop (estimate)                2.13% VDD, 2.33% VSS     2.13% VDD, 2.33% VSS
power (estimate)                  84.3 mW                  84.5 mW
wire length                       496,874 um               507,666 um
counters' worst setup, SS         -                        +215.0 ps, count_q[2] to
                                                           count_q[9]
counters' worst hold, FF          -                        +8.0 ps, count_q[41] to
                                                           count_q[53]
register-file inputs over 227 ps  320 of 2,304             none (worst 155.8 ps)
================================  =======================  =========================

The counters' paths come from ``scripts/eco_paths.tcl`` (the flow's
``func`` constraints with propagated clocks and the views' SPEF; no OCV
derate), a figure for this record only; the sign-off's slack check covers
them with the rest. The worst setup path of the block is still 1.0's
(``u_cal.u_stats`` cube product into a statistics word, 12.3 ps), and the
worst hold is still the ``pkt_in_data`` port path into the packet unit.

Own checks
----------

``make own-checks-eco`` on the same database (the scripts of ``1eed6ce``;
the first pass, inside ``make signoff-eco``, failed ``phase_simulation``
because the phase bench looked for the synchronizer under ``rtl/`` and the
1.1 design list names the patched copy; fixed in ``tb/phase/run.sh``)::

    four_state_reset PASS     scan_shift PASS       clock_skew PASS
    port_registers PASS       gray_bus PASS         latency_band OPEN
    register_clocks PASS      phase_simulation PASS view_compare PASS
    design_stats PASS         regfile_slew PASS     max_delay PASS

``latency_band`` stays on the pending list, as in 1.0. Utilization is 57.1%
(cells and macros over the core), SLVT 5.2% of the cells. Clock skew of
``core_clk`` at SS is 53.1 ps (limit 80) over 7,736 sinks, the 65 new
flops included; the port registers lie within 11.2 ps of their mean.

The register-file inputs (``scripts/regfile_slew.sh``, own check
``regfile_slew``, 2,304 pins at each corner)::

    ss: 2304 pins measured, worst 155.8 ps at u_cal.u_accum.u_ram_l2_f0.u_macro/wmask_in[0] (limit 227.0 ps), 0 over the limit
    ff: 2304 pins measured, worst 155.8 ps at u_cal.u_accum.u_ram_l2_f0.u_macro/wmask_in[0] (limit 227.0 ps), 0 over the limit
    regfile_slew: PASS

Register-file input transitions on 1.0
--------------------------------------

``scripts/regfile_slew.sh`` on route-4's final database with the views'
SPEF (2,304 input pins of the sixteen register files at each corner):

::

    ss: 2304 pins measured, worst 369.4 ps at u_cal.u_accum.u_ram_l1_f1.u_macro/wmask_in[0] (limit 227.0 ps), 320 over the limit
    ff: 2304 pins measured, worst 369.4 ps at u_cal.u_accum.u_ram_l1_f1.u_macro/wmask_in[0] (limit 227.0 ps), 320 over the limit
    regfile_slew: FAIL ss 320 pins over the limit, ff 320 pins over the limit

All 320 are the 64 write-mask pins of five top-row register files (236 to
369 ps); the next are two more mask nets at 220 and 210 ps, every other input
is under 150 ps (``waddr_in[1]`` of ``u_ram_l2_f0``, 149.9 ps) and the clock
pins under 83 ps. The tie cells have no timing arc, so the slews are the
wires' own and equal at both corners. The ECO's three more ties for the
eight macros whose tie lies more than 15 um away bring every input within
the limit on 1.1 (worst 155.8 ps, under Own checks above).

Clean-checkout run (eco-2)
--------------------------

A clean checkout at ``1726201`` (``5c23501`` pulled before its sign-off
step; no stage input changed), whose ``build/`` held only release 1.0's
stages from the clean rebuild at ``2082ffd``, ran
``make signoff-eco NUM_CORES=14``: every ECO stage from nothing, then the
sign-off and the own checks, in 7068 s (make's exit code 0). Its 1.0 stages were not rebuilt in
this run, so it is not a sign-off from an empty ``build/``.

==================  ==========================================================
stage               eco-2
==================  ==========================================================
synthesis, cones    362 s, 74 s
placement, repair   182 s, 370 s
route               3,758 s, one try: 1,165 nets routed globally; 6,368,
                    1,026, 829, 108, 0 violations in five passes
extraction          setup +12.1 ps at SS, hold +6.8 ps at FF (flow's RC)
sign-off            ``SIGNOFF OPEN achillea_lin_eco (not signed off): 28
                    passed; open: goals``; ``frozen`` 7 of 7 (769 added,
                    95 removed, 0 resized, 0 moved, 1,644 nets rerouted);
                    setup +12.1 ps, hold +6.1 ps, 84.5 mW, IR 2.33%
own checks          all pass but ``latency_band`` (pending); register-file
                    inputs worst 155.8 ps at both corners
==================  ==========================================================

Its ECO differs slightly from eco-1's (1,165 nets routed against 1,164,
1,644 rerouted against 1,646); eco-1's patch, placement and repair ran in an
earlier session at 4 threads, eco-2's at 14.

Working-build run eco-3: load buffers by timing
-----------------------------------------------

Of the 1,646 rerouted nets of eco-1, 181 new nets and 181 pins on 1.0
drivers came from the load buffers, which went on every 1.0 net whose new
loads lay more than 10 um from its driver or numbered four or more. Run
eco-3 changed only that rule (``eco/eco_repair.tcl``): such a net gets a
BUFx4f beside its driver only if, with the new loads connected as placed,
its setup slack at the driver is under 60 ps or a load's slew is over
200 ps (placement estimate, worst corner). It ran in the working build on
eco-1's placed database (same patch, placement, scan and clock taps), with
the repair script run before it was committed and every other script as
at ``87348a6``.

==================  ==========================================================
stage               eco-3
==================  ==========================================================
repair              22 load buffers (eco-1: 181), each logged with its net;
                    setup +14.2 ps, hold -12.9 ps (placement estimate; the
                    hold figure is the same untouched 1.0 register-file
                    write-data paths as in eco-1); 1,002 nets to route
                    (eco-1: 1,161)
route (10 threads)  overflow 0 after global routing; detailed route 6,225
                    violations after the first pass, 868, 138 and 0 in the
                    third to fifth; 2,923 s, peak 24.6 GB; no antenna
                    violation
final stage         run (``make eco-final``)
==================  ==========================================================

Its routed DEF against 1.0's, compared net by net with a short script of
this work that was not kept (the same script read 1,650 on eco-1, where the
command counts 1,646), gives 1,507 nets whose wiring differs: 610 new, 95
removed with their gates, 392 1.0 nets whose pins changed and 410 1.0 nets
that the router's repair passes moved. That is still over the goal of
1,500, by its own count. The sign-off's ``frozen`` run on it was started and
did not finish: the machine was replaced, and eco-3's database, logs and
timing after extraction went with it. No figure of eco-3 comes from the
sign-off command.

Reading eco-1's routed database for where the rest comes from:

- of the 394 1.0 nets that the router moved without a pin change, about
  349 have a changed segment within 2 um of a new cell: pin-access
  conflicts beside new cells (about 300 nearest a patch gate, 52 nearest a
  load buffer). The detailed router's repair passes rip up every net that a
  violation names, so these cannot be held back;
- the 392 1.0 nets with changed pins: 141 gained loads, 137 gained and lost
  loads, 80 lost loads (inputs of removed gates), 33 clock leaves, 1 scan
  link;
- the new pins took the nearest of 118 groups of equal copies of a signal,
  which spread them over more 1.0 nets than needed (up to 30 more changed
  members in a group).

The ECO scripts after eco-3 take two more steps, first used in run eco-4:
among the copies whose drivers lie within 10 um of the nearest, a new pin
takes the copy that most new pins take on their own, and a ``core_clk``
leaf takes up to four new flops instead of two. Read from eco-1's database,
they should save about 40 more nets (about 1,460 to 1,470 by the same
count); that was an estimate, and the command's figure on eco-4 was
1,451.

Runs eco-4 and eco-5
--------------------

The two steps above were first used in run eco-4, from a fresh clone with
an empty ``build/`` through 1.0 and the ECO; its sign-off counted 1,451
rerouted nets and failed slew on one net, and run eco-5 fixed that and
signed off (1,389 nets). Both are recorded in ``runs/eco_5.rst``. Two
earlier clean-checkout attempts, from a fresh clone of ``87348a6``, were
ended by the machine's replacement during 1.0's detailed routing and by
the end of a working session before the ECO.

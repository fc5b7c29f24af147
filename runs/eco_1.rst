ECO-1: release 1.1 on release 1.0's final database
==================================================

ECO-1 carried the overrange counters and version 2 of ``ID`` (the
specification's Release 1.1) into route-4's final database with the scripts in
``eco/`` (method in the ECO document), on 4 threads in the working build,
whose 1.0 stages equal route-4's. Release 1.0's database was also rebuilt
from a clean checkout with an empty ``build/`` at ``2082ffd`` (8 threads,
synthesis to the final stage in about 2 hours, detailed routing 4,503 s):
its final netlist and DEF equal route-4's byte for byte. **ECO-1 did not reach a routed
database in this session**: the detailed route of the changed nets had not
converged when the session's time ran out (the second round of try 5 was running), so
there is no final database,
GDS, views or sign-off run of release 1.1, and no clean-checkout sign-off of
it. The figures below are from the stages that ran.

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
1      incremental global route in the editing session,     the router read every net as to be routed
       detailed route with the 1.0 wires in place           (311,007 vertical wires in track assignment,
                                                            as in route-4; 20.5 GB at 20% of the first
                                                            pass); stopped to keep memory for the
                                                            clean-checkout rebuild
2      the same, the routing split from the repair          the global router left 573 of 982 changed
       session, changed nets re-marked by reconnecting      nets without guides; stopped
       a pin
3      scratch database from the DEF, every other net       981 nets, global route 3 s; detailed route
       held as special wires, global and detailed route     6,168, 1,479, 1,117, 385, 259, 207, 179, 161,
       of the changed nets                                  129, 122, 111 violations in the first eleven
                                                            passes; stopped
4      try 3 with the load buffers (1,161 nets) and nets    no held net had first-metal shapes over a new
       over new cells routed again                          cell; 6,569, 1,584, 1,196, 408, 272, 200,
                                                            168, 158, 143, 134, 119, 114 violations in
                                                            the first twelve passes; stopped
5      try 4 in rounds: after twelve passes, the held       round 1 (8 threads): the same twelve passes,
       nets that the violations name are routed with the    113 violations, 84 held nets released (1,245
       changed nets in a fresh scratch database             nets in all); round 2 had started when the
                                                            session ended
=====  ===================================================  ===========================================

Try 1 showed that the detailed router reroutes every net it reads, so an
ECO on this block needs the held-wire method of tries 3 and 4. A copy of
try 4 stopped after three passes wrote the violations' report:

::

    1,196 violations: 482 Lef58EolKeepOut, 447 Short, 126 Metal Spacing,
    89 Lef58SpacingEndOfLine, 26 Recheck, 16 Lef58CutSpacingTable, 10 Cut Short
    on M2 873, M3 216, M4 63, and 41 on the upper layers and cuts

    changed net against held net:   404 Short, 362 EolKeepOut, 56 Spacing, 54 EndOfLine
    changed net against changed net: 108 EolKeepOut, 31 EndOfLine, 29 Short
    changed net against VDD or VSS:  60 Spacing, 14 Short

Two thirds of them are a changed net against a held net, mostly on M2 in
boxes the size of a via's landing (for example 46 x 18 nm), and 429 held
nets take part. That fits the router choosing the access points of the
changed pins afresh, while the held nets' wires next to those pins were
laid for 1.0's access points, so the changed nets alone cannot be routed
around them. Try 5 does that: a round stops after twelve passes, and the held nets that
its violations name are routed with the changed nets in the next round (at
most three). Its first round released 84 held nets, which keeps the route
within the budget of 1,500 rerouted nets stated in advance (1,245 nets).
Whether the second round converges is not known yet.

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
wires' own and equal at both corners. The ECO's fix (three more ties for the
eight macros whose tie lies more than 15 um away) is placed but not routed,
so it is not measured.

Not run
-------

The routed ECO database, extraction, the final stage, the GDS, the views,
the full sign-off of release 1.1 and its own checks, the layout picture of
1.1 and the ``--release`` run on its configuration.

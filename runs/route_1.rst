First full pass to GDS
======================

Run route-1 took the placed database of place-2 (RTL ``da9cd2d``) through
scan stitching, the clock trees, global and detailed routing, fill and the
GDS with the flow as committed in ``ba4be89``, less that commit's grid
change, and ran the whole sign-off
in both modes on it. Every stage ran on 8 threads.

Scan and clock trees
--------------------

The twelve chains came out at 968, 953, 954, 953, 952, 953, 953 and 953 flops
in ``core_clk`` and 151 in each lane, and the scan shift simulation moved
patterns through all of them with the expected length and inversion. The
258 tie cells that held the scan inputs went with the stitching.

The first tree put the 32 register-file clock gates (ICGx1) on their own
leaf nets. An ICGx1 driving a macro's 25 fF clock pin up its channel gave
712 ps of slew and clocked the macros 440 ps after the registers::

    u_cal.u_accum.u_ram_l1_f2.u_read_gate.u_icg/GCLK  49.0 fF  790.7 slew  266.9 delay
    u_cal.u_accum.u_ram_l1_f2.u_macro/rclk                     675.9 slew  657.9 arrival

The gates are now upsized to ICGx4, placed at their channel mouths and hung
one stage above the leaf buffers. Hung two stages up, the macros came 120 ps
before the registers; one stage up puts them inside the registers' spread.

=========================  =============  =============
core_clk at SS (estimate)  ICGx1 on leaf  ICGx4, hung up
=========================  =============  =============
registers                  236 to 298 ps  236 to 270 ps
register-file clock pins   up to 658 ps   241 to 270 ps
=========================  =============  =============

Hold repair after the tree added 2,441 buffers (2% of the area), most of
them on scan hops. Setup was +12.2 ps and hold +13.3 ps with placement
parasitics.

Routing
-------

Global routing had no overflow (M2 at 55%, M3 41%, M4 34%, M7 under 1%).
Setup was -26.8 ps before repair and -9.0 ps after it, on the K3 product of
``u_corr2``. The first repair stopped on one buffer that legalization could
not place within its default reach over a macro row (DPL-0036), so the
global-route stage now legalizes with a wider window. Detailed routing took
58 minutes and ended clean after five iterations (17,335, 2,277, 1,500, 55
and 0 markers). With extracted parasitics setup was +6.1 ps and hold -3.4 ps.

An ECO route after extraction in the same session started from 862,079
markers and was stopped. Extraction drops the router's patch wires from the
database in memory, so every patch showed up as a violation. The ECO stage
now extracts in a session of its own and reads the SPEF.

Sign-off
--------

``signoff run signoff/achillea_lin.toml`` in full took 15 minutes and gave
SIGNOFF FAIL with 24 checks passed. Lock, design, bench, coverage (100% of
lines and branches), mutants (27 of 30, 20 of 20), gatesim, size, equiv,
rtl, crossings, placement, macros, grid, routing, power, drc, lvs, corners,
parasitics, clocks, sdc, constrained, exceptions and goals passed. These
failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
     - next
   * - ir
     - 5.08% on VDD, 5.11% on VSS (limit 3%)
     - the register files at the east edge fed along 13 um of M6 from M7
       straps at a 21.6 um pitch
     - M7 at 5.4 um; the sign-off's IR setup on the same placement gives 2.1%
   * - slack
     - hold -5.4 ps at FF in both modes, 4 endpoints
       (``pkt_in_data[9]`` to ``u_packet.word_q[9]``)
     - input paths repaired on estimated parasitics
     - the ECO stage on the routed database
   * - electrical
     - 27 pins over the 320 ps slew limit at SS, 23 at FF
     - input buffers of ``pkt_in_data`` and a few long nets, repaired on
       estimates without margin
     - 10% slew margin at global route, and the ECO stage
   * - structure
     - 7 unread inputs, ``pkt_in_data[27:21]``
     - no field of a request word uses them
     - listed under ``[[allow]]`` with that reason
   * - record
     - no row yet
     - first full run
     - record the signed-off run

The main figures: setup +6.1 ps at SS, hold -5.4 ps at FF, 64,692 placed
cells and 9,126 um2 of cells (55.7% with the macros), 495 mm of wire with
3,356 um on M7, 84.1 mW on the sustained workload at TT with 55.8 mW in the
register files (an estimate, since their model is typical only and each is
counted with 2 mW), clock latency 217 ps and skew 41 ps at SS, port-register
skew 16 ps, DRC clean on the 53 windows drawn, LVS clean.

Release 1.1 ECO
===============

Release 1.1 adds the overrange counters and version 2 of ``ID``, and the
repair of the commit-cancelled bit (see the specification, section Release
1.1), to the routed release 1.0 by an ECO. We
keep every 1.0 source and flow script as it is, so ``make signoff`` still
rebuilds 1.0 exactly, and carry the change into 1.0's final database with
scripts of their own in ``eco/``. The block has no spare cells, so this is an
all-layer ECO: new cells go into the base layers, and the fill around them is
placed again.

Sources
-------

The RTL change is ``eco/rtl.patch`` on ``rtl/register_file.v`` and
``rtl/coefficient_solver.v``, and the bench's is ``eco/bench.patch``.
``make eco-source`` copies ``rtl/`` and ``tb/`` to
``build/achillea_lin_eco/source`` and applies both.
``eco/design.json`` names the patched copies, so the sign-off configuration
of 1.1, ``signoff/achillea_lin_eco.toml``, runs the bench, coverage and
mutants on the patched RTL. The patched RTL is synthesized with 1.0's
settings and script (``flow/config.mk``), and that netlist is the
configuration's ``files.synth``.

The patch adds 65 registers to the register file: four 16-bit counters and
the select of the counter addresses. It changes the next state of the low
bits of the read register (``read_q``), which now also selects a counter,
and of bits 0 and 1, which carry the new version. In the solver it changes
the next state of the sweep's cancelled flag (``cancelled_q``), which no
longer takes a host write once a CLEAR or a freeze has stopped the sweep, and
of the four commit-cancelled bits of ``STICKY``, which a CLEAR or a freeze
after the cancelling write no longer suppresses. No other register, port or
macro pin changes.

Moving the change into the database
-----------------------------------

No tool computes a functional patch, so ``eco/cones.py`` finds it by
comparing the new netlist with 1.0's final netlist:

1. Registers, input ports and macro outputs of the two netlists are paired
   by name. Both netlists are simulated on 4,096 random patterns (more
   where step 6 asks for them) with every register cut, and each net gets
   the pattern of values it takes. The
   patterns come in eight blocks with densities of ones from 1/64 to 63/64,
   so that one-hot selects and decodes, which even patterns almost never
   set, are exercised too.
2. A register whose next-state net has a different pattern in the two
   netlists has changed, and so has a register that only the new netlist
   holds. The same goes for the inputs of clock gates and macros and for
   output ports.
3. Where the new next state only adds terms to the old one (or only removes
   them, as the flops store the inverted value), the old net is kept and
   ORed (or ANDed) with the fewest terms of the new cone that cover the
   difference. A term is a net of the new cone or two of them ANDed, in
   either polarity, because a register's enable mux puts its select into
   every term. This turns most of the read register's new bits into one
   OR gate and a few gates of the counter select, where a copy of the cone
   would rebuild the whole coefficient read mux (1,152 gates).
4. Otherwise the new netlist's fan-in cone is copied, gate by gate from the
   register back, until it reaches a net whose pattern a net of 1.0 also
   has. Such a net is taken from 1.0 as it is. Nets that are almost always
   0 or always 1 on the patterns are never matched this way, because the
   patterns do not tell them apart, and a net that reaches an output port
   is taken last, since its register has only its port budget.
5. The changed registers' next-state pins are moved to the new logic. The
   gates that then drive nothing are removed: the drivers of the old
   next-state nets and their fan-in, repeated until nothing changes, cells
   with a signal output only.
6. The patched netlist is simulated again on patterns of its own, which the
   steps above never saw, and must equal the new netlist at every register,
   macro and port. A point whose OR patch fails this check gets its whole
   cone copied instead, and the script runs again. A point that differs
   without an OR patch had a net matched to a 1.0 net that equals it only on
   the patterns drawn, so the script runs again on twice the patterns, up to
   32,768. The repaired patch needs 16,384: STICKY's commit-cancelled bit of
   lane 0 changes only where a sweep of lane 0 ends with a host write and a
   CLEAR or freeze together, which 4,096 and 8,192 patterns never drew.

A match rests on simulation, so the sign-off's equivalence check of the
final netlist against the new synthesized netlist is what proves the patch.
The removal list is written before the layout is touched, and the sign-off
configuration names exactly those cells as removed.

``eco/eco.tcl`` then edits a copy of 1.0's final database:

- removes the fill and the dead gates and adds the new gates and nets;
- places each new cell at the mean position of the placed cells it connects
  to, repeating so that cells that connect only to new cells follow them,
  and legalizes them with every 1.0 cell locked and one free site either
  side of each new cell;
- connects each new input to a copy of its signal, where 1.0 buffers a
  signal and the copies have equal function: each input first takes the
  copy whose driver is nearest; among the copies whose drivers lie within
  10 um of that nearest one it then takes the copy that the most new inputs
  took on their own, so that fewer 1.0 nets gain pins (a 1.0 net that gains
  a pin loses its wires and is routed again). A copy driven by a hold cell
  (HB*) is left out while the signal has another: 1.0's hold repair put it
  there to delay one short path, and it is the weakest driver of its group.
  Runs eco-1 to eco-3 took the nearest copy only; run eco-4 took the shared
  copy with hold cells allowed, and failed slew at SS on one (an HB4xp67
  output at 361 ps against 320, with a scan input and a new load 32 um
  away); run eco-5 left the hold-cell copies out (32 new pins moved off
  them);
- replaces each new flop by its scan twin, and stitches the new flops into
  the ``core_clk`` chain link nearest to them, never a link into or out of
  a synchronizer;
- clocks each new flop from the ``core_clk`` leaf net that clocks its
  nearest ungated 1.0 flop, at most four new flops on any leaf, so the tree
  itself is not rebuilt and no leaf gains more than four of its about 20
  sinks. Runs eco-1 to eco-3 allowed two per leaf and used 33 leaves
  (runs eco-4 and eco-5, four per leaf, used 19); each
  leaf that gains a flop is routed again, so fewer leaves mean fewer
  rerouted 1.0 nets, at a small skew cost that the sign-off's timing
  judges;
- gives each register file whose write-mask tie cell lies more than 15 um
  from its pins three more tie cells beside it, each taking 16 of the 64
  pins (``eco/regfile_ties.tcl``): the write masks were the only
  register-file inputs over the macro's own transition limit of 227 ps in
  1.0 (up to 369 ps at SS; every other input was under 150 ps);
- puts the new loads of a 1.0 net behind a BUFx4f beside the net's driver
  where they lie more than 10 um from it or number four or more, and the
  net, with them connected as placed, has a setup slack under 60 ps at its
  driver or a slew over 200 ps at a load (placement estimate, worst corner),
  so that the 1.0 net gains one pin and a short stub. The first placement
  without it gave the inverters in front of the ``ddc_overrange`` ports a
  wire across the block to the counters, and those ports missed setup by
  up to 40 ps at SS (placement estimate). Runs eco-1 and eco-2 buffered
  every such net, timing or not (181 buffers); each buffer adds a net and a
  cell beside a 1.0 driver, which the router reaches among 1.0 wires, and
  the rerouted-net goal was missed. From run eco-3 only the nets that the
  timing and slew test names get one (22 on the same placement);
- repairs slew and hold on the nets that it changed (``eco/eco_repair.tcl``)
  with the flow's constraints, in which ``scan_en`` is free so that the new
  scan hops are timed for hold, by buffers and delay cells of its own; no
  1.0 cell is resized;
- removes the wires of every net whose pins changed, clock leaves and scan
  links included, and routes those nets again (``eco/eco_route.tcl``).

The changed nets are routed in the ECO's own database, in which every other
net keeps its 1.0 wires. The global router routes only the nets without
wires and counts the other wires as used. The detailed router reads the 1.0
wires as initial routing: its first three passes route only the nets
without wires, and its later passes rip up and reroute only the nets inside
a violation's region, which may be a 1.0 net beside a changed pin. Those
1.0 nets are part of the rerouted count that the ``frozen`` check reports.
Each pass still walks the whole block with every net loaded (22 to 26 GB
in run eco-1).

An earlier method held every unchanged net as special wires in a scratch
database read from the DEF, routed the changed nets there and spliced their
wires back into the DEF. It stalled at about a hundred violations, most of
them a changed net against a held net at a pin, because a held wire cannot
be moved; releasing the nets that the violations named made the next round
worse (113, then 337 violations). The run record gives the figures.

The final stage, the GDS and the views of 1.1 use 1.0's scripts on the ECO's
build folder.

Targets
-------

The ECO's own targets, as goals of the 1.1 sign-off and figures of its
``frozen`` check:

=============================  ===============================================
target                         bound
=============================  ===============================================
1.0 cells moved                none (fill aside)
cells added                    at most twice the patch's synthesized count
nets rerouted                  stated in the run record before routing
setup, hold, slew, power, IR   the same limits as 1.0
=============================  ===============================================

The patch's synthesized count is what synthesis gives for the change: the
cells of the new netlist in the changed registers' cones that have no equal
in 1.0, new flops included (``synthesized_patch_cells`` in the patch
report). A copy of every changed cone would add exactly that many.

The ``frozen`` check keeps 1.0's ports, pin shapes and order, outline,
placement and clock tree. Its exceptions are the removed gates and the
fill, which the patch must remove, and the new flops on the clock tree.

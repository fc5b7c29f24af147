Fourth full pass: the sign-off of record
=========================================

Run route-4 is ``make signoff NUM_CORES=8`` from a fresh clone of the
repository, with ``build/`` an empty link to a cache folder. It started at
commit ``4c6e2f2`` and was continued by ``make signoff`` at each commit that
fixed what stopped it. Each stage's stamp holds the sha256 of its inputs,
so a continued run rebuilds only the stages whose inputs changed. The
stages ran at these commits:

==================================  ========  =====================================
stages                              commit    inputs
==================================  ========  =====================================
synthesis to detailed routing       4c6e2f2   unchanged since route-3 (``e389952``)
ECO                                 472f380   ``flow/eco.tcl``
final, GDS, views, sign-off         8889001   ``flow/final.tcl``
==================================  ========  =====================================

The sign-off command at ``8889001`` ended with::

    SIGNOFF PASS achillea_lin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv`` (``--record``). Every own check
passed except the latency band, which stays open (``signoff/pending``)::

    four_state_reset PASS     register_clocks PASS
    scan_shift PASS           phase_simulation PASS
    clock_skew PASS           view_compare PASS
    port_registers PASS       design_stats PASS
    gray_bus PASS             latency_band OPEN

The flow is deterministic at a fixed thread count: synthesis, the tree
stage, global and detailed routing gave route-3's figures to the tenth of a
picosecond.

The ECO without a reroute
-------------------------

Route-3's ECO stage buffered eight nets over the slew margin and then
stopped four times in the incremental reroute with DRT-1231 (a pin without
access point) on a cell that it had not touched (``runs/route_3.rst``). The
two pins over the limit were driven by an OR3 in RVT and a BUFx2 in LVT.
The SLVT flavour of every ASAP7 cell has the same outline and pins as the
RVT and LVT ones (the LEFs differ only in the threshold implant layer), so
the ECO now swaps the driver of every net over 288 ps to its SLVT twin and
keeps all wires. A swap that does not lower the slew at the net's loads is
undone. Only if a slew, capacitance, setup or hold miss is left does the
stage repair with the resizer and route the whole block again from new
guides. Here it was not needed:

=======================================  =========  ===========  ==========
driver                                   from       slew before  slew after
=======================================  =========  ===========  ==========
``_097953_`` (OR3x1)                     RVT        327.7 ps     233.6 ps
``place6670`` (BUFx2)                    LVT        327.5 ps     298.1 ps
``place5146`` (BUFx6f)                   LVT        305.6 ps     303.2 ps
``hold_w1_q[176]`` (SDFHx1)              LVT        302.7 ps     263.3 ps
``_096593_`` (AO21x1)                    RVT        300.3 ps     218.3 ps
``_096480_`` (OR3x1)                     RVT        298.6 ps     211.9 ps
``place5021`` (BUFx6f)                   LVT        293.5 ps     285.4 ps
``_079997_`` (INVx1)                     RVT        292.3 ps     206.9 ps
=======================================  =========  ===========  ==========

Three tie cells that hold register-file write masks were tried and put
back, because the SLVT tie cell drives its net slower (up to 369 ps).
The first two tries of the new stage went into the full reroute and were
stopped: one kept those tie swaps, and one set a design-wide transition
limit for the search, which also bound the register files' pins and left
91 false misses. Both were fixed before the run went on. The stage took
624 s and left setup and hold as they were.

Netlist names
-------------

The first sign-off at ``472f380`` failed gate-level simulation,
equivalence, the RTL and structure checks, crossings, power, IR drop and
parasitics. The crossing clocking of the tree stage (``flow/cts.tcl``)
named 16 buffers and inverters exactly like the nets they drive
(``gray_side_lane0_0`` and so on), and Yosys and Verilator refuse a Verilog
module with a cell and a wire of one name. The final stage now renames any
instance that shares a net's name (suffix ``_cell``), which touched those
16 and nothing else. The second sign-off passed.

Stage times and figures
-----------------------

==============  ========  ==================================================
stage           time      result
==============  ========  ==================================================
synthesis       288 s     64,172 cells, the same netlist as route-2 and route-3
global place    925 s
clock trees     345 s     setup +12.2 ps, hold +9.2 ps
global route    2063 s    setup -12.8 ps at SS, hold +9.4 ps at FF
detailed route  5329 s    0 violations, 22.6 GB
ECO             624 s     8 flavour swaps, setup +14.6 ps, hold +8.9 ps
final, GDS      64 s
views           593 s
sign-off        900 s     with the own checks beside it (about)
==============  ========  ==================================================

Detailed routing took longer than route-3's 3782 s because a CI run shared
the machine. Sign-off figures (``runs/signoff.csv``):

==========================  ==================================================
setup                       +14.6 ps at SS (func); +510.7 ps in shift
hold                        +5.1 ps at FF, ``pkt_in_data[13]`` into the packet unit
slew                        worst 303.2 ps at FF on ``_068074_/A1`` (320)
capacitance                 worst 9.8 fF (23.0)
clock skew                  51.5 ps; port registers within 15.5 ps of the mean
IR drop                     2.13% VDD, 2.33% VSS (estimate)
power                       84.3 mW, register files 55.8 mW (estimate)
cells                       67,727 placed, 57.0% utilization, SLVT 5.2%
DRC, LVS                    clean (the kit's LVS traces the metal to the pins)
==========================  ==================================================

The latency band
----------------

``scripts/clock_report.sh`` on the final database with the views' SPEF
(own check ``latency_band``, copied to the views as
``gray_bus_report.txt``)::

    corner lane  lane ref core ref   offset       to  OCV low OCV high  band at    width   share  result
    ss     lane0     76.9    215.3     17.2     18.5    -30.0     45.6    -18.5     18.5    1.9%  FAIL
    ss     lane1     85.3    215.3      2.3      2.9    -45.4     30.6     -2.9      2.9    0.3%  FAIL
    ss     lane2     80.4    215.3     13.3     18.4    -34.2     46.6    -18.4     18.4    1.8%  FAIL
    ss     lane3     80.0    215.3     12.0     13.7    -35.3     40.9    -13.7     13.7    1.4%  FAIL
    ff     lane0     46.4    135.0      4.6      5.4    -21.6     20.6     -5.4      5.4    0.5%  FAIL
    ff     lane1     53.2    135.0     -3.7     -3.2    -30.4     12.6      0.0      3.7    0.4%  FAIL
    ff     lane2     48.0    135.0      2.6      5.3    -23.8     21.1     -5.3      5.3    0.5%  FAIL
    ff     lane3     50.9    135.0      4.8      5.6    -21.8     21.1     -5.6      5.6    0.6%  FAIL

The Gray launch to the first stage is at most 69.0 ps at SS and 39.4 ps at
FF, with a bit skew under 6 ps (limits 600 and 150 ps). The phase
simulation (``tb/phase/run.sh``, own check ``phase_simulation``, copied to
the views as ``phase_simulation.txt``) shows the band at these offsets,
for example on lane 3 at SS with the late offsets::

    PHASE lane 3: offset 14 ps, 300 draws, latency 11 (282 draws) 12 (18 draws)
    PHASE lane 3: latency 12 from -13 to -1 ps (18 draws), latency 11 at -15 and 1 ps

and one latency of 11 cycles at every phase drawn with the offsets at 0.

Not run on route-4
------------------

The sign-off DRC deck ran on 53 of the die's 264 windows, as it draws them.
Gate-level simulation and equivalence compare with ``scan_en`` low only.

The release run
---------------

``signoff run signoff/achillea_lin.toml --release`` ran on the release
commit ``b7072fd`` with route-4's build, whose stage inputs that commit
leaves unchanged. It took 19 minutes and ended with::

    SIGNOFF PASS achillea_lin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the 19 figures in ``runs/signoff.csv`` with the
build and passed.

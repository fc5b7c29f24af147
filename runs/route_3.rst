Third full pass: the crossing clocking, and a release run that stopped at the ECO
==================================================================================

Run route-3 is ``make signoff`` from a fresh clone of the repository, with
``build/`` an empty link to a cache folder, on 8 threads. It started as
``make gds`` at commit ``e389952`` and was continued by ``make signoff`` at
later commits as fixes landed. Every stage up to detailed routing was built
once, and later commits left the inputs of those stages unchanged (each
stage's stamp holds the sha256 of its inputs). The flow differs from route-2
in the clock-tree stage only: the crossing clocking of attempt 3 in
``runs/latency_band.rst``, with the tree-stage hold margin at 15 ps.

The run did not reach sign-off. The ECO stage found eight nets over its
slew margin, and its reroute stopped with DRT-1231 (a pin without an access
point) on ``u_rx3.slot_q[24]``'s scan-enable pin, three times:

========  =========================================================  ===============
commit    ECO legalization and reroute                               result
========  =========================================================  ===============
e389952   8 buffers, 3 neighbours moved, 25 nets rerouted            DRT-1231 after 30 min
3a97deb   unchanged cells locked: 8 cells, 16 nets                   DRT-1231 after 30 min
8bf3af5   new cells also a site clear of their neighbours            DRT-1231 after 30 min
b464b6d   the other nets of every cell on a touched net rerouted     DRT-1231 after 25 min (421 nets)
========  =========================================================  ===============

Each try stops in the router's third pass on the same pin, whatever the
ECO's legalization and however many nets it reroutes, so neither a moved
neighbour, the new buffer's abutment, nor the wires of the cell's other
nets explain it. What takes the pin's access points is not found yet; the
next steps are to find which new cell and which wires sit over the pin, and
to reroute from the global-route guides with every signal wire destroyed.
The wider reroute of the fourth try was taken out of the flow again. Without the ECO the detailed-route database has two pins over
the 320 ps slew limit at SS (327.7 and 327.5 ps), as route-2 had before its
ECO, so it cannot be signed as it is.

Stage times and figures
-----------------------

==============  ========  ==================================================
stage           time      result
==============  ========  ==================================================
synthesis       346 s     64,172 cells, the same netlist as route-2
global place    1132 s
clock trees     247 s     2,446 hold cells, setup +12.2 ps, hold +9.2 ps
global route    2000 s    setup -12.8 ps at SS, hold +9.4 ps at FF
detailed route  3782 s    0 violations, 22.7 GB
extraction                setup +14.6 ps at SS, hold +8.9 ps at FF
==============  ========  ==================================================

Clocks and the latency band on the detailed-route database with its SPEF
(``scripts/clock_report.sh``)::

    corner clock     sinks  earliest  latest   skew
    ss     core_clk   7671     212.4   268.2   55.8
    ff     core_clk   7671     129.9   166.4   36.4
    ss     lane1_clk   151      45.8    97.4   51.6

    corner lane  lane ref core ref   offset       to  OCV low OCV high  band at    width   share  result
    ss     lane0     76.9    215.3     17.2     18.5    -30.0     45.6    -18.5     18.5    1.9%  FAIL
    ss     lane1     85.3    215.3      2.3      2.9    -45.4     30.6     -2.9      2.9    0.3%  FAIL
    ss     lane2     80.4    215.3     13.3     18.4    -34.2     46.6    -18.4     18.4    1.8%  FAIL
    ss     lane3     80.0    215.3     12.0     13.7    -35.3     40.9    -13.7     13.7    1.4%  FAIL
    ff     lane0     46.4    135.0      4.6      5.4    -21.6     20.6     -5.4      5.4    0.5%  FAIL
    ff     lane1     53.2    135.0     -3.7     -3.2    -30.4     12.6      0.0      3.7    0.4%  FAIL
    ff     lane2     48.0    135.0      2.6      5.3    -23.8     21.1     -5.3      5.3    0.5%  FAIL
    ff     lane3     50.9    135.0      4.8      5.6    -21.6     21.1     -5.6      5.6    0.6%  FAIL

Every domain keeps its skew under 80 ps and its insertion under 350 ps, the
port registers stay within 12.3 ps of their clock's mean, and the Gray
launch is 66 to 69 ps at SS with a bit skew under 6 ps. The band fell from
144 to 157 ps at SS on route-2 to 2.9 to 18.5 ps, and from 72 to 79 ps at
FF to 3.7 to 5.6 ps.

Not run on route-3: the sign-off command, the views, the view read-back,
the own checks other than the clock report, and the worst-path lists. The
own-check runner and the views flow were run end to end on the route-2 ECO
database instead (``runs/views.rst``; own checks: every check passes and
the latency band is open).

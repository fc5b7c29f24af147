Latency band: three attempts
============================

The specification requires the same ADC pin to DDC pin latency at every lane
phase. The core decides on a lane's Gray pointer step an offset after the
counting boundary (specification, Latency), so lane edges that fall within
that offset of a core edge come out one cycle later. The offset is measured
by ``scripts/clock_report.sh band`` at SS and at FF. Its figures below are
the band widths, in ps, over the four lanes, with late arrivals throughout.
The report also prints the OCV window of each lane; we judge by the band.

Before this run record the report printed a different figure: the spread
from the earliest D arrival to the latest D arrival plus setup, which left
out the clock arrivals at both ends. It read 119 ps at SS on route-2. The
definition now follows the count, and route-2 was measured again with it.

Every figure below uses the report's present definition, in which each
arrival is taken midway between early and late, as the references are.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - database
     - band at SS
     - band at FF
     - core skew at SS
   * - 1
     - first stage placed against the pointer flops (floorplan)
     - route-2 ECO, extracted
     - 144 to 157
     - 72 to 79
     - 39
   * - 2
     - pointer flops clocked one buffer below the lane root, synchronizer
       flops three buffers below their leaf, fast flops and a private
       inverter for each Gray bit
     - tree stage, before repair (placement parasitics)
     - 0.3 to 26
     - 2.6 to 11
     - 95 (over the 80 ps limit)
   * - 3
     - pointer flops on the lane root net (lanes 1 and 3) or on a buffer of
       their own from the lane port (lanes 0 and 2), synchronizer chain of
       one or two buffers chosen per lane from measured offsets
     - tree stage, after repair (placement parasitics)
     - 2.8 to 18
     - 2.0 to 6.5
     - 64
   * - 3
     - as above
     - route-3 detailed route, extracted
     - 2.9 to 18.5
     - 3.7 to 5.6
     - 56

Attempt 1 was the plan's: the first stage sits against the pointer flops, so
the launch is short (82 to 139 ps at SS). It leaves the whole offset in
place, because the pointer flop and the first stage both sit near their
clock's mean. The top Gray bit was the slowest: synthesis merged it with
the binary pointer's top bit, so its flop and inverter drive the write
decode (fanout 7 to 9, launch up to 139 ps against 82 for the other bits).

Attempt 2 moved the decision point with skew. The pointer flops were taken
up the lane tree and the synchronizer flops down the core tree, and each
Gray bit got an SLVT x2 flop and its own inverter, with the other loads
behind a buffer. The launch fell to 63 to 68 ps and the bit skew to under
6 ps. The band fell from about 150 ps to 26 ps or less at SS, but the chain
of three buffers put the latest synchronizer flop 95 ps after the earliest
core sink, over the skew limit.

Attempt 3 chooses the pointer tap and the chain per lane from the offsets
measured on the same tree at SS (``capture_stages`` and ``pointer_taps`` in
``flow/cts.tcl``). One chain buffer moves the decision by about 16 ps at SS
and 9 ps at FF. Lanes 1 to 3 are within 13 ps at SS; lane 0 would need a
third buffer, which would put its first stages over 70 ps after the
earliest core sink. The decision point also moves by 8 to 16 ps between SS
and FF, so no chain fits both corners exactly. An independent review of
this attempt (design review, crossing clocking) found that the first
version of the report mixed late arrivals with midway references; the
chains were chosen again after the fix.

None of the three removes the band, so ``latency_band`` stays in
``signoff/pending`` with the figures of route-4, the sign-off of record,
which equal route-3's (``runs/route_4.rst``). What limits it is
the chain's step, the corner spread and the core skew limit. On-chip
variation moves each decision point over a window of about 80 ps at SS (the
report's OCV columns), and no clock placement removes the flop's own setup
and hold window.

Hold margin at the tree stage
-----------------------------

The same session tried the tree-stage hold margin at 25 ps instead of 15,
so that global routing would have less hold repair to do under incremental
routing. It did: global routing found no hold violation at its 20 ps margin
and took 14 minutes instead of 32. But the tree stage added 6,690 hold cells
against 2,446 (cell area 13,355 against 12,922 um2), and global routing read
-31.6 ps of setup at SS against -11.9 ps, on a solver path away from the
crossings. The margin went back to 15 ps at the tree stage and stays at
20 ps at global routing.

Commands::

    CLOCK_REPORT_OUT=build/band/route2 ODB=build/achillea_lin/6_final.odb \
        SPEF=build/achillea_lin/6_4_eco.spef sh scripts/clock_report.sh band
    CLOCK_REPORT_OUT=build/bandexp5/clock_cts ODB=build/bandexp5/6_1_cts.odb \
        sh scripts/clock_report.sh

Attempt 3 after its repair at the tree stage::

    corner lane  lane ref core ref   offset       to  OCV low OCV high  band at    width   share  result
    ss     lane0     81.2    242.7     16.7     18.1    -32.6     47.4    -18.1     18.1    1.8%  FAIL
    ss     lane1     92.2    242.7      2.0      2.8    -47.8     32.7     -2.8      2.8    0.3%  FAIL
    ss     lane2     95.1    242.7      8.4     12.9    -42.3     44.2    -12.9     12.9    1.3%  FAIL
    ss     lane3     81.0    242.7      9.6     11.4    -39.9     41.0    -11.4     11.4    1.1%  FAIL
    ff     lane0     48.2    159.4      5.7      6.5    -22.5     23.8     -6.5      6.5    0.6%  FAIL
    ff     lane1     57.4    159.4     -2.7     -1.8    -31.4     16.0      0.0      2.7    0.3%  FAIL
    ff     lane2     57.1    159.4     -1.2      1.1    -30.4     19.5     -1.1      2.3    0.2%  FAIL
    ff     lane3     51.0    159.4      1.2      2.0    -27.7     19.8     -2.0      2.0    0.2%  FAIL

The routed figures of route-3 are in ``runs/route_3.rst``, and those of
route-4, measured on its final database, in ``runs/route_4.rst``.

Placement meets 1.0 GHz at SS
=============================

The second full run to placement used the RTL of commit ``da9cd2d`` (solver
pipelined in ``fc2bfa2``, correction products as carry-save arrays, the
statistics engine's macro pins and clock-gate enables driven from registers,
the readback control registered) with the flow of ``113f6b4``, from a clean
copy of that tree (``make place NUM_CORES=8``).

Timing
------

Timing is at SS with scan flops and clock gates in, 5% OCV on cells and nets,
10% on the macros, 30 ps setup uncertainty and ideal clocks.

=====================  ==============  ==============
figure                 place-1         place-2
=====================  ==============  ==============
cells at synthesis     66,386          64,172
flops                  7,042           8,243
WNS before repair      -165 ps         -22.7 ps
WNS after repair       -95.1 ps        0 (worst +16.3 ps)
TNS after repair       -1.24 ns        0
failing endpoints      48              0
placed cells           -               61,639
cell area              12,915 um2      12,527 um2
utilization            57%             54%
SLVT share (placed)    -               4.6%
global placement       16 min          14 min
placement repair       12 min          100 s
=====================  ==============  ==============

The worst setup paths now end in the correction pipeline's K3 product
(``u_corr2.u_cube_coefficient.product_q[23]``, +16.3 ps) and the statistics
engine's write-data registers (+24 ps). Repair had only four endpoints to fix
(-22.7 ps before it). The extra 1,200 flops are the pipeline registers that
bought this: it was cheaper to spend flops than cycles of latency, which
stays at 11.

Hold was not repaired at this stage. The worst is -8.6 ps at FF, on the
macros' ``wdata_in`` pins, which want 60 ps of hold; the tree and the hold
repair after it are the place for that.

Placement
---------

The placement map (``doc/placement_map.png``) shows the lane receivers along the
south edge, the correction pipelines above them and the output registers at
the north edge, as planned. Two units sit elsewhere than the plan drew them,
both where their widest connections pull them:

* The solver lies between the lane receivers and the correction pipelines,
  not in the band between the macro rows. Its widest connection is the
  352-bit commit bus to the four lanes' coefficient registers, not its read
  port into the statistics engine.
* The packet unit lies beside the statistics engine, not in a strip at the
  west edge. Its 256-bit readback path is wider than its port traffic, and
  its port paths still meet the 400 ps budget.

Launch to the first synchronizer stage of the Gray pointers is at most
130 ps at SS (ideal clocks), against 600 ps allowed and 100 ps aimed at.

Open
----

* About 100 scan inputs of the correction pipelines break the 320 ps slew
  limit on the tie nets that hold them until the chains are stitched.
* Hold, the clock trees, routing and the sign-off run are not done.
* Two paths pass a gate that could not be registered at this stage and
  should be watched once the tree is in: the write cancel from the interval
  control's clear to the macros' write enables and write clock gates, and
  the macros' read data into the packet unit's readback slots.

Mutant survivors
================

The sign-off mutant check plants 30 mutants over all modules and 20 in
control logic. On the bench of ``a255186`` (eleven runs) four survived the
general draw and none the control draw: 26 of 30 and 20 of 20, both above
their bars (85% and 70%). We added a directed run for the one survivor that
an input can reach and wrote down why the other three cannot change any
output.

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - general
     - control
     - survivors
   * - before, ``a255186``
     - eleven runs
     - 26 of 30
     - 20 of 20
     - 12, 20, 25, 26
   * - after, ``6a8a57a``
     - twelve runs, with ``test=cubic_carry``
     - 27 of 30
     - 20 of 20
     - 12, 20, 25

Survivor 26, bit 16 of a carry-save word of the cubic product in
``u_corr0.u_cube``, reaches the kept bits only through a carry or borrow
across a long run of equal bits. The new run ``test=cubic_carry`` turns
calibration off and, in 16 rounds for bits 14 to 21 and both directions,
writes each lane a K3 and drives a residue whose product puts such a run
right under the kept bits of the cubic term. The low residue bits are chosen
so that a change of one in the cubic term also changes the output sample,
which the reference checker compares. The mutant fails this run from every
one of 13 seeds tried, and the run passes on the RTL.

Survivor 12 inverts the test enable at the SE pin of one register file's
read-port clock gate (``u_ram_l0_f3.u_read_gate``). The macro reads only on
an edge where ``ren_in`` is high, and ``ren_in`` is the gate's own enable, so
every edge that reads passes the gate whatever SE is. The extra edges that
the open gate passes arrive with ``ren_in`` low and do nothing. Only power
changes. A bench check on the gated clock would need a reference into the
design, which the sign-off bench may not make (its ``design`` check counts
every such reference). The check therefore runs in a bench of its own,
``make register-clocks`` (``tb/phase/run.sh clocks``), which binds a probe
into each register file and requires each of the 32 clock pins to pulse at
its lane's read and write edges and nowhere else during the sustained
workload. That run kills survivor 12: with the mutant, ``test=workload``
reports ``lane 0 field 3 read clock pulses at edge 10, the lane's write
edge`` and fails, while the sign-off bench passes. The mutant check of the
sign-off command still counts 12 as a survivor, since it runs only the
sign-off bench. The probe runs on the RTL only; the netlists keep no
register-file hierarchy to bind to.

Survivor 20 drops the sign of T2 where T2 is the first operand of the solver
adder. That happens only in micro-ops 48, 52 and 56, each of which adds an S2
value and writes T2 back. The sign sets only bits 39 and up of the operand,
and T2 keeps bits 0 to 38, which do not depend on them. The upper bits of the
result register are overwritten in the next cycle by micro-ops 49, 53 and 57,
which take T3 and not the adder output, and nothing in between reads them.

Survivor 25 sets bit 0 of partial-product row 5 of lane 2's cubic multiplier
to ``q[5]`` in place of 0. The tree sums its rows exactly, so the mutant
product is K3 x rr^3 + q[5], and the kept bits (29 to 43) change only when
K3 x rr^3 is -1 modulo 2^29 and ``q[5]`` is 1. Over all 512 odd residue
cubes and every signed 16-bit K3, the only solutions are (rr, K3) = (-1, 1)
and (1, -1), whose multiplier operand is 1, so ``q[5]`` is 0 there. An
exhaustive search over all 2^26 pairs agrees.

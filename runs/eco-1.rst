eco-1: functional ECO 1 on the derivative's routed layout
=========================================================

Release 1.2 adds ``NOT_CONVERGED_COUNT`` and the ``STATUS`` NOT_CONVERGED bits to
``dunnock_pwl4`` as a functional ECO (specification, Functional ECO 1). The start is
the derivative's routed database as ``make`` rebuilds it, whose final DEF has the
sha256 381d982c...18c2a of signoff-13 and signoff-17. The ECO stage checks that digest
before it starts. The rounds below ran in the working tree on that database, with
8 threads, and each took about two minutes for the stages and two more for the GDS
and the picture.

Size estimate and result
------------------------

The estimate was made from the resynthesized netlist before the first ECO round, and the
sign-off goals of ``dunnock_pwl4_eco1`` were set from it. The patched RTL gave 38 new
registers, exactly those of the plan, and no frozen register went missing once names
were compared without the type suffix of synthesis. Synthesis of the patched RTL is
not local: every lane came out 157 cells larger and the synthesis estimate of the worst
path moved from -127 to -239 ps, although the lanes changed by one register. Only the
cones are taken from it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Estimate
     - ECO stage
     - Goal (sign-off)
   * - cells added
     - 550
     - 552 (512 cone cells, 38 flops, 2 leaf buffers)
     - at most 1,500
   * - cells removed
     - 184
     - 180 dead gates
     - at most 1,500
   * - cells resized, moved
     - 0
     - 0, 0
     - 0, 0
   * - nets routed again
     - about 1,300
     - 992 by the stage, 1,548 counted by sign-off
     - at most 2,500

Sign-off counts as rerouted the nets whose wires the router moved beside the changed
ones. Of the fill, 102,180 start fillers and decaps went back at their old places and
names, and 637 were displaced by new cells (sign-off's placement item skips fill).

Rounds
------

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Round
     - Setup SS (flow)
     - Hold FF (flow)
     - What failed and what followed
   * - null ECO: the frozen netlist's own cones of ``fault`` and ``register_snapshot`` copied back
     - 19.3 ps
     - 10.1 ps
     - 320 cells added, 180 removed, slack unchanged, equivalence with the frozen netlist
       passed. Sign-off's frozen check failed on the 180 removed gates, which led to the
       generated exception list.
   * - first real ECO, repair on placement estimates
     - -157.7 ps
     - 8.3 ps
     - The copied cones read +25.6 ps on estimates and -157.7 ps once routed. The worst
       path ran from ``u_regs.access_lane[2]`` through a chain of unsized AND3x1 gates
       (273 ps of slew at a fanout of 13) into ``register_snapshot[14]``.
   * - nearest leaf with room (review E1)
     - -123.6 ps
     - 9.8 ps
     - Only 20 of the 458 ungated register leaves have fewer than 24 sinks, so 23 new
       flops went to one distant leaf. Hold missed by 82 ps, and hold repair then cost
       setup.
   * - routing before repair, two new flops a leaf
     - -1.0 ps
     - 9.7 ps
     - Repair on routed wires closed most of it. Some new flops still hung far from their
       leaves.
   * - leaf buffers beside the new flops
     - 19.3 ps
     - 10.1 ps
     - Two copies of a leaf buffer carry the flops that had no leaf with room nearby.
       Setup repair at both corners took the worst new path from -113.3 to +19.4 ps by
       sizing new cells alone, and hold needed no buffer.

Timing before and after
-----------------------

The flow's own figures come from the router's timer on its extraction, and the sign-off
figures from sign-off's slack item on the working tree's final layout.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS (flow)
     - 19.3 ps
     - 19.3 ps
     - 32.1 ps
     - 32.1 ps
   * - func FF (flow)
     - 198.4 ps
     - 198.4 ps
     - 10.1 ps
     - 10.1 ps
   * - shift SS (flow)
     - 6,535.6 ps
     - 6,533.7 ps
     - 32.1 ps
     - 32.1 ps
   * - shift FF (flow)
     - 6,716.0 ps
     - 6,714.7 ps
     - 10.1 ps
     - 10.1 ps
   * - func SS (sign-off)
     - 25.9 ps
     - 25.9 ps
     - 32.0 ps
     - 32.0 ps
   * - func TT (sign-off)
     - 137.8 ps
     - 138.5 ps
     - 14.4 ps
     - 14.4 ps
   * - func FF (sign-off)
     - 196.7 ps
     - 196.1 ps
     - 7.4 ps
     - 7.4 ps

The worst setup and hold paths are the derivative's own, so the ECO left both figures
where they were. The clock tree paid for the new sinks: at SS the ``clk`` registers'
insertion runs from 348.5 to 390.5 ps, a skew of 42.0 ps against 27.6 ps before, within
the project's 43.5 ps bound (make clock-report). The latest sinks are new flops on the
two added leaves. At FF the skew is 23.8 ps against 21.8 ps, and the ``clk``/``aclk``
crossing skew stays at 6.7 ps (SS) and 6.3 ps (FF).

Coupling beside the new wires
-----------------------------

The hand-off models moved by more than the new logic explains. At SS the east outputs'
clock-to-output arcs grew by up to 13.5 ps, although the east register, its output
buffers and its clock branch keep their cells and wires (the DEF's entries for those nets
are identical). In the router's timer on the extracted SPEF, the output net of
``u_output.beat_register[144]`` carries 10.8 fF against 9.6 fF before, the clock branch's
nets 0.2 to 0.5 fF more, and the arrival at ``east_data[144]`` moves from 615.1 to
626.1 ps. The extra load is coupling to nets that the ECO routed beside them, which the
frozen table does not see. Sign-off timed the port budgets on the ECO layout and passed
them, so the block holds its budgets, but the die must time it with the new views.

Scan and clock
--------------

The 38 new flops joined the chains of their nearest ``clk`` chain flops, so chain 13
holds 1,579 flops and chain 14 1,615, and the other chains keep 1,577 or 1,578 (make
scan-shift, 17 chains, 25,455 flops). Every chain still lies in one domain, and the
``aclk`` chain is unchanged (make check-floorplan).

Not run here
------------

The whole sign-off of the ECO level ran from a clean checkout (runs/signoff-19.rst), not
in this working tree. The antenna repair of the plan was not run, because the kit's
technology LEF has no antenna rule and no diode cell; the finish checks antennas only.

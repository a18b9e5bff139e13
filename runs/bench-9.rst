bench-9: the ECO level's testbench, vectors and known faults
============================================================

The ECO level ``dunnock_pwl4_eco1`` runs the patched testbench and model
(``eco/dunnock_pwl4_eco1``) on vectors of its own in ``tests/cases/eco1/lanes4``,
written by the patched generator. Against the derivative's vectors, only ``workload``
(it now also reads ``NOT_CONVERGED_COUNT`` and ``STATUS``), ``axi_reset`` (a ``STATUS``
read) and the new run differ.

Run not_converged
-----------------

Sign-off's design check allows twelve runs, and the derivative has twelve, so
``not_converged`` takes the place of ``axi_errors`` at this level. It begins with the
same register and table error sequence as ``axi_errors``, now with 0x020 as a
read-only register and 0x024 as the first unused word, and then runs ten steps:

* all four lanes not converging at one edge, and lanes whose flag clears in the
  next step;
* a lane that is both STALE and NOT_CONVERGED, and an ERROR lane beside
  NOT_CONVERGED ones;
* three NOT_CONVERGED results dropped under east backpressure;
* ``CLEAR_COUNTERS`` taking effect at the increment edge s + 1142, where the
  event is lost, and one edge earlier, where it is kept;
* writes to 0x020 and to ``STATUS`` answering SLVERR, one of them with two strobe
  bits (none writes an RO register with no strobe bit);
* a read of 0x020 at the edge it changes, whose response alone is checked, since
  the order is free;
* a core reset that lands on the increment, with reads in the first handshake
  after it.

The runs place ``CLEAR_COUNTERS`` by the rule that a register write whose request
completes at edge T acts at ``clk`` edge T + 6 with the target idle, which the
interface now states (Registers).

Saturation
----------

The release tests the counters' saturation in the unit testbench of the shared units
(``OVERRUN_COUNT`` with the strobe held high), because a top-level run would need
16,384 steps of four events. ``make LEVEL=dunnock_pwl4_eco1 count-saturation`` does the
same for ``NOT_CONVERGED_COUNT`` on the patched register unit
(``tests/unit/eco1/tb_count_saturation.sv``). Four lanes at each result write take the
count to 0xFFFC, two and one more to 0xFFFF, and four and then two lanes at a time must
leave it there. A write to 0x020 answers SLVERR, ``CLEAR_COUNTERS`` and the core reset
clear it, and the ``STATUS`` bits follow the lane flags. It passes, and fails with the
saturation logic removed. No case steps over the top from 0xFFFD or 0xFFFE with four
lanes at once.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Check (``LEVEL=dunnock_pwl4_eco1``)
     - Result
   * - ``make bench``
     - 12 of 12 runs pass, about 30 s
   * - ``make bench-bad``
     - the three wrong expectations are found
   * - ``make cases-check``, ``make model-test``
     - the vectors match the generator; the model's self-test passes
   * - ``make count-saturation``
     - passes, 6 s
   * - ``make bench-faults``
     - 22 of 22 known faults caught (the release's 21 and ``one_lane_count``), 9 min 45 s
   * - ``signoff run signoff/dunnock_pwl4_eco1.toml --only lock,design,bench,coverage,mutants``
     - all five pass, 9 min; 99.4% of lines and 98.1% of branches; mutants 100%, control 90%

The release's fault patches all apply to the patched RTL. Those written against
``rtl/dunnock_pwl.sv`` go to the patched ``dunnock_pwl4.sv``, because the ECO patches
the four-lane top alone. The new fault ``one_lane_count`` counts one lane an edge
however many give the event, and run ``not_converged`` fails on it.

Mutants
-------

Sign-off's draw took two mutants in the new code, and the bench caught both. Its two
survivors are in ``pwl_lu_solver.sv`` (lines 366 and 477), which the ECO does not change.
Nineteen mutants of the new lines were also written by hand, and 17 fail
``not_converged``. The other two hold bits 5 and 15 of the count at 0 on the read path,
where the top-level counts never reach 32. The saturation unit bench catches both.

Open
----

The sign-off bench took 23.6 s of simulation with the machine loaded (load average
near 8), and 28.2 s in a first trial, within the design description's 30 s guide but
with little room. The release level's generator writes its ``bad_expectations`` case
from the AXI record at old offsets, so that case flips a read's response where its
description says a data word. It still fails as it must. The release generator is
frozen, so this was fixed only in the ECO's patched generator.

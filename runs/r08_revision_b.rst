Run 8: revision B beside revision A
===================================

Revision B (``eco/README.rst``) was built again from the closed revision A
layouts of commit 853e673 with ``make revb``, and each of its levels was judged
by a whole ``signoff run`` with the same limits as revision A, its ``[frozen]``
table and its own goals. The voxel partition has no revision B change. This
record sets the figures of both revisions side by side.

Checks of the change
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make equiv-revb``
     - both ECO netlists proved equal to the patched RTL
   * - ``make xor-revb``
     - no difference on the 26 layers below M1, 423,256 cell placements
       equal in the merged top with the lanes in place
   * - ``make bench-revb``
     - every run of the patched bench passes
   * - ``make eco-fault``
     - each change script stops with its message on four bad databases
   * - ``frozen`` (sign-off)
     - no change to ports, pins, outline, placement, base layers or clock
       tree at either level

Spare cells
-----------

Each lane cluster holds 13 spare gates and two spare flops, and each top
cluster the same. In each of the eight leaves, the refill comparator takes a
NAND3, a NAND2, an INV and an OAI22 of the nearest cluster. The ERROR decode at
the top takes 13 gates from two clusters.

.. list-table::
   :header-rows: 1

   * - Level
     - Cluster
     - Gates used
     - Gates left
     - Distance to the logic
   * - lane
     - ``spare_1_2``, ``spare_1_4``, ``spare_2_1``, ``spare_2_4``,
       ``spare_4_2``, ``spare_4_3``, ``spare_5_4``, ``spare_5_5``
     - 4 each
     - 9 each, and the other 50 clusters whole
     - 2.7 to 12.7 um
   * - top
     - ``spare_4_2``
     - 9
     - 4
     - 16.9 um
   * - top
     - ``spare_3_3``
     - 4
     - 9, and the other 38 clusters whole
     - 28.8 um

Figures
-------

Sign-off figures are from the whole runs of commit 853e673 (revision A) and
of the revision B configurations after commit c405982 (the top's change
script), all with SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Lane setup, hold (ps)
     - +80.1, +11.6
     - +80.1, +11.7
   * - Top setup, hold (ps)
     - +48.4, +4.7
     - +48.3, +4.7
   * - Lane IR drop, VDD
     - 0.617%
     - 0.616%
   * - Top IR drop, VDD and VSS
     - 1.016%, 0.944%
     - 1.015%, 0.943%
   * - Lane power on its workload
     - 38.41 mW
     - 38.39 mW
   * - Top power on the workload
     - 168.81 mW
     - 168.74 mW
   * - Merge rate, workload
     - 951
     - 951
   * - Merge rate, Morton-ordered run
     - 439
     - 662
   * - Write to a read-only or unmapped word
     - OKAY
     - ERROR with one wait state, on all 1,011 such words
   * - Mutants, top
     - 29/30, 19/20
     - 29/30, 19/20
   * - Mutants, lane
     - 30/30, 20/20
     - 30/30, 20/20

The first whole run of the revision B top failed ``electrical``::

   fail slew/func/SS: 2 pins over; worst spare_4_2_nand2x1_1/B 0.3624 ns (at most 0.32), rebuffer3297/A 0.3569 ns (at most 0.32)

The spare NAND2 read the unmapped decode straight from its gate, a small cell
whose loads already sat behind a repair buffer, 16.9 um away. The change script
now takes that signal from the buffer's output, which carries the same value,
and the run passed. The ECO netlist was proved equal to the patched RTL again.

Revision B leaves the workload's merge rate at 951. The refill waits on the
workload come at leaves that hold 10 entries or fewer, below both thresholds
(:doc:`r06_throughput`), so only the Morton-ordered run, where leaves wait with
65 to 96 entries held, gains. Not run on revision B: the own checks of
``make signoff-own`` (flat timing, clock trees, scan shift, idle power), which
are made on revision A's layouts. Revision B changes no clock net and no scan
connection.

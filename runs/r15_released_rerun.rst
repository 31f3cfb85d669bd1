Run 15: the released revisions rebuilt and judged again beside the grade
=======================================================================

This session started on a machine with an empty build folder. Before any grade
work, revisions A, B and C were rebuilt from the committed flow (commit
14318d3), and their sign-off runs, checks and own checks were run again while
the grade was laid out beside them. The inputs of the seven released sign-off
runs were then hashed into ``runs/released_inputs.txt`` by
``make released-inputs``, and ``make check-released`` compares them at every
``make signoff``.

Rebuild
-------

The nine build targets of the three revisions took 488 s on 10 cores
(``build/prebuild_logs/times.txt``). Run 12 kept no hashes of its DEFs and
netlists, so this rebuild cannot be compared with run 12 by SHA-256. Run 12
had shown the same committed flow to rebuild every DEF and netlist byte for
byte from a clean checkout. The manifest therefore holds this rebuild's
hashes, and the verdicts and figures below are compared with run 12's.

Verdicts
--------

The graph of ``make signoff-released`` as it then stood (revision C's release
runs in place of its whole runs) ran 11 targets in 7,555 s on 9 cores beside the
grade's work, and the own checks of the three revisions 1,448 s on 4.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup
     - Hold
     - Run 12
   * - ``gemlik_lane``
     - SIGNOFF PASS
     - +80.1 ps
     - +11.6 ps
     - the same
   * - ``gemlik_voxel``
     - SIGNOFF OPEN, erratum E1 rows
     - +29.7 ps
     - +11.9 ps
     - the same
   * - ``gemlik_vms``
     - SIGNOFF OPEN, erratum E1 rows and levels
     - +48.4 ps
     - +4.7 ps
     - the same
   * - ``gemlik_lane-revb``
     - SIGNOFF PASS
     - +80.1 ps
     - +11.7 ps
     - the same
   * - ``gemlik_vms-revb``
     - SIGNOFF OPEN, erratum E1 rows and levels
     - +48.3 ps
     - +4.7 ps
     - the same
   * - ``gemlik_voxel-revc``, ``--release``
     - SIGNOFF PASS, record 17 of 17
     - +29.7 ps
     - +11.9 ps
     - the same
   * - ``gemlik_vms-revc``, ``--release``
     - SIGNOFF PASS, 32 passed, record 18 of 18
     - +48.3 ps
     - +4.7 ps
     - the same figures; run 12 counted 31 passed

``checks-revb``, ``checks-revc``, ``ir-revb``, ``ir-revc``, ``signoff-own`` and
``own-revb`` passed, and so did ``own-revc``.

Measured use
------------

The graph now writes each target's processor time and peak memory. Sign-off
runs kept 4.1 to 6.2 cores busy on average and top runs peaked at 12.1 to
12.4 GB, so two top runs fit side by side in 48 GB. The graphs of ``make
signoff`` and ``make signoff-released`` book their targets from these figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
     - Mean cores
     - Peak memory
   * - ``signoff-lane``
     - 848 s
     - 4.1
     - 5.0 GB
   * - ``signoff-voxel``
     - 1,625 s
     - 4.7
     - 6.3 GB
   * - ``release-voxel-revc``
     - 1,290 s
     - 6.2
     - 6.7 GB
   * - ``signoff-top``
     - 2,611 s
     - 5.2
     - 12.4 GB
   * - ``signoff-vms-revb``
     - 3,372 s
     - 4.1
     - 12.1 GB
   * - ``release-vms-revc``
     - 3,314 s
     - 5.2
     - 12.2 GB
   * - ``checks-revb``, ``checks-revc``
     - 464 s, 444 s
     - 1.7, 1.9
     - 1.5 GB
   * - ``signoff-own``, ``own-revb``
     - 588 s, 412 s
     - 1.9, 2.1
     - 1.5 GB

Run 21: gaps between R beats, the grade's bench in CI and a clean sign-off
==========================================================================

Two one-line faults of the read scheduler, ``voxel_refill``, passed every
check of CI at commit 2c52f9b. Both were planted in the grade's copy of the
file, which is the same file as revision A's.

Line 333, the pass 1 walk
-------------------------

The fault changes ``{walk_next_bank, 2'b00}`` to ``{walk_next_bank, 2'b01}``
in ``walk_next_in_group``. The walk then judges a quad's place in the group by
the other quad of its pair, and at fan-ins of 4, 12, 20 and 28 it does not set
``walk_blocked`` at the last quad of a group. It steps into that quad while the
quad's read for the earlier group on the same leaves may still have beats to
come, reloads the leaves' delivery counts and issues a second read with the
quad's ID.

With the fault, all 12 bench runs passed on the grade's RTL and on revision
A's. A throwaway probe in ``voxel_refill`` (not kept) showed why: the walk did
come to quads whose read was still open, but only in the cycle of each leaf's
last beat or after it, because the memory model presented an R beat in every
cycle and the quad's beats arrived as fast as the walk stepped. Trial runs of
``workload``, ``counts`` and ``boundary`` with 400 cycles of read latency on
the grade's RTL (a copy of the memory model, not kept) missed the fault too,
with the same figures as the design, since latency alone does not slow the
beats of one read against the walk.

AXI lets a memory drop RVALID between the beats of a burst, which the memory
model never did. It can now present a ready R beat in only part of the
cycles (``gap_rvalid``), and the boundary run ends with two more frames that
take R beats in about half the cycles: ``boundary`` at fan-in 12, whose pass 1
groups alternate between leaves 0 to 11 and 16 to 27, and ``workload`` at
fan-in 20, whose groups all take leaves 0 to 19. The earlier frames of every
run, and every figure, are unchanged. With the fault, the boundary run now
fails at once on both trees::

   bench: boundary FAILED in 855 ms: BENCH FAIL traffic: boundary pass 1: second read with ID 8 outstanding

Trial builds (not kept) tried other places for the gaps. Gaps through a whole
boundary run caught the fault at 30%, 50%, 70% and 80% of cycles with a beat,
and one gapped frame of ``fault``, ``count_empty_leaf``, ``count_same`` or
``workload`` after the boundary run's frames caught it at 50% and at 70%.
Gaps through the whole stalls run, whose AR stalls also hold the walk back,
caught it at 50% but not at 70%, 80% or 90%, and a gapped ``boundary`` frame
after the stalls run's frames missed it, which is why the frames went into the
boundary run. The bench may run at most 12 runs, and it has 12, so the frames
extend a run instead of adding one.

Line 548, the leaf fetching bits
--------------------------------

The fault inverts ``serve_take && serve_leaf == 5'(i)`` in the update of
``leaf_fetching``. In every cycle in which a leaf is neither walked nor taken,
its bit then takes the value computed for the leaf last picked for a refill,
so lane refill requests are dropped. On the grade's RTL 11 of the 12 runs of
the existing bench hang (all but ``ahb``)::

   bench: workload FAILED in 2691 ms: BENCH FAIL workload: no irq within 290000 core cycles

CI ran the bench on revision A's RTL alone, so the grade's own files (package,
AHB subordinate, divider and read scheduler) were never simulated there. CI
now also runs ``signoff run signoff/gemlik_vms_8533.toml --only
lock,design,bench``.

Faults check
------------

Both faults are ``[[fault]]`` entries of the grade's top configuration.
``signoff run signoff/gemlik_vms_8533.toml --only faults`` in the working
build passed 4 of 4 items in 250 s::

   grade_quad_wait_pair: caught by bench:run/test=boundary,mem_reorder=1: BENCH FAIL traffic: boundary pass 1: second read with ID 8 outstanding
   grade_fetching_inverted: caught by bench:run/test=workload: BENCH FAIL workload: no irq within 290000 core cycles

Without faults, every run passed on revision A's RTL (``make bench``, 6.9 s
for the 12 runs), on revision B's (``make bench-revb``, 7.0 s) and on the
grade's (``signoff --only bench``, 16 of 16 items in 54 s).

CI
--

``.ci/run`` in a fresh clone of 484c98d with an empty HOME passed in 855 s.
Its mutation check of revision A's top caught 29 of 30 and 19 of 20, with
survivors 20 and 94 as before, and coverage reached 99.6% of lines and 99.0%
of branches.

Clean sign-off
--------------

``make signoff`` in another fresh clone of 484c98d, with an empty build
folder, ended after 8,056 s with 24 of 24 targets passing; the targets used
98,254 s of processor time, 12.2 cores on average of the 14 booked. The RTL,
constraints and flow are those of fd15322, and the routed layout pictures of
every level came out byte for byte as committed. Every figure that the README
gives, from the whole runs and the own checks, repeated run 20's; only the
times moved.

.. code-block:: text

   SIGNOFF PASS gemlik_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gemlik_voxel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gemlik_vms: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS gemlik_lane-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gemlik_vms-revb: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS gemlik_lane_8533: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gemlik_voxel_8533: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS gemlik_vms_8533: 33 passed; not applicable: antenna
   PASS  faults       4 of 4 items passed, 243 s          (gemlik_vms_8533)
   tree: top    clk_core  spread 33.3 ps (at most 40)
   flat: PASS gemlik_vms, 4 modes and corners, no negative slack

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Mutants, all and control
     - Lines and branches
   * - top, revision A
     - +31.2 ps
     - +3.6 ps
     - 29/30 and 19/20 (20, 94 survive)
     - 99.6% and 99.0%
   * - top, revision B
     - +31.2 ps
     - +3.6 ps
     - 29/30 and 19/20
     - 99.7% and 99.1%
   * - top, grade
     - +12.4 ps
     - +4.9 ps
     - 29/30 and 19/20 (21, 94 survive)
     - 99.7% and 99.1%
   * - voxel, revision A
     - +33.3 ps
     - +11.5 ps
     - 30/30 and 19/20 (103 survives)
     - 100% and 100%
   * - voxel, grade
     - +9.2 ps
     - +9.6 ps
     - 27/30 and 19/20 (2, 14, 22 and 103 survive)
     - 100% and 100%

The grade's runs used ``--release``; revisions A's and B's are whole runs. The
tops' runs of revisions A and B are not recorded in ``runs/signoff.csv``, as
in run 20, and their record check passed against run 19's records within its
2%. The three top runs took 3,057, 3,257 and 3,161 s, and in each the
sign-off's DRC ended last (3,038, 3,068 and 2,908 s into the run). At 8,056 s
here, a clean ``make signoff`` would take 4.9 to 5.6 h on a machine 2.2 to 2.5
times slower, at or over the five-hour bound; this is an estimate, not a
measurement there.

Run 6: merge rate over scan seeds, revision A and B
===================================================

The top's workload run gives a merge rate of 951 entries per 1,000 cycles
against the specification's 950. This run measured the rate, and the pass 0
rate, on the workload and the Morton-ordered frame over twenty scan seeds, on
revision A and on revision B (``REFILL_FREE`` 32), and looked for where the
missing cycles go.

How it was measured
-------------------

The bench takes no seed. The memory model and the voxel sink draw from fixed
generator states, and at the workload's settings (every ready at 100%, no
reordering) no draw changes a cycle. The only random input of the two runs is
the hall scan of ``model/make_cases.py`` (``lidar_points(3000, 11, sweep=90.0)``),
whose seed sets the sensor noise and the double returns. The workload and
Morton cases were written again with that seed set to 12 to 30 and every other
setting kept. Seed 11 gave the committed case files byte for byte. Each set of
cases was placed in a folder's ``tests/cases``, and the bench was run from that
folder with ``+test=workload`` and ``+test=morton``.

The bench was built as sign-off builds it (Verilator ``--binary --timing``,
through ``make bench-build`` in a private build folder). Revision B's RTL is a
copy of ``rtl/`` with ``eco/revb_refill_free.patch`` and
``eco/revb_ahb_error.patch`` applied. Every run ended in BENCH PASS.

The bench now prints the span of each merge pass with the figures::

   bench: workload merge pass 1 wrote 3000 entries from cycle 2239 to 5271
   bench: workload last pass sent voxels of 3000 points from cycle 5566 to 8835
   FIGURE merge_entries_per_kcycle 951

The workload has 3,000 points in 94 quads, two merge passes of fan-in 20. Merge
pass 1 reads whole quads and never refills. The last pass merges 19 runs of
160 entries from refilled leaves and sends voxels. The figure is the 6,000
entries of both passes over the sum of their spans.

Results
-------

Rates are per 1,000 cycles, and the last pass span is in cycles.

.. list-table::
   :header-rows: 1

   * - Seed
     - Revision
     - Run
     - Pass 0 rate
     - Merge rate
     - Last pass span
   * - 11
     - A
     - workload
     - 1000
     - 951
     - 3,270
   * - 11
     - A
     - morton
     - 1000
     - 439
     - 10,627
   * - 11
     - B
     - workload
     - 1000
     - 951
     - 3,270
   * - 11
     - B
     - morton
     - 1000
     - 662
     - 6,019
   * - 12
     - A
     - workload
     - 1000
     - 951
     - 3,272
   * - 12
     - A
     - morton
     - 1000
     - 439
     - 10,627
   * - 12
     - B
     - workload
     - 1000
     - 951
     - 3,272
   * - 12
     - B
     - morton
     - 1000
     - 662
     - 6,019
   * - 13
     - A
     - workload
     - 1000
     - 951
     - 3,270
   * - 13
     - A
     - morton
     - 1000
     - 439
     - 10,626
   * - 13
     - B
     - workload
     - 1000
     - 951
     - 3,270
   * - 13
     - B
     - morton
     - 1000
     - 662
     - 6,018
   * - 14 to 30
     - A and B
     - workload
     - 1000
     - 951, but 952 on seeds 14 and 28 and 969 on seed 27
     - 3,153 to 3,275
   * - 14 to 30
     - A
     - morton
     - 1000
     - 439
     - 10,625 to 10,627
   * - 14 to 30
     - B
     - morton
     - 1000
     - 662
     - 6,017 to 6,019

No seed missed 950, but the margin is thin. Merge pass 1 took 3,033 cycles on
every seed and both revisions (989 per 1,000 cycles), so the figure falls to
950 once the last pass takes more than 3,282 cycles. The slowest seed, 24,
took 3,275. Revision B's workload runs match revision A's to the cycle on all
twenty seeds.

The sign-off runs agree with seed 11. ``signoff run signoff/gemlik_vms.toml
--only design,bench`` passed with ``bench_merge_entries_per_kcycle=951``, and
``bench_min_merge_entries_per_kcycle`` gives the Morton run's 439. Revision
B's configuration (``--only design,bench,goals``) gave 951 and 662.

Where the workload loses its cycles
-----------------------------------

A probe module, bound into a private build of the bench, counted the cycles
of the last pass in which the voxel partition's root had no token, and which
leaf heads were empty then. On seed 11 there were 293 such cycles. Of these,
270 fell into three waits of 41, 114 and 115 cycles in the first 340 cycles of
the pass, and the leaf of run 6 (lane 2, leaf 1) was empty in 269 of them. The
other 23 follow the last entry. The leaf's refills show the cause::

   cycle 5494 leaf 6 refill complete, occupancy 9, popped so far 2
   cycle 5495 leaf 6 granted, occupancy 10, popped so far 2
   gap starts at cycle 5578, leaf 6 occupancy 0 outstanding 1 to_fetch 144 moved 16
   cycle 5625 leaf 6 refill complete, occupancy 0, popped so far 31
   gap starts at cycle 5635, leaf 6 occupancy 0 outstanding 1 to_fetch 128 moved 32
   cycle 5756 leaf 6 refill complete, occupancy 0, popped so far 47
   gap starts at cycle 5767, leaf 6 occupancy 0 outstanding 1 to_fetch 112 moved 48

Every ring is empty when the last pass starts, and a leaf has one 16-entry
refill outstanding at a time, answered about 130 cycles after its grant. A run
of pass 1 holds 160 consecutive scan points, ten columns of the sweep, so the
lowest Morton codes of the frame sit in few runs (49 of the 64 lowest are in
run 6). Its leaf is popped faster
than 16 entries a round trip, and the root waits a round trip for every 16
entries until the codes move on to other runs. On seeds 12, 13 and 27 the
waits fall in the same first 340 cycles.

``REFILL_FREE`` plays no part in these waits. The two thresholds differ only
for a leaf holding 65 to 96 entries, and the starved leaf holds 10 or fewer.
This is why revision B leaves the workload unchanged.

In the Morton frame the merge drains one run after another. A leaf that waits
its turn fills to its threshold plus one refill, 80 entries on revision A and
112 on revision B, and the rest of its run arrives at 16 entries a round
trip. The probe counted 60 waits of 115 cycles in revision A's last pass and
25 in revision B's.

Proposed change
---------------

The RTL is frozen, so this change was only tried on a private copy. A leaf
keeps up to two refills outstanding:

* ``rtl/lane_leaf.sv`` line 47: ``outstanding`` becomes a two-bit count.
  Lines 170 and 171: request while fewer than two are outstanding, with more
  entries to fetch than the refill in flight and room in the ring for both.
  Lines 174 to 182: count grants up and ``in_last`` down, the latter only
  while the count is not zero, because pass 1 marks ``in_last`` as well.
* ``rtl/voxel_refill.sv`` lines 137, 372 and 403 to 415: ``leaf_pending``
  counts requests, because a second request would otherwise merge into the
  first. Lines 457 to 467: ``leaf_deliver`` keeps the entries of the refill in
  flight, with a second count for the one behind it that takes over when the
  first ends. Bursts of one ID return in order, so RID still steers the data.

The specification's rule of one outstanding request per leaf and the bench's
traffic monitor, which fails a second read of an ID, change with it. With the
monitor allowing two reads of an ID, every run of the bench passed on the
copy, with these rates on seeds 11 to 13:

.. list-table::
   :header-rows: 1

   * - RTL
     - Workload
     - Morton
   * - revision A
     - 951
     - 439
   * - revision B
     - 951
     - 662
   * - two refills, ``REFILL_FREE`` 64
     - 994
     - 700
   * - two refills, ``REFILL_FREE`` 32
     - 994
     - 971

The change adds registers in every leaf and in the refill scheduler, so it
cannot be a metal-only change on revision A's spares.

Revision B
----------

Revision B's configuration now states two goals. The workload keeps revision
A's 951 (``bench_merge_entries_per_kcycle``), because the new threshold does
not reach its waits. The Morton rate is taken from
``bench_min_merge_entries_per_kcycle``, the least rate of the runs that print
one, which is the Morton run's. Its goal of 640 follows from the 32 entries
that a waiting leaf gains, which save about two waits of 115 cycles in each of
the 19 runs (3,033 + 10,627 - 38 x 115 cycles for 6,000 entries, about 646).
The bench needed no new figure line. On revision A's figures the Morton goal
fails::

   fail bench_min_merge_entries_per_kcycle: 439 (at least 640)

The revision B ``ahb`` run now writes all ones to each of the 1,011 read-only
or unmapped words of the 4 KB space (ID, STATUS, PARAM and every word from
0x040), expects ERROR with one wait state from each, and reads all 16 words
back. It first sets IRQ_PENDING and a nonzero point count, so that a write
that reached IRQ_PENDING or CTRL through an alias would show. ``make
bench-revb`` passed every run, all of them in 1.9 s. Two bad inputs failed the
run::

   revision A's RTL:  BENCH FAIL write to 000 answered OKAY
   unmapped writes answered ERROR but written to their alias (CTRL aside):
                      BENCH FAIL ahb: word 3 after the refused writes reads 00000000, expected 00000002

Not checked
-----------

The seeds vary only the noise of one hall scene of 3,000 points. Other scenes,
frames of three or more passes, and the workload under back-pressure or
reordered reads were not measured. The two-refill change was run only in the
bench, with the monitor relaxed, and had no synthesis, timing, coverage or
mutant run. The workload goal of revision B was not seen to fail, since no
input that lowers the workload rate was tried. Coverage, mutants and gate-level
simulation were not run after the bench change.

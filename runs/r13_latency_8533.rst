Run 13: the 8533 grade's throughput at 107 cycles of read latency
=================================================================

The 8533 speed grade runs clk_core at 0.9375 ns. A memory that keeps its
latency in nanoseconds then answers a read after about 107 core cycles, where
the bench's memory model answers after 100. This run measured the grade's
pass 0, merge and voxel rates at both latencies, on the workload and on the
Morton-ordered frame, over the twenty hall scan seeds of run 6. At 107 cycles
the workload's merge rate falls to 945 on the slowest seeds, below the
specification's 950.

How it was measured
-------------------

``make latency-8533`` (``tools/latency.mk``) runs the grade's RTL from
``designs/gemlik_vms_8533.json`` with its bench files, at the grade's
0.9375 ns. For each seed from 11 to 30, ``scripts/latency_model.py`` writes
the workload and Morton cases as ``model/make_cases.py`` does, with the hall
scan drawn from that seed. Seed 11 gives ``tests/cases`` byte for byte. The
100-cycle runs use ``tb/gemlik_tb_memory.sv`` as it stands, and the 107-cycle
runs a copy of it in which only ``READ_LATENCY`` was changed. Every log must
end in ``BENCH PASS``, show the intended latency and print all three figures.
The run was made on commit 14318d3 with the grade's sources as they stood
before their commit, in the simulator at 4 threads a run and three runs at a
time::

   latency: 80 runs of gemlik_vms_tb on designs/gemlik_vms_8533.json, clk_core at 0.9375 ns, 3 at a time
   latency: every run ended after 15 s
   latency: 107 cycles, workload merge_entries_per_kcycle least 945, goal 950 MISSED

All 80 runs passed, and the whole target took 24 s. At 100 cycles the pass 0
and merge rates and the pass spans equal run 6's revision B figures on every
seed, which were taken in Verilator at 1.0 ns. The workload of seed 11 at 107
cycles and 1.0 ns gave the same figures as at 0.9375 ns.

Results
-------

Rates are per 1,000 cycles, the least over the twenty seeds.

.. list-table::
   :header-rows: 1

   * - Run
     - Read latency
     - Pass 0 rate
     - Merge rate
     - Voxel rate
   * - workload
     - 100
     - 1000
     - 951 (952 on seeds 14 and 28, 969 on seed 27)
     - 628
   * - workload
     - 107
     - 1000
     - 945 (946 on 12 seeds, 965 on seed 27)
     - 624
   * - morton
     - 100
     - 1000
     - 662
     - 341
   * - morton
     - 107
     - 1000
     - 640
     - 325

The pass 0 rate stays at 1000. The workload's merge rate misses 950 on every
seed but 27, and falls to 945 on seeds 12, 19, 22, 24, 26, 29 and 30. The
Morton rate of 640 equals revision B's goal for that run, with no margin.

Where the cycles go
-------------------

The merge rate is 6,000 entries over the spans of merge pass 1 and the last
pass, so it holds 950 while the two spans add up to 6,315 cycles or fewer.

.. list-table::
   :header-rows: 1

   * - Read latency
     - Merge pass 1 span
     - Last pass span
     - Sum on seed 24, the slowest
   * - 100
     - 3,033
     - 3,268 to 3,275 (3,153 on seed 27)
     - 6,308
   * - 107
     - 3,050
     - 3,289 to 3,296 (3,167 on seed 27)
     - 6,346

A probe module, bound into a private build of the bench, logged the cycles in
which the voxel partition's root held no token, and the refills of every leaf
in the last pass (``starved`` counts the cycles in which a leaf was empty with
its run open). On seed 11 the last pass loses its time where run 6 found it.
The leaf of run 6 (lane 2, leaf 1) is popped faster than one refill of 16
entries a round trip, and each of the three waits for it grows by 7 cycles.
At 100 cycles::

   PROBE gap kind 2 last 1 from 5581 for 41 cycles
   PROBE gap kind 2 last 1 from 5638 for 115 cycles
   PROBE gap kind 2 last 1 from 5770 for 114 cycles
   PROBE gemlik_vms_tb.dut.u_lane2.g_leaf[1].u_leaf.u_leaf_probe refills 10, mean grant to first entry 119 cycles, starved 490 cycles

At 107 cycles::

   PROBE gap kind 2 last 1 from 5619 for 48 cycles
   PROBE gap kind 2 last 1 from 5683 for 122 cycles
   PROBE gap kind 2 last 1 from 5822 for 121 cycles
   PROBE gemlik_vms_tb.dut.u_lane2.g_leaf[1].u_leaf.u_leaf_probe refills 10, mean grant to first entry 126 cycles, starved 532 cycles

The three waits add up to 270 and 291 cycles, 21 more at 107.

Merge pass 1 never refills, and at 100 cycles its root never waits. At 107
cycles it waits 2 cycles at each of 17 group boundaries, one every 163
cycles. The read scheduler starts a group's reads only once every read of the
group before has been answered and delivered, so the next group's first
entries arrive a round trip later. At 100 cycles that round trip was hidden
by less than 7 cycles. Together the waits lengthen the pass by 17 cycles.

Proposed change
---------------

The change was not made, since it changes the RTL and the specification. The
rate is lifted by the change that run 6 proposed, in which a leaf keeps up to
two refills outstanding. It touches ``rtl/lane_leaf.sv`` and
``rtl_8533/voxel_refill.sv``, whose ``leaf_pending`` and
``leaf_deliver`` must then count two requests. Run 6 tried it on a private
copy at 100 cycles with ``REFILL_FREE`` 32, the grade's value, and the
workload rose from 951 to 994, the Morton run from 662 to 971. The
starved leaf then gets 32 entries a round trip, which removes most of the 291
cycles of waiting at 107 cycles. That would put the workload near 990, an
estimate that no run has checked. The specification's rule of one outstanding
request per leaf, and the bench's traffic monitor, which fails a second read of
an ID, change with it, and the added registers rule out a metal-only change.

Removing the pass 1 waits alone is not enough, because 3,033 and 3,296 cycles
add up to 6,329, a rate of 948. Starting a group's reads before the group ahead has
taken all of its data would recover those 17 cycles, but it also changes the
read scheduler and is not proposed on its own.

Not checked
-----------

Only the bench's memory model was used, with a fixed latency, every ready at
100% and no reordering. The two-refill change was not run at 107 cycles, and the
figure of about 990 for it is an estimate. The runs were made on the RTL in
one simulator, without a netlist or a Verilator run at 107 cycles. The seeds
vary only the noise of one hall scene of 3,000 points. Sign-off still runs
the bench at 100 cycles, so its figures do not show this loss.

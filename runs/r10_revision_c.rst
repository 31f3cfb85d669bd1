Run 10: revision C, errors behind the last voxel
================================================

Revision A's and revision B's frames can end with DONE where the interface's
Frame section asks for ERROR: an SLVERR or DECERR in an R beat that arrives
once the last pass has finished is dropped. Revision C fixes it as a metal-only
change of the voxel partition on revision B. This record gives the failing run,
the walk through every pass end, the fix, the spare cells, and the figures of
the three revisions side by side.

The failing run
---------------

The bench's ``pass_end`` run (``make bench``, Verilator) gives 174 cases:
SLVERR and DECERR on a trailing, entry-free R beat of the last pass, held back
and taken at offsets from 12 cycles before to 12 cycles after the last voxel
is taken at the port, with the stream free and with it stopped, and 200
cycles after; and errors on the last R beat and the last B response of pass 0,
of a quad pass and of a refill pass, and on the first read of the next pass.
On revisions A and B, 100 of the 174 cases fail, the same ones on both. Around
the last voxel of ``count_3`` (three points, one quad, pass 1 the last pass),
with SLVERR on beat 8 and the stream free::

   pass_end: count_3 R beat 8 of the last pass, free stream, SLVERR, offset -2: PASS
   pass_end: count_3 R beat 8 of the last pass, free stream, SLVERR, offset -1: check failed: STATUS reads DONE, the SLVERR went unreported
   pass_end: count_3 R beat 8 of the last pass, free stream, SLVERR, offset -1: check failed: IRQ_PENDING 00000001, expected the failed bit alone
   BENCH FAIL pass_end: count_3 R beat 8 of the last pass, free stream, SLVERR, offset 0: STATUS reads DONE, the SLVERR went unreported (1 more checks failed)
   %Fatal: gemlik_vms_tb.sv:2020: Assertion failed in gemlik_vms_tb.test_pass_end: pass_end: 100 of 174 cases failed

Every failing case is an error on a trailing beat taken from one cycle before
the last voxel is accepted at the port on, or any error behind a stopped
stream's last voxel: STATUS reads DONE and IRQ_PENDING the done bit. The
stream is complete and correct in each of them, the memory is owed nothing
when ``irq`` rises, and the next START runs a clean frame. Every case at an
earlier pass end passes on both revisions. On revision C all 174 pass. The
sign-off runs of revisions A and B fail the run, and with it coverage and
mutants (which need every run to pass) and the run on both netlists; those
rows stand in ``signoff/pending`` as erratum E1.

Where an error can be lost
--------------------------

The voxel partition's read scheduler (``voxel_refill``) ends a pass through
``finish`` into the ``active`` and ``pass_done`` registers, and registers
``pass_status`` from ``failed`` in the same cycle. ``failed`` is set one cycle
after an error, and only while ``active`` is high. Each pass end was read for a
response that could still arrive:

.. list-table::
   :header-rows: 1

   * - Pass end
     - What it waits for
     - Can a response arrive at or after it?
   * - Pass 0 (form), ``pass_done``
     - no read command held, ``reads_open == 0``, lanes empty, ``write_idle``
     - no: every read and write has answered
   * - Quad and merge passes that are not the last, ``pass_done``
     - no walk left, ``groups_open == 0``, every read answered and every refill
       served, ``write_idle``
     - no
   * - A failed pass
     - ``reads_open == 0``, ``write_idle``, and in the last pass the stream
       closed
     - no; the status is ``failed_resp``, registered in the finishing cycle
   * - Settle (between passes)
     - every partition idle
     - no, nothing is open
   * - Drain after a failed pass
     - the stream empty
     - no, the failed pass waited for every response
   * - The last pass, no error yet
     - ``voxel_closed`` alone, two cycles after the last voxel is accepted at
       the partition's port
     - **yes**: a beat of the last pass's final read burst that carries no
       entry can still be open. An error in it in the finishing cycle is
       registered as OKAY; one after it finds ``active`` low and is dropped
       (its beat is still taken, and the drain after success waits for
       ``reads_open == 0``)
   * - Drain after success
     - the voxel partition idle and the stream empty
     - only those trailing beats, whose errors are dropped as above

Beats with no entry exist only in a quad read, which fetches whole quads of
``RUN_DEPTH`` beats: a partly filled last quad leaves beats for lanes that
have no entry left. The quad pass is the last pass when a lane holds at most
eight quads, so the failing frames have at most 256 points. Every merge refill
reads only the beats that its entries fill, so a merge last pass has no read
open once its last voxel has formed. No B response belongs to the last pass.

Fix
---

``eco/revc_pass_end.patch`` ends the last pass on
``closed_idle = voxel_closed && (reads_open == 0)``, in both the clean and the
failed branch of ``finish``. An error on a trailing beat then sets ``failed``
while the pass is still active, the pass ends with its status, and the stream,
which has already ended on its last voxel, is not closed again (the
accumulator ignores a close after its final mark). The sequencer is unchanged,
so the top keeps revision B's layout.

Spare cells
-----------

The voxel partition has 104 spare clusters of 13 gates and two flops each,
none of which revision B used. Revision C takes three gates and no flop, so no
clock or scan chain changes. The lane and the top use no spare beyond revision
B's (32 gates in the lane, 13 at the top, runs/r08_revision_b.rst).

.. list-table::
   :header-rows: 1

   * - Level
     - Cluster
     - Gates used
     - Gates left
     - Distance to the logic
   * - voxel
     - ``spare_1_10``
     - NOR3 (``closed_idle``), NAND3 (``reads_open[2:0] != 0``)
     - 11
     - 8.6 um
   * - voxel
     - ``spare_2_10``
     - NAND3 (``reads_open[5:3] != 0``)
     - 12, and the other 102 clusters whole
     - 9.5 um

The change script routed 13 nets again with no violation, kept every one of
the partition's 203,002 cells in its place with its master, and timed the new
term at +401 ps of setup and +106 ps of hold at its endpoints
(``build/revc/voxel/logs/eco.log``).

Checks of the change
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make equiv-revc``
     - the changed partition proved equal to the patched RTL (EQUIVALENT,
       27 s)
   * - ``make equiv-revc-fault``
     - revision A's partition against the patched RTL: NOT-EQUIVALENT (exit 1),
       as it must be
   * - ``make xor-revc``
     - no difference on the 26 layers below M1 and no placement changed, at the
       partition and in the merged top, against revision A
   * - ``make eco-fault-revc``
     - the change script stops on a partition whose ``voxel_closed`` lost its
       inverter (``voxel_closed drives 0 inverters, one expected``) and on
       revision C's own partition (``voxel_closed reaches , not the pass
       registers alone``)
   * - ``make bench-revc``
     - all twelve runs pass, ``pass_end`` with its 174 cases in 3.2 s
   * - ``frozen`` (sign-off)
     - ports, pins, pin order, outline, placement, base layers and clock tree
       unchanged against revision A at the partition and the top

Figures
-------

Revision A's and revision B's figures are from the clean ``make signoff`` of
runs/r11_clean_signoff.rst, which reproduced them exactly. Revision C's
voxel partition is from its whole run at commit dfd7c3a (SIGNOFF PASS, 29
passed) and its ``--release`` run at commit c524531 (SIGNOFF PASS, 30 passed).
Revision C's top is from its whole run in the clean build at commit c524531,
which failed only ``faults`` (the revision B fault patch edits revision B's
sources, which revision C's bench does not read; revision C now has its own
copy, ``tests/faults/revc_ahb_okay.patch``), and from its ``--release`` run
after that change (SIGNOFF PASS, 32 passed, at commit 45ebb89).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
     - Revision C
   * - Voxel partition setup, hold (ps)
     - +29.7, +11.9
     - as revision A
     - +29.7, +11.9
   * - Top setup, hold (ps)
     - +48.4, +4.7
     - +48.3, +4.7
     - +48.3, +4.7
   * - Voxel partition IR drop
     - 0.088%
     - as revision A
     - 0.088%
   * - Top IR drop, VDD and VSS
     - 1.016%, 0.944%
     - 1.015%, 0.943%
     - 1.015%, 0.943%
   * - Electrical (slew, capacitance)
     - pass at every level
     - pass
     - pass
   * - Voxel partition power on the workload
     - 10.21 mW
     - as revision A
     - 10.21 mW
   * - Top power on the workload
     - 168.81 mW
     - 168.74 mW
     - 168.74 mW
   * - ``pass_end`` run, 174 cases
     - 100 fail (erratum E1)
     - 100 fail (erratum E1)
     - all pass
   * - Mutants, voxel partition and top
     - not judged (the bench fails); 29/30 and 19/20 at release 1.0
     - not judged (the bench fails)
     - 29/30 and 19/20 at both levels
   * - Sign-off verdict, voxel partition and top
     - OPEN, OPEN (erratum E1 rows alone)
     - as revision A, OPEN
     - PASS, PASS with --release (the whole run failed faults alone, since fixed)

The revision C top's recorded figures equal revision B's; its netlist and
layout are revision B's, and the new voxel views did not move its worst paths. Flat timing, the clock tree
report, scan shift, SLVT share and idle power of revision C were not run with
this record; they were run later on revision C's own levels and all pass
(r12_release_1_1).

Release runs::

   SIGNOFF PASS gemlik_voxel-revc: 30 passed; not applicable: macros, antenna, rebuilt, levels
   PASS  slack        42 of 42 items passed, 80 s
   PASS  frozen       7 of 7 items passed, 114 s
   PASS  ir           2 of 2 items passed, 1104 s
   PASS  drc          3 of 3 items passed, 1704 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 126 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gemlik_vms-revc: 32 passed; not applicable: antenna, rebuilt

Revisions B and C
=================

Revision B of Gemlik-VMS changes two functions in metal and vias alone.
Release 1.1 had a revision C on top of it, which is kept below as it ran
there. Every base layer below M1 stays as in revision A, and no cell is added, moved or
resized. The new logic uses the spare gates that revision A placed in clusters
over each level, and each lane is changed once in the lane's own layout, which
the top then instantiates four times as before.

The working tree stays at revision A, so that ``make`` keeps rebuilding
revision A. Revision B lives in the patches of this folder, which are applied to
a copy of the sources, and in the change scripts of ``flow/eco``, which edit
revision A's routed databases.

Patches
-------

Each patch applies with ``patch -p1`` to a copy of the repository.

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Change
   * - ``revb_refill_free.patch``
     - ``rtl/gemlik_pkg.sv``
     - ``REFILL_FREE`` goes from 64 to 32. A leaf requests its 16-entry refill
       once 32 entries of its ring are free, still with one request
       outstanding.
   * - ``revb_ahb_error.patch``
     - ``rtl/top_ahb_regs.sv``
     - ``ERROR_DECODE`` is set. A write to a read-only word (ID, STATUS,
       PARAM) or to an unmapped address gets the two-cycle ERROR response and
       writes nothing.
   * - ``revb_bench.patch``
     - ``tb/gemlik_tb_ahb_manager.sv``, ``tb/gemlik_vms_tb.sv``
     - The manager fails on an OKAY to a write of a read-only or unmapped
       address. The ``ahb`` run first sets an interrupt-pending bit and a
       point count, then writes all ones to every read-only or unmapped word,
       1,011 in all (ID, STATUS, PARAM and each word from 0x040 on), and
       expects ERROR with one wait state from each. It then reads all 16 words
       back unchanged.

Layout change
-------------

The change scripts find the logic by register name and by the structure of
revision A's netlist, and stop with a message where that structure is not
found. They connect spare gates by editing connections, route the touched nets
again on revision A's routes and check that every cell keeps its master, place
and orientation.

In each of the eight leaves of the lane, the refill comparator is an OA331 whose
B group holds ``!occupancy[6]``, ``occupancy[7]`` and the net for
``occupancy[5:0] == 0``. The script puts ``!occupancy[5] | occupancy[4:0] == 0``
on that pin, built from a NAND3, a NAND2, an INV and an OAI22 of the nearest
cluster. The term then reads occupancy 97 to 127 instead of 65 to 127, which is
ring_free below 32 instead of below 64.

At the top, 13 spare gates decode a write to an unmapped or read-only word
(``write_error``) and feed three registers of the AHB subordinate:

.. list-table::
   :header-rows: 1

   * - Register
     - Revision B next value
   * - ``ahb_hreadyout``
     - low after ``write_error`` while HREADYOUT is high, as for a held write
   * - ``ahb_hresp``
     - ``write_error`` while HREADYOUT is high, else its own value while
       HREADYOUT is low
   * - ``data_write``
     - as before, but low on a write to a read-only word

The top needs three inverters, three NOR2, two NAND3 and two AO22, more than a
cluster holds, so nine gates come from the nearest cluster and four from the
next one.

Building
--------

You need revision A's routed lane, voxel partition and top with their views
(``make gds views-lane views-voxel``). The revision B rules read them through
content stamps only, so they never rebuild revision A.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make revb``
     - patched sources in ``build/revb/src``, synthesis of the patched lane and
       top, both changed layouts with their DEF, netlist, SPEF and GDS, and the
       lane's LEF and Liberty views
   * - ``make revb-lane``, ``make revb-top``
     - one level
   * - ``make bench-revb``
     - every testbench run on the patched RTL
   * - ``make equiv-revb``
     - proves each level's changed netlist equal to its patched RTL
   * - ``make xor-revb``
     - compares revision A and B below M1, shape by shape and cell by cell
   * - ``make equiv-revb-fault``, ``make xor-revb-fault``
     - the bad inputs of both checks: revision A's netlists against the
       patched RTL, and a lane GDS with one cell moved by a site; each target
       passes only when its check fails

The sign-off configurations are ``signoff/gemlik_lane_revb.toml`` and
``signoff/gemlik_vms_revb.toml``. Their ``[frozen]`` tables start from
revision A's final DEF and keep ports, pins, outline, placement, base layers and
the clock tree. Run the lane first, because the top's levels check reads the
lane's report. When that run went to another folder, give it with
``-D lane_report=FOLDER/report.json``.

Revision C
----------

Revision C was release 1.1's third change. It ended the last pass only once
every read of it had answered, so that an SLVERR or DECERR in a beat behind the
last voxel failed the frame, as the interface's Frame section asks (erratum E1
of release 1.1's revisions A and B). Revision A's RTL now holds that change and
its voxel partition and top are laid out anew, so revision C has no layout to
edit and is out of the build and CI. Its patch, change script, make rules
(``eco/revc.mk``, ``eco/pictures_revc.mk``, ``tools/revc.mk``), sign-off
configurations and bad inputs stay in the tree as release 1.1 ran them, at
commit 3a76706; from that checkout, ``make revc`` builds it. The rest of this
section describes it there. The change
lies in the voxel partition alone, which revision B left as revision A routed
it. The lane is revision B's, and the top keeps revision B's routed database
and netlist; only its GDS is merged again with the new partition.

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Change
   * - ``revc_pass_end.patch``, after revision B's three
     - ``rtl/voxel_refill.sv``
     - ``finish`` reads ``closed_idle = voxel_closed && reads_open == 0`` in
       place of ``voxel_closed``, in its clean and its failed branch

``flow/eco/voxel_revc.tcl`` finds the inverter that synthesis put on the QN of
``u_refill.voxel_closed`` and checks that its output reaches the ``active`` and
``pass_done`` registers alone. It then builds ``closed_idle`` as
``NOR3(QN, NAND3(reads_open QN [2:0]), NAND3(reads_open QN [5:3]))`` from the
NOR3 and NAND3 of the nearest cluster and the NAND3 of the next one, and moves
the two gates of ``finish`` that read the inverter onto it. The inverter stays,
with no load. The register's own hold logic and the scan input that it drives
keep the QN.

.. image:: ../doc/images/voxel_revc.png
   :alt: Revision C's voxel partition with the three spare gates and their ten nets highlighted
   :width: 240

.. image:: ../doc/images/voxel_revc_close.png
   :alt: Close view of the same gates and nets
   :width: 480

The pictures show revision C's voxel partition, whole and close to the change,
with only the cells drawn and the three gates and the ten nets on their pins
highlighted (``make pictures-revc``, ``flow/eco/picture_revc.tcl``, from
``build/revc/voxel/final.def``; the script stops unless exactly three gates
drive the ``revc_*`` nets, and on revision A's DEF it stopped with "0 gates drive revc_* nets"). The nets reach from the gates in the upper left
to the seven registers and the two gates of ``finish``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make revc``
     - patched sources in ``build/revc/src``, the changed voxel partition with
       its DEF, netlist, SPEF, GDS and views (a session for each corner), and
       the top's GDS merged with it
   * - ``make bench-revc``
     - every testbench run on the patched RTL
   * - ``make synth-revc-voxel``, ``make equiv-revc``
     - synthesis of the patched partition, for the proof's hints, and the proof
       that the changed netlist equals the patched RTL
   * - ``make xor-revc``
     - compares revisions A and C below M1, at the partition and in the merged
       top
   * - ``make equiv-revc-fault``, ``make eco-fault-revc``
     - revision A's partition against the patched RTL (must not be equal), and
       the change script on a partition whose ``voxel_closed`` lost its
       inverter and on revision C's own partition (each must stop)

The sign-off configurations are ``signoff/gemlik_voxel_revc.toml`` and
``signoff/gemlik_vms_revc.toml``, with ``[frozen]`` tables from revision A's
final DEF. Run the partition first: the top's levels check reads its report and
revision B's lane report (``-D voxel_report=...`` and ``-D lane_report=...``
name other folders). The top keeps revision B's goals, and both configurations
plant ``tests/faults/revc_pass_end_early.patch``, which takes the wait out again
and must fail the bench.

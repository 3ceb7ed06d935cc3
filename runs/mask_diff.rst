Mask comparison of a metal-only change
======================================

The release after 2.1 is to be a metal-only ECO on release 2.1's layout,
in which spare cells already placed are rewired. Its hand-off lists the
mask layers whose shapes differ from release 2.1's GDS, and must fail
when any layer other than M1 to M9 and V1 to V8 differs. ``make
mask-diff`` runs this comparison with ``scripts/mask_diff.py`` in KLayout:

.. code-block:: sh

   make CHANGE=fast mask-diff MASK_OLD=OLD.gds MASK_NEW=NEW.gds MASK_REPORT=REPORT

``MASK_OLD`` defaults to release 2.1's hand-off GDS and ``MASK_NEW`` to the
build's final GDS. Either may be compressed with gzip. The two files are
not prerequisites of the target, so the comparison never starts a layout
run, and a missing file fails it.

Comparison
----------

Every layer and datatype of either file is compared on the flattened top
cells with an XOR in KLayout's deep (hierarchical) mode. Each layer is
named from the ASAP7 platform's KLayout layer properties in
``$FLOW_HOME``, which are read at run time. A layer counts as metal when
its name is M1 to M9 or V1 to V8, with all its datatypes (drawing, pin,
label). V0 is a base layer. A layer that the layer properties do not name
(235/0) counts as a base layer.

The comparison fails (exit 1) when:

* a base layer differs, in shapes or in the top cell's own texts,
* a layer exists in one file alone,
* the top cells' names differ,
* a cell definition differs in its own shapes, texts or instances,
* a cell in one file alone holds a base layer (a new via array of the
  router holds metals and vias alone and passes),
* the placement of an empty cell differs.

It fails with exit 2 when a file cannot be read, has more than one top
cell, or the database units differ. The report lists every layer with the
XOR's shape count and area and the number of unmatched texts, and the
command prints the rows that differ and the verdict.

The fakeram cells are empty in the GDS, because the kit has no layout of
them, so no layer shows a macro. Their 22 placements (20
``fakeram_256x64``, 2 ``fakeram7_256x32``) are compared by cell name,
orientation and position instead, and their contents are never compared.

Inputs
------

The reference is the final GDS of release 2.1 with its timestamps
(``build/ref/halley_fast_2.1.gds``, MD5
``de8f0a96285239da931216eafdaf8a95``, 286 cells, 703,242 instances in the
top cell). The bad and altered copies were written from it by a KLayout
script in the build folder, which is not committed, without timestamps.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Copy
     - Change
   * - ``moved_cell.gds``
     - the first ``INVx1_ASAP7_75t_R`` of the top cell, at (137.916,
       70.74) um, moved 3 sites (0.162 um) to the east
   * - ``added_m3.gds``
     - one box on M3 (30/0) in the top cell, 0.018 by 1 um at (100.008,
       60) um
   * - ``cell_m1.gds``
     - one box on M1 (19/0) added to the cell ``INVx1_ASAP7_75t_R``
       itself, 0.018 by 0.05 um
   * - ``moved_macro.gds``
     - the first fakeram instance (``fakeram_256x64`` at (163.758, 79.92)
       um) moved 1 um to the north

Runs
----

Each run was ``make CHANGE=fast mask-diff`` on commit d2a2903 with
``MASK_OLD=build/ref/halley_fast_2.1.gds`` and the given ``MASK_NEW``,
except ``mask4`` and ``mask5``, which called the script with ``-rd
deep=0`` to check the deep mode against flat copies, and ``mask8``, which
took the default ``MASK_OLD`` (the committed hand-off GDS of release 2.1).
The time is the script's own figure. Runs mask1 to mask3 took 0.68 to
0.75 GB. KLayout works on one core here, since an earlier run of mask1's
comparison took as much user time as wall time.

.. list-table::
   :header-rows: 1
   :widths: 10 26 40 12 12

   * - Run
     - ``MASK_NEW``
     - Result
     - Exit
     - Time
   * - mask1
     - the reference itself
     - pass, no layer differs
     - 0
     - 53.7 s
   * - mask2
     - ``moved_cell.gds``
     - fail, 12 base layers and M1 differ
     - 1
     - 79.2 s
   * - mask3
     - ``added_m3.gds``
     - pass, M3 differs
     - 0
     - 55.7 s
   * - mask4
     - ``moved_cell.gds``, flat
     - as mask2, row by row
     - 1
     - 161.2 s
   * - mask5
     - ``added_m3.gds``, flat
     - as mask3, row by row
     - 0
     - 162.0 s
   * - mask6
     - ``cell_m1.gds``
     - fail, cell ``INVx1_ASAP7_75t_R`` differs, M1 differs
     - 1
     - 58.1 s
   * - mask7
     - ``moved_macro.gds``
     - fail, 2 empty-cell placements unmatched, no layer differs
     - 1
     - 58.9 s
   * - mask8
     - the reference, against the hand-off GDS
     - pass, no layer differs
     - 0
     - 58.9 s
   * - mask9
     - a file that does not exist
     - fail, could not run
     - 2
     - 1.6 s

Make itself exits 2 when the script fails. The lines that ``mask1``
printed after the file names were:

.. code-block:: text

   cells: 285 in both files, 0 differ
   empty cells: 22 placements in old, 22 in new, 0 in one file alone
   mask-diff: changed layers: none
   mask-diff: PASS
   mask-diff: 53.7 s

``mask2`` listed every layer of the moved inverter but the metals above M1:

.. code-block:: text

   1/0      well drawing                1         0.0219      0  differs, not a metal or via layer
   2/0      fin drawing                10         0.0113      0  differs, not a metal or via layer
   7/0      Gate drawing                3         0.0157      0  differs, not a metal or via layer
   10/0     GCut drawing                3         0.0071      0  differs, not a metal or via layer
   11/0     Active drawing              3         0.0170      0  differs, not a metal or via layer
   12/0     Nselect drawing             1         0.0219      0  differs, not a metal or via layer
   13/0     Pselect drawing             1         0.0219      0  differs, not a metal or via layer
   16/0     LIG drawing                 2         0.0012      0  differs, not a metal or via layer
   17/0     LISD drawing                7         0.0143      0  differs, not a metal or via layer
   18/0     V0 drawing                  6         0.0019      0  differs, not a metal or via layer
   19/0     M1 drawing                  7         0.0196      0  differs
   88/0     SDT drawing                 6         0.0117      0  differs, not a metal or via layer
   100/0    BOUNDARY drawing            1         0.0437      0  differs, not a metal or via layer
   cells: 285 in both files, 0 differ
   empty cells: 22 placements in old, 22 in new, 0 in one file alone
   mask-diff: FAIL: 12 layers outside M1 to M9 and V1 to V8 differ (1/0, 2/0, 7/0, 10/0, 11/0, 12/0, 13/0, 16/0, 17/0, 18/0, 88/0, 100/0)
   mask-diff: 79.2 s

``mask3`` found the added box alone, with its area of 0.018 um2:

.. code-block:: text

   30/0     M3 drawing                  1         0.0180      0  differs
   cells: 285 in both files, 0 differ
   empty cells: 22 placements in old, 22 in new, 0 in one file alone
   mask-diff: changed layers: M3 drawing (30/0)
   mask-diff: PASS
   mask-diff: 55.7 s

In ``mask6`` the box in the inverter's own layout showed at each of its
7,985 instances on M1 (7.1865 um2), and the run failed on the cell
definition although M1 may differ. The deep mode took about a third of
the flat copies' time with the same rows.

Not checked
-----------

No real metal-only ECO exists yet, so the comparison has not been run on
one. These failures were not seen on a bad input: a layer in one file
alone, differing top cell names, several top cells, a cell in one file
alone, differing texts and differing database units. The comparison is not
part of ``make signoff`` or ``make ci``.

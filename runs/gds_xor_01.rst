GDS before and after the writer fix
===================================

KLayout's GDS writer puts the time of writing into the library record
(BGNLIB) and into every cell record (BGNSTR), so the GDS of every level
differed by sha256 from build to build. Since commit ``c5f1236`` the tile and
node GDS scripts write these fields as zeros. Releases 2.0 and 1.0 were
written before that commit. This run writes their GDS again with the fixed
scripts from the same DEFs and compares old and new by XOR, layer by layer,
to show that the fix changed no shape.

Inputs
------

The DEFs are those of the releases, checked by sha256 before the run.

==========  ====================  ================  ===============================
level       DEF sha256            old GDS bytes     old GDS
==========  ====================  ================  ===============================
tile        ``7c5948fd...``       61,360,698        written before the fix
1.0 node    ``10505268...``       210,696,912       written from the release DEF
2.0 node    ``ebbd1131...``       249,852,236       release 2.0's GDS
==========  ====================  ================  ===============================

The old 1.0 GDS was written by the node script as it stood before
``c5f1236``, from the release DEF. Release 1.0's own GDS file was not
compared.

Commands
--------

Each new file was written twice, into two folders outside the checkout, from
the checkout at ``a4d097a`` (the GDS scripts are those of ``c5f1236``). The
node script takes the new tile GDS::

  PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 ASAP7_VT=L \
    python3 flow/tile/gds.py build/qrd_tile/final.def OUT/qrd_tile.gds qrd_tile
  PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 ASAP7_VT="L SL" TILE_VIEWS=build/qrd_tile/views \
    TILE_GDS=OUT/qrd_tile.gds python3 flow/node/gds.py build/qrd_node16/final.def OUT/qrd_node16.gds qrd_node
  python3 flow/checks/gds_xor.py --threads 4 OLD.gds NEW.gds
  cmp -l OLD.gds NEW.gds | head

The XOR check (``make gds-xor``) reads both files, requires one top cell of
the same name, the same database unit and the same layers in both, and fails
with exit 2 otherwise. It compares polygons by XOR and texts by position and
string, in KLayout's deep mode so that each tile is compared once rather than
flat. It prints the differences of each layer and exits 0 only when there are
none.

Results
-------

The two copies of every new file are equal by ``cmp``. Old and new are of the
same size at every level.

==========  ============  ============  =============  ========  =========
level       old GDS       new GDS       XOR            XOR time  XOR peak
            sha256        sha256        differences              memory
==========  ============  ============  =============  ========  =========
tile        ``e0fee0ce``  ``0f19ef85``  0 (33 layers)  58 s      0.44 GB
1.0 node    ``74eed4fd``  ``48a8bc7d``  0 (46 layers)  265 s     1.51 GB
2.0 node    ``302e6360``  ``80aed6a6``  0 (46 layers)  334 s     1.77 GB
==========  ============  ============  =============  ========  =========

The full sums of the new files:

::

  0f19ef85f480f3ddc1d9fa3b3dfcad7123a6e93fa307c487b32a48cff0727230  qrd_tile.gds
  48a8bc7d427dc17df319b1e8222f8a01fb2ce85755d68fba46bc1d5b9bd90f9d  qrd_node.gds (1.0)
  80aed6a624b8ef0c9b2571998ddcd2a53cc15de4812b6d28d91dd9a3483d9809  qrd_node16.gds (2.0)

The XOR's differences by layer group are as follows. Every layer of a group
showed zero polygons and zero texts.

=========================================  ============  ============  ========  =====
layers                                     tile layers   node layers   polygons  texts
=========================================  ============  ============  ========  =====
base (well to LISD, SDT, LVT, SLVT)        11            12            0         0
metals M1 to M9 (drawing)                  6             9             0         0
vias V0 to V8                              6             9             0         0
pins and labels (datatypes 251 and 2)      8             14            0         0
boundary and die area (100/0, 235/0)       2             2             0         0
=========================================  ============  ============  ========  =====

The last lines of the derivative's XOR::

  235/0          0      0
  xor: 333.6 s
  xor: 0 differences on 46 layers

Writing a new GDS took 4 s for the tile, 22 s for the 1.0 node and 25 s for
the derivative, with the four node files written side by side, in at most
1.0 GB each. The XOR was given four threads but kept about one core busy
(the tile's user time equals its wall time).

Cause
-----

``cmp -l`` lists the differing bytes with their offset and the old and new
values in octal. The tile's first lines::

  11   7   0
  12 352   0
  14  14   0
  16  31   0
  18   5   0
  20  53   0

These are the BGNLIB record's modification time (2026, 12, 25, 5:43:47 in
the old file), which is all zeros in the new one. Every differing byte of the
three pairs lies in a time field of BGNLIB or of a BGNSTR record, and every
BGNSTR record of each file differs:

==========  ===============  ====================
level       bytes differing  records differing
==========  ===============  ====================
tile        1,568            1 BGNLIB, 111 BGNSTR
1.0 node    2,652            1 BGNLIB, 220 BGNSTR
2.0 node    3,346            1 BGNLIB, 238 BGNSTR
==========  ===============  ====================

Verdict
-------

The writer fix changes no shape and no label. The GDS of releases 2.0 and
1.0 and of their tile equals the new GDS on every layer and differs from it
in the time fields alone, so the new files can be taken for the released
ones. A rebuild of the same DEF now gives the same bytes.

Check on a bad input
--------------------

``make gds-xor-negative`` moves one M2 wire of the tile's top cell 100 nm
east in a copy and passes only when the check reports a difference. On the
new tile GDS::

  gds shift: qrd_tile 20/0 (1.08,90.441;109.512,90.459) moved 100 nm east
    20/0          2      0
  xor: 2 differences on 33 layers
  gds xor: the moved wire is caught

By hand, one top-cell label of the tile renamed (``in_beat[0]`` on 30/2) gave
2 text differences and exit 1. A missing file, a top cell name that one file
lacks, a file with two top cells and a file without layer 235/0 each stopped
the check with a message and exit 2.

Not compared
------------

- Cell names and the hierarchy itself. The XOR compares each layer's shapes
  as placed in the top cell.
- Text size and orientation, shape properties, and a text duplicated at the
  same place with the same string.
- The node script's renamed copy of the tile, written beside each node GDS
  (equal in both copies of every node and between the two nodes).
- Release 1.1 (ECO 1) and revision 2.1, and release 1.0's originally
  released GDS file.
- No sign-off was run on the new files.

.. ===========================================================================
.. base_layers.rst
.. Base layer check on the layouts of releases 1.1 and 1.2
.. ===========================================================================

=========================================================
Base layer check on the layouts of releases 1.1 and 1.2
=========================================================

1. Run
======

The base layer check (layout checks document, section 3.7) was run with
``make check-base-layers`` at commit ``5797995`` on the final GDS of both
levels of release 1.1, kept on this machine at
``/var/cache/conchoid-pea/b11/<level>/final/<level>.gds`` (tile sha1
``b7482f79``, slice sha1 ``1a2d3419``). Each file was compared with itself,
and with copies changed in one place. The copies were written by a script
in a scratch folder outside the repository, which read the original with
KLayout, made one change and wrote the GDS again without a time stamp. Every
copy is therefore a rewritten file, and a pass on it also shows that the
order of cells and shapes in the stream does not matter. The changes are
listed below.

.. table:: Changed copies

   ============  ==============================================================
   Copy          Change
   ============  ==============================================================
   moved         first logic instance of the top moved one site (0.48 um) east:
                 ``sg13g2_a22oi_1`` at (117.120, 291.060) in the tile,
                 ``sg13g2_buf_2`` at (3155.520, 873.180) in the slice
   activ         a 0.2 x 0.2 um Activ (1/0) box added inside ``sg13g2_inv_1``
   metal2        a Metal2 (10/0) box 0.2 um wider on each side than a wire of
                 the top, added over that wire
   tile_moved    slice only: ``sg13g2_slgcp_1$1`` inside the ``pea_tile`` cell
                 moved one site east, so all four tile instances change
   datatype      tile only: a box on Activ datatype 5, which the kit's layer
                 table does not name
   newcell       tile only: a new cell with one Activ box, placed once in the
                 top
   array         slice only: the array of ``RM_IHPSG13_1P_WLDRV16X4`` in
                 ``RM_IHPSG13_1P_256x32_c2_bm_bist`` cut from 4 x 1 to 3 x 1
   ============  ==============================================================

2. Results
==========

Every comparison gave the expected result. The times are the script's own
(reading both files included) and the wall time of the make call, on the
shared machine.

.. table:: Results

   ===========  ========  ===========  ==========  ==========  ========
   Copy         Level     Differences  Script (s)  Make (s)    Result
   ===========  ========  ===========  ==========  ==========  ========
   itself       tile      0            2.2         4.6         pass
   itself       slice     0            6.5         9.7         pass
   itself,      both      0            2.4, 6.3    14.8        pass
   default
   moved        tile      2            2.3         5.6         FAIL
   moved        slice     2            7.5         10.0        FAIL
   activ        tile      1            2.5         4.9         FAIL
   activ        slice     1            5.8         8.4         FAIL
   metal2       tile      0            2.5         5.0         pass
   metal2       slice     0            7.1         9.5         pass
   tile_moved   slice     2            9.4         12.8        FAIL
   datatype     tile      1            2.8         5.4         FAIL
   newcell      tile      2            2.3         4.8         FAIL
   array        slice     2            7.5         10.5        FAIL
   ===========  ========  ===========  ==========  ==========  ========

The default call gave only ``BASE_REF_DIR``, with ``BUILD`` pointed at a
folder that links the release 1.1 levels, so both levels were compared
with their own final GDS as the defaults name it. Every failing call ended
with the script's status 1 and make's ``Error 1``. The slice run needed
0.7 GB of memory.

The moved cell is reported as one placement removed and one added, at the
old and new origin in the top's coordinates::

   base_layers: placement removed      Activ,Cont,GatPoly,NWell,pSD   pea_tile                         sg13g2_a22oi_1 at 117.120, 291.060 in pea_tile
   base_layers: placement added        Activ,Cont,GatPoly,NWell,pSD   pea_tile                         sg13g2_a22oi_1 at 117.600, 291.060 in pea_tile
   base_layers: FAIL  pea_tile, 61 cells in both, 6 base layers in the files, 2 differences, 2.3 s, report build/checks/base_layers/pea_tile.rpt

The added Activ box is placed 483 times in the slice, so its place is given
in the cell and at its westmost placement::

   base_layers: shapes added           Activ.drawing(1/0)             sg13g2_inv_1                     0.200, 1.600 in sg13g2_inv_1, placed 483 times, first at 205.720, 776.500

In the slice GDS the tile's standard cells carry the suffix ``$1``, which
the GDS merge gives them because the slice brings cells of the same name.
A change inside the tile cell is therefore reported once, in the cell, with
its four placements::

   base_layers: placement removed      Activ,Cont,GatPoly,NWell,pSD   pea_tile                         sg13g2_slgcp_1$1 at 684.480, 94.500 in pea_tile, placed 4 times, first at 1062.240, 336.420
   base_layers: placement added        Activ,Cont,GatPoly,NWell,pSD   pea_tile                         sg13g2_slgcp_1$1 at 684.960, 94.500 in pea_tile, placed 4 times, first at 1062.720, 336.420

The unnamed datatype is reported as ``Activ(1/5)``, and the new cell as a
cell only in the new file together with its added placement. The shortened
array is one placement removed (``array 4 x 1``) and one added
(``array 3 x 1``) in the SRAM cell, which the slice places four times.

3. Inputs that cannot be checked
================================

Each of the following stopped the check with status 2 and no pass.

.. table:: Inputs that cannot be checked

   =====================================  ========================================================
   Input                                  Line printed
   =====================================  ========================================================
   no ``BASE_REF`` or ``BASE_REF_DIR``    ``FAIL  input  no reference for pea_tile, give BASE_REF
                                          or BASE_REF_DIR``
   reference path that does not exist     ``FAIL  input  /nonexistent/pea_tile.gds cannot be read``
   text file given as the new GDS         ``FAIL  input  ... cannot be read (Stream has unknown
                                          format ...)``
   copy of the layer table without the    ``FAIL  layers  the layer table lacks SalBlock``
   SalBlock entries
   top cell ``pea_slice`` in the tile     ``FAIL  input  ... has no cell pea_slice``
   GDS
   ``BASE_NEW`` with both levels          make stops: ``BASE_REF and BASE_NEW name one file, so
                                          give one BASE_LEVEL with them``
   =====================================  ========================================================

4. What failed
==============

The first runs on the copies gave the placement of a cell that is placed
more than once in wrong top coordinates (a tile placed at x = -1772.160 um). The reader's parent
instance is the inverse placement, as seen from the child. The script now
takes the child's placement as seen from the parent. The place of the
tile_moved copy is the westmost tile instance's origin (377.760, 241.920)
plus the place in the cell.

5. Not checked
==============

The following were not covered by these runs:

* Of the listed layers only Activ, GatPoly, Cont, pSD, NWell, Recog, DigiBnd
  and SRAM occur in the two levels, so the others were compared as empty
  layers.
* No change of a text on a base layer was tried, since neither level has
  one.
* A copy whose cells are renamed but otherwise equal was not tried. By the
  design of the check it would fail.
* Only copies written by KLayout were compared. A GDS written by another
  tool from the same layout was not.

6. Release 1.2
==============

The release 1.2 layouts (T5 and S28, commit e64c140) were built twice, each
time from an empty build folder in a clone of its own: once by the sign-off
run F21 to F22 and once by ``make gds`` alone. Both builds ran at the pinned
four threads, and their GDS, DEF and netlist files are equal byte for byte
(tile GDS sha1 ``3784d706``, slice ``fc73417a``). The check was run with
``make check-base-layers BASE_LEVEL=LEVEL BASE_REF=FILE`` on each level,
with release 1.1's GDS (the build of runs F17 to F20) and the first 1.2
build as references.

.. table:: Release 1.2 against release 1.1 and against a second 1.2 build

   ======  ================================  ======  ===========  ========
   Level   Reference                         Result  Differences  Time (s)
   ======  ================================  ======  ===========  ========
   Tile    release 1.1                       FAIL    97,093       3.9
   Tile    release 1.2, first build          pass    0            2.6
   Slice   release 1.1                       FAIL    306,128      11.6
   Slice   release 1.2, first build          pass    0            8.3
   ======  ================================  ======  ===========  ========

Against release 1.1 almost every placement differs, as the spare cells and
a new placement make every layer under Metal1 new. The tile report opens
with these lines (the columns of the cell lines are narrowed here):

::

    base_layers: FAIL  pea_tile, 58 cells in both, 6 base layers in the files, 97093 differences, 4.0 s
    cell only in new       3
    cell only in reference 3
    placement added        48489
    placement removed      48598
    cell only in reference Activ,Cont,GatPoly,NWell,pSD   sg13g2_and4_2     48.480, 464.940 in pea_tile, placed 2 times
    cell only in new       Activ,Cont,GatPoly,NWell,pSD   sg13g2_mux2_1    117.600, 94.500 in pea_tile, placed 18 times
    cell only in new       Activ,Cont,GatPoly,NWell,pSD   sg13g2_tielo     115.200, 102.060 in pea_tile, placed 90 times

The pass against the second build shows the check passing on equal base
layers and also that the layout repeats exactly at the pinned thread count.
It is the check of the next release that changes metal only, against the
GDS of release 1.2.

.. ===========================================================================
.. release_f13_f14.rst
.. Runs F13 and F14: release runs of both levels
.. ===========================================================================

==============================================
Runs F13 and F14: release runs of both levels
==============================================

Both levels were built again from an empty build folder at commit
``9ee9ae6`` and signed off with the release bars by
``make -k signoff SIGNOFF_FLAGS=--release``. The build gave the same
checksum for every hand-off file as the build of runs F11 and F12, and
both runs compared their figures with ``runs/signoff.csv`` and passed.

.. code-block:: text

   SIGNOFF PASS pea_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS pea_slice: 32 passed; not applicable: frozen, faults

The mutant draw of the release runs left the survivors below, each
answered in the verification document and the mutant record.

.. code-block:: text

   tile:  survivor 19 (all): rtl/tile/pea_tile.sv:61: '~rst_n' inverted in '~rst_n | ({bc_ctl, bc_sp} != {ctl_q, sp_q})'
   slice: survivor 13 (all): rtl/pea_slice.sv:325: '...' stuck at 1 in 'assign tile_busy = ...'
   slice: survivor 90 (control): rtl/tile/pea_tile.sv:97: the value after 'if (!rst_n) begin' stuck at 1 (colctl_update_q)

At a release of over 10,000 cells the command runs the kit's main DRC rules
only ("the kit's extra rules were not run: this is a release of over 10,000
cells"). The extra rules passed on the same layout in runs F11 and F12.
Metal density was not checked by either run.

The project's own checks ran in the same build and passed, except the
slice views against flat timing, which fail on ``rst_n`` and ``presetn`` as
listed in ``signoff/pending``. ``make signoff`` therefore ends with that
failure after every other step has passed.

.. ===========================================================================
.. integration.rst
.. Integration notes for the chip team
.. ===========================================================================

==============================
Conchoid-PEA integration notes
==============================

1. Hand-off views
=================

The slice is handed over as a hard macro with the views below, which
``make handoff`` writes into ``build/handoff/pea_slice/`` and, for the tile,
``build/handoff/pea_tile/``. Every view is written from the final database
of its level, and each corner's Liberty view in a session of its own.

.. table:: Hand-off views of each level

   ===========================  ================================================================
   File                         Content
   ===========================  ================================================================
   ``<level>.gds``              layout, with the kit's cells and SRAMs merged
   ``<level>.lef``              abstract, with pins and blockages of Metal1 to the top layer
   ``<level>.v``                final netlist with scan
   ``<level>_<corner>.lib``     timing view at ``slow``, ``typ`` and ``fast``
   ``<level>_<corner>.spef``    parasitics extracted at that corner
   ``<level>_func.sdc``         constraints of the functional mode
   ``<level>_scan_shift.sdc``   constraints of the scan shift mode
   ``<level>_pins.txt``         pin order: edge, offset along the edge, pin, direction, layer
   ===========================  ================================================================

Offsets in the pin order run west to east on the north and south edges and
north to south on the west and east edges.

2. Placing slices
=================

The slice is placed in R0 only. Its supply pins are on TopMetal2, and its
signals use Metal1 to Metal5, so the chip's routing over the slice must stay
on TopMetal1 and TopMetal2 outside the slice's own straps. Slices abut west
to east in a row. Each ``mesh_e_out[r]`` sits at the offset of
``mesh_w_in[r]``, and each ``mesh_e_in[r]`` at the offset of
``mesh_w_out[r]``, so the mesh links of abutted slices are straight wires.
The input stream enters at the west edge, the output stream leaves at the
east edge, and APB, control, clocks, resets and scan are on the north edge.

3. Clocks and timing
====================

``clk`` needs 125 MHz and ``pclk`` 50 MHz, asynchronous to each other. The
slice's insertion delay from its ``clk`` pin is given in its Liberty views
and must be balanced by the chip's tree against the registers that talk to
the slice. Port budgets count from the mean clock arrival at the port
registers: 3.8 ns for the streams, 2.8 ns for the mesh links, 3.5 ns for
``start`` and ``done``, and 10 ns of ``pclk`` for APB. A mesh link between
two abutted slices has 7.77 ns in all, which covers 2.8 ns on each side.

4. Resets and test
==================

``rst_n`` must be held low for at least 32 ``clk`` cycles and ``presetn``
for 8 ``pclk`` cycles, with both clocks running. In functional mode
``scan_en`` and ``test_mode`` must be 0. Scan shift runs both clocks at
25 MHz with ``scan_en`` and ``test_mode`` at 1. Chains 0 to 31 belong to the
tiles, chains 32 to 39 to the slice's own ``clk`` flops and chain 40 to its
``pclk`` flops. No chain is longer than 800 flops.

5. Power
========

The slice has one supply, ``VDD`` and ``VSS``. Its static drop is within
1.5% of the supply with the chip's grid feeding its TopMetal2 pins. Between
frame tiles the slice idles at about 7% of its full-load standard-cell power
in the testbench's idle run, because the root clock gates stop the tiles.

.. ===========================================================================
.. tile_allowance.rst
.. Runs T1 and T2: tile allowance
.. ===========================================================================

==============================
Runs T1 and T2: tile allowance
==============================

The first tile was derived with a 15% allowance for the tree and repair and
routed at 65.2% utilization. Its cell area grew by 10.3% from the scan
netlist to the routed database. An allowance of 11% routed at 67.6%, with
the router clean and the slack about the same.

.. table:: Tile allowance

   =========  ================  ==============  ==============  ========
   Allowance  Tile die (um)     Routed density  WNS, slow (ns)  Overflow
   =========  ================  ==============  ==============  ========
   15%        1395.84 x 589.68  0.652           +1.650          0
   11%        1374.72 x 578.34  0.676           +1.887          0
   =========  ================  ==============  ==============  ========

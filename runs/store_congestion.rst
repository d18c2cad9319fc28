.. ===========================================================================
.. store_congestion.rst
.. Runs S1 and S2: congestion under the store
.. ===========================================================================

==========================================
Runs S1 and S2: congestion under the store
==========================================

The first slice placement had the plan's 6 cell rows under the store. Its
trial global route overflowed by 3,691 tracks, nearly all on Metal3 at the
west and east corners of the store's bottom edge. Between the store and the
tile row there was only 22 um, and all traffic between the two halves of the
north band crossed there, together with the store's instruction register
and write data. A lower placement density spread the cells but left the
overflow and cost 1.3 ns of slack. The rows under the store were raised,
and Metal3 was given the same 15% reserve as the layers above.

.. table:: Overflow of the trial global route of the slice

   ====================  ==============  =================  =========
   Rows under the store  Metal3 reserve  Overflow (tracks)  Die (mm2)
   ====================  ==============  =================  =========
   6                     50%             3,691              6.63
   12                    50%             3,122              6.77
   12                    15%             1,241              6.77
   15                    15%             811                6.85
   18                    15%             5                  6.92
   ====================  ==============  =================  =========

With 18 rows the slice was 6.92 mm2 around the first tile. The smaller tile
of section 9.2 brought it to 6.85 mm2, 2.2% under the limit.

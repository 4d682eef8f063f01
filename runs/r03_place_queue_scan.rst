===========================================================
r03: placement with the 12-entry queue and stitched chains
===========================================================

Two changes since r02. The candidate queue grew from 7 to 12 entries, with
the stall at 11, so that the review's 16-survivor bursts run at one document
per cycle. Scan chains are now stitched after global placement, eight bands
of 884 to 885 flops each, snaking west to east and back.

Synthesis gave 47,979 cells (46,797 before) and 7,309 flops (7,078). The
floorplan was recomputed from the area after the scan swap:

.. code-block:: text

   floorplan: cells 7134.2 um2 + macros 1789.6 um2 = 8923.8 um2, / 0.56 = core 15935.4 um2
   floorplan: core 106.380 x 149.850 um (15941.0 um2, 56.0%), outline 108.540 x 152.010 um, height/width 1.400

After placement:

.. code-block:: text

   cells 52263 (7309 flops), 7537.4 um2; taps 3031; macros 9, 1789.6 um2
   utilization 59.1% (cells, taps and macros over the core)
   SLVT share 3.2% of cells (1691)
   setup at SS: WNS 0.6 ps, TNS 0.0 ps, 0 failing endpoints

.. list-table::
   :header-rows: 1

   * - Path
     - r02 slack (ps)
     - r03 slack (ps)
   * - level 5 register file
     - +2.8
     - +23.6
   * - level 6 register file
     - +2.6
     - +1.2
   * - level 7 register file
     - +1.6
     - +5.3
   * - level 8 register file
     - +42.7
     - +3.5
   * - merge loop
     - +55.9
     - +33.4
   * - worst path
     - -0.4
     - +0.6

Stitching cost about 5 ps at global placement, which repair won back. The
picture (``r03_place.png``) shows four of the eight lanes settling into
horizontal strips in the south half; no region guides were given. Hold and
the clock tree were not part of this run.

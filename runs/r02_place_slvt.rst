====================================
r02: placement with SLVT in repair
====================================

The same netlist and floorplan as r01, with SLVT cells allowed in timing
repair and a second repair round after legalization. Legalization moved
cells by a few microns and cost about 10 ps at the worst endpoints, which
the second round won back.

.. code-block:: text

   core 105.57 x 148.77 um, 15705.6 um2
   cells 51170 (7078 flops), 7407.8 um2; taps 2918; macros 9, 1789.6 um2
   utilization 59.1% (cells, taps and macros over the core)
   SLVT share 3.2% of cells (1630)
   setup at SS: WNS -0.4 ps, TNS -0.4 ps, 1 failing endpoints

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - WNS (ps)
     - -121.8
     - -0.4
   * - TNS (ps)
     - -135,675
     - -0.4
   * - Failing endpoints
     - 1,735
     - 1
   * - SLVT share
     - 0.0%
     - 3.2%

Named paths after this run:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - level 5 register file to the flop levels
     - +2.8
   * - level 6 register file
     - +2.6
   * - level 7 register file to level 6 write data
     - +1.6
   * - level 8 register file
     - +42.7
   * - merge loop, head register to head register
     - +55.9
   * - worst path, the k1+1 register in the command unit to lane 1's L0 numerator
     - -0.4

The worst path starts at the one k1+1 register that feeds all eight lanes'
multipliers. A copy per lane would shorten it; flat synthesis merges equal
registers, so that needs a keep attribute. It is within the 47 ps (5% of the
period) allowed at this stage and is left for the clock tree stage's repair.

Not checked in this run: hold (no fast corner loaded), the clock tree, and
routing. The lanes are not placed as strips in stream order, because
flattening leaves their combinational cells without a unit name and no
region guides were given. The picture is ``r02_place.png``.

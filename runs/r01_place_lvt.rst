==================================
r01: first placement, LVT repair
==================================

The first placement of the full design (46,797 synthesized cells, 7,078
flops, nine macros) ran with timing repair limited to LVT cells. Setup at SS
missed by 122 ps over 1,735 endpoints.

.. code-block:: text

   cells 51115 (7078 flops), 7393.8 um2; taps 2918; macros 9, 1789.6 um2
   utilization 59.0% (cells, taps and macros over the core)
   SLVT share 0.0% of cells (0)
   setup at SS: WNS -121.8 ps, TNS -135675.1 ps, 1735 failing endpoints

Every one of the worst paths started at a heap register-file output and ended
at the write data of the level above. The macro's clock-to-output (240 ps
with the 10% derate for its typical-only view) was followed by a 46-bit key
compare that synthesis had mapped as a chain of about 15 AO21 and OA211
cells, about 530 ps.

.. code-block:: text

   u_heap.g_rf_level[7].u_level.u_even.g_64x64.u_macro/rdata_out[0]   239.80
   _55377_/Y (OR3x1_ASAP7_75t_L)                                      756.74
   u_heap.g_rf_level[6].u_level.u_even.g_32x46.u_macro/wdata_in[21]   981.34
   slack (VIOLATED)                                                   -121.84

We first tightened the abc delay target from 937.5 ps to 650 ps. Synthesis
returned the same netlist, so the chain is not a delay target problem but
the depth that LVT cells give. The next run let repair swap cells to SLVT on
failing paths (r02). The picture is ``r01_place.png``.

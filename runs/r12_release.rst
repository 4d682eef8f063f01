==========================================
r12: release run of 1.0.1, second attempt
==========================================

Run r12 took the design from a clean checkout at 43bf069 with an empty build
folder through every stage and sign-off in one ``make signoff RECORD=1``, at
8 threads on cores of their own. Against r11 it changes the flow in two
places, each for one of r11's misses: global route repair keeps a 15% slew
margin (6c56168), and gate skew keeps every port register within 30 ps of
the registers' mean at SS (e9e50e6, b4ff5ee). The RTL, the floorplan and
every other stage are r11's.

The flow reached the GDS 3 h 50 min after the start (tree stage 3,197 s,
detailed route 8,275 s; r11 2,612 s and 6,644 s, since other work shared the
machine's remaining cores), sign-off gave its verdict 20 minutes later, and
the own checks ran after it. ``make signoff`` then went on into ECO 1 as of
43bf069, whose routing stage 9f1d772 has since replaced; it was stopped by
hand in the ECO's synthesis, so this run has no ECO result.

Result::

   SIGNOFF FAIL bse (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.0.1 is therefore not signed off by this run. r11's port skew miss
is mended (``clocks`` passed); the slew miss is not, and a setup miss is new.

What failed
===========

- ``slack``: setup at SS -6.1 ps on 9 of 15,301 endpoints (-25.0 ps in all),
  worst ``u_merge.g_stream[1].head_doc_q[22]_reg/QN`` to
  ``u_merge.p_bound_sum[3]_reg/D``. Every failing path runs from an LVT
  stream head flop through SLVT logic only into the merge's P registers,
  which are clocked 46.7 ps before the head flops (351.4 against 398.0 ps).
  In r10 and r11 gate skew delayed the P registers' gate; since e9e50e6 it
  keeps port registers within 30 ps of the mean, and one of that gate's
  registers (``u_merge.p_present[3]_reg``) is a port register, so the gate
  is no longer delayed. The tree stage had +1.9 ps and global route +1.6 ps;
  the detailed route's parasitics took 7.7 ps more. The ECO stage swapped
  only one cell to SLVT, since it left flops out and took each endpoint's
  worst path only. Fix (54b8189): flops may take SLVT too, every path under
  the 3 ps margin counts with the register it ends on, and the swap list
  keeps escaped names. Rerun from the ECO stage on a copy of r12's routed
  database: 22 swaps, setup +1.2 ps at SS and hold +1.3 ps at FF in the
  final stage (r12's final stage: -6.1 ps and +1.3 ps). Not signed off.
- ``electrical``: maximum slew on 14 pins at SS, 16 at TT and 27 at FF, up
  to 328.6 ps at SS and 359.9 ps at FF against 320 ps, on the same net as
  r11: ``net7584``, driven by ``place7584`` (BUFx10, LVT here, SLVT in r11)
  from the south end of a 38 um column to 63 OAI21 and AO21 inputs (49 to
  57 fF of pin capacitance). The global route stage's repair with the 15%
  margin found 9 other slew violations and not this net, so global-route
  parasitics read it more than 15% under the limit; extraction reads it
  3% over at SS. Tried at the global route stage on r12's tree-stage
  database, a flow-only fanout bound for that repair (sign-off's
  constraints set none): at 32 it buffered 94 nets (85 over the bound) and
  left setup at -38.9 ps, TNS -10,870 ps; at 48, 34 nets (25 over) and
  -9.0 ps, TNS -220.8 ps, worst again into the P registers; r12's stage read
  +1.6 ps. Neither is kept. The net is routed mostly on M2 and M3 (40.1 and
  54.6 um of its 106.5 um), whose resistance the global-route estimate
  reads too low. This miss is open.

Flow figures
============

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold WNS at FF
     - Notes
   * - tree stage final
     - +1.9 ps / 0
     - +18.5 ps
     - r11 -0.4 ps / -0.4 ps; the P gate no longer delayed
   * - global route, after repair
     - +1.6 ps / 0
     - +11.6 ps
     - r11 +5.3 ps
   * - detailed route (ECO stage's reading)
     - -6.1 ps / -27.6 ps
     - +0.8 ps
     - 0 violations
   * - ECO stage
     -
     - +10.7 ps at SS, +0.8 ps at FF on sign-off's budgets
     - 1 cell to SLVT, 1 to LVT; two hold pins listed, not patched
   * - final, extracted
     - -6.1 ps / -25.0 ps
     - +1.3 ps
     - r11 +3.2 ps and +10.0 ps

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r11
     - r10
   * - setup at SS / TT / FF
     - -6.1 (fails) / +162.9 / +224.2 ps
     - +3.2 / +161.5 / +222.3 ps
     - +12.6 / +164.9 / +229.2 ps
   * - hold at SS / TT / FF
     - +13.7 / +6.9 / +2.0 ps
     - +17.8 / +11.0 / +4.2 ps
     - +27.3 / +20.3 / +10.6 ps
   * - worst hold path
     - ``rst_n`` into ``heap_rst_reg/D``
     - the same
     - ``res_ready`` into ``drain_done_reg/D``
   * - port skew at SS
     - 30.7 ps of 46.9 ps, mean 391.7 ps
     - 47.2 ps (fails)
     - 33.9 ps
   * - clock pin slew at TT
     - 49.3 ps
     - 49.3 ps
     - 46.8 ps
   * - maximum slew
     - up to 328.6 ps at SS, 359.9 ps at FF (fails)
     - up to 330 ps at SS, 368 ps at FF (fails)
     - within 320 ps
   * - routing, DRC, GDS
     - 0 router markers; 0 deck violations beyond the stock rules (18,832
       stock markers, 36 of 176 windows); 0 shapes missing
     - the same
     - the same
   * - static IR drop
     - 1.25% VDD
     - 1.25%
     - 1.25%
   * - power at TT
     - 57.4 mW (31.2 mW the macros' estimate, 7.5 mW the clock)
     - 57.4 mW
     - 57.4 mW
   * - cells
     - 49,169 synthesized, 61,099 placed, 8,591.3 um2
     - 61,143, 8,595.0 um2
     - 61,229, 8,602.9 um2
   * - wire length
     - 255,423 um, 565,630 vias
     - 256,054 um, 566,223 vias
     - 258,002 um, 567,437 vias
   * - coverage, mutants
     - 100% lines, 99.4% branches; 28 of 30, 17 of 20
     - the same
     - the same

Command and result ports
========================

Worst paths from the east ports in sign-off's function-mode tables:

.. list-table::
   :header-rows: 1

   * - path
     - r12
     - r11
   * - setup at SS from ``cmd_*``
     - +87.2 ps, ``cmd_data[60]`` to ``cmd_ready_reg/D``
     - +37.8 ps, the same path
   * - setup at SS from ``res_*``
     - +54.4 ps, ``res_ready`` to the output register's clock gate enable
     - +50.9 ps, the same path
   * - hold at FF from ``cmd_*``
     - +32.5 ps, ``cmd_data[50]`` to ``u_cmd.word_field[50]_reg/D``
     - +34.2 ps, the same path
   * - hold at FF from ``res_*``
     - +29.2 ps, ``res_ready`` to ``u_result.read_pointer_reg/D``
     - +31.5 ps, the same path

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - r12
   * - four-state reset
     - 0 of 500 cycles unknown, PASS
   * - SLVT share
     - 16.6% (10,116 of 61,099), PASS
   * - gated share
     - 99.4% (7,277 of 7,322), PASS
   * - scan chains
     - 8 chains of 915 to 916 flops, PASS
   * - scan shift
     - 0 mismatches over 980 shift cycles, PASS
   * - clock tree
     - skew 98.0 ps, insertion 463.7 ps at SS, PASS (limits 100 and 500 ps)
   * - power ratios
     - idle 5.4%, two-term 37.8% of full load, PASS
   * - fault cases
     - every own check's fault case was rejected as it must be

Not run for r12: the hand-off views, since the run did not sign off, and
ECO 1 (above). ``runs/signoff.csv`` keeps r10's figures, the signed-off
release's; r12's recorded figures stayed in its build checkout.

Pictures: ``runs/r12_route.png`` (routed layout) and
``runs/r12_congestion.png`` (global route).

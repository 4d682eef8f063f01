==============================================
r21: sign-off at bse with the full bench list
==============================================

Until commit 1c136d0 the bench list of level ``bse`` in ``design.json``
held ten runs, from ``+test=workload`` to ``+test=review``, while
``tb/run.sh`` runs eleven. The eleventh, ``bursts``, checks the result
port's framing (n = 0, 1, 7, 8, 9, 16, 17 and 511, the error flag on the
final burst, ``res_ready`` pauses and a reset in mid-burst). The lists of
``bse_eco1`` and ``bse_eco2`` held it, so the figures of releases 1.0 to 1.3
at ``bse`` (bench on the RTL and on the synthesized and final netlists,
coverage, mutants) came from a list weaker than the testbench. 1c136d0 adds
``+test=bursts`` to the list and changes nothing else that the flow reads.

Run r21 took 1c136d0 from a clean checkout, with an empty build folder and a
copy of the lock beside it, through one ``make signoff RECORD=1`` at 8
threads on cores 0 to 7, uninterrupted (15:12 to 18:12 on the
machine's clock). It built release 1.3 to GDS, signed it off at ``bse`` with
the own checks, then made ECO 2 on 1.3's final database and signed that off
at ``bse_eco2`` with the own checks on the ECO's database, as r20 did.

Result
======

Sign-off at ``bse`` with the eleven runs::

   PASS  bench        14 of 14 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  gatesim      22 of 22 items passed, 826 s
   PASS  mutants      2 of 2 items passed, 948 s
   SIGNOFF PASS bse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - ten runs (r20)
     - eleven runs (r21)
   * - bench on the RTL
     - 10 runs pass
     - 11 runs pass, ``bursts`` among them
   * - gate-level runs (synthesized and final netlists, four starts each)
     - 20 pass
     - 22 pass
   * - line coverage
     - 100% (440 of 440)
     - 100% (440 of 440)
   * - branch coverage
     - 99.4% (167 of 168)
     - 99.4% (167 of 168, the ``else`` at ``bse_cmd.sv`` line 320)
   * - mutants, all modules
     - 28 of 30 (one proved equivalent)
     - 28 of 30 (one proved equivalent)
   * - mutants, control logic
     - 17 of 20
     - 17 of 20

The bursts run adds no covered line or branch and kills no further mutant.
The five survivors are those that the verification notes already explain
(``bse_heap.sv`` line 91 twice, ``bse_heap.sv`` line 62, ``bse_sum.sv`` line
186 and ``bse.sv`` line 178).

The layout is r20's. The 22 figures that ``--record`` wrote at each level
(power 43.704 mW, setup +16.2 ps at SS, hold +8.5 ps at FF, port skew
36.3 ps, clock skew 99.2 ps, 62,953 placed cells and the rest) left
``runs/signoff.csv`` as r20 had written it, byte for byte. ECO 2 at
``bse_eco2`` passed with 29 checks, and every own check and fault case
passed on both databases (spares, skew 99.2 ps, standard cells 24.78 mW,
SLVT 14.8%, scan chains and shift, four-state, power ratios).

Release 1.4's database from r21 is the start of ECO 3 in run r21e
(``runs/r21e_eco3.rst``). ECO 2 made again in a working checkout from r21's
1.3 folder at 8 threads gave the same final DEF byte for byte.

Not run
=======

No views and no DRC seeds beyond sign-off's own draw were run on r21's
databases; r20's were, and the layout is the same.

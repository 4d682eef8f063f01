=========================================
r04: first clock tree and global route
=========================================

The r03 placement went through the clock tree and global route. Macro clock
pins were taken off before the tree was built and hung on the register tree
afterwards, each behind its own buffer, which put them at 418 to 432 ps at SS
against a register mean of 428 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS / TNS at SS
     - Hold WNS / TNS at FF
   * - tree built, before repair
     - 
     - -100.1 ps / -15.7 ns
     - -76.3 ps / -37.5 ns
   * - clock tree, after setup repair
     - 703 s
     - -8.5 ps / -0.48 ns
     - -76.3 ps / -37.5 ns
   * - global route, after repair
     - 646 s
     - -18.3 ps / -1.9 ns
     - -80.2 ps / -40.8 ns

Global route had no overflow (19.75% of the resources used, M3 at 42%). The
picture ``r04_congestion.png`` shows guide demand against tracks.

Two kinds of setup miss appeared with the tree that placement did not show.

- The tree builder places the clock gates on an early branch (the merge's
  unit gate at 121 ps at SS) while the registered enables launch from
  registers about 490 ps into the tree, so an enable path keeps about 500 ps
  of the period. The worst came from the registered reset copy, which drives
  every unit's gate enable through two buffers and an AND gate, with a
  297 ps slew on its output.

  .. code-block:: text

     486.4 ^ g_lane[0].u_lane.rst_reg/CLK
     677.5 ^ g_lane[0].u_lane.rst_reg/QN (SDFHx1_ASAP7_75t_L)
    1068.5 v u_merge.u_merge_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
      -80.6   slack (VIOLATED)

- The heap's root update launches from the result unit's drain flag, behind
  two clock gates (514 ps), and is captured behind the heap's two gates
  (388 ps). The drain flag also selects the operand of the 46-bit compare, so
  it sits at the head of the whole accept path (-93 ps).

Hold was not repaired: the repair spent over ten minutes on its first
endpoints, twice, without a result, and was taken out. The worst hold paths
are input ports into registers behind clock gates (cmd_data into the command
word register, -80 ps at FF), since the port's minimum delay counts from the
mean arrival and the gated register is clocked about 70 ps later.

Detailed routing was started with the hold miss, to get a routed database at
all. Its first iteration ended with 12,546 violations; it was stopped in the
second iteration (6,552 at 60%) when the session's time ran out. No GDS and
no full sign-off run exist for this layout; ``signoff/pending`` lists every
check as open with its reason.

Next changes, each with a reason from this run: a reset copy per unit so the
gate enables start from a short net; the heap's drain operand taken out of the
compare (a drain always loses, so its new root is the smaller child); clock
gates placed at the depth of their registers' tree, or their enables given
the difference as budget; hold repair one corner per session with fewer
endpoints a pass; and a tie cell per load group in synthesis, since one
TIELOx1 drives 107 buffer inputs at 1,799 ps of slew.

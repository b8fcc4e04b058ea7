Clock pin moves on the routed database
======================================

Run 7 took the committed RTL (commit fe13318, with the counters' constant
increment) through every stage to GDS and the whole sign-off. The tree and
global route matched run 6 closely, and detailed route converged to no
violation in 28 minutes. The route repair stage moved five port registers that
were 30 to 31 ps late onto the input net of their clock buffer, repaired setup
and hold on the extracted wires, and routed again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Result
   * - Clock tree
     - -61.1
     - +3.0
     - 1,477 hold buffers, 50 balance buffers
   * - Global route
     - -56.4
     - +9.7
     - no overflow
   * - Detailed route
     - -10.6 (extracted)
     - -1.2 (extracted)
     - 0 violations
   * - Route repair
     - +0.4
     - +15.0
     - 779 hold buffers, 0 violations
   * - Finish and GDS
     - -4.2
     - +2.7
     - 35,173 cells, 56.3% utilization, 329,283 um of wire

The tree and global route slacks are the flow SDC's, where the worst path runs
from the free scan_en into a cluster gate's SE pin. Signoff passed every check
of the layout, the function and the crossings, and failed three items::

    fail setup/func/SS: -0.0042 ns (at least 0), phase_b$_SDFF_PN0_/QN to
         u_table.u_walker.record_count[23]$_SDFFE_PN0P_/D; 1 of 13400 endpoints miss
    fail port_skew/func/SS/clk: 0.048528 ns (at most 0.04545), u_desc_ingress.token_load$_SDFF_PN0_/CLK
         at 0.4761, mean 0.4276; 2 of 268 port registers over
    fail slew/func/TT and slew/shift/TT: 67.601 ps (at most 60), u_desc_ingress.write_pointer$_SDFF_PN0_/CLK;
         5 of 5767 pins over

The five slow clock pins are the five port registers that the repair stage had
moved. On the upper net they hang at the end of a long wire from a buffer that
already drives several leaf buffers, and the parasitics that the stage had read
were extracted before the move, so its own slew repair did not see them. A
moved register now gets a copy of its clock buffer instead, fed from that
buffer's input and placed at the register, as the slew repair already did for
slow leaves. Two other port registers, token_load and the core reset
synchronizer's output stage, were still 46 and 44 ps late at SS on the final
layout, and the stage moves them the same way now.

The setup path starts at phase_b, an ungated register that arrives 128 ps after
the walker's gated branch, and ends after a ten-stage carry into the record
count. Repair had left it at +0.4 ps before the reroute. After setup repair,
the stage now gives each endpoint within 10 ps a copy of its launching
register's clock buffer when the register's own inputs can spare the gain. On
this layout that was worth up to 47.6 ps for phase_b, whose inputs kept 87 ps.

On this layout's extracted wires the project's power check gave 13.178 mW of
standard-cell power at SS for the full workload, 13.4% of it idle and 41.0%
at quarter load, one point over the 40% limit (estimates, macros left out).
The clock network is 2.63 of the 5.40 mW at quarter load. Its 85 delay buffers,
which the tree builder adds as BUFx12 chains to balance ungated branches
against gated ones, take 0.45 mW at quarter load and 0.53 mW at full load, so
they alone cost the ratio about two points.

Run 8
-----

Run 8 repeated every stage from the tree with these moves (commit 05b322f).
The tree came out as in run 7, but global route took 23 minutes and ended at
-38.8 ps, detailed route took 48 minutes, and the repair stage started from
-20.4 ps on 77 endpoints. Its setup repair reached +12.4 ps, so no endpoint was
within 10 ps and no useful skew was applied. Four port registers, 30.0 to
31.5 ps late, moved onto copies of their clock buffers.

.. list-table::
   :header-rows: 1

   * - Item (signoff, func mode)
     - Run 7
     - Run 8
   * - Setup WNS at SS
     - -4.2 ps, 1 endpoint
     - -3.2 ps, 1 endpoint
   * - Hold WNS at FF
     - +2.7 ps
     - +1.6 ps
   * - Worst port register from clk's mean
     - 48.5 ps, 2 over
     - 50.8 ps, 3 over
   * - Worst clock pin slew at TT
     - 67.6 ps, 5 over
     - 38.1 ps
   * - Static IR drop, bump sources
     - 1.56%
     - 1.60%
   * - Quarter-load power ratio (own check)
     - 41.0%
     - 41.1%

The slew misses are gone. The setup miss moved to a trie read path::

    fail setup/func/SS: -0.003178 ns (at least 0), u_trie_level[2].u_level.u_sram.u_macro/rd_out[16]
         to trie_sram_write_data[690]$_DFF_P_/D; 1 of 13400 endpoints miss

make report-clocks shows its cause. The trie macro clocks led their registers
by 20 to 37 ps after the tree, but on the routed layout six of them arrive 4.7
to 27.6 ps after their registers' mean at SS, and level 2's by 25.6 ps. The
macro clock chains are sized once, at the tree stage, on estimated wires. The
port register token_load was not moved, since it lay within 30 ps before the
reroute, and ended 50.8 ps late after it. Both misses come from the full
reroute that the repair stage needs on this database. The next pass must size
the macro clock chains and move port registers again on the extracted wires
of the final routing, in an ECO that reroutes only the changed nets.

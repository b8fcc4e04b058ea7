First route repair and GDS
==========================

Run 5's placement (run 2's RTL, before the trie stage gates) was taken through
the tree, global and detailed route, a repair stage on extracted parasitics,
filling and the GDS, and signoff then ran every check on it. The run showed
that the flow reaches a clean layout, and it found the two timing misses that
the pass on the committed RTL has to remove.

The tree stage now gives every gated branch a chain of delay buffers until its
registers arrive within 15 ps of the latest group of the same clock, and copies
a leaf buffer where its clock pins are slower than 55 ps at SS. Hold at FF with
the flow SDC was then +2.8 ps after the tree, where run 4 had -39.0 ps with the
func SDC. The repair stage extracts the routed wires, repairs setup with 25 ps
and hold with 15 ps of margin, and routes every signal net again, since the
router did not reroute single nets of this database cleanly.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Result
   * - Clock tree
     - 512
     - -124.8
     - +2.8
     - 1,807 hold buffers
   * - Global route
     - 738
     - -84.6
     - +10.8
     - no overflow
   * - Detailed route
     - 1,802
     - -29.2 (extracted)
     - -9.4 (extracted)
     - 0 violations
   * - Route repair
     - 1,898
     - -26.4
     - +15.0
     - 550 hold buffers, 0 violations
   * - Finish and GDS
     - 62
     - -40.5
     - +2.7
     - 34,532 cells, 56.1% utilization, 328,773 um of wire

These slacks are the flow SDC's, in which scan_en is free. Signoff read the
func and shift SDCs, one corner a session, and every check passed except two
timing items and the rows still marked pending::

    fail setup/func/SS: -0.038637 ns (at least 0), u_csr.count_event[11]$_SDFF_PN0_/QN
         to u_csr.counter[63]$_SDFF_PN0_/D; 7 of 13384 endpoints miss, by 0.129 ns in all
    fail port_skew/func/SS/clk: 0.051128 ns (at most 0.04545),
         u_export_queue.read_pointer_core[6]$_DFF_P_/CLK at 0.4795, mean 0.4284

The setup path runs from a counter's event register through a ten-stage OR
chain, the carry of ``count + increment``, into bit 31. A counter's clock gate
opens only on its event, so the event also sat in the adder for nothing. The
RTL now adds a constant one to every single-event counter (commit fe13318).
The port register is the last flop of scan chain 14. It hangs on the ungated
branch of ``clk``, whose registers all arrive 20 to 50 ps after the clock's
mean, and a slew copy of its leaf buffer added to that. The repair stage now
moves each port register that is more than 30 ps late up its branch onto the
input net of its driving buffer. On this database that took six registers
from +48.2 ps to inside the bound, and left the earliest at -37.2 ps.

Signoff's other figures on this layout were 0.92% static drop with the M9
pins as ideal sources, 36.56 mW at SS for the full workload (26.01 mW of it the
macros' figures, an estimate), and no DRC, LVS, antenna or router marker. Hold
passed in both modes at every corner. The netlist is older than the committed
RTL, so the equivalence items of that run say nothing about the current design.

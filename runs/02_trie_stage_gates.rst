Trie stage gates for quarter load
=================================

The first power check (``make check-power``) on the placed database, with
activity from the three bench workloads on the netlist, gave quarter-load
standard-cell power at 47.9% of full load against the specification's 40%.
Flops were clocked in 57% of cycles at quarter load against 63% at full load.
About 3,060 trie flops were clocked in 90 to 100% of cycles, because at one
descriptor every eight cycles each trie cluster always holds a token, so its
cluster gate never closes.

Each trie stage's data registers now have a leaf gate, enabled by the valid flop
one stage upstream, with the synchronized reset ORed in. The valid bits stay on
the cluster clock. An empty stage is no longer clocked, and the bench passes
unchanged.

Figures from placement rest on clock nets without their tree, where one gate
drives every register of its group. They moved both loads up, so the same
check was run again on the clock tree stage (``flow/cts.tcl``) of both designs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cluster gates only
     - With stage gates
   * - Full load, placement (mW)
     - 4.867
     - 6.997
   * - Quarter load, placement (mW)
     - 2.332
     - 2.904
   * - Quarter / full, placement
     - 47.9%
     - 41.5%
   * - Full load, clock tree (mW)
     - 11.483
     - 12.341
   * - Quarter load, clock tree (mW)
     - 8.367
     - 4.902
   * - Idle load, clock tree (mW)
     - 1.449
     - 1.470
   * - Quarter / full, clock tree
     - 72.9%
     - 39.7%
   * - Idle / full, clock tree
     - 12.6%
     - 11.9%

With the tree, quarter-load power fell by 41% and the ratio meets its limit by
0.3 points. The clock group alone is 4.6 mW at full load and 2.2 mW at quarter
load. All figures are estimates: parasitics come from placement, the macros
have typical views only, and macro power (21.8 mW at full load from the
specification's figures scaled by enable duty) is left out of both ratios. The
cluster-gates-only tree was built by an earlier copy of the tree stage from an
older placement, so the two columns differ in placement as well.

The same pass found that the scan stitch left the buffer that synthesis had put
before each ``scan_out`` port, so the written netlist had two drivers on every
port and ``make check-scan-shift`` failed on all sixteen chains. The stitch now
removes the dead buffers, and all sixteen chains shift. Placed setup slack at SS
is +22.3 ps with ideal clocks.

First detailed route
====================

The tree, global route and detailed route stages were run in one pass on a
placement from before the trie stage gates (run 2's RTL, with the old scan
stitch). Global route used layer adjustments of 0.5 on M2, 0.3 on M3 and 0.2
above, and ended with no overflow. Setup at global route, with the flow SDC,
was -106.9 ps at SS and hold +5.0 ps at FF.

Detailed route on eight threads converged in five passes::

    [INFO DRT-0199]   Number of violations = 9482.
    [INFO DRT-0199]   Number of violations = 1099.
    [INFO DRT-0199]   Number of violations = 742.
    [INFO DRT-0199]   Number of violations = 20.
    router_violations 0

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Clock tree
     - 727
     - macro clocks 20 to 40 ps early, except one read clock
   * - Global route
     - 420
     - no overflow
   * - Detailed route
     - 2,363
     - 0 violations, 323,140 um of wire, 344,359 vias, 18.9 GB peak

The routed database shows that the block routes clean on M2 to M7 at 54%
utilization. Nothing was extracted, and no sign-off check has run on it. The
placement behind it is older than the RTL now committed, so the pass must be
repeated from run 3's placement, with hold repaired against the func and shift
SDCs (see First clock tree).

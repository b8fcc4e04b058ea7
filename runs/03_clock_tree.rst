First clock tree
================

The tree stage was run on the placement of run 3. It builds both trees with M5
wire estimates, takes the macro clock pins off the tree before it is built, and
hangs them on the register tree afterwards, 20 to 40 ps ahead of the flops that
they feed. It then repairs setup and hold with the flow SDC, in which
``scan_en`` is free.

The flow's own report gave these figures at SS for setup and FF for hold, with
parasitics estimated from placement::

    setup_wns_ps -64.1
    setup_tns_ps -365.7
    hold_wns_ps 3.2
    hold_buffers 2177
    clk_insertion_max_ps 494.1
    clk_spread_max_ps 88.3

The setup miss is ``scan_en`` into the test enable of ``u_export_arbiter``'s
cluster gate. The flow SDC gives ``scan_en`` a functional input delay counted
from the mean register arrival, while the gate sits near the root. Sign-off
holds ``scan_en`` at 0 in func and times it at 10 ns in shift. The same database
read with the func SDC, as sign-off reads it, gives a different picture.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow SDC
     - Func SDC
   * - Setup WNS at SS (ps)
     - -64.1
     - +4.8
   * - Setup TNS at SS (ps)
     - -365.7
     - 0.0
   * - Hold WNS at FF (ps)
     - +3.2
     - -39.0

The func hold misses are two. The first is the export queue's read address into
``bank[0]``'s ``raddr_in``, -39.0 ps, because that macro's read clock arrives
17 to 20 ps after its registers instead of ahead of them. The second is scan
data (``SI``) paths on ``clk``, down to -19.2 ps. The flow SDC does not show
either. The next pass must repair hold with the func SDC and the shift SDC as
well as the flow SDC, and give ``bank[0]``'s read clock its lead. Nothing was
routed here. Congestion was judged only by global route on an earlier
placement, which showed no overflow.

First placement of the full design
==================================

The first pass took the complete RTL (``WAYS`` = 4, eight trie levels, 14
macros) through synthesis, floorplan, grid, scan swap and stitching, and timed
placement at SS with FF loaded, with ideal clocks. Synthesis gave 28,552 cells
(26,744 logic cells, 5,767 flops, 44 clock gates, 14 macros), well below the
plan's estimate of 48,000. ``WAYS`` is already at its largest allowed value, so
nothing was changed to approach the estimate. The core at 54% came out at
223.1 x 178.5 um.

Setup missed by 63.5 ps, and only ten endpoints failed. The worst path ran from
the ``scan_en`` port through the reset gating to ``desc_ready``::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: desc_ready (output port clocked by clk)
    -63.5   slack (VIOLATED)

The flow's SDC leaves ``scan_en`` free with a functional input delay so that
placement sees its paths, but this path exists only in shift mode at 10 ns,
where sign-off times it, and sign-off holds ``scan_en`` at 0 in functional mode.
The flow SDC now has a false path from ``scan_en`` to ``desc_ready``, with that
reason beside it. The next worst paths were 1 ps short inside
``u_desc_ingress``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS at SS (ps)
     - -63.5
     - -0.6
   * - Setup TNS at SS (ps)
     - -66.6
     - -2.9
   * - Hold WNS at FF, before the tree (ps)
     - -3.9
     - -4.6
   * - Placed cells
     - 29,323
     - 29,292
   * - Utilization (%)
     - 54.8
     - 54.8
   * - SLVT share (%)
     - 8.3
     - 8.2

The remaining worst setup path is ``scan_en`` into a scan enable pin through
seven buffers, 0.6 ps short, which the tree stage's repair will see again with
real clocks. Hold is not repaired before the clock tree. Nothing was routed, so
congestion was not measured beyond the placer's own estimate.

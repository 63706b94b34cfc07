Placement of the trial netlist
==============================

The first placements took the full netlist through synthesis, the pad ring,
the macro strips, the grid, the scan swap, global placement and the chain
stitch. Timing is read after placement at the slow corner in ``func``, with
ideal clocks, scan flops, clock gates, 5% derates and 0.3 ns of setup
uncertainty.

place-1
-------

Every failing path ended at a host output::

  host_data[4] (output)                   4.70    5.91   -1.21 (VIOLATED)

The register paths had 0.70 ns to spare, the worst one being the
accumulator's add into a measurement macro's write data. The host outputs
are timed against ``host_clk``, a generated clock on its own output pad.
Before the tree the clocks are ideal, so the forwarded clock reached the
host without its pad's 4.3 ns, while each data output paid its pad's delay.
The constraints now give ``host_clk`` that pad delay as a source latency
until the tree is built. Once the tree is built the clock is propagated
through the pad and the latency is not used.

place-2
-------

With that estimate, and with 9 lanes, no path fails::

  slow  setup WNS    0.400 ns  TNS      0.000 ns
  host_data[0] (output)                   9.00    6.21    2.79 (MET)
  ring_dout (output)                     29.70    6.44   23.26 (MET)

The worst ``adc_clk`` endpoint is now the forwarded clock's own output
(0.40 ns), whose zero output delay only keeps the port constrained.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - place-1
     - -1.21
     - -7.87
     - host outputs
   * - place-2
     - +0.40
     - 0
     - none

Hold was not judged, since there is no clock tree yet. The picture of
place-2 is ``placed.png`` in this folder.

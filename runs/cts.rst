Clock tree and the macro clock advance
======================================

The macros must be clocked 0.5 to 0.8 ns before the registers that feed
them. The tree step asks the 30 macro clock pins (functional and BIST) for a
negative latency of ``SRAM_CLOCK_ADVANCE``, which the tree builder turns
into skew, and the stage figures give, for each macro, the mean arrival at
the registers that drive its inputs less the arrival at its clock pin. All
figures below are late arrivals at the slow corner with derates.

The first tries asked for 0.8 and 0.7 ns. After the tree both sat in the
window, but the macros moved against their registers once the clock nets
were routed::

  asked 0.80  after the tree  0.83
  asked 0.70  after the tree  0.72 to 0.79   global route  0.62 to 0.84
  asked 0.65                                 extracted     0.67 to 0.80

In those runs the template macro came out latest. At 0.6 ns asked, every macro lands
inside the window with room on both sides, so the flow asks for 0.6 ns. The
plan's target of 0.8 ns is the edge of the window, and with the spread seen
here it cannot be aimed at without missing it.

The tree takes the core clock from its pad to the registers in 2.4 ns
(limit 3.5 ns), and the registers' arrivals spread by 60 ps after the tree
and by 240 ps once extracted.

.. list-table::
   :header-rows: 1

   * - run
     - advance asked (ns)
     - advance, extracted (ns)
     - insertion (ns)
     - hold buffers (% of cell area)
   * - route-2 (8 lanes)
     - 0.65
     - 0.67 to 0.80
     - 2.69
     - 1.44
   * - route-3 (8 lanes)
     - 0.6
     - 0.57 to 0.67
     - 2.35
     - 1.29
   * - route-4 (9 lanes)
     - 0.6
     - 0.58 to 0.74
     - 2.41
     - 1.33

Every mode's constraints are read with the tree in place and each repair
works on all four modes at both corners at once. Shift and capture hold,
including the crossings between group segments of the chains and between
the ring and core trees, closed with buffers alone, so no lockup latch was
needed. The hold buffers stay far below the 8% limit.

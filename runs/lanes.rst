Lane count from the first synthesis
===================================

The correlator's lane count is the chip's sizing parameter. The plan accepts 7
to 12 lanes and asks for the count that lands nearest 32,000 logic cells at
the first synthesis, with buffers and ties left out. Both syntheses ran on the
same RTL (commit 29dce39 with only the ``LANES`` default changed), with the
project's synthesis script at the slow corner and the functional constraints.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - logic cells
     - registers
     - clock gates
     - buffers (not counted)
     - cell area (um2)
     - distance from 32,000
   * - 8
     - 30,881
     - 6,988
     - 172
     - 1,876
     - 587,870
     - 1,119
   * - 9
     - 31,876
     - 7,122
     - 177
     - 1,947
     - 603,909
     - 124

A lane costs about 1,000 logic cells, so 10 lanes would give about 32,870.
We set ``LANES`` to 9. The fit time does not change, because 8 to 10 lanes
all need four passes of 65 cycles a fit (6,240 cycles a frame).

At 9 lanes the placed chip's scan flops fall into the four shift-clock groups
as 23.9, 24.8, 27.7 and 23.6% (groups 0 to 3), inside the 22 to 28% aim, and
the floorplan check passes at 52.0% starting utilization.

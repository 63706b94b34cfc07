Core clock arrival, release 1.0 against 1.1
===========================================

The core clock (``adc_clk``) enters at its west pad, passes two inverters
to the test-mode clock mux ``u_clock_reset.u_mux_core`` and is then spread
by the tree builder to 171 clock gates, 6,996 registers and 30 macro clock
pins. The macros are asked to lead the registers by 0.6 ns
(``SRAM_CLOCK_ADVANCE``), which the builder turns into skew, so every
register branch is balanced to the macro branches plus that lead.

Release 1.1 (route-9) has release 1.0's RTL, constraints and tree settings
(route-8), with 42 spare clusters added after global placement and an ECO
that judges hold on sign-off's parasitics. Two clock figures moved between
them:

- the sign-off's core clock arrival at the port registers, slow corner,
  from 2.11 ns (signoff-3) to 2.33 ns (signoff-5)
- the insertion in the ECO stage's figures (``insertion_max_ns``), from
  2.31 ns to 2.67 ns

We traced both trees at every stage on the databases of a clean clone of
commit 9b129a4. Release 1.0's final DEF there is the signed-off one (SHA-256
``2447af2c...``). Release 1.1's is ``d299c9a2...``, and the build on which
signoff-5 ran was not kept, so its sign-off figures are taken as reported.
The port registers are the 24 capture registers of ``adc_meas`` and
``adc_ref`` and the 17 registers behind ``host_data`` and ``host_valid``.
Every figure is a late arrival of the rising edge at the slow corner in the
functional mode, with the 5% derate, unless noted.

By stage
--------

.. list-table::
   :header-rows: 1

   * - stage, parasitics
     - insertion, 1.0 / 1.1 (ns)
     - port registers, mean, 1.0 / 1.1 (ns)
     - cell and wire delay to a port register, 1.0 / 1.1 (ns)
   * - clock tree, placement estimate
     - 2.29 / 2.51
     - 2.22 / 2.46
     - 1.74 + 0.18 / 1.93 + 0.23
   * - global route, routing estimate
     - 2.35 / 2.45
     - 2.19 / 2.30
     - 1.75 + 0.15 / 1.90 + 0.11
   * - detailed route, flow extraction
     - 2.31 / 2.51
     - 2.18 / 2.37
     - 1.80 + 0.09 / 1.99 + 0.08
   * - ECO, flow extraction
     - **2.31** / 2.51
     - 2.18 / 2.37
     - 1.80 + 0.09 / 1.99 + 0.08
   * - ECO, sign-off parasitics
     - 2.47 / **2.67**
     - 2.34 / 2.50
     - 1.82 + 0.22 / 2.00 + 0.21
   * - final, sign-off parasitics
     - 2.47 / 2.67
     - 2.34 / 2.50
     - 1.82 + 0.22 / 2.00 + 0.21
   * - sign-off's port report
     -
     - 2.11 / 2.33
     -

The figures in bold are the two that the ECO stage wrote. Our trace gives
every insertion that the flow wrote at each stage to the digit. The board
driver of the constraints and the pad take 0.44 ns in both releases, which
the cell and wire columns leave out.

The tree does not change after the tree step in either release. Release 1.0
has 1,771 buffers and inverters (192 and 1,579), release 1.1 has 1,767 (151
and 1,616), and both have the same 171 gates. No clock cell is added,
removed or resized after the tree step. Global route shifts two or three of
them by one to four sites, and the ECO's hold buffers are all on data. A
register sits 10.75 buffer and inverter levels below the pad on average in
1.0 and 11.40 in 1.1 (port registers 11.00 and 11.42).

Cause
-----

The extra delay is in the tree, and the tree builder made it. On the same
extraction, after the ECO, the 6,996 registers are 0.26 ns later in 1.1, and
the 41 port registers 0.19 ns later. Nearly all of it is cell delay:

.. list-table::
   :header-rows: 1

   * - part of the path, mean over the registers
     - 1.0 (ns)
     - 1.1 (ns)
     - change (ns)
   * - board driver, pad and the two inverters to the test mux
     - 0.609
     - 0.626
     - +0.017
   * - test mux
     - 0.193
     - 0.284
     - +0.091
   * - tree from the mux to the clock gates
     - 0.776
     - 0.927
     - +0.151
   * - clock gates and the trees below them
     - 0.549
     - 0.552
     - +0.003
   * - arrival
     - 2.128
     - 2.389
     - +0.261
   * - of which cell delay / wire delay
     - 1.757 / 0.074
     - 2.020 / 0.072
     - +0.263 / -0.002

In 1.1 the mux drives a 16x inverter as the tree's root, over 218 um, where
1.0 has a 4x inverter at 82 um. The tree below it has 0.65 more levels to a
register, and its stages are slower on average (0.123 against 0.114 ns).
Roughly a third of the change comes from each of these three. The wire
delay does not change, and the routed clock wire grows by 2% (238,296 to
243,158 um), so the clock does not detour round the spare clusters. The
path to the latest port register of each release at the final stage, on
sign-off's parasitics and shortened to its main rows, shows the larger root
and the two single-load buffers that 1.1 puts ahead of the host register
gate::

  1.0  u_core.u_report.host_data[0]                     type     x_um    y_um  fo wire_um   cell   wire arrival
  u_core.u_clock_reset.u_mux_core.u_mux/X              mux2_2  1457.0  1321.1   1     4.0  0.201  0.001  0.833
  clkbuf_0__00511_/Y                                   inv_4   1453.9  1317.3   1    81.6  0.066  0.005  0.905
  clkbuf_leaf_25__00511_/X                             buf_16  2206.8  1249.3   7  1159.8  0.176  0.033  1.739
  u_core.u_report.u_gate_host.group_0.u_icg/GCLK       lgcp_1  2404.6  1245.5   1    10.0  0.274  0.002  2.015
  clkbuf_leaf_3__00698_/Y                              inv_1   2472.7   935.5   2     9.1  0.088  0.000  2.379
  levels 11, cell 1.855 ns, wire 0.226 ns

  1.1  u_core.u_report.host_data[2]
  u_core.u_clock_reset.u_mux_core.u_mux/X              mux2_2  1460.4  1313.5   1     5.8  0.289  0.004  0.941
  clkbuf_0__00511_/Y                                   inv_16  1451.8  1317.3   1   218.1  0.080  0.008  1.030
  clkbuf_5_16__f__00511_/X                             buf_8   2440.6  1245.5   1     7.1  0.158  0.000  1.900
  clkbuf_leaf_65__00511_/X                             buf_4   2436.0  1249.3   1     2.6  0.126  0.000  2.026
  u_core.u_report.u_gate_host.group_0.u_icg/GCLK       lgcp_1  2433.8  1245.5   1     8.8  0.156  0.001  2.183
  clkbuf_leaf_2__00698_/Y                              inv_8   2370.2   977.1   5   334.0  0.072  0.006  2.573
  levels 12, cell 2.070 ns, wire 0.205 ns

The macro pins moved by about as much (earliest 1.50 to 1.72 ns on the
flow's extraction), because the registers are balanced to them.

To find why the builder built a slower tree, we repeated the tree step on
copies of each release's placed database (``3_place.odb`` with its SDC),
with ``flow/cts_offset.tcl``, ``repair_clock_inverters`` and
``clock_tree_synthesis`` with the flow's ``CTS_ARGS``. The first two rows
reproduce the released trees exactly. The latency is the builder's own
report at the end of the step, without derate, so about 5% below the
flow's figures:

.. list-table::
   :header-rows: 1

   * - placement given to the tree step
     - buffers and inverters
     - latency, earliest to latest (ps)
   * - 1.0 as built
     - 1,771
     - 1,510 to 2,183
   * - 1.1 as built
     - 1,767
     - 1,726 to 2,397
   * - 1.0 with 1.1's 42 clusters placed where 1.1 has them
     - 1,699
     - 1,512 to 2,191
   * - 1.1 with the 42 clusters removed
     - 1,717
     - 1,702 to 2,358
   * - 1.1 with 1.0's positions of registers, gates and test mux
     - 1,677
     - 1,574 to 2,231
   * - 1.0 with 1.1's positions of those cells
     - 1,744
     - 1,560 to 2,220
   * - 1.0, every register moved along its row by up to 2 um, 16 seeds
     - 1,664 to 1,803
     - latest 2,137 to 2,529, mean 2,285 (standard deviation 107)
   * - 1.1, the same 16 seeds
     - 1,699 to 1,891
     - latest 2,201 to 2,531, mean 2,292 (standard deviation 91)

The clusters as obstacles leave 1.0's latency where it was, and taking
them out of 1.1 does not bring its tree back. What changed is the
placement around them. The resizing and legalization after the clusters
went in moved 6,520 of the 7,139 registers, by 3.3 um on average over all
of them and 22 um at most, and the builder answers a change that small
with a different tree. With the registers moved at random by up to 2 um,
the latest latency spreads over 0.33 to 0.39 ns for either release, with
the same mean. Release 1.0's tree is faster than 14 of its 16 perturbed
trees, and 1.1's is slower than 14 of its 16. The +0.22 ns is therefore the
builder's scatter, not a cost of the spare cells.

Measurement
-----------

The ECO stage's insertion rose by 0.36 ns, more than the tree alone,
because the two releases read it on different parasitics. Release 1.1's ECO
extracts with the kit's cut resistance and scales the capacitance by 1.12
at the slow corner (``ECO_PARASITICS`` set to ``signoff``). Release 1.0's
reads the flow's extraction on the cut resistance that the database
carries, a tenth of the kit's. The same 1.1 database reads:

.. list-table::
   :header-rows: 1

   * - parasitics, 1.1 after the ECO
     - insertion (ns)
   * - flow extraction
     - 2.51
   * - kit's cut resistance alone
     - 2.58
   * - capacitance scaled by 1.12 alone
     - 2.60
   * - both, as the ECO writes it
     - 2.67

Of the 0.36 ns, 0.20 ns is the tree and 0.16 ns the change of parasitics.
Read on the same parasitics, the insertion moves from 2.31 to 2.51 ns on the
flow's extraction and from 2.47 to 2.67 ns on sign-off's. Sign-off extracts
both releases alike, so its +0.22 ns is all tree. Our session, with the
sign-off's own mean arrival (``mean_clock_arrival`` of its SDC helpers) on
our sign-off parasitics, reads 2.13 and 2.38 ns against its 2.11 and
2.33 ns.

What should change
------------------

- Nothing for the limit. The port arrival of 2.33 ns is 1.17 ns inside the
  specification's 3.5 ns, and the slowest tree of the runs above would add
  about 0.15 ns to 1.1's.
- Stage figures of two releases can only be compared on the same
  parasitics. Release 1.1's ECO figures are on sign-off's parasitics and
  1.0's on the flow's, and neither file says so. The figures file could
  name its parasitics. We have not changed it.
- A release that moves cells by even a few micrometres should expect the
  core clock arrival at the ports to move by about 0.1 ns, and by up to
  0.25 ns, either way. Its port budgets come from its own sign-off run, as
  they do now. If a
  steady insertion is wanted across releases, the tree from the mux to the
  clock gates could be built by script and held fixed before the builder
  runs. This was not tried.

Reproducing
-----------

``scripts/clock_tree_trace.tcl`` writes, for one database and one kind of
parasitics, the tree's cells by kind, the insertion, the mean arrival,
levels, cell and wire delay and the delay by part for the port registers,
all registers and the macros, and the path of the latest and the median
port register and the earliest macro, stage by stage. It runs from the
repository root like the flow's stage reports, through
``run_layout_script``, with the variables of ``STAGE_REPORT_ENV`` in
flow/flow.mk and the exported ``EXTRACT_ARGS``, ``ECO_CUT_RESISTANCE`` and
``ECO_CAP_SCALE``. It takes ``DB_IN``, ``TRACE_OUT`` and ``PARASITICS``,
one of ``placement`` (tree stage), ``global_routing`` (global route),
``extracted`` or ``signoff``. The last row of the first table for release
1.1 comes from::

  DB_IN=build/release_1.1/final/edm_chip.odb PARASITICS=signoff TRACE_OUT=clock_1_1.txt

A run takes a few seconds. The two rows of the parasitics table with one
factor alone came from the same trace with the other factor left out by
hand. The repeated tree steps were also run by hand and are not kept as a
script.

Unchecked
---------

- Only the slow corner and the functional mode were traced.
- The perturbed placements were not legalized, so the builder's spread on
  other legal placements of the same netlist was not measured.
- Which branch sets the builder's latest latency, and why it moves, was not
  followed inside the builder.
- Our reading of sign-off's mean differs from its report by 20 ps (1.0) and
  50 ps (1.1). The gap was not traced.
- The repeated tree steps ran on two threads where the flow runs six. They
  reproduced both released trees exactly.

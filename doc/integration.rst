Bhiwandi-EDM integration notes
==============================

Bhiwandi-EDM takes the two channels of the instrument's ADC on the ADC's
data clock, and sends one report per frame to the host on a forwarded clock.
The host configures the chip and reads back results through a register ring
on a slower, separate clock. The chip replaces the previous part pin for pin,
so the board keeps its pinout. These notes give what the board, the host
software and the tester must provide, and what is handed over with the
layout. Pins, registers and the report format are specified in the
Bhiwandi-EDM interface, and the processing in the Bhiwandi-EDM
specification.

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - range
   * - VDD, core
     - 6, three on the north and three on the south edge
     - 1.08 to 1.32 V, 1.2 V nominal
   * - VSS, core
     - 6, three on the north and three on the south edge
     - 0 V
   * - IOVDD, pad ring
     - 5, three on the east edge and one each on the north and south
     - 3.0 to 3.6 V, 3.3 V nominal
   * - IOVSS, pad ring
     - 5, placed as IOVDD
     - 0 V

Timing is checked at 1.08 V and 125 C (slow) and at 1.32 V and -40 C (fast).
Signal pads work at the IOVDD level. Both supplies must be within range before
the resets are released. The core supply pads sit on the north and south edges
only, so the board should feed them from both sides.

Pinout
~~~~~~

The ADC bus is on the west edge and the host stream on the east edge. The ring,
reset, trigger and test pins are on the north and south edges. The die is
2,961 x 2,640 um with its origin at the south-west corner. Each pad cell has
a 70 x 70 um bond pad on its outer side, and the bond pad centres lie 105 um
inside the die edge. The tables list the pads of each side in order, from
south to north on the west and east edges and from west to east on the north
and south edges. The bond pad centres are taken from the route-8 layout.

West edge:

=====  ================  ==================  =============  ==============
order  pad               cell                bond pad (um)  in test mode
=====  ================  ==================  =============  ==============
1      ``adc_ref[0]``    ``sg13g2_IOPadIn``  105, 360
2      ``adc_ref[1]``    ``sg13g2_IOPadIn``  105, 440
3      ``adc_ref[2]``    ``sg13g2_IOPadIn``  105, 520
4      ``adc_ref[3]``    ``sg13g2_IOPadIn``  105, 600
5      ``adc_ref[4]``    ``sg13g2_IOPadIn``  105, 680
6      ``adc_ref[5]``    ``sg13g2_IOPadIn``  105, 760
7      ``adc_ref[6]``    ``sg13g2_IOPadIn``  105, 840
8      ``adc_ref[7]``    ``sg13g2_IOPadIn``  105, 920
9      ``adc_ref[8]``    ``sg13g2_IOPadIn``  105, 1000
10     ``adc_ref[9]``    ``sg13g2_IOPadIn``  105, 1080
11     ``adc_ref[10]``   ``sg13g2_IOPadIn``  105, 1160
12     ``adc_ref[11]``   ``sg13g2_IOPadIn``  105, 1240
13     ``adc_clk``       ``sg13g2_IOPadIn``  105, 1320
14     ``adc_meas[0]``   ``sg13g2_IOPadIn``  105, 1400      ``scan_in[0]``
15     ``adc_meas[1]``   ``sg13g2_IOPadIn``  105, 1480      ``scan_in[1]``
16     ``adc_meas[2]``   ``sg13g2_IOPadIn``  105, 1560      ``scan_in[2]``
17     ``adc_meas[3]``   ``sg13g2_IOPadIn``  105, 1640      ``scan_in[3]``
18     ``adc_meas[4]``   ``sg13g2_IOPadIn``  105, 1720      ``scan_in[4]``
19     ``adc_meas[5]``   ``sg13g2_IOPadIn``  105, 1800      ``scan_in[5]``
20     ``adc_meas[6]``   ``sg13g2_IOPadIn``  105, 1880      ``scan_in[6]``
21     ``adc_meas[7]``   ``sg13g2_IOPadIn``  105, 1960      ``scan_in[7]``
22     ``adc_meas[8]``   ``sg13g2_IOPadIn``  105, 2040
23     ``adc_meas[9]``   ``sg13g2_IOPadIn``  105, 2120
24     ``adc_meas[10]``  ``sg13g2_IOPadIn``  105, 2200
25     ``adc_meas[11]``  ``sg13g2_IOPadIn``  105, 2280
=====  ================  ==================  =============  ==============

East edge:

=====  ====================  =======================  =============  ===============
order  pad                   cell                     bond pad (um)  in test mode
=====  ====================  =======================  =============  ===============
1      IOVDD (``iovdd_e0``)  ``sg13g2_IOPadIOVdd``    2856, 363
2      IOVSS (``iovss_e0``)  ``sg13g2_IOPadIOVss``    2856, 446
3      ``host_data[0]``      ``sg13g2_IOPadOut30mA``  2856, 529      ``scan_out[0]``
4      ``host_data[1]``      ``sg13g2_IOPadOut30mA``  2856, 612      ``scan_out[1]``
5      ``host_data[2]``      ``sg13g2_IOPadOut30mA``  2856, 695      ``scan_out[2]``
6      ``host_data[3]``      ``sg13g2_IOPadOut30mA``  2856, 778      ``scan_out[3]``
7      ``host_data[4]``      ``sg13g2_IOPadOut30mA``  2856, 861      ``scan_out[4]``
8      ``host_data[5]``      ``sg13g2_IOPadOut30mA``  2856, 944      ``scan_out[5]``
9      ``host_data[6]``      ``sg13g2_IOPadOut30mA``  2856, 1027     ``scan_out[6]``
10     ``host_data[7]``      ``sg13g2_IOPadOut30mA``  2856, 1110     ``scan_out[7]``
11     ``host_clk``          ``sg13g2_IOPadOut30mA``  2856, 1193     copy of ``scan_clk``
12     IOVDD (``iovdd_e1``)  ``sg13g2_IOPadIOVdd``    2856, 1276
13     IOVSS (``iovss_e1``)  ``sg13g2_IOPadIOVss``    2856, 1359
14     ``host_valid``        ``sg13g2_IOPadOut30mA``  2856, 1442
15     ``host_data[8]``      ``sg13g2_IOPadOut30mA``  2856, 1525
16     ``host_data[9]``      ``sg13g2_IOPadOut30mA``  2856, 1608
17     ``host_data[10]``     ``sg13g2_IOPadOut30mA``  2856, 1691
18     ``host_data[11]``     ``sg13g2_IOPadOut30mA``  2856, 1774
19     ``host_data[12]``     ``sg13g2_IOPadOut30mA``  2856, 1857
20     ``host_data[13]``     ``sg13g2_IOPadOut30mA``  2856, 1940
21     ``host_data[14]``     ``sg13g2_IOPadOut30mA``  2856, 2023
22     ``host_data[15]``     ``sg13g2_IOPadOut30mA``  2856, 2106
23     IOVDD (``iovdd_e2``)  ``sg13g2_IOPadIOVdd``    2856, 2189
24     IOVSS (``iovss_e2``)  ``sg13g2_IOPadIOVss``    2856, 2272
=====  ====================  =======================  =============  ===============

North edge:

=====  ====================  =======================  =============
order  pad                   cell                     bond pad (um)
=====  ====================  =======================  =============
1      VDD (``vdd_n0``)      ``sg13g2_IOPadVdd``      451, 2535
2      VSS (``vss_n0``)      ``sg13g2_IOPadVss``      622, 2535
3      ``ring_clk``          ``sg13g2_IOPadIn``       793, 2535
4      ``ring_load``         ``sg13g2_IOPadIn``       964, 2535
5      VDD (``vdd_n1``)      ``sg13g2_IOPadVdd``      1135, 2535
6      VSS (``vss_n1``)      ``sg13g2_IOPadVss``      1306, 2535
7      IOVDD (``iovdd_n0``)  ``sg13g2_IOPadIOVdd``    1477, 2535
8      IOVSS (``iovss_n0``)  ``sg13g2_IOPadIOVss``    1648, 2535
9      ``ring_din``          ``sg13g2_IOPadIn``       1819, 2535
10     ``ring_dout``         ``sg13g2_IOPadOut30mA``  1990, 2535
11     ``ring_rst_n``        ``sg13g2_IOPadIn``       2161, 2535
12     VDD (``vdd_n2``)      ``sg13g2_IOPadVdd``      2332, 2535
13     VSS (``vss_n2``)      ``sg13g2_IOPadVss``      2503, 2535
=====  ====================  =======================  =============

South edge:

=====  ====================  =====================  =============
order  pad                   cell                   bond pad (um)
=====  ====================  =====================  =============
1      VDD (``vdd_s0``)      ``sg13g2_IOPadVdd``    440, 105
2      VSS (``vss_s0``)      ``sg13g2_IOPadVss``    600, 105
3      ``laser_trig``        ``sg13g2_IOPadIn``     760, 105
4      ``rst_n``             ``sg13g2_IOPadIn``     920, 105
5      ``test_mode``         ``sg13g2_IOPadIn``     1080, 105
6      VDD (``vdd_s1``)      ``sg13g2_IOPadVdd``    1240, 105
7      VSS (``vss_s1``)      ``sg13g2_IOPadVss``    1400, 105
8      IOVDD (``iovdd_s0``)  ``sg13g2_IOPadIOVdd``  1560, 105
9      IOVSS (``iovss_s0``)  ``sg13g2_IOPadIOVss``  1720, 105
10     ``scan_en``           ``sg13g2_IOPadIn``     1880, 105
11     ``scan_clk``          ``sg13g2_IOPadIn``     2040, 105
12     ``bist_mode``         ``sg13g2_IOPadIn``     2200, 105
13     VDD (``vdd_s2``)      ``sg13g2_IOPadVdd``    2360, 105
14     VSS (``vss_s2``)      ``sg13g2_IOPadVss``    2520, 105
=====  ====================  =====================  =============

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - notes
   * - ``adc_clk``
     - the ADC's data clock output
     - 100 MHz
     - the core clock. It must run during a core reset and during BIST.
   * - ``ring_clk``
     - the host
     - up to 20 MHz
     - asynchronous to ``adc_clk``, common to every chip of a ring chain. It
       must run during a ring reset.
   * - ``host_clk``
     - this chip
     - 100 MHz
     - a forwarded copy of the core clock, in phase with ``adc_clk``, for the
       host to sample the report stream
   * - ``scan_clk``
     - a tester
     - up to 25 MHz
     - used only with ``test_mode`` high. Tie it low on the board.

Modes
~~~~~

The chip has four modes, selected by ``test_mode``, ``scan_en`` and
``bist_mode`` as given in the Bhiwandi-EDM interface, section Modes. A clock
mux at the root of the core domain and another at the root of the ring
domain select ``scan_clk`` whenever ``test_mode`` is high. In shift and
capture every register therefore runs on ``scan_clk``, and ``adc_clk`` and
``ring_clk`` reach no register.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks that run
     - period in the constraints
     - the host pins carry
   * - ``func``
     - ``adc_clk``, ``ring_clk``, and ``host_clk`` out
     - 10 ns, 50 ns, 10 ns
     - the report stream
   * - ``bist``
     - as ``func``. ``adc_clk`` must run.
     - as ``func``
     - the BIST status while ``bist_mode`` is high
   * - ``shift``
     - ``scan_clk`` only
     - 40 ns
     - ``scan_out[7:0]`` on ``host_data[7:0]``, and a copy of ``scan_clk``
       on ``host_clk``
   * - ``capture``
     - ``scan_clk`` only
     - 40 ns
     - as ``shift``

The constraints hold the three mode pins constant within each mode, so no
timing is checked for a change of mode. The clock muxes are plain kit mux
cells, not glitch-free ones, so ``test_mode`` should change only while the
clocks on both inputs are low or stopped. ``scan_en`` changes while
``scan_clk`` is low, as in the scan procedure below. ``bist_mode`` is taken
through a synchronizer and can change at any time.

Signal timing
-------------

The budgets below are referred to the rising clock edge at the chip's pins.
Each output drives up to 10 pF on the board through ``sg13g2_IOPadOut30mA``
pads.

.. list-table::
   :header-rows: 1

   * - signals
     - clock
     - budget
   * - ``adc_meas[11:0]``, ``adc_ref[11:0]``
     - ``adc_clk``
     - input delay 0 to 4.5 ns. The data may change from the clock edge on and
       must be stable 4.5 ns after it until the next edge.
   * - ``host_data[15:0]``, ``host_valid``
     - ``host_clk``
     - output delay 0 to 5.0 ns. The chip changes them after a clock edge and
       holds them stable from 5.0 ns before the next edge.
   * - ``ring_din``, ``ring_load``
     - ``ring_clk``
     - input delay 0 to 20 ns
   * - ``ring_dout``
     - ``ring_clk``
     - output delay 0 to 20 ns
   * - ``laser_trig``
     - none
     - asynchronous, high and low for at least two ``adc_clk`` cycles each

On the ADC side, the 4.5 ns cover the ADC's clock-to-output and the board
skew between data and clock. The chip samples inside the remaining 5.5 ns.

On the host side, the 5.0 ns cover the board skew between ``host_clk`` and
the data and the host's setup time. The host samples on the rising edge of
``host_clk``, and its hold time, together with any extra board delay on the
clock, must fit in the 0 ns minimum. Route ``host_clk`` and the data lines
with matched lengths.

A trigger pulse shorter than one ``adc_clk`` cycle can fall between two edges
and be lost, so we ask for two cycles high and two low.

Register ring
-------------

The ring is a 48-bit shift register per chip. Chips can be chained, with
``ring_dout`` of one chip driving ``ring_din`` of the next, and with
``ring_clk`` and ``ring_load`` common to all.

- For one chip, an access takes 48 shift cycles and one strobe cycle, which
  is 49 ``ring_clk`` cycles or 2.45 us at 20 MHz. The answer to an access is
  shifted out while the next command is shifted in, so reading the last
  answer needs one more strobe.
- For a chain of *N* chips, the host shifts 48 *N* bits and then strobes all
  chips at once. The command for the chip furthest along the chain is shifted
  first. After the strobe, that chip's answer is the first to leave the chain.
- Loading the 192 template words of one chip takes 193 accesses, about
  0.47 ms at 20 MHz.

The constraints give each chip 30 ns of the 50 ns period inside for
``ring_dout`` and 30 ns for ``ring_din``. These add up to 60 ns, so the
budgets alone do not make a chain safe. A chain is sound when one
chip's ``ring_clk`` to ``ring_dout`` delay, the board delay and the next
chip's ``ring_din`` setup, as given in the chip's Liberty views, fit in 50 ns
less the ``ring_clk`` skew between the two. The board must also keep that
skew below the shortest ``ring_clk`` to ``ring_dout`` delay, to avoid a hold
failure at the next chip.

An access that ends with status error (11) may be repeated once its cause is
gone. A write answered with error because of a core reset may or may not have
taken effect.

Resets and start-up
-------------------

The resets, what each does alone, and their minimum lengths are given in the
Bhiwandi-EDM interface, section Resets. The minimum lengths count clock
cycles, so the clocks must run while the resets are low.

We recommend this start-up sequence:

1. Power both supplies with ``rst_n`` and ``ring_rst_n`` low, and with
   ``test_mode``, ``scan_en``, ``bist_mode`` and ``laser_trig`` low.
2. Start ``adc_clk`` and ``ring_clk``. Once both run, hold ``rst_n`` low for
   at least the longer of 20 ``adc_clk`` cycles and 3 ``ring_clk`` cycles,
   and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles (200 ns each at 100
   and 20 MHz). Both clocks must run during a core reset. When both resets
   are released together, the longer of the two applies.
3. Release the resets. The core takes ring accesses from the third ``adc_clk``
   edge after ``rst_n`` rises.
4. Read ``ID`` (``LANES`` in bits 7..0) and ``LATENCY``.
5. Run BIST if wanted, with ``CTRL.bist_start``, and read ``BIST_RESULT``.
   BIST destroys the memory contents, so it comes before the templates are
   loaded.
6. Load the templates, prism at 0x0400 to 0x043F, foil at 0x0440 to 0x047F
   and background at 0x0480 to 0x04BF.
7. Write ``SHOTS``, ``MEAS_DELAY``, ``REF_DELAY``, ``MEAS_OFFSET``,
   ``REF_OFFSET``, ``THRESHOLD``, ``GATE`` and ``GAINS``.
8. Set ``CTRL.enable`` and start the laser.

A ring reset alone can be used to recover the ring link without disturbing
measurement. A core reset alone restarts measurement and tracking while the
ring keeps its state. The testbench applies both resets at their minimum
lengths, alone, together and in mid-traffic, and passes on the RTL and on
the synthesized and final netlists (signoff-3).

In test mode the two reset synchronizers are bypassed by kit mux cells
(``edm_reset_mux``). ``rst_n`` and ``ring_rst_n`` then clear and release
their domains directly, without the two-stage delay. The tester holds them
high except when it means to reset, and changes them, like ``laser_trig``,
only while ``scan_clk`` is stopped. The specification gives no minimum
length for a reset in test mode.

Report latency for the servo
----------------------------

The report of a kept frame starts R = 10,240 cycles (102.4 us) after the frame
end, whatever the frame holds and whatever ``LANES`` is. The chip reports R in
``LATENCY``. The frame end is set by the frame's last accepted trigger, so for
the servo the delay from that trigger to the first report word is also fixed.
With *E* the ``adc_clk`` edge that first samples the last trigger high, the
host samples the first report word at edge

    *E* + 4 + max(*Dm* + 2,047, *Dr* + 255) + R

and the other 117 words on the following edges. *E* is the first edge after
the trigger rises, so the delay from the trigger pin carries up to one cycle
of uncertainty. With both delays at 0 the first word is sampled 12,291 cycles
(122.91 us) after *E*.

Host rules
----------

The host must keep to these rules:

- Frame ends of kept frames must lie at least R apart, or the later frame is
  dropped as an overrun. With ``SHOTS`` *n*, a trigger period *P* and every
  trigger accepted, this needs *n* *P* >= 10,240 cycles. One-shot frames
  therefore need a trigger period of at least 10,240 cycles (a laser rate up
  to 9.76 kHz), and at a period of 2,050 cycles a frame needs at least five
  shots.
- Triggers must be at least max(*Dm* + 2,049, *Dr* + 257) cycles apart, plus
  one cycle because the trigger is not synchronous to ``adc_clk``. A trigger
  that comes sooner is ignored and counted in ``TRIG_IGNORED``. The rule holds
  for whichever delay is longer.
- Changes to ``SHOTS``, the delays and the offsets take effect at the next
  frame's first shot, never in the open frame.
- The measurement and reference buffers can be read only while
  ``CTRL.enable`` is 0 and capture and processing are idle. On releases 1.0
  to 1.4 the host reads ``STATUS`` and sees capture idle before it reads a
  buffer. A read that reaches the chip in the first five cycles after
  capture goes idle can otherwise return a bin without the last shot's
  sample, or undefined data (Bhiwandi-EDM interface, section Register map).
  Revisions 0x03 and 0x04 (releases 1.5 to 1.7) wait for the accumulator
  itself.
- On releases 1.0 to 1.4 BIST is started only while ``STATUS`` bits 0 to 3
  read 0, from the pin as well as through the ring, because a run there
  does not wait for the units and meets their memory accesses.
- BIST destroys the templates, which must be loaded again afterwards.
- A trigger that is high when ``rst_n`` rises is not taken. The first shot
  after a core reset needs a rising edge seen after the reset.
- ``test_mode``, ``scan_en`` and ``bist_mode`` stay low in normal use.

Memory BIST
-----------

BIST tests all nine macros at once through their BIST ports, with the March
C- algorithm of the Bhiwandi-EDM interface, section Memory BIST. A run can
be started from the ``bist_mode`` pin or through the ring, always with
``adc_clk`` running, the core out of reset, and ``test_mode`` and ``scan_en``
low.

From the pin:

1. Start up as in section Resets and start-up, steps 1 to 3, with
   ``bist_mode`` low.
2. Raise ``bist_mode``. The chip takes the pin through a two-stage
   synchronizer, and its rising edge starts the run.
3. Wait until ``host_data[15]`` (busy) is high, which takes a few
   ``adc_clk`` cycles, and then for ``host_valid`` to rise. In the first of
   those cycles the pins can still show the result of an earlier run.
4. Read the fail flags on ``host_data[8:0]``. They stay on the pins while
   ``bist_mode`` is high.
5. To run again, lower ``bist_mode`` and raise it, or hold it high and pulse
   ``rst_n``, since a core reset that ends with the pin high starts a run too.

A run from the pin can start at any time from revision 0x03 on. It drops a frame
still open in capture, without a report, and waits until the shot in
progress, the processing of an ended frame with its report, and any ring
access to a memory are done before the march begins. The report of that
frame falls while ``bist_mode`` is high, so its words are lost, and the
tracker takes the frame as usual. With small window delays the wait is at
most about 10,400 cycles. A shot with a long measurement delay adds its
length.

Through the ring, write ``CTRL`` with bit 2 (``bist_start``) set while
``STATUS`` bits 0 to 3 read 0. A request at any other time is ignored.
Clearing ``CTRL.enable`` first keeps a frame from opening in between. Then
poll ``STATUS`` until the done bit is set and read ``BIST_RESULT``.

.. list-table::
   :header-rows: 1

   * - where
     - bits
     - meaning
   * - host pins, while ``bist_mode`` is high
     - ``host_data[15]``, ``host_valid``, ``host_data[8:0]``
     - busy, done, one fail flag per macro. The other data bits are 0.
   * - ``STATUS`` (0x0002)
     - 3, 4, 5
     - busy, done, any fail flag set
   * - ``BIST_RESULT`` (0x000E)
     - 8..0, 16
     - one fail flag per macro, done

The flag order is given in the Bhiwandi-EDM interface, section Register map.
A start clears done and every flag, and a flag, once set, stays set until the
next start or a core reset. A clean run ends with all nine flags at 0.

The march makes ten accesses at each of 1,024 addresses, so it takes 10,240
``adc_clk`` cycles. With the synchronizer, the entry and the last compares,
the BIST simulation of the route-8 final netlist sees ``host_valid`` rise
10,257 cycles after ``bist_mode`` rises, which is 102.6 us at 100 MHz. The
same simulation with one stuck cell in each macro in turn raised that
macro's flag alone.

While BIST runs, triggers are ignored and every ring access to a memory is
answered with status error. BIST destroys the memory contents, templates
included.

Scan
----

The chip has full scan in eight chains. Every register is on a chain except
the two bits of the shift-slot counter, which run the group clocks. Route-7
has 7,137 scan registers. While ``test_mode`` is high, chain *i* runs from
``scan_in[i]`` on the ``adc_meas[i]`` pad to ``scan_out[i]`` on the
``host_data[i]`` pad.

.. list-table::
   :header-rows: 1

   * - chain
     - scan input pad
     - scan output pad
     - registers in route-8
   * - 0
     - ``adc_meas[0]``
     - ``host_data[0]``
     - 893
   * - 1 to 7
     - ``adc_meas[1]`` to ``adc_meas[7]``
     - ``host_data[1]`` to ``host_data[7]``
     - 892 each

Each register sits behind a clock gate of one of four shift-clock groups.
Route-8 has 1,705, 1,780, 1,969 and 1,683 registers in groups 0 to 3, so the
largest group holds 27.6% of the scan registers. Each chain passes through
groups 3, 2, 1 and 0 in that order from ``scan_in`` to ``scan_out``.

The flow stitches the chains by location after the first global placement
and writes the chain table ``build/place/scan_chains.tsv``, which ``make
handoff`` builds on the way. It has one line per register with the chain,
the position counted from ``scan_in`` (0 first), the group and the instance
name. Chain lengths and order can change with every layout, so the tester
program must be generated from the table of the layout that is handed over.

Shift
~~~~~

1. With ``scan_clk``, ``adc_clk`` and ``ring_clk`` low or stopped, set
   ``test_mode`` high and ``bist_mode`` low, and hold ``rst_n`` and
   ``ring_rst_n`` high.
2. With ``scan_clk`` low, raise ``scan_en``. The shift-slot counter was held
   at 0 while ``scan_en`` was low, so the first rising edge that follows
   clocks group 0. The scan testbench changes ``scan_en`` at a falling edge
   of ``scan_clk``, half a period before the next rising edge.
3. Count the rising edges of ``scan_clk`` from that first one as edge 1.
   Edge *k* clocks group (*k* - 1) mod 4 and no other, so each round of four
   edges clocks groups 0, 1, 2 and 3 in that order, and every chain moves
   one place per round.
4. Present one bit per chain on ``adc_meas[7:0]`` for each round. Group 3
   takes it at edges 4, 8, 12 and so on.
5. Read ``host_data[7:0]``. The last register of each chain is in group 0,
   so the outputs change after edges 1, 5, 9 and so on.

The tester must change the inputs within 10 ns after a rising edge and hold
them until the next one, and the outputs are stable from 10 ns before the
next edge (25% of the 40 ns period each). A chain of *n* registers loads
in *n* rounds, that is 4 *n* ``scan_clk`` cycles. With the longest chain of
route-8 a load takes 893 rounds, 3,572 cycles or 142.9 us at 25 MHz, and
the previous pattern is unloaded in the same rounds. The bit presented in the
first round of a load ends in the last register of a chain of 893, so chains
1 to 7 take a filler bit in that round.

A group's clock gate is latch-based and opens only in its own slot, so the
group's clock is a copy of the high phase of ``scan_clk`` in one period of
four. At 25 MHz with an even duty cycle a group is clocked for 20 ns every
160 ns, and successive groups follow one ``scan_clk`` period apart. No edge
clocks more than one group, so at most 27.6% of the scan registers switch on
any one edge, against the limit of 30%.

Capture
~~~~~~~

With ``scan_clk`` low, lower ``scan_en``. The slot counter returns to 0 and
every clock gate follows its functional enable, so each register whose
enable is high takes one pulse at each ``scan_clk`` edge. The tester inputs
(``adc_meas``, ``adc_ref``, ``ring_din`` and ``ring_load``) and every output
keep the budgets of shift. Raise ``scan_en`` again, with ``scan_clk`` low, to
shift the result out.

The scan flush simulation of the route-8 final netlist shifts a random
pattern through all eight chains this way and compares every bit that
leaves them.

Spare cells and metal fixes
---------------------------

Release 1.1 contains 42 clusters of spare cells in the channel between the
SRAM strips (the specification, section Spare cells, gives their contents).
Their names begin with ``spare_c`` and the cluster number, for example
``spare_c12_nand2_0`` and its tie net ``spare_c12_lo_0``. The flow writes the
place of every cluster and spare to ``spare_cells.tsv`` beside the scan
chain table, and that table is the reference for a fix.

.. list-table::
   :header-rows: 1

   * - region
     - clusters
     - logic nearby
   * - west channel along measurement buffer 1
     - c0 to c4
     - accumulator and peak search
   * - west channel, middle
     - c9, c13 to c17, c38 to c40
     - correlator lanes and peak search
   * - west channel, upper part
     - c21 to c24, c27 to c31
     - correlator lanes and accumulator
   * - north edge along buffer 0 and the reference macro
     - c26, c35 to c37, c41
     - accumulator
   * - east, below ``u_history``
     - c5 to c8, c10 to c12
     - tracker and report
   * - east, around ``u_corr``, ``u_template`` and ``u_history``
     - c18 to c20, c25, c32 to c34
     - correlator control, template access, register file

A fix is made as it was for revision 0x02 (release 1.2):

- The fix is written from the next-state functions of the registers that
  the corrected RTL changes, not from a difference of netlists: a new
  synthesis renames every gate and lacks the scan, the clock tree, the
  repair buffers and the spares. A net that the fix needs is found by its
  function in the released netlist, and the gates come from the clusters
  nearest to the registers.
- The fix is a patch file with one line a pin: instance, pin, old net and new
  net. A spare input leaves its tie net and joins its new net, a spare
  output gets a new net, and a spare diode joins a new net that needs one.
  No cell is added, removed, moved or resized.
- The released final DEF is checked against its recorded SHA-256 before the
  patch is applied. In a scratch session every net that the patch leaves
  alone is made special, with its wiring as special wires, so that the
  router holds it. A net that only gains pins keeps its wiring and gets a
  branch. The other patched nets are routed again, and their wiring is then
  spliced into the released DEF.
- The patched nets are routed on Metal1 to Metal3 with Via1 and Via2, so
  that Via3 and the layers above it keep their masks. A net that would need
  a branch above Metal3 is refused, and then the held layers must be
  reduced by name.
- The patched netlist is proved equal to the corrected RTL, and the sign-off
  runs with its frozen check holding the base layers, the pins, the outline
  and the held metal layers to the released DEF. A per-layer XOR of the two
  GDS files names the masks that changed.

A spare flop that a fix uses stays out of the scan chains, so its register
is not tested by scan.

Revision 0x02
-------------

Release 1.2 is revision 0x02 of the chip. The host tells it from revision
0x01 (releases 1.0 and 1.1) by bits 15..8 of ``ID`` alone. Firmware that
sets its shot rate from ``TRIG_IGNORED`` must take into account that
revision 0x02 counts only the triggers lost while ``CTRL.enable`` is 1,
while capture is busy or BIST runs. Revision 0x01 also counts the triggers
of an idle instrument, so that its counter soon saturates at 0xFFFF while
the instrument waits. Pins, timing, the report stream and every
other register are the same in both revisions.

Only the masks of Metal1, Via1, Metal2, Via2 and Metal3 differ from release
1.1, with the fill on those metals. The base layers and Via3 to TopMetal2
are those of release 1.1.

Speed grade at 125 MHz
----------------------

Release 1.3 is revision 0x02 laid out for a 125 MHz core clock, for the
125 MSPS version of the ADC. It is a new layout of every mask, with release
1.0's pinout, pin shapes and outline, so the same package and board take it.

- ``adc_clk`` runs at 8.0 ns and ``host_clk`` follows it. The board keeps
  the same budgets in nanoseconds: the ADC bus is valid 4.5 ns after
  ``adc_clk`` at the pad, the host samples 5.0 ns before the next
  ``host_clk`` edge, and the ring keeps 20 ns each way at 20 MHz. Scan
  shifts at 25 MHz as before.
- Everything counted in core cycles is 20% shorter. A frame's report leaves
  10,240 cycles after its last sample, 81.92 us at 125 MHz against 102.4 us
  at 100 MHz, and the servo must use the grade's figure.
- Every register, field and reset value is the same. ``ID`` reads
  0xED0A0209 in both grades, so the grade cannot be read from the chip. The
  board must record which grade it carries.
- Power rises with the clock. In the workload's first-shot window, where
  both channels write their bins while a fit runs, the core and pads take
  62.8 mW at 125 MHz
  against 50.7 mW at 100 MHz (typical corner, 1.2 V and 25 C). The energy
  per core cycle is the same, so the supply must carry 24% more current at
  the peak. The static IR drop inside the die stays at 0.40% of the supply.

Low-power part
--------------

Release 1.4 is revision 0x02 laid out for battery-powered instruments at
100 MHz. It is a new layout of every mask, with release 1.0's pinout, pin
shapes and outline, so the same package and board take it, and it is built
with ``make RELEASE=1.4 ...``.

- Pins, budgets and function are those of release 1.2: ``adc_clk`` and
  ``host_clk`` at 10.0 ns, the ADC bus valid 4.5 ns after ``adc_clk``, the
  host sampling 5.0 ns before the next ``host_clk`` edge, the ring at 20 ns
  each way, 10 pF loads, and the report 10,240 cycles after a frame's last
  sample. Every output is the same as revision 0x02's in every cycle of
  every testbench run.
- ``ID`` reads 0xED0A0209, as in releases 1.2 and 1.3, so software cannot
  tell the low-power part from the others. The board must record which part
  it carries.
- Power at the typical corner (1.2 V, 25 C) and 100 MHz, core and pads
  together:

  .. list-table::
     :header-rows: 1

     * - workload interval
       - release 1.2
       - release 1.4
     * - second shot of a frame (both channels read, add and write each
         bin while the previous frame is fitted)
       - 57.6 mW
       - 54.7 mW
     * - first shot of a frame (bins written only)
       - 50.7 mW
       - 47.5 mW
     * - whole workload run
       - 32.4 mW
       - 29.3 mW

  The pads take about 16.1 mW of each figure, nearly all of it the
  forwarded clock and the data into the 10 pF board loads, and that part
  does not change. The static IR drop inside the die is at most 0.33% of
  the supply (0.41% at 1.25 times the second shot's power).
- The released figures of releases 1.0 to 1.3 are taken in the first shot,
  which is not the peak. Release 1.2 draws 57.6 mW in the second shot, with
  a drop of 0.35%, and the supply should be sized for that.

Single-port derivative
----------------------

Release 1.5 is a cheaper part for the same board: release 1.7's function on
seven SRAMs, on a die of 2,379 x 2,640 um (6.28 mm2, 19.7% less than
7.82 mm2). It is a new layout of every mask, built with ``make RELEASE=1.5
...``.

- The 76 pads keep their sides and their order on each side, so the board's
  netlist does not change. The die is narrower, so the bond pads of the
  north, south and east rows move. The west row keeps its positions, since
  the die keeps its height. The table below gives every bond pad centre.
- Pins, budgets, clocks and function are release 1.7's, revision 0x04:
  ``adc_clk`` and ``host_clk`` at 10.0 ns, the ring at 20 MHz, scan shift at
  25 MHz, the ADC bus valid 4.5 ns after ``adc_clk``, the host sampling
  5.0 ns before the next ``host_clk`` edge, the ring at 20 ns each way,
  10 pF loads, and the report 10,240 cycles after a frame's last sample.
  Every output is the same as release 1.7's in every cycle of the eleven
  runs of release 1.4's testbench. A BIST run that waits for a shot ends a
  cycle sooner, because the single-port accumulator writes the shot's last
  bins a cycle sooner.
- ``ID`` reads 0xED0A0409 and the register map is unchanged, so software
  cannot tell the derivative from release 1.7. The board must record which
  part it carries.
- BIST tests seven macros, and the nine fail flags keep their meaning. Flags
  0 and 1 report the even bins (bits 31..0) and odd bins (bits 63..32) of
  buffer 0's single macro, and flags 2 and 3 those of buffer 1. A run takes
  10,257 cycles from the pin, as before.
- Power at the typical corner (1.2 V, 25 C) and 100 MHz, core and pads
  together, with each SRAM access counted from the workload's trace:

  .. list-table::
     :header-rows: 1

     * - workload interval
       - release 1.4
       - release 1.5
     * - second shot of a frame
       - 63.2 mW
       - 61.3 mW
     * - first shot of a frame
       - 53.6 mW
       - 52.0 mW
     * - whole workload run
       - 35.8 mW
       - 34.8 mW

  The sign-off's own power figures, which the sections above and the
  earlier releases quote, under-count the SRAMs' clock energy (by 8.5 mW in
  release 1.4's second shot), because they weight each SRAM state by the
  product of its enables' separate duties. The supply should be sized for
  the counted figures. The static IR drop inside the die is 0.31% of the
  supply at the sign-off's second-shot power, about 0.34% scaled to the
  counted power.

.. include:: bond_pads_1_5.rst

Revision 0x03
-------------

Release 1.6 is revision 0x03 of the chip at 100 MHz, laid out afresh with
release 1.4's flow settings, release 1.0's pinout, pin shapes and outline,
so the same package and board take it. It is built with ``make RELEASE=1.6
...``. Release 1.5 is the single-port part of the same revision. The host
tells revision 0x03 by ``ID`` bits 15..8, 0xED0A0309.

- A weak echo whose nearest neighbouring echo is stronger and within 47
  bins is fitted on its own echo, up to the lowest bin between them, and
  keeps its own bin and class. On
  revisions 0x01 and 0x02 such a candidate can be moved to the stronger
  echo and classed background. Fits of lone echoes, and of the stronger of
  two, are unchanged.
- A BIST run waits until the units are idle, as in section Memory BIST, so
  it can be started from the pin at any time.
- A buffer read waits until the accumulator has written the shot's last
  bins, so the host rule of releases 1.0 to 1.4 is not needed.
- Pins, budgets, clocks, latency, register map and report format are those
  of release 1.4.
- The sign-off's power check gives 54.4 mW in the second shot of a frame,
  against release 1.4's 54.7 mW. It under-counts the SRAMs as it does for
  release 1.4 (section Low-power part), by about 8.5 mW there, and the
  supply should be sized for release 1.4's counted figures.

Revision 0x04
-------------

Release 1.7 is revision 0x04 of the chip at 100 MHz, laid out afresh with
release 1.6's flow settings, release 1.0's pinout, pin shapes and outline,
so the same package and board take it. It is built with ``make RELEASE=1.7
...``. Release 1.5 is the single-port part of the same revision. The host
tells revision 0x04 by ``ID`` bits 15..8, 0xED0A0409.

- A weak echo is fitted on its own echo whenever a bin of its window
  exceeds its peak in magnitude, up to the bin of smallest value before
  that bin. Weaker maxima between, noise on the stronger echo's flank, a
  stronger echo at the frame's ends or just beyond 47 bins, and an
  undershoot deeper than the weak peak no longer move it. On release 1.6
  only the nearest maximum on each side counts, so such a weak candidate
  can still be moved to the stronger echo and classed background.
- Report word 3 reads 1,536, the cycle after the frame end at which the
  fits start, where releases 1.0 to 1.6 read 1,088. The report still leaves
  10,240 cycles after the frame end, and every other word keeps its
  meaning.
- BIST, buffer reads, pins, budgets, clocks, latency, register map and
  report format are those of release 1.6.
- The sign-off's power check gives 53.7 mW in the second shot of a frame,
  against release 1.6's 54.4 mW. It under-counts the SRAMs as it does for
  release 1.4 (section Low-power part), and the supply should be sized for
  release 1.4's counted figures.

Hand-off
--------

``make handoff`` writes the views below into ``build/handoff`` from the
final layout, and ``MANIFEST.tsv`` beside them lists each file with its
kind, its corner or mode, its checksum and the commit it was built from.
``make signoff`` builds the same views on its way to the whole sign-off.
``make RELEASE=1.1 handoff`` writes release 1.1's views, the same set,
into ``build/release_1.1/handoff``. Release 1.1 has the pinout, pin shapes
and outline of release 1.0, which its sign-off holds against 1.0's final
layout, so a package and board made for one take the other. ``make
RELEASE=1.2 handoff`` writes release 1.2's views into
``build/release_1.2/handoff``. Its parasitics are extracted as the sign-off
extracts them, with the kit's cut resistance and each corner's capacitance
scale, so its SPEF comes as ``edm_chip_slow.spef``, ``edm_chip_typ.spef``
and ``edm_chip_fast.spef``, and its timing models and SDF rest on the same
extraction. The views of releases 1.0 and 1.1 stay as they were released,
with the database's 2 ohm cuts and nominal capacitance. On release 1.1 they
read the ports' hold 30 to 71 ps better than sign-off's extraction does (run
record "Hand-off views on sign-off's extraction"). ``make RELEASE=1.3
handoff`` writes release 1.3's views into ``build/release_1.3/handoff``,
extracted as release 1.2's are, with every constraint at the 8.0 ns core
period. ``make RELEASE=1.4 handoff`` writes release 1.4's views into
``build/release_1.4/handoff``, extracted in the same way, at 10 ns, and
``make RELEASE=1.5 handoff`` release 1.5's into
``build/release_1.5/handoff``, the same way, for its die of 2,379 x 2,640 um.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - layout
     - ``edm_chip.gds``
     - the final layout, 2,961 x 2,640 um (2,379 x 2,640 um in release
       1.5), with the layouts of the cells,
       pads, bond pads and macros, the kit's seal ring and metal fill
   * - netlist
     - ``edm_chip_lvs.v``, ``edm_chip_sim.v``
     - the final netlist with every instance and its supply pins, and a copy
       without the physical-only cells (fillers, antenna diodes, pad
       fillers, corners and bond pads) for simulation
   * - abstract
     - ``edm_chip.lef``
     - outline, pins, and blockages over every layer in use
   * - timing models
     - ``edm_chip_slow.lib``, ``edm_chip_typ.lib``, ``edm_chip_fast.lib``
     - functional mode at 1.08 V and 125 C, 1.2 V and 25 C, and 1.32 V and
       -40 C
   * - parasitics
     - ``edm_chip.spef`` (1.0, 1.1); ``edm_chip_slow.spef``,
       ``edm_chip_typ.spef``, ``edm_chip_fast.spef`` (1.2 to 1.5)
     - the final layout's wires
   * - delays
     - ``edm_chip_slow.sdf``, ``edm_chip_fast.sdf``
     - cell and wire delays at the slow and fast corners, with the mode pins
       left free so that every arc has a delay
   * - constraints
     - ``edm_chip_func.sdc``, ``edm_chip_shift.sdc``,
       ``edm_chip_capture.sdc``, ``edm_chip_bist.sdc``
     - each mode's constraints as read with the clock tree in place, one flat
       file per mode

The sign-off and the project's own checks ran on the final layout, GDS and
netlist from which these views are written. On route-8 the whole sign-off
(signoff-3) and the release run (release-1) passed, and so did the own
checks:

- DRC of the GDS with the kit's rule deck, density rules included, found no
  violation. LVS passed all 28 items. The macros, pad cells and bond pads are
  black boxes to both, and the deck's markers inside them, where a bond pad
  meets its pad cell, are not counted.
- Setup and hold were met in all four modes at the slow, typical and fast
  corners, on the sign-off's own extraction of the final layout with 5% OCV.
  The worst setup slack is +1.396 ns (slow) and the worst hold slack
  +0.131 ns (fast, in every mode).
- Equivalence checking proved the final netlist equal to the synthesized one
  with ``scan_en`` and ``test_mode`` at 0, all 7,139 registers included. The
  synthesized netlist was compared with the RTL in the same way, with 202 of
  its 23,891 compare points checked over 20,000 random cycles rather than
  proved.
- Every testbench run passed on the final netlist from four start states. The
  project's scan flush of every chain, its four-state start-up simulation and
  its BIST of all nine macros, clean and with one stuck cell in each macro,
  passed on the final netlist without delays. The scan and BIST runs were
  repeated with the SDF at the slow and the fast corner, and the scan unload
  matched the run without delays bit for bit. The macro models have no
  timing inside, so the macros are timed only at their pins from the SDF.
- The static IR drop is 0.16% of the supply at the workload run's average
  power and 0.32% in its first-shot window (limit 1.6%, run record "Static IR
  drop, functional and shift"), and at most 0.19% at 1.25 times the shift
  power (limit 2%).
  The run record "Static IR drop, functional and shift" has the maps.

Release 1.1's views come from route-9, on which its whole sign-off
(signoff-5) and release run (release-2) passed with the same checks, setup
+1.454 ns at the slow corner and hold +0.155 ns at the fast corner in every
mode, and on which the own checks above, the spare check and the stricter
antenna check passed.

The sign-off reads none of the abstract, the timing models, the SPEF and
the SDF. They are written from the same database, but the sign-off does not
compare them with the layout.

The views leave out the following:

- The SPEF, the timing models and the SDF rest on one extraction with the
  kit's rules, which are nominal only. The sign-off scales that capacitance
  by 1.12 at the slow and by 0.88 at the fast corner, and the views do not.
- The net between each signal pad and its bond pad has no wire, so it has no
  parasitics in the SPEF, and the timing models and the SDF take its wire at
  zero capacitance.
- The timing models cover functional mode only. The other modes are timed
  from their constraints on the netlist and the SPEF.
- Both IR analyses take the pad cells as ideal connections between their
  supply pins and leave out the pads' own current, so the pad ring's rails
  are not counted.

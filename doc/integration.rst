Bhiwandi-EDM integration notes
==============================

Bhiwandi-EDM takes the two channels of the instrument's ADC on the ADC's
data clock, and sends one report per frame to the host on a forwarded clock.
The host configures the chip and reads back results through a register ring
on a slower, separate clock. The chip replaces the previous part pin for pin,
so the board keeps its pinout. These notes give what the board and the host
software must provide. Pins, registers and the report format are specified in
the Bhiwandi-EDM interface, and the processing in the Bhiwandi-EDM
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

The ADC bus is on the west edge and the host stream on the east edge. The ring,
reset, trigger and test pins are on the north and south edges. The pads of
each side are listed in the Bhiwandi-EDM specification, section Floorplan.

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
2. Start ``adc_clk`` and ``ring_clk``, and hold both resets low for at least
   their minimum lengths after the clocks run.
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
ring keeps its state.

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
  ``CTRL.enable`` is 0 and capture and processing are idle.
- BIST destroys the templates, which must be loaded again afterwards.
- A trigger that is high when ``rst_n`` rises is not taken. The first shot
  after a core reset needs a rising edge seen after the reset.
- ``test_mode``, ``scan_en`` and ``bist_mode`` stay low in normal use.

Tester use
----------

BIST
~~~~

With ``adc_clk`` running and the core out of reset, a rising edge of
``bist_mode`` starts a run of all nine macros, which takes about 10,300
cycles. While ``bist_mode`` is high the host pins show the result.
``host_valid`` is the done flag, ``host_data[8:0]`` the fail flags of the
macros and ``host_data[15]`` busy. The bit order of the fail flags is given in
the Bhiwandi-EDM interface, section Register map.

Scan
~~~~

With ``test_mode`` high all registers are clocked from ``scan_clk`` and the
reset synchronizers are bypassed, so the tester must hold ``rst_n`` and
``ring_rst_n`` high except when it means to reset. ``scan_en`` high selects
shift and low selects capture.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 8, ``scan_in[i]`` on ``adc_meas[i]``, ``scan_out[i]`` on
       ``host_data[i]``
   * - shift clock
     - ``scan_clk``, up to 25 MHz
   * - input bit rate
     - one bit per chain every four ``scan_clk`` cycles
   * - load of a chain of *n* registers
     - 4 *n* cycles
   * - tester timing
     - inputs change within 10 ns after a rising edge and hold until the next
       one, outputs are stable from 10 ns before the next edge (25% of the
       40 ns period each)

The shift slot counter is held at 0 while ``scan_en`` is low. Counting from the
first ``scan_clk`` edge with ``scan_en`` high, the chain inputs are taken at
edges 4, 8, 12 and so on, and the chain outputs change after edges 1, 5, 9 and
so on. In capture each register whose functional clock enable is high takes
one pulse per ``scan_clk`` edge.

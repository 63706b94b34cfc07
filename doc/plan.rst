Bhiwandi-EDM specification
==========================

Bhiwandi-EDM is the range discriminator of a robotic total station. It sits
between the instrument's dual-channel 12-bit ADC and its host processor and
replaces the previous part pin for pin. The chip sums the echo windows of a
frame's laser shots, picks the eight strongest echoes, fits each of them
against prism, foil and background templates, tracks up to 16 targets and
sends one report per frame to the host. The report leaves a fixed number of
cycles after the frame's last sample, so the telescope servo can predict on a
constant delay.

The chip is built in IHP SG13G2 and runs at 100 MHz on the ADC's data clock.
It is laid out flat as one level, ``edm_chip``, which holds the 76-pad ring and
the core ``edm_core``. About 32,000 cells and nine SRAM macros fit well within
one run, and a second level would only add views, budgets and flat-timing
scripts.

What is seen at the pins and through the register ring is specified in the
Bhiwandi-EDM interface. The board and host side is described in the
Bhiwandi-EDM integration notes.

Units and pipeline
------------------

All units run on the core clock except the shift register of the register
ring. Each SRAM sits behind a wrapper, each register behind one of the
clock-gate wrappers, and each clock crossing behind a synchronizer wrapper.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - capture
     - ``edm_capture``
     - registers both channels at the pads, subtracts each channel's offset,
       opens a measurement window of 2,048 samples and a reference window of
       256 samples after their programmed delays, and counts accepted shots
       into frames of 1 to 4,096
   * - accumulator
     - ``edm_accum``
     - read-modify-write of 32-bit bins in the filling buffer. The first shot
       of a frame writes instead of adding. The buffers swap at frame end.
   * - peak search
     - ``edm_peak``
     - scans the fitted buffer two bins per cycle, keeps the eight strongest
       local maxima and interpolates the reference pulse
   * - correlator
     - ``edm_corr``, ``edm_corr_lane``
     - ``LANES`` lanes, each a 16x10 multiply into a 40-bit accumulator,
       8 candidates x 3 templates x 32 lags, then sub-bin interpolation
   * - tracker
     - ``edm_tracker``
     - 16 hypotheses of range, range rate and score, gated association,
       alpha-beta update, birth and retirement, history of the last 32 frames
   * - report
     - ``edm_report``
     - assembles the frame report and releases it at the fixed cycle on the
       16-bit valid stream with the forwarded clock
   * - register ring
     - ``edm_ring``, ``edm_regs``
     - ring shift register and strobe decode on ``ring_clk``, handshake
       crossing, register file on the core clock
   * - memory BIST
     - ``edm_bist``
     - March C- test of all nine macros through their BIST ports, with one
       collar register stage beside each macro
   * - clocks and resets
     - ``edm_clock_reset``
     - test clock muxes, shift slot counter, reset synchronizers with test
       bypass

A frame fills one set of measurement and reference buffers while the previous
frame is processed from the other set. The peak search hands each candidate's
bin and peak value to the correlator, which scales the candidate's window by
the exponent of that peak so that a weak foil echo next to a strong prism
keeps its resolution.

The correlator lanes work on adjacent lags of one fit (one candidate against
one template), because the single-port template memory gives one tap per
cycle. The tap and the waveform sample are broadcast to all lanes each cycle.
A fit takes ceil(32 / ``LANES``) passes of 64 taps. While one pass runs, the
leading samples of the next pass are loaded into a second delay line, so the
passes follow each other without a fill gap. Each pass ends with one idle
cycle of the template memory, which serves a waiting ring access.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
   * - bin
     - 32 bits, of which 25 are used at 4,096 shots of 13-bit terms
   * - lane sample
     - 10 bits signed, the bin scaled by the candidate's exponent, rounded and
       saturated
   * - template tap
     - 16 bits signed
   * - product
     - 26 bits
   * - 64-tap sum
     - 40-bit accumulator, stored as 32 bits in ``u_corr``

``LANES`` is the sizing parameter, 7 to 12 with a default of 8. The first
synthesis counts cells, and ``LANES`` is then set to the value that lands
nearest 32,000 cells. Note that 8, 9 and 10 lanes all need four passes per
fit and so give the same fit time.

.. include:: processing.rst

Latency budget
--------------

The report of a frame leaves R = 10,240 cycles after the frame end *F*, which
is the longest latency allowed. The schedule in section Processing, Frame
timeline fits inside it as follows.

.. list-table::
   :header-rows: 1

   * - step
     - cycles after *F*
     - budget
     - need at 8 lanes
   * - accumulator drain and buffer swap
     - 0 to 16
     - 16
     - under 16
   * - peak and reference search, 2,048 bins at two per cycle
     - 16 to 1,046
     - 1,030
     - 1,024 plus pipeline
   * - window reads of the eight candidates (revision 0x04)
     - 1,046 to 1,494
     - 448
     - 8 x (48 reads, 4 latency, 4 to fold and rotate)
   * - candidate hand-over and margin
     - 1,494 to 1,536
     - 42
     - 1
   * - fits
     - 1,536 to 9,728
     - 8,192
     - 24 load, 6,240 passes, under 64 drain
   * - interpolation, tracker update, history write, report assembly
     - 9,728 to 10,240
     - 512
     - about 400 (estimate)

Revisions before 0x04 have no window reads and start the fits at *F* +
1,088, which leaves 960 cycles after the fits.

The fit time is *Nfit* = 24 x ceil(32 / ``LANES``) x 65 cycles.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - passes per fit
     - *Nfit*
     - pass schedule ends from revision 0x04
   * - 7
     - 5
     - 7,800
     - *F* + 9,360
   * - 8 to 10
     - 4
     - 6,240
     - *F* + 7,800
   * - 11, 12
     - 3
     - 4,680
     - *F* + 6,240

Before revision 0x04 the pass schedule ends 448 cycles sooner.

Each accepted lane count therefore meets the 8,192-cycle fit budget. With a
delay line that is refilled at each pass, 7 lanes would take 70 cycles per
pass and 8,400 cycles in all, which is why the second delay line is needed.
Because R is fixed, extra pipelining cannot buy fit time back, and extra lanes
only add slack before the release cycle.

A kept frame ends at least R cycles after the previous kept frame (see
Bhiwandi-EDM interface, section Frames, overruns and latency). Processing of
one buffer set is therefore finished before that set is filled again, and the
fitted buffers are never written while they are read.

Capture stays busy from an accepted trigger until the later of its two windows
has closed, delays included. The shortest trigger period at which no trigger
is ignored is therefore max(*Dm* + 2,049, *Dr* + 257) cycles, plus one for a
trigger that is not synchronous to ``adc_clk``. It depends on both delays, and
with a long reference delay and a short measurement delay the measurement
window can still be the one that closes last.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_meas_b0_lo``, ``u_meas_b0_hi``, ``u_meas_b1_lo``, ``u_meas_b1_hi``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.49 x 385.37
     - measurement buffers 0 and 1, 2,048 bins each. Even bins are in
       ``lo`` and odd bins in ``hi``, so two bins can be read per cycle.
   * - ``u_ref_b0``, ``u_ref_b1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - reference buffers 0 and 1, 256 bins each
   * - ``u_template``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.8 x 118.78
     - prism, foil and background templates of 64 taps
   * - ``u_corr``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.64 x 336.46
     - 768 correlation values of the current frame
   * - ``u_history``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - candidate records of the last 32 frames for host readback

The sizes are taken from the macros' LEF views in the PDK. The nine macros
cover 1.51 mm2.

We tie all ``BM`` and ``BIST_BM`` pins high and the ``DIN`` of each port that
never writes. Each macro's ``BIST_DIN`` pins share one background net.
``A_DLY`` and ``B_DLY`` are tied to 1. ``BIST_EN`` changes only while the
memory enables have been low for a cycle and stay low for a cycle after it,
and while it is high no functional access reaches a macro. From revision
0x03 the BIST sequencer holds its quiet state until capture, the
accumulator, processing and the ring's memory accesses are idle, and a
frame still open is dropped. Revisions 0x01 and 0x02 leave the units
running through a run started from the pin (section Revision 0x03).

Two-port macros
~~~~~~~~~~~~~~~

The measurement and reference buffers are read on port A and written on port
B. The macro has no conflict handling. A read and a write of one address in
the same cycle give undefined read data, and no unit may rely on that data.
The design never makes such a pair:

- The accumulator writes a bin three or four cycles after it reads it, and
  reads that bin again one shot later, which is at least 2,049 cycles.
- The buffers swap only after the accumulator pipeline has drained, so the
  peak search and the correlator never read a bin with a write pending.
- The ring reads a buffer only while ``CTRL.enable`` is 0 and capture and
  processing are idle. In releases 1.0 to 1.4 capture goes idle while the
  accumulator still writes the last bins of the shot (2,043 to 2,047) for up
  to five cycles. A ring read that executes in those cycles returns a bin
  without the last shot's sample, or undefined data where it meets the write
  of its own word. Revision 0x03 holds such a read until the accumulator is
  empty (section Single-port measurement buffers). For releases 1.0 to 1.4
  the host reads ``STATUS`` and sees capture idle before it reads a buffer,
  as the Bhiwandi-EDM integration notes, section Host rules, say.
- BIST reads and writes an address in different cycles.

The front-end unit testbench (``tests/front``) asserts that no two-port macro
sees a read and a write of one address in one cycle. It drives the
accumulator directly and never times a ring read into the end of a shot, and
the top-level testbench does not look inside the design, so the ring case
above was not covered before release 1.5.

Single-port macros
~~~~~~~~~~~~~~~~~~

The correlator and the ring both use the template and correlation memories,
and the report unit and the ring both use the history memory. The
functional unit always has priority. A ring access to the template or
correlation memory is served while the correlator is idle, or else in the idle
cycle at the end of the current pass, so it waits at most one pass. A ring
access to the history is served in the first cycle that the report unit leaves
free. Only one ring access is pending at a time.

Single-port measurement buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 holds each measurement buffer in one single-port 1024x64 macro
(``u_meas_b0`` and ``u_meas_b1``, RM_IHPSG13_1P_1024x64_c2_bm_bist, 784.48 x
336.46 um) in place of the ``lo`` and ``hi`` pair. Word *k* of a buffer holds
bin 2\ *k* in bits 31..0 and bin 2\ *k* + 1 in bits 63..32, the split of the
two-port pair. The peak search, the correlator and the ring read one 64-bit
word where they read two 32-bit words before, with the same latency. The
reference buffers, template, correlation and history macros are unchanged.

The single port takes one access a cycle, and the accumulator shares it by
slots that follow the clock:

- A one-bit slot register toggles on every core clock from reset. Cycles
  are read slots and write slots in turn, and the slots are never realigned
  to a trigger or a shot.
- A pair (bins 2\ *k* and 2\ *k* + 1 of one shot) reaches the accumulator in
  two consecutive cycles. Its read of word *k* is requested in the one of
  those two cycles that is a read slot (*r*). The macro reads in *r* + 1, the
  wrapper registers the word in *r* + 3, and the sums of both halves are
  requested as one write in *r* + 3, a write slot. The macro writes in
  *r* + 4.
- The first shot of a frame writes the samples without reading. Its writes
  keep the same slots.
- The macro writes the last pair of a shot (bins 2,046 and 2,047) at most
  four cycles after bin 2,047 reaches the accumulator. The buffers swap at frame
  end, and the peak search reads the ended frame's buffer from *F* + 16.
- The buffer that fills sees only the accumulator's reads in read slots and
  its writes in write slots. The peak search and the correlator read the
  other buffer, once a cycle at most.

At the shortest trigger period, 2,049 cycles with a measurement delay of 0,
the tail of one shot meets the head of the next: bin 2,047 of one shot and
bin 0 of the next arrive two cycles apart, so the pair starts of the two
shots lie three cycles apart. Both pairs take the read slot at or after their
start, so their reads fall in different read slots and their writes in
different write slots, and they never meet. A parity taken from each shot's
start would fail here. The period is odd, so the second shot's parity is the
other one, and the new shot's read would land on the old shot's write for
either trigger parity.

A ring read of a measurement or reference buffer is served only once both
accumulation pipelines are empty: no sample entering, no pair held and no
read or write pending. It waits until then, which is at most a few cycles
after capture goes idle, because a ring read is only accepted while capture
is idle. The ring's answer comes at a later ring strobe in any case, so the
wait moves no event at the pins.

The RTL asserts these rules in every simulation: the macro port never gets
two accesses in one cycle, the filling buffer is read only in read slots and
written only in write slots, no sample is dropped or added, and no ring read
is issued while an accumulation pipeline holds data.

BIST tests seven macros. Each single-port wrapper compares the two halves of
its word apart, so fail flags 0 and 1 report bits 31..0 and 63..32 of
``u_meas_b0``, and flags 2 and 3 those of ``u_meas_b1``. ``BIST_RESULT``,
``STATUS`` and the host pins in ``bist_mode`` read as before. The march makes
one access a cycle, as before, so a run takes the same number of cycles.

SRAM timing
~~~~~~~~~~~

The figures below are read from the kit's Liberty models of the macros at the
slow corner (1.08 V, 125 C). The clock-to-output is up to 7.5 ns (the two-port
1024x32). Hold is about 1.0 ns on data and mask pins and 0.85 ns on address
pins. A register's clock-to-output is about 0.38 ns.

Each SRAM output is captured by a register with no logic in front of it, and
each SRAM input is driven straight from a register. The macro clock pins
(functional and BIST) are fed from a separate branch of the clock tree, which
reaches them 0.5 to 0.8 ns before the registers that feed and capture them.
The target is 0.8 ns.

The early macro clock helps both sides. The input hold that a register must
cover shrinks by the offset, and the read path gains it. The input paths lose
the same time on setup, but they have no logic and keep about 8 ns for
routing. Clocking the macros late instead would add the offset to the hold of
several hundred input pins and take it from the read path.

.. list-table::
   :header-rows: 1

   * - with 10 ns period, 0.3 ns setup and 0.05 ns hold uncertainty
     - no offset
     - macros 0.5 ns early
     - macros 0.8 ns early
   * - data and mask pins, earliest change after register clock
     - 1.05 ns
     - 0.55 ns
     - 0.25 ns
   * - address pins, earliest change after register clock
     - 0.90 ns
     - 0.40 ns
     - 0.10 ns
   * - delay to add per data pin (register gives 0.38 ns)
     - 0.67 ns
     - 0.17 ns
     - none
   * - delay to add per address pin
     - 0.52 ns
     - 0.02 ns
     - none
   * - read path slack (7.5 ns clock-to-output)
     - 1.5 ns
     - 2.0 ns
     - 2.3 ns
   * - input path time left for routing (0.45 ns setup on enables)
     - 8.9 ns
     - 8.4 ns
     - 8.1 ns

At the fast corner the macro hold falls to about 0.40 ns on data and 0.34 ns on
address pins and the clock-to-output to 2.7 ns. The offset and the register
delays shrink too, and the routed hold check at both corners decides.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - clocks
   * - ``adc_clk``
     - ``adc_clk`` pad
     - 10 ns
     - the core in ``func`` and ``bist``
   * - ``ring_clk``
     - ``ring_clk`` pad
     - 50 ns
     - the ring shift register, asynchronous to the core
   * - ``host_clk``
     - generated on the ``host_clk`` output
     - 10 ns
     - the host, forwarded with the report data
   * - ``scan_clk``
     - ``scan_clk`` pad
     - 40 ns
     - all registers in ``shift`` and ``capture``

The SDC clock names are the port names. All clocks have 0.3 ns of setup and
0.05 ns of hold uncertainty, and timing is checked with 5% OCV. The insertion
delay of ``adc_clk`` from its pad is at most 3.5 ns, to keep the ADC capture
window, and the macro branch sits 0.5 to 0.8 ns ahead of the register tree.

``host_clk`` is taken from the same branch as the host output registers and
leaves through the same pad type as the data, so the pad delays cancel between
clock and data at the pins.

The crossings between ``adc_clk`` and ``ring_clk``, and the laser trigger, are
constrained with ``set_max_delay -ignore_clock_latency`` of one core period
(10 ns) and ``set_false_path -hold``. We do not use clock groups, because they
would leave the crossings unchecked.

The modes and their pin settings are listed in the Bhiwandi-EDM interface,
section Modes. In ``test_mode`` a clock mux at the root of each domain selects
``scan_clk`` and the reset synchronizers are bypassed, so ``rst_n`` and
``ring_rst_n`` act directly. Both the clock selects and the reset bypasses
are kit mux cells behind wrappers (``edm_clock_mux``, ``edm_reset_mux``).
Synthesis would otherwise merge the reset select into the reset logic, and
the raw reset pin would then reach every register in functional mode. Each mode has an SDC file in ``constraints/``, and
the sign-off configuration lists them in the order ``func``, ``shift``,
``capture``, ``bist``. The port budgets are given in the Bhiwandi-EDM
integration notes, section Signal timing.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through a two-stage synchronizer in its
own domain. The effect of each reset alone and together, and the minimum
lengths, are given in the Bhiwandi-EDM interface, section Resets.

A core reset alone stops capture and processing, empties the report stream
and clears the tracker, while the ring keeps its state. The host output
registers are cleared synchronously because ``host_clk`` keeps running, and an
asynchronous clear could cut a word inside the host's sampling window. While
the core is in reset no port behind it accepts a transfer.

Ring crossing
~~~~~~~~~~~~~

A ring access crosses from ``ring_clk`` to ``adc_clk`` through a four-phase
handshake:

1. At a strobe the ring accepts a command only while the handshake is idle
   (no access pending and synchronized acknowledge low), and refuses it
   otherwise. On acceptance it loads the operation, address and data into
   holding registers, which have no reset, and raises its request once it
   sees the core out of reset.
2. The core sees the request through a two-stage synchronizer, reads the
   holding registers, carries out the access, stores status and read data and
   raises its acknowledge.
3. The ring sees the acknowledge, takes the result into the response and
   lowers the request.
4. The core sees the request low and lowers the acknowledge.

Both ends return to low after each access, so no handshake state survives a
reset and no access can be repeated after one.

On a ring reset the request and response are cleared at once. The holding
registers keep their contents, so a core that has already seen the request
still reads a whole command. The synchronized ring reset discards an access
that the core has not started. The ring accepts no new command until its
synchronized acknowledge is low.

On a core reset the core's acknowledge and its request synchronizer are
cleared. The core reset reaches the ring through a synchronizer, and
the ring then ends a raised request with status error and lowers it. After
its reset the core takes a request only once it has seen the request low, so
a request left high from before the reset is never carried out.

The ring learns that a core reset has ended up to three ring cycles late. A
command accepted while the ring still sees the core in reset therefore waits
up to three ring cycles for the ring to see the core released, and the ring
then raises its request. If the core is still in reset after that, the
command ends with status error. The answers that the
host sees are given in the Bhiwandi-EDM interface, section Resets.

Scan
----

The chip has full scan with eight chains. While ``test_mode`` is high,
``scan_in[7:0]`` uses the ``adc_meas[7:0]`` pads and ``scan_out[7:0]`` the
``host_data[7:0]`` pads.

Each register sits behind an ``edm_clock_gate`` whose ``GROUP`` parameter (0 to
3) puts it in one of four shift-clock groups. In ``shift`` a two-bit slot
counter on the root of ``scan_clk`` advances every cycle, and the gates of a
group pass the clock only in the slot of that group. Each scan-clock edge thus
clocks one group. The RTL assigns the groups so that each holds 22 to 28% of
the scan registers, which keeps each edge below the 30% limit. In ``capture``
the gates follow their functional enables and each register is pulsed once. The
slot counter is held at 0 while ``scan_en`` is low and is not scanned.

Each chain passes through the groups in the order 3, 2, 1, 0 from ``scan_in``
to ``scan_out``. Group 0 is clocked first in each round of four edges, so each
register takes its predecessor's value from the previous round and the chain
shifts by one place per round.

The chains are stitched by location within each group segment after the first
global placement, and their lengths are balanced within 5%. Timing analysis
treats every group as clocked on every edge, so it checks each crossing
between group segments as a same-edge path, and the skew between gated
branches appears as shift-mode hold at the fast corner. The flow repairs it
with buffers, or with a lockup latch where buffers cannot.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - side
     - pads
     - count
   * - west
     - ``adc_clk``, ``adc_meas[11:0]``, ``adc_ref[11:0]``
     - 25
   * - east
     - ``host_clk``, ``host_valid``, ``host_data[15:0]``, three IOVDD, three
       IOVSS
     - 24
   * - north
     - ``ring_clk``, ``ring_load``, ``ring_din``, ``ring_dout``,
       ``ring_rst_n``, three VDD, three VSS, one IOVDD, one IOVSS
     - 13
   * - south
     - ``laser_trig``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_clk``,
       ``bist_mode``, three VDD, three VSS, one IOVDD, one IOVSS
     - 14

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``. The output
pad drives the 10 pF board load in 4.1 ns at the slow corner. That load is
above the pad's characterized ``max_capacitance`` (2.6 pF at the slow corner)
but inside its tables (up to 30 pF), so each output pad's outside pin is listed
in the sign-off configuration with that reason, and the SDC keeps the full
load in all modes.

Sizes
~~~~~

The core size follows from the macros and the 52% starting utilization:

- The macros cover 1.51 mm2 (4 x 0.264 + 2 x 0.096 + 0.028 + 0.140 + 0.093).
- The cells are estimated at 0.6 mm2 for about 32,000 cells.
- At 52% the core needs (1.51 + 0.6) / 0.52 = 4.06 mm2.
- A strip of two 1024x32 macros and one 256x32 macro is 2,074 um long, and
  2,094 um with 10 um between neighbours. We make the core 2.2 mm wide, which
  leaves 106 um.
- The core height is then 4.06 / 2.2 = 1.85 mm.
- The two strips take 2 x 385 um, so the channel between them is 1,074 um
  high.
- The west side carries 25 pads of 80 um between two 180 um corners, 2.36 mm
  in all. The bond pads and seal ring take another 140 um outside the pads on
  each side, so the die is at least 2.64 mm tall.
- We keep at least 60 um between the pads and the core for the core power
  ring. The die is then 2.2 + 2 x (0.06 + 0.18 + 0.14) = 2.96 mm wide. The
  core needs 1.85 + 0.76 = 2.61 mm of height, so the west pad row sets the
  height at 2.64 mm and leaves about 77 um for the ring on the north and
  south.

The outline is set from the first synthesis and frozen at RTL freeze.

Placement
~~~~~~~~~

- The measurement and reference macros form two strips along the north and
  south core edges. Buffer 0 is on the north with its pins facing south, and
  buffer 1 is on the south with its pins facing north. Each strip holds the
  ``lo`` and ``hi`` measurement macros at the west and the reference macro at
  the east, 10 um apart. A strip touches its core edge and starts at the west
  core edge.
- The 106 um left at the east end of each strip lies between a macro and the
  core edge and is kept free of cells.
- The channel carries the data from west to east. Capture sits at the west
  edge beside the ADC pads, the accumulator and peak search along the
  measurement pins, and the correlator lanes around ``u_corr`` and
  ``u_template`` in the east half. ``u_history`` stands against the east core
  edge in the middle of the channel, and the tracker and report logic sit
  beside it and the host pads.
- Each macro has a halo of at least 30 um on its channel side. The gaps
  between neighbours in a strip are placement blockages, and no cell is placed
  between a macro and the core edge.
- Signals route on Metal1 to Metal5 and TopMetal1. The macros block Metal1 to
  Metal4, so wires from the pads beside a strip cross it on Metal5 or
  TopMetal1.

After the halos, about 1.85 mm2 of the channel is free for 0.6 mm2 of cells,
so the channel is filled to about a third and the west to east crossing has
room.

Spare cells
~~~~~~~~~~~

Release 1.1 carries clusters of spare cells, so that a logic fix after first
silicon can be made in the metal layers alone. The RTL is the same as in
release 1.0. The flow adds the spares after global placement and the scan
stitch, because the placer removes buffers and unloaded cells before it
starts, and spares placed earlier would be stripped. Each cluster holds 19
cells on three neighbouring rows, 23.0 um wide and 11.3 um high.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - use in a fix
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - the usual gates, either polarity
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - a gating term or an added enable without an inverter
   * - ``sg13g2_inv_1``
     - 2
     - a change of polarity
   * - ``sg13g2_xor2_1``
     - 1
     - a compare against a constant, or a conditional inversion
   * - ``sg13g2_mux2_1``
     - 1
     - a changed select, a bypass or a hold
   * - ``sg13g2_a21o_1``
     - 1
     - an added term in front of an enable
   * - ``sg13g2_buf_2``
     - 1
     - a new wire to a far load, or a split fanout
   * - ``sg13g2_dfrbp_1``
     - 2
     - a missing pipeline stage or state bit, with reset
   * - ``sg13g2_antennanp``
     - 1
     - a diode for a net that a fix lengthens
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3 and 1
     - the ties of the cluster's own inputs

The gates have drive 1, because a fix drives a few local loads. The buffer
has drive 2, so that it can carry a signal across the full reach of a
cluster. A cluster covers 252 um2, and the 42 clusters hold 798 spares of
10,592 um2, about 1.3% of the cell area. The starting utilization stays the
figure of the synthesized logic, 52.0%, and is 52.2% with the spares.

The clusters stand on the rows of the channel, clear of every halo and
placement blockage. Every register must lie within about 200 um of a
cluster. The channel is cut into square tiles of 190 x sqrt(2) = 269 um, so
that a cluster in the middle of a tile reaches its corners within 190 um and
the legalizer has 10 um to move it. A tile gets one cluster for each
25,000 um2 of placed logic, at most four and at least one where it holds
registers. Several clusters in a tile each sit at the centroid of the logic
in their part of it, so the clusters are denser over the correlator lanes,
the accumulator and the tracker than along the sparse edges. Where a
register is still beyond 190 um, a cluster is added beside it.

Every spare input is tied to a tie cell of its own cluster, and no tie cell
drives more than eight inputs, the kit's fanout limit. NAND and AND inputs
are tied high and all others low, so that every cluster offers both
constants. No spare output has a net. The flop's clock, data and reset are
tied low, so it stays in reset and no clock tree reaches it. The gates, ties
and diodes are kept from resizing and removal (dont_touch), and every spare
is fixed in place. The flops are not dont_touch, because the clock tree
builder stops on a kept register.

The spare flops are plain ``sg13g2_dfrbp_1`` cells, and the stitch takes no
spare into a scan chain, since a scan flop would be stitched. A fix that
uses a spare flop therefore leaves that register unscanned, and the fix must
state the loss of coverage.

Revision 0x02
~~~~~~~~~~~~~

Release 1.2 is revision 0x02, the first change after tape-out, made in the
metal layers of release 1.1 with its spares. It changes two things, which
the interface note gives under Revisions: ``TRIG_IGNORED`` counts only the
triggers ignored while ``CTRL.enable`` is 1, and ``ID`` reads revision 0x02.

.. list-table::
   :header-rows: 1

   * - change
     - register and next state
     - spares (cluster)
   * - count only while enabled
     - ``u_core.u_capture.trig_ignored``: the old next state ANDed with
       ``cfg_enable``
     - ``and2`` (c18, between the register file and the capture unit)
   * - ``ID`` revision field
     - ``u_core.u_regs.rsp_rdata[8]`` and ``[9]``: bit 8 cleared and bit 9
       set when the response register takes ``ID``
     - ``inv``, ``nor2`` and ``or2`` (c17, beside the response register)

Both changes land in the next state of the register that the RTL changes,
so equivalence holds register by register against the resynthesized
revision. ``cfg_enable`` and the ID-read select each gain a branch and keep
their wiring. The select is the existing net that is high exactly when the
response register takes ``ID``, found by its function in the release 1.1
netlist. Every patched net lies on Metal1 to Metal3, so Via3 and every
layer above it, and all base layers, stay as in release 1.1. The patch file
lists every pin that the fix moves, one line a pin, with its old and new net.

Speed grade at 125 MHz
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is revision 0x02 for the 125 MSPS version of the instrument's
ADC. ``adc_clk`` and the forwarded ``host_clk`` run at 8.0 ns in ``func`` and
``bist``. The function is revision 0x02's cycle for cycle, and ``ID`` reads
0xED0A0209 in both grades, so software cannot tell the grades apart. The
pads and their order, the outline, the nine macros, the nine lanes, the ring
at 20 MHz and scan shift at 25 MHz are those of the other releases. Only
times counted in core cycles change.

.. list-table::
   :header-rows: 1

   * - figure
     - 100 MHz grade
     - 125 MHz grade
   * - report latency, 10,240 cycles
     - 102.4 us
     - 81.92 us
   * - fit of a frame, 6,240 cycles
     - 62.4 us
     - 49.92 us
   * - crossings and asynchronous inputs, one core period
     - 10.0 ns
     - 8.0 ns
   * - ADC input and host output budgets
     - 4.5 ns and 5.0 ns
     - 4.5 ns and 5.0 ns

The constraints take the core period from one setting, ``CORE_PERIOD``
(10.0 by default). The core clock and each bound of one core period derive
from it, and the scan tester budgets (a quarter of 40 ns) do not.

At 8 ns every path has 7.7 ns after the 0.3 ns uncertainty, less 5% OCV.
The macros set the clock offset:

- Read. The two-port 1024x32's clock-to-output is up to 7.71 ns at the slow
  corner, 8.10 ns with the late derate. With 0.1 ns of register setup and
  the uncertainty the read needs 8.50 ns, so the macros must be clocked at
  least 0.5 ns ahead of their read registers, and about 0.6 ns once the wire
  and the OCV of the unshared clock branches are counted.
- Write. A macro input needs up to 1.27 ns of setup. A register launching
  into it has 8.0 - 0.3 - 1.27 - 0.40 = 6.0 ns less the offset for wire, and
  the write paths have no logic. The offset may grow to about 5 ns before a
  write is short.
- Hold. The data and mask pins need about 1.05 ns of hold after the
  register's clock. A 0.9 ns offset leaves 0.15 ns, which the register's own
  clock-to-output covers. A read's hold at the fast corner has the macro's
  2.63 ns clock-to-output, 2.50 ns with the early derate, against the offset.

The macros are asked for 0.9 ns ahead of the registers. That keeps about
0.3 ns on the read, needs no delay on the data pins, and leaves the write
side over 5 ns. After the tree the offsets lie between 0.84 and 0.98 ns.

The host outputs have a narrow window. The data leave through an output pad
of about 4.2 ns at 10 pF and the slow corner, beside the forwarded clock's
pad. Setup at the slow corner allows 8.0 - 5.0 - 0.3 = 2.7 ns between the
two, and 5% OCV on the two pads takes about 0.4 ns of it. Hold at the fast
corner must keep the project's 0.10 ns bar, and a falling data pad is 0.5 ns
faster there than the rising clock pad. Each host output therefore gets
about 0.45 ns of delay at the fast corner, in three delay cells, and the
window left is some 0.1 ns at the fast corner. The cells go in before the
clock tree, and the ECO sets each output's three cells from one-corner
timing of the routed layout. The flow's own repairs leave these paths out,
because with both corners in one session the forwarded clock's latency
mixes the corners.

The ring keeps its 50 ns period, so at 8 ns a ring access lasts more core
cycles and the bench's noisy frames fall differently. Release 1.3's
testbench adds one run, ``close_echoes``, whose measurement channel has no
noise, so that its frames are the same at any core period. It checks that a
measurement taken by one track is not taken by a second, and that a
candidate whose best lag is at the end of the search reports a fraction of 0.

Low-power part
~~~~~~~~~~~~~~

Release 1.4 is revision 0x02 laid out afresh for battery-powered
instruments. Its function is revision 0x02's cycle for cycle at every port,
and ``ID`` reads 0xED0A0209, as in releases 1.2 and 1.3. ``adc_clk`` and
``host_clk`` run at 10.0 ns. The pads and their order, the outline, the nine
macros, the nine lanes, the ring at 20 MHz, scan shift at 25 MHz and
release 1.1's spare clusters are unchanged.

Release 1.4 is judged in frame 2's second shot (section Power), where both
channels read, add and write every bin while frame 1 is fitted. Its goal is
release 1.2's power in that window less 10% of release 1.2's clock, register
and logic power there: 57.589 - 2.540 = 55.049 mW, held as 55.04 mW. Setup
keeps at least 0.30 ns at the slow corner, and hold the project's 0.10 ns at
the fast corner.

The layout saves power in three ways, each measured in the run record "Power
recovery of the 100 MHz part":

- The clock tree's leaves aim at 0.2 ns of slew at the slow corner in place
  of the libraries' 84 ps. That is 106 ps at the typical corner, against the
  150 ps limit, and takes about 260 cells out of the tree.
- On global routes, cells on paths with slack are made smaller and buffers
  that do not pay are taken out, down to a floor of 0.5 ns of setup slack.
  The floor is the 0.30 ns bar plus the 0.18 ns that routing and extraction
  took from release 1.3's paths after global route. The ECO on the
  sign-off's parasitics then aims at 0.30 ns, so that a path that routing
  brought under the bar is repaired back to it.
- Registers that revision 0x02 clocks on every edge, although they change
  only around a ring write, a BIST run or a frame, move behind clock gates
  that open only then.

Release 1.4 puts more of revision 0x02's registers behind clock gates.
In revision 0x02 the configuration registers, the event counters, the BIST
controller, the peak search control and the report's word sequence are
clocked on every core edge, although they change only around a ring write,
a BIST run or a frame. Release 1.4 stops their clock while they are idle.
The function at every port is revision 0x02's, cycle for cycle, in every
mode and in reset.

Each new gate is an ``edm_clock_gate`` of its unit's shift-clock group and,
like the tied gate that clocked these registers before, opens while the core
reset is asserted. Scan shift, the group sizes and every reset value are
therefore unchanged. Each register keeps its own load condition behind the
gate, so an edge is removed only in a cycle in which the register would have
kept its value.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - bits
     - open in a cycle in which
   * - ``u_regs.u_gate_config`` (new)
     - ``cfg_enable``, ``cfg_shots``, ``cfg_meas_delay``, ``cfg_ref_delay``,
       ``cfg_meas_offset``, ``cfg_ref_offset``, ``cfg_threshold``,
       ``cfg_gate``, ``cfg_alpha``, ``cfg_beta``
     - 134
     - the register file executes a ring write to ``CTRL`` or to ``SHOTS``
       up to ``GAINS`` (0x01 and 0x03 to 0x0A) and the ring is out of reset
   * - ``u_regs.u_gate_counters`` (new)
     - ``trig_ignored_count``, ``overrun_count``
     - 32
     - ``trig_ignored`` or ``overrun`` is high, or the register file executes
       a ring write to ``TRIG_IGNORED`` or ``OVERRUNS`` with the ring out of
       reset
   * - ``u_bist.u_gate_ctrl`` (was tied open)
     - every register of the BIST controller
     - 47
     - the BIST is busy, ``start`` is high, or the synchronized ``bist_mode``
       differs from ``bist_mode_q``
   * - ``u_peak.u_gate_ctrl`` (was tied open)
     - sequencing, read addresses, read and result valids
     - 61
     - ``frame_end``, ``busy`` or ``peak_done`` is high
   * - ``u_report.u_gate_sequence`` (new)
     - ``sequence_active``, ``section``, ``record``, ``field``, ``frames``
     - 26
     - the release count has reached 0 (``waiting`` with ``wait_count`` 0),
       ``sequence_active`` is high, or ``stage2_last`` is high
   * - ``u_gate_bist`` of each of the nine SRAM wrappers (unchanged)
     - ``bist_en_q``, ``bist_we_q`` and ``bist_re_q``, moved from the
       wrapper's tied gate
     - 27 (3 each)
     - ``bist_en`` or ``bist_en_q`` is high

In all, 327 register bits leave a clock that ran on every edge. At about
4.5 uW for each register clocked at 100 MHz, that is an estimated 1.5 mW
while all of them are idle, as in the power window, where a fit runs and
both channels accumulate.

Closing conditions
^^^^^^^^^^^^^^^^^^

For the configuration registers, the counters and the report sequence the
enable is the register's own load condition, so a shut gate never removes
an edge, whatever the state. The other gates rest on the order of events:

- The BIST raises ``bist_we`` and ``bist_re`` only while ``bist_en`` is high,
  and its wrappers' copies follow one cycle later, so the copies change only
  while ``bist_en`` or ``bist_en_q`` is high.
- A wrapper's fail pulse follows the BIST's last read strobe by four cycles,
  and the controller takes it one cycle later. DRAIN lasts nine cycles, so
  every pulse arrives while the controller is busy.
- Every read request, pipeline stage and divider step of a peak search ends
  before the later of ``meas_done`` and ``ref_done`` is set. From revision
  0x04 ``mask_done``, set when the last window is folded, takes the place
  of ``meas_done``. ``peak_done``
  falls one cycle after ``busy``, which is why it holds the gate open.
- A saturated counter is still clocked at each further event and keeps its
  value. The saturation compare is left out of the enable to keep it short.

In scan capture every gate follows its enable, and the registers behind a
shut gate hold. From a scanned-in state that the function never reaches
(for example the BIST idle with a write strobe set), a register behind the
BIST, peak or wrapper gates keeps a value that the tied gate would have
replaced. Test patterns are generated from the gated netlist, so this only
changes the expected capture of such states.

Checks
^^^^^^

Each unit states its gate's enable again in a concurrent assertion beside
the gate, written from the conditions above and not from the net that drives
the gate. The assertions are disabled while the core reset or ``scan_en`` is
asserted. A gate that is held open, or that opens a cycle early or late,
fails them. Where the enable rests on the order of events (BIST, peak
search, SRAM wrappers), a second assertion checks that a shut gate finds
those registers at rest. Every run of the testbench evaluates them in the
simulator, and synthesis reads past them.

The testbench may not reach inside the design, so release 1.4's bench patch
cannot watch a gated clock itself. The assertions stand in for that check,
and every bench run, the workload among them, evaluates them, so a gate that
stays open when the table says it shuts fails the bench. ``make RELEASE=1.4
port-trace`` runs the eleven bench runs on revision 0x02's RTL and on
release 1.4's and compares every output port at every change. A copy whose
report sequence gate shuts a cycle early, with its assertion changed to
match, must differ (``port-trace-bad``).

Single-port derivative
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is release 1.4 with single-port measurement buffers (section
Single-port measurement buffers) on a smaller die, for a cheaper part that
drops into the same board. It carries revision 0x04 (section Revision 0x04),
so its function is release 1.7's cycle for cycle, with the low-power RTL,
``ID`` 0xED0A0409 and the same register map. The one difference is the end
of a BIST run that waits for a shot, a cycle sooner, since the single-port
accumulator writes the shot's last bins a cycle sooner. The
clocks, the 76 pads with their sides and their order on each side, the nine
lanes, release 1.1's spare clusters and every locked limit stay. Only the
outline and the pad positions change. It is built with ``make RELEASE=1.5``
in ``build/release_1.5``.

The seven macros cover 981,916 um2 (2 x 263,946 + 2 x 96,267 + 28,127 +
140,183 + 93,181), 529,000 um2 less than the nine of release 1.4. The
outline follows from the first synthesis of release 1.5 (commit b664ac5),
which gives 598,748 um2 of cells:

- The west side holds 25 pads of 80 um between two 180 um corners, and the
  bond pads and seal ring take 140 um outside each corner, so the die stays
  2,640 um tall. The ring takes 380 um on each side, as in section Sizes,
  which leaves 1,880 um of core height, or 497 rows of 3.78 um (1,878.66
  um).
- At 52% the core needs (598,748 + 981,916) / 0.52 = 3,039,738 um2, so it is
  1,618.08 um wide (3,371 sites of 0.48 um).
- The die is then 1,618.08 + 2 x 380 um, rounded up to 2,379 um wide. Its
  area is 2,379 x 2,640 = 6,280,560 um2, 19.7% below release 1.4's
  7,817,040 um2. This is the goal on ``die_area_um2`` in release 1.5's
  sign-off configuration, beside the locked goal.
- A strip holds one 1P 1024x64 and one 2P 256x32 with a 10 um gap, 1,497.3
  um long, so 120.8 um stay free at its east end.
- The correlation memory starts one halo east of the core's middle and the
  template memory two halos further, so the core must be at least 2 x (30 +
  416.64 + 60 + 236.8 + 30) = 1,546.9 um wide. 1,618.08 um leaves 71 um.
- The north and south rows need 14 x 80 = 1,120 um between their corners,
  and the die leaves 2,379 - 2 x 320 = 1,739 um.
- The core is centred on the row grid, so the ring keeps 381.8 um on the
  south and 379.6 um on the north.

A core that keeps 2.2 mm of width and shrinks in height would save nothing,
because the west pad row holds the die height. ``derivative/outline.tcl``
computes the outline from each synthesis and stops when the core cannot hold
a strip or the channel macros, when the pad rows do not fit, or when the die
exceeds the configuration's goal. Revision 0x03 adds logic, and a core at
52% would outgrow the goal. The core then keeps the goal's width, 3,372
sites, as long as the starting utilization stays within the floorplan
check's half percent. Revision 0x03's first synthesis gives 611,973 um2 of
cells, 52.4% of that core.

The strips stand along the north and south core edges as before, with the
single-port macro at the west and the reference macro at the east. The
single-port macro is 49 um lower than the two-port 1024x32, so the channel
between the strips is 1,878.66 - 2 x (336.46 + 30) = 1,145.7 um high. The
correlation, template and history memories keep their rules
(``flow/macro_place.tcl``). The pads keep their rows and order, and
``flow/pad_ring.tcl`` spreads each row over the new edges.

The single-port accumulator has 146 registers fewer than release 1.4's, all
in shift-clock group 0, which left group 2 with 28.2% of the 6,992 scan
registers, over the 28% that section Scan allows. The accumulator and the
correlator lanes therefore trade groups in release 1.5 (accumulator in group
2, lanes in group 0), and the groups hold 24.7, 25.5, 25.8 and 24.1%.

We kept the two-port reference buffers. A single-port reference buffer needs
128 words of 64 bits, and the kit's nearest macro, the 1P 256x64 (93,180
um2), is 3.2% smaller than the 2P 256x32 (96,267 um2). That is 6,174 um2 over
both buffers, about 6 um of core width at 52%. It is 82 um longer, though, so
each strip would grow from 1,497 to 1,579 um and keep about 33 um at its
east end instead of 121 um, and the reference accumulation would come under
the slot rule too.

Revision 0x03
~~~~~~~~~~~~~

Release 1.6 is revision 0x03 at 100 MHz, laid out afresh with release 1.4's
flow settings on release 1.0's outline and pins. Revision 0x04 (releases 1.5
and 1.7) keeps all of it but the rule of the first item. Revision 0x03 mends
three faults of the earlier revisions and changes nothing else:

- A candidate whose nearest local maximum on a side lies within 47 bins and
  is stronger is fitted on its own echo (section Lane samples). The peak search follows the last
  local maximum and the running minimum of the bins after it, both on its
  pair stage, and gives each listed candidate the distance from its bin to
  the lowest bin on either side, or none. The correlator streams turn the
  distances into two counters a pass and zero the samples outside.
- A BIST run waits in its quiet state until no shot is in capture, the
  accumulator's pipelines are empty, processing is idle and no ring access
  to a memory is in progress, and a frame still open at the request is
  dropped as when ``CTRL.enable`` is cleared. Each SRAM wrapper asserts that
  its functional enables are low from a cycle before each change of
  ``BIST_EN`` to a cycle after it and while it is high.
- A ring read of a buffer waits until the accumulator's pipelines are empty,
  as in release 1.5 (section Single-port measurement buffers).

The peak search and the streams grow by about 13,200 um2. To keep release
1.0's die and a starting utilization within half a percent of 52%, the peak
search's list entries and the two halves of its reference search take clock
gates of their own, each enabled when its registers load, which removes
their hold multiplexers. These gates open only on a load, so they need no
closing conditions beyond the register's own. Release 1.6's synthesis
gives 618,534 um2 of cells, which with the nine macros fills 52.4% of
release 1.0's core of 4,067,115 um2. Release 1.4's gave 604,811 um2.

The new registers sit in the peak search's shift-clock group 2, which
reached 29.0% of the scan registers on release 1.6's second layout. The last
two of the nine correlator lanes therefore move from group 2 to group 3,
which leaves group 2 with 26.0% of 7,332 scan registers on the third layout.
Release 1.5 keeps its groups, with group 2 (accumulator and peak search)
the largest at 27.2% of the synthesized registers.

A candidate whose nearer local maxima are weaker, or more than 47 bins
away, is fitted exactly as in revision 0x02.

Revision 0x04
~~~~~~~~~~~~~

Release 1.7 is revision 0x04 at 100 MHz, laid out afresh with release 1.6's
flow settings on release 1.0's outline and pins. Release 1.5 takes the same
revision on its single-port buffers. Revision 0x04 mends the own-echo mask
of revision 0x03 and changes nothing else. Under revision 0x03 only the
nearest local maximum on each side could bound a candidate's fits, so a
weaker maximum between (a ripple of a few counts a shot, noise or a third
echo), a stronger echo that peaks at bin 0 or 2,047, or one just beyond 47
bins let the stronger echo's saturated samples into a weak candidate's
window. Revision 0x04 compares the magnitude of every bin of the window with
the candidate's peak (section Lane samples).

- The peak search builds its list of eight as before. It then reads the
  window of each listed candidate as 48 pairs of bins, bins *p* - 48 to
  *p* + 47 for an even *p* and *p* - 47 to *p* + 48 for an odd one. Pairs
  outside the buffer are not read. The bin at 48 from the candidate and
  bins outside 0 to 2,047 are not folded, and neither is the candidate's
  own bin.
- Two bins a cycle are folded into one running minimum, the even bin first.
  Below the candidate a stronger bin empties the minimum, so at the
  candidate it holds the bin of smallest value after the last stronger one.
  The minimum then starts again, and above the candidate the first stronger
  bin fixes the end at the minimum so far. A stronger bin next to the
  candidate, with nothing folded between, puts the end at the candidate.
- The gaps from the candidate to each end are held in 6 bits, with 63 for
  no end, which lies beyond the window. Revision 0x03 held 0 for no end. The
  correlator streams are otherwise unchanged.
- The list rotates by one entry after each window, so the entry under test
  always sits in the last place, and after eight windows the list is back in
  order. The windows take 8 x 56 = 448 cycles, from *F* + 1,046 to *F* +
  1,494, and the fits start at *F* + 1,536 (section Latency budget).

The report latency stays 10,240 cycles. At 7 lanes the fits end by *F* +
9,424. In the bench's workload run on revision 0x04's RTL at 9 lanes the
tracker update ends 33 to 142 cycles after the fits (run record Revision
0x04), so the 816 cycles leave a wide margin.

The peak search keeps bins, its list values and its running minimum in 25
bits, which hold any sum of 4,096 shots of 13-bit samples, and an
assertion checks every bin that it reads. Its register that holds a found
maximum during the search holds the running minimum during the window
reads. With these, release 1.7's synthesis gives 612,036 um2 of cells,
6,498 um2 less than release 1.6's, which with the nine macros fills 52.2%
of release 1.0's core. Release 1.5's gives 605,252 um2, 52.2% of its core
of 3,040,724 um2. The register count falls by about a hundred, so the
shift-clock groups keep their shares.

A stronger echo whose peak lies beyond the window, and whose bins inside
the window stay within the candidate's peak in magnitude, is not cut. Such
bins give lane samples no larger in magnitude than the candidate's own.

Power
-----

Six VDD and six VSS pads supply the core, three of each on the north and south
edges. The grid is built as follows:

- The core ring is on TopMetal1 and TopMetal2 and is joined to the north and
  south supply pads. Its lines are 10 um wide with 5 um between them, the
  space that the kit's recommended TopMetal2 rule (TM2.bR) asks beside lines
  over 5 um wide. Each VDD pad has a TopMetal2 strap from its TopMetal2
  pin to the outer (VDD) ring. In the pad cells a vss band on TopMetal1 lies
  between the ring and the vdd band, so each VSS pad has a TopMetal1 strap
  from that band, under the VDD ring, to the inner (VSS) ring. The ring also
  meets the supply rails of the east and west pad cells.
- TopMetal1 straps (vertical) carry the current from the north and south
  sides of the ring across the core. TopMetal2 straps (horizontal) tie them
  together.
- Metal1 rails along the standard-cell rows connect straight up to the
  TopMetal1 straps.
- Each macro brings its supplies up on Metal4 stripes. Metal5 straps over the
  macro cross these stripes and connect them to the TopMetal1 straps.

Static IR drop must stay at or below 2% of the supply per rail at 1.25 times
the peak functional power. Because the drop scales with the current, we hold
it to 1.6% at the peak itself. The peak is both channels accumulating while a
fit runs. The sustained workload prints the start and end of an interval in
which both windows are open during a fit (``peak_start_ns`` and
``peak_end_ns``, 255 core cycles), and the sign-off of releases 1.0 to 1.3
takes power and IR drop over that interval only.

That interval is frame 2's first shot. On a frame's first shot the
accumulators only write their bins (``meas_first`` and ``ref_first``), and
every later shot also reads each bin before writing it, so the released
window is not the peak. Release 1.4's bench also prints the same 255 cycles of
frame 2's second shot (``second_start_ns`` and ``second_end_ns``), again
inside the fits of frame 1, and release 1.4 is judged there. Release 1.2's
layout draws 57.6 mW in the second shot against 50.7 mW in the first, with a
drop of 0.35% against 0.32% (run record "Power recovery of the 100 MHz part",
section Start figure). At 1.25 times that power the drop is 0.43%, against
the limit of 2%. The configurations of releases 1.0 to 1.3 keep the first
shot. The same 1.6% applies at shift power with random fill, which a
project script measures from a shift simulation of the final netlist. The
chip is flat, so the whole budget belongs to this one level.

Releases 1.0, 1.1 and 1.2 were signed off before the window was set. Their
released functional figures were therefore taken over the whole workload run
and are run averages. We ran the sign-off's power and ir groups again in the
peak window on the released layouts, whose final DEF and netlist are equal by
SHA-256 to the release records. The drop below is the worse of VDD and VSS,
against the 1.6% limit at the peak.

.. list-table::
   :header-rows: 1

   * - release
     - run average as released
     - first-shot window
     - first-shot window run (``--only power,ir``)
   * - 1.0
     - 31.9 mW, 0.16% (signoff-3)
     - 50.3 mW, 0.32%
     - ``build/signoff/power_window``
   * - 1.1
     - 32.2 mW, 0.17% (signoff-5)
     - 50.7 mW, 0.32%
     - ``build/release_1.1/signoff/power_window``
   * - 1.2
     - 32.2 mW, 0.17% (signoff-9)
     - 50.7 mW, 0.32%
     - ``build/release_1.2/signoff/power_window``

The first shot draws about 1.6 times the run average, and its drop is about
twice the released figure. At 1.25 times that power it is at most 0.40%,
against the limit of 2%. In the second shot, release 1.2 draws 57.6 mW with
a drop of 0.35%. The run record "Static IR drop, functional
and shift" (section Peak window) gives the commands, each rail and the parts
of the power.

Hold buffers
------------

Hold buffers must stay under 8% of the cell area, which is about 48,000 um2
at 0.6 mm2 of cells. We budget it as follows.

.. list-table::
   :header-rows: 1

   * - where
     - budget
     - expected
   * - SRAM inputs
     - 3%
     - about 1% at a 0.5 ns offset, none at 0.8 ns
   * - scan group crossings
     - 1%
     - set by the skew between gated branches
   * - ADC inputs and the rest
     - 1%
     - about 0.3% on the ADC inputs at 3.5 ns insertion
   * - margin
     - 3%
     -

The SRAM figure follows from the table in section SRAM timing. After the ties,
304 data pins and 276 address pins (functional and BIST) are driven from
logic. At a 0.5 ns offset each data pin needs one small delay cell (about
14.5 um2) and each address pin at most one buffer (about 7.3 um2), about
6,400 um2 in all. With the macros clocked 0.8 ns late instead, each data pin
would need about 1.5 ns and each address pin 1.3 ns of delay, over 20,000 um2
and more than the 3% budget.

On the ADC inputs the pad and wire delay is about 0.2 ns, and the capture
registers see their clock up to 3.5 ns after the pad. Each of the 24 data
inputs then needs about 3.3 ns of delay cells at the slow corner, about
2,000 um2 in all.

Verification
------------

A reference model in SystemVerilog, written from this specification, predicts
each report, correlation memory entry and history entry. The
self-checking top-level testbench is written from the specification by someone
other than the RTL's author and keeps to twelve runs within 40 seconds in all.
Its runs cover the sustained workload (which prints ``FIGURE fit_cycles N``
and ``FIGURE report_latency_cycles N`` and fails on any frame whose latency
differs from R), a moving prism, each reset alone in mid-traffic and at its
minimum length, ring accesses including one in the first cycle after each
reset, overruns and window collisions, and BIST.

Project scripts cover a scan flush of each chain, a four-state start-up
simulation, the shift-mode IR drop, clock insertion, chain balance and group
share, hold-buffer area and utilization. The scan flush also counts the
registers whose clock pin rises on each ``scan_clk`` edge, and fails over 30%
of the scan registers or where two groups are clocked on one edge. The scan
flush and BIST also run with the routed layout's delays at the slow and fast
corners. The Bhiwandi-EDM design review lists which run covers each fault
found in review.

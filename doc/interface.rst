Bhiwandi-EDM interface
======================

This note gives what is seen at the chip's pins and through its register
ring, fully enough to verify the chip from. Cycle numbers count rising edges
of ``adc_clk`` unless a ring cycle is named. The processing rules that decide
every report bit are in the specification (Bhiwandi-EDM specification,
section Processing); this note refers to them by name.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - side
     - function
   * - ``adc_clk``
     - in
     - west
     - ADC data clock, 100 MHz; the core clock in ``func`` and ``bist``
   * - ``adc_meas[11:0]``
     - in
     - west
     - measurement channel, two's complement, sampled on ``adc_clk`` rising;
       bits 7..0 are ``scan_in[7:0]`` while ``test_mode`` is high
   * - ``adc_ref[11:0]``
     - in
     - west
     - internal reference channel, two's complement
   * - ``host_clk``
     - out
     - east
     - forwarded copy of the core clock, same phase as ``adc_clk``
   * - ``host_valid``
     - out
     - east
     - report word valid
   * - ``host_data[15:0]``
     - out
     - east
     - report word, 0 while ``host_valid`` is low outside the BIST display;
       bits 7..0 are ``scan_out[7:0]`` while ``test_mode`` is high
   * - ``ring_clk``
     - in
     - north
     - register ring clock, 20 MHz, asynchronous to ``adc_clk``
   * - ``ring_load``
     - in
     - north
     - command strobe of the ring
   * - ``ring_din``
     - in
     - north
     - ring serial input
   * - ``ring_dout``
     - out
     - north
     - ring serial output
   * - ``ring_rst_n``
     - in
     - north
     - ring reset, active low, asynchronous
   * - ``laser_trig``
     - in
     - south
     - laser trigger, asynchronous, rising edge starts a shot
   * - ``rst_n``
     - in
     - south
     - core reset, active low, asynchronous
   * - ``test_mode``
     - in
     - south
     - selects ``scan_clk`` for every register, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - south
     - scan shift enable
   * - ``scan_clk``
     - in
     - south
     - scan clock, 25 MHz
   * - ``bist_mode``
     - in
     - south
     - runs the memory BIST and shows its result on the host pins

The ring also holds six VDD and six VSS pads (three of each on the north and
south edges) and five IOVDD and five IOVSS pads (three of each on the east
edge, one of each on the north and south edges), 76 pads in all.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``adc_clk``, ``ring_clk``, ``host_clk``
   * - ``shift``
     - 1
     - 1
     - 0
     - ``scan_clk``
   * - ``capture``
     - 1
     - 0
     - 0
     - ``scan_clk``
   * - ``bist``
     - 0
     - 0
     - 1
     - as ``func``

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through a two-stage synchronizer of its
own domain. In test mode both synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_n`` alone
     - the longer of 20 ``adc_clk`` cycles and 3 ``ring_clk`` cycles.
       ``adc_clk`` and ``ring_clk`` must run during a core reset.
     - stops capture and frame processing, empties the report stream, clears
       the tracker, the frame counter and every register of the register
       file to its reset value. ``host_valid`` and ``host_data`` are cleared
       at the next ``adc_clk`` edge, never between edges. The ring keeps its
       state and answers every command that reaches the core side during the
       reset with status ``error``. An access not yet carried out when
       ``rst_n`` falls is answered ``11``; one carried out before can be
       answered ``01`` or ``11``.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles (200 ns at 20 MHz)
     - clears the ring shift register, the pending command and the response.
       The core keeps running. The reset also reaches the core through a
       synchronizer, where it discards a ring access that has not been
       carried out yet. The ring's first request after the reset waits until
       the core side is idle.
   * - both
     - the longer of the two
     - as both of the above

The minimum times cover both synchronizers of each reset with margin: a core
reset must be seen by the ring side (three ``ring_clk`` edges), and a ring
reset by the core side (three ``adc_clk`` edges). After ``rst_n`` rises, the
core takes part in ring accesses from the third ``adc_clk`` edge on. The ring
shifts and takes strobes from the third ``ring_clk`` edge after ``ring_rst_n``
rises. A command strobed at the third ``ring_clk`` edge after either reset
is accepted and carried out once both sides of the crossing are idle, at
most three ring cycles later, and its answer is never the result of an
access from before the reset.

The memories keep their contents through both resets. A write that a core
reset answers with status ``11`` may or may not have been done, so the host
writes it again. A core reset within five cycles after capture goes idle can
leave that shot's last bins unwritten, in every release.

Register ring
-------------

The ring is a 48-bit shift register between ``ring_din`` and ``ring_dout``,
clocked on rising edges of ``ring_clk``. Chips can be chained, ``ring_dout``
of one to ``ring_din`` of the next.

- At a rising edge with ``ring_load`` low the register shifts one place
  towards its most significant bit and takes ``ring_din`` into bit 0.
  ``ring_dout`` is bit 47, a register output.
- At a rising edge with ``ring_load`` high the register does not shift. Its
  contents are taken as a command, and the register is loaded with the
  response in the same edge. The host then shifts the response out while it
  shifts the next command in.

Command and response words:

.. list-table::
   :header-rows: 1

   * - bits
     - command
     - response
   * - 47..46
     - operation: 00 none, 01 read, 10 write, 11 none
     - status: 00 nothing new, 01 done, 10 refused, 11 error
   * - 45..32
     - word address
     - address of the access answered
   * - 31..0
     - write data
     - read data (0 for a write, a refusal and an error)

At each strobe:

1. If the previous access is still pending, the new command is refused and
   discarded, and the response is ``10`` with the pending access's address.
   A refused answer (status ``10``) has data 0.
2. Otherwise the response is the result of the last access if it finished
   since the previous strobe (status ``01`` or ``11``), else all zeros. A
   command with operation 01 or 10 is then accepted and becomes pending.

An accepted access is carried out in the core domain and finishes with status
``01`` or with ``11`` for an unmapped address, a write to a read-only address,
a buffer access outside the idle state, any memory access while BIST runs, or
any access while the core is in reset. With 48 ring cycles between strobes
every access finishes before the next strobe. A ring reset clears the pending
access and the response, so no later strobe answers an access from before it.

Register map
------------

Word addresses. Registers are 32 bits wide; unused bits read 0 and ignore
writes. Configuration registers are copied into the units at the points
given, so a write that reaches a unit while it works takes effect at the next
such point and never changes the frame in progress.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - 0xED0A\ *RR*\ *LL*
     - bits 7..0 hold ``LANES``, bits 15..8 the revision *RR* (see
       Revisions)
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable`` (triggers are accepted); bit 1 ``track_clear``
       (write 1, reads 0: the tracker is cleared before its next update);
       bit 2 ``bist_start`` (write 1, reads 0)
   * - 0x0002
     - ``STATUS``
     - RO
     - 0
     - bit 0 capture busy; bit 1 frame open (a shot of an unfinished frame
       was accepted); bit 2 processing busy, which for a kept frame rises at
       edge *F* + 2 and falls at edge *F* + R + 117, the edge that drives
       the report's last word; bit 3 BIST busy; bit 4 BIST done; bit 5 BIST
       fail
   * - 0x0003
     - ``SHOTS``
     - RW
     - 1
     - bits 12..0 shots per frame, 1 to 4,096 (0 acts as 1, larger as 4,096);
       taken at a frame's first shot
   * - 0x0004
     - ``MEAS_DELAY``
     - RW
     - 0
     - bits 15..0 measurement window delay in cycles; taken at a frame's
       first shot
   * - 0x0005
     - ``REF_DELAY``
     - RW
     - 0
     - bits 15..0 reference window delay; taken at a frame's first shot
   * - 0x0006
     - ``MEAS_OFFSET``
     - RW
     - 0
     - bits 11..0 measurement offset, two's complement; taken at a frame's
       first shot
   * - 0x0007
     - ``REF_OFFSET``
     - RW
     - 0
     - bits 11..0 reference offset; taken at a frame's first shot
   * - 0x0008
     - ``THRESHOLD``
     - RW
     - 1
     - smallest bin value of a candidate, two's complement; taken when the
       peak search starts
   * - 0x0009
     - ``GATE``
     - RW
     - 640
     - bits 15..0 association gate in 1/64 bin; taken when the tracker
       starts
   * - 0x000A
     - ``GAINS``
     - RW
     - 0x2080
     - bits 7..0 ``alpha``, bits 15..8 ``beta``, each in 1/256; taken when
       the tracker starts
   * - 0x000B
     - ``TRIG_IGNORED``
     - RO, write clears
     - 0
     - bits 15..0 triggers ignored while ``CTRL.enable`` was 1, that is
       while capture was busy or BIST ran, saturating
   * - 0x000C
     - ``OVERRUNS``
     - RO, write clears
     - 0
     - bits 15..0 frames dropped as overruns, saturating
   * - 0x000D
     - ``FRAMES``
     - RO
     - 0
     - bits 15..0 number of reports sent since reset, counted at the edge
       that drives a report's last word
   * - 0x000E
     - ``BIST_RESULT``
     - RO
     - 0
     - bits 8..0 fail flag of each macro, bit 16 done
   * - 0x000F
     - ``LATENCY``
     - RO
     - 10240
     - the fixed release latency R
   * - 0x0010
     - ``FIT_CYCLES``
     - RO
     - 0
     - fit cycles of the last processed frame

A write to ``TRIG_IGNORED`` or ``OVERRUNS`` clears the counter, whatever
the data. An event in the same cycle as the clear is counted after it, so
the counter then reads 1 and no event is lost.

BIST fail flags, bit by bit: 0 ``u_meas_b0_lo``, 1 ``u_meas_b0_hi``, 2
``u_meas_b1_lo``, 3 ``u_meas_b1_hi``, 4 ``u_ref_b0``, 5 ``u_ref_b1``, 6
``u_template``, 7 ``u_corr``, 8 ``u_history``. In release 1.5 each
measurement buffer is one macro, and flags 0 and 1 report the even bins
(bits 31..0) and odd bins (bits 63..32) of ``u_meas_b0``, flags 2 and 3
those of ``u_meas_b1``.

Memory windows:

.. list-table::
   :header-rows: 1

   * - addresses
     - memory
     - access
     - when it is served
   * - 0x0400 to 0x04FF
     - template, word *a* at address 0x0400 + *a*, data in bits 15..0
     - RW
     - at once in any cycle outside the 64 tap cycles of a fit pass, else in
       the idle cycle that ends the pass (at most 66 cycles). A write during the fits can
       reach part of a fit; write templates while ``STATUS`` bit 2 reads 0.
   * - 0x0800 to 0x0BFF
     - correlation values, entry *a* at 0x0800 + *a*
     - RO
     - in the first cycle that the correlator leaves the memory free, at most
       66 cycles
   * - 0x1000 to 0x11FF
     - history, entry *e* bits 31..0 at 0x1000 + 2 *e*, bits 63..32 at
       0x1001 + 2 *e*
     - RO
     - in the first cycle that the report unit leaves the memory free
   * - 0x2000 to 0x27FF, 0x2800 to 0x2FFF
     - measurement buffer 0 and 1, bin *k* at base + *k*
     - RO
     - only while ``CTRL.enable`` is 0 and capture and processing are idle,
       else status ``11``. From revision 0x03 the read then waits until the
       accumulator is empty (see below).
   * - 0x3000 to 0x30FF, 0x3100 to 0x31FF
     - reference buffer 0 and 1, bin *k* at base + *k*
     - RO
     - as the measurement buffers

The first kept frame after a core reset fills buffer 0, each later kept
frame the other buffer. Addresses outside the registers and windows are
unmapped.

Capture goes idle when the last window of a shot has delivered its last
sample, but the accumulator writes the last bins for a few cycles more. A
buffer read that executes in those cycles meets the following outcomes:

- Revisions 0x03 and 0x04 (releases 1.5 to 1.7) hold the read until the
  accumulator holds no sample, then serves it. The answer returns at the
  ring's next strobe as before, so the host sees no difference in timing,
  and the bin holds every shot of the frame.
- Releases 1.0 to 1.4 return a bin without the last shot's sample, or
  undefined data where the read meets the write of its own word (bins 2,043
  to 2,047, up to five cycles). A host avoids this by reading ``STATUS`` and
  seeing capture idle before it reads a buffer, because that status access
  takes longer than the accumulator needs.

In release 1.5 each measurement buffer is one single-port macro that the
accumulator shares with the peak search and the ring. The accumulator reads
a pair of bins and writes it back in cycles fixed to the core clock, not to
the shot (Bhiwandi-EDM specification, section Single-port measurement
buffers). A host sees no effect of this: at every trigger period that
capture accepts, including the shortest one (2,049 cycles with the
measurement delay at 0), where the last bins of one shot and the first bins
of the next are in the accumulator together, every bin of a frame holds the
sum of all its shots.

Trigger and windows
-------------------

The host drives ``laser_trig`` and the ADC buses so that they are stable at
each rising edge of ``adc_clk``. ``laser_trig`` stays high and low for at least
two ``adc_clk`` cycles each. Let *E* be the edge at which ``laser_trig``
is sampled high after it was sampled low. The edge detector resets to the
high state, so after a core reset the trigger must first be sampled low, and a
trigger that is already high when the reset ends is not taken.
``laser_trig`` is first sampled at the third ``adc_clk`` edge after ``rst_n``
rises, and a trigger high there is not taken.

The trigger is accepted when, at edge *E* + 2, ``CTRL.enable`` is 1, BIST is
not running and capture is not busy. Otherwise it is ignored, and it is
counted in ``TRIG_IGNORED`` only if ``CTRL.enable`` is 1 at edge *E* + 2. A
trigger that arrives while the chip is disabled is not counted, because the
laser keeps firing while the instrument is idle. For an accepted trigger, with measurement delay *Dm* and
reference delay *Dr* as taken at the frame's first shot:

- measurement bin *k* (0 to 2,047) takes the sample on ``adc_meas`` at edge
  *E* + 3 + *Dm* + *k*;
- reference bin *k* (0 to 255) takes the sample on ``adc_ref`` at edge
  *E* + 3 + *Dr* + *k*;
- capture is busy from edge *E* + 2 to edge *L* = *E* + 3 +
  max(*Dm* + 2,047, *Dr* + 255), both included.

So the shortest trigger period at which no trigger is ignored is
max(*Dm* + 2,049, *Dr* + 257) cycles, and one cycle more for a trigger that is
not synchronous to ``adc_clk``.

Each sample has its channel's offset subtracted, as a 13-bit result. The first
shot of a frame writes the bins and every later shot adds to them. A frame
holds ``SHOTS`` accepted shots. Its last sample is taken at edge *L* of its
last shot, called the frame end *F*.

Frames, overruns and latency
----------------------------

A frame whose end *F* lies fewer than R = 10,240 cycles after the end of the
last frame that was kept is an overrun. It is dropped: it is not processed or
reported, the measurement and reference buffers do not swap, ``OVERRUNS``
counts it, and the next report's overrun flag is set. The next accepted
trigger starts a new frame. The shortest frame is therefore R cycles from end
to end. The first frame after a core reset is always kept.

Clearing ``CTRL.enable`` drops a frame that is open, without a report; the
next accepted trigger starts a new frame.

The report of a kept frame is driven from edge *F* + R: ``host_valid`` and the
first word change right after that edge, and the host samples them at edge
*F* + R + 1. The words follow at one a cycle with ``host_valid`` high, and
``host_valid`` is low between reports. R is the same for every frame, so the
telescope servo can predict on it.

Report format
-------------

A report has 118 words of 16 bits, in this order.

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - 0xED5A
   * - 1
     - frame number, counting kept frames from 0 after a core reset
   * - 2
     - bit 15 an overrun was dropped since the previous report; bits 11..8
       candidate count (0 to 8); bits 4..0 track count (0 to 16)
   * - 3
     - fit start, cycles from *F* to the cycle in which the correlator takes
       the candidates: 1,536 from revision 0x04, 1,088 before
   * - 4
     - fit cycles, the length of the pass schedule, which starts 24 cycles
       after the fit start
   * - 5
     - reference position, 1/64 bin, two's complement
   * - 6 to 53
     - eight candidate records of six words, in candidate order
   * - 54 to 117
     - sixteen track records of four words, in slot order

Candidate record (all zero for an invalid candidate):

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - bit 15 valid; bits 14..13 class (0 prism, 1 foil, 2 background); bits
       12..8 exponent; bits 7..0 best lag, two's complement
   * - 1
     - bits 10..0 candidate bin
   * - 2, 3
     - fit score bits 31..16, 15..0
   * - 4, 5
     - range bits 31..16, 15..0, 1/64 bin, two's complement

Track record (all zero for a free slot):

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - bit 15 valid; bits 3..0 score
   * - 1, 2
     - range bits 31..16, 15..0, 1/64 bin
   * - 3
     - range rate, 1/64 bin per frame, two's complement

History
-------

After each kept frame the eight candidate records are written to the history
memory at entries 8 (*n* mod 32) + *c*, where *n* is the frame number and *c*
the candidate index, so the last 32 frames can be read back. An entry holds
bit 63 valid, bits 62..61 class, bits 60..56 exponent, bits 55..45 candidate
bin, bits 44..21 range bits 23..0, and bits 20..0 fit score bits 31..11.
Entries of frames not yet written read as whatever the memory held.

Memory BIST
-----------

BIST tests all nine macros with a March C- algorithm (write 0 up; read 0 and
write 1 up; read 1 and write 0 up; read 0 and write 1 down; read 1 and write
0 down; read 0 down) with all-zero and all-one words, through the macros'
BIST ports, all macros at once. On the two-port macros the writes use port B
and the reads port A. A march takes about 10,300 cycles and destroys the memory
contents, templates included. Release 1.5 has seven macros. Its
single-port measurement buffers are written and read on their one port, one
access a cycle as before, and each half of a word has its own fail flag.

- ``CTRL.bist_start`` starts a run while ``STATUS`` bits 0 to 3 read 0, and
  is ignored otherwise. ``STATUS`` and ``BIST_RESULT`` show busy, done and
  the fail flags.
- A rising edge of ``bist_mode`` starts a run too, and so does ``bist_mode``
  held high when a core reset ends, so a tester can hold the pin and pulse
  ``rst_n`` to run BIST again. While ``bist_mode`` is
  high the host pins show BIST: ``host_valid`` is the done flag,
  ``host_data[8:0]`` the fail flags and ``host_data[15]`` busy, the other bits
  0. Report words that fall while ``bist_mode`` is high are lost, and a
  report that ``bist_mode`` covers in part is seen in part.
- A run starts at the edge that sets BIST busy (``STATUS`` bit 3) and
  clears done and the fail flags. From that edge until busy falls, a trigger
  whose edge *E* + 2 falls there is ignored, and ring accesses to the
  memory windows are answered ``11``. An access that the core took before it completes
  as usual. A frame whose last shot ends at the edge before that edge or
  later is dropped without a report, as when ``CTRL.enable`` is cleared, and the shot in
  progress completes. A frame that had already ended is processed and
  reported on its schedule and updates the tracker, and ``FRAMES`` counts
  its report even when ``bist_mode`` hides it. A run leaves the tracker as
  it is.
- The march begins two cycles after the first cycle in which capture and
  processing are idle, the accumulator has written its last bins and no
  ring access to a memory is in progress, so at once when the units are
  idle at the start. It waits for a shot in progress, whose last writes
  come up to five cycles after its edge *L*, for a frame in processing until
  its report ends at *F* + R + 117, and for a waiting ring access up to 66
  cycles more. Busy falls eight or more cycles after ``BIST_EN`` falls.
  In releases 1.0 to 1.4 the march begins two cycles after the start
  whatever the units do, so a run from the pin during a shot or a fit meets
  their accesses and its result and the frame are not reliable. On those
  releases BIST is run only while ``STATUS`` bits 0 to 3 read 0.

Scan
----

With ``test_mode`` high every register is clocked from ``scan_clk``. Eight
chains run from ``scan_in[i]`` (pad ``adc_meas[i]``) to ``scan_out[i]`` (pad
``host_data[i]``). In ``shift`` a two-bit slot counter on ``scan_clk`` advances
every cycle and each scan-clock edge clocks one of four groups, group 0 first.
Each chain visits the groups in the order 3, 2, 1, 0 from ``scan_in`` to
``scan_out``, so the tester presents one bit per chain every four
``scan_clk`` cycles and a chain of *n* registers needs 4 *n* cycles to load.
The slot counter is held at 0 while ``scan_en`` is low. In ``capture`` every
register is pulsed once per ``scan_clk`` edge whose functional clock enable
is high.

Revisions
---------

The revision field of ``ID`` (bits 15..8) tells the revisions apart. Ports,
clocks, modes, latency, report format, scan chains and every other register
are the same in all of them.

.. list-table::
   :header-rows: 1

   * - revision
     - releases
     - ``ID``
     - differences from the revision before
   * - 0x01
     - 1.0, 1.1
     - 0xED0A01\ *LL*
     - first revision; ``TRIG_IGNORED`` also counts triggers that arrive
       while ``CTRL.enable`` is 0
   * - 0x02
     - 1.2, 1.3, 1.4
     - 0xED0A02\ *LL*
     - ``TRIG_IGNORED`` counts only triggers ignored while ``CTRL.enable``
       is 1, so that it shows the shots lost to a busy capture or to BIST
       and no longer saturates while the instrument is idle
   * - 0x03
     - 1.6
     - 0xED0A03\ *LL*
     - a candidate whose nearest neighbouring maximum is stronger is fitted
       on its own echo (Bhiwandi-EDM specification, section Lane samples); a BIST run
       waits until the units are idle and drops an open frame (section
       Memory BIST); a buffer read waits until the accumulator has written
       the shot's last bins (section Register map)
   * - 0x04
     - 1.5, 1.7
     - 0xED0A04\ *LL*
     - every bin of a candidate's window that is stronger than its peak
       bounds its fits, not only the nearest maximum (Bhiwandi-EDM
       specification, section Lane samples); the fits start at *F* + 1,536,
       which report word 3 gives

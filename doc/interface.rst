Mangabey-POS interface
======================

Mangabey-POS receives gamma-camera events as 34-byte frames on a source-synchronous input bus, computes the position and energy of each event by maximum-likelihood Newton steps against response tables, and sends one 64-bit record per event on a forwarded-clock output bus. A serial register ring on its own clock loads the tables, sets the step count, holds the engine in reset and runs the temperature sensor.

This document gives everything that is seen at the pads and in the ring registers. The arithmetic of the engine is given in the plan (section Arithmetic), and the Python reference model in ``model/`` follows it bit for bit.

Pads
----

Every input is sampled on the rising edge of its clock. Times are at the pads.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 117.5 MHz (8.51 ns); scan clock in test mode
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
   * - ``evt_in_clk``
     - in
     -
     - event input clock, 100 MHz, asynchronous to ``clk``
   * - ``evt_in_data[7:0]``
     - in
     - ``evt_in_clk``
     - frame bytes; ``evt_in_data[3:0]`` are the scan inputs in test mode
   * - ``evt_in_frame``
     - in
     - ``evt_in_clk``
     - high for every byte of a frame
   * - ``evt_in_busy``
     - out
     - ``evt_in_clk``
     - the chip cannot take a whole frame
   * - ``evt_out_clk``
     - out
     - forwarded
     - ``clk`` divided by 2
   * - ``evt_out_data[7:0]``
     - out
     - ``evt_out_clk``
     - record bytes; ``evt_out_data[3:0]`` are the scan outputs in test mode
   * - ``evt_out_frame``
     - out
     - ``evt_out_clk``
     - high for every byte of a record
   * - ``ring_clk``
     - in
     -
     - ring and sensor clock, 10 MHz at most, asynchronous to both other clocks, and free to stop between edges outside ``rst_n``
   * - ``ring_in``
     - in
     - ``ring_clk``
     - serial ring input
   * - ``ring_update``
     - in
     - ``ring_clk``
     - executes the command held in the ring
   * - ``ring_out``
     - out
     - ``ring_clk``
     - serial ring output
   * - ``alert``
     - out
     - ``ring_clk``
     - sensor code at or above its threshold, or an unmasked error flag set
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable; must be 0 in functional mode
   * - ``test_mode``
     - in
     - static
     - selects scan; must be 0 in functional mode

The sensor supply has its own pad pair, AVDD and AVSS, on the south side.

Timing at the pins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - budget
   * - ``evt_in_data``, ``evt_in_frame``
     - rising ``evt_in_clk``
     - input delay 4.5 ns max, 1.0 ns min
   * - ``evt_in_busy``
     - rising ``evt_in_clk``
     - output delay 3.0 ns max (sender's setup), -1.0 ns min (sender's hold), into 10 pF
   * - ``evt_out_data``, ``evt_out_frame``
     - rising ``evt_out_clk``
     - output delay 7.5 ns max, -1.0 ns min, into 10 pF
   * - ``ring_in``, ``ring_update``
     - rising ``ring_clk``
     - input delay 45 ns max, 0 ns min
   * - ``ring_out``, ``alert``
     - rising ``ring_clk``
     - output delay 50 ns max, 0 ns min, into 5 pF
   * - every input in test mode (``scan_en`` and the scan inputs ``evt_in_data[3:0]`` among them)
     - rising ``clk`` at 40 ns
     - input delay 10 ns max, 2 ns min
   * - every output in test mode (the scan outputs ``evt_out_data[3:0]`` among them)
     - rising ``clk`` at 40 ns
     - output delay 10 ns max, 0 ns min, loads as in operation

Inputs are driven with a 0.5 ns transition at the pads.

Event input
-----------

A frame is 34 bytes on consecutive rising edges of ``evt_in_clk`` with ``evt_in_frame`` high throughout. Bytes are paired into 17 words, low byte first: the time tag, then the counts of channels 0 to 15. Counts are unsigned 16-bit integrals.

The sender may start a frame (drive the first byte with ``evt_in_frame`` high) only when both hold:

* ``evt_in_frame`` has been low for at least 4 cycles since the last byte of the previous frame;
* ``evt_in_busy``, sampled at the rising edge before the first byte is driven, was low.

``evt_in_busy`` is only meaningful at that sample. It rises within 3 cycles after the first byte of a frame is sampled, stays high while the frame runs and at the 3 rising edges after its last byte, and falls once the FIFO has room for another whole frame (17 words) with the running frame counted. It is also high while the chip or the engine is in reset, and after either reset ends it falls no earlier than the fifth rising edge of ``evt_in_clk``, because the release passes a two-flop synchronizer and the FIFO pointers must be seen empty first.

``evt_rx`` writes each frame into the 32-word FIFO at a local address and makes the words visible to the engine only at the frame's end. A frame is dropped, with all of its words discarded, when

* it is longer or shorter than 34 bytes (STATUS.LENGTH_ERROR is set);
* it starts with fewer than 17 words free in the FIFO, as when the sender ignores ``evt_in_busy`` (STATUS.OVERRUN is set);
* it is already running when the event input leaves reset (no flag).

A frame dropped for OVERRUN sets no LENGTH_ERROR.

Dropped frames never shift later frames: the next good frame is processed normally. ``evt_in_clk`` must run from before the release of ``rst_n`` and of the engine reset until ``evt_in_busy`` has fallen, and for 3 rising edges after the last byte of every frame, because the busy flag and the FIFO pointers both need its edges.

Engine
------

Each accepted frame is loaded into a free context, seeded at the centroid and refined by the set number of Newton steps (register STEPS). With ``EVENTS_IN_FLIGHT`` contexts the engine completes one event every 128 core cycles when frames are waiting and STEPS is 4. Records leave in frame arrival order. A frame whose counts all are zero runs through the same number of steps with its updates suppressed, so it keeps its place in the order.

Record output
-------------

``evt_out_clk`` is ``clk`` divided by 2 by a register on the falling edge of ``clk``. Data and frame change on the rising edge of ``clk`` that falls in the high phase of ``evt_out_clk``, about 4.26 ns after its rising edge. The receiver samples on the rising edge of ``evt_out_clk``. ``evt_out_clk`` is held low while the chip or the engine is in reset.

A record is 8 bytes with ``evt_out_frame`` high, least significant byte first. Between records ``evt_out_frame`` is low for at least 8 cycles of ``evt_out_clk``. ``evt_out_data`` is 0 while ``evt_out_frame`` is low.

.. list-table:: Record
   :header-rows: 1

   * - bits
     - field
     - format
   * - 63:52
     - x
     - U4.8, node units
   * - 51:40
     - y
     - U4.8, node units
   * - 39:24
     - energy
     - U4.12, summed counts over summed interpolated mean
   * - 23:8
     - tag
     - the frame's time tag
   * - 7:0
     - flags
     - see below

.. list-table:: Record flags
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ZERO
     - the counts sum to zero; energy is 0 and every update is suppressed
   * - 1
     - SINGULAR
     - a step was not taken because its determinant was zero or negative
   * - 2
     - STEP_CLAMP
     - a step was clamped to one node pitch in x or y
   * - 3
     - EDGE
     - the seed or an update was clamped at the edge of the grid
   * - 4
     - COUNT_SAT
     - a count was 65535
   * - 5
     - ENERGY_SAT
     - the energy saturated at 65535
   * - 7:6
     -
     - 0

Register ring
-------------

The ring is an 80-bit shift register on ``ring_clk``. On each rising edge with ``ring_update`` low it shifts one bit: ``ring_in`` enters at bit 79 and ``ring_out`` shows bit 0, so a word is sent least significant bit first. On a rising edge with ``ring_update`` high, the 80 bits are taken as a command and executed, and the shift register is loaded with the response. A command therefore needs 80 shift cycles and one update cycle.

.. list-table:: Command
   :header-rows: 1

   * - bits
     - field
   * - 79:76
     - operation
   * - 75:64
     - address
   * - 63:0
     - data

.. list-table:: Operations
   :header-rows: 1

   * - code
     - operation
     - action
   * - 0
     - NOP
     - none
   * - 1
     - REG_WRITE
     - register ``address[3:0]`` takes ``data[15:0]``
   * - 2
     - REG_READ
     - the response to the next update carries register ``address[3:0]``
   * - 3
     - TABLE_WRITE
     - node ``address`` takes ``data``
   * - 4
     - TABLE_READ
     - the response carries node ``address`` once PENDING is clear
   * - 5 to 15
     - reserved
     - none, as NOP

The response loaded at an update reports the commands before it, not the one just executed.

.. list-table:: Response
   :header-rows: 1

   * - bits
     - field
   * - 79
     - PENDING: a table command is still crossing to the core
   * - 78
     - ERROR: the last table command was refused
   * - 77:76
     - 0
   * - 75:64
     - address of the last REG_READ or table command
   * - 63:0
     - its data: the register as it was at the REG_READ (zero extended), the node read (0 while PENDING is set and after a refused TABLE_READ), or the data of a TABLE_WRITE, accepted or refused

A table address is {channel[3:0], node row[3:0], node column[3:0]}. A table command is refused, sets ERROR and STATUS.TABLE_ERROR and is not carried out when the engine reset bit is set or another table command is pending. A table command crosses to ``clk`` and completes within 12 core cycles, so it is always finished when the next command can arrive at the nominal ring clock. The answer returns through a two-flop synchronizer, so an update at the fourth ``ring_clk`` edge after completion or later reads PENDING 0. Table writes and reads use a cycle in which the engine does not read the addressed macro, so they never stall the engine.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0
     - CONTROL
     - 0
     - rw
     - 0
     - ENGINE_RESET: holds the engine (``clk`` and ``evt_in_clk`` logic) in reset
   * - 1
     - STEPS
     - 2:0
     - rw
     - 4
     - Newton steps per event; 0 is taken as 1. The engine takes it only while in reset.
   * - 2
     - SENSOR_CTRL
     - 0, 2:1
     - rw
     - 0
     - START (bit 0, reads back 0, a write of 1 starts a conversion), SEL (bits 2:1)
   * - 3
     - SENSOR_DATA
     - 9:0, 15
     - ro
     - 0
     - CODE of the last conversion, DONE (bit 15) once it has ended
   * - 4
     - THRESHOLD
     - 9:0
     - rw
     - 1023
     - alert threshold for CODE
   * - 5
     - STATUS
     - 2:0
     - ro
     - 0
     - LENGTH_ERROR (0), OVERRUN (1), TABLE_ERROR (2); sticky, cleared when ENGINE_RESET is set; a table command refused while it is set sets TABLE_ERROR again
   * - 6
     - ALERT_MASK
     - 2:0
     - rw
     - 0
     - a STATUS bit raises ``alert`` only where its mask bit is 1

Writes to read-only registers and to addresses 7 to 15 are ignored; reads of addresses 7 to 15 return 0.

``alert`` is high while DONE is set and CODE is at or above THRESHOLD, or while a STATUS bit and its mask bit are both set. It is a ``ring_clk`` register, one cycle behind DONE, CODE, THRESHOLD, ALERT_MASK and STATUS. ``evt_rx`` sets OVERRUN at the first ``evt_in_clk`` edge after the one that samples a frame's first byte, and LENGTH_ERROR at the second edge after the one that samples its last byte. Both pass a two-flop synchronizer into ``ring_clk``, so they reach STATUS by the third ``ring_clk`` edge after they are set, and leave it by the third edge after ENGINE_RESET is set.

Temperature sensor
~~~~~~~~~~~~~~~~~~

A write of START = 1 starts a conversion with the select SEL: ``start`` is high for one ``ring_clk`` cycle and DONE clears. The sensor raises ``done`` some cycles later with the 10-bit code, which the ring captures into SENSOR_DATA at the rising edge of ``done``, so ``done`` may be a pulse or a level. START while a conversion runs is ignored by the sensor.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n`` low
     - everything
     - a conversion running in the sensor, which sets DONE and CODE if its ``done`` rises at the fourth ``ring_clk`` edge after the pin rises or later; one whose ``done`` rises earlier may be lost
     - 300 ns with ``clk``, ``evt_in_clk`` and ``ring_clk`` running
   * - CONTROL.ENGINE_RESET set
     - the engine: ``evt_rx``, FIFO, loader, contexts, scheduler, datapath, record output, STATUS
     - the ring, its registers, the sensor interface and the tables
     - 3 cycles of ``clk`` and of ``evt_in_clk``; any two ring updates are further apart at the nominal ring clock

``rst_n`` is applied asynchronously and released through a synchronizer in each clock domain, so each domain leaves reset within 3 of its own cycles after the pin rises. The engine reset is applied and released the same way in the ``clk`` and ``evt_in_clk`` domains.

While the engine is in reset, ``evt_in_busy`` is high, no frame is accepted, ``evt_out_frame`` and ``evt_out_data`` are low and table commands are refused. The ring clears its command toggle and answer synchronizer while ENGINE_RESET is set, so both ends restart from the same state. A table command pending when ENGINE_RESET is set may or may not have been carried out and reports ERROR.

The first access after a reset ends is served normally: a frame starting on the first ``evt_in_clk`` edge after the busy flag falls, and a ring command whose update is the first ``ring_clk`` edge after the ring leaves reset.

The response tables are not cleared by either reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - table write and engine read of the same node in one step
     - the step uses either the old or the new record; the order is free
   * - table read and engine read of one macro
     - the table read waits for a free cycle of that macro; the engine is never stalled
   * - table command and engine reset
     - refused with ERROR while ENGINE_RESET is set; one pending at the set may or may not be carried out
   * - frame start and ``evt_in_busy`` high
     - accepted if 17 words are free, else dropped with OVERRUN
   * - frame start and engine reset
     - the frame is ignored; a frame running at the release is ignored up to its end
   * - STEPS written while the engine runs
     - the engine keeps the value it took in its last reset; the new one applies after the next engine reset
   * - START and a running conversion
     - START is ignored
   * - START and the end of a conversion in one ``ring_clk`` cycle
     - a new conversion starts or START is ignored; the order is free

Test mode
---------

With ``test_mode`` high, ``clk`` drives all clock trees, each domain's reset comes straight from ``rst_n``, and four scan chains run from ``evt_in_data[3:0]`` to ``evt_out_data[3:0]``. ``scan_en`` high selects shift at up to 25 MHz. The falling-edge divider register is the first flop of its chain, right after the scan input, so that it does not hide the flop before it.

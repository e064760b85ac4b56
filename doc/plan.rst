Mangabey-POS plan
=================

Mangabey-POS positions gamma-camera events from the 16 channel integrals of one SiPM module. The engine starts each event at the centroid of its counts and refines it by maximum-likelihood Newton steps (Fisher scoring) against per-channel response tables held in eight SRAMs. The chip is one flat level named ``mangabey`` on IHP SG13G2, with 48 pads, eight RM_IHPSG13_1P_512x64_c2_bm_bist macros and the temperature sensor ``temp_sensor`` as a black box. The core clock is 117.5 MHz (8.51 ns), and the engine completes one event every 128 core cycles (0.918 M events/s).

The ports, registers, frames and records are specified in the interface document (Mangabey-POS interface). This document gives the arithmetic, the units and their schedule, the clocking, the floorplan and the budgets.

Arithmetic
----------

All values are integers. ``a >> k`` on a signed value is an arithmetic shift (floor), ``sat(v, lo, hi)`` limits v to [lo, hi], and ``clamp`` is the same with a flag. The reference model in ``model/mangabey_model.py`` implements this section.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - count n
     - U16
   * - node record
     - {mu U16 [63:48], gx S16 [47:32], gy S16 [31:16], rmu U16 [15:0]}
   * - position x, y
     - U4.12 in node units; x runs along node columns, y along node rows
   * - blend weights
     - U0.8 (the fraction of the position)
   * - energy
     - U4.12

mu is the mean response of the channel at the node, gx and gy its slopes per node pitch, and rmu the reciprocal of the mean scaled by 2^22 (saturated at 65535). The tables are written by the host, and the engine places no condition on their contents.

Cell and fraction
~~~~~~~~~~~~~~~~~

A position lies in [0, 61424], so that its cell is ``(y >> 12, x >> 12)`` with row and column from 0 to 14, and its fractions ``fx = (x >> 4) & 255`` and ``fy = (y >> 4) & 255``. The four corners of the cell (r, c) are the nodes (r, c), (r, c+1), (r+1, c) and (r+1, c+1), named 00, 01, 10 and 11.

Seed
~~~~

With channel k at column ``k mod 4`` and row ``k div 4`` of the sensor array::

    SN  = sum n_k
    SCX = sum n_k * (k mod 4)
    SCY = sum n_k * (k div 4)
    seeddiv(a, d) = 65535                             if d = 0
                  = min(65535, floor(a * 16384 / d))  otherwise
    x0 = clamp(6144 + seeddiv(SCX, SN), 0, 61424)
    y0 = clamp(6144 + seeddiv(SCY, SN), 0, 61424)

A clamp of the seed sets EDGE. A frame with SN = 0 therefore starts at (61424, 61424) with EDGE set.

Interpolation of one channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each field F of the record (mu, gx, gy, rmu, signed where the format is)::

    blend(F) = ((F00 * (256 - fx) + F01 * fx) * (256 - fy)
              + (F10 * (256 - fx) + F11 * fx) * fy) >> 16

    m   = blend(mu)        U16
    gxi = blend(gx)        S16
    gyi = blend(gy)        S16
    rm  = blend(rmu)       U16

    t   = sat(((n * rm) >> 10) - 4096, -4096, 32767)     (n/m - 1) in S3.12
    gxs = sat((gxi * rm) >> 10, -32768, 32767)
    gys = sat((gyi * rm) >> 10, -32768, 32767)

    sx  = t * gxi          sy  = t * gyi
    ixx = gxi * gxs        ixy = gyi * gxs        iyy = gyi * gys

Over the 16 channels of a step the interpolator forms the six sums SX, SY, IXX, IXY, IYY (signed, 40 bits) and SMU = sum m (unsigned, 20 bits).

Newton update
~~~~~~~~~~~~~

The sums are normalized by one common shift: k is the smallest value for which SX, SY, IXX, IXY and IYY shifted right by k all lie in [-2^17, 2^17 - 1], and sx, sy, ixx, ixy, iyy are the shifted values. Then::

    det = ixx * iyy - ixy * ixy
    nx  = iyy * sx - ixy * sy
    ny  = ixx * sy - ixy * sx

    stepdiv(a, d) = sign(a) * 4096                      if |a| >= d   (sets STEP_CLAMP)
                  = sign(a) * floor(|a| * 4096 / d)     otherwise

If det <= 0 the step is not taken and SINGULAR is set. Otherwise ``dx = stepdiv(nx, det)``, ``dy = stepdiv(ny, det)`` and::

    x' = clamp(x + dx, 0, 61424)
    y' = clamp(y + dy, 0, 61424)

with EDGE set by either clamp. For a frame with SN = 0 the steps are run and their results discarded: the position stays at the seed and no step sets a flag.

Energy and record
~~~~~~~~~~~~~~~~~

After the last step, with SMU the sum of the last step's interpolation::

    energy = 0                                   if SN = 0
           = 65535 (ENERGY_SAT)                  if SMU = 0, or SN * 4096 / SMU >= 65535
           = floor(SN * 4096 / SMU)              otherwise

The record carries ``x >> 4`` and ``y >> 4`` of the final position (U4.8), the energy, the tag and the flags, as the interface document gives. COUNT_SAT is set when any count is 65535. Flags gather over the seed and every step of the event.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``mangabey``
     -
     - pad cells, test clock muxes, scan pad muxes, ``mangabey_core``, ``temp_sensor``
   * - ``mangabey_core``
     -
     - the units below and their reset synchronizers
   * - ``evt_rx``
     - ``evt_in_clk``
     - capture registers, byte pairing, length check, FIFO write side that publishes whole frames, ``evt_in_busy``
   * - ``event_fifo``
     - both
     - 32 x 16 storage, Gray pointers crossing both ways through ``sync_2ff``
   * - ``event_loader``
     - ``clk``
     - reads 17 words per frame into the next context in rotation, forms SN, SCX, SCY, asks for the seed divide
   * - ``context_store``
     - ``clk``
     - ``EVENTS_IN_FLIGHT`` contexts: tag, counts, position, step index, SN, flags
   * - ``step_scheduler``
     - ``clk``
     - slot rotation, channel walk, corner addresses, table access in free macro cycles
   * - ``sram_512x64``
     - ``clk``
     - the macro, its address and control register, its 64-bit read register behind a clock gate, tie-offs
   * - ``interpolator``
     - ``clk``
     - half select, corner permutation, blend, score and Fisher terms, the six sums
   * - ``newton_solver``
     - ``clk``
     - normalization, determinant and numerators on one 18 x 18 multiplier, step, clamp, seed and energy divides
   * - ``divider``
     - ``clk``
     - unsigned restoring divider retiring two quotient bits per cycle, both steps decided in parallel from r - d, 2r + q - d and 2r + q - 3d (three copies)
   * - ``record_out``
     - ``clk``
     - 64-bit record buffer, byte serializer, ``evt_out_clk`` divider
   * - ``ring_ctrl``
     - ``ring_clk``
     - register ring, table command toggle, sensor control, status, ``alert``
   * - ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``
     -
     - wrappers around sg13g2_slgcp_1, sg13g2_mux2_1 and flip-flops

Memories
~~~~~~~~

Node (R, C) of channel k lies in bank ``2 * R[0] + C[0]``, half ``k[3]``, at macro address ``{k[2:0], R[3:1], C[3:1]}``. The macro of bank b and half h is ``u_sram[2 * b + h]``. For a cell (r, c) the corner (r + dr, c + dc) is in bank ``2 * (r[0] ^ dr) + (c[0] ^ dc)``, so one read in each of the four banks of the channel's half returns all four corners.

A channel is read every other cycle and a half only during its eight channels, so every macro has a free cycle at least every other cycle. Table commands from the ring use these cycles.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``clk``
     - pad ``clk``, northernmost on the west side
     - 8.51 ns
     - core; 40 ns in the test modes
   * - ``evt_in_clk``
     - pad ``evt_in_clk``, north
     - 10 ns
     - event input, asynchronous to ``clk``
   * - ``ring_clk``
     - pad ``ring_clk``, west
     - 100 ns
     - ring and sensor, asynchronous to both
   * - ``evt_out_clk``
     - generated at port ``evt_out_clk``
     - 17.02 ns
     - ``clk`` divided by 2 on its falling edge

The divide-by-2 register in ``record_out`` runs on the falling edge of ``clk`` and drives the ``evt_out_clk`` pad through a kept buffer, on whose output the generated clock is defined. The output data registers update on the rising edge of ``clk`` while the divider's output is high, so the data changes 4.26 ns after each rising edge of ``evt_out_clk``. The timer sees a launch on every rising edge of ``clk``, so the constraints carry a setup multicycle of 2 and a hold multicycle of 1 from these registers to the ``evt_out_data`` and ``evt_out_frame`` ports. The testbench checks in every run that the data changes only in the enabled phase.

Clock-domain crossings use ``sync_2ff`` only. The FIFO passes Gray pointers both ways, and its words are qualified by the synchronized write pointer, which advances only when a whole good frame has been written. Ring table commands cross to ``clk`` as a toggle with held data, and the core answers with a toggle and held read data. The STATUS flags cross to ``ring_clk`` as levels. STEPS is a static crossing: the engine takes it only while in reset.

The pad reset ``rst_n`` is asserted asynchronously and released through a ``reset_sync`` in each domain. CONTROL.ENGINE_RESET resets the ``clk`` and ``evt_in_clk`` domains together through their own ``reset_sync``, so both FIFO pointers clear at once. In test mode each domain's reset comes straight from ``rst_n``.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
     - purpose
   * - ``func``
     - test_mode 0, scan_en 0
     - all four above
     - operation
   * - ``shift``
     - test_mode 1, scan_en 1
     - ``clk`` at 40 ns on all trees
     - scan shift
   * - ``capture``
     - test_mode 1, scan_en 0
     - ``clk`` at 40 ns on all trees
     - scan capture, with the former crossings timed as synchronous paths

Scan uses four chains stitched by location and balanced to within one flop, from ``evt_in_data[3:0]`` to ``evt_out_data[3:0]`` in test mode. Clock gates take ``scan_en`` on their test enable. The falling-edge divider register is the first flop of its chain, because a falling-edge flop placed after rising-edge flops takes the bit that the flop before it has just captured. No chain ends on the first stage of a synchronizer.

Pads
----

.. list-table::
   :header-rows: 1

   * - side
     - signal pads
     - supply pads
     - cells
   * - north
     - ``evt_in_clk``, ``evt_in_data[7:0]``, ``evt_in_frame``, ``evt_in_busy``
     - VDD, VSS, IOVDD, IOVSS
     - sg13g2_IOPadIn, sg13g2_IOPadOut16mA for ``evt_in_busy``
   * - east
     - ``evt_out_clk``, ``evt_out_data[7:0]``, ``evt_out_frame``
     - VDD, VSS, IOVDD, IOVSS
     - sg13g2_IOPadOut16mA
   * - west
     - ``clk`` (northernmost), ``rst_n``, ``ring_clk``, ``ring_in``, ``ring_update``, ``ring_out``, ``scan_en``, ``test_mode``, ``alert``
     - VDD, VSS, IOVDD, IOVSS
     - sg13g2_IOPadIn, sg13g2_IOPadOut4mA for ``ring_out`` and ``alert``
   * - south
     -
     - VDD, VSS, IOVDD, IOVSS, AVDD, AVSS
     - supply cells, sg13g2_IOPadAnalog for AVDD and AVSS beside the sensor

Pads stand at a 90 um pitch. The order on each side is:

.. list-table::
   :header-rows: 1

   * - side
     - order
   * - north, west to east
     - VDD, IOVSS, ``evt_in_frame``, ``evt_in_data[0]`` to ``[3]``, ``evt_in_clk``, ``evt_in_data[4]`` to ``[7]``, ``evt_in_busy``, IOVDD, VSS, centered on the core's center column
   * - east, south to north
     - VDD, IOVSS, ``evt_out_frame``, ``evt_out_data[7]`` to ``[0]``, ``evt_out_clk``, IOVDD, VSS, centered on the core
   * - west, north to south
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_in``, ``ring_update``, ``ring_out``, ``scan_en``, ``test_mode``, ``alert``, VDD, IOVSS, IOVDD, VSS
   * - south
     - AVDD and AVSS under the sensor's pins; VDD, VSS, IOVDD and IOVSS spread along the rest

``evt_in_clk`` sits among its data pads, and ``clk`` leads the west side so that its trunk starts at the northwest corner. Each side has its own core and I/O supply pair.

Schedule
--------

The interpolator takes one channel every two cycles, so a Newton step of 16 channels fills a 32-cycle slot. Slots rotate over the contexts in a fixed order, so a context gets one slot in every ``EVENTS_IN_FLIGHT`` x 32 cycles. With four steps an event holds its context for four slots, and the engine completes one event every 128 cycles when every slot is used.

``EVENTS_IN_FLIGHT`` is 3. The first synthesis gave 41,701 cells at 3 contexts before scan (run ``synth-1`` in ``runs/``), and every further context adds cells, so 3 is the allowed value (3, 4 or 5) nearest the planned 32,000 cells. The count stays above the plan because the interpolator's blend and product pipeline took about 17,600 cells against an estimate of 9,000.

One channel of one step passes these stages, counted from the cycle in which the scheduler's address register holds its corner addresses.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - corner addresses of the four banks in ``step_scheduler``
   * - 1
     - address registered in each ``sram_512x64`` beside the macro pins
   * - 2
     - SRAM read
   * - 3
     - read registers hold the four corners (``chan_valid``)
   * - 4
     - half select registered in the interpolator
   * - 5
     - corner swap and row differences registered
   * - 6
     - row blend products and corrected near terms registered
   * - 7
     - row blend sums registered
   * - 8
     - row swap and column differences registered
   * - 9
     - column blend products and corrected near terms registered
   * - 10
     - column blend sums registered
   * - 11
     - blend results selected into the multiplier operand registers
   * - 12 to 16
     - the first three products (n x rm, gx x rm, gy x rm) registered; t, gxs and gys saturated from the registered products into operand registers; the five further products registered; the six sums
   * - 16 to 32
     - normalization, determinant and numerators on the 18 x 18 multiplier, the two step divides, clamp and new position

Stages 5 to 11 take rmu and gx in the cycle given and gy and mu in the cycle after, so a channel occupies each blend stage for two cycles. Each blend multiplier has its own weight register, and the column blend result is registered before the operand select, because the shared weight fan-out and the select after the multiply did not meet timing once placed. For the same reason every blend multiply is registered apart from its add. The correction for a negative difference is subtracted from the near term in the multiply stage, so the multiply stage holds the unsigned product alone.

The four shared 16 x 16 multipliers take each operand as a 17-bit signed number whose sign bit is set only for a signed operand. Every product is registered before its saturation, operand select or sum, because the product followed by the saturation and the select into the next operand register was the worst placed path (-1.532 ns, run ``place-4``). t and gxs are therefore ready two cycles after their multiply and gys three, and the products that use them take the third and fourth cycle of the channel: n x rm and gx x rm in its first cycle, gy x rm in its second, gx x t and gy x t in its third, and gx x gxs, gy x gxs and gy x gys in its fourth. The third and fourth cycles of one channel are the first and second of the next, which fills the four multipliers in every cycle. This relies on channels entering two or an even number of cycles apart, which holds because the scheduler issues channels only on odd slot cycles; the interpolator's assertion ``channel_parity`` checks it, and the datapath bench shows it firing on a vector file with one three-cycle gap. The interpolator's latency from ``chan_valid`` to ``sums_valid`` is 13 cycles.

The loader registers every FIFO word before it reaches the count write and the SN, SCX and SCY sums, because the FIFO's 32:1 read select followed by the sum adders did not meet timing once placed. A load therefore ends one cycle after its last word is taken.

The worst case is the turnover of a context. Counting from the cycle t0 in which the finishing event's last corner address of its last step is held, with frames waiting in the FIFO:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - t0+3
     - channel 15's corners in the read registers; the context's counts are free and the refill starts
   * - t0+16
     - the six sums of the last step are complete
   * - t0+18
     - the 17-word load ends and the seed divide is requested
   * - t0+33
     - the last update leaves the solver; the record is formed and the energy is ready
   * - t0+44
     - the seed returns; it waited for the step dividers to become idle
   * - t0+63
     - latest allowed return of the seed or of an update at 3 contexts
   * - t0+66
     - the next first address of this context, set by the slot rotation

A step update that is not the last returns at t0+33, 17 cycles after its sums. A running seed divide can delay it by up to 3 cycles, to t0+36, still inside the window. When frames arrive late the load ends between t0+36 and t0+72 and the seed returns by t0+83 at most, and the context then starts one rotation later, which costs no throughput because no frame was waiting. The core testbench at 3 contexts measures at most t0+16 for the sums, t0+33 for an update, t0+36 for the end of a load that meets the next rotation, t0+47 for its seed and t0+66 for the next first address. ``context_store`` holds an assertion on the return time of every update (``update_on_time``: no slot may start for a context that still waits for its update), and ``mangabey_core`` one on the spacing of records (``record_spacing``).

Floorplan
---------

The core is square and sized for 52% starting utilization, which counts the synthesized cell area, the macros and the sensor against the core area. Synthesis gives 650,272 um2 of cells (run ``place-6``), the eight macros take 1,200,819 um2 (784.48 x 191.34 um each) and the sensor 43,200 um2, so 52% needs a side of 1,908.6 um. The side goes to the nearest multiple of 30.24 um, which is a whole number of rows (3.78 um) and of placement sites (0.48 um), so it is 1,905.12 um and starting utilization is 52.2%. One step of 30.24 um moves utilization by about three points at this size. The pad ring adds 362.88 um on each side (pads of 180 um, bond pads of 70 um, 70 um of seal-ring clearance and a margin, rounded to the same grid), so the die is 2,630.88 um square.

Coordinates below are core coordinates.

.. list-table::
   :header-rows: 1

   * - object
     - place
     - orientation
   * - bank 0 (``u_sram[0]``, ``u_sram[1]``)
     - y 1,712.34, flush west and east
     - R0, pins south
   * - bank 1 (``u_sram[2]``, ``u_sram[3]``)
     - y 1,084.86
     - MX, pins north
   * - bank 2 (``u_sram[4]``, ``u_sram[5]``)
     - y 880.74
     - R0, pins south
   * - bank 3 (``u_sram[6]``, ``u_sram[7]``)
     - y 253.26
     - MX, pins north
   * - ``temp_sensor``
     - (1,639.68, 26.46), 25 um inside the southeast corner
     - R0, pins north

Rows are placed from the top edge down and snapped to the row pitch, so no macro overhangs the core. Every macro's pin edge faces a band. The two bands are 435.6 um high, the center column between the macros is 335.8 um wide, and the bottom strip under bank 3 is 253.3 um high. Placement blockages fill the spine beside the column, because the macros block Metal1 to Metal4 there and the column is the only vertical way through.

The hub (loader, context store, scheduler, interpolator and solver) is given a plus-shaped region of 1,049,610 um2: the center column and the inner 300 um of each band on both sides. The region is measured, not enforced, because the global placer diverges with a region that counts the fixed macros and legalization into it did not finish. Unconstrained placement forms the plus shape from the netlist's connectivity, and the run records give the share of hub cells inside it and its density.

The sensor's 25 um keep-out holds no cell and no core strap. AVDD and AVSS run on TopMetal2 from their south pads to the sensor's pins. The analog pad's core-side pin is on Metal2 and Metal3 only, so each strap starts with a 10 um via stack in the 12.9 um between the pad and the core ring, and both south ring segments are cut over the two straps with 5 um of clearance. The cut leaves the two ring halves joined through the other three sides and the TopMetal1 straps.

The power grid uses Metal1 rails, Metal5 straps across the macros' Metal4 supply pins and over the rows, TopMetal1 vertical and TopMetal2 horizontal straps, and a core ring fed from the four VDD and four VSS pads. The ring's VDD and VSS sides are 10 um wide, vertical on TopMetal1 and horizontal on TopMetal2, 5 um apart, with the outer side's outer edge 30 um from the core. The kit's rule TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um that runs more than 50 um alongside, which the sign-off DRC does not report, so ``make check-tm2-wide-space`` judges it on the GDS. Signals route on Metal2 to Metal5.

Clock tree
----------

The ``clk`` pad is the northernmost on the west side, far from the southeast macros, so the core clock gets a built trunk: buffers at even spacing from the pad into the west end of the north band, along the band to the center column and down the column to the core center. An H-tree then reaches a tap in each quarter of the two bands and one in the hub at the center. The tree builder works only below these taps. Each SRAM's clock pin shares a leaf buffer with the clock gate of its own read register, so the macro and its read register see the same arrival. Clock gates hang one level above the taps, which makes up for the gate's delay. After the tree is built, groups of sinks that arrive early at the slow corner get delay cells ahead of their entry pin until every group is within the skew tolerance of the latest one. The falling-edge divider takes its clock through an inverter on the feed of the nearest H-tree arm node, because the clk pad's falling edge is about 0.8 ns slower than its rising edge at the slow corner; the balance counts its rising edge from the falling edge of ``clk``. Its kept output buffer is upsized to buf_16 at placement, so that the ``evt_out_clk`` pad sees a sharp edge.

``evt_in_clk`` and ``ring_clk`` get their own trees below their test clock muxes. The plan is 2.6 ns of insertion at the slow corner against the 3.5 ns cap, and 0.45 ns of skew against 0.6 ns.

Timing budgets
--------------

All figures are at the slow corner.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - SRAM clock to read register
     - 6.6 ns access x 1.05 + 0.15 ns setup + 0.255 ns uncertainty = 7.34 ns of 8.51 ns, so the read register sits within 30 um of the macro's pins
   * - read register to interpolator
     - up to 1.5 mm from a west macro's far pin to the column, with the half select at the column mouth, about 3.5 ns
   * - hub to the wrapper's address register
     - up to 1.2 mm, about 2 ns; the short hop to the macro pins needs 0.85 ns (address) and 1.05 ns (data) of hold, met with delay cells
   * - arithmetic
     - at most one 16 x 16 or 18 x 18 multiply, or one divider iteration, between registers
   * - event input
     - 10 - 4.5 = 5.5 ns for pad, wire and clock tree difference
   * - event output
     - about 5.8 ns setup and 2.7 ns hold at the pins, with the multicycle
   * - clock insertion
     - pad 0.35 ns, trunk 1.0 ns, H-tree and leaves 1.25 ns, against a cap of 3.5 ns; skew 0.45 ns against 0.6 ns

Verification
------------

The reference model is bit-exact with the RTL and also writes the test cases (``model/generate_cases.py``): an analytic light-response table, a Cauchy-like spot around each channel's center with a baseline, and Poisson events drawn from it. The tables hold the mean response of a photopeak event, and the Newton steps assume that scale, so events far from it (scatter) are positioned with a bias. The testbench loads only the nodes that each run visits, through the ring. Runs other than the workload may clock the ring faster. The workload prints ``FIGURE cycles_per_event``, the mean core cycles between records after the warm-up, and ``FIGURE load_end_ns``, where its power window starts.

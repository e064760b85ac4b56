grade-1: the release 1.0 database timed against the 130 MHz constraints
======================================================================

What was run
------------

``make grade-endpoints GRADE_RUN=build/signoff/release`` on the database that ``release-1`` judged (stage ``eco_clock`` of ``eco_clock-2``, flow at ``c540e1d``), with the scripts of this record's commit. The session is set up as the sign-off run times a corner: the run's own layout and slow-corner SPEF (``slow_1p08V_125C``), propagated clocks, on-chip variation with the SDC's 5% derates, the specification's 0.255 ns setup uncertainty, and recovery and gated-clock checks on. The SDC is ``constraints/mangabey_func_130.sdc``, which ``scripts/grade_sdc.py`` writes from the 117.5 MHz func SDC: core clock 7.69 ns, the clock-domain bounds of one and two core periods at 7.69 and 15.38 ns, and the forwarded clock at core/2. ``scripts/grade_endpoints.tcl`` lists every setup endpoint up to +0.3 ns with its worst path's start point; ``scripts/grade_summary.py`` sorts those at or below 0 by kind and by unit.

Result
------

Worst setup slack -0.532 ns (the 117.5 MHz sign-off read +0.288 ns on the same database, so the worst path is 8.22 ns of the 7.69 ns period). 299 endpoints fail, -69.4 ns in all::

    by kind:
         33  worst -0.532 ns  interpolator, register to register
        230  worst -0.532 ns  SRAM read (data out to read register)
         28  worst -0.432 ns  interpolator to solver
          8  worst -0.114 ns  solver divides
          0  none failing    solver, other register to register
          0  none failing    SRAM write (address, data and enables in)
          0  none failing    clock-gate enables
          0  none failing    ports (inputs)
          0  none failing    ports (outputs)
          0  none failing    other

    by unit of the endpoint:
         33  worst -0.532 ns  u_core.u_interpolator
        230  worst -0.532 ns  u_core.g_sram[*].u_sram
         36  worst -0.432 ns  u_core.u_newton_solver

    slack histogram (ns):
      (-0.6, -0.5]      8  ##
      (-0.5, -0.4]     22  #####
      (-0.4, -0.3]     73  ###############
      (-0.3, -0.2]     63  #############
      (-0.2, -0.1]     74  ###############
      (-0.1, +0.0]     59  ############

Hold at the fast corner with the same SDC (same session set-up, fast SPEF): worst +0.077 ns in func. The scan modes run at 40 ns in both grades and do not change.

Where the time must come from
-----------------------------

The worst paths of each kind were read in full (``report_checks -format full_clock_expanded`` in the same session):

- **SRAM read, 230 endpoints, placement and clock tree.** ``g_sram[1]`` ``A_DOUT[49]`` to ``read_data[49]``: the macro's clock-to-output is 6.81 ns with the late derate, then three repair buffers (``wire6921``, ``wire4206``, ``wire4205``, 0.63 ns) carry the data to the read register, and the macro's clock pin is clocked 0.34 ns after that register (2.61 against 2.27 ns), behind a ``dlygate4sd3`` that the tree's balance put there. Over the 512 read registers, the distance to their data-out pin is a median of 217 um and up to 1.1 mm: the global placer pulled them towards the hub that reads them, against the plan's 30 um (Mangabey-POS architecture, section Timing budget). Their own output paths have 3.0 ns of slack, and the SRAM inputs over 5.3 ns of setup slack and +0.08 ns of hold. So placement holds about 0.5 ns of these paths and the clock tree another 0.34 ns or more; the RTL holds none.
- **Interpolator, register to register, 33 endpoints, placement and buffering.** ``operand_4b[3]`` to ``held_4[23]``: 6.0 ns of logic after the register's 0.42 ns, then one ``xnor2_1`` with 1.56 ns of delay driving a long wire to its register. Other paths from ``col_odd`` and ``valid_1`` lose 1.4 ns in chains of ``buf_1`` and ``buf_2`` fanout buffers. Every failing path met at 8.51 ns, so the repairs stopped there; at 7.69 ns they are a buffering and sizing matter first.
- **Interpolator to solver, 28 endpoints, buffering.** From ``sum_ixx[35]``, ``sum_sy[35]`` and ``sums_valid``, each a high-fanout start point into the solver's operand registers.
- **Solver divides, 8 endpoints, -0.11 ns at worst.** ``u_divider_x.comparing`` and ``divisor_reg`` into ``first_in`` and ``divisor_3``.
- No clock-gate enable, SRAM write path or port fails. The record outputs' multicycle follows the period (11.54 ns setup and -3.85 ns hold relation at 7.69 ns) and holds.

So the missing 0.53 ns is held by placement, the clock tree and buffering, not by the RTL: the update window's spare stage is not needed for these paths.

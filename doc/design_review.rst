=====================================
Roughy-IRC design review
=====================================

.. sectnum::

Scope
=====

The implementation plan was reviewed before design work against the
requirements alone. Each case below was worked through the plan step by
step. The plan was then corrected, and the correction is part of the
specification (the block specification, the interface specification and
the unit documents). A second reading of the plan and the requirements
added the cases of section 3. Every case names the bench run, unit bench
or run that covers it. The bench runs are the ``+test=`` runs of the
top-level testbench, listed in the testbench document, and the cases are
the vector sets of tests/cases.

Plan review
===========

The cases of the first review are listed in the following table.

.. list-table:: Plan review
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A core reset released in slot 7 leaves the long code 20,480 chips out of phase for ever, so h is noise.
     - High
     - Frame offset register and a strobe count modulo 15. The code generator jumps to any slot of the frame.
     - resets, apply (case frame_offset)
   * - 2
     - With S = 256 a solve must write a bank that still feeds the output, and a change of length overlaps two slots' outputs.
     - High
     - S from 512 to 2,560 in steps of 256, other values refused. The delay counts in cycles from T0, and a change of length flushes the pipeline.
     - registers, apply (case length_change)
   * - 3
     - Output paced by the input strands the last slot when the input stops.
     - High
     - The FIR runs on its own chip timer from T0 + 8,736.
     - drain (case input_stop)
   * - 4
     - Cholesky pivots can be zero or negative (indefinite matrix from every-second-chip lags, identical antennas, an all-zero slot).
     - High
     - Bounded pivot with a clamp counter. Case 1 of the second review replaces the plain floor.
     - pivots (cases identical_antennas, interferer), drain (case zero_slot), solver unit bench
   * - 5
     - The 24-bit code number takes two writes, and a strobe between them runs a slot under a torn code.
     - Medium
     - Shadow registers and an apply taken at the next strobe.
     - apply (case apply_code), registers
   * - 6
     - FIR window and tap order are wrong unless the offset is 5.
     - Medium
     - Output k reads chips k - offset to k + 5 - offset, and position j pairs with h(a, j) in the covariance too.
     - cases offset_0 to offset_5, spread over the runs
   * - 7
     - Symbol 9 needs chips after the slot, and the first products of a pass read unwritten ring words (X after reset).
     - Medium
     - Every chip outside the slot reads as zero in every stage.
     - tpc (case tpc_symbol9), four-state check
   * - 8
     - Lane counts of 7, 9, 10 or 11 add cells that save no cycle.
     - Medium
     - Only 6, 8 and 12 lanes are used.
     - Run record *Trial synthesis*
   * - 9
     - The outline is short of 46% once tap cells are counted.
     - Medium
     - The outline formula counts taps.
     - Floorplan check (scripts/check_floorplan.py)
   * - 10
     - Lesser findings: SRAM pin transition, clock insertion, port 1 address wrap, h scaling, bank swap, register reset during a capture, strobe at a wrong count, 19.5 cycles a chip.
     - Low
     - Strong drivers and macro-pin listings, planned trunk, channels between macro columns, a true multiply for h, a bank select with every output, a core-side copy, length errors counted.
     - Sign-off timing, placement runs, resets, case length_error

Second review
=============

The cases of the second reading are listed in the following table. Each
held for the plan as written, and each fix is now in the specification.

.. list-table:: Second review
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Clamping a negative pivot to the loading floor lets later columns of L grow without bound (entries of -104 for lags of 1.00 and 1.02).
     - High
     - The pivot is the largest of its magnitude, the floor and theta^2 / gamma, so no entry of L exceeds about 1 in the normalized scale.
     - pivots, solver unit bench (the case's own matrix)
   * - 2
     - Every apply reloads the slot counter from the frame phase, so an apply in slot 7 puts the code eight slots off.
     - High
     - Strobes are counted from the core reset and never reloaded, and the frame offset is added to the count.
     - resets, apply (case frame_offset)
   * - 3
     - A configuration taken at a strobe corrupts the slots still in the covariance pass, the solver and the FIR.
     - High
     - The configuration of each slot travels with it as a descriptor through every stage.
     - apply (case apply_code)
   * - 4
     - The last slot before the input stops reads chips that never arrive (symbol 9, FIR outputs 2,555 to 2,559).
     - Medium
     - Chips outside the slot read as zero, so symbol 9 is decided at the slot's end and the FIR never reads past the slot.
     - drain (case input_stop)
   * - 5
     - Register writes or a register reset during a pending apply have no defined outcome.
     - Medium
     - The apply copies the shadow set into a transfer set that the register reset does not clear, and a second apply replaces it.
     - apply, resets, sweep

SRAM port clock gating
======================

The gating of each SRAM port's clock changed the plan's memories and clock
tree, so those sections were reviewed again against the requirements alone.
The cases found are listed in the following table, and each fix is now in
the specification. The reviewed cases that held include the enable's setup
and hold at the gate, a macro early against its capture registers, scan
shift and capture, reset in either clock phase, the first cycle after a
reset, power-up with the latch unknown, a write followed by a read of the
same word, the IR-drop assumption and the port skew.

.. list-table:: SRAM port clock gating review
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The tree balances the gate's input, so the macro pin is late by the gate's delay d, which comes off the read's half cycle and adds to an insertion delay that had 0.20 ns left; the plan states no d.
     - High
     - The plan states d (0.33 to 0.40 ns at ss) and holds the macro pins to the insertion limit; the routed macro pins are measured against their capture registers.
     - ``make clock``, ``scripts/clock_breakdown.tcl`` (run record *Clock structure*, section 5), sign-off slack
   * - 2
     - A later macro clock raises the hold requirement of every address, data and select pin at ff, where the worst hold slack was +0.018 ns.
     - Medium
     - None in the plan; the hold of every macro pin is a sign-off check in every mode at ff.
     - Sign-off slack, release 1.2 runs
   * - 3
     - Stuck-at faults on an SRAM gate's enable, test enable and output change only a clock that no scan cell observes, so at least 128 pin faults are untestable by scan.
     - Low
     - The Test section lists them as untestable by scan; the clock gate checks cover their function.
     - ``make clock-gate-check``, ``make clock-gate-test``
   * - 4
     - The 12-lane covariance pass is 2 x 1,287 + 149 = 2,723 cycles, not 2,727.
     - Low
     - Corrected in the slot schedule.
     - Plan only
   * - 5
     - T0 reads as the time of output chip 0, which would put the end of the covariance pass 14,147 cycles after the last chip, past the first overwrite.
     - Low
     - T0 is defined as the arrival of the slot's last chip, as the testbench takes it.
     - Plan only
   * - 6
     - The plan does not say what a macro does while its clock is held low after a write.
     - Low
     - The plan states that a macro acts only at its clock edges and keeps its state and output word between them, as the kit's model does.
     - Bench runs with writes followed by reads (workload, sweep), gate-level simulation

92.16 MHz grade
===============

The plan's section on the 92.16 MHz grade and the sections that it relies
on were reviewed against the requirements alone, with the stage budget, the
slot schedule, the half-cycle read, hold, the crossings and the port budgets
worked at 10.850 ns. The cases found are listed in the following table, and
each fix is now in the specification. The cases that held include the slot
schedule's total of 8,040 cycles and its margins at 6, 8 and 12 lanes, the
ring bound at both input rates, hold, which changes with the period only on
the half-cycle paths, the crossings against the 1 us apply and 2 us status
rules, the port budgets at the 0.5 ns skew limit (2.15 ns for the input
wire, 2.65 ns for the output), the power target of 46.7 mW and the north
pins inside the die.

.. list-table:: 92.16 MHz grade review
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The stage budget takes 0.5 ns of setup, but a scan register with a load enable has 0.94 ns, and the 5% derate on the tree costs about 0.15 ns more: (10.850 - 0.4 - 0.6 - 0.94) / 1.05 - 0.15 = 8.35 ns, less than seven full adders of 8.4 ns.
     - Medium
     - The budget gives both register kinds and the tree's derate; a stage into an enable register holds six full-adder delays with margin.
     - Sign-off slack of revision D at ss, on extracted parasitics
   * - 2
     - Every status counter of revision D, ``SATURATIONS`` included, runs on ``clk`` through the snapshot, and a fix of that form needs 24 flip-flops and 24 multiplexers beside the snapshot, where the release 1.3 rule gives the crossing 4 clusters, 8 of each.
     - Medium
     - The crossing gets 12 clusters (``scripts/spare_plan.py``).
     - ``make spares-check`` on revision D, and the count of spares beside the snapshot in the run record
   * - 3
     - The half-cycle read's margin of 2.3 ns is an ideal-clock figure, without the port gate and the macro pin's lag behind its capture registers (about 1.7 to 1.9 ns then), and the 5.425 ns half cycle assumes a 50% duty cycle that nothing states; 45/55 costs 0.54 ns.
     - Low
     - The plan quotes the routed slack of the half-cycle paths, and the integration notes require a duty cycle of 45% to 55% at the clock pin.
     - Sign-off slack of revision D at ss (``u_ram[*]`` to ``p*_rdata``)
   * - 4
     - The shortened-slot rule names offset 0 for the estimator's term of 32 cycles, which is its offset 5 figure (92 at offset 0), and S = 404 already meets it, so "exceed 404" should read "at least 404".
     - Low
     - The rule is a lower bound at slot 0, offset 5, with S of at least 404; both errors were on the safe side.
     - Bench cases length_change and rate24_length_change at S = 512
   * - 5
     - Power and decap keep the 75 MHz RTL's energy a cycle, while the grade adds registers (about 9% more cells), so the own power may approach 45.9 mW of 46.7 mW and the switched capacitance about 156 pF against 143 pF.
     - Low
     - Both are read from revision D's own workload power run, and the decap total is checked against it.
     - Sign-off power of revision D, run record of the 92.16 MHz grade
   * - 6
     - "24 cycles per equalized chip" contradicts the output timer, which emits a slot's chips 19 and 20 cycles apart in both grades and leaves a gap of 4.5 S cycles between slots at 24 cycles a chip.
     - Low
     - The plan states 19.5 cycles within a slot and one chip out for each chip in, 24 cycles on average.
     - Rate bench, case rate24_workload (spacing and average)

Clock balancing
===============

The plan's section on balancing revision D's clock tree by measured arrival
was reviewed against the requirements and the plan alone, with the latest
sink against the 3.5 ns limit, hold between branches at ff, the port
registers' skew and the clock power worked through it from the kit's
Liberty. The cases found are listed in the following table. The cases that
held include the stage budget's arithmetic, the power targets, the decap
total, the run table's sums and the hold cause table's totals.

.. list-table:: Clock balancing review
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The SRAM port gates are sinks of their tap, and each macro pin follows its gate by 0.33 to 0.40 ns at ss, so with every branch lifted to a mean of 3.05 ns the macro pins would reach 3.38 to 3.45 ns, and 3.5 ns with the tolerance and the estimate's error.
     - High
     - The tree builder balances the macro pins with the tap's registers: on the routed layout they arrive at 2.745 to 2.904 ns, before the registers' mean of 2.979 ns. The plan states the measured figures, and the script reports every branch left more than 0.1 ns from the target and stops on one 0.15 ns past it.
     - ``make clock`` (latest sink with the macro pins), the script's own report in the tree stage's log
   * - 2
     - The plan chose clock buffers over the kit's clock delay cells so that a balance at ss would hold at ff, but by the Liberty both speed up from ss to ff alike (0.32 to 0.38 of their ss delay) and more than the tree's inverters (0.39 to 0.41), and the longer unshared clock path adds 5% derate on both sides of a hold path.
     - Medium
     - The plan gives the measured result: both kinds left the routed branches 0.19 to 0.21 ns apart at ff, and the wording no longer ties the buffers to the inverters' family.
     - Run record *92.16 MHz grade*, section 9 (spread at ff of each routed run)
   * - 3
     - About half of the 675 hold cells pad scan data pins, whose hops cross branches and pay 0.11 to 0.13 ns of derate with no skew: a direct hop at ff keeps a slack of 0.07 to 0.14 ns, inside the repair's window, so balancing frees none of them, and the plan's 300 cells cannot be reached.
     - Medium
     - The plan expects about 340 cells or more, since the scan chains stay as in release 1.5. Ordering the chains' hops by clock branch is the fix, and it is left to a release that may change the chains; the target stays open.
     - ``scripts/hold_causes.tcl`` on each routed run, ``signoff/pending``
   * - 4
     - With steps of 0.14 to 0.23 ns and a tolerance of 0.04 ns, a branch short by 0.05 to 0.10 ns gets no cell, and the changes of the last pass were never measured, so the script could end far from its target with nothing reported.
     - Medium
     - The script measures once more after the last pass, lists every branch more than 0.1 ns from the target and stops the stage on a branch 0.15 ns past it; the plan gives the achievable balance.
     - The tree stage's log (one branch listed, 0.107 ns early, in release 1.6)
   * - 5
     - The plan's 0.5 mW for the added cells needs about 155 fJ a cell a cycle; the Liberty gives 2.7 to 5.8 uW a cell at tt, 0.1 to 0.25 mW for 30 to 40 cells.
     - Low
     - The plan expects 0.1 to 0.25 mW.
     - Sign-off power of release 1.6 by class (``make power-breakdown``)
   * - 6
     - The section gives about 3.1 ns and about 3.45 ns for the same latest arrival.
     - Low
     - One figure, from the latest branch's mean.
     - ``make clock``
   * - 7
     - Balancing moves the mean insertion by up to 0.28 ns, which the top balances against, and the plan does not say so.
     - Low
     - The plan and the integration notes give the new mean.
     - ``make clock``, integration notes section 11
   * - 8
     - The clock buffers are called the family of the tree's own inverters, but the tree builder uses inverters only.
     - Low
     - Wording corrected.
     - This review
   * - 9
     - A gate of 850 registers or more stays unsplit when one of its halves holds fewer than 100 registers, and nothing reports it.
     - Low
     - None in this release, since the trunk stays as it is: the largest gated group of revision D holds 816 registers.
     - ``scripts/clock_branches.tcl`` (gate table)
   * - 10
     - The stage budget takes about 0.6 ns of clock-to-output, where a scan register gives 0.65 to 0.87 ns at ss.
     - Low
     - The budget takes 0.75 ns (8.7 ns a stage); seven full-adder delays still fit.
     - Sign-off slack of revision D at ss


Chip FIFO and apply copy
========================

Revision D's chip FIFO to the estimator and the copy of the shadow set at an
apply were changed, and the change was reviewed against the requirements,
the interface specification and the estimator's unit document. The review
worked cycle by cycle through strobes at wrong counts, runs of strobes,
orphans, overruns, changes of slot length and core resets, and through a
register reset at each edge of an apply write. The cases found are listed
in the following table. The cases that held include the FIFO's pointers
and count at wrap-around with push, pop and cut in one cycle, a replaced
word never taken, the estimator's clock gate open whenever a word is
replaced, and the 9-word bound with a chip 0 at most 154 cycles at the
head.

.. list-table:: Chip FIFO and apply copy review
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the shadow set cleared at a clock edge and the copy still enabled
       by ``apply``, a register reset falling just before the copy's edge
       clears ``apply`` asynchronously while it is the load enable of 54
       transfer flops and the request flop. Some flops load and some keep the
       previous set, and the request is made, so the core takes a code number
       from neither set.
     - Medium
     - The transfer set is loaded at the edge that raises ``apply``, so that
       a reset at the request's edge meets the request flop alone, and a
       reset at the copy's edge also clears ``apply``. The shadow set keeps
       its asynchronous clear. The interface specification gives the outcome
       by edge.
     - By the structure, since simulation has no capture window
       (interface specification, section 10)
   * - 2
     - None of the testbench's runs replaces a chip 0 at the head, so a
       FIFO that ignores ``chip_replaced`` passes every bench. In a model of
       the top's input, FIFO and estimator such a FIFO starts a slot on the
       previous slot's code.
     - Low
     - Rate bench cases with a slot cut after one chip ahead of the jump to
       slot 14 at S = 2,560 and with a run of 15 strobes, at words 19 and 20
       cycles apart. Both fail from their first output with
       ``chip_replaced`` held at 0.
     - ``rate_alternate_cut`` and ``rate_alternate_strobes`` (test plan,
       rate bench section)

.. ============================================================================
.. design_review.rst    Review findings and the tests that cover them
.. ============================================================================

=============================
Chiavari-DTU design review
=============================

1 Findings on the implementation plan
=====================================

The plan was reviewed against the statement of work before design work began.
Each finding below gives the failing case, its severity, the fix now in the
design, and the test or run that covers it. Test names are runs of the
top-level testbench (``test=NAME``) or make targets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With low = 0x...01FF and high all ones, the samples 0x...0200 (inside) and
       0x...01FE (outside) give the same per-byte "above low" flags, so a range
       test built from three flags per byte is wrong.
     - high
     - Greater and equal flags per byte for each bound, with masked equality,
       combined from the top byte down.
     - ``test=bus_cmp``: directed values at low-1 to high+1 with bounds that carry
       across byte edges, and random bounds, against the reference model.
   * - R2
     - TDO launched on the falling edge leaves -1.5 ns against the 25 ns outside
       budget, and a combinational TDI to dump_out path uses 50 ns of a 50 ns
       period.
     - high
     - Every tck input captured and every tck output launched on the rising
       edge, TDO included. One register in each dump direction. The departure
       from IEEE 1149.1 is in the interface specification.
     - ``test=tap``: host drives TDI and TMS on falling edges and samples TDO on
       rising edges, through models of all four chains. Timing of every ``tap_*``
       and ``dump_*`` path in func at slow and fast (placed and signed-off runs).
   * - R3
     - Core matches in two consecutive 6.0 ns cycles toggle twice within one
       7.5 ns bus cycle and both vanish in a toggle synchronizer.
     - high
     - A 3-bit Gray count of core events, synchronized by two flops. The
       sequencer adds the difference of 0 to 2 each bus cycle.
     - ``test=core_events``: runs of 1 to 16 consecutive core matches at swept clock
       phases, checked through the counter and state against the model.
   * - R4
     - A reset of one domain alone clears one end of a crossing and shows the
       other side a halt, an event or a count that never happened.
     - high
     - Both ends of every crossing are reset together through reset
       synchronizers. The event count is cleared only by the bus reset, at both
       ends. A core reset holds CORE_BUSY so that no command is lost.
     - ``test=reset_bus``, ``test=reset_core`` and ``test=reset_cdc``: each reset alone in
       mid-traffic at its minimum length, from a random start state, in each
       cycle of a transfer between clocks. ``test=halt_reset``: rst_bus_n in
       each of the first six cycles after a trigger with HALT_EN, and in
       capture with clk_bus stopped at the edge that set the halt action. No
       halt may follow, and a fresh trigger must halt exactly once.
       ``test=stale_sample``: a matching sample left in the capture flops by
       the run before or through rst_bus_n gives no match, record or trigger
       in the next run.
   * - R5
     - With the controller gate's test enable on scan_en, the fall of scan_en
       while clk_bus is high gives one extra edge at the root.
     - high
     - The gate's enable comes only from the pulse generator, which is forced
       on while scan_mode is 0.
     - ``make occ-check``: scan_en falls and rises at 16 offsets across one
       period, for 1 to 4 pulses and none, on both controllers' netlists.
       ``make occ-check-final``: the same settings on the layout netlist,
       counted at each root and at register clock pins behind the trees.
   * - R6
     - The pulse generator runs on the free-running clock, so on a chain it
       would shift at functional speed, and off the chains it is unclocked in
       shift.
     - high
     - Control bits are a shift register on scan_clk behind a gate that only
       scan_en opens. The pulse generator flops are non-scan flops held in reset
       while scan_en is 1, clocked in the shift constraints with a reason.
     - ``make occ-check`` loads all five settings by shift. Shift-mode timing
       with no unclocked register (``signoff --early``). Scan shift simulation
       through every chain once the chains are in the routed netlist.
   * - R7
     - With the clock stop raised at trigger entry, the fabric freezes and the
       post-trigger records are copies of one sample.
     - medium
     - evt_clk_stop_req rises when the trace stops after the post-trigger count
       (two cycles after STOPPED, at once for a count of 0).
     - ``test=post_trigger``: a fabric model freezes wb_data on evt_clk_stop_req, and
       the buffer must hold exactly POST_COUNT distinct post-trigger samples,
       for counts of 0 and 2,047 and with wrap.
   * - R8
     - A move from state 3 to state 4 crosses three bits on separate
       synchronizers, and Capture-DR can read 7 or 0.
     - medium
     - STATUS crosses as a qualified snapshot with a request and acknowledge.
       While clk_stop is high, when clk_bus may be stopped, the state at the
       stop crosses through a two-flop synchronizer of its own and is taken
       only where it agrees at two tck edges.
     - ``test=status_sync``: state pairs stepped while Capture-DR runs at swept tck
       phases. Every captured value must be a state that was held.
       ``test=stop_state_clocks`` and ``test=stop_state_trst``: STATUS with
       clk_bus and clk_core stopped, and after tap_trst_n with them stopped.
   * - R9
     - The trace SRAM read stage needs 7.41 ns of 7.5 ns, so an SRAM clocked
       0.2 ns after its read register fails by 0.1 to 0.3 ns.
     - high
     - Read registers within 50 um of the DOUT pins, SRAM clock pins 0.4 to
       0.5 ns ahead of them.
     - ``make clock-report`` on the final layout with extracted parasitics:
       every read register 0.40 to 0.50 ns after its SRAM at the slow corner,
       after the clock trim of the routing stage (runs/r52, and the release
       run r54, run r66 for the layout of release 1.2 and run r71 for
       that of release 1.3). The whole
       sign-off run times the read paths with extracted parasitics.
   * - R10
     - Raising N_BUS_CMP towards 110,000 cells pushes the 55% outline over
       7 mm2.
     - high
     - N_BUS_CMP comes nearest to 110,000 cells only while the standard cells
       with scan stay under about 2.0 mm2.
     - The first synthesis with scan (``runs/``), and the floorplan check in CI,
       which recomputes utilization and die area.

2 Cases found by a second reading of the plan
=============================================

A second reading of the plan found the cases below. Each was checked on the
design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - One shared dump_shift shifts all four stopped chains during the first
       dump, so three quarters of the stopped state is replaced.
     - high
     - dump_shift[3:0], one enable per chain. Only the selected chain shifts.
     - ``test=tap``: chain models that shift only on their own enable. A later
       dump of another chain must read its original contents.
   * - R12
     - An asynchronous reset near a clk_bus edge changes SRAM address and
       enable pins inside their setup and hold window, and clears the bus-side
       copies of the event count at different times.
     - high
     - Flops that drive SRAM pins, and the stage ahead of them, take a
       synchronously asserted reset. Far-end crossing flops that feed logic out
       of reset clear on one edge.
     - Structure in the RTL (dtu_rst_sync with synchronous assertion), and
       ``test=reset_cdc``. Zero-delay simulation cannot show the window
       itself.
   * - R13
     - After the trigger the watch bus goes quiet, no record qualifies, and the
       post-trigger count never ends, so the clocks never stop.
     - high
     - POST_LIMIT ends the post-trigger phase after a programmed number of
       clk_bus cycles.
     - ``test=post_trigger``: a quiet bus after the trigger with POST_LIMIT set.
   * - R14
     - An AHB write in the first cycle after the bus reset, or during it,
       completes with OKAY but is lost. A read in whose last cycle the bus
       reset is asserted completes with OKAY and data 0.
     - high
     - The slave's address-phase capture has no reset and holds such a
       transfer with hreadyout low until the bus side leaves reset. The
       read data register has no reset either, so a reset in a read's last
       cycle leaves the data that the master samples.
     - ``test=reset_bus``: a write in the first cycle after the reset and
       one during it, read back afterwards. ``test=reset_in_read``:
       rst_bus_n falls at each eighth of a clk_bus period over the address
       phase and every data-phase cycle of an ID read and of a trace read,
       and each read that completes with OKAY must return its value, taken
       10 ps ahead of the clk_bus edge; the bench fault read_data_reset,
       planted by the sign-off command, must fail it.
   * - R15
     - Two state changes within 15 ns load two snapshots, the tck side misses
       both, and STATUS keeps an old state for good.
     - medium
     - The snapshot has an acknowledge and is reloaded when the state has
       changed since. TRIGGERED crosses as a synchronized level.
     - ``test=status_sync``: two changes within 15 ns, and a state held for 14 tck
       cycles must be seen.
   * - R16
     - With scan_mode 1 the TAP mux always passed scan_clk, so the TAP and dump
       logic were never captured and their faults passed every pattern.
     - medium
     - The TAP mux passes scan_clk only while scan_en is 1, and tck in capture.
       The capture constraints time this domain on tck.
     - Capture-mode timing with tck defined (``signoff --early``).
       ``make tap-capture``: on the layout netlist, one tck pulse in capture
       moves every TAP register to the RTL's next state while the other flops
       hold, and with scan_en high nothing moves. ``test=clock_select``: in
       shift every domain, the TAP included, runs on scan_clk alone while
       tck, clk_bus and clk_core run, and in capture the TAP runs on tck
       alone while scan_clk runs. On a netlist with chains, every chain must
       carry scan_in to scan_out.

3 Changes after the review
==========================

Two changes to the plan's structure were made while the RTL was written. They
are listed below with their reason and the run that judges them.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Judged by
   * - B2 registers the combined match of each comparator instead of 40 byte
       flags. The flags are still built and combined from the top byte down.
     - The plan's B3 would combine the flags, find the lowest match and select
       its value across the die in one cycle, about 8 to 10 ns. Moving the
       combine ahead also saves 936 flops.
     - Placed timing at the slow corner (``runs/``).
   * - One clock gate per configuration word instead of one per comparator.
     - One gate per comparator needs a load multiplexer on every bit, about
       0.115 mm2 at 24 comparators, against 0.007 mm2 for nine gates.
     - First synthesis area (``runs/``).

4 Findings on the release 1.1 ECO plan
======================================

The plan of the release 1.1 ECO was reviewed against the requirements and
the plan. Each finding is listed below with its fix and the test or run
that covers it. The bench tests are runs of the patched testbench of the
ECO block, in the run ``test=core_events+core_dropped`` and in
``test=workload``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - While bus records take every slot, no core record leaves the FIFO,
       records are dropped and the marker waits for room. When the trace
       stops, the packer drains the FIFO without writing, so a status bit
       set by the marker write reads 0 although records were lost, and a
       marker of an earlier run can set it in a run that lost nothing.
     - serious
     - STATUS.CORE_DROPPED is set from a 3-bit Gray count of dropped records
       kept on the core side and synchronized into clk_bus, and cleared at
       the run start. The count adds one crossing, with its bound in the
       ECO's constraints and its entry in the ECO's sign-off configuration.
     - ``test=workload``: the continuous trace with bus records in every
       slot reads CORE_DROPPED 1 with no marker in the buffer.
       ``test=core_dropped``: a run without drops after a run with drops
       reads 0, a sweep of runs started while a drop crosses gives the
       outcome that the specification states on both sides of edge W-1,
       and rst_core_n alone, rst_bus_n alone and both together in
       mid-traffic give their stated outcomes with core_halt_req and the
       sequencer as the specification says. The sign-off crossing check
       of the ECO layout (run r58), of the release 1.2 layout (run r66)
       and of the release 1.3 layout (run r71).
   * - E2
     - A new register hung on the nearest clock leaf may sit under a
       comparator's configuration clock gate, or on an ungated leaf that
       already drives its fanout limit, where the frozen clock tree bars a
       new buffer.
     - serious
     - Each new register takes the ungated root that the patched netlist
       gives it and the nearest leaf of that root with room under the
       fanout limit of 8. No clk_core leaf had room, so one leaf buffer
       was added and is listed under the frozen check's exceptions.
     - Equivalence of the ECO layout to the patched synthesis
       (``make BLOCK=dtu_eco1 equiv`` and the sign-off equivalence check),
       the clock report in every mode and corner, the electrical check
       and the frozen check of the ECO layout (runs r56 and r58).
   * - E3
     - New loads on nets that 1.0's repair left at the fanout limit (scan
       enable, the bus reset tree, CTRL.ENABLE), and scan links between
       flops on leaves 0.3 ns apart, fail electrical limits or shift hold
       at the fast corner when nothing repairs them.
     - serious
     - repair_design and repair_timing for setup and hold in func, shift
       and capture run with every 1.0 cell locked and dont-touch, so they
       only add buffers. New loads far from a 1.0 driver take a buffer
       beside it.
     - The sign-off slack and electrical checks of the ECO layout in every
       mode and corner, and the scan shift simulation of all 16 chains on
       the ECO netlist (``make BLOCK=dtu_eco1 scan-shift``, run r58).
   * - E4
     - One script that both synthesizes and edits the layout mixes tool
       commands into the layout scripts.
     - minor
     - Make copies the source tree into the ECO's build folder, applies the
       patches there and runs the copy's own synthesis script. The ECO
       stage only reads the resulting netlist.
     - The tree's layout (``eco/eco.mk``, ``flow/eco.tcl``).

The version that each release reads is checked in both benches. The patched
bench reads ID 0x4454_02xx at the start of ``test=core_dropped``, and every
run of release 1.0's bench reads version 0x01 at power-on, against its
model.

5 Findings on the release 1.1.1 ECO method
==========================================

The method of release 1.1.1, which patches the ECO at its points of change,
was reviewed against the requirements, the plan and the release 1.1 layout.
The finding is listed below with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A gate at the D pin of ``ahb_hrdata[8]``, ``[9]`` or ``[10]`` lies in
       series with the trace read path into that register as well, although
       the new term matters only for register reads. With every 1.0 cell
       locked, repair can only buffer the new net, so a near-critical trace
       path would lose the gate's and its wire's delay.
     - serious
     - Bits 8 and 10 are rectified on the register-read branch, ahead of
       the load multiplexer's merge with trace data, where the term is only
       the ID or STATUS decode. Synthesis merged the two branches of bit 9
       into one gate at D, so its term sits at D with the register-read load
       condition. That is allowed because 1.0's sign-off setup slack there
       was 0.733 ns, over the gate, its wire and 0.1 ns. Each term gate is
       placed beside the cell whose pin it takes over.
     - Setup and hold slack of the sign-off command at the three D pins in
       func and capture at every corner, before and after, in runs r60 and
       r61. The sign-off slack check of the ECO layout (57 of 57 items in
       the whole sign-off run r63 and in the release run r64), and its
       equivalence to the patched RTL
       (``make BLOCK=dtu_eco1 equiv``).

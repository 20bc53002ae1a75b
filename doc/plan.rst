.. ============================================================================
.. plan.rst    Chiavari-DTU block specification and implementation plan
.. ============================================================================

==================================
Chiavari-DTU block specification
==================================

1 Design
========

The DTU is the debug trigger and trace unit of an automotive gateway SoC. It
is one flat block, ``dtu``, on IHP SG13G2, with twelve SRAM macros and about
94,000 synthesized cells at N_BUS_CMP = 32 (section 9). It compares the fabric's 1,024-bit watch bus and
the CPU's retire port against programmed conditions, runs an eight-state
trigger sequencer, and writes one 128-bit trace record per bus cycle into a
2,048-record trace buffer. On its final state it can halt the CPU and ask the
SoC clock controller to stop the functional clocks, after which the stopped
chains are shifted out through the TAP and the dump port.

The ports, registers, record formats and the behaviour seen at the ports are
specified in the interface specification (Chiavari-DTU interface
specification). This document gives the structure behind them: units and
pipelines, memories, clocking, test modes, resets, floorplan and the derived
sizes and margins. The customer's statement of work and the Chiavari-DTU
implementation plan are its sources.

2 Units and pipelines
=====================

2.1 Bus side
------------

The bus side runs on clk_bus at 7.5 ns. Its pipeline stages are listed below.

====== ================ ========================================================= ==========================
Stage  Unit             Work                                                      Registered output
====== ================ ========================================================= ==========================
B0     dtu_wb_in        capture at the south edge, no logic ahead of the flop     1,024 data + 16 valid
B1     dtu_bus_cmp      16:1 group select for each comparator                     64-bit selected value
B2     dtu_bus_cmp      per byte: masked equality, greater and equal against      match[N_BUS_CMP-1:0],
                        both bounds, combined from the top byte down with the     value held one stage
                        group's valid
B3     dtu_trace_sel    lowest matching comparator found, its value selected      match, traced group
                                                                                  and value
B4     dtu_seq          next state from the registered matches in one cycle       state, counter, trace enable
B5     dtu_packer       record assembly, post-trigger count                       record, write pointer
B6     dtu_trace_buf    bank write                                                SRAM write
====== ================ ========================================================= ==========================

A 64-bit unsigned magnitude test cannot be decided from one "above" flag per
byte, because a borrow from a lower byte changes the result. Each byte
therefore gives greater and equal flags for each bound, and they are combined
from the most significant byte down. The combination is done in the B1 to B2
cycle and B2 registers the match. Registering the 40 byte flags instead, as
the implementation plan first had it, would leave B3 to combine, find the
lowest match and select its value across the die in one cycle (about 8 to 10
ns), and it gave no routing gain in placement trials (runs/r11).

The AHB-Lite slave (dtu_ahb_slave) and the register file (dtu_regs) drive a
pipelined configuration bus. Each unit decodes its own registers from it and
returns read data through a registered read tree.

2.2 Core side
-------------

The core side runs on clk_core at 6.0 ns. Its stages are listed below.

====== ================ ========================================================= ==========================
Stage  Unit             Work                                                      Registered output
====== ================ ========================================================= ==========================
C0     dtu_core_in      capture at the west edge, no logic ahead of the flop      retire beat, 68 bits
C1     dtu_core_cmp x8  PC or data address: masked equality or range, filter      8 match bits
C2     dtu_halt         OR of halt-enabled matches and the halt action            core_halt_req at the edge
C2     dtu_core_rec     core record, drop count, marker                           FIFO write
====== ================ ========================================================= ==========================

A beat at the port in cycle n gives core_halt_req at the port in cycle n+3,
against the limit of 5 cycles.

2.3 Crossings
-------------

Every signal between clock domains passes one of the crossings in section 3.3
of the interface specification. Core events use a 3-bit Gray count because
two core cycles fit into one bus cycle (7.5 / 6.0 = 1.25), so a toggle would
lose events. The difference of two consecutive synchronized counts is 0, 1 or
2 in every bus cycle.

3 Memories
==========

The twelve macros are listed below with their area.

=================== ================================== ====== ================= ============
Use                 Macro                              Count  Size (um)         Area (mm2)
=================== ================================== ====== ================= ============
Trace buffer        RM_IHPSG13_1P_512x64_c2_bm_bist    8      784.48 x 191.34   1.201
Core FIFO           RM_IHPSG13_2P_256x32_c2_bm_bist    4      702.83 x 136.97   0.385
Total                                                  12                       1.586
=================== ================================== ====== ================= ============

The trace buffer holds 2,048 x 128 bits in four banks of two macros (record
bits 127:64 and 63:0). Record address bits 1:0 select the bank, so
consecutive records rotate through the banks and an AHB read waits at most one
cycle for a write. The FIFO holds 256 x 128 bits in four 32-bit slices. Its
port A only writes on clk_core, because a read there would take about 6.3 ns
of the 6.0 ns period.

The trace SRAMs' read access is 6.42 to 6.73 ns at the slow corner, and 6.86
ns with the 5% derate. With 0.31 ns of register setup and 0.225 ns of
uncertainty the read stage needs 7.41 ns of the 7.5 ns period with equal
clocks. The read registers are therefore placed within 50 um of the DOUT pins,
and the SRAM clock pins are clocked 0.4 to 0.5 ns ahead of them, inside the
0.6 ns skew limit. The write side has about 5 ns to spare.

4 Throughput and latency
========================

One 128-bit record per 7.5 ns bus cycle gives 128 / 7.5 = 17.07 Gb/s, against
the required 17 Gb/s. Core records take the cycles without a bus record. The
FIFO absorbs bursts of up to 256 core records at one per 6.0 ns.

5 Clocks and test modes
=======================

5.1 Clock controllers
---------------------

Clock controller A (u_occ_bus) and clock controller B (u_occ_core) are the
same module, dtu_occ. Each has a glitch-free clock gate (dtu_icg) and a clock
mux (dtu_clk_mux) between its functional clock pin and the root of its
domain's tree. The TAP has a clock mux of its own (u_tck_mux). The mux
selects are listed below for the three modes.

======== ========= ======= =================================== =========================
Mode     scan_mode scan_en Bus and core roots                  tck root
======== ========= ======= =================================== =========================
func     0         0       functional clock, gate forced on    tck
shift    1         1       scan_clk                            scan_clk
capture  1         0       gated functional clock, 1 to 4      tck, pulsed by the tester
                           programmed pulses
======== ========= ======= =================================== =========================

The gate's enable comes only from the controller's pulse generator, never
from scan_en, so the gate output is low whenever the mux switches. The
controller's control bits are a 3-bit shift register on scan_clk, clocked
through a gate that only scan_en opens, so they hold through capture. The
pulse generator synchronizes the fall of scan_en with two flops on the
free-running functional clock and then opens the gate for exactly the
programmed number of cycles. Its flops are held in reset while scan_en is 1,
and they are the only flops that are not on scan_clk in shift.

The tester holds scan_clk and tck low while scan_en changes. In capture it
pulses tck, so the TAP and dump logic are captured like the rest of the block.

The three control bits of each controller are listed below. Data enters at
ctl_si into ctl_q[2] and leaves from ctl_q[0], so the first of three bits
shifted in ends in ctl_q[0]. The bits have no reset and are valid after a scan
load.

==========  ==============  =============================================
Bit         Name            Meaning
==========  ==============  =============================================
ctl_q[0]    capture enable  1 gives pulses in capture, 0 gives none
ctl_q[2:1]  pulse count     number of pulses minus one (1 to 4 pulses)
==========  ==============  =============================================

The pulse generator's registers are listed below. They are reset while
scan_en is 1.

=================  =================  ===============================================
Register           Clock edge         Function
=================  =================  ===============================================
u_pgen_sync        clk_func, rising   two flops that synchronize the fall of scan_en
pgen_open          clk_func, falling  gate enable
pgen_count[1:0]    clk_func, falling  pulses left after the current one
pgen_done          clk_func, falling  burst finished
=================  =================  ===============================================

The enable changes on the falling edge, while the gate's latch is transparent
and its output is low, so every pulse is a full high phase of the functional
clock. The enable path to the gate therefore has half a period. The first
pulse rises on the third rising edge after the fall of scan_en, or on the
fourth when the fall lies close to an edge, and the last pulse ends at most
7.5 cycles after the fall (56 ns for clk_bus, 45 ns for clk_core). scan_en
must therefore stay low for at least 75 ns in capture.

5.2 Scan
--------

Every other flop is a scan flop on one of 16 chains, stitched by location
after the first global placement. A chain that passes from one clock tree to
another has a lockup latch there, and no chain ends on a synchronizer's first
stage. The controllers' control bits head chain 15. Register banks that hold
their value sit behind clock gates with their test enable on scan_en. In shift
the SRAM enables are held off.

5.3 Timing modes
----------------

Each mode has its own constraints in constraints/, with shared files by clock
and interface. Each clock is defined on its own port in every mode, and the
mode's case analysis on scan_mode and scan_en sets the clock muxes, so it
decides which registers each clock reaches. No generated clock is defined.
Setup uncertainty is 3% of each period (clk_bus 225 ps, clk_core 180 ps, tck
1.5 ns, scan_clk 1.2 ns) and hold uncertainty is 50 ps. Derates are 5% early
and late on cells and nets. Every crossing and reset input has a maximum delay
of 6.0 ns without clock latency and no hold check. Clock groups and false paths
between clocks are not used, so a crossing without a bound stays timed between
unrelated clocks and fails.

In shift the pulse generators stay clocked by their functional clocks,
because they are held in reset while scan_en is 1 and their paths into the
controllers' gates must still be timed. The kit's scan flops put no condition
on scan_en on their data checks, so the scan data checks are disabled in func
and capture and the functional data checks in shift. Hold on the chains is
therefore timed in shift only. Each scan_out port is bounded to 6.0 ns from
the last register of its chain in func and capture.

The exceptions and disabled arcs of the three modes are listed below by
class. The endpoint counts come from the exception table
(``make exception-table``, a generated report) on the final layout of commit
cd912e3, at the slow corner, in the build of CI run r68, whose final DEF is
byte for byte that of sign-off run r67. Each bound and hold cut counts the
distinct endpoints of the paths that its own from and to objects select. In
parentheses, a disabled arc gives the scan flops that lose it, and a case
analysis the timing checks whose data pin it holds constant. A dash marks a
mode whose constraints lack the line.

============ ==================== ===================== ================ ======== ======== ======== =================================
Class        Command              From                  To               func     shift    capture  Reason
============ ==================== ===================== ================ ======== ======== ======== =================================
Bound        set_max_delay 6.0    wr_gray and evt_gray  synchronizers of 12       0        12       Gray counts of the FIFO write
                                  registers             wr_gray and                                 pointer and the core events
                                                        evt_gray
Bound        set_max_delay 6.0    free_gray registers   synchronizers of 9        0        9        Gray count of the FIFO free
                                                        free_gray                                   pointer
Bound        set_max_delay 6.0    drop_gray registers   synchronizers of 3        0        3        Gray count of dropped core
                                                        drop_gray                                   records
Bound        set_max_delay 6.0    cmd_req and           request          2        0        2        four-phase request levels
                                  halt_act_req          synchronizers
                                  registers
Bound        set_max_delay 6.0    cmd_ack and act_ack   acknowledge      2        0        2        four-phase acknowledge levels
                                  registers             synchronizers
Bound        set_max_delay 6.0    clk_stop, stopped,    status           4        0        4        sequencer levels and the
                                  triggered and the     synchronizers                               snapshot request
                                  snapshot request      on tck
                                  registers
Bound        set_max_delay 6.0    snapshot acknowledge  status ack       1        0        1        snapshot acknowledge
                                  register              synchronizer
Bound        set_max_delay 6.0    stop_state registers  stop-state       3        0        3        held while clk_stop is high,
                                                        synchronizer                                shorter than a clk_bus period
Bound        set_max_delay 6.0    cmd_code, shadows     clk_core         594      0        594      held while cmd_req is high,
                                                                                                    taken on its synchronized level
Bound        set_max_delay 6.0    status snapshot       tck              3        0        3        held until the acknowledge,
                                                                                                    taken on the synchronized request
Bound        set_max_delay 6.0    control bits          pulse generators 0        8        0        static whenever a pulse
                                                                                                    generator reads them
Bound        set_max_delay 6.0    reset ports           any              37       11,170   11,214   asserted asynchronously,
                                                                                                    released through synchronizers
Bound        set_max_delay 6.0    any                   scan_out         16       \-       16       last register of each chain, in
                                                                                                    its own domain
No hold      set_false_path -hold the eleven crossing                    same     same     same     as the bound above it
                                  bounds above, each
                                  alone
Disabled arc set_disable_timing   CLK of the scan flops SCD              (18,141) \-       \-       scan data check without a
                                                                                                    scan_en condition in the kit
Disabled arc set_disable_timing   CLK of the scan flops D                \-       (18,141) \-       functional data check without
                                                                                                    a scan_en condition in the kit
Disabled arc set_disable_timing   CLK of the scan flops SCD              \-       \-       (18,141) as in func
Case         set_case_analysis 0  scan_mode             \-               \(2)     \-       \-       functional clocks and reset
                                                                                                    synchronizers
Case         set_case_analysis 0  scan_en               \-               (18,593) \-       \-       functional data into the flops
Case         set_case_analysis 1  scan_mode             \-               \-       \(0)     \-       scan_clk on every tree
Case         set_case_analysis 1  scan_en               \-               \-       (18,633) \-       chains shift
Case         set_case_analysis 1  scan_mode             \-               \-       \-       \(0)     gated functional clocks, reset
                                                                                                    synchronizers bypassed
Case         set_case_analysis 0  scan_en               \-               \-       \-       (18,593) functional data into the flops
============ ==================== ===================== ================ ======== ======== ======== =================================

The sign-off command counts each line of the constraints as one exception:
24 bounds and hold cuts and 9 mode settings, 33 in all. It sums the endpoint
counts of the bounds and hold cuts over the modes, which gives 25,001
excepted endpoints of the 89,894 timed in the three modes. The reset bound
gives 22,421 of them, nearly all in shift and capture, where scan_mode takes
each reset past its synchronizer to every flop. The command data give 2,376,
and the other crossings and the scan outputs 204. No exception lies inside
one clock.

Each line is as narrow as its reason. The synchronizer bounds start at the
clock pins of the registers that launch each crossing, not at the whole
launching clock. The reset ports have no input delay, and the scan outputs
no output delay in func and capture, so no hold check starts or ends there
and neither has a hold cut. Up to run r51 the constraints named the whole
launching clock on the twelve synchronizer lines and cut hold from the reset
ports and to the scan outputs: 31 exceptions and 47,438 excepted endpoints.
On the r51 layout the narrowed lines gave the same worst slacks in the
timing and crossing checks. Six of the nine crossing hold cuts changed no
check result when removed on the layout of run r50. They stay, because a
crossing has no meaningful hold check, and the hold slack there only
reflects where the insertion targets put the unrelated clocks. Without all nine, 14 synchronizer inputs from clk_core and
tck missed hold by up to 1.75 ns. Without the disabled arcs, setup and hold
fail on the scan chains in every mode.

The exceptions on qualified data and on the control bits rest on checks of
their own. Every testbench run is repeated with assertions bound into the
RTL (make cdc-checks), since the sign-off bench may not reach inside the
design. They check that the command code and the configuration
shadows do not change from the edge that raises cmd_req until the bus side
sees the acknowledge fall (a_code_held, a_shadow_held), and that the core
takes exactly the data present when the request reached it
(a_capture_launched, a_load_taken). They also check that the status snapshot
holds from its request until the acknowledge returns and that tck takes that
snapshot (a_snapshot_held, a_snapshot_launched, a_snapshot_taken), and that
the state at the stop holds while clk_stop is high and is what tck takes
while it sees clk_stop (a_stop_state_held, a_stop_state_taken). No bench
pulses scan_clk while scan_en is low, so the control bits are covered by a
proof instead (make occ-proof). It shows that no ctl_q of either
controller changes while a pulse generator is out of reset, provided that
scan_en never changes at a rising edge of scan_clk. Each of these checks
fails on a deliberate fault in the sign-off faults list.

5.4 Clock trees
---------------

Each functional tree hangs on its controller's mux, and the controller's gate
and mux count in the insertion delay. The targets are listed below. They are
measured at the slow corner from the clock pin to the register and macro
clock pins, as the mean of the domain's sinks.

=========== ================ ========= ===========================================
Clock       Insertion (ns)   Skew (ns) Other
=========== ================ ========= ===========================================
clk_bus     3.0 +/- 0.15     0.6       trace SRAM clock pins 0.40 to 0.50 ns early
clk_core    2.7 +/- 0.15     0.6
=========== ================ ========= ===========================================

The lead adds to the register skew, so the tree builder is held to 0.10 ns
of register skew. A delay chain between each mux and its tree adds what the
tree lacks of its target. Each trace SRAM takes its clock from a branch above
its read registers' clock gate, with delay cells beside its pin, so that every
read register sees the lead inside the window.

The clock stage tunes the trunks and branches on the placement estimate. That
estimate reads the routed trees up to 0.26 ns slower than the extraction, so
both are tuned again after detailed routing. The routed trees are read at the
slow corner with the maximum RC, which is the nominal extraction with 12%
more capacitance, as in the slow timing view. Each trunk that misses its
target by more than 0.05 ns, and each SRAM branch whose leads come within
0.015 ns of the window's edge, is tuned on the placement estimate towards a
goal moved by the difference between the two readings, then routed as an ECO
and extracted again, in up to four rounds. Each edge of an SRAM's window
moves by the difference at that end, because the routed spread of the read
registers can be wider than the estimate's. A branch whose delay cells leave
the leads within 0.015 ns of an edge is built again towards the goal that
would centre them, and the better of the two chains is kept. An SRAM's window
also ends where its clock pin would come more than the skew limit, less
15 ps, ahead of the domain's latest sink. Where that leaves too little room
for the spread of its read registers, their clock gate takes a delay chain
first, so that the registers and then the SRAM come later.

Every mode's constraints limit clock-path slew to 0.175 ns
(set_max_transition -clock_path), so the hand-off constraints carry the
limit. It applies at every corner and binds at the slow one. The sign-off
bar is 0.150 ns at the register clock pins at the typical corner. In run r50
the trees' slews at the slow corner were 1.48 to 1.53 times those at the
typical corner, so a pin at 0.175 ns slow stands near 0.118 ns typical, and
the bar holds with about 30 ps to spare for the spread of that ratio. The
tree builder works to 0.165 ns, because the routed long nets of the trees
came out up to 0.010 ns slower than its estimate, and the delay cells of the
SRAM branches, which are short nets, to 0.172 ns. After detailed routing the
tree nets over 0.165 ns at the slow corner with the maximum RC are repaired
before the trim rounds, and those over 0.172 ns after them. A buffer that a
tree buffer drives is sized up one step. A buffer of the largest size, or one
behind a clock gate, gets a repeater of its own size halfway to its worst
load, since a larger buffer there would load the gate's weak output. The
routed wires are extracted with the technology LEF's resistance of each via
cut (20 ohm on Via1 to Via4), as sign-off extracts them; a long tree net
that changes layer many times owes a large part of its slew to its vias.

The clock report reads the slew at every pin of the clock network (ports,
buffers, delay cells, gates, muxes and clock pins) in each mode at the slow,
typical and fast corners, each with its own RC, and fails where one is over
the constraints' limit, or where a register clock pin is over 0.150 ns at the
typical corner. It is the only check of the clock-path limit, since the
timer's slew check did not report a clock pin at 0.1775 ns against it on the
r50 layout.

In shift every tree hangs on scan_clk, and each mux input gets a delay chain
that brings its tree's mean up to the latest tree's. The control bits of each
controller are clocked through their own gate outside the trees, and they are
the first registers of chain 15, so a delay chain behind the gate brings them
to the same mean. The pulse-generator flops of each controller take the
functional clock ahead of its gate through a buffer of their own.

6 Resets
========

Each domain has its own reset, asserted asynchronously and released through a
two-flop reset synchronizer. Each reset also reaches the far ends of its
domain's crossings through a reset synchronizer, so both ends of every
crossing are reset together. Flops that drive SRAM pins, and the far ends of
crossings that feed logic out of reset, take a synchronously asserted reset.
The minimum reset length of 120 ns covers the slowest chain of these
synchronizers with margin. The reset of each domain is specified in section
3.2 of the interface specification.

7 Port budgets
==============

The time left inside the block at each interface, after the outside delay and
the setup uncertainty, is listed below.

============== ========= ========= ========== ===========================================
Interface      Period    Outside   Inside     What must fit
============== ========= ========= ========== ===========================================
West input     6.0 ns    3.9 ns    1.92 ns    input buffer, wire, capture flop setup
West output    6.0 ns    3.9 ns    1.92 ns    halt flop clock-to-output, buffer, wire
South input    7.5 ns    3.4 ns    3.88 ns    wire to the capture flop
North AHB      7.5 ns    3.0 ns    4.28 ns    wire and address-phase capture, outputs
tck ports      50 ns     25 ns     23.5 ns    TAP logic
============== ========= ========= ========== ===========================================

8 Floorplan
===========

The outline is a rectangle sized at the first synthesis for 55% starting
utilization, counted as standard-cell area with scan flops plus macro area
over core area, and it must stay under 7 mm2. The macros take 1.586 mm2, so
at 55% the standard cells may take about 2.0 mm2 in a die of about 2,600 um
square.

The floorplan follows the data flow:

* South band, full width, about 1,000 um high: the watch-bus capture flops
  along the edge and the comparator array above them. The wb_data pins are
  bit-interleaved (bit b of groups 0 to 15 side by side), so each of the 64
  bit slices, about 40 um wide, holds its 16 capture flops, every
  comparator's 16:1 select for that bit and that bit's compare cells. The
  1,040 south pins lie at a pitch of about 2.5 um.
* North-east: the trace buffer, two columns of four SRAMs, one bank to a row,
  with paired rows whose pin edges face a shared channel.
* North-west: the FIFO, four two-port SRAMs in one column, pin edges towards
  the core logic.
* West, between the FIFO and the south band: the core side, with the ``core_*``
  pins at its edge.
* Centre: sequencer, packer, timestamp, AHB slave and registers. The north
  ports enter between the FIFO and the trace buffer.

The comparator array is placed in bit slices. Each comparator has a strip of
nine rows above twelve rows of capture flops, and its registers of bit b
(select, value, mask, low, high and traced value) start in slice b under the
pins of that bit. The select and compare gates are left to the placer, and
the registers are released after global placement so that later stages can
size and move them. With this start a select gate sits a median of 42 um from
its slice, and the horizontal wire in the band falls from 6.9 m to 4.5 m. The
read-back of a comparator's configuration joins its low and high words last,
because bits k and k+32 lie about 1,300 um apart in the array.

The two trace columns stand 80 um apart and the core margin is 20 um, so that
the wires into the channels beside the macros have room. At 32 comparators the
die is 2,712.48 x 2,430.54 um (6.59 mm2) at 55% starting utilization.

Macros keep a 40 um halo. Signals route on Metal1 to Metal5. The grid uses
Metal1 rails and straps on TopMetal1 (vertical) and TopMetal2 (horizontal),
with Metal5 straps over each SRAM to reach its Metal4 supply pins. TopMetal2
lines over 5 um wide keep 5 um spacing where they run side by side for more
than 50 um. The static IR drop must be at most 2% on each rail.

The block's supply pins are the TopMetal2 straps, which run the width of the
core. The SoC can join them only at their west and east ends, because the
block uses both top metals, so the IR drop is judged with feeds at those two
ends of every strap and nowhere else.

The placement of the final layout of run r52 (commit 5c3286e) is shown in
the figure below. Each standard cell takes the colour of the unit whose
instance name it carries, as listed in the following table.

=========================================== ====================================================
Unit                                        Instance names
=========================================== ====================================================
Comparator array                            ``g_cmp[*]``
Watch-bus input                             ``u_wb_in``
Sequencer                                   ``u_seq``
Packer, timestamp and trace buffer logic    ``u_packer``, ``u_tstamp``, ``u_trace_sel``,
                                            ``u_trace_buf`` (without its SRAMs)
FIFO                                        ``u_cdc_fifo`` (without its SRAMs)
Core side                                   ``u_core``, ``u_core_link``
AHB slave and registers                     ``u_ahb``, ``u_regs``
TAP                                         ``u_tap``, ``u_tck_mux``
Clock controllers                           ``u_occ_bus``, ``u_occ_core``
=========================================== ====================================================

Synthesis keeps the unit's name on the registers and on a few gates only.
Most gates and every buffer of the layout have no unit name and are drawn in
light grey, so the colours mark where each unit's registers lie. The TAP and
the clock controllers are small, and a frame is drawn round each unit that
covers less than 2% of the die. The picture is a generated file. It is made
by ``make unit-picture`` (``scripts/unit_picture.py``) from the final DEF,
and must be made again when the layout changes.

.. figure:: units.png
   :alt: Placement of the final layout with the units marked
   :width: 100%

   Placement of the final layout of run r52, coloured by unit

9 Sizing
========

N_BUS_CMP sets the number of bus comparators, 24 planned and 10 to 32
accepted. At the first synthesis with scan it is set to come nearest to
110,000 cells while the standard cells with scan stay under about 2.0 mm2, so
that the 55% outline stays under 7 mm2. The first synthesis gave the figures
below.

========= ============ ============ ================ ==========
N_BUS_CMP Cells        Scan flops   Cells with scan  Die at 55%
                                    (mm2)            (mm2)
========= ============ ============ ================ ==========
24        73,586       14,755       1.530            5.77
28        83,335       16,431       1.719            6.11
32        93,721       18,107       1.915            6.48
========= ============ ============ ================ ==========

The count cannot reach 110,000 within the accepted range, so N_BUS_CMP is 32,
the largest value, and the area limit does not bind. The die grew to 6.59 mm2
with the channel and margin widths of section 8.

The block's size is therefore the synthesized count at N_BUS_CMP = 32, the
top of its range. Sign-off run r50 measured 94,065 synthesized cells (80,490
without buffers). The statement's 110,000 cells was an estimate that the full
function does not reach, and the design is neither padded nor cut to meet it.

10 RTL freeze
=============

The RTL is frozen at 32 bus comparators. The synthesized netlist of the
freeze takes 1,921,343 um2 of standard cells with every flop as its scan
twin, and that area is fixed in the floorplan settings, so the outline no
longer follows the netlist. The outline is listed below.

=============== ======================= ===================================
Item            Value                   Note
=============== ======================= ===================================
Core            2,672.16 x 2,385.18 um  20 um inside the die
Die             2,712.48 x 2,430.54 um  6.59 mm2
Utilization     0.5503                  freeze netlist with scan and macros
=============== ======================= ===================================

A later change of the RTL needs a reason from a report, a review finding or
a failing test. The changes after the freeze are listed below.

=========== ========================================== ==========================
Commit      Change                                     Reason
=========== ========================================== ==========================
5d371a2     reset synchronizer bypass as a placed      sign-off crossings check of
            multiplexer cell (dtu_rst_mux)             run r48 (reset/rst_bus_n)
5be9d22     STATUS.CORE_DROPPED and ID version 0x02    release 1.1, made by ECO
            of release 1.1, from the ECO's patches     until release 1.1.1
ebe8007     FINAL_STATE, HALT_EN and CLK_STOP_EN one   failing tests of the
            register later for the trigger, and the    testbench (release 1.2
            state at the stop into tck                 notes, section 2)
cd912e3     AHB read data register without reset       failing test of the
                                                       testbench (release 1.3
                                                       notes, section 2)
=========== ========================================== ==========================

The outline and the floorplan settings stayed as frozen. Release 1.3 is a
new layout of the sources of commit cd912e3, which synthesize to 93,921
cells in the sign-off command's count, with 18,141 scan flops.

11 Verification
===============

The sign-off command judges the block against the limits of the
specification. The project's own checks, which ``make signoff`` runs after
it, measure what the command does not. Each own check must be seen to fail
once on a bad input.

11.1 Own checks on bad inputs
-----------------------------

Each fault below is planted by an entry of the sign-off configuration in a
copy of the project and its build. A script of ``tests/faults`` damages one
layout DEF of the copy, or a patch of that folder changes one RTL file. The
entry's command runs only the check on that input and must pass on a clean
copy first. The TM2.bR case was run by hand (``make tm2-check`` with
``TM2_LAYOUT`` set to it).

The faults, the line that each check printed and the time of the damaged run
are listed below. The figures come from two fault runs of commit 065e3a2
(``signoff run --only faults``). The clock report and the equivalence check
plant theirs only at a release, so they were planted in the second run with
their release flag cleared, because the command refuses ``--release``
together with ``--only``. The clock report's fault first swapped the buffer
one stage higher. On the layout of run r52 that buffer drives only leaf
buffers, and the release run r53 found the check passing with it in place,
so the fault now weakens the leaf buffer itself. Its row gives the
damaged input run by hand on the r53 layout (``make clock-report`` on the
damaged DEF with the views' SPEF); the release run r54 planted it again.

.. list-table::
   :header-rows: 1
   :widths: 14 40 34 12

   * - Check
     - Bad input
     - Failure printed
     - Time (s)
   * - check-floorplan
     - placed DEF, flop u_ahb.resp_q moved to 6 um west of trace SRAM
       g_bank[0].u_hi
     - FAIL keep-outs: cell ... lies within 40.0 um of
       u_trace_buf.g_bank[0].u_hi.u_macro
     - 16
   * - ci-route
     - routed DEF, wiring of the net into u_ahb.resp_q/D removed
     - FAIL unrouted: 1 of 130492 nets with two or more pins have no wire
     - 6
   * - clock-report
     - final DEF, the clk_core leaf buffer of u_core.g_cmp[0].u_cmp.match
       swapped for sg13g2_buf_1
     - func slow: clk_core has 9 clock pins over the clock-path slew limit
       0.175, worst 0.604 (run r53 layout, see below)
     - 237
   * - scan-shift
     - final DEF, SCD of u_core_link.g_shadow[2].mask[2] (chain 7) cut
     - SCAN SHIFT FAIL chains=16 edges=2420 errors=1289
     - 6
   * - tap-capture
     - final DEF, gate ahead of u_tap.dr[5]/D turned from o21ai into a21oi;
       and the same for the gate ahead of u_tap.state[1]/D
     - TAP CAPTURE FAIL cases=22 errors=1 first: u_tap.dr[5]; and
       cases=22 errors=4 first: u_tap.state[1] (run r69)
     - 35
   * - reset-check
     - RTL, halt_req of dtu_halt without its reset
     - rtl: RESET CHECK FAIL (the netlist run passes)
     - 2
   * - occ-check
     - RTL, pulse generator closing one pulse early
     - OCC CHECK FAIL, settings of two to four pulses
     - 1
   * - occ-check-final
     - final DEF, gate ahead of u_occ_core.pgen_count[1]/D turned from
       nand2 into nor2
     - OCC FINAL FAIL, u_occ_core settings of three and four pulses
     - 11
   * - equiv
     - final DEF, gate ahead of u_ahb.resp_q/D turned from a21oi into o21ai
     - equiv: the layout netlist differs from the RTL (at ahb_hresp)
     - 79
   * - tm2-check
     - tests/cases/tm2_wide_strap.def
     - TM2 SPACING FAIL: 1 violations of TM2.bR
     - 1

A damaged gate is named by the register pin that it drives, so a fault keeps
its place when synthesis renames the gates. With three cases, the TAP
capture check did not tell the gates ahead of u_tap.state[1] and
u_tap.state[2] from their duals, and on the layout of release 1.3 (run r67)
not the gate ahead of u_tap.dr[5] either. It now loads each of the 16
controller states at least once and each instruction in capture and in
shift, in 22 cases, and fails on all three duals on that layout (runs r69
and r71, and a run by hand for u_tap.state[2]). No other gate of the TAP was swapped. The equivalence fault ran for
128 s by hand on the same input, so it is planted only at a release.

The crossing assertions (``make cdc-checks``) and the control-bit proof
(``make occ-proof``) of section 5.3 have six faults of their own in the same
configuration. Five RTL patches let qualified data move while the far side
may read it, or capture other data than was launched, and each fails the
assertion that names that fault. The sixth opens the control bits' clock
gate on scan_mode, and the proof fails on it. A fault run of commit ee3ef2a
caught all six in 118 s.

The read-back of the hand-off views (``make views-check``) is run on the
small block of ``tests/cases/views``, whose Liberty lacks a pin of its
netlist and whose constraints name a port that the netlist does not have.
``make views-check-fault``, part of CI, passes only when both parts fail and
print those faults.


12 Release 1.1 ECO
==================

Release 1.1 adds STATUS.CORE_DROPPED and the version 0x02 (Chiavari-DTU
interface specification, sections 5.2 and 6) by a functional ECO on the
final database of release 1.0. The ECO block ``dtu_eco1`` is built on top of
release 1.0 (``make BLOCK=dtu_eco1``) at the commits of releases 1.1 and
1.1.1. Its changes are now part of the sources, and releases 1.2 and 1.3 are new
layouts of them, so this section and section 13 describe the method of those
releases, whose patches and scripts stay in the tree outside the build.

12.1 Patched sources
--------------------

The change is kept as patches in ``eco/dtu_eco1/``, one for each part of the
tree: RTL, constraints, reference model, testbench and the design
description. ``eco/make_patches.py`` writes them from a changed copy of the
sources. Make copies the tree into ``build/dtu_eco1/src``, applies the
patches there without fuzz and runs the copy's own synthesis script in the
copy. The mode constraints of the copy read their sibling files from their
own folder, so the sign-off command and the layout tool read the patched
synchronizer bound wherever they run.

The patched RTL adds 13 registers and changes the next state of three:

================================================ ======== ===========================
Register                                         Clock    Change
================================================ ======== ===========================
u_core.u_core_rec.drop_gray[2:0]                 clk_core new, dropped-record count
u_regs.u_drop_sync.meta_q[2:0], sync_q[2:0]      clk_bus  new, synchronizer
u_regs.drop_start[2:0]                           clk_bus  new, count at the run start
u_regs.core_dropped                              clk_bus  new, STATUS[10]
u_ahb.ahb_hrdata[10:8]                           clk_bus  changed, ID version and STATUS[10]
================================================ ======== ===========================

Synthesis of the patched RTL gives 80,650 cells without buffers, 160 more
than release 1.0, and the same register names for every register of 1.0.
The changed registers are listed in ``eco/dtu_eco1/changed.txt``.

12.2 ECO stage
--------------

``flow/eco.tcl`` is one stage on 1.0's final database. It reads the patched
netlist with its own parser and works in the following order. This section
gives the stage of release 1.1 (commit 9ee0a07). Release 1.1.1 changes its
cones, edit, placement and routing as section 13 describes.

1. Cones. From the data pins of every new and changed register, the patched
   netlist is walked back to register outputs, SRAM outputs, input ports and
   constants, which gives 452 gates. A gate that 1.0 already has, with the
   same function and each input pin on the same signal ahead of any buffers,
   is used as it is (33 gates). The others are created in the database
   (``eco1_cell_*``). Each cone input joins the driver-side net of the
   register of the same name in 1.0, and an input port joins behind its port
   buffer. Synthesis buffers are not copied, and cells that the RTL
   instantiates by name (the reset bypass muxes) are taken from 1.0.
2. Edit and sweep. The 13 registers are created as their scan twins, and the
   three changed registers take their new data input. The gates of 1.0 that
   then drive nothing are removed, round after round: 94 cells, gates of
   the old read-data cones and the buffers and inverters that repair had put
   on them.
3. Placement. The fill is taken out, every 1.0 cell is locked, and an
   incremental global placement and a detailed placement put the new cells
   in free sites next to their fan-in and fan-out, in the channel west of
   the trace buffer where the register unit sits (layout picture in the
   README). The 1.0 cells are unlocked afterwards, and none has moved.
4. Clocks. Each new register takes the clock root that the patched netlist
   gives it, the ungated root of clk_bus or clk_core, and joins the nearest
   ungated leaf of that root within 300 um that has room under the fanout
   limit of 8. The ten clk_bus registers went on five leaves 170 to 250 um
   away and were moved beside their leaf drivers. No clk_core leaf within
   reach had room, so one leaf buffer (``eco1_clock_leaf``, sg13g2_buf_8)
   drives the three registers of the dropped-record count beside the leaf
   buffer of their neighbours. Reset and scan enable pins join the nearest
   leaf with room of their own trees.
5. Scan. Each new flop enters a chain of its own domain just ahead of a
   near member of it, so no chain ends on a synchronizer's first stage and
   every new link is short. The chains are then balanced again by handing
   release flops to a neighbouring chain where two chains pass within 40 um
   of each other (13 handoffs, links of 36 to 54 um). Chain 15, the only
   clk_core chain, holds the three clk_core flops, and the chains stay
   within two flops of one another (1,133 to 1,135).
6. Isolation. The 59 1.0 nets whose new loads lie more than 50 um from the
   driver reach them through one buffer beside the driver, so the new wire
   does not slow the 1.0 paths on those nets.
7. Repair. Every 1.0 cell is dont-touch and locked, and so is every 1.0 net
   but those that lost pins, passed the fanout limit or carry scan data
   only. repair_design and one combined setup and hold repair_timing then run
   in the three modes with the routing stage's margins, so they can only add
   buffers (156 buffers, inverters and delay cells).
8. Routing. A new scan link over 1,000 um would take double spacing, and
   none is left. The wires of every touched net are destroyed, the incremental global route and the
   detailed route follow, and antenna repair and detailed routing repeat up
   to four rounds until the router is clean. The fill goes back under the
   original names where its sites are free.

The stage writes the final database, DEF, netlist, parasitics and the chain
report in ``build/dtu_eco1``, and its report ``reports/eco.rpt``. It takes
under two minutes at eight threads and gives the same DEF on every run. Its
results, from run r56, are below. The nets rerouted come from the sign-off
command's frozen check.

================================== =========
Figure                             Value
================================== =========
Cells added, fill aside            645
Cells removed                      94
Cells resized or moved             0
Nets with new pins                 948
Nets rerouted                      1,352
Global route overflow              1
Router and antenna violations      0
================================== =========

The goal of at most 1,200 rerouted nets, set before the first ECO run at
about twice the nets that the patch was thought to need, is missed. Of the
1,352, 645 are new nets and 312 are neighbours that the detailed router
moved beside new wiring. Run r55 had 1,635 and run r56 lists the three
changes that brought it down. Only routing the ECO's nets with all other
wires held would leave the neighbours in place.

Worst slack after extraction, in ns, is listed below against 1.0's database
timed the same way by the stage, whose figures are its own estimate (the
sign-off figures are in the release notes). The worst setup paths of run
r55 were 1.0 paths into ``cmp_answer[15]`` and ``ahb_hrdata[11]``, whose
launch clocks came later on the leaves that took new registers, and
shared gates cost 30 ps more in run r56.

============ ============ ============ ==============
Scene        Setup        Hold         1.0 setup/hold
============ ============ ============ ==============
func slow    0.433        0.183        0.483 / 0.166
func fast    1.362        0.099        1.361 / 0.100
shift slow   1.024        0.283
shift fast   2.377        0.080        hold 0.052
============ ============ ============ ==============

Capture mode has the figures of func mode.

13 Release 1.1.1 ECO
====================

Release 1.1.1 has the function, pins, patches and sign-off level of release
1.1 and changes only how the ECO stage reaches that function. Release 1.1
copied the whole fan-in cones of the three changed read data registers,
which are three bits of the register read multiplexer, although the new
function differs from 1.0's at these bits only when ID or STATUS is read.

13.1 Difference terms
---------------------

The changed registers keep their 1.0 cones. Each is rectified by one gate
built from nets that the 1.0 layout already has. The register-read branch of
a bit is the output of the register read multiplexer ahead of the load
multiplexer that merges it with trace read data, so a term there leaves the
trace read path to ``ahb_hrdata`` as it was. The decodes of ID and STATUS
from the registered address, and the load condition of a register read
(``stalled`` with a register read in its wait state), are 1.0 nets of the
read multiplexer and the load multiplexer. The terms are listed below.

======== ================================ ================ =============================================
Bit      Point                            Gate             Function
======== ================================ ================ =============================================
8        register-read branch             sg13g2_xor2_1    branch XOR (address is ID)
9        D pin of ``ahb_hrdata[9]``       sg13g2_a21o_1    D OR (register read load AND address is ID)
10       register-read branch             sg13g2_a21o_1    branch OR (address is STATUS AND CORE_DROPPED)
======== ================================ ================ =============================================

Release 1.0 reads ID bit 8 as 1 and bit 9 as 0, and STATUS bit 10 as 0, so
the OR terms set exactly the new value. Synthesis merged the register and
trace branches of bit 9 into one gate at D, so that bit has no separate
register-read branch, and its term sits at D with the full load condition.
That is allowed because 1.0's sign-off setup slack at that pin was 0.733 ns
at the slow corner in func and capture, well over the gate, its wire and
0.1 ns, and 0.584 ns are left after the ECO (run r61). Each term gate is
placed beside the cell whose pin it takes over, so the path through the
taken net gains the gate's delay but no wire, and the term's decode inputs
take the long wires. The steps are in
``flow/dtu_eco1_rectify.tcl``, and the stage stops if a register of
``eco/dtu_eco1/changed.txt`` has no term.

13.2 Cones of the new registers
-------------------------------

The 13 new registers and their own cones (dropped-record count, its
synchronizer, the run-start count and the sticky bit) still come from the
patched netlist. Synthesis builds their logic differently from 1.0, so a
net of these cones is taken from the 1.0 layout wherever a 1.0 net has the
same function, and the copy ends there. ``eco/match_nets.py`` finds these
nets by simulating both netlists on the same random values of every
register, SRAM output and input port (8,192 patterns, a quarter of them
biased to zeros and a quarter to ones, under two seeds that must agree).
Nets whose value is nearly constant over the patterns are left out. Of 240
cone nets, 179 match a 1.0 net, 23 of them inverted (one inverter each).
The cones then need 39 gates in place of release 1.1's 419. Random
simulation gives no proof, so the matches are proven with the rest of the
ECO by the equivalence check of the layout netlist against the patched RTL.

13.3 Placement and proof
------------------------

With so few new cells, incremental global placement left them where they
start, near the die's centre, so each new cell is first put at the mean of
the placed cells on its nets. No 1.0 cell is removed, since every 1.0 gate
still serves. ``make BLOCK=dtu_eco1 equiv`` and the sign-off command's
equivalence check prove the ECO layout netlist equal to the patched RTL
and the patched synthesis, with no new exception, and the planted
equivalence fault on a new gate still fails that check.

13.4 Routing with the other wires held
--------------------------------------

The detailed router keeps sound wires but moves them to make way, and it has
no mode that holds a net. The stage therefore runs twice. The first run
stops after global route and writes its DEF. ``scripts/eco_held_route.py``
writes a scratch DEF in which every routed net is a special net whose wires
are fixed shapes, and ``flow/eco_held_route.tcl`` routes the open nets in a
session of its own. Where the router reports a violation at a held net, or
among new wires within 1 um of held wire, those held nets are let go and
routed with the others, and the rounds go on until the route is clean.
laypnr's incremental DEF reader does not read wiring back, so the second
run of the stage repeats the edit, which gives the same database, checks
that its open nets are the routed ones, and writes their wiring into the
database from the DEF. The rest of the stage (check, fill, outputs) follows
as before.

The results of release 1.1 (run r56) and of release 1.1.1 (runs r60 with
every net free and r61 with the held route) are listed below. Counts are the
sign-off command's frozen figures, slack its worst over the modes in ns.

=================================== ========= ========= =========
Figure                              r56       r60       r61
=================================== ========= ========= =========
Gates copied from the netlist       419       39        39
Difference terms                    none      3         3
Cells added, fill aside             645       74        74
Cells removed                       94        0         0
Cells resized or moved              0         0         0
Nets rerouted                       1,352     194       180
Held nets let go                    none      none      15
Setup slack, func and capture       +0.033    +0.062    +0.061
Hold slack, func and capture        +0.080    +0.081    +0.081
Stage time (s)                      < 120     146       743
=================================== ========= ========= =========

The 180 nets of run r61 are the 165 nets with new pins and 15 held nets that
the router could not pass, one of them a clock leaf net. The held route
takes most of the stage's time. The goals, set before run r60 from the
patch's edit list, are at most 150 cells added, none removed or moved and
330 nets rerouted.


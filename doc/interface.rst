.. ============================================================================
.. interface.rst    Ports, registers and behaviour at the ports
.. ============================================================================

=====================================
Chiavari-DTU interface specification
=====================================

1 Operation
===========

The debug trigger and trace unit (DTU) watches the fabric's watch bus on
clk_bus and the CPU retire port on clk_core. Up to 32 bus comparators
(``N_BUS_CMP``) each select one of sixteen 64-bit groups and test it against
a masked value and an unsigned range. An eight-state sequencer combines the
registered matches with core events and an occurrence counter. While the
current state enables trace, the packer writes one 128-bit record per clk_bus
cycle into a 2,048-record circular trace buffer. Core records come from eight
core comparators through a 256-record dual-clock FIFO and fill the cycles
without a bus record. Entering the programmed final state fires the trigger.
After a programmed number of post-trigger records the trace stops and, where
enabled, the unit asks the SoC clock controller to stop the functional clocks.
The stopped SoC chains are then shifted out through the TAP and the dump port.

Software programs the unit and reads the trace buffer over the AHB-Lite slave.
All register fields and record layouts in this document are normative. Where
two requests meet on one register or resource, the outcome is given in
section 9.

2 Ports
=======

The ports are listed below with their clock. Inputs on a clock are sampled on
its rising edge and outputs are launched from rising-edge flops.

=================== ===== ====== ==========================================================
Port                Dir   Clock  Function
=================== ===== ====== ==========================================================
clk_bus             in           Bus clock, 133 MHz (7.5 ns), through clock controller A
rst_bus_n           in           Bus-side reset, active low, asserted asynchronously
clk_core            in           CPU clock, 166 MHz (6.0 ns), through clock controller B
rst_core_n          in           Core-side reset, active low, asserted asynchronously
tck                 in           JTAG clock, 20 MHz (50 ns)
tap_trst_n          in           TAP reset, active low, asserted asynchronously
scan_clk            in           Scan shift clock, 25 MHz (40 ns), pulsed only in shift
wb_data[1023:0]     in    bus    Watch bus, group g in bits 64g+63 to 64g
wb_valid[15:0]      in    bus    Group valid, bit g for group g
core_ret_valid      in    core   Retire beat valid
core_ret_pc[31:0]   in    core   PC of the retired instruction
core_ret_mem        in    core   The instruction accessed memory
core_ret_store      in    core   The access was a store (with core_ret_mem)
core_ret_addr[31:0] in    core   Data address of the access
core_halt_req       out   core   Halt request to the CPU, held until cleared
ahb_hsel            in    bus    AHB-Lite slave select
ahb_haddr[15:0]     in    bus    Address within the 64 KB window
ahb_htrans[1:0]     in    bus    Transfer type
ahb_hwrite          in    bus    Write
ahb_hsize[2:0]      in    bus    Size, only 32-bit (010) is accepted
ahb_hburst[2:0]     in    bus    Burst type, not used (each beat is a single transfer)
ahb_hprot[3:0]      in    bus    Protection, not used
ahb_hwdata[31:0]    in    bus    Write data
ahb_hready          in    bus    Transfer ready on the bus
ahb_hreadyout       out   bus    Slave ready, registered
ahb_hresp           out   bus    Slave response (1 is ERROR), registered
ahb_hrdata[31:0]    out   bus    Read data, registered
evt_irq             out   bus    Trigger interrupt, level, cleared by software
evt_clk_stop_req    out   bus    Request to stop the SoC functional clocks
tap_tms             in    tck    Test mode select
tap_tdi             in    tck    Test data in
tap_tdo             out   tck    Test data out, launched on the rising edge of tck
dump_shift[3:0]     out   tck    Shift enable of stopped chain c, one bit per chain
dump_in[3:0]        in    tck    Scan output of stopped chain c
dump_out            out   tck    Scan input of the stopped chains (TDI, registered)
scan_en             in           Scan enable (1 in shift)
scan_mode           in           Scan mode (1 in shift and capture)
scan_in[15:0]       in    scan   Scan chain inputs
scan_out[15:0]      out   scan   Scan chain outputs
=================== ===== ====== ==========================================================

3 Clocks and resets
===================

3.1 Clock domains
-----------------

The unit has three functional clock domains and a test clock. They are
asynchronous to each other, and every signal between them passes one of the
crossings of section 3.3. clk_bus and clk_core may each run slower than rated
in section 2, as long as clk_core stays at most twice as fast as clk_bus.
Bounds counted in cycles of the other clock hold at the rated frequencies.

3.2 Resets
----------

Each reset is active low and may be asserted at any time, asynchronously to
every clock. Its release is synchronized inside the unit by two flops of the
domain's clock. Each reset must be held low for at least 120 ns (16 clk_bus
cycles, 20 clk_core cycles) while clk_bus and clk_core run. tap_trst_n must be
held low for at least 100 ns. At power-on all three resets are asserted
together.

The table below gives what each reset clears and what it leaves alone. The
trace buffer's contents survive every reset.

=========== ============================================ =============================================
Reset       Clears                                       Leaves unchanged
=========== ============================================ =============================================
rst_bus_n   every register of section 5, the sequencer,   core_halt_req, the core comparators'
            the timestamp, the trace pointers, evt_irq,   working configuration, the drop count of
            evt_clk_stop_req, the FIFO (both sides),      the markers, the TAP and its IR, the trace
            the core event count (both sides), the        buffer contents
            dropped-record count (both sides) and
            CORE_DROPPED, a core command or halt action
            in flight
rst_core_n  the core comparators' working configuration   the sequencer, its state and counter, the
            (all disabled), core_halt_req, the core       core event count, the dropped-record count,
            timestamp, the drop count of the markers,     every register of section 5 (CORE_DROPPED
            the FIFO (both sides), a core command or      included), the trace buffer, evt_irq,
            halt action in flight                         evt_clk_stop_req
tap_trst_n  the TAP controller (Test-Logic-Reset, IR =    everything else
            IDCODE, DUMP_SEL = 0), dump_shift, dump_out
            (0 until the TAP leaves reset), the tck side
            of the status crossing
=========== ============================================ =============================================

A reset of one domain alone never shows the other domain an event, a halt, a
count or a FIFO record that did not happen. A retire beat or watch-bus sample
still in the unit's pipeline when its domain's reset is asserted may or may
not give its event, record or halt. While a domain is in reset, its ports
accept nothing:

* Retire beats are ignored while rst_core_n is low and until the second
  clk_core rising edge after it rises. The beat presented in the third clk_core
  cycle after the rise is the first one taken.
* An AHB transfer addressed to the unit while rst_bus_n is low, or before the
  bus side has left reset, is held with ``ahb_hreadyout`` low and performed
  once the bus side leaves reset. The address-phase register, ``ahb_hreadyout``
  and ``ahb_hresp`` have no reset of their own for this reason. They are
  rewritten from the bus in every cycle, and settle at the first clk_bus edge
  of a reset, at which HTRANS is IDLE and HREADY is high. The read data
  register (``ahb_hrdata``) has no reset either. It changes only when a
  read's data is taken, so a reset asserted in the last cycle of a read
  leaves the value that the master samples with OKAY at the end of that
  cycle. From power-on until the first read it is unknown. A transfer is
  therefore never completed with OKAY and lost.
* CORE_BUSY is 1 while the core side is in reset (from the second clk_bus edge
  after rst_core_n falls to the second after it rises). Shadow and CORE_CMD
  writes wait in that time, so an APPLY written just after a core reset is
  never lost.
* evt_irq and evt_clk_stop_req go low as soon as rst_bus_n is asserted, also
  with clk_bus stopped. core_halt_req goes low as soon as rst_core_n is
  asserted.

The flops that drive the pins of the trace buffer's SRAMs, and the flops one
stage ahead of them, take a synchronously asserted reset, so an asynchronous
reset assertion never changes one of those pins inside its setup and hold
window. The FIFO's read enable may change when rst_bus_n is asserted, which
loses nothing because that reset empties the FIFO. The far ends of crossings
whose output feeds logic that is not in reset are cleared the same way.

3.3 Crossings
-------------

The crossings between the clock domains are listed below with their scheme.

=============================== ============ =================================================
Crossing                        Direction    Scheme
=============================== ============ =================================================
FIFO write and read pointers    both         9-bit Gray counts, two-flop synchronizers
FIFO records                    core to bus  qualified by the synchronized write pointer
Core event count                core to bus  3-bit Gray count, two-flop synchronizer
Dropped-record count            core to bus  3-bit Gray count, two-flop synchronizer
Core configuration              bus to core  qualified by a request and acknowledge handshake
Core command (apply, clear)     bus to core  level request with acknowledge
Halt action                     bus to core  level request with acknowledge
Status snapshot                 bus to tck   qualified snapshot with request and acknowledge
Trigger, stop and clock stop    bus to tck   levels, two-flop synchronizers
Sequencer state at the stop     bus to tck   two-flop synchronizer, taken while steady
Resets                          each         reset synchronizers
=============================== ============ =================================================

4 Trace records
===============

4.1 Layout
----------

Every record is 128 bits. Bits 127:126 give its type (01 bus sample, 10 core
record, 11 marker; 00 is never written). The fields are listed below.

============= ========== ================================================================
Record        Bits       Field
============= ========== ================================================================
bus (01)      125:122    group of the traced value
bus           121:90     match vector, bit i for bus comparator i (bits from N_BUS_CMP up are 0)
bus           89:64      timestamp of the sample (section 4.2)
bus           63:0       value of the traced group in the same sample
core (10)     125:118    core match vector, bit j for core comparator j (enabled matches only)
core          117        core_ret_mem of the beat
core          116        core_ret_store of the beat
core          115:90     core timestamp of the beat (section 4.2)
core          89:64      0
core          63:32      core_ret_addr of the beat
core          31:0       core_ret_pc of the beat
marker (11)   125:122    kind, 0001 is FIFO overflow
marker        121:116    0
marker        115:90     core timestamp of the marker (section 4.2)
marker        89:16      0
marker        15:0       number of core records dropped since the last marker, saturating at 65,535
============= ========== ================================================================

4.2 Timestamps
--------------

The bus timestamp is a 26-bit count of clk_bus cycles. It is 0 in the second
clk_bus cycle after the data phase of the CTRL write that sets ENABLE, counts
every clk_bus cycle while ENABLE is 1, and wraps. A sample taken at the rising
edge that ends the cycle with count k carries timestamp k, so the first sample
of a run carries 0. The timestamps of two bus records differ by exactly the
number of clk_bus cycles between their samples. The core timestamp of a beat is the number of
clk_core cycles from the third cycle after rst_core_n rises (timestamp 0, the
first cycle whose beat is taken) to the cycle in which the beat is at the
port. It is 26 bits wide and wraps. A marker carries one more than the core
timestamp of a record written into the FIFO in the same cycle.

4.3 Which records are written
-----------------------------

In each clk_bus cycle the packer writes at most one record. A bus record is
written for a watch-bus sample when trace is enabled for it and the qualifier
holds. Trace is enabled when CTRL.ENABLE is 1, STATUS.STOPPED is 0, and the
sequencer state in which the sample's match vector is evaluated has ACTION.TRACE
set. The qualifier (CTRL.QUAL) is one of the following.

===== ===================================================================
QUAL  A bus record is written for a sample when
===== ===================================================================
0     always
1     any bus comparator matched the sample
2     the traced group was valid (wb_valid) in the sample
3     never (core records only)
===== ===================================================================

The traced group is CTRL.GROUP, or with CTRL.GROUP_AUTO set the group of the
lowest-numbered comparator that matched the sample (CTRL.GROUP when none did).

A core record or marker is taken from the FIFO in a cycle without a bus
record. It is written when trace is enabled (as above, for the current state)
and CTRL.CORE_TRACE is 1. Otherwise the packer takes it from the FIFO and
discards it. Records leave the FIFO in the order they entered it. A core
record with core timestamp t can be taken from the clk_bus cycle that begins
at the fourth clk_bus edge after the clk_core edge that ends cycle t+3 (t+2
for a marker), or the fifth when a synchronizer resolves late, and is then
taken in the first cycle without a bus record once the records ahead of it
have left.

Records are written at the write pointer (register WPTR), which then advances by one and wraps from 2,047 to 0. The first wrap sets
STATUS.WRAPPED. Records are stored at consecutive indices, so record index r is
in bank r mod 4.

5 Registers
===========

5.1 Map
-------

The unit decodes a 64 KB window (``ahb_haddr[15:0]``). Every register is 32
bits wide and word aligned. Bits not listed read as 0 and ignore writes. The
regions of the window are listed below.

=============== ========================================== ========
Offset          Region                                     Access
=============== ========================================== ========
0x0000-0x00FF   control and status                         mixed
0x0100-0x01FF   sequencer, 8 states of 0x20 bytes          RW
0x0200-0x027F   core comparator shadows, 8 of 0x10 bytes   RW
0x1000-0x17FF   bus comparators, 32 of 0x40 bytes          RW
0x8000-0xFFFF   trace buffer, 2,048 records of 16 bytes    RO
=============== ========================================== ========

Any other offset, a bus comparator at or above N_BUS_CMP, offset 0xC of a core
comparator, and the unlisted offsets in each region are unmapped.

5.2 Control and status
----------------------

The control and status registers are listed below.

======= ============ ====== ==========================================================================
Offset  Name         Access Fields
======= ============ ====== ==========================================================================
0x000   ID           RO     [31:16] 0x4454, [15:8] version (below), [7:0] N_BUS_CMP
0x004   CTRL         RW     [0] ENABLE, [1] CORE_TRACE, [2] HALT_EN, [3] CLK_STOP_EN, [5:4] QUAL,
                            [6] GROUP_AUTO, [11:8] GROUP, [18:16] FINAL_STATE
0x008   STATUS       RO     [2:0] STATE, [3] TRIGGERED, [4] STOPPED, [5] WRAPPED, [6] CORE_BUSY,
                            [7] HALT_PENDING, [8] CLK_STOP (evt_clk_stop_req), [9] IRQ (evt_irq),
                            [10] CORE_DROPPED (release 1.1, reads 0 in release 1.0)
0x00C   IRQ_CLEAR    WO     [0] write 1 to clear evt_irq at the first clk_bus edge after the data
                            phase (reads as 0)
0x010   POST_COUNT   RW     [10:0] records written after the trigger
0x014   POST_LIMIT   RW     [23:0] post-trigger samples before the trace stops (section 5.4), 0 is
                            no limit
0x018   WPTR         RO     [10:0] index of the next record to be written
0x01C   TRIG_PTR     RO     [10:0] WPTR when the trigger fired (first post-trigger record)
0x020   TSTAMP       RO     [25:0] current bus timestamp
0x024   CORE_CMD     RW     write: [0] APPLY, [1] HALT_CLEAR; read: [0] CORE_BUSY
======= ============ ====== ==========================================================================

Writing CTRL with ENABLE 1 while ENABLE was 0 starts a run. The sequencer
goes to state 0 and loads the occurrence counter from state 0's CNT_LOAD.
TRIGGERED, STOPPED, WRAPPED, WPTR, TRIG_PTR, the timestamp, evt_irq and
evt_clk_stop_req are cleared. Writing ENABLE 0 ends the run. No record is
written while ENABLE is 0, and the sequencer holds its state. Writing ENABLE 0
also clears evt_clk_stop_req. Other CTRL fields may be changed while ENABLE is
1.

A CTRL write whose data phase ends at clk_bus edge W starts a run with the
sample captured at edge W+2, which carries timestamp 0. Writing ENABLE 0, and
a change of any other field except GROUP and GROUP_AUTO, applies from the
sample captured at edge W-2, because that sample reaches the packer four
cycles later. GROUP applies from the sample captured at edge W+1 and
GROUP_AUTO from the sample captured at edge W-1.

STATUS.CORE_DROPPED is 1 once the core side has dropped a core record
(section 6) since the run started. A run start clears it. It then stays 0
until a drop is seen and holds 1 until the next run start, also after the
trace stops and while ENABLE is 0. rst_bus_n clears it, and until the first
run after the reset it shows the drops since the reset. rst_core_n alone
leaves it unchanged.

The core side counts dropped records in a 3-bit Gray count, which crosses
into clk_bus through two flops. A run start, at edge W+1 of its CTRL write,
takes the synchronized count, and CORE_DROPPED is set at any later edge at
which the synchronized count differs from the one taken. A drop counted at a
clk_core edge before clk_bus edge W-1 belongs to the earlier run, and one
counted after W-1 belongs to the new run. A drop counted at a clk_core edge
that coincides with W-1 may belong to either run, because the synchronizer
can take the new count at W-1 or one edge later. CORE_DROPPED is 1 from the
third clk_bus edge after the clk_core edge that counts the drop, where a
clk_bus edge that coincides with that clk_core edge is not counted.

The version field of the ID register gives the version of the register
map, not the release of the unit: releases that keep the register map read
the same version. Version 0x02 adds CORE_DROPPED and the dropped-record
count to the register map of version 0x01, and changes nothing else in it.

==================== =======
Release              Version
==================== =======
1.0                  0x01
1.1, 1.1.1, 1.2, 1.3 0x02
==================== =======

5.3 Sequencer
-------------

Each state s has eight registers at 0x100 + 0x20 * s, listed below.

======= ========== ===========================================================================
Offset  Name       Fields
======= ========== ===========================================================================
+0x00   T0_MASK    [N_BUS_CMP-1:0] bus matches that transition 0 uses
+0x04   T0_CTRL    [0] EN, [1] CORE (core event), [2] COUNT (counter expired), [3] ALL, [6:4] TARGET
+0x08   T1_MASK    [N_BUS_CMP-1:0] bus matches that transition 1 uses
+0x0C   T1_CTRL    as T0_CTRL
+0x10   CNT_MASK   [N_BUS_CMP-1:0] bus matches that decrement the counter
+0x14   CNT_CTRL   [0] CORE (core events decrement), [1] CYCLES (every cycle decrements),
                   [2] RELOAD (load CNT_LOAD on entry to this state)
+0x18   CNT_LOAD   [15:0] counter load value
+0x1C   ACTION     [0] TRACE (trace is enabled in this state)
======= ========== ===========================================================================

In each clk_bus cycle the sequencer evaluates both transitions of its current
state on the event vector: the registered bus match vector of one sample, the
core event (at least one core event arrived in this cycle), and the counter
expiry (the counter is 0). A transition's selected events are the bus matches
in its mask, the core event if CORE is set and the expiry if COUNT is set. With
ALL 0 it fires when any selected event is true, and with ALL 1 when all of them
are. A transition with EN 0 or no selected event never fires. Transition 0 wins
when both fire. The sequencer takes the transition's TARGET as its state in the
next cycle (a transition to the same state counts as an entry).

The occurrence counter is 16 bits. On entry to a state whose CNT_CTRL.RELOAD
is set it is loaded with that state's CNT_LOAD. In every other cycle it
decreases by the number of count events of the state whose transitions were
evaluated in that cycle, and stops at 0.
The count events of a cycle are one if CNT_CTRL.CYCLES is set or a bus match in
CNT_MASK is true, plus the number of core events that arrived in the cycle if
CNT_CTRL.CORE is set. Core events can arrive at up to two per clk_bus cycle,
and none is lost.

The match vector of a run's first sample reaches the sequencer in the fifth
clk_bus cycle of the run (the cycle with timestamp count 4). In the four cycles
before it the sequencer holds state 0 and its counter, core events that arrive
are not counted, the trigger cannot fire and no record is written.

Entering CTRL.FINAL_STATE fires the trigger once per run. Writing
FINAL_STATE with the state that the sequencer holds, while ENABLE stays 1,
also fires it. A transition into FINAL_STATE taken on a sample of the run
fires the trigger, also when ENABLE 0 applies from the next sample. With
FINAL_STATE 0 the trigger fires in the fifth cycle of the run, when the first
sample is evaluated, and no sample is pre-trigger, so TRIG_PTR is 0 and the
record of sample 0 is the first post-trigger record. TRIGGERED and
evt_irq rise, TRIG_PTR takes WPTR, the post-trigger phase starts and, with
HALT_EN set, a halt action is sent to the core side. The sequencer takes no
transition out of the final state.

5.4 Post-trigger phase
----------------------

After the trigger exactly POST_COUNT more records are written (bus, core and
marker records alike), at indices TRIG_PTR to TRIG_PTR + POST_COUNT - 1. The
record of the sample whose match vector took the sequencer into the final
state is the last pre-trigger record. The
trace then stops and STOPPED is set. With POST_COUNT 0 the trace stops at the
trigger and no post-trigger record is written. With POST_LIMIT not 0 the trace
also stops, however many records were written, once POST_LIMIT samples after
the last pre-trigger sample have been evaluated, and no later sample is
recorded. A core record written in the cycle of the trigger may fall on either
side of TRIG_PTR (the order is free), but a bus record never does. POST_COUNT
and POST_LIMIT are read when the trigger fires. FINAL_STATE must not be
changed between the trigger and the end of the run. After edge W+2 of a CTRL
write with ENABLE 0 (section 5.2) the post-trigger phase holds, and STOPPED is
not set while ENABLE stays 0. When the trace stops and CLK_STOP_EN is
set, evt_clk_stop_req rises two clk_bus cycles after STOPPED, when the last
record has reached its SRAM, and stays high until ENABLE is written 0 or
rst_bus_n is asserted. A CTRL write with ENABLE 0 also cancels a clock-stop
request that has not yet risen. From the second clk_bus edge after the data
phase of that write, evt_clk_stop_req is low until the next run starts. Requesting the clock stop earlier would fill the
post-trigger records with a frozen sample. With POST_COUNT 2,047 the buffer
ends with one pre-trigger record and 2,047 post-trigger records.

5.5 Core comparator shadows
---------------------------

Core comparator j has three shadow registers at 0x200 + 0x10 * j, listed
below. They are copied to the core side as one set by CORE_CMD.APPLY (section
6).

======= ======== =============================================================================
Offset  Name     Fields
======= ======== =============================================================================
+0x0    CCTRL    [0] EN, [1] SEL_ADDR (0 compares the PC, 1 the data address), [2] RANGE,
                 [3] OUTSIDE, [5:4] KIND, [6] HALT, [7] EVENT, [8] TRACE
+0x4    CVALUE   [31:0] value, or the low bound with RANGE set
+0x8    CMASK    [31:0] mask (1 is compared), or the high bound with RANGE set
======= ======== =============================================================================

KIND filters the beats that can match: 0 every beat, 1 loads (mem and not
store), 2 stores (mem and store), 3 every memory access. With SEL_ADDR set a
beat without core_ret_mem never matches. Without RANGE a beat matches when
((x xor CVALUE) and CMASK) is 0. With RANGE it matches when CVALUE <= x <=
CMASK (unsigned), or with OUTSIDE when it does not.

5.6 Bus comparators
-------------------

Bus comparator i has nine registers at 0x1000 + 0x40 * i, listed below.

======= ========== ===========================================================
Offset  Name       Fields
======= ========== ===========================================================
+0x00   CMP_CTRL   [0] EN, [1] EQ, [2] RANGE, [3] OUTSIDE, [11:8] GROUP
+0x08   VALUE_LO   [31:0] value bits 31:0
+0x0C   VALUE_HI   [31:0] value bits 63:32
+0x10   MASK_LO    [31:0] mask bits 31:0 (1 is compared)
+0x14   MASK_HI    [31:0] mask bits 63:32
+0x18   LOW_LO     [31:0] low bound bits 31:0
+0x1C   LOW_HI     [31:0] low bound bits 63:32
+0x20   HIGH_LO    [31:0] high bound bits 31:0
+0x24   HIGH_HI    [31:0] high bound bits 63:32
======= ========== ===========================================================

A comparator matches a sample when EN is set, wb_valid of its GROUP was 1 in
the sample, and every enabled test passes. The equality test (EQ) passes when
((x xor VALUE) and MASK) is 0. The range test (RANGE) passes when LOW <= x <=
HIGH (unsigned, 64 bits), or with OUTSIDE when that does not hold. With LOW
greater than HIGH no value is inside. With neither test enabled the comparator
matches every valid sample of its group. The match vector is registered, and
reaches the sequencer three clk_bus cycles after the sample was captured.

5.7 Trace buffer window
-----------------------

Record r is read at 0x8000 + 16 * r. Word w of the record (offset 4 * w) holds
record bits 32w+31 to 32w. A read returns the record stored at the time of the
read. Writes to the window are answered with ERROR.

6 Core side
===========

A retire beat (core_ret_valid high) presented at the port in clk_core cycle n
is compared in cycle n+1. Each enabled core comparator with its matching
condition met gives a match. A match of a comparator with HALT set raises
core_halt_req at the port in cycle n+3. core_halt_req stays high until
CORE_CMD.HALT_CLEAR is written or rst_core_n is asserted. A halt action from
the sequencer (trigger with CTRL.HALT_EN) also raises core_halt_req, a few
cycles of both clocks later. STATUS.HALT_PENDING is 1 while that action is in
flight.

A beat with at least one match of a comparator with EVENT set is one core
event. Core events are counted on the core side and reach the sequencer
within four clk_bus cycles, with none lost or duplicated.

A beat with at least one match of a comparator with TRACE set produces a core
record, which enters the FIFO in the cycle after the compare. The FIFO holds
256 records. When it is full the record is dropped and a 16-bit drop count
increments. When the FIFO has room again and the drop count is not 0, a marker
carrying the count is written into the FIFO in place of a record, and the
count restarts from 0. A core record that arrives in the same cycle as the
marker is dropped and counted for the next marker. The core side sees a record
leave the FIFO two or three clk_core edges late, so a record that arrives just
after the FIFO has become not full may be stored or dropped, depending on the
phase of the clocks. Every dropped record is counted in a marker.

In release 1.1 every dropped record is also counted in the dropped-record
count, which sets STATUS.CORE_DROPPED (section 5.2). A record of the beat in
cycle n that meets outstanding drops is counted at clk_core edge n+3, and
one that the FIFO refuses at edge n+4 (clk_core edge k is the rising edge
that begins cycle k). When a record arrives in every
clk_core cycle, each record after the first dropped one meets outstanding
drops, because the record that arrives with a marker is counted for the next
marker. At most two records are dropped in one clk_core cycle, when the FIFO
refuses a record and the next one meets the outstanding drops, and the count
then advances by two, so two of its bits change at once. The synchronizer
can then take a value that is neither the old nor the new count. Only a
change of the count is read, so that value still shows a drop, and a run
start that takes it counts those drops in the new run. A marker that the
FIFO refuses is not a dropped record. The count is cleared by rst_bus_n
only, so a core reset alone neither sets nor clears CORE_DROPPED. While the
trace is stopped the packer empties the FIFO without writing, and because a
core record can arrive in every clk_core cycle the FIFO may still fill. Such
drops set CORE_DROPPED too.

Writing CORE_CMD.APPLY copies all 24 shadow registers to the core side. The
copy takes effect between two retire beats, so every beat is compared either
with the complete old or the complete new configuration. CORE_BUSY is 1 from
the write until the core side has acknowledged. CORE_CMD.HALT_CLEAR clears
core_halt_req by the same handshake. After rst_core_n the core side is
disabled until the next APPLY.

7 AHB-Lite slave
================

The slave accepts NONSEQ and SEQ transfers of 32 bits. IDLE and BUSY transfers
get a zero-wait OKAY. HBURST and HPROT are ignored, so a burst is a series of
single transfers. The following transfers are answered with the two-cycle
ERROR response and have no effect: HSIZE not 010, HADDR[1:0] not 00, an
unmapped offset, a write to a read-only register or to the trace buffer
window.

Writes complete without wait states, and every register takes the written
value at the first clk_bus edge after the data phase ends, unless the written register is a core
shadow or CORE_CMD while CORE_BUSY is 1. Those wait until CORE_BUSY is 0 and
are then taken. CORE_BUSY reads 1 from the cycle after the data phase of a
CORE_CMD write with APPLY or HALT_CLEAR. Register reads complete with two wait
states. Trace buffer
reads complete with three wait states, and with one more when the bank that
the read needs takes a write at the clk_bus edge that ends the address phase.
A trace read that meets a write of the same record returns the record as
written. Reads of STATUS, WPTR and TSTAMP sample the register in the last wait
cycle. A read always returns the value
after every earlier write of the same master.

8 TAP and dump port
===================

8.1 Controller
--------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. Its
instructions are listed below. Capture-IR loads 0001.

============ ====== ======== =================================================================
Instruction  Code   DR bits  Data register
============ ====== ======== =================================================================
IDCODE       0001   32       0x1D7A0001, selected after reset
STATUS       0010   8        [2:0] sequencer state, [3] TRIGGERED, [4] STOPPED, [5] CLK_STOP,
                             [7:6] 0
DUMP_SEL     0011   2        stopped chain c for DUMP, taken at Update-DR and captured as is
DUMP         0100   chain    the selected stopped chain (section 8.2)
BYPASS       1111   1        every other code too
============ ====== ======== =================================================================

Every tck input is captured and every tck output is launched by a rising-edge
flop, tap_tdo included. This departs from IEEE 1149.1, where TDO changes on
the falling edge, because the dump port's 25 ns budget outside the unit leaves
no time for a half-period path. A host that changes TMS and TDI on the falling
edge and samples TDO on the rising edge sees the bit sequence of the standard.
tap_tdo is 0 outside Shift-IR and Shift-DR.

STATUS[2:0] always shows a state that the sequencer held, and a state held
for at least 14 tck cycles is always seen. This holds also while clk_bus and
clk_core are stopped on evt_clk_stop_req, after a tap_trst_n at any time, and
when the clocks return. TRIGGERED, STOPPED and CLK_STOP are synchronized
levels, so they stay valid when clk_bus stops.

8.2 Dump
--------

Under DUMP, while the TAP is in Shift-DR, dump_shift[c] is high for the chain
c selected by DUMP_SEL and the other bits are low. dump_shift changes on the
rising tck edges that enter and leave Shift-DR. The SoC shifts chain c on each
rising tck edge at which dump_shift[c] is high. dump_out is tap_tdi registered
on the rising edge. tap_tdo is dump_in[c] registered on the rising edge. The
path from TDI to TDO therefore holds one register in each direction besides
the chain. With k rising edges in Shift-DR the chain shifts k times. The host
reads the chain's first output bit at both the first and the second edge, and
bit i at edge i+2. The chain takes at each edge the TDI bit of the edge
before. To read and restore an N-bit chain the host shifts N+1 edges and
writes its N bits at the edges 1 to N. Chains that are not selected do not
shift and keep their state.

9 Requests that meet
====================

The outcome of each pair of requests that can meet on one resource is given
below.

========================================== ==================================================================
Case                                       Outcome
========================================== ==================================================================
AHB read of a trace bank being written     The read waits one cycle, the write proceeds, and the read
                                           returns the record as written.
AHB write to a comparator while it         Each word takes effect for samples compared after the write.
compares                                   Samples in flight may see the old or the new word, and a 64-bit
                                           field written as two words is half old and half new in between,
                                           and the group and value of a traced sample may come from different
                                           words. Clear EN first to avoid that mix.
Core configuration update during matches   Every beat uses the complete old or the complete new set.
Shadow or CORE_CMD write while CORE_BUSY   The write waits with hreadyout low, then is taken.
FIFO full                                  The record is dropped and counted, and a marker follows (section 6).
Bus and core record in one cycle           The bus record is written and the core record stays in the FIFO.
Trace wrap                                 WPTR goes from 2,047 to 0 and WRAPPED is set, the oldest records
                                           are overwritten.
POST_COUNT 0                               The trace stops at the trigger with no post-trigger record.
POST_COUNT 2,047                           One pre-trigger record survives.
Trigger during an AHB read                 A register read returns the value either before or after the
                                           trigger (the order is free). A trace read behaves as above.
HALT_CLEAR and a halt match together       The halt stays set.
HALT_CLEAR and a halt action               A HALT_CLEAR whose data phase ends before the clk_bus edge at
                                           which evt_irq rises for the trigger leaves the trigger's halt
                                           set, and one that ends two or more edges after it clears that
                                           halt. In between the order is free. The edges move later when
                                           the halt action waits for that of the previous run.
IRQ_CLEAR and a trigger together           evt_irq stays set.
Stop and ENABLE 0 together                 evt_clk_stop_req is low from the second clk_bus edge after the
                                           write. It may have risen in the cycles before, or not at all.
rst_bus_n alone                            Section 3.2. The core side keeps running and core_halt_req
                                           holds. The FIFO empties. CORE_DROPPED and the dropped-record
                                           count clear, and drops after the reset set CORE_DROPPED again.
rst_core_n alone                           Section 3.2. The sequencer, its counter and every register hold.
                                           No core event, halt, FIFO record or drop results, and
                                           CORE_DROPPED holds.
rst_bus_n and rst_core_n together          Both sides clear. CORE_DROPPED reads 0 until a drop after the
                                           release.
Drop while a run starts                    Counted in the earlier run before clk_bus edge W-1 of the CTRL
                                           write, in the new run after it, and in either run at W-1
                                           (section 5.2).
tap_trst_n alone                           Only the TAP and the tck side of the status crossing reset.
AHB transfer during or just after a reset  Held with hreadyout low, then performed (section 3.2).
rst_bus_n in the last cycle of a read      The read completes with OKAY and the value read (section 3.2).
========================================== ==================================================================

Lane aggregator specification
=============================

The lane aggregator is the receive side of one USB4 v2 port. It takes 64-bit
words from three PHY lanes, recovers 128b/132b blocks on each lane, removes the
skew between the lanes, undoes the block rotation of the striping and delivers
rows of three blocks (396 bits) to the RS-FEC decoder. The router holds two
copies, both from one GDS. The block is built in the ASAP7 kit, with the core
clock at 1.0625 GHz (941 ps) at the SS corner, 0.63 V and 100 C.

Ports, registers and the outcome of colliding requests are given in the
Interface reference. The memory map, the floorplan and the integration notes
are documents of their own.

Data flow
---------

Each lane delivers at most one 64-bit word a cycle. At the line rate of
40 Gbps of payload a lane carries 41.25 Gbps with headers, so
``rx_laneN_valid`` is high on about 61% of cycles and a block completes every
3.4 cycles. At the PHY's peak of one word every cycle a block completes every
2.06 cycles, so two blocks of one lane are never written to its FIFO in
consecutive cycles.

========================  ======  ==============================================
unit                      copies  function
========================  ======  ==============================================
``lane_front_end``        3       input register, de-gearbox from 64 to 132
                                  bits, header check, lock and slip,
                                  descrambler
``deskew_fifo``           3       marker detect, sideband and byte parity,
                                  512-entry FIFO in two banks, read prefetch
``alignment_controller``  1       marker search, alignment, row release,
                                  marker checks, realignment
``rotation_crossbar``     1       head queues, un-rotation and packing of
                                  blocks into 396-bit rows, output register
``register_slice``        1       APB4 slave on ``apb_pclk`` and its handshake
                                  into ``core_clk``
``control_registers``     1       configuration, status and saturating error
                                  counters on ``core_clk``
========================  ======  ==============================================

The SRAMs, clock gates and synchronizers sit behind the wrappers
``sram_256x64``, ``sram_256x32``, ``clock_gate``, ``synchronizer`` and
``reset_synchronizer``. The design is implemented flat, as one sign-off level
named ``lane_aggregator``.

Block format
------------

A block is 132 bits: a 4-bit header followed by 128 payload bits. Bit 0 of a
lane's word (``rx_laneN_data[0]``) is the earliest in time, and the bits of
successive words follow on. Within a block, bit k is the k-th bit in time.
Bits 3:0 are the header h[3:0] and bits 131:4 the payload, payload bit j being
block bit 4 + j.

=========  ============  =====================================================
header     h[3:0]        meaning
=========  ============  =====================================================
data       ``4'b0011``   payload is data (h[0] and h[1] are 1, first in time)
control    ``4'b1100``   payload is a control block, such as a marker
=========  ============  =====================================================

The two codes are at Hamming distance four. Every other code is a bad header.
The 132-bit blocks in the output rows and in the FIFO keep this layout: header
in bits 3:0, descrambled payload in bits 131:4.

De-gearbox
----------

The front end registers each valid word in its input register. The next
cycle the word enters a 256-bit window that holds the last four words (the
newest in bits 255:192), and a count ``avail`` of unconsumed bits in the
window grows by 64. Whenever ``avail`` is 132 or more, the block that starts
at window bit 256 - ``avail`` is complete: it is taken from the window in that
cycle and ``avail`` falls by 132. ``avail`` never exceeds 195, so a block never
starts below window bit 61. At most one block completes a cycle.

Lock and slip
-------------

The scheme is that of the Interlaken lane decoder of the OpenCores
core1990_interlaken project (receiver ``Decoder`` entity, processes
``state_decoder`` and ``output``): hunt for the block boundary by slipping one
bit at a time, declare lock after a run of good headers, and drop lock after
too many bad headers within a window of headers. The thresholds are register
fields (``LOCK_CFG``) with reset values of 64 good headers in a row, and 16 bad
headers within 64.

Each lane is in one of two states, hunting or locked. Every completed block's
header is checked in the cycle in which the block completes.

- Hunting: a good header adds one to the run of good headers. When the run
  reaches ``LOCK_CFG.GOOD`` the lane is locked. A bad header clears the run and
  slips the boundary by one bit: ``avail`` falls by one more, so the next block
  starts one bit later in the stream.
- Locked: headers are counted in windows of ``LOCK_CFG.WINDOW``. When the
  number of bad headers within the current window reaches ``LOCK_CFG.BAD`` the
  lane drops to hunting and its run is cleared. At the end of each window both
  window counts restart. A bad header on a locked lane does not slip.

A field value of zero acts as the field's largest count plus one (128 for
GOOD and WINDOW, 64 for BAD), because each comparison is against the field
minus one in the counter's own width. A count at or above that value meets it,
so a field lowered below a count already reached acts at the next header it
applies to. The header checked in the cycle after the core performs a write to
``LOCK_CFG`` still uses the old thresholds, and the new ones apply from the
header checked two cycles after the write. After lock is dropped the next bad
header slips.

The slip loop closes in one cycle. The four header bits are selected from the
window by their own 4-bit multiplexer in parallel with the 132-bit block
shifter, so the loop from ``avail`` through the header check, the terminal
count decisions, the slip choice and the new value of ``avail`` never passes
through the wide shifter. The terminal counts compare against registered
thresholds.

A block is passed on to the FIFO only if its lane is active and is locked once
the block's own header has been counted. The block whose header completes the
run is therefore the first one written, and the block whose header drops lock
is not written. A bad header that is written is flagged in the sideband. A
change of ``CTRL.THREE_LANES`` reaches the front ends in the cycle after the
core performs the write, as it reaches the controller. A lane that becomes
active (lane 2, on a change from two to three lanes) restarts from an empty
window, hunting, with its counts and descrambler history cleared. The restart
takes the first cycle in which the lane is active, and a word that reaches the
lane's input in that cycle is discarded, so the window starts with the word of
the next cycle.

Descrambler
-----------

The payload is scrambled by a self-synchronizing scrambler with the
polynomial 1 + x^39 + x^58. The descrambler's output bit is d[i] = s[i] ^
s[i-39] ^ s[i-58], where s is the stream of received payload bits on the lane,
in time order, continuous across blocks and including markers. Headers are not
scrambled and are not part of s. The descrambler runs on every block, while
hunting too, so its 58-bit history is valid when lock is declared. Its history
is zero after reset and after a restart.

Markers and striping
--------------------

Every active lane carries a marker block at the same row every
``MARKER_PERIOD`` data rows, where ``MARKER_PERIOD`` is 6 x
(``MARKER_CFG.PERIOD`` + 1) rows. A marker is a control block whose descrambled
payload holds:

==============  ===============================================================
payload bits    content
==============  ===============================================================
63:0            the marker pattern ``64'hA6C3_5E91_0F7B_24D8``
71:64           the lane number (0, 1 or 2)
79:72           the sequence number, one more (modulo 256) at each marker row
127:80          zero, ignored on receipt
==============  ===============================================================

A block is a marker when its header is control and payload bits 63:0 equal the
pattern. A marker never occupies a FIFO entry. The FIFO's write side consumes
it and sets the marker-follows flag and the sequence number in the sideband of
the lane's next written block. A marker whose lane number is not the lane's own
counts a marker fault and is consumed without setting the flag.

Between marker rows the data rows r = 0, 1, ... ``MARKER_PERIOD`` - 1 carry
stream blocks s = N r + j on lane (j + r) mod N, for N active lanes (2 or 3)
and j = 0 to N - 1. Stream blocks are counted from zero after each marker row.
An FEC codeword is six consecutive stream blocks starting at a multiple of six.
The lane that holds a codeword's first block therefore rotates from row to
row. Because ``MARKER_PERIOD`` is a multiple of six, a period holds a whole
number of codewords and of output rows in both lane modes.

FIFO and banks
--------------

Each lane's FIFO holds 512 blocks. Entry e (0 to 511) lives in bank e[0] at
address e[8:1]. An entry is 160 bits:

==========  ===================================================================
bits        content
==========  ===================================================================
127:0       payload
131:128     header
147:132     byte parity: bit 132 + i is the even parity of payload byte i
            (payload bits 8i + 7 to 8i), so the byte and its bit together
            hold an even number of ones
148         marker-follows: a marker of this lane was consumed just before
            this block
156:149     the sequence number of that marker (zero without the flag)
157         bad header: the block was written with a bad header
158         wrong-lane marker: a marker with another lane's number was
            consumed just before this block
159         injected: the stored parity was inverted by error injection
==========  ===================================================================

Bits 159:128 are the sideband. Each bank is one 256 x 160 store, split over
three macros (payload bits 63:0, payload bits 127:64, sideband).

The write side registers each block that the front end passes on, with its
sideband, in a write register. A marker is consumed there and is not written.
The write register offers its entry to bank wp[0], where wp is the write
pointer. Reads have priority over writes: a write that meets a read of the same
bank stays in the write register, which is the lane's holding register, for
one more cycle. The next cycle the read, if any, is of the other bank, and the
lane's next block is at least two cycles away, so one holding register per lane
is enough. A write is committed in the cycle in which it is loaded into the
macros' input registers. Only committed entries can be read, so a read never
targets a held entry.

A block that arrives while the FIFO holds 512 entries, counting the one in the
holding register, is dropped. It counts an overflow and requests realignment.

Read path
---------

The read side prefetches into the lane's head queue, eight entries deep, at
the crossbar. A read is decided whenever committed entries remain unread and
the head queue has a free slot, counting reads still in flight. The queue's
free-slot count returns to the read side one cycle after a pop, and eight
entries cover the loop of decision, read latency and return, so each lane
sustains one block a cycle.

A read decided from the state of cycle c - 1 is in the decision register in
cycle c and then passes, one stage a cycle, through the macro input register
(c + 1), the SRAM read (data out of the macro in c + 2), the capture register
beside the macros, which also selects the bank (c + 3), and the head queue
(entry valid in c + 4). So a read reaches the crossbar's input queue 4 cycles
after its decision register. The bench asserts this on every read. The capture
register loads only in the cycle after a read, because the macro model drives
its read port to X on every cycle with ``ce_in`` low. Rebanking splits each
128-bit payload over two macros at the same address, so no bank-select stage
is added and the latency equals the frozen plan's (memory map document).

The controller sees each lane's head block, its marker-follows flag and its
sequence number in the head queue's first entry, with no read latency.

Alignment
---------

After reset, a change of lane mode, a realign request (``CTRL.REALIGN``), a
lock loss, an overflow or a marker fault on an active lane, the controller
realigns. It raises a one-cycle flush, which empties every lane's FIFO, write
register, in-flight reads and head queue, clears any pending marker-follows
flag, and clears the crossbar's packer carry and take position, dropping any
partial row. Blocks that arrive from the front ends in the flush cycle are
dropped. Front ends keep their lock.

The controller then searches. In each cycle, on each active lane whose head
queue is not empty:

1. a head without the marker-follows flag is discarded;
2. once every active lane has a flagged head, the newest sequence number among
   them is found (a is newer than b when (a - b) modulo 256 lies in 1 to 127),
   and each flagged head with an older number is discarded;
3. when every active lane has a flagged head and all their numbers are equal,
   the lanes are aligned from the next cycle on.

An event raises the flush in the cycle after the controller sees it. A lock
loss is seen in the cycle after the header check that drops lock, an overflow
and a wrong-lane marker in the cycle in which the write register refuses or
consumes the block (t + 4), a register write or a lane-mode change in the cycle
after the core performs the access, and the controller's own marker checks in
the cycle in which it makes them. The flush cycle's own blocks are dropped, and
the search starts in the next cycle.

Since every flagged head was written after the flush, skew can never pair
markers of different rows. At alignment each lane's skew is recorded: the
blocks that the lane holds (FIFO, write register, reads in flight and head
queue) minus the least held by an active lane.

While aligned and ``CTRL.ENABLE`` is set, the controller releases blocks.
Each cycle it takes the next ``CROSSBAR_BLOCKS`` stream blocks, or fewer
(a whole lane-row of N blocks when N is 2, or when N is 3 and
``CROSSBAR_BLOCKS`` is 3), if every lane that holds one of them has a head
block. Otherwise it takes nothing that cycle. No lane gives two blocks in one
take.

Each lane counts the blocks taken from it since its last marker-follows
block, that block included. When its count has reached ``MARKER_PERIOD``, its
next block must carry the marker-follows flag with the sequence number one
more than the last. A missing flag is a lost marker, and a flag anywhere else,
or a wrong sequence number, is a marker fault. Either counts in the lane's
``MARKER_FAULT`` counter in the cycle after the check, which is the flush
cycle, and realigns. The check is made on the heads of the next take, in the
cycle in which every block of that take is at a head, and a take that would
include such a head is not made. A lost marker on a leading lane is therefore
found when the lagging lane's block of the same take arrives.

The protocol models (Model checking, section "Decisions") needed these
rules, which the
design follows:

- At alignment each lane's count stands at ``MARKER_PERIOD`` and its last
  sequence number at the aligned number minus one, so the first block taken
  is checked like any later marker-follows block.
- When two flagged heads differ by exactly 128, neither is newer. The newest
  number is then found in lane order, a later lane replacing it only when it
  is newer, and every head that differs from it is discarded.
- A second marker that arrives while a marker-follows flag is pending
  replaces the pending sequence number.
- A flush sets every free-slot count back to eight, and a slot return that is
  still pending from a pop in the flush cycle's previous cycle is dropped.

Markers carry no check of their own. A marker whose sequence number is
corrupted, or a data block that matches the marker pattern, can therefore
pair blocks of different rows for up to one marker period, until the next
marker check fails and realigns. The models show both cases, and the bench
runs them so that the outcome is fixed.

While ``CTRL.ENABLE`` is clear the controller searches and aligns as usual but
releases nothing, so the FIFOs fill, and an overflow realigns as above. When it
is set again, the backlog drains at min(``CROSSBAR_BLOCKS``, N) blocks a cycle.

Crossbar and packer
-------------------

The crossbar takes the blocks of a take from the heads, in stream order, into
its take register. A packer with a carry of up to two blocks assembles output
rows of three blocks in stream order: stream block 3k in ``row_data[131:0]``,
3k + 1 in bits 263:132 and 3k + 2 in bits 395:264. ``row_cw_start`` marks a
row whose first stream block is a multiple of six, and ``row_lanes`` gives N.

=======  ======  ========================  ====================
lanes N  width   take                      packer
=======  ======  ========================  ====================
3        3       a whole lane-row          no carry
3        2       two consecutive blocks    carry of 0, 2 or 1
2        2 or 3  a whole lane-row of 2     carry of 0, 2 or 1
=======  ======  ========================  ====================

Byte parity of every taken block is checked at the take register, and an
error counts in the lane's ``PARITY_ERROR`` counter in the next cycle
(take + 2). The block is delivered unchanged.

Timing of a row
---------------

The table gives the cycle in which each step of a block happens, counted from
the cycle t in which the word that completes the block is in the lane's input
register, for a block on a locked lane with no write contention and an empty
head queue. The reference model repeats these rules.

===========================================  ==================================
step                                         cycle
===========================================  ==================================
word in input register                       t
word in window, block complete, header       t + 1
checked, lock state updated
block register (raw)                         t + 2
descrambled block out of the front end       t + 3
write register (marker consumed here)        t + 4
macro input register, write committed        t + 5 (later under a read of the
                                             same bank)
read decision register                       t + 6 at the earliest
macro input register (read)                  decision + 1
SRAM read data                               decision + 2
capture register                             decision + 3
head queue entry valid                       decision + 4
take (controller decision)                   the first cycle in which every
                                             block of the take is at a head
take register                                take + 1
packer output register (row on the pins)     take + 2
===========================================  ==================================

The latency of a marker row to its first data row is counted from the cycle in
which the input register holds the word that completes the marker on the last
of the active lanes, to the cycle in which ``row_valid`` is high with stream
block 0 of the following period in ``row_data[131:0]``.

Register slice and clock crossing
---------------------------------

The APB4 slave runs on ``apb_pclk``. It holds no configuration. Each access is
carried to ``core_clk`` by a four-phase handshake: the slice registers the
address, write data, strobes and direction, then raises a request; the core
synchronizes it in two stages, performs the access on the request's rising
edge, holds the read data and error in a holding register and raises the
acknowledge; the slice synchronizes the acknowledge in two stages, completes
the transfer with ``apb_pready`` and drops the request; the core drops the
acknowledge. The slice starts no new request until it sees the acknowledge
low. Address, data and strobes stay stable while the request is high.

The core reset reaches ``apb_pclk`` through a flag, a reset synchronizer on
``apb_pclk`` whose input is the core's synchronized reset. The flag is set two
or three ``apb_pclk`` edges after the core's synchronized reset asserts,
however short the core reset, even when the reset has already ended by then.
It clears four ``apb_pclk`` edges after the core's synchronized reset is
released. A transfer during which the slice sees the flag set ends with
``apb_pslverr``. A second core reset that reaches the flag while the first
one's release is still passing its plain stages can make the flag read clear
for one or two edges before it is set again. The slice therefore raises a
request only once the flag has read clear at three ``apb_pclk`` edges in a
row, and a transfer that starts earlier waits until then.

The flag is brought back onto ``core_clk`` by a two-stage synchronizer that
keeps running through the core reset. After its reset the core takes no
request until it has seen the flag set and then clear again, which makes it
ready three or four ``core_clk`` edges after the flag clears. A request that is
high when the core's reset ends is not new, and one that falls and rises again
before the core is ready is taken once it is. A request that the slice raises before it sees the flag is
therefore never performed after the core reset, for a reset of any length and
any phase of the two clocks, and a transfer that ends with ``apb_pslverr``
because of a core reset has no effect. The read-data holding register is
outside the core reset, so its value stays stable while the acknowledge
returns.

Fill high-water register
------------------------

Release 1.2 adds ``FILL_MAX`` to the control registers. Each lane's field
compares the lane's held count, the one that the alignment controller uses for
``SKEW``, with its value in every cycle, and loads the count when it is higher
and the lane is active, or on a clear. The three fields are 10-bit banks, each
behind its own clock gate opened by that enable, like the counters. The
register's function and collisions are in the Interface reference, and the way
it was added to the release 1.1 layout is in the FILL_MAX change plan.

Lock loss flags
---------------

Release 1.5 adds ``LOCK_LOST`` to ``STATUS``, one sticky bit per lane. A bit
takes its lane's ``LOCK_LOSS`` count event, the lane's lock-loss pulse while
the lane is active, so it is set at the edge at which the counter counts. It
holds until a write to ``STATUS`` with strobe 1 clears it, and a set in the
cycle of the clear wins. The bits are registers of the control registers on
``core_clk`` with the synchronous core reset, read through the response
holding register like every field. The register's function and collisions
are in the Interface reference. Release 1.5 is release 1.4 changed in metal
alone, and the way the bits were built from release 1.4's spare cells is in
the lock loss change plan.

Resets
------

Each domain has its own reset synchronizer of four stages, bypassed by
``scan_mode``. The raw reset clears the first two stages asynchronously, and
they release it after two clock edges. Two stages without reset follow, so
that the synchronized reset both asserts and releases on a clock edge. It
asserts two or three edges after the raw reset falls, however short the raw
reset, and releases four edges after the raw reset rises. Every other
flip-flop is reset synchronously from it, because no ASAP7 scan flip-flop has
an asynchronous reset. The ``clock_gate`` wrapper forces its enable on while
its domain's reset is asserted, so every gated register sees the reset.

Because the synchronized reset is aligned to the clock, every register and
every clock gate of a domain sees its assertion on the same edge, and the
path from the last stage is timed like any other. Were the asynchronously
cleared stage to drive the registers, a reset arriving just before an edge
could be taken by some registers and missed by others in that cycle, so that
a row could leave with ``row_valid`` high and part of ``row_data`` cleared,
and a clock gate's enable could change inside its setup window. At power-up
the raw reset must be held across at least three edges of its clock, because
the two stages without reset start unknown.

Core reset alone (``core_rst_n`` low), from the edge at which the core's
synchronized reset asserts:

- the lanes' valid inputs are ignored, ``row_valid``, ``st_lane_lock`` and
  ``st_aligned`` are low, and all core registers return to their reset values;
- an APB transfer that overlaps it completes with ``apb_pslverr`` and has no
  effect (the interface reference gives the exact rule), and a transfer that
  starts while the slice sees the core-reset flag set completes in its first
  access cycle with ``apb_pslverr``;
- after it ends, every lane hunts for lock and the controller realigns.

APB reset alone (``apb_presetn`` low):

- from the edge at which the slice takes the synchronized reset until that
  reset is released, no APB transfer completes and ``apb_pready`` is low. A
  transfer that completes in the two or three edges before it ends normally;
- the core keeps running on its configuration, which the APB reset does not
  change, and its counters keep counting;
- a transfer in progress is abandoned. If the core had already seen its
  request, a write takes effect (and a counter clear clears); otherwise it has
  none. The first transfer after the reset waits until the handshake has
  returned to zero, and then completes normally.

Test modes
----------

``scan_mode`` high bypasses the reset synchronizers, the core-reset flag's
included, and forces the scan outputs to follow the chains. The raw resets
then reach the registers directly, so the register handshake holds only for a
core reset that spans an edge of both clocks. Outside
``scan_mode`` every ``scan_out`` bit is low. ``scan_en`` is the shift enable
of every scan flip-flop and the test enable of every clock gate. Every
register is scanned except the first two stages of each reset synchronizer,
which have asynchronous set and reset. Eight chains are stitched by location
after the first global placement. The ``apb_pclk`` registers (the register
slice and the plain stages of the APB reset and core-reset flag synchronizers)
have chain 7 to themselves, and the core chains 0 to 6. No chain mixes the two
clock domains. ASAP7's scan flip-flop has only QN, so the chains invert at
every stage.

=========  ========  ========================================================
mode       clocks    constraints
=========  ========  ========================================================
``func``   both      ``scan_en``, ``scan_mode`` and ``scan_in`` held at 0 by
                     case analysis
``shift``  10 ns     ``scan_mode`` held at 1, ``scan_en`` and ``scan_in``
                     timed with 4.0 ns input delay, ``scan_out`` with 4.0 ns
                     output delay
=========  ========  ========================================================

Clock gating
------------

Clock gates are ASAP7 ICG cells behind the ``clock_gate`` wrapper, with their
test enable on ``scan_en``. Each wide register bank has its own gate, opened
by the bank's load enable: in every lane front end the input word, the window,
the block register, the descrambler history and the output block, then the
FIFO's write, bank write-data and capture registers, the head queues, the
crossbar's take, carry and output registers, and the counters. An idle lane
(lane 2 in two-lane mode) opens none of its front-end gates. The SRAM clocks are
never gated (``ce_in`` is the access enable), so the macros' Liberty power
holds.

The share of registers behind a gate is measured on the routed layout, and
each gate's enable duty in the workload run's power window (3,000 cycles of
three lanes at line rate), by ``make report-gating``. The figures below are
from the layout of commit fc5b78b (Runs, run 06).

=====================  =========  =====  ===================================
unit                   registers  gated  ungated registers
=====================  =========  =====  ===================================
lane front end (each)  639        581    lock and slip state, thresholds,
                                         valid and event flags
FIFO (each)            738        637    pointers, counts, macro address
                                         and control
head queues            3,798      3,768  ring indices and counts
crossbar               1,153      1,116  take plan and slot state
control registers      332        256    configuration and status
alignment controller   149        0      control only, 10 bits or fewer a
                                         register
register slice         75         0      see below
reset synchronizers    12         0      never gated
whole block            9,650      8,794  91.1% gated
=====================  =========  =====  ===================================

=====================================  ==========  ====================
bank, each lane                        bits        enable duty
=====================================  ==========  ====================
front end: input word                  64          60.7%
front end: window                      195         60.7%
front end: block register              132         29.4%
front end: descrambler history         58          29.4%
front end: output block                132         29.4%
FIFO: write register                   160         28.2%
FIFO: bank write data (two banks)      2 x 160     28.2%
FIFO: capture register                 160         28.3%
=====================================  ==========  ====================

Before the front-end gates were added, the input word and window of lanes 0
and 1 and the other front-end banks of every active lane took every core edge.
With them, the power in the workload's window fell from 79.0 mW to 77.5 mW,
and from 12.9 mW to 11.3 mW without the macros (Runs, runs 05 and 06).
One bank of 32 bits or more stays on an ungated clock: the register slice's
``apb_prdata`` (32 bits on ``apb_pclk``), whose load enable is high in 0% of
the power window's 282 APB cycles. It is left ungated because its 32 flops on
the 100 MHz clock draw about 3 uW at their clock pins (about 1 fJ a cycle each
in the typical Liberty), under a ten-thousandth of the block's power.

Sizes and margins
-----------------

Throughput. Three lanes at 40 Gbps of payload give 120 Gbps, one row every
3.4 cycles. The crossbar takes ``CROSSBAR_BLOCKS`` blocks a cycle, and marker
rows cost it no cycle, so the drain rate after a hold is 3 x 128 bits x
1.0625 GHz = 408 Gbps at width 3 and 272 Gbps at width 2, over twice the line
rate at either width. With two lanes a lane-row of two blocks is taken a
cycle (272 Gbps).

Head queue. A read holds a slot from its decision (c) to one cycle after its
pop. With the pop in c + 4 at the earliest and the slot back at the read side
in c + 5, decided from in c + 6, a lane needs six slots for one block a cycle.
Eight are provided.

Port budgets. At 941 ps, with 28 ps of setup uncertainty, 5% late and early
derates and a setup time of about 20 ps, an input has about 445 ps from its pin
to its register after the 400 ps outside it, and an output about 420 ps from
its clock to its pin after the 470 ps outside it. Every ``rx_`` and ``row_``
bit is therefore registered beside its pin.

SRAM paths. The macros' clock-to-output is 218 ps in their typical-only
Liberty, 240 ps with the 10% derate, and their setup and hold are 50 ps. The
macro clock pins are clocked ahead of the registers that drive them by at least
40 ps at the fast corner, so the 50 ps of hold is met by skew rather than by
buffers, leaving the address path about 780 ps.

Outline. The core is sized at the first synthesis from 56% utilization,
macros included, at 1.3 high to 1 wide. The floorplan document gives the
figures.

Cells. The plan put the block at about 50,000 cells. The first synthesis at
the crossbar's full width of 3 gave 27,579 cells (Runs, run 01). The frozen
RTL gave 27,338 cells synthesized and 31,542 as placed (Runs, run 05), and the
RTL with the front ends' clock gates 27,633 and 31,647 (Runs, run 06).
The design is complete at that size, with every unit, all 18 macros and the
full FIFO depth, so the planned size is corrected to about 32,000 cells as
placed. The sign-off limit holds the block at 64,000 cells, twice that figure.

Cells by unit
-------------

The table gives the cells, registers and cell area of each unit in the routed
layout of commit fc5b78b (Runs, run 06), as written by ``make
report-units``. Areas are those of the cells' LEF outlines.

========================================  =======  =========  ==========
unit                                        cells  registers  area (um2)
========================================  =======  =========  ==========
lane 0 front end                            2,987        639       435.4
lane 1 front end                            2,939        639       431.4
lane 2 front end                            2,814        639       429.1
lane 0 FIFO                                 1,938        738       307.9
lane 1 FIFO                                 1,932        738       308.5
lane 2 FIFO                                 1,942        738       308.8
alignment controller                          764        149       106.8
crossbar                                    3,734      1,153       567.6
head queues                                 6,442      3,798     1,426.9
register slice                                270         75        38.0
control registers                           1,744        332       240.4
reset synchronizers                            29         12         5.0
scan enable tree and scan output gates        496          0        63.8
scan flip-flops, area over plain flops          0          0       704.1
clock tree buffers and delay cells            632          0        99.9
timing repair buffers                       1,569          0       122.8
hold buffers                                  727          0        51.0
port buffers                                  688          0        49.4
standard cells                             31,647      9,650     5,696.7
SRAM macros                                    18          0    10,533.6
taps and end caps                           5,111          0       149.0
fill                                       20,190          0       419.7
decap                                      35,713          0     7,886.3
every instance                             92,679      9,650    24,685.3
========================================  =======  =========  ==========

Registers, clock gates and the reset synchronizers' tie cells keep their RTL
names and are counted in the unit that the name gives. The synthesized logic
cells carry no unit in their names. Each is counted with the unit of the
nearest registers, macros or clock gates that its output reaches, through
other logic and the flow's buffers, and with the unit of most of them where
they belong to several. Logic that one unit computes for the registers of
another, such as the controller's take and pop decisions, which load
registers of the crossbar and the head queues, can therefore count with the
other unit. The inverters that drive output buffers reach no register
and count with the unit of the register that drives them.

Registers are the flip-flops, and the 59 clock gates count as cells only. A
FIFO's row holds its logic and registers, and its six macros are counted
with the SRAM macros. A scan flip-flop counts in its unit at the area of the
plain flip-flop of the same clock edge, drive and threshold, and the
difference is given as the area of the scan flip-flops over plain flops. The
flow's own cells are found by the names its steps give them:

========================================  ===========================================
row                                       instance names
========================================  ===========================================
scan enable tree and scan output gates    ``scan_en_tree_*``, ``scan_out_gate_*``
clock tree buffers and delay cells        ``clkbuf_*``, ``macro_clock_*``,
                                          ``apb_clock_delay_*``
timing repair buffers                     ``rebuffer*``, ``load_slew*``
hold buffers                              ``hold*``
port buffers                              ``input*``, ``output*``, ``*_port_buffer``
taps and end caps, fill, decap            by master: ``TAPCELL``, ``FILLER``,
                                          ``DECAP``
========================================  ===========================================

The report fails on a cell that matches no row or more than one, and on a
logic cell that reaches no unit.

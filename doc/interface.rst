Interface reference
===================

This reference gives what is seen at the ports and registers of
``lane_aggregator``: every port, every register and field, and the outcome
wherever two requests can meet on one address or resource. The block's
function and pipeline are in the Lane aggregator specification.

Ports
-----

All ports are single-bit scalars or packed vectors. Lane inputs, output rows
and status are on ``core_clk``. The APB port is on ``apb_pclk``. Budgets count
from the mean clock arrival at the registers. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output drives 10 fF.

==================  ===  =====  ===========  =========  =========================
port                dir  width  clock        budget     function
==================  ===  =====  ===========  =========  =========================
``core_clk``        in   1                              core clock, 941 ps
``core_rst_n``      in   1                              core reset, active low,
                                                        asynchronous assertion
``rx_lane0_data``   in   64     core_clk     400 ps     lane 0 word, bit 0 first
``rx_lane0_valid``  in   1      core_clk     400 ps     lane 0 word valid
``rx_lane1_data``   in   64     core_clk     400 ps     lane 1 word
``rx_lane1_valid``  in   1      core_clk     400 ps     lane 1 word valid
``rx_lane2_data``   in   64     core_clk     400 ps     lane 2 word
``rx_lane2_valid``  in   1      core_clk     400 ps     lane 2 word valid
``row_data``        out  396    core_clk     470 ps     three blocks, stream
                                                        order from bit 0
``row_valid``       out  1      core_clk     470 ps     a row is on ``row_data``
``row_cw_start``    out  1      core_clk     470 ps     the row starts a codeword
``row_lanes``       out  2      core_clk     470 ps     lane count N of the row
``st_lane_lock``    out  3      core_clk     450 ps     lock per lane
``st_aligned``      out  1      core_clk     450 ps     lanes aligned
``apb_pclk``        in   1                              APB clock, 10 ns
``apb_presetn``     in   1                              APB reset, active low,
                                                        asynchronous assertion
``apb_psel``        in   1      apb_pclk     4.0 ns     APB4 select
``apb_penable``     in   1      apb_pclk     4.0 ns     APB4 enable
``apb_pwrite``      in   1      apb_pclk     4.0 ns     APB4 direction
``apb_paddr``       in   12     apb_pclk     4.0 ns     byte address
``apb_pwdata``      in   32     apb_pclk     4.0 ns     write data
``apb_pstrb``       in   4      apb_pclk     4.0 ns     write byte strobes
``apb_pprot``       in   3      apb_pclk     4.0 ns     protection, ignored
``apb_prdata``      out  32     apb_pclk     4.0 ns     read data
``apb_pready``      out  1      apb_pclk     4.0 ns     transfer completes
``apb_pslverr``     out  1      apb_pclk     4.0 ns     transfer error
``scan_en``         in   1      shift        4.0 ns     scan shift enable
``scan_mode``       in   1      static                  test mode
``scan_in``         in   8      shift        4.0 ns     chain inputs
``scan_out``        out  8      shift        4.0 ns     chain outputs, low
                                                        outside ``scan_mode``
==================  ===  =====  ===========  =========  =========================

Output rows
~~~~~~~~~~~

``row_valid`` is high for one cycle for each row. ``row_data``,
``row_cw_start`` and ``row_lanes`` are valid with it and hold their values
until the next row. All four are low after reset. There is no backpressure.
``row_lanes`` is 3 or 2. ``row_data[132k+3:132k]`` is the header and
``row_data[132k+131:132k+4]`` the descrambled payload of the row's block k.

Status
~~~~~~

``st_lane_lock[l]`` is the lock state of lane l, low for an inactive lane.
``st_aligned`` is high from alignment until the next flush. Both are low during
and after a core reset until lock and alignment are reached again.

APB transfers
~~~~~~~~~~~~~

Transfers follow APB4. ``apb_pready`` is low in the access phase until the
transfer completes, which takes about 5 ``apb_pclk`` cycles at a core clock of
941 ps. Read data is valid only with ``apb_pready``, and is zero in a transfer
that ends with ``apb_pslverr``. Addresses are byte addresses of 32-bit
registers. An access to an address that is not in the map, or not a multiple
of four, ends with ``apb_pslverr`` and has no effect. Writes to read-only
registers are ignored without error. ``apb_pstrb`` selects the bytes written.
``apb_pprot`` is ignored.

Registers
---------

=======  ===================  ====  =============================================
offset   name                 kind  function
=======  ===================  ====  =============================================
0x000    ``CTRL``             rw    enable, lane mode, realign request
0x004    ``LOCK_CFG``         rw    lock thresholds
0x008    ``MARKER_CFG``       rw    marker period
0x00C    ``INJECT``           rw    parity error injection
0x010    ``STATUS``           ro    lock and alignment, lock losses
0x014    ``SKEW``             ro    skew per lane at alignment
0x018    ``FILL_MAX``         rc    largest fill per lane since the last clear
0x020    ``REALIGN_COUNT``    rc    realignments
0x100    ``BAD_HEADER_0``     rc    lane 0 bad headers while locked
0x104    ``LOCK_LOSS_0``      rc    lane 0 lock losses
0x108    ``MARKER_FAULT_0``   rc    lane 0 marker faults and lost markers
0x10C    ``OVERFLOW_0``       rc    lane 0 FIFO overflows
0x110    ``PARITY_ERROR_0``   rc    lane 0 parity errors at the crossbar
0x120    lane 1 counters      rc    as lane 0, at 0x120 to 0x130
0x140    lane 2 counters      rc    as lane 0, at 0x140 to 0x150
=======  ===================  ====  =============================================

Kind rc: read-only counter, cleared by any write with at least one strobe
set. Unlisted bits read as zero and ignore writes. ``FILL_MAX`` is new in
release 1.2. In release 1.1 an access to 0x018 ends with ``apb_pslverr``.

``CTRL`` (0x000)

=====  ===============  =====  ==============================================
bits   field            reset  function
=====  ===============  =====  ==============================================
0      ``ENABLE``       1      release rows; clear to hold them in the FIFOs
1      ``THREE_LANES``  1      1: lanes 0 to 2 active; 0: lanes 0 and 1
8      ``REALIGN``      0      write 1 to realign; reads 0
=====  ===============  =====  ==============================================

A write that changes ``THREE_LANES`` realigns, and lane 2 restarts lock
hunting when it becomes active. A write of 1 to ``REALIGN`` realigns. A write
that changes neither has no other effect on alignment.

``LOCK_CFG`` (0x004)

=====  ==========  =====  ====================================================
bits   field       reset  function
=====  ==========  =====  ====================================================
6:0    ``GOOD``    64     good headers in a row that declare lock (0: 128)
13:8   ``BAD``     16     bad headers within a window that drop lock (0: 64)
22:16  ``WINDOW``  64     headers in a window while locked (0: 128)
=====  ==========  =====  ====================================================

``MARKER_CFG`` (0x008)

=====  ==========  =====  ====================================================
bits   field       reset  function
=====  ==========  =====  ====================================================
7:0    ``PERIOD``  39     ``MARKER_PERIOD`` is 6 x (``PERIOD`` + 1) data rows
=====  ==========  =====  ====================================================

A new period applies to the lanes' marker checks from the next alignment.
Write it with the lanes' transmitter changed to the same period, then request
a realignment.

``INJECT`` (0x00C)

=====  ==========  =====  ====================================================
bits   field       reset  function
=====  ==========  =====  ====================================================
1:0    ``LANE``    0      lane whose next written block is corrupted
8      ``ARM``     0      write 1 to arm; cleared when the block is accepted
=====  ==========  =====  ====================================================

When armed, the next block that lane ``LANE`` accepts into its write register
has parity bit 0 (the bit of payload byte 0) inverted and its injected flag
set. ``ARM`` clears in the core cycle in which that block is accepted, whether
or not the block is committed later, so a flush that empties the write
register discards the corrupted block, as a flush of the FIFO does. A block
that reaches the write side in a flush cycle is dropped with the flush and is
not accepted, so ``ARM`` stays set for the next block. A write to ``INJECT``
that the core performs in that cycle stands for each byte that it writes. The
accepted block takes the old value, and the written value is what ``INJECT``
holds afterwards, so a write that re-arms the same lane in that cycle corrupts
that lane's next block too. A write of ``LANE`` alone (strobe 0) in that cycle
changes ``LANE`` and leaves ``ARM`` to clear. A write of 0 to ``ARM`` disarms.
``LANE`` of 3 arms nothing.

``STATUS`` (0x010), read-only but for ``LOCK_LOST``

=====  ===============  =====  ===============================================
bits   field            reset  function
=====  ===============  =====  ===============================================
2:0    ``LOCK``         0      lock per lane, as ``st_lane_lock``
4      ``ALIGNED``      0      as ``st_aligned``
10:8   ``LOCK_LOST``    0      lock lost per lane since the last clear; write
                               1 to clear a lane's bit
=====  ===============  =====  ===============================================

``LOCK_LOST`` is new in release 1.5, so that software sees a lock loss between
two polls without reading and clearing the three ``LOCK_LOSS`` counters. In
releases 1.1 to 1.4 and in the speed grade, bits 10:8 read 0 and ignore
writes.

A lane's bit is set at the core clock edge at which its ``LOCK_LOSS`` counter
counts a drop from locked to hunting, which is the core cycle after the drop.
Since an idle lane counts nothing, lane 2 never sets its bit in two-lane mode.
A write to 0x010 with ``apb_pstrb[1]`` set clears each bit of ``LOCK_LOST``
written with a one, in the core cycle in which the core performs the write,
whether or not the lane is active. Bits written with a zero, writes with
``apb_pstrb[1]`` clear, and bits 2:0 and 4 ignore writes. A write to 0x010
ends without ``apb_pslverr``, as in earlier releases. The bits are 0 after a
core reset, and an APB reset leaves them as they are.

``SKEW`` (0x014), read-only

=====  ==========  ===========================================================
bits   field       function
=====  ==========  ===========================================================
9:0    ``LANE0``   blocks that lane 0 held beyond the least-held active lane
19:10  ``LANE1``   the same for lane 1
29:20  ``LANE2``   the same for lane 2 (0 in two-lane mode)
=====  ==========  ===========================================================

At each alignment the fields are computed from the held counts of the cycle in
which alignment is decided, and show them from the cycle after ``st_aligned``
rises. A read before that returns the previous values. The fields are zero
after reset.

``FILL_MAX`` (0x018), kind rc

=====  ==========  =====  ====================================================
bits   field       reset  function
=====  ==========  =====  ====================================================
9:0    ``LANE0``   0      largest number of blocks that lane 0 held since the
                          last clear
19:10  ``LANE1``   0      the same for lane 1
29:20  ``LANE2``   0      the same for lane 2
=====  ==========  =====  ====================================================

A lane holds the blocks in its FIFO, its write register, its reads in flight
and its head queue, as counted for ``SKEW``, so a field reads at most 520. A
field follows the lane's count one core cycle late: when the count in cycle c
is above the field and the lane is active, the field reads that count from
cycle c + 1 on. A write to 0x018 with at least one strobe set clears the
register in the core cycle in which the core performs it: each field then
takes the count of that cycle if its lane is active, and 0 if not. A field is
not updated while its lane is idle (lane 2 in two-lane mode). Flushes and
realignments leave the fields as they are. The fields are 0 after a core reset
and are not changed by an APB reset.

Counters
~~~~~~~~

Every counter is 16 bits wide, in bits 15:0, and saturates at 0xFFFF. An
event counts only if its lane is active in the cycle in which the counter
counts it, which for a bad header or a lock loss is the cycle after the header
check. A bad header that lane 2 checks in the cycle of a write that makes it
idle is therefore not counted. ``BAD_HEADER`` counts bad headers on a locked
lane, including the one that drops lock. ``LOCK_LOSS`` counts each drop from
locked to hunting. ``MARKER_FAULT`` counts wrong-lane markers at the write side
and lost or misplaced markers and wrong sequence numbers at the controller.
``OVERFLOW`` counts dropped blocks. ``PARITY_ERROR`` counts taken blocks whose
byte parity fails. ``REALIGN_COUNT`` counts flushes, including the one after
reset.

Colliding requests
------------------

==========================================  ===================================
requests                                    outcome
==========================================  ===================================
An APB transfer and a core reset            The transfer takes effect in the
                                            core cycle in which the core raises
                                            its acknowledge. If the
                                            synchronized core-reset flag is
                                            seen before the synchronized
                                            acknowledge, the transfer ends with
                                            ``apb_pslverr`` and read data 0,
                                            and a write has no effect. The core
                                            never performs it after its reset,
                                            and the reset undoes it if the core
                                            performed it before. If the
                                            acknowledge is seen first, the
                                            transfer ends normally and the
                                            reset then returns every register
                                            to its reset value. Either way the
                                            registers hold their reset values
                                            after the core reset, and the next
                                            transfer completes normally.
A transfer that starts during a core reset  Ends with ``apb_pslverr`` and no
                                            effect. It ends in its first access
                                            cycle once the slice sees the
                                            core-reset flag, which is set at
                                            most three ``core_clk`` edges and
                                            three ``apb_pclk`` edges after
                                            ``core_rst_n`` falls. A request
                                            that the slice raised before it saw
                                            the flag is never performed.
A transfer in the first cycle after a       Ends with ``apb_pslverr`` and no
core reset ends                             effect. After a short core reset
                                            the slice can see the core-reset
                                            flag set only after ``core_rst_n``
                                            rises, and the flag stays set for
                                            four ``core_clk`` and up to five
                                            ``apb_pclk`` edges after
                                            ``core_rst_n`` rises. The core
                                            performs no request until it has
                                            seen the flag set and then clear.
                                            The first transfer that starts
                                            after the flag clears waits until
                                            the flag has read clear at three
                                            ``apb_pclk`` edges in a row, and
                                            then completes normally.
An APB transfer and an APB reset            A transfer that completes before
                                            the slice takes the synchronized
                                            reset, two or three ``apb_pclk``
                                            edges after ``apb_presetn`` falls,
                                            ends normally. Any other is
                                            abandoned without completion. A
                                            write takes effect if the core had
                                            already seen its request, and
                                            otherwise has none. The order is
                                            free. No other register changes.
A transfer in the first cycle after an      Waits until the acknowledge of any
APB reset alone ends                        abandoned transfer is low, then
                                            completes normally.
A transfer after an APB reset that          Ends with ``apb_pslverr`` and no
overlaps a core reset                       effect while the slice sees the
                                            core-reset flag set, and otherwise
                                            as after a core reset alone.
A realign request and a marker fault in     One flush. ``REALIGN_COUNT`` counts
the same cycle                              one, ``MARKER_FAULT`` counts the
                                            fault.
Several realignment causes in one cycle     One flush, one count of
or in successive cycles                     ``REALIGN_COUNT`` for each cycle in
                                            which the flush is raised. A cause
                                            that arrives in the flush cycle
                                            raises another flush.
A write and a read of one bank in one       The read goes first. The write
cycle                                       waits one cycle in the holding
                                            register and is committed then.
A counter increment and its read in one     The read returns the value before
core cycle                                  the increment.
A counter increment and its clear in one    The clear wins over the old value
core cycle                                  and the event counts: the counter
                                            reads 1.
A change of lane mode in mid-traffic        Realigns. No take is made from the
                                            cycle after the core performs the
                                            write until the flush. Rows already
                                            released are delivered, the partial
                                            row in the packer is dropped, and
                                            rows of the new mode follow the
                                            next alignment.
A change of ``LOCK_CFG`` in mid-traffic     The header checked in the cycle
                                            after the core performs the write
                                            uses the old thresholds, and the
                                            new ones apply from the header
                                            checked two cycles after the write.
                                            Runs and window counts already
                                            reached are kept.
A write to ``INJECT`` while armed           The new value replaces the old, in
                                            the core cycle in which ``ARM``
                                            clears too, as given under
                                            ``INJECT``.
A clear of ``FILL_MAX`` and a count above   The clear wins over the old value,
a field in one core cycle                   and the count of that cycle is
                                            kept: the field reads that count.
A read of ``FILL_MAX`` and an update of a   The read returns the value before
field in one core cycle                     the update.
A clear of ``FILL_MAX`` during a            The fields take the counts of the
realignment                                 clear's cycle, as at any time. The
                                            flush that empties the FIFOs does
                                            not clear them, so after it each
                                            field reads the larger of that
                                            count and the counts that follow.
A core reset alone, with ``apb_presetn``    ``FILL_MAX`` reads 0 once the reset
high                                        is over, and transfers end as in
                                            the first rows of this table.
An APB reset alone, with ``core_rst_n``     ``FILL_MAX`` keeps its value and
high                                        goes on following the counts.
A read of ``FILL_MAX`` in the first cycle   Completes as the rows above give
after a core or an APB reset ends           for any transfer after that reset.
                                            After a core reset it returns 0
                                            until a lane holds a block.
A set and a clear of one ``LOCK_LOST`` bit  The bit stays set.
in one core cycle
A read of ``STATUS`` and a set of a         The read returns the value before
``LOCK_LOST`` bit in one core cycle         the set.
A clear of ``LOCK_LOST`` and a set of       Each bit is cleared or set as if
another lane's bit in one core cycle        alone: the cleared bit reads 0 and
                                            the set bit 1.
A core reset alone, with ``apb_presetn``    ``LOCK_LOST`` reads 0 once the
high                                        reset is over, and transfers end as
                                            in the first rows of this table.
An APB reset alone, with ``core_rst_n``     ``LOCK_LOST`` keeps its bits and
high                                        goes on taking lock losses. A clear
                                            that the core had already seen
                                            takes effect, and one that it had
                                            not has none.
A read or a clear of ``LOCK_LOST`` in the   Completes as the rows above give
first cycle after a core or an APB reset    for any transfer after that reset.
ends                                        After a core reset the bits read 0
                                            until a lane loses lock.
==========================================  ===================================

Unit interfaces
===============

Every unit is one module in one file under rtl/. All units on ``core_clk``
take the synchronized core reset ``rst_n`` (active low, synchronous), and every
unit with a clock gate takes ``scan_en`` for the gate's test enable. Lanes are
indexed 0 to 2, and a per-lane bus is packed with lane 0 in its low bits.

lane_front_end
--------------

One per lane. Holds the input register, window, lock and slip logic and the
descrambler. The input word, the window, the block register, the descrambler
history and the output block each have a clock gate of their own.

=====================  ===  =====  ============================================
port                   dir  width  function
=====================  ===  =====  ============================================
``clk``, ``rst_n``     in   1      clock and synchronous reset
``scan_en``            in   1      clock gate test enable
``active``             in   1      lane active; when low the lane is idle, its
                                   valid input is ignored and it hunts
``restart``            in   1      one-cycle pulse: empty the window, clear the
                                   counts and descrambler history, hunt
``rx_valid``           in   1      from the port
``rx_data``            in   64     from the port
``cfg_lock_good``      in   7      ``LOCK_CFG.GOOD``
``cfg_lock_bad``       in   6      ``LOCK_CFG.BAD``
``cfg_lock_window``    in   7      ``LOCK_CFG.WINDOW``
``block_valid``        out  1      a block to be written (cycle t + 3)
``block_data``         out  132    header 3:0, descrambled payload 131:4
``block_bad_header``   out  1      the block's header is bad
``locked``             out  1      lock state (registered)
``bad_header_event``   out  1      pulse: a bad header on a locked lane
``lock_loss_event``    out  1      pulse: lock dropped
=====================  ===  =====  ============================================

deskew_fifo
-----------

One per lane, parameter ``LANE``. Holds marker detect, the write register
(holding register), the six macros behind their wrappers, the read decision,
the macro input registers and the capture register.

=======================  ===  =====  ==========================================
port                     dir  width  function
=======================  ===  =====  ==========================================
``clk``, ``rst_n``       in   1      clock and synchronous reset
``scan_en``              in   1      clock gate test enable
``flush``                in   1      empty the FIFO, write register, reads in
                                     flight and pending marker flag
``block_valid``          in   1      from the front end
``block_data``           in   132    from the front end
``block_bad_header``     in   1      from the front end
``inject_arm``           in   1      ``INJECT`` is armed for this lane
``inject_done``          out  1      pulse: the injected block was written
``marker_fault_event``   out  1      pulse: a wrong-lane marker was consumed
``overflow_event``       out  1      pulse: a block was dropped when full
``fill_valid``           out  1      capture register valid (decision + 3)
``fill_data``            out  160    capture register: the FIFO entry
``queue_pop``            in   1      one entry left this lane's head queue
``held_count``           out  10     blocks held: committed and unread, in the
                                     write register, in flight, in the queue
=======================  ===  =====  ==========================================

The read side keeps its own count of free head-queue slots (eight after a
flush), less one at each decision and plus one in the cycle after each
``queue_pop``.

alignment_controller and rotation_crossbar
------------------------------------------

The controller decides; the crossbar holds the head queues, the take
register, the packer and the output register. Their signals to each other are
their own. Towards the rest of the design:

Between the two:

=========================  =====  =============  ==============================
signal                     width  driven by      function
=========================  =====  =============  ==============================
``head_valid``             3      crossbar       the lane's head queue holds an
                                                 entry
``head_marker``            3      crossbar       head entry bit 148
                                                 (marker-follows)
``head_sequence``          24     crossbar       head entry bits 156:149, 8 bits
                                                 a lane
``take_lanes``             3      crossbar       lanes that hold the blocks of
                                                 the next take
``plan_three_lanes``       1      crossbar       lane mode of the take plan,
                                                 captured at each flush
``take``                   1      controller     make the planned take this
                                                 cycle
``head_pop``               3      controller     pop per lane: a discard while
                                                 searching, or a take
=========================  =====  =============  ==============================

alignment_controller

=========================  ===  =====  ========================================
port                       dir  width  function
=========================  ===  =====  ========================================
``clk``, ``rst_n``         in   1      clock and synchronous reset
``cfg_enable``             in   1      ``CTRL.ENABLE``
``cfg_three_lanes``        in   1      ``CTRL.THREE_LANES``
``cfg_marker_period``      in   8      ``MARKER_CFG.PERIOD``
``realign_request``        in   1      pulse: register write or lane-mode
                                       change
``lane_locked``            in   3      from the front ends
``lock_loss_event``        in   3      from the front ends
``overflow_event``         in   3      from the FIFOs
``write_marker_fault``     in   3      from the FIFOs
``held_count``             in   30     from the FIFOs, 10 bits a lane
``flush``                  out  1      one-cycle flush to FIFOs and crossbar
``aligned``                out  1      aligned state
``skew``                   out  30     skew per lane, loaded at alignment
``read_marker_fault``      out  3      pulse: lost or misplaced marker
``realign_event``          out  1      pulse: a flush was raised
=========================  ===  =====  ========================================

rotation_crossbar, parameter ``CROSSBAR_BLOCKS`` (2 or 3)

=========================  ===  =====  ========================================
port                       dir  width  function
=========================  ===  =====  ========================================
``clk``, ``rst_n``         in   1      clock and synchronous reset
``scan_en``                in   1      clock gate test enable
``flush``                  in   1      from the controller
``cfg_three_lanes``        in   1      ``CTRL.THREE_LANES``
``fill_valid``             in   3      from the FIFOs
``fill_data``              in   480    from the FIFOs, 160 bits a lane
``queue_pop``              out  3      to the FIFOs
``parity_error_event``     out  3      pulse: a taken block failed parity
``row_data``               out  396    output register
``row_valid``              out  1      output register
``row_cw_start``           out  1      output register
``row_lanes``              out  2      output register
=========================  ===  =====  ========================================

register_slice
--------------

=========================  ===  =====  ========================================
port                       dir  width  function
=========================  ===  =====  ========================================
``apb_pclk``, ``rst_n``    in   1      APB clock and its synchronized reset
``core_in_reset``          in   1      core-reset flag: set two or three
                                       ``apb_pclk`` edges after the core
                                       reset asserts, clear four edges
                                       after it is released
``apb_*``                  in   51     the APB inputs of the top
``apb_prdata``             out  32     registered
``apb_pready``             out  1      registered
``apb_pslverr``            out  1      registered
``request``                out  1      to the core (four-phase)
``request_write``          out  1      held while ``request`` is high
``request_address``        out  12     held while ``request`` is high
``request_wdata``          out  32     held while ``request`` is high
``request_strobe``         out  4      held while ``request`` is high
``acknowledge``            in   1      from the core, unsynchronized
``response_rdata``         in   32     core holding register
``response_error``         in   1      core holding register
=========================  ===  =====  ========================================

control_registers
-----------------

=========================  ===  =====  ========================================
port                       dir  width  function
=========================  ===  =====  ========================================
``clk``, ``rst_n``         in   1      core clock and synchronous reset
``scan_en``                in   1      clock gate test enable
``request``                in   1      from the slice, unsynchronized
``request_write``          in   1      held while ``request`` is high
``request_address``        in   12     held while ``request`` is high
``request_wdata``          in   32     held while ``request`` is high
``request_strobe``         in   4      held while ``request`` is high
``acknowledge``            out  1      four-phase acknowledge
``response_rdata``         out  32     holding register, outside reset
``response_error``         out  1      holding register, outside reset
``cfg_enable``             out  1      ``CTRL.ENABLE``
``cfg_three_lanes``        out  1      ``CTRL.THREE_LANES``
``cfg_lock_good``          out  7      ``LOCK_CFG.GOOD``
``cfg_lock_bad``           out  6      ``LOCK_CFG.BAD``
``cfg_lock_window``        out  7      ``LOCK_CFG.WINDOW``
``cfg_marker_period``      out  8      ``MARKER_CFG.PERIOD``
``realign_request``        out  1      pulse: ``CTRL.REALIGN`` written with 1,
                                       or ``THREE_LANES`` changed
``lane_active``            out  3      lanes 0 and 1 always, lane 2 with
                                       ``THREE_LANES``
``lane_restart``           out  3      pulse when a lane becomes active
``inject_arm``             out  3      ``INJECT.ARM`` for ``INJECT.LANE``
``inject_done``            in   3      clears ``INJECT.ARM``
``lane_locked``            in   3      from the front ends
``aligned``                in   1      from the controller
``skew``                   in   30     from the controller
``bad_header_event``       in   3      counter events, one pulse a count
``lock_loss_event``        in   3
``write_marker_fault``     in   3      both fault inputs count in
``read_marker_fault``      in   3      ``MARKER_FAULT``
``overflow_event``         in   3
``parity_error_event``     in   3
``realign_event``          in   1
``st_lane_lock``           out  3      registered status outputs
``st_aligned``             out  1
=========================  ===  =====  ========================================

On ``core_clk``. Synchronizes ``request``, performs the access, raises
``acknowledge`` and holds ``response_rdata`` and ``response_error`` (outside
the core reset). Holds the configuration, ``STATUS``, ``SKEW`` and the
counters, and drives ``realign_request`` (a write of ``CTRL.REALIGN`` or a
change of ``THREE_LANES``), the lane-2 ``active`` and ``restart`` signals,
``inject_arm`` per lane and ``st_lane_lock`` and ``st_aligned``.

Wrappers
--------

==========================  ====================================================
module                      contents
==========================  ====================================================
``sram_256x64``             ``fakeram_256x64``: ``clk``, ``ce``, ``we``,
                            ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
``sram_256x32``             ``fakeram7_256x32``, the same with 32 bits
``clock_gate``              ``ICGx1_ASAP7_75t_R``: ``clk``, ``enable``,
                            ``rst_n`` (forces the enable on while low),
                            ``scan_en``, ``gated_clk``
``synchronizer``            two flip-flops: ``clk``, ``rst_n``, ``d``, ``q``
``reset_synchronizer``      two flip-flops with asynchronous reset, then
                            two without: ``clk``, ``raw_rst_n``,
                            ``scan_mode``, ``rst_n``. Three copies: the core
                            reset, the APB reset, and the core-reset flag (on
                            ``apb_pclk``, from the core's synchronized reset)
==========================  ====================================================

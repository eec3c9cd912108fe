Model checking
==============

The alignment protocol and the FIFO read pipeline are checked as two
explicit-state models in Murphi, before the controller's RTL is trusted. The
models follow the specification (sections FIFO and banks, Read path,
Alignment, Markers and striping, Timing of a row) and not the RTL. Both are
checked by Rumur (Debian package ``rumur`` 2025.02.02), whose generated C
checker is compiled with ``cc -O2 -mcx16`` and runs on two threads.

============================  ===============================================
file                          contents
============================  ===============================================
``murphi/marker_protocol.m``  marker and realignment protocol, as messages
``murphi/read_pipeline.m``    one lane's FIFO, read prefetch and head queue,
                              cycle by cycle
``murphi/model.mk``           make target ``model``
============================  ===============================================

``make model`` generates, compiles and runs each checker in
``build/murphi/``, leaving the checker's output in ``NAME.log``. The target
fails when Rumur or the compiler fails, when the checker reports any error
trace (a failed assertion or invariant, a read of an undefined value, a value
out of range, a deadlock or a liveness violation), when the log lacks
``No error found``, or when a run takes more than 300 s. Deadlock detection
is Rumur's stuttering mode, in which a state whose every successor is itself
is a deadlock. Idle fields are undefined, so a model that reads a stale
register fails instead of passing on an old value.

Marker protocol model
---------------------

The model has two lanes at one block a lane a row, as in two-lane mode. Each
lane's transmitter sends a marker slot and then ``PERIOD_ROWS`` data rows, and
every block carries its stream position as a ghost field. A lane's held
blocks (FIFO, write register, reads in flight and head queue) form one queue
of ``HELD_BLOCKS`` entries whose first entry is the head seen by the
controller. The write side consumes a marker into a pending flag and puts the
flag and sequence number on the lane's next written block.

The lanes run independently within a skew of ``SKEW_SLOTS`` slots, and the
skew changes at will inside that bound. The environment can, on any slot:

* drop lock (the block is not written) and regain it later,
* lose a marker, or deliver one with another lane's number,
* overflow a full queue,
* request a realignment, and set or clear ``CTRL.ENABLE``,
* once between flushes, corrupt a marker into a data block, and while
  aligned, give a marker a wrong sequence number or take a data block for a
  marker.

Lock loss, overflow, a wrong-lane marker and a realign request set a pending
cause. The controller's flush empties every queue and pending flag and starts
the search. The search discards unflagged heads, discards flagged heads older
than the newest, and aligns when all flagged heads are equal. While aligned
and enabled, a take pops one head from each lane after the marker checks of
the specification's section Alignment, and a failed check flushes instead.

Every controller state handles a plain head, a flagged head and a pending
cause. A head or flag from before the last flush is a message that no state
expects, and it is an error wherever it appears.

=======================================  ======================================
property                                 form
=======================================  ======================================
released rows pair blocks of one row     error in the take when the two heads
and follow stream order                  differ from each other or from the
                                         next expected row
markers of different rows never align    error in the alignment rule
stale markers never align                error when a head or flag from before
                                         the last flush aligns or is searched
a newest marker exists                   invariant over every pair of flagged
                                         heads in the search
lanes take in step                       invariant while aligned
rows keep being released                 liveness: from every state a take is
                                         reachable
no deadlock                              stuttering deadlock check
=======================================  ======================================

The model leaves out three lanes, widths of three blocks a take, the packer,
lock counting (lock is one rule), the skew register, byte parity and the
cycle timing of the search. The blocks that arrive in the flush cycle are not
dropped separately, because a dropped marker is already a lost marker and a
dropped data block before the first marker is discarded by the search anyway.

Read pipeline model
-------------------

The model is one lane, cycle by cycle, with one rule a clock cycle whose
inputs are a block arriving from the front end, a pop by the controller's take
and a flush. The registers are those of the specification's sections FIFO and
banks and Read path.

=========================  ====================================================
table                      state
=========================  ====================================================
FIFO entries               owner of each of four entries (free, committed,
                           being read) and the stored block, in two banks
write register             entry and block, also the holding register
pointers                   write, commit and read pointers over eight values
decision register          entry
macro input registers      per bank: idle, read or write, with address
SRAM output                per bank, undefined except in the cycle after a read
capture register           block, loaded only in the cycle after a read
head queue                 eight blocks and a fill count
free-slot count            count and the pending return of last cycle's pop
=========================  ====================================================

Blocks arrive at least two cycles apart. A block is dropped when the write
pointer leads the read pointer by four, counting the write register. A read is
decided from the state of the previous cycle when the commit pointer leads the
read pointer and a slot is free. A write that meets a read of the same bank
in the decision register stays in the write register for one cycle. A pop is
allowed whenever the head queue is not empty, so any pattern of takes is
covered by one lane. The other lanes share nothing with this one except the
take, which is why a second lane adds no collision. A flush clears every
register, sets the free-slot count to eight and drops a pending slot return.

=======================================  ======================================
property                                 form
=======================================  ======================================
a read targets only a committed entry    error at the decision
a write overwrites no unread entry       error at the commit
the holding register needs one entry     error when a block arrives while the
                                         write register is held
one access a bank a cycle                error in the macro input registers
blocks reach the head queue in write     error at the push, by block number,
order, none lost or duplicated           reset at a flush
the read path is four cycles             error at the push, by stage age
the head queue never overflows           error at the push
free-slot count                          invariant: count, reads in flight,
                                         queued blocks and pending return
                                         add up to eight
committed entries and reads in flight    invariants against the pointers
the lane drains                          liveness, see below
no deadlock                              stuttering deadlock check
=======================================  ======================================

A ghost drain mode can start in any state. In it nothing arrives, nothing is
flushed and the take pops whenever the queue holds a block, and the mode ends
when the lane is empty. The liveness property requires the mode to end from
every state, so a lost credit or a block stuck in the FIFO fails it.

The model leaves out payload, parity and sideband bits, marker consumption,
the fill of the FIFO to 512 entries and the throughput of one block a cycle,
which needs a backlog deeper than four entries. The head queue's eight slots
are checked as specified, and runs at one and two slots also passed.

Sizes
-----

=========================  ======  ============================================
constant                   value   reason
=========================  ======  ============================================
``LANE_COUNT``             2       two-lane mode, whole lane-rows a take
``HELD_BLOCKS``            4       blocks a lane holds
``PERIOD_ROWS``            2       a row with and a row without a marker
``SEQUENCE_COUNT``         8       sequence numbers modulo 8, newer in 1 to 3
``SKEW_SLOTS``             3       largest lead of one lane, in slots
``ENTRIES``                4       FIFO depth in two banks of two addresses
``HEAD_SLOTS``             8       the specification's head queue
``TAGS``                   16      ghost block numbers
=========================  ======  ============================================

The newest rule of the search holds only while a lane cannot hold blocks
from half the sequence range of marker periods. Runs at a skew of two slots
failed the invariant whenever ``HELD_BLOCKS`` was at least ``PERIOD_ROWS``
times ``SEQUENCE_COUNT`` / 2, and passed below it. In the design a lane holds
at most 525 blocks (512 entries, the write register, four reads in flight and
eight queued), and the shortest period is 6 rows, so the rule asks for fewer
than 6 x 128 = 768. The specification's sizes meet it.

Decisions
---------

The specification leaves the following open. The models decide as shown.

* The count of blocks taken since the last marker is undefined at alignment.
  The model sets it to ``MARKER_PERIOD`` and the last sequence number to one
  less than the aligned marker's, so the first take checks the flag as at any
  marker row.
* Two flagged heads whose numbers differ by exactly half the range have no
  newest. The model reports this as a failure, and it is unreachable at the
  sizes above. With the invariant removed, the search stalls until an
  overflow flushes, and no misaligned pair was found.
* A marker that arrives while a marker-follows flag is still pending
  replaces the pending flag and sequence number.
* A flush comes within two cycles of its cause, so the marker model holds
  every lane while a cause is pending, and lets the controller search or take
  in that window. Without the hold, a lane could run ahead of a late flush by
  any number of periods and break the newest rule.
* The FIFO is full when the write pointer, counting the write register, leads
  the read pointer by the depth. The read pointer advances at the decision,
  so an entry being read no longer counts. The read's priority over writes
  keeps this safe.
* A read in the macro input register in the flush cycle still reaches the
  macro, but its data is not captured.
* The pop of the cycle before a flush returns no slot after the flush.

Results
-------

The last run of ``make model``:

====================  ==========  ===========  ======  ======
model                 states      rules fired  time    result
====================  ==========  ===========  ======  ======
``marker_protocol``   6,372,032   25,154,240   107 s   no error
``read_pipeline``     236,832     802,624      5 s     no error
====================  ==========  ===========  ======  ======

The cases that the properties depend on were shown reachable by runs that
turned each into an error. In the marker model these are an older marker
discarded by the search, a lost marker, a wrong sequence number and a
misplaced flag at the take, and an overflow. In the pipeline
model, a held write, an overflow drop and a full head queue with no free slot
were shown reachable the same way.

Each check was seen to fail on a broken copy of its model. The copies are not
kept.

================================================  =============================
broken rule                                       reported
================================================  =============================
a write allowed on the bank of a read             one bank accessed twice
(``make model`` on the copy fails)
a flush that keeps the pending marker flag        a marker from before the flush
(``make model`` on the copy fails)                aligns
a flush that keeps the queues                     the search sees a block from
                                                  before the flush
the take's marker checks removed                  a lost marker goes unseen, and
                                                  the count runs past the period
a FIFO that accepts a fifth block                 a write overwrites an unread
                                                  entry
a read decided on the write pointer               a read decided on an entry
                                                  that is not committed
a flush that keeps the free-slot count            free-slot invariant
a flush that keeps the pending slot return        free-slot invariant, and a
                                                  count of nine without it
no free-slot check at the decision                count below zero
a capture register that loads every cycle         read of the undefined SRAM
                                                  output
================================================  =============================

A search that discards the newer head instead of the older one was not caught.
Alignment still needs equal numbers, so no row is misaligned, and the
liveness property only asks that a take stays reachable. Convergence of the
search under a fixed skew is therefore not checked.

Findings
--------

A marker with a wrong sequence number aligns the lanes a period apart when
it comes during the search. Lane 1 locks first, and its marker of period 0
arrives with sequence number 1. Lane 0 locks later and its first marker is
that of period 1, with number 1. The search aligns on the equal numbers, and
rows pairing period 0 of lane 1 with period 1 of lane 0 are released until
the next marker check faults, one ``MARKER_PERIOD`` later (240 rows at the
reset value). A data block taken for a marker during the search does the same.
Markers carry no check of their own, and alignment rests on one marker a lane.
The model therefore allows these errors only after alignment.

While aligned, a lost marker followed in the next block by a false marker
with the expected number passes every marker check. The lane has lost one
block, and rows a block apart are released until the next marker row. The
model lets a false marker repeat the last number instead, which the checks
catch.

A data block taken for a marker in the last row of a period, followed by the
true marker, brings a second marker while the first is pending. This led to
the decision above.

Deciding a read on the entry still in the write register would also be safe,
because that entry is in the bank not being read and always commits at the
same edge. The specification's rule costs one cycle of latency and no check
failed with it.

Protocol models
===============

Two Murphi models check the reorder rules and the context pipeline of the Taconite-DDP specification before their RTL
is written. ``model/reorder_protocol.m`` follows the segment, block and replay protocol as messages between the reorder
manager, the reorder store and the framer. ``model/context_pipeline.m`` follows the context read, forwarding and
write-back cycle by cycle, with the stage registers and the write buffer as tables. Both are checked with rumur, and
``model/run_models.sh`` (called by ``make model``) builds and runs them into ``build/models/``. It fails when either
model finds an error, does not build, or runs past 300 s. The models do not run in CI.

Reorder protocol model
----------------------

The model holds three connections and two store blocks, so that a block can be taken by age. The sizes are reduced
as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - row
     - 32 bytes
     - 2 bytes
   * - block
     - 128 rows
     - 2 rows
   * - virtual block numbers
     - 8 (s[14:12])
     - 2
   * - span beyond the oldest held byte
     - 28,672 bytes (7 blocks)
     - 4 bytes (1 block)
   * - intervals per connection
     - ``OOO_INTERVALS``
     - 2
   * - framer stream, feedback queue
     - pipeline depth
     - 2 items, 2 messages
   * - bytes sent per connection
     - unbounded
     - 6
   * - segment length
     - up to an MSS
     - 1 or 2 bytes
   * - segments in one run
     - unbounded
     - 3, over all connections
   * - connections with markers
     - any
     - 1 or 2 of the 3

Each byte carries its sender, the sender's registration and its sequence number, so the framer can check every byte
it frames. Segments arrive in any order, at any time and more than once, up to the bound, which covers loss, duplication and
reordering. The reorder manager decides one segment at a time and passes its rows one by one. Rows are framed,
written to the store, or both while hunting. A replay reads each row of a segment stored behind it as soon as the row
is written, so its rows and the stored rows of its own connection interleave. Block grants and age takeover are made at the decision. Replay rows,
``CMD_RESYNC``, ``CMD_INSTALL`` and ``CMD_REMOVE`` share the framer stream with in-order rows. The framer answers with
``FEEDBACK_HUNT``, ``FEEDBACK_SYNC`` and ``FEEDBACK_RELEASE``. It may lose synchronization once on its own, and it may
find a marker at any held byte. There are up to two registration changes, each a remove of a registered connection
or a register of a free one. A message that its receiver does not expect in its present state stops the run with an
error.

The checks are:

* Ownership: no two blocks hold one (connection, virtual block). A replay reads only blocks of its own connection. A
  block is never taken while a replay or hunt holds bytes in it. Every replay entry, hunts included, has a block of
  its connection behind it while it has bytes to send, and it ends with its last row, so the eight entries of the
  design cannot run out. A hunt entry ends in the feedback step that leaves it holding nothing, and a later
  ``FEEDBACK_SYNC`` or ``FEEDBACK_RELEASE`` of its connection then finds no hunt and is discarded, which the model
  checks for a framer left waiting. The RTL ends such an entry in the same way, whatever feedback is queued behind.
  It still holds a drained entry for a decision of its connection at stage B, which is never in the cycle of
  another connection's slot pick (specification, Reorder store). The model leaves that out.
* Data: every byte framed for a connection is the byte that its current registration sent at that sequence number.
* Order: the framed bytes of each connection follow each other without a gap or repeat, except at a ``CMD_RESYNC`` or
  a marker synchronization. A run of held rows starts at the framer's hunt start.
  This covers a replay that follows the segment that started it, an in-order segment framed behind a pending
  replay, and a segment framed behind a closed entry.
* Deadlock: from every state, and in particular after arrivals have ended, a state is reachable in which the framer
  stream and feedback queue are empty and no replay has rows left to send (``liveness "replays drain"``).

The model leaves out the edge-row read, merge and write (a store write sets only its own bytes), the bank pairs, the
timestamps, the open-header table and the FPDU format. A replay row is read from the replay table itself, so the
replay engine's pick and its copy of the served entry, one cycle old, are left out too. A drop ends the replay at once
here, and the testbench case of a drop at the replay's first pick covers the engine. Block age is not counted: at each
arrival the model chooses whether the blocks of other connections have reached the limit. A taken block is cleared in
the model, so a read of a byte that the new owner has not written stops the run.

The bound of three segments per run is the cut that keeps the run under five minutes. Without it the model did not
finish: with 6 bytes per connection it passed 52 million states in 300 s, and with 4 or 5 segments per run it passed
11.6 million states in 205 s (2 threads) with 2 million still queued. The cut leaves out runs of four or more segments,
for example two intervals filled one after the other while a replay runs, or a takeover followed by several segments
of the old owner. Every counterexample below needed at most three segments. With each fix taken out again, the
model at this size still finds it (the replay wait after 2,041 states, the registration epoch after 255,904, the
second hunt after 711,016 and the ``CMD_RESYNC`` ahead of unheld rows after 783,854). With the framer's hunt start
left at the loss point by unheld rows, it finds a discarded ``FEEDBACK_SYNC`` that leaves the framer waiting after
304,684 states, and with a ``FEEDBACK_HUNT`` that sets up an entry of its own, an entry without a block after 103.
With the replay allowed to read up to the replay end instead of ``written`` while a segment is stored behind it, the
model stops after 54,752 states on a replay read of a byte that was never written. With the rows behind a closed
entry let go at once, it finds framed rows out of sequence order after 221,155 states, and with a ``FEEDBACK_HUNT``
that turns a closed entry into a hunt, a deadlock after 488,805 states, because the hunt entry keeps its bytes for a
marker while the rows that the framer needs to find one wait behind it.

Context pipeline model
----------------------

The model follows five stage registers and the four-entry write buffer of the reorder half, for three connections:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0, S1
     - tag and CAM compare (the CAM is sampled in S0), configuration check and CAM write in S1
   * - S2
     - context read request, which has the SRAM port
   * - S3
     - read data, forwarding from S4 and from the write buffer, decision
   * - S4
     - write-back into the write buffer

A context is reduced to the registration epoch and the number of decisions since the registration (modulo 4). A data
decision must see exactly the value that the frames before it in the capture stream left, which the model keeps as a
reference updated at arrival. A register writes a new epoch and a zero count at S4. A remove clears the CAM entry
only. Frames of any connection and kind arrive at least two cycles apart, because a capture frame is at least two
beats at the parser, and the gap after that is free. A framer stall can come in any cycle.

The checks are:

* Data: every decision sees the context left by every earlier frame of its connection.
* Order: a data frame hits the CAM exactly when its connection was registered by the frames before it, and a register
  or remove is checked against the registrations before it.
* No lost write-back: S4 never finds the write buffer full, and a drained pipeline leaves the SRAM equal to the
  reference for every registered connection.
* Deadlock: an empty pipeline and write buffer are reachable from every state (``liveness "pipeline drains"``).

The model leaves out the framing half, the interval arithmetic and the refused configuration frames other than a
register of a registered index and a remove of a free one. It also leaves out the configuration frames that write
neither the CAM nor the context (region writes, status requests and block age limits), which a data frame follows at
the usual spacing. The RTL writes the CAM at the write-back stage and gives a data lookup that comes before that write
its outcome from the configuration engine (specification, Connection lookup), which the model's CAM write at S1
stands for. It runs to completion at full stage depth, so no cut was
needed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``reorder_protocol``
     - 2,558,268
     - 9,325,801
     - 95 s (3 threads)
     - no error
   * - ``context_pipeline``
     - 2,903,648
     - 11,056,544
     - 65 s (3 threads)
     - no error

These are the figures of runs with the options of ``model/run_models.sh`` (which uses 4 threads) and 3 threads, on
a shared machine. The liveness phase is included in each time.

Two further runs of the context pipeline model show the limits of its rules. With the S4 bypass removed it still
passes (2,903,648 states), because a frame is always at least two stages behind the one before it. With frames
allowed one cycle apart it fails after 1,025 states: a data frame directly behind a register samples the CAM in the
same cycle as the register writes it, and misses.

Rules the models settle
-----------------------

The specification leaves these rules open. The models use them, and the RTL must follow them.

Reorder manager:

* A replay of connection c does not send a row while the segment in hand for c still has rows to pass, even in
  cycles where that segment has no row ready. Strict priority of in-order rows is not enough on its own. A segment
  whose rows only go to the store is no such barrier.
* Each registration flips a one-bit epoch, kept in both context halves. Feedback carries the epoch of the framing
  context that sent it, and the reorder manager discards feedback of an earlier registration. ``feedback_t`` must get
  this bit.
* A ``FEEDBACK_HUNT`` marks its connection as hunting and sets up no replay entry. For a connection with a replay
  pending, it turns the replay into a hunt that holds the bytes from the next unread byte on. A ``FEEDBACK_HUNT`` for
  a connection that is already hunting keeps the bytes already held.
* A hunting connection without an entry takes one with the first in-order segment that it holds, and the entry starts
  at that segment's first byte. A hunt entry that holds nothing, after a release of all its bytes or a segment that
  could not be held, is given up, and the connection hunts on without one.
* While hunting, an in-order segment is held only when it lies within the span from ``replay_start`` and its blocks
  can be had. Otherwise ``replay_start`` moves past it, and a ``CMD_RESYNC`` at its first byte goes to the framer
  ahead of its rows. A ``FEEDBACK_SYNC`` below ``replay_start`` was sent before the framer saw that command, and it is
  discarded.
* A ``FEEDBACK_SYNC`` or ``FEEDBACK_RELEASE`` for a connection that is no longer hunting is discarded, because the
  drop or lost block that ended the hunt has already sent a ``CMD_RESYNC``.
* A ``FEEDBACK_SYNC`` at ``rcv_nxt`` ends the hunt with no replay, and the framer frames the next in-order row.
* When a decision finds that a block of one of its connection's intervals has been taken, the connection's stored
  data and replay entry are discarded, ``rcv_nxt`` becomes the larger of ``rcv_nxt`` and the segment's end, and a
  ``CMD_RESYNC`` is sent. The segment itself is not framed.
* A stored segment's blocks are granted at its decision. Free blocks are given out lowest-numbered first, then the
  lowest-numbered block that has reached the age limit, holds no replay or hunt, and belongs to another connection.
* A segment at ``rcv_nxt`` that reaches no interval may close its connection's replay entry when that entry is not a
  hunt and has every byte up to its stop written. The segment is then in order and moves ``rcv_nxt``, the entry keeps
  its stop, and the segment's rows wait until the entry has sent its last row. A ``FEEDBACK_HUNT`` of the connection
  in that time marks it as hunting but leaves the closed entry unheld, because the waiting rows are not in the store.
  The model closes such an entry with any number of bytes left and beside any other replay, which covers the 1,024
  bytes of the design and its engine.
* A segment stored at ``rcv_nxt`` behind a pending replay moves ``rcv_nxt`` and the replay end at its decision. Each
  of its rows then moves the end of the bytes in the store (``written``) as it is written, and its last row moves it
  to the replay end. The replay reads only up to ``written``, which keeps it off rows not yet written while it runs
  beside that segment.

Framer:

* The framer keeps a hunt start: the loss point, moved to the end of every unheld row and to each released marker. A
  held row (``hunt`` set) starts a held run, which begins at the hunt start, or continues it. An unheld row ends the
  run. A marker is taken only inside a held run, and it synchronizes only at a start at or after the hunt start.
* After a ``FEEDBACK_SYNC`` at y the framer drops held rows and unheld rows that do not start at y, and it frames
  from the first unheld row at y. A replay row that does not start at y is an error.

Context pipeline:

* A framer stall holds every stage up to the boundary tracker, empty stages and the parser included, so that frames
  keep their spacing. If bubbles were allowed to close, a data frame could follow a register in the next cycle and
  sample the CAM before the register writes it.
* The context read has the SRAM port. The write buffer drains one entry in every cycle without a read, stall cycles
  included.
* While S3 is held by a stall, its read register takes the forwarded value in every cycle. An entry that drains during
  the stall would otherwise be missed at the decision.
* With frames at least two cycles apart, a decision never needs the value in S4: the frame before it has reached the
  write buffer. The S4 bypass is kept for the case where the spacing rule does not hold, and a model run with the
  bypass removed still passes.

Cases from the models
---------------------

Each counterexample below was found, fixed in the model, and must be built as a bench case. Two of them came from
faults of a first model rather than gaps in the specification. The feedback rule waited for room in the framer
stream, against the rule that feedback is always accepted. The stall let frames close up, which gave the CAM case.
Both are kept because the bench must show that the RTL avoids them. Sequence numbers are offsets from the
connection's registered ``rcv_nxt`` (R). Row and block sizes are those of the design, so the offsets are scaled up
from the model's.

.. list-table::
   :header-rows: 1

   * - Case
     - Connections and order of arrival
     - Expected result
   * - replay behind its trigger
     - Connection A without markers. A segment at R + 1460 (1460 bytes) is stored. Then the segment at R (1460 bytes)
       arrives with idle cycles before its first row and between two of its rows (a short ingress stall), so that a
       replay row could enter in those cycles.
     - A's bytes R to R + 2920 are framed in order: every row of the segment at R before the first replay row. One
       record per FPDU, none lost or repeated.
   * - feedback against a full framer stream
     - Connections A, B and C with markers. Each loses synchronization (a bad FPDU length) while the framer stream is
       full of rows of the three connections, so that three ``FEEDBACK_HUNT`` wait while the framer stream is full.
     - No hang. Each connection hunts, synchronizes at its next marker and is framed again.
   * - stale hunt after a new registration
     - Connection A with markers. A bad FPDU length makes the framer send ``FEEDBACK_HUNT`` in the same cycles as a
       remove and a register of A (markers off) reach the framer stream, then a data segment at the new R.
     - The new A is framed from R without hunting. The old ``FEEDBACK_HUNT`` is discarded.
   * - second hunt keeps held bytes
     - Connection A with markers. A segment beyond the span is dropped (``CMD_RESYNC``) while the framer has already
       lost synchronization on its own. The next in-order segments are held. The framer sends a second
       ``FEEDBACK_HUNT`` on the ``CMD_RESYNC``, then finds a marker in the first held segment.
     - A is synchronized at that marker's FPDU start and the held bytes from there are framed again from the store.
   * - marker before the first held byte
     - Connection A with markers. A segment at R is framed. The framer loses synchronization on its own at R before
       that segment's rows reach it, and the next segment, at R + 32 to R + 1492, is held. The framer finds a marker
       in it that points to R.
     - The marker is released, because R was not held, and A is synchronized at the next marker that names a start
       at or after R + 32. No record is built from bytes before that start.
   * - hunt without a block
     - Connections B1 to B8 without markers each store one out-of-order segment, so that every block is in use.
       Connection A with markers drops a segment beyond the span and sends in-order segments while no block is free.
       B1 to B8 then fill their holes, one after another.
     - A takes no replay table entry while it holds nothing, and every one of B1 to B8 replays its data. Nothing is
       dropped but A's first segment.
   * - marker in a released run
     - Connection A with markers, hunting from R. Segments at R and R + 1460 are held. The next in-order segment lies
       beyond the span from R (or finds no block), so it cannot be held. The framer finds a marker in the first held
       segment before it sees the ``CMD_RESYNC``.
     - The ``FEEDBACK_SYNC`` is discarded, the framer hunts again from the unheld segment, and no byte before it is
       framed. A is synchronized at a later marker.
   * - drain during a stall
     - Connection A registered (rcv_nxt R). Its first data segment at R follows the configuration frame at the
       minimum spacing (two cycles). A framer stall of one cycle comes when the segment is at the reorder manager's
       decision stage, while the registration's context write is the only write buffer entry.
     - The segment is in order and framed, and the context afterwards shows R advanced by the segment length.
   * - data frame close behind a register
     - Connection A is registered by a configuration frame, and a data segment of A at R follows two cycles later.
       A framer stall of one to three cycles falls between the two frames.
     - The segment is found in the CAM and framed. It is not counted as ``unregistered``.

Design review
=============

The plan of the slice was reviewed before design work by reviewers who had only the requirements and the plan. They
worked concrete cases through it and reported the faults that they could show. A second review of the plan added five
cases. The table keeps each finding, the fix that the specification now carries, and the test or run that covers it.
Bench runs and cases are those of the Taconite-DDP verification plan; models are those of the Taconite-DDP protocol
models note.

Checks that held: the fakeregfile Liberty has no arc between ``wclk`` and ``rclk``, so the two-clock macros add no
path between trees in shift; clocking the SRAMs early meets their 50 ps input hold inside the 80 ps skew limit; the
macro area (18,820 um2), the outline at 53%, the macro row width, the pin counts and the 2,816 SRAM inputs add up.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A direct-mapped context reaches only about 162 of 256 random tuples, and a 15-bit tag lets unregistered flows
       match
     - high
     - Connection CAM of 256 30-bit tags at host-chosen indexes; a registration whose tag is already held is refused
     - bench case config (256 random tuples, a constructed tag collision, an unregistered flow)
   * - 2
     - 4 KB reorder windows drop the segments behind one lost 1,460-byte segment, which are never resent
     - high
     - Store of eight 4 KB blocks through a block directory; one connection may hold all 32 KB, so data up to 28,672
       bytes beyond its oldest unframed byte is stored
     - bench case reorder (segment lost, then 3 and 18 later segments and the resend; a second loss). The reviewers'
       20 later segments reach 30,660 bytes, past the 28,672-byte span, so that variant expects the segments beyond
       the span to be dropped and counted
   * - 3
     - The next segment of a connection reads framing state before the framer has written it
     - high
     - The framing half of each context has one owner, the boundary tracker, which forwards its own state in flight
     - bench case headers (FPDU across two segments with 0, 1 and 2 frames between); context pipeline model
   * - 4
     - An FPDU header cut by a segment end has nowhere to wait
     - medium
     - Header count, ULPDU length and control bytes in the framing half; the partial header bytes in an eight-entry
       open-header table; an eviction marks that one record header-lost and is counted, and framing goes on
     - bench case headers (cut at every byte, nine connections with open headers)
   * - 5
     - The CRC was computed after marker removal
     - medium
     - CRC over the rows before marker removal, markers included
     - bench case markers_crc (FPDUs of 512 bytes and more with markers)
   * - 6
     - A reorder window taken by age gets two owners
     - high
     - Owner in the block directory, checked on every access; no block with a pending replay or hunt is taken; the old
       owner resynchronizes at its next access
     - bench case aging; reorder protocol model
   * - 7
     - A configuration write to a context is undone by write-backs already in flight
     - high
     - Configuration writes are made at the reorder manager's write-back stage, in stream order; framing-half changes
       travel in the framer stream as commands
     - bench case config (data then configuration frame on one index at gaps of 0 to 20 cycles); context pipeline
       model
   * - 8
     - The 22-cycle latency counted no stalls
     - high
     - Path cut to 18 cycles without stalls; in-order rows have strict priority over replay rows
     - core pipeline latency test, 26-byte stream alone and with a replay running
   * - 9
     - Replays were costed at a fifth of the cycles, which holds only from 32-byte FPDUs
     - high
     - Replay rows use only cycles with no in-order row ready; the specification gives the drain time from 26 to 31
       bytes
     - bench case reorder (4 KB hole fill under 26-byte FPDUs at line rate: no ingress overflow)
   * - 10
     - A full egress FIFO drops configuration acknowledgements
     - medium
     - The last 8 egress entries are kept for answers; a configuration frame is applied only when its answer has room;
       answers carry the frame's sequence number
     - bench run backpressure (``rec_tready`` low for 200 cycles with a configuration frame and a status request)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Four open-FPDU entries cannot hold the framing state of five interleaved connections with 2,000-byte FPDUs in
       1,460-byte segments, so most records are lost
     - high
     - Framing state (synchronized bit, bytes remaining, running CRC, header state) in each connection's context;
       ``OOO_INTERVALS`` at most 3 so that it fits (2 since the first synthesis)
     - bench case headers (five connections, 2,000-byte FPDUs, every record present)
   * - S2
     - A direct-mapped context cannot register 256 connections, whatever the key
     - high
     - Connection CAM, as for finding 1
     - bench case config (256 random tuples, all accepted)
   * - S3
     - A later segment of the same connection overwrites bytes that wait for replay
     - high
     - The 28,672-byte span counts from the oldest byte not yet framed; bytes awaiting replay count as stored in edge-row
       merges
     - bench case reorder (in-order segments stored behind a running replay, whose last row they share). The
       review's own case, an out-of-order segment 24,820 bytes beyond ``rcv_nxt`` while a replay runs, depends on
       replay timing and is not yet a bench case
   * - S4
     - Marker resynchronization needs an FPDU length that has already passed
     - medium
     - While hunting, a connection's in-order rows are also held in the reorder store, and framing restarts from the
       start that a marker points to
     - bench case markers_crc (ULPDU length 502, pointer 100, recovery at the next marker)
   * - S5
     - An asynchronous reset assertion reaches Gray pointer flops inside their setup window, so the other side reads a
       false pointer
     - high
     - Reset assertion and release both synchronized in each domain; FIFO pointers held until the other side has
       acknowledged the flush
     - bench run resets; ingress and egress FIFO unit tests

Review of the replay behind its own connection
----------------------------------------------

A connection whose segments are stored behind its own pending replay lost data at line rate. The mechanism was
changed, and the failing cases are worked through the new rule below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - One connection at line rate, 1,456-byte segments of 28-byte FPDUs, two neighbours swapped every 12 segments.
       Every later segment is stored behind the pending replay, which read about 940 rows in 2,000 cycles while the
       connection wrote about 1,560. Nearly every replay row went out as a run of its own, because a run ended
       whenever any queue entry or descriptor was in flight, and each run start waits for a write-back credit of
       the boundary tracker. The range grew to the span and segments were dropped with all stored data
     - high
     - A segment stored behind its connection's replay claims no framer stream cycle, and the replay reads each of
       its rows as soon as the row is written. A replay run goes on beside rows that only go to the store and ends
       at a row read in part. The entry ends once the replay has drained and no decision of the connection is at
       stage B, and the connection is in order again.
       Each entry keeps four timestamps for stretches of its data, so stored rows carry their own segment's
       timestamp
     - the line-rate reorder cases of the bench; reorder protocol model (replay reads only bytes written)

The failing cases of the finding, worked through the new rule:

* Line rate, 28-byte FPDUs. Each segment takes 60 core cycles on the wire and 52 framer cycles. The swapped pair
  leaves one segment behind, and the replay gains 8 cycles on every later segment, so it catches up after about 7 of
  the 12 segments before the next swap. Run in simulation over 160 segments, all 8,320 records came with their own
  end, CRC result and timestamp, with no drop and no ingress overflow. Between cycles 2,000 and 4,000 the store took
  1,405 rows and the replay read 1,400 in 134 runs (before the change, 1,360 and 820 in 761 runs).
* ULPDU length 200, 5 idle ``rx_clk`` cycles between frames, and two such connections alternating: every record,
  no drop, no ingress overflow. In the last case the replays share the framer stream with the other connection's
  in-order rows, which keep their priority.
* 60% of line rate: 134 of 160 segments were framed as they arrived. The other 26 were stored, two at each of the
  13 swaps.
* A row shared by two segments, the first stored behind a replay and the second written after the first was read
  (12 to 20 idle cycles between frames): the replay reads the row in two parts, and each part ends its run, so the
  FPDU that ends in the first part gets its own end and a correct CRC.
* A 4 KB hole filled while the next segment follows at 0 to 4 idle cycles: that segment's FPDUs carry its own
  timestamp. A fourth segment behind the stretch being read would give its timestamp to the third (specification,
  Timestamps).

Review of the changed mechanisms
--------------------------------

The replay behind its own connection, the hunting flag and hunt entries, the split marker pointer kept per
connection, the admission of configuration frames at line rate, and answers during an egress flush were then read
by a reviewer who had no part in the changes, with the requirements, the specification and the interface. The
reviewer worked cases through them and ran some in simulation.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R2
     - The hunt window bound counted 4 tracker cycles for each item ahead in the framer stream. A row that ends a
       CRC candidate of an unsynchronized connection waits 5 cycles for its verdict, and with 8-byte FPDUs behind it
       takes 9. Twelve such rows ahead give 446 core cycles, over the 400 (320 ``rx_clk`` cycles) that the interface
       stated. A segment in that margin is framed without being held, and synchronization comes one marker later;
       no record is wrong
     - low
     - Bound restated with 9 cycles for each item: 446 core cycles, stated as 360 ``rx_clk`` cycles (specification,
       Reorder rules; interface, Stream following). The listed terms now add up to the 11 cycles of the base
     - worked on paper; the bench checks only the case without stalls (``hunt_unheld``)
   * - R3
     - A configuration frame taken about 10 cycles before a flush after ``rec_rst_n`` reaches the core side: its
       answer meets the flushed FIFO and is retired without a write. The frame has taken effect, and neither the
       drop flag nor a counter shows the lost answer, while the interface said that answers are never dropped
     - medium
     - The interface now states that such an answer is lost and that its frame still takes effect, and for which
       frames that can happen. No flag or counter is added, since that would be a new feature of the record format
     - bench run ``resets``, whose record-reset bursts accept lost answers and then require that later frames are
       taken and answered
   * - R4
     - A line-rate stream of configuration frames while another connection's replay runs is not covered: the
       reference model refuses a configuration frame while a replay may still run, so no case shows whether replay
       rows between the frames let the ingress FIFO overflow
     - not shown
     - None yet. The specification's promise of line-rate configuration streams is tested only without replays
     - none
   * - R5
     - A replay entry that had sent its last row waited for every decision of its connection between the lookup
       and stage C. A hole fill of another connection decided in that window, with the other seven entries in use,
       found no entry and was dropped, although its connection held a block and the specification counted one
       entry for each connection with a block
     - high
     - The entry ends as soon as it has drained, held only by a decision of its connection at stage B or, for a hunt
       entry, a queued feedback. The lookup and stage A register an entry that ends in their cycle as not found, and
       the slot pick counts it as free (specification, Reorder store). A hunt entry that holds nothing and waits
       for a feedback can still take the last entry
     - bench runs unchanged (12 of 12); no case reaches the window, so the fill is not shown to fail before the
       change
   * - R6
     - One connection at line rate with FPDUs at 3 modulo 4 and a swap every 12 segments: every segment after the
       first swap is stored behind the replay, the lag grows by about 10 core cycles a swap, and after about 2,000
       segments the range passes the span and segments are dropped. The framer stalls about 8 cycles a segment
       there, so the replay gains about 4 instead of 8. At line rate the entry also never ends at 0 to 2 modulo 4,
       because each segment is decided before the replay has read the last rows of the one before
     - high
     - None yet. Ending the entry without waiting for decisions in flight (R5) does not change it, since the replay
       is never caught up at a decision
     - ``swap_pace`` (64 segments, at most 45 stored) fails with 59 stored, so it is kept out of the bench runs

Review of the later changes
---------------------------

Four mechanisms were changed after that review: the wait of data descriptors behind configuration frames, the
hold on replay picks, the end of a drained replay entry and the start that a marker names when an FPDU begins with
a marker. They were read by a reviewer who had no part in the changes, with the specification and the interface.
The reviewer worked cases through the RTL on paper and ran some of them in simulation against the reference model,
on the RTL before and after each change. One fault was shown, and it is older than the changes. The rows without a
fault state what was checked.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R7
     - A status answer counts frames that follow its request. A request for group 1 followed at once by an
       in-order segment of 8 beats answers ``segments_in_order`` 4 where the model gives 3, and up to 6 idle
       ``rx_clk`` cycles between the frames give the same. At 7 the answer is exact. Behind a request for group 2, an
       out-of-order segment raises ``segments_stored`` from 2 to 3, and two refused removals right behind a request
       for group 5 give ``config_frames`` 4 and ``config_refusals`` 2 instead of 2 and 0. The reorder manager counts
       a segment one cycle after its stage B and the configuration engine counts a frame at its apply, while the
       answer reads the counters at the record builder about 12 cycles after its own apply. The RTL before the
       change to the descriptor wait shows the same window, so that change did not cause it. The verification plan
       (Timing-dependent counters) calls the reorder manager's counters exact, which they are not, and
       ``config_data_rate`` sends data frames right behind status requests, which that section rules out. No case
       fails, because each such request asks for counters that the frames behind it leave unchanged
     - low
     - The interface (Counters) states the window: counters 0, 3 to 7 and 15 to 17 can include frames whose first
       beat comes up to 6 idle ``rx_clk`` cycles after the request, and the verification plan lists them with the
       other timing-dependent counters. Counting in stream order with the answer would move the reorder manager's
       and the configuration engine's counts to the row stage, which was not done
     - the cases above, simulated during the review and not kept. No bench case yet
   * - R8
     - No fault in the wait of data frames behind configuration frames. The shift of lookup accepts releases a data
       descriptor 6 cycles after a registration, removal or hash key frame, in the same cycle as the former count
       of applies, because a frame is always applied 5 cycles after its accept. Configuration frames and data
       descriptors share the reorder queue, so a ``CMD_REGION`` enters the framer stream ahead of the rows of every
       later frame. An age limit is written at its apply and read by stage A of a descriptor taken 2 cycles after
       the frame, one cycle after that apply
     - none
     - None needed
     - simulated: an age limit of 2 and one of 0 set right before a segment that needs a block, which takes the aged
       block or is dropped as in the model; a registration and a removal each followed at once by a segment of
       their connection. Region writes are covered by the bench case ``config_data_rate``
   * - R9
     - No fault in the hold on replay picks. A pick copies the entry as it stands in its cycle. Apart from a growing
       ``written`` and the barrier flag, only stage B, a feedback take, an entry end and the free at stage D change
       an entry or its blocks in that cycle. The hold covers the first two. A ``FEEDBACK_RELEASE`` frees only
       blocks before the marker, which the reads have passed, an ending entry has nothing left to read, and stage D
       keeps every block of a valid entry's range. Changes in the next cycle flush the engine through the
       connection match registered with the pick. The hold needs a configuration frame or a decision of a
       connection with a flagged entry at stage B, or a feedback other than ``FEEDBACK_RELEASE`` of such a
       connection, so it cannot hold a pick back for long
     - none
     - None needed
     - worked on paper; the replay cases of the bench pass (18 of 18 bench items)
   * - R10
     - No fault in the end of a drained entry (R5). The lookup and stage A both test the end, the latter
       after the select of the last stage B result, so a decision of the connection in flight never sees an entry
       that ends. A block that the ending entry frees while the decision is at stage A is found gone by the check at
       stage B, which plans a new block. Stage D keeps every block while a decision of the same connection is at
       stage B, and that decision's own stage D frees them later. A ``FEEDBACK_HUNT`` that now meets no entry would
       formerly have made a hunt entry starting at its stop, which held nothing and ended at once, so no held byte
       is lost. The claim of R5 that a hole fill always finds an entry is still shown by no case
     - none
     - None needed
     - worked on paper; bench case ``back_to_back`` (decisions of the connection 2 and 3 cycles apart at the end);
       ``swap_pace`` still fails with 59 segments stored, as R6 states
   * - R11
     - No fault in the start m - p - 4 for p mod 512 = 508. The sum over bits 15 to 9 gives
       m[15:9] - p[15:9] - 1, with m[8:0] below it, which is m - p - 4, and its borrow selects the upper half less
       one as the plain sum does. The stale test compares the same start with the first byte held, so a leading
       marker in front of that byte is released and the next marker is tried
     - none
     - None needed
     - simulated: hunts that start 4 and 2 bytes before, on, and 2 and 4 bytes after a leading marker, across the
       wrap of the sequence space, and with the pointer split over two rows (marker at lane 29) and at lanes 28
       and 30. All records equal the model's, and the RTL before the change fails the same cases

Review of the close and the reorder manager cuts
------------------------------------------------

The close of a nearly sent replay entry (with the wait of the closing connection's rows and the ingress room of a
close), the replay FIFO of five rows, the pick and close flags without reset, the round-robin order registered a
cycle ahead, the feedback release tested per entry and block, the kept copies of ``s4_end_q`` and of the forwarded
``rcv_nxt``, and the next row's first byte joined by a select for each lane were then read by a reviewer who had no
part in them, with the specification (Reorder rules, Reorder store, Pipeline and latency, Timestamps) and the
interface (Stream following, Records). The reviewer worked cases through the RTL at 1b520ef and ran them:

* new cases in the bench testbench against the reference model, and in the latency testbench for the ingress fill
  and the wait behind a close,
* a testbench of the review's own that forces the core reset from the start of a chosen cycle and then runs
  ``close_train`` again against its records,
* checks of the review's own in a copy of the bench testbench, which compare each cut with the logic before it in
  every core cycle of the 12 bench runs and count how often each mechanism is reached,
* probe builds with the close turned off and with the connection compare of c030f34 taken out,
* SAT proofs in Yosys and SymbiYosys of the rewritten round robin, feedback release and joined byte against the
  logic before them.

Only the two cases named below are kept. Two faults were shown, and both come from the bound of the close's hold,
which counts one framer cycle for each 28 bytes that the entry has left.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R12
     - A connection whose FPDUs are 8 bytes (ULPDU length 2) closes a replay entry with 972 bytes left beside a
       line-rate connection of 28-byte FPDUs. The ingress FIFO is nearly empty at the try, so the limit of 1,024
       bytes covers it. Each row holds four FPDU ends and takes four framer cycles, so the hold lasts 106 cycles
       (``closing_q``) where the specification's bound R/28 + 8 gives 43. The ingress FIFO reaches 64 beats and two
       frames of the line-rate connection are cut (``ingress_overflow`` 2, ``resyncs`` 1, 346 of 994 records
       missing). With 12-byte FPDUs the hold is 72 cycles and one frame is cut (34 records missing). The interface
       admits FPDUs shorter than their DDP header (Records), and the loss falls on a connection that keeps to the
       line-rate rule. With the close turned off in a probe build both streams pass
     - medium
     - A try is armed while R <= 35 x (30 - F), and the segment passes only once R <= 10 x (30 - F), which covers
       four framer cycles for every row left. Until then it waits at stage B while the entry sends, and it is
       stored behind the replay if the arming limit falls below R first. The rule needs no knowledge of the FPDUs
       in the entry, framed or not (specification, Reorder rules and Main sizes and margins)
     - ``close_short_fpdus`` (8-byte FPDUs, the segment waits 20 cycles and is stored), ``close_short_wait``
       (12-byte, waits 35 cycles and closes) and ``close_short_commit`` (16-byte, closes after one cycle), all in
       the ``reorder_rate`` bench run. On the RTL before the fix ``close_short_fpdus`` missed 346 of 994 records.
       Latency testbench: ingress peaks of 40, 50 and 21 beats
   * - R13
     - The same stream with 20-byte FPDUs, the shortest tagged FPDU that holds a whole DDP header, passes, but the
       hold lasts 45 cycles (48 from the lookup) where the bound gives 43, and records behind the close reach the
       egress FIFO up to 69 cycles after the input register, a wait of 51 cycles over the 18 of the path. The
       interface (Stream following) says that segments behind a close wait up to about 40 core cycles. With
       16-byte FPDUs the hold is 56 cycles and the worst latency 85, with an ingress peak of 54 beats
     - low, not fixed
     - None yet. The interface's figure and the specification's bound hold only for FPDUs of 28 bytes or more,
       and neither says so for the wait
     - bench testbench (all records equal to the model's) and latency testbench on the generator of
       ``close_short_fpdus`` with ULPDU lengths 14 and 10, not kept
   * - R14
     - No fault in the ingress room of a close with FPDUs of 20 bytes or more. Alone and with 28-byte FPDUs, a
       close of 1,008 bytes held the descriptors for 44 cycles from the lookup, the bound's own figure. A second
       close 52 cycles after a first one, beside a line-rate connection, was armed at a fill of 32 beats (limit
       455 bytes) with 448 bytes left, and the ingress peak was 51 beats with 28-byte FPDUs and 54 with 20-byte
       FPDUs, under the 63 at which a frame is cut. With 1,008 bytes left the limit (420 bytes) refused the same
       try and the segment was stored behind the replay
     - none
     - None needed
     - cases made by the reviewer, not kept. The fill was taken in the review's reset testbench, whose clocks
       have the latency testbench's phase. In the bench testbench's phase the second try was not armed, and every
       record equalled the model's
   * - R15
     - No fault in a core reset during a close. The reset was forced from the start of each cycle from the one
       before the try to the one after the entry's end in ``close_train`` (the try, stage A, the decision, the
       first and a middle cycle of the hold, the last cycle and the next). In every placement ``pickable_q``,
       ``closable_q`` and, after a try, ``s4_close_try_q`` stay set until the reset's second edge, as the
       specification states, ``a5_close_try_q`` and ``closing_q`` clear at the first edge, and a pick made while
       the reset is in force is cleared with ``serving_q``. After the sweep ``close_train`` ran again with its
       close and gave all 1,390 records. In the 12 bench runs the flags were clear at each of 82 reset releases
     - none
     - None needed
     - the review's reset testbench at 8 cycles of ``close_train``; the bench checks in the ``resets`` and
       ``reset_phases`` runs, not kept
   * - R16
     - No fault in two closes back to back. A connection whose released segment is still being framed keeps its
       ``after_replay`` flag while another connection's close holds the row stage, and only the compare with
       ``close_conn_q`` lets it go on. No earlier case reached this, because the next descriptor is taken only
       after the parser has passed the released segment. With 20-byte FPDUs in the first connection the released
       segment is still framed when the second close is decided, for 2 cycles in the bench run (up to 5 with
       shorter FPDUs). Every record arrives, and without the compare the second connection's rows are held for
       good (87 of 127 records). A connection cannot meet its own stale flag, because a new entry of it waits on
       its barrier, and a waiting entry is not closable
     - none
     - None needed
     - bench case ``close_behind``, added to the ``reorder_rate`` run (18 of 18 bench items pass); it fails on the
       probe build without the compare
   * - R17
     - No fault in the replay FIFO of five rows. A read is asked for only while the rows held and the read in
       flight number fewer than five, and the row that arrives in the cycle a row leaves goes to the register
       below the count. A feedback of the closed connection other than ``FEEDBACK_RELEASE`` flushes the served
       copy, and its rows are read again from the entry's next byte, which moves only as rows are sent. In the 12
       bench runs the FIFO held five rows in 9,100 cycles, the store refused 1,315 reads (237 with three rows or
       more waiting), and no row arrived at a full FIFO
     - none
     - None needed
     - the bench checks, not kept; bench runs 18 of 18
   * - R18
     - No fault in the round-robin order registered a cycle ahead, or in a pick made in the cycle a flag changes.
       The registered relation equals the order that starts after the last pick, and the pick equals the one made
       from ``round_robin_q``, for every flag pattern from a reset start (a mutant that starts the order at the
       pick instead of after it fails). The flags are a cycle late, so 48 picks in the bench found an entry with
       nothing to read and let it go in the next cycle. A pick of another entry in the cycle of a close try is
       possible, since the mask applies from the next cycle, but the entry's ``closable_q`` then falls before the
       decision and the segment is stored behind the replay
     - none
     - None needed
     - k-induction proof (SymbiYosys, depth 4); the bench checks compared 398 picks with the former logic; the pick
       in a try cycle worked on paper
   * - R19
     - No fault in the feedback release tested per entry and block. The result equals the former one whenever at
       most one entry holds the feedback's connection, and differs otherwise. In the 12 bench runs no two valid
       entries had one connection, 224 feedbacks were applied, 14 of them freed blocks, and every result equalled
       the former one. The branch for a replay row that moves the entry's start in the same cycle was not reached
       by the bench
     - none
     - None needed
     - SAT proof of the two forms under that condition (Yosys); the bench checks, not kept
   * - R20
     - No fault in the kept copies. ``s4_end_copy_q`` loads ``s3_end_q`` in every cycle as ``s4_end_q`` does, and
       ``fwd_rcv_copy_q`` loads through the clock gate of ``fwd_ctx_q``. Each copy equalled its original in every
       core cycle of the 12 bench runs
     - none
     - None needed
     - the bench checks, not kept
   * - R21
     - No fault in the joined byte. The select for each lane gives the same row as the former part-select for all
       64 values of the count, with and without the join flag, and also after Yosys has written and read the new
       form back. FPDU starts at every lane of 3 modulo 4 and at lane 31 pass
     - none
     - None needed
     - SAT proofs (Yosys); bench cases ``split_lengths`` and ``last_lane_lengths``

Taconite-DDP specification
==========================

Taconite-DDP attributes the iWARP traffic of one 200 Gb/s capture stream. It parses each captured frame, follows the
TCP byte stream of up to 256 registered connections, puts out-of-order segments back in order, finds the MPA FPDUs,
checks their CRC32c, maps each tagged DDP segment to a registered memory region and writes one 128-bit attribution
record per FPDU. The analyzer chip carries eight of these slices. What is seen at the ports is given in the
Taconite-DDP interface; this document gives the internal design that the RTL, the models and the flow follow.

The block is hardened as one flat level, ``taconite_ddp``, in ASAP7. It holds 22 SRAM macros and about 145,000
standard cells at synthesis, in a die of 373.464 x 235.170 um.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Logic
   * - ``core_clk``
     - 1.024 ns
     - core PLL
     - parser to record builder, read side of the ingress FIFO, write side of the egress FIFO
   * - ``rx_clk``
     - 1.28 ns
     - splitter
     - capture input, write side of the ingress FIFO
   * - ``rec_clk``
     - 1.0 ns
     - capture-memory fabric
     - read side of the egress FIFO, record output
   * - ``scan_clk``
     - 10 ns
     - test pin
     - every flop in scan shift

The three functional clocks are mutually asynchronous. There are two modes. In ``func``, ``scan_mode`` and
``scan_en`` are 0. In ``shift``, both are 1, and a clock mux (``clock_mux``) at the root of each functional tree
selects ``scan_clk``. The SDC of ``shift`` creates only ``scan_clk``; the SDC of ``func`` does not create it.

Clock gates (``clock_gate``, an ICG cell with its test enable on ``scan_en``) gate only wide register groups that
share one enable. Every clock-domain crossing goes through ``sync_cell`` (a two-flop synchronizer) or through a
Gray-coded pointer bus into ``sync_cell``.

Resets
------

Each domain has its own active-low reset input. ``reset_sync`` samples the input through three flops in the domain's
clock, so assertion as well as release reaches the logic as a synchronous, timed signal. Every flop has a synchronous
reset, or none, because no ASAP7 scan flop has an asynchronous one. This avoids the hazard of an asynchronous
assertion that reaches the D logic of a Gray pointer register inside its setup window and clears some bits one cycle
before the others. In ``scan_mode`` the synchronizer output is held inactive.

The two-clock FIFOs are flushed when either side is reset, with a handshake that never shows the other side a pointer
that is not Gray-coded:

#. A side in reset holds its Gray pointer register at its last value and raises ``flush_request``.
#. The other side sees the request through ``sync_cell``, stops reading or writing, sets its own pointer to zero and
   raises ``flush_ack``.
#. The first side sees the acknowledgement, sets its own pointer to zero once its reset has ended, and drops
   ``flush_request``.
#. The other side drops ``flush_ack`` and starts again once it sees both pointers at zero.

While a flush is under way, neither side accepts a transfer. A reset's minimum length covers its synchronizer (3
cycles), the handshake across both clocks (2 synchronizer delays each way, 4 cycles of each clock), and the pipeline
registers it clears. The figures in the interface document (8 cycles of each named clock) include a margin of one
cycle.

After ``core_rst`` ends, ``context_store`` and ``region_lookup`` write zeros to every address of their macros, one
address per cycle, for 256 cycles. While this sweep runs, ``sweep_busy`` is 1 and the frame parser drops whole frames
and counts them in ``sweep_drops``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``capture_input``
     - rx
     - input registers, frame checks, frame status, ingress write, cutting a frame when the FIFO is full
   * - ``ingress_fifo``
     - rx, core
     - six ``regfile_64x64``, 7-bit Gray pointers, flush handshake, overflow event count
   * - ``frame_parser``
     - core
     - Ethernet, VLAN, IPv4, IPv6 and TCP headers; frame descriptors; configuration frame bodies; payload beats
   * - ``payload_aligner``
     - core
     - rotates payload bytes to sequence lanes and cuts them into 32-byte rows
   * - ``config_engine``
     - core
     - checks and applies configuration frames in stream order, and issues their answers
   * - ``connection_cam``
     - core
     - tuple tag (keyed CRC-32C), 256-entry tag CAM in flops, connection index
   * - ``context_store``
     - core
     - four ``sram_256x64``: reorder half (macros 0 and 1) with write buffer and forwarding, framing half (macros 2 and
       3) as a plain port, initial sweep
   * - ``reorder_manager``
     - core
     - in-order, duplicate and out-of-order decisions, interval merge, block directory, replay and hunt scheduling,
       reorder context write-back
   * - ``reorder_store``
     - core
     - eight ``sram_256x128`` as four bank pairs, edge-row read-merge-write, replay reads
   * - ``marker_strip``
     - core
     - marks the MPA marker bytes of each row and takes out their pointers
   * - ``boundary_tracker``
     - core
     - next-start offset from row to row, one FPDU boundary per cycle, framing context, resynchronization
   * - ``crc32c_check``
     - core
     - CRC32c over each FPDU including its markers
   * - ``ddp_decoder``
     - core
     - DDP and RDMAP header fields at each FPDU start, open-header table
   * - ``region_lookup``
     - core
     - two ``sram_256x128`` ways, two-way hash, STag compare, 64-bit bounds check, region writes
   * - ``record_builder``
     - core
     - record formats, answers, egress reserve, drop flag and drop count, egress write
   * - ``status_counters``
     - core
     - the 18 counters of the interface document
   * - ``egress_fifo``
     - core, rec
     - two ``regfile_128x64``, 8-bit Gray pointers, flush handshake
   * - ``record_output``
     - rec
     - output registers, ``rec_tready`` handshake

SRAMs, clock gates, clock muxes and synchronizers are used only through the wrappers ``sram_256x128``,
``sram_256x64``, ``regfile_64x64``, ``regfile_128x64``, ``clock_gate``, ``clock_mux``, ``sync_cell`` and
``reset_sync``.

Internal streams
----------------

Units pass data with valid and ready. A transfer happens in a cycle where both are 1. Up to the boundary tracker the
core pipeline stalls by holding ready low. Nothing after the boundary tracker stalls.

The core reset does not reach the reorder manager's ready outputs, so that its tree does not run on into the parser
and the aligner. The context sweep holds ``desc_ready`` low from the first reset edge on, and the aligner offers no
row while it is reset. A transfer in the first reset cycle is harmless, because the registers on both sides that
would count it are cleared at the same edge.

The boundary tracker stalls the marker strip when a row takes it more than one cycle, and the marker strip
ready follows in the same cycle. To keep that ready chain out of the reorder manager's row, queue and table logic,
the framer stream leaves the reorder manager through its output register (``frow``) with a skid register
(``frow_skid_q``) behind it:

* Inside the reorder manager, the marker strip ready (``frow_ready``) reaches only the clock gate of ``frow`` and
  three flops (``frow_valid``, ``frow_skid_valid_q`` and ``frow_room_q``).
* The row stage and the replay engine send an item only while the skid register is empty. They see this as
  ``frow_room_q``, a flop of its own. Its complement ``frow_skid_valid_q`` drives the wide select in front of
  ``frow`` and is kept off the row stage.
* An item sent in a cycle where the marker strip stalls is placed in the skid register. When ready returns, it
  moves to ``frow`` and the row stage waits that one cycle.

The stream therefore carries one row per cycle while nothing stalls. The skid register loads in every cycle where
it is empty, so its clock gate enable is a flop.

In the boundary tracker, the take handshake with the marker strip (``in_take``) and the stall test of the second
marker strip stage use ``idle``, a flop that is 1 while the tracker is neither busy with a row nor waiting for a
verdict. The tracker's own row logic uses ``busy`` and flop copies of ``busy`` and ``idle``, one for each group of
loads, so those loads stay off the ready chain and no group waits behind the buffer tree of another:

* ``busy`` steers the loop itself (the start source selects and the resume test).
* ``busy_bytes`` chooses between the byte selects of the two row sources, and ``busy_row`` selects the connection,
  sequence and timestamp.
* ``busy_lane`` selects the lane fields, and ``busy_count`` the row count and the marker position.
* ``busy_pass`` and ``idle_pass`` make the pass enables (``work_valid`` and ``first_pass``).
* ``row_start``, a copy of ``!busy``, stands for ``first_pass`` in the data of every register that loads only with
  a pass, where the two are equal.

The framing state (the live context, the boundary, its lane copies and the open-FPDU flags) loads through a clock
gate of its own (``u_state_gate``). The pass valid reaches only that gate's enable, and the data chooses between
the pass and a candidate's verdict by the wait count alone.

Every copy is kept apart in synthesis, since flops with the same input are merged otherwise.

The fresh flag and the context of a row reach the tracker from the marker strip's output register (``in_fresh``,
``in_ctx``), which loads from its second stage, which loads ``s1_fresh`` and ``s1_ctx`` from the tracker. Both stages
load on terms that the tracker sees: the output register while it is empty or taken (``!in_valid || in_take``), the
second stage also while it is empty (``!s2_valid``). The tracker therefore keeps its own copy of the second stage's
fresh flag, candidate flag and remaining count and forms ``in_fresh``, the fresh context select (``fresh_load``, with
a copy ``fresh_ctx`` for the wide context and a copy ``fresh_test`` for the start tests), the candidate flag
(``candidate_in``) and the remaining count one cycle ahead, as flops. The start tests also take the remaining count's
zero tests and its low six bits plus one from flops formed there. The loop starts from these flops and not from the marker strip's output flops. A change to the
load terms of either marker strip stage must be made in the tracker as well.

The connection compares behind that stall test, and those that choose the context of the second marker
strip stage (whether the item ahead has the same connection, and which write-buffer entry holds it), are made one
cycle ahead for the row that will then be in that stage. They reach the stage as flops (``flight_hit``,
``pass_same``, ``in_same``, ``outside_same``, ``command_hit``, ``s1_same`` and ``s1_match``, with its copy for the
marker fields and their OR, ``s1_marker_hit``). The second stage's move and the marker strip ready both depend on
whether the strip's output register loads, which waits for its valid and that valid's wide load tree. The strip
therefore also gives both for a free and for a held output register, ``flight_hit``, ``s1_match``,
``s1_marker_hit`` and ``outside_same`` are formed for each case, and a kept copy of the output valid
(``out_valid_copy``), with ``idle``, chooses in the last gate.

.. list-table::
   :header-rows: 1

   * - Stream
     - From
     - To
     - Type
     - Rule
   * - ingress
     - ``ingress_fifo``
     - ``frame_parser``
     - ``ingress_word_t``
     - one capture beat per transfer; ``ingress_abort`` ends the frame in progress
   * - descriptors
     - ``frame_parser``
     - reorder cluster
     - ``frame_desc_t``
     - one per TCP segment of a registered-looking frame and per configuration frame, in capture order; a data
       descriptor comes no later than the first row of its segment
   * - payload beats
     - ``frame_parser``
     - ``payload_aligner``
     - ``payload_beat_t``
     - beats that hold payload bytes of a data segment
   * - rows
     - ``payload_aligner``
     - ``reorder_manager``
     - ``aligned_row_t``
     - the payload of each data segment as lane-aligned rows, in order; a row holds at most 32 bytes of one segment
   * - framer stream
     - ``reorder_manager``
     - ``marker_strip``
     - ``framer_row_t``
     - rows to frame, and commands, in the order that their effects must have
   * - feedback
     - ``boundary_tracker``
     - ``reorder_manager``
     - ``feedback_t``
     - at most one per cycle, always accepted
   * - records
     - ``record_builder``
     - ``egress_fifo``
     - 128 bits
     - written only when ``egress_free`` allows

Frame parsing
-------------

The parser reads one beat per cycle. It drops frames with ``error`` set, counts them in ``bad_frames``, or in
``ingress_overflow`` when the capture input cut them for lack of room (that cut is written as a last beat with
``error`` set and ``nbytes`` 0, which no captured beat has; a beat with a ``cap_tkeep`` error is written with
``nbytes`` 32). A frame longer than 8,192 bytes is cut at its 257th beat, the first that holds no byte of the first
8,192, which is written as a last beat with ``error`` set. The 256 beats before it are written as they came, so the
payload in the first 8,192 bytes goes on. A frame that found no room at its first beat never reaches the core and is
counted through the overflow event count alone. The parser produces a descriptor for each TCP segment and for each
configuration frame. For a data segment it sends the payload beats, with the first payload byte, end byte and
sequence number of each. The headers of a frame end at most at byte 142 (14 Ethernet, 8 VLAN, 60 IPv4, 60 TCP) or 130
(IPv6), so the parser holds the first five beats' worth of header state; it is three stages deep. A configuration
frame's 50 bytes after the EtherType go into the descriptor's body, and its beats go no further.

The parser shows the kind of its descriptor on ``desc.kind`` while ``desc_valid`` is set, and ``FRAME_DATA``
otherwise. It also gives the kind of the frame in its last stage (``desc_config_next``), which is the kind of a
descriptor that it sends at the next edge. The reorder manager's tuple select loads from it (Connection lookup), so
a change between data and configuration frames costs no cycle.

A data descriptor leaves with the segment's first payload beat, so a fault found in a later beat cannot withdraw it.
The parser then ends the segment at the fault with ``cut`` set on its last beat, and the aligner sets ``cut`` on the
last row. The reorder manager treats a cut segment as a dropped one (Reorder rules, last item), after its rows have
gone on. It sends the ``CMD_RESYNC`` at the segment's end behind the last row, and the connection's stored data and
replay entry are discarded at its next decision, or at once when the entry is closed (Reorder rules). A
``FEEDBACK_HUNT`` that the framer sends for that ``CMD_RESYNC`` before the next decision only marks the connection as
hunting, so a connection with markers holds its in-order bytes from the segment's end.

The payload aligner rotates each payload beat by (seq - first_byte) mod 32 and cuts the bytes into rows, so that byte
of sequence number s lies in lane s mod 32 of row s div 32. A segment of n bytes at s gives
(s + n - 1) div 32 - s div 32 + 1 rows, which can be one more than its beats, so the aligner can hold its input for
one cycle at the end of a segment. The aligner has a single input register and no skid register: its ready is
computed from that register and the row stream's ready, and the beat waits in the parser's output register for that
cycle. This costs no cycle, because a beat taken into a skid register would have left it in the same cycle. The
rows are formed from the input register and the hold register of the upper lanes, with no output register, so the
reorder manager's row FIFO takes a row in the cycle after the parser hands over its beat.

The reorder manager's row FIFO holds four rows and shifts towards its head. Each of its registers loads through a
clock gate of its own, on a pop or while it is empty, and an empty register takes the row on the stream whether or
not it is valid. The select between the incoming row and the register behind is a flop per register
(``row_take_q``), so the row stage's pop reaches only four clock gate enables and the count, and ``arow_valid``
reaches only the count and those flops.

Connection lookup
-----------------

``connection_cam`` computes the 30-bit tag of the descriptor's tuple (CRC-32C with the hash key as its initial value,
as the interface document gives) and compares it with the 256 tag entries at once. A hit gives the connection index.
The tag entries are 30-bit registers with a valid bit, written only by the configuration engine, each entry behind its
own clock gate. The tag takes one cycle. The compare takes the second, which ends in registers that hold, for each
group of 16 entries, whether one of them matched and its index within the group, and for each quarter of the entries
whether one of them matched. In the third cycle the hit is the OR of the four quarter registers and the index is
summed over the groups, and the context read request and the configuration check are made from them. The read
address has several hundred ps to spare in that cycle, so the wide part of the encode is placed there. A core reset clears the valid bits through a flop
of its own (``clear_q``) that follows the reset one cycle late, so that the reset tree ends at that flop. No entry is
written in the cycle after a reset, because the tables are swept for 256 cycles then.

The reorder manager selects the tuple, either the data tuple (``desc.body`` bits 399 to 104) or the configuration
engine's registration tuple. The select is driven by ten flop copies of the descriptor kind (``tuple_config_q``), one
for each 30 bits of the tuple, and not by the parser's register, which reached the 296 selects through four buffer
levels in the placed design. The copies load ``desc_config_next`` in every cycle except while a descriptor waits
(``desc_valid`` without ``desc_ready``), so they hold the kind of the descriptor from its first valid cycle on.

A data descriptor can be taken two cycles after a registration or removal, and its CAM compare then comes before
the CAM shows that frame's write, six cycles after the frame's accept. The configuration engine follows the frames
that it has checked and not yet written to the CAM, those of age 2 or less in its list of recent frames (at most two,
since descriptors are two cycles apart). In the compare cycle it tests the tag against them, the older frame first,
and sends the outcome to the reorder manager's third lookup cycle as flops:

* A registration whose tag equals the descriptor's gives a hit on its index (``lookup_forced``), which a later
  removal of that index among the two turns into a miss.
* Otherwise each removal among them gives its index (``lookup_removed``), and a CAM hit on that index counts as a
  miss. The context read for such a hit is still made and is not used.

The forced index drives the context read, so the descriptor either reads the registration's context in the cycle
in which it reaches the store's write buffer, or takes it from the forward registers (Connection context).

A CAM, rather than a hashed index into the context, is used so that any 256 connections can be registered: with a
direct-mapped index, 256 random tuples reach only about 162 distinct contexts. The tag of 30 bits keeps false matches
of unregistered flows rare (256 / 2^30 per segment).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Instances
     - Macro
     - Wrapper
     - Organization
   * - ingress FIFO
     - 6
     - ``fakeregfile_64x64``
     - ``regfile_64x64``
     - one 384-bit ``ingress_word_t`` per beat, 64 deep, write on ``rx_clk``, read on ``core_clk``
   * - reorder store
     - 8
     - ``fakeram_256x128``
     - ``sram_256x128``
     - four bank pairs; one 32-byte row per pair and address; eight blocks of 4 KB
   * - connection context
     - 4
     - ``fakeram_256x64``
     - ``sram_256x64``
     - one 256-bit context per connection: macros 0 and 1 the reorder half, 2 and 3 the framing half
   * - region table
     - 2
     - ``fakeram_256x128``
     - ``sram_256x128``
     - one 128-bit region entry per index, way 0 and way 1
   * - egress FIFO
     - 2
     - ``fakeregfile_128x64``
     - ``regfile_128x64``
     - one 128-bit record per entry, 128 deep, write on ``core_clk``, read on ``rec_clk``

Every SRAM read is registered in the cycle after it is issued, because the fakeram model reads X when its chip
enable is low. The fakeram write port has no byte mask, so partial writes are made by read, merge and write.

The capture input writes each beat into the ingress FIFO from its port registers, in the cycle where it decides to
take the beat. The write pointer enters its Gray register one cycle after the write, so the core side sees a beat
at the same point as it would behind a separate write register. We keep that phase because the stall pattern of the
core pipeline, and with it the in-order latency, depends on it. The output and skid registers of both two-clock
FIFOs, and of ``record_output``, load through clock gates.

Connection context
~~~~~~~~~~~~~~~~~~

The reorder half (``reorder_ctx_t``, 128 bits) holds ``rcv_nxt`` (bits 31 to 0), ``OOO_INTERVALS`` intervals of 30
bits from bit 32 on (each a 15-bit start and end offset from ``rcv_nxt``; an interval with end offset 0 is empty),
the ``hunt`` bit, the registration ``epoch`` bit and spare bits that are written as 0. The epoch flips at each
registration of the index and is copied into the framing half, and feedback carries it, so that the reorder manager
discards feedback sent for an earlier registration of the same index. Intervals are kept in increasing order, disjoint and not
touching. It is read once per data segment at the lookup and written back once at the reorder manager's write-back
stage. Writes wait in a two-entry write buffer, which every read searches, so a read returns the newest value. Reads
and write-backs each come at most every other cycle, and the buffer writes to the macros in every cycle without a read,
so it never holds more than two entries. Its entries do not move, and the entry that a write takes is chosen from
flops, so the read request, which stops the drain, stays off the data enables.

The reorder manager hands each write-back to the store from registers, one cycle after its write-back stage, so that
the decision and the wires to the store are not in the same cycle. A read issued in the cycle of the write-back stage
therefore misses that write in the store. The reorder manager takes the context from its forward registers instead,
which hold that write and no newer one when the read's descriptor reaches stage 3, because descriptors are at least
two cycles apart.

The framing half (``framing_ctx_t``, 128 bits) holds the registration options (markers, CRC, marker base), the
synchronized bit, the marker-free bytes remaining in the current FPDU, the running CRC, and the header state of the
current FPDU: header bytes seen, ULPDU length, RDMAP opcode, T, L, and the region result once the header is complete.
While a connection with markers hunts, the CRC field holds instead the first byte of a marker pointer split over
runs (Framing). Only the boundary tracker reads and writes it, so it needs no forwarding between owners.

``OOO_INTERVALS`` can be 2 or 3: the framing half takes two macros, and 32 + 30 x 3 + 2 = 124 bits is the most that
the reorder half can hold. The first synthesis of the whole slice gave about 204,000 cells against the requirement's
estimate of 50,000, so the parameter is set to its smallest value, 2, which comes nearest. The planned size was then
corrected to the size synthesized at that value (Main sizes and margins).

Reorder store
~~~~~~~~~~~~~

The store is eight blocks of 4 KB, each 128 rows of 32 bytes. Data at sequence number s lies in row s[11:5] and lane
s[4:0] of the block that the directory gives for (connection, s[14:12]). Row r of block b is at address
{b, r[6:2]} of bank pair r[1:0]; a pair is two ``sram_256x128`` side by side (lanes 0 to 15 and 16 to 31). Consecutive
rows therefore go to different pairs.

A store write is taken into the merge registers of the reorder store. Its owner is checked against the directory in
the next cycle, and in the cycle after that the write goes to its pair from the bank registers, so the directory and
the banks in the north row each have a cycle of their own and the address, enables and data reach the banks from
flops. A row with a partial mask is read in that cycle and written back merged two cycles later. The next write is
taken in the cycle before that write-back, so a partial row holds the write side for three cycles and a full row for
one. A replay read is not granted on a pair from the cycle its write is held until the write or its merge is in the
banks, so a read never passes a write that the store has taken. A replay reads a row only after the store has taken
its write and the replay table has learnt of it, one cycle later. The store reports a block as written
(``block_written``) in the cycle its row goes into the banks. The write sequencer, the bank enables and the read data
flag clear from a flop copy of the core reset (``store_rst_q``), one cycle late, so that the reset tree ends at that
flop. A write taken in the first reset cycle is then refused by the owner check, because the directory is clear from
the first reset edge on.

The block directory has eight entries in flops: valid, owner connection, virtual block number (s[14:12]), replay
pending, and age. Every store access checks the owner. An age counter of a block counts 1,024-cycle ticks since its
last write; a block whose age reaches the configured limit may be given to another connection, but never while a
replay or hunt is pending on it. The old owner finds the block gone at its next access, discards its stored data and
resynchronizes.

The replay table has eight entries in flops, one for each connection that has data in the store waiting to be framed
or scanned for a marker: connection, oldest byte held (``replay_start``), end of the data to frame (``replay_end``),
end of the data already in the store (``written``), a hunt flag and the timestamps of the data. An entry is set up
only together with stored data, by a segment that reaches a stored interval or by the first segment held while
hunting, and it is given up once it holds nothing. An entry that has sent and written every byte up to its stop
ends in that cycle. Decisions of its connection at s3 and s4 do not hold it, because the lookup and stage A register
an entry that ends in their cycle as not found. Only a decision of the connection at stage B holds it, since that
decision may move the stop. A hunt entry ends once it holds nothing, also while a feedback of its connection is
queued. That feedback cannot change it: a ``FEEDBACK_HUNT`` leaves a hunt entry as it is, and a ``FEEDBACK_SYNC`` or
``FEEDBACK_RELEASE`` names a byte at or before a marker that the framer found in held bytes, so it lies before the
entry's stop, which is also its start. It is stale for the entry and for the one that the connection's next held
segment opens at that same byte. The slot pick at stage A counts an entry that ends in that cycle as free.

At a hole fill's slot pick, every entry that is taken has a block of its own connection in the directory:

* An entry with bytes to send, write or scan has the blocks that its decisions took. They are never taken by age
  while it holds them, a replay frees a block only once its reads have passed it, and a ``FEEDBACK_RELEASE`` frees
  only blocks before the marker.
* A drained entry keeps its blocks until it ends. When its last row ends a block, that block is freed as the row is
  sent, and the entry ends in the next cycle, once the row has left the replay FIFO.
* An entry held by a decision of its connection at stage B is never seen by a slot pick, because no decision is at
  stage B in a cycle where another is at stage A.
* The entry of a connection that drops a segment or is removed is given up in the cycle in which its blocks are
  freed.

The filling connection holds a block of its own, so at most seven other connections hold a block, at most seven
entries are taken, and the fill always finds one. A hunting connection that holds nothing keeps only its hunting
flag (Reorder rules). The positions of an entry lie within 32 KB of each other and of
``rcv_nxt``, so the entry keeps only the next byte to read in full and the other positions as their low 16 bits,
compared modulo 2^16.

An entry keeps four timestamps, each for a stretch of its data: the stretch being read and up to three later
stretches, each with its end. The first row of a segment stored behind the replay opens a later stretch with that
segment's timestamp, unless every byte written so far has been sent, in which case it replaces the timestamp of the
stretch being read. The reads stop at the end of the stretch being read, and a read that reaches it, or a read
pointer that stands at it, moves the entry on to the next stretch. A segment that arrives while three later
stretches are open joins the last one, whose data then carries the newer timestamp. A hunt entry opens no stretch.
The first row of a segment stored behind it sets every timestamp of the entry, those of stretches kept from a replay
that turned into the hunt included, to that segment's timestamp. A segment held and sent for scanning at once sets
the entry's timestamp at its decision instead, since its rows can still be written after a later segment's decision.

The stored-row update reads the entry as it stood at the start of its cycle, so that neither the replay row sent
nor the stretch switch of that cycle lies on its path. A row sent in the same cycle that brings the next byte up to
``written`` therefore leaves an opened stretch that holds no data, and the reads pass it in one cycle with the
records unchanged. When the switch and a fourth later stretch meet in one cycle, the new stretch is kept in a spare
slot that the switch moves into the last place, so no segment joins another while fewer than three later stretches
remain open.

Two more rules keep the late signals at the end of the table's update. The replay row sent in a cycle moves its
entry's next byte, and its start unless it is a hunt row, after the decision and feedback writes of that cycle and
only where neither wrote the field, since each of those writes replaces the field whole. The decision at stage B
opens an entry only for a connection without one and changes an entry only for a connection that has one, so it
writes each group of fields under a flag of its own (open, hunt move, unstored move, stop move, close).

Rows read for a replay wait in a FIFO of five rows that shifts towards its head, which feeds the framer stream.
A read is asked for only while the FIFO has room for it and for the read before it. The five rows let the FIFO
cover the reads that the store refuses while a write holds their pair (Main sizes and margins). Each of its
registers loads through a clock gate of its own. A register takes the row from the store when the count equals its
own number or one more, and the enable alone decides whether it loads, so the replay send signal (``replay_go``)
reaches five clock gate enables and none of the 1,800 data selects. The next byte to read
(``read_seq_q``) also loads through a clock gate, on a new pick or on the store's read grant, and the serving flag
selects its data. The grant is given only to a read that is asked for, so it reaches that enable and no data select
of the read path. It also moves the served entry to its next timestamp stretch, in the table and in the engine's copy
of the entry, when the read ends at the stretch end.

The replay engine serves one entry at a time, picked round robin among the entries flagged as having data to read.
While a close of an entry is tried or held (Reorder rules), only that entry is flagged.
The flag is formed one cycle late, and the engine reads from a copy of its entry taken in the cycle before. A
discard, hunt or move of the served entry flushes the engine in the cycle in which it happens, so no read follows it.
A pick in that cycle would still copy the entry as it stood before the change, and after a drop its first read would
find the freed blocks and be taken for a block lost to age. No entry is therefore picked in a cycle in which stage B
holds a configuration frame or a decision of a connection with a flagged entry, or in which a feedback other than
``FEEDBACK_RELEASE`` for such a connection is taken, or in which a closed entry is discarded. For stage B, each
entry's connection is compared with the descriptor one stage ahead and the result is registered, so the hold adds
no compare behind the decision. A decision delays a pick by one cycle at most, because decisions are at least two
cycles apart.

Region table
~~~~~~~~~~~~

A region entry (``region_entry_t``) holds the valid bit, the STag, the 64-bit base tagged offset and a 31-bit length.
Way w at index h_w(STag) is read for both ways in the same cycle, and the STag is compared in both. The region number
is {way, index}.

Reorder rules
-------------

For each data segment with connection c, sequence number s and n payload bytes, the reorder manager reads c's reorder
context and replay table entry and decides:

#. If s + n <= ``rcv_nxt``: duplicate. The rows are dropped.
#. If s < ``rcv_nxt``: the first ``rcv_nxt`` - s bytes are cut off and the rest is treated as starting at ``rcv_nxt``.
#. If s = ``rcv_nxt`` and c has no replay table entry: in order. The rows go to the framer. ``rcv_nxt`` advances by n;
   if it reaches the first interval, ``rcv_nxt`` moves to that interval's end, the interval is removed, and a replay
   of the interval is entered in the replay table. Its rows reach the framer after every row of this segment.
#. If s = ``rcv_nxt``, the segment reaches no interval, c is not hunting, and c's entry is closable: in order behind
   the entry. ``rcv_nxt`` advances by n, the entry keeps its stop, and the segment's rows wait at the row stage until
   the entry has sent its last row and ended.
#. Otherwise the segment is stored. Its bytes must lie before ``replay_start`` + 28,672 when c has a replay entry,
   else before ``rcv_nxt`` + 28,672, so that data awaiting replay is never overwritten. It is merged into the
   intervals, or, when it starts at ``rcv_nxt``, it extends the replay range and its rows become readable for the
   replay one by one as they are written. Its blocks are taken from the directory as needed. Its first and last
   rows are read, merged and written when they share a row with stored bytes, including bytes that await replay.
#. A segment that needs more than ``OOO_INTERVALS`` intervals, lies beyond the span or finds no free block is dropped. c's stored data
   and replay entry are discarded, ``rcv_nxt`` becomes s + n, and a ``CMD_RESYNC`` goes to the framer. A replay of c
   that is being read stops at the drop, and no read of its entry is issued after the decision (Reorder store).

Each decision writes c's reorder context back once. In-order rows have strict priority over replay rows: a replay row
enters the framer stream only in a cycle where no in-order row is ready. A segment stored behind its connection's
replay sends nothing into the framer stream, so its cycles are free for that replay, which reads each of its rows as
soon as the row is written. The replay therefore keeps pace with its own connection's traffic at line rate (Main
sizes and margins).

An entry is closable when it is not a hunt and not waiting, at most 1,024 bytes remain to send, the ingress FIFO
has room to send them at 28 bytes a cycle (Main sizes and margins), and the replay engine serves it or no entry.
Rows of earlier segments that are still on their way to the store count as written. Every byte up to the stop of
such an entry was decided for the store before the closing segment, so those rows pass the row stage ahead of it,
and the entry ends only once they are written and sent. The test is registered per entry (``closable_q``) and made
at the lookup, where it arms a try. A segment whose entry is not closable is stored behind the replay (rule 5).

A try lets the segment pass only once the bytes left would fit the room even if every row held four FPDU ends,
which is the case with 8-byte FPDUs, the shortest (``committable_q``, Main sizes and margins). Until then the
segment waits at stage B (``close_wait_q``) while the engine sends the entry's rows, and stage B decides nothing.
When the entry becomes committable the decision closes it. When it stops being closable first, because the FIFO
has filled, the decision stores the segment behind the replay, as without a try. Nothing else is decided in the
wait, so its only effect on the segment is the delay.

From the lookup of a try until a closed entry has ended, no descriptor is taken and the engine picks no other
entry, so no later decision of c meets the closed entry and the hold is bounded by the entry's own rows. The rows
held behind it stop the row stage for that time, the one case in which replay rows go ahead of ready in-order rows.
Feedback is applied during the wait, except a ``FEEDBACK_HUNT`` of c, which waits for the decision as it does while
c is at s3 or s4. A ``FEEDBACK_HUNT`` of c after a close sets c's hunting flag but leaves the closed entry unheld,
because the rows held behind it are not in the store.

A cut in the rows still on their way (Frame parsing) would leave a closed entry short of its stop for good. A cut of
c that is seen while c's entry is closed therefore discards the entry at once, as c's next decision would, and
flushes the engine if it serves the entry. The held rows then follow the ``CMD_RESYNC`` at the cut segment's end. A
cut seen before stage A of the closing segment stops the close there, because that decision finds the cut and no
entry.

Replay rows go out as runs of several rows while the next row is on hand and nothing that needs the framer stream
can follow in the next cycle, so that the framer reads and writes the connection's framing half once per run and not
once per row. Rows that go only to the store do not end a run. A run also ends at a row that is read only in part,
because the framer takes the rest of that row only as the start of a new run.

A replay runs from ``replay_start`` to ``replay_end`` and frees each block as its last row is read. When it has sent
every byte up to ``replay_end`` and no decision of c is at stage B, the entry ends, and the next segment of c at
``rcv_nxt`` whose lookup comes in that cycle or later is in order again (rule 3). A segment that closes the entry
(rule 4) is in order without waiting for that. An entry that ends while a decision of c is at stage C leaves its
blocks to that decision's stage D, which frees every block that c's new intervals do not use.

Hunting: a ``FEEDBACK_HUNT`` from the boundary tracker for connection c sets c's hunting flag, one flop for each
connection. It takes no replay table entry. A replay that c has pending goes on from its next unread byte as held
data, with the hunt flag, unless the entry is closed. From then on every in-order segment of c is held: its rows are
written to the store and sent to the framer with ``hunt`` set, and ``rcv_nxt`` advances as usual. The first segment
held takes c's entry, with ``replay_start`` at its own first byte, because that is the first byte held. Segments
decided before the ``FEEDBACK_HUNT`` arrived have been framed without being held. A segment that cannot be held (no
free block or entry, or beyond the span from ``replay_start``) is sent without ``hunt`` behind a ``CMD_RESYNC`` at its
first byte, ``replay_start`` moves past it, and an entry that then holds nothing is given up. The flag stays over a
drop, so the segments after it are held from ``rcv_nxt``.

A ``FEEDBACK_RELEASE`` at y moves ``replay_start`` to y and frees the blocks before it. A ``FEEDBACK_SYNC`` at y
clears the flag and the hunt state and replays from y to ``rcv_nxt``, with the framer synchronized at y. A feedback
at a y before ``replay_start`` names bytes that were not held and is ignored. The framer chooses such a y only before
it sees the ``CMD_RESYNC`` that moved ``replay_start``, and it hunts again from there. A registration or removal of c
clears the flag.

The hunt window is bounded as follows. The feedback is applied 11 core cycles after the decision that lost
synchronization: 2 cycles to the drop, 2 to the ``CMD_RESYNC`` in the framer stream, 5 through the marker strip and
the tracker to the ``FEEDBACK_HUNT``, and 2 to apply it. A segment whose decision comes 12 or more cycles after that
decision is held. Without stalls that is 9 ``rx_clk`` cycles from the last beat of the frame that caused the loss to
the first beat of the segment. Stalls lengthen it by up to 12 items ahead in the framer stream at up to 9 tracker
cycles each (a row that ends a CRC candidate waits 5 cycles for its verdict, and 8-byte FPDUs add 3 passes), 108
cycles in all, up to 3 feedbacks queued ahead (6), and a backlog of up to 64 beats in the ingress FIFO, which the core
reads back to back however far apart they came, at up to 5 core cycles a beat (320). That is 446 core cycles, within
the 450 core cycles (360 ``rx_clk`` cycles) that the interface states. The same terms bound the time in which a drop
of the connection ends a hunt before the replay from its marker starts (2 ``rx_clk`` cycles without stalls). A
configuration frame that waits for an egress entry
stalls the pipeline for as long as ``rec_tready`` stays low, so neither bound holds while one waits.

Configuration frames
--------------------

The configuration engine checks each configuration descriptor against the current tables, in stream order, and
applies it at the reorder manager's write-back stage, so that it lands after every write-back of the data segments
before it and before every read for the segments after it.

* Register: the CAM entry and the reorder half are written (``rcv_nxt`` from the frame, no intervals), and a
  ``CMD_INSTALL`` carries the initial framing half (options, marker base, synchronized, zero remaining).
* Remove: the CAM entry is cleared, the connection's blocks and replay entry are discarded, and a ``CMD_REMOVE``
  clears the framing half.
* Write region: a ``CMD_REGION`` carries the entry; ``region_lookup`` writes it when the command reaches its stage,
  so FPDUs framed later, replays included, see it.
* Set hash key: the CAM's key register, written one cycle after the frame is taken (see below).
* Set block age limit: a register in the configuration engine.
* Every frame, refused ones too, sends one ``CMD_ANSWER`` with its record. A status request's record gets its
  counter values from ``status_counters`` when the command reaches the record builder.

Configuration frames are checked and applied in a pipeline, so that back-to-back frames are taken every two cycles.
Up to four checked frames wait in a plan FIFO and are applied and answered in order from its head. Each check takes
account of the two frames checked just before it, which the CAM does not show yet:

* The index of a registration or removal is in use if the later of them on that index registered it, and free if it
  removed it. Otherwise the CAM valid bit decides.
* The tag of a registration is in use if either of them registered that tag. A removal among them frees the tag of the
  entry it clears, so the check compares its index with the CAM hit index, or with the index of a forwarded
  registration of the tag.
* A hash key frame is refused while any entry is valid once every frame checked before it is applied. The engine keeps
  that count of valid entries from the check results.

The hash key is written to the CAM one cycle after its frame is taken, ahead of the apply, so that any frame right
behind it is tagged with the new key. The key is written only when no entry is left once the frames ahead of it are
applied, and a data descriptor meets the removals among those that the CAM does not show yet as described in
Connection lookup. There is no wait between configuration and data frames of any opcode.

Two limits set the rate, and we size them from the path lengths below:

* A plan entry is held from the accept until the cycle after its answer enters the framer stream. That is 8 cycles
  for a frame that sends a command ahead of its answer (register, remove, write region) and 7 for the others, so four
  entries take a frame every two cycles.
* An answer is outstanding from the accept until the cycle after the record builder writes it, 18 cycles with a
  command and 17 without. With at most 8 outstanding answers a long stream is taken at 8 frames in 18 cycles, one
  every 2.25 cycles.

A configuration frame of two beats or more (at least 33 bytes, which covers the 60-byte Ethernet minimum and every
well-formed registration and region write) arrives at most every 2.5 cycles, since two ``rx_clk`` cycles of 1.28 ns are 2.5
``core_clk`` cycles of 1.024 ns. A line-rate stream of such frames, of any opcodes in any order, is therefore taken
without an overflow.

A frame of one beat (32 bytes or less) is legal input, since the interface sets no minimum frame length. A removal,
status request or block age limit needs 19 bytes, a hash key frame 22, and a malformed frame can be shorter. Such
frames can arrive every 1.25 cycles, and the block does not sustain that rate. The reorder manager takes a descriptor
every other cycle at most, a registration, removal or region write needs two framer rows, and 8 outstanding answers
last 18 cycles. Keeping up would take a descriptor in every cycle, a second framer row per cycle and room for 15
answers in the egress FIFO, which is a change of architecture. We therefore state the limit instead:

* A line-rate burst of up to 140 one-beat frames is taken without an overflow. The ingress FIFO fills at about 0.36
  beats per cycle, the difference between 0.8 beats arriving and one frame taken per 2.25 cycles.
* A long line-rate stream is taken without an overflow while its frames average more than 1.8 beats (2.25 cycles per
  frame over 1.25 cycles per beat), for example one frame of one beat in six. At one in five it overflows.

Data frames among configuration frames. A data descriptor follows a configuration frame of any opcode two cycles
after its accept, as it follows another descriptor, and sees the tables as that frame leaves them (Connection
lookup). Region writes reach the region table through the framer stream, in order with the rows, and the block age
limit is read for the block picks one cycle after the apply at the earliest. A two-beat configuration frame followed
by a data frame of n beats is therefore taken in n + 2 cycles and arrives in 1.25 (n + 2), so such pairs keep line
rate for every n.

A registration or removal that is carried out sends a ``CMD_INSTALL`` or ``CMD_REMOVE`` into the framer stream. When
the owning item ahead of it belongs to another connection, the command does not end that connection's run
(Framing), so the connection's next segment continues from the tracker's live state, and a segment of the command's
own connection takes the command's framing half in the second marker strip stage. Neither waits for a write-back,
and registrations and removals keep line rate among data frames like the other configuration frames. Refused frames
send no command.

The check starts from flops. The version, opcode and operand bytes 4 to 7 of the body are copied in every cycle, so in
the cycle before the check they hold the frame's own without a select of its plan entry. They are decoded there, and the
CAM valid bit of the index is sampled in that cycle too. That bit can miss a write that the CAM shows one cycle
later, so the outcome of each of the two frames checked before is forwarded for four cycles after its own check,
for the index as for the tag. A frame is applied exactly five cycles after it is taken, because the reorder pipeline
does not stall between the descriptor and the write-back stage. The engine therefore follows the entry to apply next
from its own record of the frames taken, one cycle ahead of the apply, and the reorder manager's apply reaches none
of the flops that hold the table write fields. The engine gives the index and registration flag from the cycle before
the apply on. The reorder manager decodes the epoch flip from them in that cycle (``epoch_flip_high_q`` and
``epoch_flip_low_q``), so the 256-way decode stays off the epoch flops.

A configuration frame is applied only when its answer is sure of an egress entry. The engine counts answers issued
and not yet retired by the record builder (``answer_retired``), and waits while that count is not below
min(``egress_free``, 8). FPDU records are written only while ``egress_free`` is above 8, so the last 8 entries stay
for answers.

Framing
-------

Framer rows arrive in connection order: for each connection, every row reaches the framer in sequence order, and a
run (``sos`` to ``eos``) is one connection's contiguous bytes.

``marker_strip`` computes, for a connection with markers, which lanes of each row hold marker bytes (sequence numbers
m to m + 3 with (m - ``marker_base``) mod 512 = 0), and takes out each marker's 16-bit pointer p with the FPDU start
that it names (m - p, or m - p - 4 when p mod 512 = 508). The marker-free bytes go to the boundary tracker's count;
all bytes go to the CRC. The marker lanes are found in the second stage, where the row's framing context is known. The
mask is the four-lane marker window cut to the row's lanes, and the marker length and the marker-free count come from
two differences of the marker lane with the row's first and last lane. The mask and the pointer bytes are taken in
the third stage from the registered marker base, so that only the length and count logic loads the late marker base.
The start for p mod 512 = 508 is summed beside the plain difference, over bits 15 to 9 only, and chosen after both
adders, so that the pointer's low bits do not stand in front of the subtraction. The tracker gives the second stage
the marker fields of a row's context, and the second stage takes those of an INSTALL or REMOVE command from the
command itself, so the tracker's select needs no decode of these commands. The row is rotated to its first lane in
the second stage and the rotated bytes load with the third stage (``s2_rot``), so the third stage only packs them
by the marker fields before the output register and the tracker's byte join.

A marker's pointer can be split over rows and over runs. Its first byte then ends a row, and the connection's next
row must start with the second byte. Each of the 256 connections can have such a byte waiting, so it is kept with
its marker number (sequence bits 31 to 9) for the connection's next row, in one of two places:

* A row whose owning item ahead in the framer stream is of its own connection takes it from a register in the third
  stage, which every owning item loads as it leaves that stage (cleared when the item leaves no byte waiting).
* A run that reads its framing half afresh takes it from the CRC field of that context. The tracker writes the
  field, as valid bit, byte and marker number, after every row pass, and the record builder keeps it in the
  write-back while the connection hunts. The CRC field is idle while a connection hunts, and pointers are read only
  then.

The second byte completes the pointer only when the marker numbers match, so a row that does not continue the
stream finds no byte waiting.

``boundary_tracker`` reads the framing half at the start of each run (its read is issued as the run's first row
enters ``marker_strip``, and state still in flight for the same connection is forwarded) and writes it back at the
end of each run. Its loop runs once per cycle: from the marker-free bytes remaining in the current FPDU it finds the
lane of the next FPDU start in the row, selects the two length bytes there (a 32-to-1 byte select, skipping marker
lanes), adds the pad and the 6 bytes of length field and CRC, and compares the result with the bytes left in the row.
The offset of a next start in the same row is below the row's byte count, so it is summed in six bits, and the
full-width sum is used only for an FPDU that runs past the row.
A row with two FPDU boundaries takes two cycles, so the tracker holds its input for one cycle. The length bytes are
selected from the new row and from the held row at once, each with its own flop copies of the boundary lane
(``boundary_in_lane``, ``boundary_pass_lane``), and ``busy_bytes`` picks one of the two, so that no 256-bit row
multiplexer stands in front of the select. Each source, the fresh remaining count's lane (``fresh_lane``) included,
has nine copies: one for every two bits of the length and one for the test of the maximum length. The FPDU start
tests are made for the fresh and the held start offset in parallel, and the resume decision picks one last. While
hunting, it checks each marker's pointer against its hunt start and sends ``FEEDBACK_SYNC`` when the FPDU start that
the marker names lies at or after the hunt start, or ``FEEDBACK_RELEASE`` at the marker otherwise. The hunt start is
the loss point, moved to each released marker and to the end of every row that arrives without ``hunt``. The rest of
the row in which framing was lost counts as such a row. Bytes before the hunt start were not held, so a marker that
points into them is released and the next one tried.

An FPDU that starts at the last marker-free byte of a row has its length field split over two rows. To keep such a
start to one pass, the first marker-free byte of the connection's next row is placed behind the row's own bytes (at
index ``count``, or in a tail byte for a row of 32), and the start is then handled like any other. The byte is
joined in one of two places, and the length select reads it from a register in both:

* ``marker_strip`` joins it as the row enters its output register (``out_join``, ``out_room``, ``out_tail``), when
  the row in its second stage is the next row of the same run and no marker can lie in that row. Its marker lanes
  are not known yet, so a row that a marker can reach (sequence bits 8 to 5 equal to those of the marker base, or
  one more) is not joined.
* The tracker joins it as it takes the row, for a second pass only, when the next row of the run is then in the
  third ``marker_strip`` stage. That stage already has its marker lanes.

A row that gets neither keeps the first length byte (``half``) and completes the length in the next row. That row
then takes a second pass if another FPDU starts in it. That happens only when the next row had not reached the
second ``marker_strip`` stage as the row entered the output register, so that the stream was not backed up, or when a
marker can reach the next row and the split start is the first in its row.

The write-backs wait in a six-entry buffer in the tracker, which every run start searches and which writes one entry
to the macros in each cycle without a read. An entry stays while a row that may still need it is in the first two
``marker_strip`` stages or while its next write-back arrives. The entry to write is chosen one cycle ahead, so the
macro address and data start from flops. An entry written in the current cycle can therefore be drained one cycle
later at the earliest.

A run ends at the next owning item of the framer stream (a row, ``CMD_RESYNC``, ``CMD_INSTALL`` or ``CMD_REMOVE``)
of another connection, except at an outside command. That is an INSTALL or REMOVE whose connection differs from the
owning item ahead of it. The tracker finds it in the second marker strip stage (``s1_outside``, a command without
``s1_same``) and the flag travels with the command (``strip_outside``, ``in_outside``, ``pass_outside``). Every unit
that keeps run state treats it like a region write:

* The tracker loads no framing state from it, and ``s1_same`` and the previous owner (``last_conn``) skip it. The
  marker strip's split register skips it too.
* ``crc32c_check`` keeps its running CRC, ``ddp_decoder`` its header state and ``record_builder`` its held region
  result. The decoder still drops the open-header entry of the command's connection.
* The command enters the flight line and is written back like a run. ``record_builder`` writes every INSTALL and
  REMOVE back as the command's own framing half, with no header, CRC or region state merged in.

The run's next segment therefore continues from the live state. For its own connection the command is still a
write-back in flight. The tracker keeps the last outside command's connection and framing half in a register
(``command_valid``, ``command_conn``, ``command_ctx``), cleared when an owning item of that connection leaves the
second stage. A row of that connection that reads its framing half takes the register instead and does not stall
(``command_hit``), since every other item of the connection ahead of it is older than the command. Once another
outside command has replaced the register, such a row waits as for any write-back in flight. The stall test then
also counts an outside command in the third stage (``outside_same``), in the output register (``in_writes``) and in
the tracker (``held_owning``).

``crc32c_check`` folds 32 bytes per cycle, with the bytes outside the current FPDU masked, in three stages beside the
tracker, and gives the CRC result at each FPDU end. For an FPDU that ends in the row, the tracker passes the lane of
the first byte of its CRC field (a marker just in front of that byte counts as part of the field). The field then
runs to the end of the FPDU, so the lane masks of the first stage are compares of each lane with registers. The field
of the FPDU still open at the end of the row runs past the row, so it too needs only the lane of its first byte.
The field bytes of a piece lie in four lanes at most, one of each residue modulo 4, because a marker between two of
them in one row is whole. They are gathered for each residue first and then placed in their slots.

``ddp_decoder`` collects the 14 or 18 header bytes after each FPDU start. When a run ends inside a header, the bytes
seen so far are kept in an eight-entry open-header table in flops, by connection; the header count, ULPDU length and
control bytes are in the framing half. If the table is full, its least recently used entry is dropped and that FPDU's
record gets the header-lost bit, with a count; its framing is not affected. An entry's header bytes are written
one cycle after the entry is taken, from the decoder's header register, so that the header logic ends at one
register. No pass reads the entry in that cycle, because the tracker holds a fresh read of a connection while the
connection is in flight. The decoder takes the fresh flag of a pass from the top bit of the context snapshot, where
the tracker places a copy of it. That bit holds the hunting flag, which no reader of the snapshot needs, and the copy
gives the decoder's wide fresh select a flop of its own. The remaining count (snapshot bits 28 to 12) is not read
from the snapshot either, so the tracker places six more decoder fields there:

* bits 17 to 12, the bytes from the FPDU start to the row end (``decoder_room``),
* bit 18, the DDP T bit of the FPDU that starts in the pass (``decoder_tagged``),
* bit 19, a copy of the fresh flag for the header count logic (``decoder_fresh``),
* bit 20, a copy for the length and opcode bytes (``header_fresh``),
* bit 21, a copy for the tagged offset bytes (``offset_fresh``),
* bits 26 to 22, a copy of the start index (``decoder_index``).

The top bit then selects only the STag bytes.

The tracker also registers the decoder's command decode, each term with the pass valid bit (``pass_row`` for a row,
``pass_command`` for an INSTALL, REMOVE or RESYNC), and three header terms of the context that the snapshot loads:
the header count, with 31 (a header that waits for its lookup) read as 16 (``pass_header_count``), whether the
header is complete and looked up (``pass_header_looked``), and whether it is begun and not complete, or waits
(``pass_header_open``). The count that steers the decoder's feed shifter, and the lookup select behind it, then
comes from flops through two selects.

The decoder's allocation test then starts from flops of its own, and ``pass_start_index`` steers only the rotator of
header bytes 0 to 7. The copy in bits 26 to 22 steers the rotator of bytes 8 to 15. Each rotator takes the high index
bit first, so that every later step needs fewer lanes. The allocation and the release of a table entry are decided
for both values of the fresh flag, from the snapshot and from the held header state, and the flag only chooses
between the two.

``region_lookup`` reads both ways at h0 and h1 of the STag, compares, and checks the bounds, in four stages. The
region result is kept in the framing half when the FPDU continues into a later run. The FPDU end (tagged offset +
ULPDU length - 14, in 66 bits) is summed in the first stage, from the decoder's output registers, and the second stage
only carries it beside the macro read. The third stage compares the STag with both ways and checks both bounds of each
way, the upper one as a carry-save step and a sign, so that the fourth stage only chooses the way.

Records
-------

``record_builder`` writes one FPDU record at each FPDU end of a synchronized connection and one answer per
``CMD_ANSWER``, in stream order, two stages after the CRC and region results meet. It sets the drop flag on the first
record written after a drop.

A record reset flushes the egress FIFO, and its write side shows ``egress_free`` as 0 until the flush ends. An FPDU
record that meets the flush is dropped and counted in ``records_dropped``, as at a full FIFO, and flags the next
record. An answer that meets the flush is lost with the FIFO's contents, and it is retired all the same, so that the
engine's count of outstanding answers is returned. While a write waits in the output register, ``egress_free`` does
not count it yet, so the room test then asks for one more free entry. A record already in the output register when
the flush starts is lost with the FIFO's contents and is not counted.

``status_counters`` registers the sum of each counter's event pulses and adds it one cycle later. To keep a status
answer exact, the record builder writes the answer's counter values in the cycle of its egress write, from the counters
as they stand then. They hold every event up to the cycle before the answer left the record builder's last stage,
which includes the events of an FPDU record written right ahead of it. Each group of four count bits keeps a
registered flag that all its bits are ones, so the carry of a sum into the upper bits is an AND of flags and not a
chain through every bit. The counters clear from a flop copy of the core reset, one cycle late, so that the reset
tree ends at that flop. The step added in the first cycle after a reset is that of the last reset cycle, which is 0,
so the late clear gives the same counts.

The reorder manager clears its event flops from a flop copy of the core reset (``event_rst_q``), one cycle late, so
that the reset tree ends at that flop and not behind the decision logic. The events are low from the second reset
cycle on. The replay engine's pick and close flags (``pickable_q``, ``closable_q``) take no reset either. They follow
the replay table's valid bits, which the reset clears at its first edge, so they are low from the second reset cycle
on, well inside the minimum core reset length. The wait of a try (``close_wait_q``) clears at the first reset edge.
The stage A registers that it held, ``a5_close_try_q`` among them, then load again at the second edge.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - core input register (``ingress_fifo`` read)
     - 1
   * - ``frame_parser``
     - 3
   * - ``connection_cam`` and context read (aligner beside it)
     - 3
   * - ``reorder_manager``
     - 2
   * - ``marker_strip``
     - 1
   * - ``boundary_tracker``
     - 1
   * - ``ddp_decoder`` and ``region_lookup`` (CRC beside them)
     - 5
   * - ``record_builder``
     - 2
   * - total without stalls
     - 18

With 26-byte FPDUs, 3 rows in 13 hold two boundaries, so a row can meet up to 3 stall cycles on its way and the
second FPDU of a row one more, which gives 22 cycles at most from the core input register to the egress FIFO write.

The framer stream skid register adds no cycle to these figures. An item that waits in it during a stall enters
``frow`` in the cycle where the marker strip takes the row ahead of it, which is the cycle where the row stage
would otherwise have sent it.

Timestamps
----------

A row carries the low 32 timestamp bits of the frame that brought it. A replayed row carries the timestamp of the
segment whose arrival made its data ready to frame:

* for data stored ahead of ``rcv_nxt``, the in-order segment that filled the hole,
* for a segment stored at ``rcv_nxt`` behind a pending replay, that segment itself,
* for a hunt, the newest segment held while hunting.

A segment held while hunting counts whether it is sent for scanning at once or stored behind held bytes that are
still being scanned, and a segment that fills a hole while hunting holds the stored interval that it reaches. After
the synchronization every held byte is framed with the timestamp of the newest of them.

A replay reads no row across the boundary of two such stretches, so a row holds the bytes of one stretch. A replay
table entry keeps four timestamps (Reorder store), so when four segments are stored behind the stretch being read,
the third of them carries the timestamp of the fourth. A record's timestamp is that of the row holding the FPDU's last
byte.

An exact timestamp for every segment stored behind a replay needs one timestamp and its end (48 bits) for each such
segment, and their number is bounded only by the store. A replay of 28,672 bytes reads at least 896 rows, one per
cycle at most, so it runs for 917 ns or more, and at line rate 358 frames of 64 bytes arrive meanwhile. That is about
17 Kbit for one entry, which would add more than half to the block's 31,000 flops, and no memory of the block has the
room or the port time for it. Fewer stretches with a rule for the full case do not fit either:

* A hold of the decisions until a stretch is free lasts until the reads pass the end of the stretch being read, which
  can hold most of the 28,672 bytes. The ingress FIFO has room for a hold only while at most 35 x 30 = 1,050 bytes
  of 28-byte FPDUs remain with the FIFO empty (Main sizes and margins), so the stretches would have to cover every
  frame that arrives while the first 27,622 bytes are read, which is 345 stretches.
* A drop of the segment that finds every stretch taken discards the connection's stored data and replay (Reorder
  rules, rule 6), so up to 28,672 bytes of the connection would go without records to keep the timestamps of a
  few segments.

The four timestamps of an entry cover the stretch being read and three segments behind it.

Main sizes and margins
----------------------

Throughput. A capture beat is 32 bytes, so 200 Gb/s is one beat per ``rx_clk`` cycle (781.25 M beats per second).
The core takes one row per cycle, and a row with two FPDU boundaries takes two cycles. A length field split over two
rows adds no cycle while the framer stream is backed up (Framing). An FPDU shorter than 32 bytes puts at least one
boundary in every row, so in-order traffic of FPDUs of L bytes (28 <= L < 32) needs 25 G / L core cycles per second.
The rest of the 976.5625 M cycles are free for replay rows.

MPA pads 2 + ULPDU length to a multiple of 4 and adds a 4-byte CRC, so every FPDU is a multiple of 4 bytes on the wire.
The smallest FPDU that the requirement of 26 bytes and up admits is therefore 28 bytes (ULPDU length 20 to 22, which
is 26 to 28 bytes before the pad), and the workload uses it. Line rate holds for in-order FPDUs of at least 28 bytes
each. A stream whose average is lower because it mixes in shorter FPDUs is not sustained: 24- and 28-byte FPDUs
alternating in 1,456-byte segments overflow the ingress FIFO. The table gives L as the average of a stream whose FPDUs
are each at least 28 bytes:

.. list-table::
   :header-rows: 1

   * - FPDU bytes L
     - in-order cycles (M/s)
     - free cycles (M/s)
     - 4 KB replay drains in
     - 28 KB replay drains in
   * - 28
     - 892.9
     - 83.7
     - 1.75 us
     - 12.2 us
   * - 29
     - 862.1
     - 114.5
     - 1.23 us
     - 8.6 us
   * - 30
     - 833.3
     - 143.2
     - 0.95 us
     - 6.7 us
   * - 31
     - 806.5
     - 170.1
     - 0.78 us
     - 5.4 us

A replay of B bytes of such FPDUs takes B / L cycles, because every replayed row also carries 32 / L boundaries. The
drain time is B / L divided by the free cycle rate. From 32 bytes up, in-order rows use 781.25 M cycles and a fifth of
the core cycles is free. Replay rows use only free cycles, so they never hold back in-order traffic and the ingress FIFO
does not overflow.

Replay behind its own connection. While a connection has a replay entry, its segments at ``rcv_nxt`` are stored and
send nothing into the framer stream until one closes the entry (below), so its replay carries the connection's whole
traffic and works off the backlog in the cycles that this traffic leaves free:

* A 1,456-byte segment of 28-byte FPDUs comes in a 1,510-byte frame of 48 beats, which takes 60 core cycles at line
  rate. The framer takes 53 cycles for it at every start lane, one for each of its 52 FPDU starts and one more. The
  extra cycle is the row after the last start, where the last FPDU ends, or, where the last FPDU starts in the
  segment's last row, the second pass that ends it there. The replay therefore gains 7 cycles on each such segment.
  At starts of 3 modulo 4, one start in eight lies at the last byte of a row. These 6.5 split length fields a segment
  take no cycle of their own while the framer stream is backed up, as it is while a replay has a backlog (Framing).
* A swap of two neighbouring segments leaves one segment, 53 framer cycles, behind its in-order position. Taking every
  free cycle, the replay works it off over about 8 segments at every start lane, so the lag after a swap every 12
  segments does not grow.
* The store takes each such row twice, once written and once read, which is 1.6 accesses per core cycle at line rate
  over four bank pairs.
* The store refuses a replay read on a pair while a write holds it, for 2 cycles after a full row and 4 after a
  merged one, so at line rate about one read in six is refused. A refusal costs the framer stream no cycle while the
  replay FIFO still holds rows. The reads take one row a cycle and the framer takes a second cycle for one row in
  seven, so the FIFO fills between refusals, and five rows cover the 4 cycles of a merge. With three rows nearly
  every refusal cost a framer cycle. In ``swap_neighbour`` 454 refusals then left the FIFO empty in 432 cycles,
  which took all that the replay gained, and the entry stayed 1,279 to 1,311 bytes short of its stop at every
  decision after the first. With five rows, 47 refusals leave it empty in 17 cycles.

At line rate the entry does not end by itself, because each segment is decided before the replay has read the last
rows of the segment before it. Even once the replay keeps pace, it reads each row only after the store has written
it, and it is about 660 bytes (21 rows) short of its stop at each decision. The entry is therefore closed by the
first segment at ``rcv_nxt`` that finds at most 1,024 bytes left and the ingress room for them (Reorder rules), and from that segment on the connection
is framed as it arrives. With idle cycles between frames the entry also ends as soon as the replay has caught up.

Short segments are decided before the segment ahead of them is even in the store. A 400-byte segment comes in a
frame of 15 beats, about 19 core cycles at line rate, and the next lookup comes while the last rows of that segment
are still in the aligner or the row FIFO. The close counts them as written (Reorder rules). While it did not, no
segment of ``swap_short`` or ``swap_short_aligned`` closed the entry, and 201 of their 222 segments went through
the store.

The close costs a stop of the row stage while the entry sends its last rows, and the ingress FIFO fills at 0.8
beats a cycle meanwhile, since no descriptor is taken. The time depends on the FPDU ends in those rows, which the
entry cannot know, because its bytes have not been framed yet. A row of 28-byte FPDUs takes at most 8/7 framer
cycles on average, and a row of 8-byte FPDUs four, one for each FPDU end. We therefore arm a try on the first figure
and let the segment pass only on the second. With R the bytes that the entry has left to send and F the FIFO's fill
as the core side sees it:

* A try is armed while R <= 35 x (30 - F), at most 1,024 bytes (``close_limit_q``). Sending R bytes of 28-byte FPDUs
  takes R/28 cycles, in which the FIFO takes R/35 beats.
* The segment passes once R <= 10 x (30 - F) (``commit_limit_q``, 300 bytes at most). R bytes span at most R/32 + 2
  rows, and two rows already sent to the marker strip may still need three framer cycles each. With the store read
  and the flags, the rest of the hold is at most 4 x (R/32 + 2) + 6 + 4 = R/8 + 18 cycles, in which the FIFO takes
  R/10 + 14.4 beats, so the fill stays within 44.4 beats. This counts a synchronized connection. A row that ends a
  CRC candidate while the connection has lost synchronization waits about 5 more cycles for the verdict (Reorder
  rules, hunt window), and a replay with several such rows is not covered.
* While the segment waits, R falls by 28 bytes a cycle with 28-byte FPDUs and the pass limit by 8, so a try that was
  armed reaches its pass before the arming limit falls below R. With short FPDUs R falls more slowly, and the
  arming limit, which falls by 28 bytes a cycle, ends the wait first. The segment is then stored behind the replay,
  and the FIFO holds at most 30 beats as the core side sees it.
* The room of 45 beats leaves 6 beats for the age of F (about 7 core cycles through the synchronizer and the
  registers up to ``close_commit_q``), 2 for the parser's reads around the stop, 3 for the write side, which sees the
  reads late, and the entry that the capture input keeps for the beat that cuts a frame. The write side then sees
  at most 44.4 + 6 + 2 + 3 = 55.4 beats, and it cuts a frame only at 63.

A probe of the latency testbench (not kept) gave these figures for each armed try:

.. list-table::
   :header-rows: 1

   * - Case
     - FPDU bytes
     - Wait (cycles)
     - Outcome
     - Rest of hold (cycles)
     - Ingress peak (beats)
   * - ``swap_settle``
     - 28
     - 31
     - closed
     - 4
     - 32
   * - ``swap_neighbour``
     - 28
     - 39
     - closed
     - 2
     - 37
   * - ``close_train``
     - 28
     - 30
     - closed
     - 3
     - 31
   * - ``swap_beside``
     - 28
     - 14
     - closed
     - 9
     - 24
   * - ``close_short_fpdus``
     - 8
     - 20
     - stored
     - 0
     - 40
   * - ``close_short_wait``
     - 12
     - 35
     - closed
     - 5
     - 50
   * - ``close_short_commit``
     - 16
     - 1
     - closed
     - 12
     - 21

The peak of ``close_short_wait`` comes mostly after the close, when the released segment of 12-byte FPDUs is framed
in order beside the line-rate connection, which takes more framer cycles than the beats bring. In ``close_train``
and ``swap_beside`` only the first try is armed. The others find the FIFO's room taken by the first, and their
segments are stored behind their replays.

Every row behind the held segment waits as well, whatever its connection. In the latency test the records of the
held segment reached the egress FIFO up to 55 cycles after the core input register in ``swap_settle`` and 61 in
``swap_neighbour``. In ``close_train`` every record timed took at most 53 cycles, and in ``swap_beside`` 44.

In ``swap_settle`` (FPDUs from lane 2, segments 4 and 5 swapped) the decisions after the fill found 1,456, 1,458,
1,378, 1,234, 1,122 and 978 bytes left in the latency test, so the sixth segment after the fill closed the entry, and
the swapped segment and the five behind it went through the store (the bench's clock phase closes it one segment
earlier). In ``swap_neighbour`` the sixth decision after the fill closed the entry as well, and 6 of 60 segments
went through the store. At FPDU starts of 3 modulo 4, ``swap_pace`` (five swaps in 64 segments) stores
25 segments, so each of its replays is closed within a few segments. ``swap_line_rate`` (one swap in 56 segments,
the segments after the fill carrying its timestamp) stores 6 of 56. In ``swap_short`` and ``swap_short_aligned``
(400-byte segments from lanes 1 and 20, segments 20 and 21 swapped) the first lookup after the fill found the entry
still waiting for the filling segment's rows. The second found 497 and 400 bytes left and closed the entry, so the
swapped segment and the one behind it went through the store, in the bench as in the latency test.

Latency. The in-order path is 18 cycles from the core input register to the egress FIFO write. With an average FPDU
of 26 bytes, 3 of every 13 rows carry two boundaries, and a row waits behind at most 3 such rows in the pipeline, plus
one cycle for its own second FPDU, so the worst case is 22 cycles. With 28-byte FPDUs one row in seven carries two
boundaries. The limit is 22 cycles, stalls included. The one exception is the wait and hold of a close try
(above): the rows behind the segment that tries, once per reorder of a connection at line rate, are up to about 45
cycles later.

Connections. The CAM holds 256 connections at any indexes that the host chooses. Two tuples with equal tags cannot both
be registered. For 256 random tuples this happens with a probability of 256 x 255 / 2 / 2^30, about 3 x 10^-5, and the
host then changes the hash key while nothing is registered. An unregistered flow matches a registered tag with a
probability of 256 / 2^30 per segment.

Reorder store. Eight blocks of 4 KB serve all connections. One connection may hold all of them, so data up to 28,672
bytes beyond its oldest unframed byte can be stored. With an MSS of 1,460 bytes that covers a lost segment and the 18
segments behind it.

Context. The reorder half holds 32 + 30 x ``OOO_INTERVALS`` + 2 bits, 94 for two intervals. The framing half holds
101 bits of 128. Both are read and written once per segment or run, within the four macros' single ports.

Size. The requirement estimated about 50,000 placed cells. With ``OOO_INTERVALS`` at 2, its smallest value, the slice
synthesizes to about 145,000 standard cells, and the planned size is corrected to that figure. The size bar of the
sign-off is twice the planned size, 290,000 cells. Build 14's size check counted 143,785 synthesized cells, and its
final layout holds 171,250 placed cells.

The table splits the synthesized netlist of build 15, whose RTL and synthesis are those of build 14 and which holds the
same 143,785 standard cells, by the first level of the instance hierarchy. Macros are not counted. In the flat
netlist, flops and clock gates carry their instance path in their names, but the mapped logic is named anonymously. A
logic cell is therefore counted with the instance whose named nets or cells it feeds, and a cell that feeds only a net
between instances (about 5,100 cells) with the instance that drives it. The split of logic between neighbouring units
is approximate, while the flop counts are exact.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells
     - Scan flops
     - Cell area (um2)
   * - ``u_reorder_manager``
     - 46,158
     - 7,934
     - 6,852
   * - ``u_connection_cam``
     - 22,183
     - 8,083
     - 4,989
   * - ``u_crc32c_check``
     - 10,704
     - 494
     - 1,477
   * - ``u_marker_strip``
     - 10,518
     - 2,240
     - 1,537
   * - ``u_boundary_tracker``
     - 9,866
     - 2,298
     - 1,612
   * - ``u_frame_parser``
     - 9,074
     - 2,131
     - 1,439
   * - ``u_ddp_decoder``
     - 6,580
     - 1,311
     - 991
   * - ``u_config_engine``
     - 4,001
     - 983
     - 646
   * - ``u_payload_aligner``
     - 3,997
     - 641
     - 532
   * - ``u_record_builder``
     - 3,617
     - 1,262
     - 637
   * - ``u_context_store``
     - 3,247
     - 543
     - 470
   * - ``u_status_counters``
     - 3,080
     - 721
     - 475
   * - ``u_region_lookup``
     - 3,035
     - 644
     - 476
   * - ``u_reorder_store``
     - 2,721
     - 334
     - 360
   * - ``u_ingress_fifo``
     - 1,903
     - 693
     - 352
   * - ``u_capture_input``
     - 1,273
     - 448
     - 224
   * - ``u_egress_fifo``
     - 1,024
     - 343
     - 183
   * - ``u_record_output``
     - 781
     - 258
     - 131
   * - reset synchronizers, clock muxes, top-level ties
     - 23
     - 9
     - 4
   * - all
     - 143,785
     - 31,370
     - 23,386

The reorder manager and the connection CAM hold nearly half of the cells, and the framer (marker strip, boundary
tracker, CRC check and DDP decoder) about a quarter.

Outline. The macros take 18,820 um2: ten ``fakeram_256x128`` of 16.72 x 84 um (14,045 um2), four ``fakeram_256x64`` of
16.72 x 42 um (2,809 um2), six ``fakeregfile_64x64`` of 8.36 x 28 um (1,404 um2) and two ``fakeregfile_128x64`` of
8.36 x 33.6 um (562 um2).

The outline is fixed at RTL freeze and is set in the flow configuration as a die box and a core box, so the abstract
keeps its outline through timing closure and any ECO. The first freeze sized it for 23,382 um2 of cells. The
function mends, the five-row replay FIFO and the register copies of the timing cuts added about 2,900 um2, so the
outline was set again for that netlist, with about 100 um2 of room for the cuts then under way, at 26,370 um2 of
cells with scan flops:

* The core takes (26,370 + 18,820) / 0.53 = 85,264 um2, for 53% utilization of cells and macros.
* Its height at 1.6:1, rounded to whole rows of 0.270 um, is 855 rows or 230.850 um.
* Its width for that area, rounded to whole sites of 0.054 um, is 6,840 sites or 369.360 um, which gives 85,267 um2.
* The margin of 2 um is rounded up to whole sites and rows, which gives 2.052 um (38 sites) on the west and east
  sides and 2.160 um (8 rows) on the south and north sides.

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Size (um)
     - Area (um2)
   * - die
     - 0, 0
     - 373.464, 235.170
     - 373.464 x 235.170
     - 87,828
   * - core
     - 2.052, 2.160
     - 371.412, 233.010
     - 369.360 x 230.850
     - 85,267

The core is 1.600:1. Build 29's floorplan log (8d2e734) gives 45,073 um2 of cells and macros, 52.86% of the core.
The die area of 87,828 um2 is within the goal of 88,000 um2.

Floorplan
---------

The data flow runs west to east along a logic band in the south, with the 84 um tall macros in one row along the north
edge.

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
     - Orientation
   * - west strip, full height
     - capture input registers, ingress write control
     -
   * - west column
     - six ``fakeregfile_64x64`` stacked (168 um)
     - R0, pins facing the west strip
   * - north row, west to east
     - reorder store pairs 0 to 3, then the region pair
     - each pair faces into a shared 10 to 14 um channel that holds its interface registers and opens south
   * - south edge, under store pairs 0 and 3
     - four ``fakeram_256x64`` as two facing pairs, 42 um tall: the reorder half (macros 0 and 1) under store pair 0,
       the framing half (macros 2 and 3) under store pair 3, since only the framer reads and writes it
     - R0 and MY
   * - south band, west to east
     - parser, connection CAM, context store and aligner, reorder manager, framer, DDP decoder and region lookup under
       the region pair, record builder
     -
   * - east column
     - two ``fakeregfile_128x64`` stacked (67 um), mid height
     - MY, pins facing the east strip
   * - east strip
     - record output registers, egress read control
     -

Macros use R0 and MY only, lie flush with the core edge where they meet it, and keep channels clear of standard cells
where a row would be too short for taps. Capture pins are on the west edge, record pins on the east edge, and clocks,
resets and test pins on the south edge (``rx_clk`` south-west, ``core_clk`` and ``scan_clk`` south centre, ``rec_clk``
south-east). Signals are routed on M1 to M7.

Placement and repair
--------------------

Synthesis removes the buffers that ABC puts in, since they are sized for unplaced loads, and then swaps every flop
for its scan twin. After global placement, every signal net of more than 32 loads gets a buffer tree built from
location clusters of 16 sinks (``flow/scripts/fanout_buffers.tcl``). Left to ``repair_design``, such nets became
chains of slew buffers in series, up to seven on nets of about 70 loads. During that repair the flops keep their
synthesis size, because before the clock tree each root clock net carries over 20,000 clock pins and every flop resize
made the delay calculator walk all of them. The flops are sized by the timing repair after the tree. ``scan_en`` and
``scan_mode`` are released from case analysis for the repair, so that their nets are buffered too. After detailed
placement the scan chains are ordered once more, their long links get repeaters and their nets are repaired (Test).
Setup alone is then repaired (``flow/scripts/place_repair.tcl``) and the placed timing figure is read, so that the
clock tree starts from a repaired placement.

Clock trees
-----------

Each tree's insertion delay is at most 350 ps from the clock pin to every flop and macro clock pin, and skew within a
domain is at most 80 ps, in both modes and at every corner. The trees are built with clock wires estimated on M5, and
about 300 ps is planned for the core tree at the slow corner. SRAM clock pins are placed about 45 ps early at the slow
corner (25 ps at the fast one), within the skew limit, because their 50 ps input hold would otherwise need buffers on
most of the 2,816 SRAM input pins. Insertion and skew are measured by our own script, since signoff counts only
registers.

The ``core_clk`` tree is built by our own script (``flow/scripts/clock_tree_core.tcl``), and ORFS's tree builder
makes only the ``rx_clk`` and ``rec_clk`` trees. Before either:

* Each root mux and its select inverter are placed beside their functional clock pin, in SLVT, and held there,
  because the tree builder moves every cell that it takes for a clock gate to the middle of its loads. A buffer goes on
  the select nets. The ``rx_clk`` and ``rec_clk`` muxes each get a root buffer beside them, which drives the wire to
  the tree builder's first buffer. The core mux takes ``scan_clk`` from its port, which lies beside ``core_clk``, and
  each far mux through a buffer of its own at the ``scan_clk`` pin. The macro clock pins are taken off the clock nets.
* Every core clock gate is copied for each location cluster of at most 16 of its flops within 30 um. Each copy is an SLVT
  ``ICGx5`` that drives its flops directly, so that it stands in the place of a leaf buffer (about 45 ps against 30
  ps). An ``ICGx3`` over 32 flops took 64 to 78 ps. The enable nets that then exceed 32 loads get buffer trees.
* Location clusters of at most 32 ungated flops within 30 um get an SLVT leaf buffer each. A leaf net is routed on M2
  and M3 and detours around its far flops, so a wide cluster is slow once routed: on run8 a 78 um leaf net was
  estimated at 36 ps of slew and extracted at 251 ps. The leaf buffers and the gates are cut into 64 regions of equal
  count, and each region gets branch buffers of at most eight items and a tap at their middle.
  The taps are fed through a tree of fanout four whose every node sits at the middle of its four children, so that
  the wires from a node to its children are about as long as each other. A root buffer beside the mux drives the one
  wire to the top node. Every flop is so six stages below the root buffer, and every buffer of the tree is a
  ``BUFx12f``.
* The ``rx_clk`` and ``rec_clk`` gates are copied once for every location cluster of at most 16 flops within 30 um,
  and each copy, an SLVT ``ICGx5``, drives its flops directly, because the tree builder makes no tree under a gate
  whose net it is not given. An ``ICGx3`` over 32 flops gave 54 to 61 ps of slew at the typical corner.

After the build, each macro clock pin is clocked one stage ahead of the flops around it. A pin within 15 um of the
buffer above its nearest leaf (a buffer or a gate that drives flops) gets a buffer of its own beside that buffer, fed
from the same net. A farther pin gets a buffer at the pin, fed by a relay beside the buffer one level higher, because
a long wire into the 25 fF macro pin gave slews of up to 230 ps at the slow corner. The relay drives the long wire
alone, because a long wire hung on an upper net slowed every flop below it. The SDC is then read again, so that the port budgets follow the built trees, and only then are setup and hold
repaired. Hold in ``shift`` is repaired afterwards in a session of its own with the shift constraints
(``flow/scripts/shift_hold.tcl``), because the functional repair does not see the paths between trees.

The earlier tree, grown from the leaves up with eight items to a branch, left its top level as one star of long wires
whose far ends came 97 ps after the near ones. On the placement of run7, with estimated parasitics at the slow corner,
it gave ``core_clk`` 292 to 423 ps, and the present tree 266 to 413 ps with its macros and 294 to 395 ps at the flops.
That still misses both the 350 ps insertion and the 80 ps skew. ``shift`` now adds 12 ps to ``core_clk``, and
``rx_clk`` (284 to 342 ps) and ``rec_clk`` (248 to 332 ps) stay within 350 ps in both modes. The trials are recorded
in runs/.

The sign-off holds the slew at every clock pin to 60 ps at the typical corner. Run 12's tree (16 regions, ``BUFx24``
nodes, clusters cut by count alone) had 82 flop and 16 macro clock pins over it on the estimate, and run8's routed tree
1,401 pins. With the spans, the 64 regions, the ``BUFx12f`` nodes and the macro relays, the same placement gives no
flop or macro clock pin over 60 ps at the typical corner (worst 29.9 ps), ``core_clk`` 291.7 to 360.4 ps in ``func``
and 303.4 to 372.2 ps in ``shift`` at the slow corner (68.7 ps skew), ``rx_clk`` 73.2 ps and ``rec_clk`` 48.7 ps of
skew (estimated parasitics, before timing repair). The core tree still misses 350 ps by 10 to 22 ps at the slow
corner. Repeaters halfway along the 110 to 150 um upper wires cost more than they saved.

Routing and hold
----------------

Signals use M2 to M7 with 20% of every layer held back in global routing. Global routing is resistance-aware, so
that long nets go to the upper layers: on run 8 the stock router left them on M2 and M3, and setup on its parasitics
fell from -68.4 to -329.4 ps.

Layer RC and the margin after global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage that loads a database takes the layer RC from ``flow/scripts/stage_setup.tcl``. With the kit's values,
setup at SS on build 15 read -13.5 ps on the global-route estimate and -65.3 ps on the extraction of the detailed
route of the same netlist. Part of the gap is a bias. The long nets, which run mostly on M4 to M7, carry about 10% more
capacitance in the extraction than the kit's values give them. We therefore scale the kit's M4 to M7 values by the
ratio of extracted to estimated capacitance and resistance, both regressed on the global-route lengths of the 19,326
signal nets of 20 um or more. M2 and M3 keep the kit's values, because the estimate overstates their short nets
(through the stub from each pin to the centre of its gcell) and understates their long ones, and no single value fits
both.

.. list-table::
   :header-rows: 1

   * - Layer
     - C ratio
     - R ratio
     - C (fF/um)
     - R (ohm/um)
   * - M4
     - 1.121
     - 1.109
     - 0.2124
     - 22.52
   * - M5
     - 0.966
     - 1.024
     - 0.1658
     - 19.76
   * - M6
     - 1.106
     - 0.979
     - 0.1948
     - 11.61
   * - M7
     - 1.154
     - 1.060
     - 0.1697
     - 13.28

On build 15's database after global route the new values give -33.7 ps and 398 failing endpoints, against the
extraction's -65.3 ps and 402. The mean of extraction minus estimate over the ``core_clk`` endpoints moves from -3.7
to +1.0 ps (record "Build 15: setup on global-route estimates against the extraction").

The rest of the gap is scatter between nets, mostly coupling to their neighbours, which no layer value removes. The
extracted capacitance of a net of 20 um or more differs from the best prediction from its global route by 13.6% (one
standard deviation), and the slack of an endpoint scatters with it. On build 15 the slack of the 1,358 ``core_clk``
endpoints with less than 40 ps on the estimate differed from the estimate by 16 ps in the extraction (one standard
deviation). The repair after global route therefore repairs setup to a margin (``GRT_SETUP_MARGIN``) of 20 ps, about
1.25 standard deviations. With the new values that margin takes in 1,194 endpoints, among them 316 of the 402 that fail
in the extraction. A margin of 30 ps would take in 1,640 endpoints and 347 failures, so its last 10 ps would add 446
endpoints to the repair for 31 more failures caught. No build has yet run with the new values or the margin.

After global route, ``repair_design``, the setup repair to that margin (bounded as after placement, 1,000 moves on
the worst tenth of the endpoints under it) and the hold repair run on the global-route parasitics
(``flow/scripts/global_route_repair.tcl``).

Repair after detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After detailed routing the database is repaired once more on parasitics extracted from its own wires (``make eco``).
The stage runs four scripts, in sessions of their own, and routes once:

#. ``flow/scripts/eco_extract.tcl`` extracts the routed database (``5_3_fillcell.odb``) and writes the SPEF, and
   ``flow/scripts/eco_report.tcl`` reports both modes at SS, TT and FF on it.
#. ``flow/scripts/eco_repair.tcl`` runs the ``func`` round on that extraction.
#. The same script runs the ``shift`` round on the database of the ``func`` round and the same extraction.
#. ``flow/scripts/eco_route.tcl`` removes every wire and routes the block in detail from its guides.
#. The new route is extracted and reported in both modes at the three corners as in step 1.

The threshold swap stage (below) follows, and its database replaces ``5_route.odb``, which the finish reads.

The extractor takes the router's patch wires off the database in memory, so a database written in the same session
loses them. Build 14's repair wrote its database after an extraction, and its sign-off found 57,332 minimum-area and
49,730 via enclosure markers where the router had left none (record "Sign-off build 14: a clean checkout of
34b8625"). The extraction therefore runs in a session that writes only the SPEF. No session that writes a database
defines an extraction corner either. The shift round of build 15 did, and its database could not be read back
(record "Build 15: a clean checkout of 4b72c67, routed and repaired with the scripts of 90c4f7d").

Each round reads the SPEF at SS, TT and FF. Before that it removes the fillers and estimates every net from the
placement, and the SPEF replaces the estimate where it holds the net. A net without a wire in the SPEF (the repair's
own, and in the ``shift`` round those of the ``func`` round) is thus timed with an estimated wire rather than as a
bare pin. The fillers go first because, removed after the estimate, they left the supply nets' parasitics invalid.

The SDC is read after the parasitics. Its port delays count from the register whose clock arrival is nearest the
mean (``at_mean_arrival``), which is picked when the SDC is read, and the sign-off picks it on the extraction. Read
before the parasitics, the SDC picked a register 12.8 ps later at SS in ``shift``, so that the rounds saw -10.1 ps at
the ``scan_in[6]`` chain head where the sign-off saw -22.9 ps (record "Build 15: the port reference register and
the slew pins left by the repair").

* The ``func`` round buffers every port that still meets logic directly (the scan ports and ``scan_mode``, which the
  flow's port buffering runs before) with a ``BUFx4`` at its pin. It then repairs slew and capacitance, setup
  and hold. Setup is repaired to a margin (``ECO_SETUP_MARGIN``) of 20 ps, as after
  global route, because the route that follows lays every wire anew. On build 15 the round met setup on its own
  parasitics (+0.1 ps) without a margin, and the extraction of the new route gave -59.7 ps. Every endpoint under
  the margin is repaired (``ECO_TNS_END_PERCENT`` of 100), where the repairs before routing take the worst tenth.
  With the worst tenth, build 17's round repaired 8 of the 80 endpoints under the margin and ended at +7.4 ps.
* The ``shift`` round repairs slew and capacitance with the case analysis on ``scan_en`` and ``scan_mode`` lifted,
  since those nets are constant in both modes and no other repair sees them, and then hold. It runs both repairs a
  second time, because a hold buffer that drives a long scan hop can push its SI pin over the slew limit. It starts
  from the ``func`` round's database, whose changed nets have lost their wires while the SPEF still holds the old
  ones, so it reads a copy of the SPEF without the nets that have no wire, and those keep their placement estimate.
  On their old wires, build 17's round found 22 endpoints under its hold margin, and 818 with them estimated.
* Both rounds end on one more electrical repair. Build 16's ``shift`` round ended on its hold repair with two pins
  over the capacitance limit, by 2.0 and 1.7 fF.

``repair_design`` judges a net by its Steiner length, so it leaves loads whose slew comes from the resistance of
the routed wire (on build 15, five trunk buffers of one fanout tree at up to 386 ps behind 9.9 kOhm of M2 and M3
wire). After the electrical repair of each round, the loads still over the limit get a ``BUFx4`` of their own at
their centre, one for each net.

The electrical repair keeps 10% of each limit in hand, because the final route moves slews against the route that
the parasitics come from (143 pins over the 320 ps limit at SS after both rounds on build 14). In each round the
unchanged cells are locked while the new and resized ones are legalized. The nets on the pins of new, removed,
resized or moved cells lose their wires and get new guides from an incremental global route. Every other net keeps
its wires and the guides of the first global route. The two rounds run in separate sessions because the two SDCs
cannot be loaded together.

The route (``ECO_ROUTE_FROM_GUIDES``, on by default) removes every wire and routes the whole block from the guides,
on the first route's 0.285 um gcells, in a session that loads no timing, to keep the peak memory down. When the
router stops on a pin without an access point (DRT-1231), that pin's net loses its wires and the route runs again,
at most three times. After the route the router's checker runs over each macro's box, and the nets of any short there
lose their wires and are routed again, at most twice. With ``ECO_ROUTE_FROM_GUIDES=0`` the route is incremental: the
nets without wires are routed, and every other net starts from its wires. It has not finished on any build:

* On build 14 (0.2 um gcells, a database without the router's patch wires) it was killed at 49 GB a tenth into its
  first pass, with 2.3 million violations.
* On build 15 (0.285 um gcells, an intact database) it had 59,436 violations at 80% of its first pass after 34
  minutes, against 143,923 for the route from guides at the same point, and peaked at 40.9 GB. It then stopped on
  DRT-1231, which the retry did not yet catch because it looked the pin up without the escapes in its name. Build 15
  was finished with the route from guides.
* On build 16 (9,435 nets without wires) its first pass ran over every worker of the die, as a route from guides
  does, with 39,542 violations at 80% and a peak of 41.7 GB. It stopped on DRT-1231 at 90%; the retry went on in
  the same session from the state reached and ended the first pass with 98,560 violations, at a peak of 43.2 GB
  (record "Build 16: a clean checkout of 20ebf75, routed and repaired with the scripts of b9240ec"). A second
  DRT-1231 sent it back to its first pass once more. From its 9th pass to its 64th it stayed at 45,198 violations,
  mostly shorts on M2 and M3, with passes that took no time, so the router no longer worked on them. In a session of
  its own the incremental route thus needs as much memory as the first route and does not finish.

The routes from guides of builds 14 and 15 peaked at 46.65 and 47.35 GB, on a machine of 48.3 GB, in sessions that
also held the parasitics and the timing graph. On build 14 that was 5.3 GB above the first route. The stage in this
form has no run record yet.

The final route is not the route that the rounds timed, so setup is repaired once more on its own extraction by
threshold swaps alone (``flow/scripts/route_vt_swap.tcl``). In the kit's LEF the R, L and SL variants of a cell differ
only in the implant layer, so a swap changes no footprint, pin or wire. The swaps are chosen in a timing session and
written to a list, and ``flow/scripts/apply_vt_swaps.py`` makes them on the routed database in a session of its own.
In the timing session the global router's incremental mode, without which a swap crashes the tool, took the wires off
every net of a swapped cell. Both scripts stop if a footprint, the instance count or any net's wiring changes. On
build 14's repaired database, whose extraction gave setup -76.2 ps (147 endpoints, -3.28 ns) as the sign-off did, 59
swaps from L to SL brought setup to +0.1 ps and left hold as it was (-16.1 ps).

A hold buffer would need another route, so hold left on the final route is repaired by threshold swaps the other way,
to slower cells (``flow/scripts/route_vt_hold.tcl``), in ``func`` and then in ``shift``, each at SS, TT and FF on the
same extraction. On each path under the target (1.0 ps, since the sign-off extracts the same wires with the same rules)
the cells between the two registers and then the launching register go from SL to L or from L to R. A swap is kept
only if the endpoint gains, no pin comes over its slew or capacitance limit and setup keeps its guard. In ``func`` every
path through the swapped cell must keep 5 ps of setup slack on the session's own timing. The ``func`` session then
writes each cell's setup slack, and the ``shift`` session, which has no ``func`` timing, swaps only cells with at least
40 ps of it or none timed (the scan-only hold buffers), because a register swapped there can be slowed at both ends of a
``func`` path. The kit's RVT XOR, XNOR and half adder views at FF lack arcs that their SS views have, so those cells stop
at L. Each step gains little (in the kit's FF views, lightly loaded, 1.1 ps for a ``BUFx2`` from SL to L, 1.8 ps from
L to R, and 6 ps for a ``DFFHQNx1`` from L to R), so the stage is meant for a residue of a few picoseconds. A probe of
the ``func`` session on build 17's first route, at SS and FF on its extraction, took hold from -10.8 ps (43 endpoints)
to +1.1 ps with 80 swaps (register, inverter and buffer, L to R) and left setup at -14.9 ps, as it was.

Hold
~~~~

Hold is repaired after the tree in ``func``, after the tree in ``shift`` in a session of its own, after global route
in ``func``, and in both rounds of the repair after detailed routing at SS, TT and FF, where the ``shift`` round
repairs it twice. Each repair may use the kit's hold buffers (``HB1xp67`` to ``HB4xp67``), which the platform's
dont-use pattern for xp cells otherwise removes. With ``BUFx2`` as its longest delay the repair stopped 87 ps short on
scan inputs whose launch flop sits early on the tree.

Every session that times ``shift`` reads the sequential libraries from copies written under the objects folder
(``flow/scripts/read_liberty_gates.tcl``). The kit's clock gates make their clock arc conditional on
``(ENA) + (!ENA * SE)``, and with ``scan_en`` held at 1 OpenSTA passes no rising edge through it, so every register
behind a gate had no clock in ``shift`` and its scan input hold went unrepaired. The copies drop that condition. On
build 14's final database the path from ``scan_in[6]`` to a replay register behind a gate copy was unconstrained with
the kit's libraries and -56.8 ps at the slow corner with the copies, close to the sign-off's -59.2 ps.

Power grid
----------

M1 and M2 follow the rows. M5 and M6 straps carry the core, M5 straps cross each macro's M4 pins, and M7 straps are the
block's supply pins. The feed points given to signoff are where the chip's M8 straps cross our M7 straps, and the static
drop must stay within 3% on each rail. We take the chip's M8 straps at a pitch of 21.6 um for each rail (two of our M7
pitches), VDD 5.4 um above the die's lower edge and VSS half a pitch above it. ``flow/scripts/feed_points.py`` writes
the crossings of the final database into the sign-off configuration (``make feed-points``), and ``make signoff``
fails while they do not match the database. For analysis the macros dissipate 4.0 mW per ``fakeram_256x128``, 2.5 mW per
``fakeram_256x64`` and 1.5 mW per regfile, 62 mW in all.

Test
----

Flops are swapped for ``SDFH*`` cells and stitched by location in our own scripts, into 8 chains. A chain never
crosses a domain: one chain for ``rx_clk``, one for ``rec_clk`` and six for ``core_clk``, balanced within each domain.
No chain ends on a synchronizer's first stage. In ``shift`` the only functional paths between trees are the
synchronizer inputs, and they get hold buffers there.

The swap leaves each flop's SI on its own QN. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
``flow/scripts/scan_stitch.tcl`` orders and connects the chains, and it runs three times, because each placement
moves the flops away from the order before it:

* after the first global placement, which gives every cell a location before the pins are placed,
* after the final global placement, which starts again from the netlist,
* after detailed placement, ahead of the setup repair (``flow/scripts/scan_order.tcl``), which then also puts
  repeaters on the long links and repairs the scan nets.

After the first run the tie cells that held ``scan_out`` low in the RTL are removed, and each ``scan_out`` is driven
through an AND with ``scan_mode`` (``scan_out_gate_n``), so that it stays low in functional operation. Each run
orders the chains as follows:

* A flop's domain is read from the database. Its CLK net is traced back through the clock gates and buffers to one
  of the three root muxes, and the functional clock on that mux names the domain.
* Every domain gets one chain, and each further chain goes to the domain whose chains are longest. Domains are
  numbered west to east by the mean x of their flops, so chain 0 is ``rx_clk``, chains 1 to 6 are ``core_clk`` and
  chain 7 is ``rec_clk``.
* Each domain is cut by x into vertical strips of equal flop count, one for each of its chains, so the chains of a
  domain differ in length by one flop at most.
* A strip is walked in an even number of columns, north in one and south in the next, so that its chain starts and
  ends at the south edge, where the scan ports are. The walk begins in the column nearest the chain's ``scan_in``
  port, or in the west while the pins are not yet placed.
* A flop whose D comes from a port or from another domain's flop, through buffers and inverters only, never ends a
  chain. These are the first stages of ``sync_cell`` and ``reset_sync`` and the capture port registers (398 flops on
  build 15). When the walk would end on one, the allowed flop nearest to it is moved to the end.
* Every hop over 10 um is then shortened by 2-opt moves with the flops near it. Two hops are replaced by the two that
  join their ends the other way, and the flops between them are reversed. A move is taken only when it shortens the
  chain and both new hops are shorter than the long one. The ``scan_in`` port counts as the first node, and the tail
  stays in place.

When the chains are connected again, the buffers on the old links (from ``repair_design`` or an earlier order) are
removed once nothing hangs on them, and each ``scan_out`` gate moves beside its new tail. The script can therefore run
on a repaired placement. On a copy of build 15's placement it removed 27 such buffers.

For n flops in a strip of width W and height H, walked in c columns, the chain wire is about c H for the runs along
the columns plus n W / 3c for the steps across them, since two flops in a column lie on average a third of its width
apart. That is least at c = sqrt(n W / 3H), which the script rounds to an even number of at least 2. On the same
placement it gave 4 columns for ``rx_clk``, 18 to 30 for the six ``core_clk`` strips and 8 for ``rec_clk``.

Long links and scan nets
~~~~~~~~~~~~~~~~~~~~~~~~

After the order at detailed placement, every link longer than ``SCAN_HOP_LIMIT`` (40 um) gets ``BUFx2`` repeaters at
equal steps, one fewer than the link's length divided by 40 um, rounded up. They follow the one of the two L-shaped
paths that crosses fewer macros and are moved off the macros and their 2 um halo before the cells are legalized. The
port links of the ``rx_clk`` and ``rec_clk`` chains always get some, because every scan port is at the south centre
while those strips lie at the ends of the die.

Nearly every scan flop is an ``SDFHx1``. At SS on placement estimates an ``SDFHx1`` with three inverter inputs on its
net besides the SI pin drives 40 um at 124.6 ps. That is under 40% of the 320 ps slew limit, which leaves room for
routed wires that are slower than their estimates and for heavier QN nets. A ``BUFx2`` drives 40 um at 53 ps. On build
15's placement, 40 um lies between the 99th (8.6 um) and the 99.9th (49.8 um) percentile of the hops, so the bound
touches few of them.

The functional SDC holds ``scan_in``, ``scan_en`` and ``scan_mode`` at 0, and ``repair_design`` leaves constant nets
alone, so the nets from the ``scan_in`` ports to the chain heads were repaired nowhere before routing (503 ps at the
SI pin of the head of chain 5 in build 14's sign-off). ``flow/scripts/scan_order.tcl`` therefore releases all three
ports from case analysis, as the shift SDC sees them, and runs ``repair_design`` with a margin of 10% on slew and
capacitance. The flops keep their size, as in the resize step, and the ports are held at 0 again afterwards.

The table gives the chains on a copy of build 15's placed database, ordered again by ``flow/scripts/scan_order.tcl``
(record "Scan chains ordered again on the detailed placement, with a bound on hop length"). Wire is the Manhattan
distance from pin to pin. The head link runs from ``scan_in`` to the first SI and the tail link from the last QN to
``scan_out``, each measured end to end through its repeaters.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
     - Flop to flop (um)
     - Head link (um)
     - Tail link (um)
   * - 0
     - ``rx_clk``
     - 501
     - 1,346
     - 232.1
     - 245.2
   * - 1
     - ``core_clk``
     - 5,050
     - 9,088
     - 133.8
     - 238.6
   * - 2
     - ``core_clk``
     - 5,050
     - 9,369
     - 44.5
     - 150.9
   * - 3
     - ``core_clk``
     - 5,051
     - 7,836
     - 18.2
     - 42.9
   * - 4
     - ``core_clk``
     - 5,050
     - 7,350
     - 22.9
     - 58.9
   * - 5
     - ``core_clk``
     - 5,050
     - 7,796
     - 60.2
     - 123.6
   * - 6
     - ``core_clk``
     - 5,051
     - 8,811
     - 125.4
     - 267.6
   * - 7
     - ``rec_clk``
     - 558
     - 857
     - 233.5
     - 247.2
   * - all
     -
     - 31,361
     - 52,453
     -
     -

Against build 15's own placement, where the chains had been ordered only at the final global placement, the figures
at SS on placement estimates are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Build 15
     - Ordered again
   * - chain wire, port links included
     - 68,159 um
     - 54,699 um
   * - links of 40 um or more
     - 65
     - 16, all with repeaters
   * - longest single wire
     - 284.4 um (``scan_in[5]`` to its head)
     - 46.0 um
   * - SI slew at the 8 chain heads
     - 91.4 to 589.9 ps
     - 24.4 to 55.3 ps
   * - SI pins over 320 ps
     - 8
     - 0
   * - worst SI pin
     - 589.9 ps
     - 287.3 ps

The head and tail links of chains 0, 1, 6 and 7 stay at 125 to 268 um with 3 to 6 repeaters each, because their strips
lie that far from the ports. The moves off the macros and the legalization left a few single wires a little over the
bound (up to 46.0 um). No clock tree, route or extraction has yet run on this order, so its routed slews and its hold in
``shift`` are not known.

SDFH has only QN, so every flop inverts the bit that it shifts. After its L-th edge a chain of L flops gives out the
first bit shifted in, inverted when L is odd.

The shift test (``tests/scan/run.py``) simulates the stitched netlist in Verilator, with ``scan_mode`` and ``scan_en``
at 1, ``scan_clk`` running, the functional clocks stopped and the resets released. Combinational cells use the kit's
models, renamed for LVT and SLVT. The scan flops and clock gates get behavioral models, because Verilator reads no
UDP tables. Every chain takes a random pattern for 256 edges beyond the longest chain, and it passes when each bit that
reaches ``scan_out`` matches the bit shifted in L edges before, with the polarity above. The test also fails when the
netlist and the chain list disagree on the number of scan flops. On the order above it passed (8 chains, 5,307
shifts), and it failed on a copy with the SI nets of two flops swapped.

Rules at the edges
------------------

These rules settle cases that the sections above leave open. The reference model and the RTL both follow them. The
rules that the protocol models settle, on replay order, registration epochs, hunting and the context pipeline's
stalls, are listed in the Taconite-DDP protocol models note, section "Rules the models settle", and bind the RTL in
the same way.

* The CRC field is the standard CRC-32C (initial value all ones, reflected, final inversion) over the FPDU from its
  length field through its pad, markers inside included, and is sent most significant byte first.
* A marker that falls on the first byte of an FPDU belongs to that FPDU: its pointer is 0, the length field follows
  it, and the FPDU's CRC covers it. The later markers of that FPDU point at its length field, so their pointers are
  508 modulo 512, and the start they name is m - p - 4.
* A header-lost record has bits 66 to 61, 58, 57 and 54 to 46 at 0. The header-lost and replayed bits keep their
  meaning.
* An open-header entry is taken whenever a run ends inside an FPDU's header (16 bytes tagged, 20 untagged, length
  field included).
* Duplicate segments are counted in no counter. A segment with SYN or RST set, or with no payload, counts only in
  ``frames``. Segments held while hunting count in ``segments_stored``. A failed resynchronization candidate counts
  nothing, and a second loss while a connection is already unsynchronized is not counted again.
* A status request counts itself in ``frames`` and ``config_frames`` before its counters are read.
* The target field of an answer is 0 for the hash key, age limit, status and malformed answers. A status request with a
  group above 5 gets an acknowledgement with result 4. When both the index and the tag are in use, the result is
  index in use.
* A block is free once none of its bytes await framing. The old owner of a block taken by age notices at its next
  store access or replay and resynchronizes once. The default age limit is 0 (never taken).
* An in-order segment that covers the start of a stored interval is framed as it arrives, and the rest of the interval
  is replayed from the segment's end.

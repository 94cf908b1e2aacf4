Taconite-DDP verification
=========================

The testbench checks the RTL against a reference model that we wrote from the Taconite-DDP interface and the
Taconite-DDP specification, without the RTL. The model (``model/taconite_model.py``) is a Python library with no
packages beyond the standard library. It takes capture beats and returns the records that the block must write, in
order, and it also builds the frames that the cases are made of. ``tests/cases/generate.py`` writes every case file
from fixed seeds and the model. The case files are committed together with the generator.

Reference model
---------------

The model follows each frame through the parser, the connection CAM, the reorder rules, the framer and the record
builder, one frame at a time and in capture order. It keeps the connection table, the hash key, the region table,
the block directory, the intervals and stored bytes of each connection, the framing state of each connection, the
open-header table and the 18 counters. It has no cycle timing.

Where an outcome depends on timing, the model bounds it from both sides and refuses a stimulus that falls between
the bounds (it raises ``AmbiguousTiming``), so every committed case has one correct answer. The rules are these:

* A replay is taken to be finished once the capture has been idle, since the frame that started it, for as many rx
  cycles as the rows of that replay and of every replay started before it, plus 150.
* A replay is taken to be still running when the rx cycles since the frame that started it, times 1.375, plus 64, are
  fewer than its rows.
* A segment of a connection whose replay is neither finished nor surely running is refused, unless it starts at
  ``rcv_nxt`` (below). So is a configuration frame while any replay is not finished.
* A drop of a connection whose replay is not finished is refused, except for a segment that lies beyond the span
  even from the replay's end while the replay completes no FPDU. That segment is dropped whatever the replay has
  read, and the bytes not yet read would complete no record, so the outcome does not depend on timing.
* The first segment of a connection with markers after a drop must come at least 32 rx cycles after the dropped
  segment, so that the hunt has started, or at most 4 rx cycles after the dropped segment's first beat, so that it
  is decided before the hunt starts. Such an early segment is framed and not held, and the hunt goes on from its
  end. Nothing else may come between these two bounds.
* A segment at ``rcv_nxt`` that comes while its connection's replay is neither finished nor surely running is
  either framed at once or joins the replay, depending on timing. The model frames it and marks the replayed bit of
  its records as free, and it also marks ``segments_in_order`` and ``segments_stored`` as free in every later status
  answer of the case. The spare core cycles pay for the replay, so such a segment is never dropped for the span.
  Any other segment of such a connection (a new hole, a fill, a late fault) is still refused.
* A block is taken by age only when exactly one block is surely past the limit (age at least limit x 1,024 + 200 core
  cycles, with 1.25 core cycles per rx cycle) and no other is near it.

The interface leaves the order free between records of different connections, and between answers and records,
where a replay is involved. The cases keep every answer clear of replays by idle time, and only ``reorder_rate``
lets other connections' records pass a running replay, so only it needs the ``order`` plan key.

Replayed rows carry the timestamp of the newest segment whose arrival made their data ready to frame (the
specification, section Timestamps): the segment that filled the hole, or the newest segment held while hunting. A
segment stored at ``rcv_nxt`` while its connection's replay surely runs joins the replay, and its own rows carry its
own timestamp, so the records of FPDUs whose last byte lies in it do not depend on when it arrived. One case still
depends on timing, and the model refuses it: a held segment that arrives before the framer's ``FEEDBACK_SYNC`` for an
earlier one would become the newest held segment. The model takes the next segment of a hunting connection only when
the replay from the marker is finished or surely running, and in the second case only with the same ``cap_tuser``.

Hunting rows that find no free block go to the framer and are not held, and the hunting connection then takes no
replay table entry. Every marker in such rows names a start before the first byte held, so the hunt goes on from
the end of the rows. The same holds for a segment decided before the hunt starts. A segment that fills a hole while
hunting is held together with the stored interval that it reaches, and the marker scan runs over both. One that
reaches no stored interval while its connection has one is refused.

No case makes a hunt entry that holds nothing. One arises only when a ``FEEDBACK_HUNT`` meets a replay in the cycle
in which the replay sends its last row, and it ends in the next cycle whatever feedback is queued (specification,
Reorder store). A copy of the reorder manager that prints every such entry found none in the twelve bench runs. The
claim that a hole fill always finds a replay table entry therefore rests on the argument in the specification and on
the protocol model, not on a case.

Case files
----------

Every file starts with the line ``# generated by tests/cases/generate.py``. Lines that start with ``#`` are
comments, and the beat files carry one before each frame that says what the frame is.

.. list-table::
   :header-rows: 1

   * - File
     - Line
   * - ``NAME.beats``
     - ``G L KKKKKKKK UUUUUUUUUUUUUUUU DDDD...`` with G the idle ``rx_clk`` cycles before the beat (decimal), L
       ``cap_tlast``, K ``cap_tkeep`` (8 hex digits), U ``cap_tuser`` (16 hex digits) and D ``cap_tdata`` (64 hex
       digits, bits 255 to 252 first, so frame byte 0 is the last two digits)
   * - ``NAME.records``
     - one expected record, 32 hex digits, bits 127 to 124 first, in output order, optionally followed by a second
       32-digit value whose ones mark the bits that may take either value. A stream for the latency test alone has
       none.
   * - ``NAME.plan``
     - ``KEY VALUE`` lines for the testbench, when the case needs any

.. list-table:: Plan keys
   :header-rows: 1

   * - Key
     - Meaning
   * - ``window_from_beat``
     - index of the first beat of the throughput window (0-based, comment lines not counted). No beat after it has
       an idle gap.
   * - ``ready_low_at_beat``
     - ``rec_tready`` goes low when this beat is driven
   * - ``ready_low_cycles``
     - ``rec_tready`` stays low for this many ``rec_clk`` cycles
   * - ``drops_allowed``
     - 1 allows FPDU records to be missing. The first record after a gap carries the drop flag, and every answer
       must arrive, in order.
   * - ``min_drops``
     - the case is built to drop at least this many FPDU records
   * - ``order``
     - ``connection`` lets records of different connections interleave in another order, because a replay runs
       beside in-order traffic. The records of each connection, and the answers, must arrive in the given order.
   * - ``stored_limit``
     - every status answer for group 2 must show at most this many ``segments_stored``
   * - ``timed_from_segment``
     - read by the latency test only: from this data frame on (0-based, in the order sent), every FPDU record must be
       framed as it arrives and is held to the 22 cycles, while the earlier records give a figure of their own
   * - ``rec_resets``
     - the number of record resets that the resets run applies during the case, one in each burst
   * - ``rec_reset_first_beat``
     - index of the first beat of the first burst
   * - ``rec_reset_beat_step``
     - beats from the first beat of one burst to that of the next

Every timestamp is ``0x5443`` in bits 63 to 48 and 0x100000 plus 1,280 times the rx cycle of the frame's first
beat below, so the low 32 bits differ from frame to frame. Records carry only the low 32 bits. Only the first beat
of a frame carries the timestamp. Each later beat carries it XORed with its byte offset times 0x9E3779B97F4A7C15,
so a design that takes the timestamp from any other beat writes wrong records.

Bench cases
-----------

.. list-table::
   :header-rows: 1

   * - Case
     - Beats
     - rx cycles
     - Records
     - Exercises
   * - ``workload``
     - 5,778
     - 5,778
     - 6,249
     - sustained in-order traffic, no idle cycle
   * - ``basic``
     - 1,173
     - 1,600
     - 110
     - parsing, options, regions, other and bad frames, counters
   * - ``reorder``
     - 4,653
     - 8,614
     - 183
     - lost and resent segments, duplicates, overlaps, split FPDUs, drops, resynchronization
   * - ``reorder_rate``
     - 3,136
     - 3,688
     - 3,388
     - a 4 KB hole fill beside line-rate traffic
   * - ``markers_crc``
     - 3,241
     - 9,991
     - 150
     - markers inside long FPDUs, CRC errors, marker resynchronization, marker pointers split while hunting
   * - ``headers``
     - 4,193
     - 7,441
     - 298
     - header and CRC cuts, the open-header table, framing state across interleaved connections, short runs
       back to back, stored segments of several connections in a row
   * - ``config``
     - 2,235
     - 3,165
     - 711
     - 256 registrations with one FPDU each, every refusal, a tag collision, configuration against data at gaps 0
       to 20
   * - ``aging``
     - 853
     - 3,522
     - 20
     - a full store, block aging, the old owner of a taken block
   * - ``backpressure``
     - 1,360
     - 1,660
     - 1,464
     - ``rec_tready`` low for 200 cycles, reserved answer entries
   * - ``reset_probe``
     - 104
     - 1,104
     - 17
     - a self-contained probe after any reset
   * - ``reset_start``
     - 102
     - 1,202
     - 16
     - a fresh start after a core reset
   * - ``reset_continue``
     - 102
     - 1,102
     - 16
     - continuation after an rx or rec reset that follows ``reset_start``
   * - ``aging_hunt``
     - 1,141
     - 5,341
     - 123
     - a block held by a hunting connection, past the age limit, is not taken
   * - ``aging_merge``
     - 949
     - 3,984
     - 146
     - a block written last by a row merge is not past the age limit
   * - ``aging_holds``
     - 5,846
     - 26,526
     - 139
     - every block past the age limit and held by a hunt, with every replay table entry holding every block
   * - ``replays``
     - 8,806
     - 22,774
     - 678
     - a replay in every replay table entry ending in every virtual block, met by a stored segment of its own
       connection, a hunt in every entry, a removal with stored data
   * - ``marker_cuts``
     - 2,750
     - 2,850
     - 359
     - segment ends around markers, runs of marker bytes only, markers in every lane and field
   * - ``marker_edges``
     - 134
     - 234
     - 20
     - a marker inside a CRC field and one on an FPDU start, split between runs
   * - ``hunt_starts``
     - 2,725
     - 6,450
     - 59
     - hunts that start from 6 bytes before to 5 bytes after a marker
   * - ``header_lru``
     - 243
     - 343
     - 50
     - open headers touched again, so the least recently used is not the oldest
   * - ``block_picks``
     - 3,167
     - 7,142
     - 301
     - a segment that takes three blocks at once while free and held blocks alternate
   * - ``replay_ranges``
     - 8,246
     - 24,527
     - 687
     - replays over six virtual blocks met by a segment of their own connection, while another connection takes
       the free blocks
   * - ``replay_entries``
     - 3,012
     - 6,922
     - 254
     - replays pending in all eight replay table entries at once
   * - ``freed_entry``
     - 750
     - 4,374
     - 57
     - each replay table entry freed when its replay ends, then met by its connection's next decision
   * - ``replay_drop``
     - 2,343
     - 20,948
     - 96
     - drops beyond the span around the first read of their own connection's replay, then a segment at the drop
       point
   * - ``short_runs``
     - 7,043
     - 14,555
     - 1,121
     - segments of 1 to 10 bytes nearly back to back beside a replay, under four sets of connection indexes
   * - ``shared_rows``
     - 912
     - 4,256
     - 86
     - two stored intervals that share a row, replayed one after the other
   * - ``frame_ends``
     - 451
     - 4,631
     - 167
     - data frames that end on every lane of their last beat, configuration frames cut at their last operand byte
   * - ``bounds``
     - 601
     - 701
     - 320
     - 64 regions, FPDUs at the base and at the end of each
   * - ``layouts``
     - 749
     - 849
     - 158
     - every IPv4 header length and TCP data offset, VLAN tags, IPv6
   * - ``late_faults``
     - 1,484
     - 4,926
     - 40
     - late faults in segments stored behind a hole, an FPDU length beyond the longest FPDU
   * - ``long_frame``
     - 791
     - 1,191
     - 86
     - segments in frames longer than 8,192 bytes
   * - ``late_fault_markers``
     - 488
     - 1,992
     - 30
     - late faults on connections with markers, which then hunt and synchronize again
   * - ``swap_line_rate``
     - 2,696
     - 3,188
     - 2,916
     - one swap of two segments at line rate, no drop
   * - ``swap_drain``
     - 2,312
     - 4,308
     - 2,500
     - one swap at 60% of line rate, the replay drains
   * - ``swap_pace``
     - 3,080
     - 3,972
     - 3,332
     - a swap every 12 segments at line rate, FPDUs at 3 modulo 4
   * - ``split_lengths``
     - 4,038
     - 4,578
     - 4,563
     - in-order 28-byte FPDUs at 3 modulo 4 in long segments at line rate, length fields split over rows
   * - ``last_lane_lengths``
     - 476
     - 1,016
     - 453
     - in-order 32-byte FPDUs from lane 31 at line rate, every length field split over rows
   * - ``swap_catch_up``
     - 3,080
     - 3,972
     - 3,332
     - a swap every 12 segments at line rate, FPDUs at 0 modulo 4, each replay closed at a decision
   * - ``swap_settle``
     - 3,848
     - 4,740
     - 4,164
     - one swap among 80 segments at line rate, later segments framed as they arrive
   * - ``swap_beside``
     - 1,215
     - 2,107
     - 1,304
     - a line-rate swap and a short hole fill of another connection, both entries closed at a decision
   * - ``close_train``
     - 1,304
     - 2,316
     - 1,390
     - three nearly sent entries of other connections in a row beside a line-rate connection, closes only with
       ingress room
   * - ``close_behind``
     - 110
     - 1,082
     - 127
     - two nearly sent entries closed back to back, the second while the segment let go by the first is still
       being framed
   * - ``close_short_fpdus``
     - 824
     - 1,756
     - 994
     - a try on a replay of 8-byte FPDUs beside a line-rate connection, which waits and is stored behind the
       replay (Design review, R12)
   * - ``close_short_wait``
     - 812
     - 1,744
     - 911
     - a try on a replay of 12-byte FPDUs, which waits until the bytes left fit the room and then closes
   * - ``close_short_commit``
     - 802
     - 1,734
     - 872
     - a try on a replay of 16-byte FPDUs with few enough bytes left to close at once
   * - ``swap_neighbour``
     - 3,132
     - 4,024
     - 3,246
     - a line-rate swap with a short segment of another connection behind every frame, replay reads refused by the
       stored rows, the entry closed at a decision
   * - ``swap_short``
     - 3,338
     - 4,100
     - 3,175
     - a line-rate swap of 400-byte segments, FPDUs at 1 modulo 4, each segment decided before the rows of the one
       ahead are written
   * - ``swap_short_aligned``
     - 3,338
     - 4,100
     - 3,175
     - as ``swap_short`` with FPDUs at 0 modulo 4
   * - ``close_cut``
     - 902
     - 1,664
     - none
     - a closed entry whose rows on their way are cut, latency test only
   * - ``stretch_stamps``
     - 787
     - 3,813
     - 327
     - six to nine short segments waiting behind a replay, kept out of the bench runs (Timestamps below)
   * - ``replay_joins``
     - 2,416
     - 5,666
     - 2,608
     - segments that continue a replay's last row while it runs
   * - ``extend_stamps``
     - 1,276
     - 5,108
     - 312
     - timestamps of segments stored behind a running replay
   * - ``back_to_back``
     - 854
     - 5,666
     - 397
     - decisions of one connection two or three core cycles apart on the replay entry that the first creates
   * - ``hunt_unheld``
     - 662
     - 4,452
     - 42
     - a segment framed before the hunt starts, markers that name a start before the first byte held
   * - ``hunt_no_block``
     - 1,623
     - 3,593
     - 109
     - a hunt while every block is in use, then eight hole fills
   * - ``hunt_leading``
     - 643
     - 4,433
     - 47
     - hunts that start around a marker on an FPDU's first byte, pointers of 508 modulo 512
   * - ``hunt_fill``
     - 1,764
     - 13,872
     - 561
     - hole fills while hunting, a segment stored behind the hunt that holds the synchronizing marker
   * - ``split_markers``
     - 1,142
     - 3,347
     - 59
     - marker pointers of two hunting connections split after their high byte, one between the other's parts
   * - ``cut_beat``
     - 1,084
     - 1,584
     - 135
     - FPDUs that end in beat 255 of a frame over 8,192 bytes
   * - ``header_table``
     - 140
     - 260
     - 38
     - every entry of the open-header table taken, the last one continued first, then an eviction
   * - ``untagged_splits``
     - 100
     - 320
     - 31
     - untagged headers split after 3 to 19 bytes and continued from the stored framing context
   * - ``config_rate``
     - 3,728
     - 4,528
     - 1,870
     - configuration frames back to back at line rate, every opcode and one-beat frames
   * - ``config_data_rate``
     - 1,415
     - 1,715
     - 584
     - region writes, status requests and age limits, each followed at once by a data frame, at line rate
   * - ``config_pairs``
     - 2,250
     - 3,250
     - 834
     - two-beat configuration frames, each followed at once by a data frame of three or four beats, and data right
       behind the registration, removal or hash key that it depends on
   * - ``register_pairs``
     - 1,720
     - 2,120
     - 696
     - registrations and removals of a second index, each followed at once by a data frame of six or ten beats
   * - ``register_data``
     - 1,808
     - 2,108
     - 604
     - registrations each followed at once by a data frame of the registered connection, at line rate
   * - ``flush_records``
     - 778
     - 2,198
     - 837
     - line-rate FPDU records in bursts, for record resets in the resets run

The rx cycles count every beat and every idle cycle of the case. All sixty take 312,613 rx cycles (400 us at
781.25 MHz), before the testbench adds its own waits.

workload
~~~~~~~~

Four connections (indexes 0 to 3) are registered with CRC, each with a region that covers every offset, and then
send 300 segments round robin, with no idle cycle from beat 16 on. Each segment carries 52 tagged FPDUs of ULPDU
length 20 (a 14-byte tagged header and 6 payload bytes), in a 1,456-byte payload and a 1,510-byte frame of 48 beats.

The FPDU is 28 bytes and not 26: 2 + 20 = 22 needs 2 pad bytes to reach a multiple of 4, and the CRC adds 4. Every
FPDU is a multiple of 4 bytes long, because 2 + L + pad is and the CRC and markers are 4 bytes each, so no FPDU is
26 bytes. At 28 bytes one row in 7 holds two boundaries. The case ends with a status request for group 3 (15,600
FPDU records, no CRC error, no miss). That count takes the FPDU counter past 2**14, so the answer also checks the
carry between the counter's upper bit groups.

basic
~~~~~

Five connections cover the parser and the option combinations:

* 10: IPv4 with a TCP timestamp option, CRC.
* 11: IPv4 with 8 bytes of IP options and one VLAN tag (0x8100), markers and CRC.
* 12: IPv6 behind two VLAN tags (0x88A8, then 0x8100), neither CRC nor markers.
* 13: IPv6, markers and CRC, ``rcv_nxt`` 0xFFFFF3F0, so its sequence numbers wrap.
* 14: IPv4 with an MSS option, markers without CRC.

Each sends 18 FPDUs of L = 14 to 1,018, tagged and untagged, in segments of 700 to 1,460 bytes, so FPDUs cross
segment ends. Regions are written in both ways. The FPDUs hit a region in way 0 and in way 1, hit an STag held in
both ways (way 0 is reported), miss (STag 0xF00D), fail the bounds check below the base, pass it exactly at the end
of a region whose length has bit 31 set (the bit is ignored, so one byte more fails), and pass it at a base of
0xFFFFFFFFFFFFF000 where the end lies beyond 2^64. Every ninth FPDU has a wrong CRC.

Then come a 4-byte segment in a frame padded with 0xEE, an empty ACK, a SYN and an RST with payload, an unregistered
flow and seven other frames (ARP, IPv4 UDP, two IPv4 fragments, IPv6 UDP, three VLAN tags, a TCP data offset of 4).

Five bad frames follow. Three of them test the late-fault rule on segments whose payload starts in beat 2:

* Connection 10, a keep error in beat 2, the first payload beat. Nothing of the frame is used.
* The same segment again with a last keep that is not contiguous. The first 94 payload bytes are used, which hold
  one whole FPDU (56 bytes, one record) and the start of the next. The segment is then dropped at its end, and the
  next segment of connection 10 is a CRC candidate that synchronizes it again.
* Connection 12, a frame that ends 30 bytes before its IP length. It passes the 94 payload bytes it holds (one
  record), and connection 12 synchronizes again at its next segment.

The other two are a frame that ends inside the TCP header and a frame of 8,314 bytes. Status requests for groups 1,
3, 4 and 5 close the case, each after 100 idle cycles (5 bad frames, 33 segments in order).

The hash key and the age limit are left at their defaults, because the testbench also drives this case as traffic
from a random beat around resets.

reorder
~~~~~~~

Eleven connections (20 to 30) run one scenario each, with idle time after every hole fill so that the record order
is exact:

* 21: segment 1 lost, 18 later segments stored, then the resend. 18 is the most that fits: at MSS 1,460 segment 19
  ends 27,740 bytes after the hole, segment 20 would end at 29,200, beyond the 28,672-byte span, and be dropped. No
  store drop occurs.
* 22: segments 1 and 3 lost, 17 later segments, then the two resends. This holds two intervals.
* 20: segment 1 lost, 3 later segments, then the resend.
* 23: segment 1 lost, 12 later segments, then the resend, which starts a replay of 548 rows, and right behind it two
  in-order segments of the same connection. They are stored behind the replay, in a row shared with its last bytes
  (the replay ends 8 bytes into a row), so the merge must keep the replay's bytes.
* 24: a full duplicate, a duplicate tail, a segment that overlaps the next expected byte by 800 bytes, two stored
  segments that overlap each other, and an in-order segment that covers the hole and 300 bytes of the stored
  interval.
* 25: FPDUs cut by a segment end with 0, 1 and 2 frames of connections 26 and 27 between the two parts.
* 28: a segment that ends 30,660 bytes past the next expected byte is dropped. With CRC, the next in-order segment
  starts a candidate FPDU whose CRC is correct, and the connection is synchronized again there.
* 29: as 28, but the first in-order segment after the drop starts in the middle of an FPDU, where the bytes read as
  L = 16. That candidate fails its CRC, and the connection synchronizes at the next segment.
* 30: as many stored intervals as the context holds (``OOO_INTERVALS``, 2 in the shared types) and one segment that
  would need one more, which is dropped. Without CRC and markers the connection synchronizes at the next in-order
  segment.

A status request for group 2 gives 56 stored segments, 3 dropped and 3 resynchronizations, and one for group 3 gives
169 FPDU records.

We did not generate a segment that lies beyond ``replay_start`` + 28,672 while its replay runs. It must be dropped,
and a drop discards the replay, but how much of the replay was framed before the drop depends on timing.

reorder_rate
~~~~~~~~~~~~

Connections 100 to 103 send 28-byte FPDUs at line rate, as in ``workload``. Connection 104 loses its first segment,
sends three more between them, and resends the first after the 40th segment of the others, which starts a replay of
4,368 bytes (137 rows) while the line-rate traffic goes on. The replay may use only cycles with no in-order row, so
its records interleave with the others in an order that depends on timing, and the plan carries ``order connection``.
A status request for group 0 closes the case and must show no ingress overflow.

markers_crc
~~~~~~~~~~~

Connection 40 has markers and CRC, with ``marker_ref`` 200 bytes before ``rcv_nxt`` so that markers fall at every
offset in an FPDU. It sends FPDUs of L = 490 to 8,000 in 1,460-byte segments, and two of them have a wrong CRC.

Connections 41 (markers only) and 42 (markers and CRC) send FPDUs of L = 502, so that each takes 512 stream bytes
with one marker, 100 bytes after its start (``marker_ref`` = ``rcv_nxt`` + 100, pointer always 100). After four
segments each loses about 30 KB: a 1,000-byte segment beyond the span is dropped and the connection starts hunting
at its end.

* For 41 the hunt starts 508 bytes into an FPDU. The first marker lies 104 bytes on and points at the next FPDU,
  which starts after the hunt start, so the connection is synchronized there and two FPDUs are framed again from the
  store.
* For 42 the hunt starts 50 bytes into an FPDU. The first marker points back to a start before the hunt start, so
  its bytes are released, and the connection is synchronized at the next marker. One FPDU comes from the store.

Each connection then sends five more segments.

Connections 43 (markers and CRC), 44 (markers only) and 45 (markers and CRC) repeat these hunts with the marker
pointer split while hunting. Their markers lie 300 bytes into each FPDU, so the high pointer byte is 1 (it is 0
for 41 and 42):

* 43 starts hunting 400 bytes into an FPDU and synchronizes at the first marker, 412 bytes on. Its
  ``marker_ref`` is at lane 29 of a row, so the high pointer byte of every marker ends a row and the low byte
  starts the next.
* 44 is hunted as 43, and its first segment after the drop ends 3 bytes into the first marker, so the high
  pointer byte must be held at a run end until the next segment brings the low byte.
* 45 starts hunting 50 bytes into an FPDU, as 42. Its first segment after the drop ends 3 bytes into the marker
  that is released, and its second ends 3 bytes into the marker that synchronizes it.

Group 2 shows 8 stored (the held hunt segments), 5 dropped and 5 resynchronizations, and group 3 shows 141 FPDU
records and 2 CRC errors.

headers
~~~~~~~

Connections 50 to 53 take turns: each sends an FPDU and then the start of a second one, cut after 1 to 15 bytes of a
tagged header (16 bytes with the length field) or 1 to 19 bytes of an untagged one (20 bytes), and the rest follows
after a frame of another of the four. At most four headers are open at once.

Connections 60 to 68 then each send the first 7 bytes of a tagged FPDU, which leaves nine headers open. The ninth
evicts the least recently used, that of connection 60, so its record has the header-lost bit with T, L, the opcode
and the region fields at 0, and ``header_losses`` is 1. The eight others are complete.

Connections 70 to 74 send eight FPDUs of 2,000 bytes each (L = 1,994) in 1,460-byte segments, interleaved A B C D E
A, and every FPDU gets its record. Their segment ends never fall inside a header.

Three further parts follow, each without idle time unless given:

* CRC cuts. Connections 50 to 53 each cut an FPDU 0 to 3 bytes into its CRC, so that four CRC fields are open at
  once, and send the rest in another order. The ULPDU lengths are random (L = 20 to 159), so the cut falls in
  every lane of a row. In the last two of eight rounds one more segment of a single CRC byte comes between the
  two parts, which cuts the field across three runs.
* Short runs. Connections 70 to 74 and 50 to 53 send six small FPDUs each in segments of 1 to 10 bytes, which
  are two-beat frames. Three segments of each connection come in a row, then two connections alternate, then
  three, then all nine in turn. A run then often follows the previous run of its own connection while that
  framing write-back is still pending, and the context reads and write-backs of several connections overlap.
* Segments that advance nothing. Each of the nine connections sends an empty ACK, a SYN and an RST with a few
  payload bytes, each right behind a data segment of the connection before it. None of them may move its
  next expected byte, so its next segment must still be framed at once.
* Stored segments. Connections 60 to 65 each lose their first segment and send two more and a rest, which are
  stored, with an in-order segment of one of 70 to 74 after each. The holes are then filled one by one after
  300 idle cycles, and every fill is followed, once its replay is finished, by one more in-order segment.

Status requests for groups 3 and 4 close the case (277 FPDU records, 1 header loss).

config
~~~~~~

Connection 5 is registered, and a hash key frame right behind it is refused (3). Connection 5 is removed, and a
hash key frame right behind the removal sets the key to 0x1234ABCD. The key check must therefore wait for the frames
ahead of it in the configuration pipeline. Then 256 random tuples (30% IPv6, some with
markers) are registered at the indexes of a random permutation, and every one is accepted. Each of them then sends
one segment with one small untagged FPDU, so that every entry of the connection CAM matches once and gives a record.
Then come, in order:

* a new tuple on index 7, refused as index in use (1);
* a hash key change, refused (3);
* remove 9 (done), remove 9 again, refused as not registered (5);
* on index 9, a tuple with the ports changed so that its tag equals that of index 3, refused as tag in use (2);
* an unknown opcode, version 2, a register frame of 40 bytes, and status group 6, each malformed (4);
* frames of one beat without Ethernet padding: status requests for groups 2 and 3 (the second behind a VLAN tag),
  remove 9 (5), a hash key change (3) and a status request of 3 body bytes (4);
* a status request with a body of 100 bytes and a remove of 9 with 65, whose bytes after the operands are ignored;
* an age limit write and six region writes in both ways, then one clear.

The last part runs 21 times, for gaps of 0 to 20 idle cycles. A segment of connection 17 is sent, then after the gap
a remove of index 17, then another segment of the same tuple, which must count as unregistered, then the
registration again. Then a tagged segment is sent, after the gap its region is written (cleared on odd gaps,
shortened to 16 bytes on even gaps, so that the bounds check fails), and another segment must see the new entry.
The entry is then restored. Status requests for groups 0, 1 and 5 close the case (21 unregistered, 13 refusals).

The colliding tuple is found by linear algebra. For tuples of one length the tag is an affine function of the
tuple bits over GF(2), so we take the tag change of each of the 32 port bits and find a combination that changes
nothing.

aging
~~~~~

The age limit is set to 2 (2,048 core cycles). Connections 80 to 87 each store one segment behind a hole, in one
4 KB block each, which fills the store. Connection 88 then finds no block and its segment is dropped. After 2,200
idle cycles, connections 81 to 87 write their blocks again, and a new segment of 88 takes the block of 80, the only
one past its age. Connection 80 then fills its hole. Its decision finds the block gone, so its stored data is
discarded, the filling segment is not framed, ``rcv_nxt`` moves to that segment's end and it resynchronizes. None of
the bytes of 88 reach its framer. Connection 80 then sends its lost piece again, which starts on an FPDU boundary,
and the CRC candidate there synchronizes it (four records). Connection 88 fills its own hole and gets its records,
three of them replayed. Group 2 shows 16 stored, 1 dropped and 2 resynchronizations.

backpressure
~~~~~~~~~~~~

Four connections send 28-byte FPDUs at line rate for 28 segments. ``rec_tready`` goes low at beat 249 for 200
``rec_clk`` cycles. One segment later a region write and a status request for group 3 follow. In those 200 ns about
170 FPDU records are produced, and the egress FIFO takes 120 of them before it keeps its last 8 entries for answers,
so about 50 are dropped. The plan allows drops and asks for at least 10. Group 3 counts records produced whether
written or dropped, so its values are exact here. ``records_dropped`` depends on the testbench timing, so the case
does not ask for it. The testbench instead sends a status request for group 4 after the case and checks that
``records_dropped`` equals the number of FPDU records that it found missing at the port.

aging_hunt
~~~~~~~~~~

The age limit is set to 2. Connection 96 (markers) drops a segment that ends 1,500 bytes into an FPDU of 6,000
bytes, and its next segment, all of it inside that FPDU, is held while it hunts. Every marker in it points back to
the FPDU start, before the hunt start, so the hunt goes on and its block stays. After 2,300 idle cycles that block
is past the age limit, and connections 97 to 103 take the other seven blocks with one segment each behind a hole.
Connection 104 then needs a block. The only one past the limit is held by the hunt, which may not lose it, so the
segment is dropped. The seven connections fill their holes, and connection 96 hunts on to the end of the long FPDU
and synchronizes at the next marker.

aging_merge
~~~~~~~~~~~

The age limit is set to 2. Connection 105 stores 1,000 bytes behind a hole, and after 2,300 idle cycles a segment
of 10 bytes that shares the last row of them, so that its block is written only by a read, merge and write of that
row. Connections 106 to 112 then take the other seven blocks, and connection 113 needs one. The block of 105 was
written less than 800 core cycles before, so no block is past the limit and the segment of 113 is dropped.

aging_holds
~~~~~~~~~~~

The age limit is set to 2. In each of eight rounds, eight connections with markers and without CRC drop a segment
beyond the span, one after the other. Each then holds one block with a segment that lies inside an FPDU of 6,000
bytes, which gives its hunt a replay table entry, and whose markers point back before the hunt start, so no hunt
ends. After 2,300 idle cycles all eight blocks are past the limit, and a ninth connection
needs a block. Every block is held by a hunt, so its segment is dropped. The hunting connections are then removed.
The held segments come in an order that turns by one each round. Each takes the lowest free entry and the lowest
free block, so entry i holds block i in every round, and the turn changes only which connection holds them. The connection indexes run from 64 to 135. The case writes no FPDU record, and its
status answers show 64 stored segments, 72 dropped and 72 resynchronizations.

replays
~~~~~~~

Each scenario stores 2,500 bytes behind a lost segment of 100 bytes, in a range that crosses a block boundary, and
then fills the hole. While the replay of that range runs, the same connection stores a segment of 100 bytes in the
next virtual block, behind a new hole. The decision for that segment must keep both blocks of the replay, so a
block that the decision frees too early is found missing when the replay reads it. Two scenarios run at once, with
three blocks each, and the connections are removed after their replays.

The case runs 64 scenarios, so that a replay ends in each of the eight virtual blocks. Eight connections with markers
are first made to hunt (each sends one segment 40,000 bytes ahead, which is dropped), and two of them are removed
and registered again for each round. A hunt that holds no data takes no replay table entry, and a replay takes the
lowest free entry, so the replays of every round use entries 0 and 1, and entries 2 to 7 see no replay in it.
The replays of a round overlap in time, so the plan carries ``order connection``.

The eight hunting connections then end their hunts, four at a time, since each holds two blocks until its release.
Their FPDUs take 512 stream bytes with a marker 100 bytes in, and each dropped segment ends 50 bytes into an FPDU
and 20 bytes before a block boundary. The next segment's first marker therefore points before the hunt start, its
release frees the block that held the first 20 bytes, and the marker after it synchronizes the connection, which
replays the rest of the segment from its own entry.

Last, connection 90 stores three segments behind a hole and is removed, and a new tuple is registered at index 90.
The removed tuple's resent hole counts as unregistered. Connection 91 then loses 100 bytes that end one byte before a
block boundary and stores the next 28,572 bytes, which lie in all eight blocks, so a block left behind by the
removal would drop its last segment. Its fill starts a replay of 893 rows.

marker_cuts
~~~~~~~~~~~

Six connections with markers (one without CRC, one over IPv6) send FPDUs of 16 to 700 bytes with 10% wrong CRCs.
Their markers lie in lanes 3, 10, 17, 28, 29 and 30 of a row, so markers also cross rows. The connections take turns,
and each segment ends from 6 bytes before to 6 bytes after a marker, so that markers fall in length fields, headers,
pads and CRC fields and are split between runs at every byte. Then each connection sends a segment that ends at a
marker and segments of 4, 1 + 3, 2 + 2, 3 + 1 and 1 + 1 + 1 + 1 bytes from it, so that runs hold marker bytes only.

marker_edges
~~~~~~~~~~~~

Two placements that marker_cuts met first get a case of their own. Connection 200 ends a segment one byte into a
marker that lies between the first and second byte of a CRC field, in lanes 30 to 1 of a row, so the marker is not
covered by the CRC. Connection 201 sends a marker on an FPDU's first byte, which the CRC covers, as segments of one
and three bytes. Each connection's runs have the other's between them, so the framing state of the split marker goes
through the context.

hunt_starts
~~~~~~~~~~~

Connections 230 to 241 (markers, every other one with CRC) each have their own marker base and send FPDUs of 200 to
2,000 bytes. Each sends one segment, drops one that ends 30,000 bytes on, from 6 bytes before to 5 bytes after a
marker (one offset per connection), and then three segments while it hunts. The markers that a hunt reads have
pointers up to 2,000, so their high bytes differ. Three connections hunt at a time, since each holds blocks until it
synchronizes.

header_lru
~~~~~~~~~~

Connections 210 to 217 leave tagged headers open after 5 bytes. Connections 210 and 212 then touch theirs with 3
more bytes, so 218 evicts 211, the least recently used, and not 210, the oldest. 213 is touched and 219 evicts 214.
216 completes its header and frees its entry, 220 takes that entry, and 221 evicts 215. The evicted FPDUs of 211,
214 and 215 get the header-lost bit, and ``header_losses`` is 3.

block_picks
~~~~~~~~~~~

Eight connections each store a segment behind a hole, which gives them the eight blocks in order. Every other one
then fills its hole, and its replay frees its block, so the free blocks alternate with blocks that hold stored data.
A ninth connection stores a segment of 4,116 bytes that crosses two block boundaries and takes three blocks at once,
and the other four connections then fill their holes and must get their own data back. The case runs three times:
with the even blocks free, the odd ones, and the even ones again with new connections.

replay_ranges
~~~~~~~~~~~~~

Each of eight scenarios stores 20,440 bytes behind a lost segment of 100 bytes, which puts the stored range in six
virtual blocks, and then fills the hole. Right behind the resend, the same connection sends the next in-order
segment, which joins the replay, and its decision must keep every block of the replay range. Another connection
then stores three segments behind a hole of its own, in the two blocks that are free. A block of the range that was
freed too early would be free as well, and the other connection could take it and overwrite bytes that the replay
has not read yet. The range starts in virtual block 0 in the first scenario and one block further in each
next one, so that every block of a replay range is kept at every distance from its first block.

replay_entries
~~~~~~~~~~~~~~

Eight connections each store 3,700 bytes behind a hole of 100 bytes, which takes one block each and fills the
store, and then fill their holes one right after the other. A replay is then pending in every replay table entry at
once, and each fill is followed by an in-order segment of 90 bytes that joins its replay in the same block. After
the replays every connection sends one more segment, and all eight are removed. The second round fills the holes
in the opposite order.

freed_entry
~~~~~~~~~~~

In round k of eight, connections 0x70 to 0x70 + k (CRC) each store 300 bytes behind a hole of 100 bytes and fill
their holes back to back, so that the last of them takes replay table entry k. Once every replay has ended, that
connection sends its next 400 bytes in order, as its first decision since the fill. The entry is free by then, so the
segment must be framed at once and not taken as a replay.

replay_drop
~~~~~~~~~~~

Connections 0x48 to 0x4B (CRC, age limit 0) take 12 rounds each. In a round at ``rcv_nxt`` r, the connection stores
[r + f + m, r + f + m + l) and then [r + f, r + f + m), with f of 60 to 300, m of 100 to 300 and l of 100 to 400
bytes, and fills the hole [r, r + f) after 40 idle cycles, which starts the replay of both. A 200-byte segment that
ends at an FPDU start e, more than 28,672 bytes beyond r + f + m + l, follows 0 to 2 idle cycles after the fill and
is dropped. The gaps and hole sizes move its decision over the core cycles around the replay's first pick. After 300
idle cycles an in-order segment of 300 to 600 bytes starts at e. It must start a CRC candidate that holds, and its
FPDUs get records. One FPDU covers each round's hole and stored bytes and runs on past them, so the replay completes
no FPDU and its progress at the drop changes no record. A pick made in the cycle of the drop would read the freed
blocks from its old copy of the entry, and the connection would then drop the segment at e as one whose block was
taken. Group 2 shows 96 stored segments, 48 dropped and 48 resynchronizations.

short_runs
~~~~~~~~~~

Six connections send 500 segments of 1 to 10 bytes, mostly round robin, in frames of two beats with at most one
idle cycle between them, while a seventh connection replays a hole of 17,520 bytes. The FPDUs are tagged with
ULPDU lengths of 20 to 40, so a row never holds more than one FPDU boundary and the ingress FIFO keeps up. Every
segment is a run of one row, so framing contexts are read and written back at nearly one run per cycle, and a
connection's next run often starts while the write-back of its last one still waits. The case has four parts, with
connection indexes 0x79 to 0x7E, 0x81 to 0x86, then 0x0F, 0xF0, 0x33, 0xCC, 0x55 and 0xAA, then 0x3C, 0xC3, 0x66,
0x99, 0x5A and 0xA5, so that every bit of an index is 0 for some connections and 1 for others. The plan carries
``order connection``, and the status answer for group 0 must show no ingress overflow.

shared_rows
~~~~~~~~~~~

Each of eight connections stores two intervals that share a row. The first ends in the row and the second starts in
it behind a hole of two bytes, in lane 4 or lane 16. The second interval is stored first, so the first one's last
row is read, merged and written. The first hole is then filled, and the replay of the first interval reads the
shared row. After that replay the second hole is filled, and the bytes of the second interval in the shared row
must still be there for its own replay. The shared row lies in each bank pair once with the second interval in
lane 4 and once in lane 16.

frame_ends
~~~~~~~~~~

Connections 230 to 232, behind 0, 1 and 2 VLAN tags, send segments of 1 to 96 bytes, so that their frames end on
every lane of the last beat. Frames of 60 bytes and more carry no Ethernet padding, so the IP total length ends
exactly at the frame end, and a byte count of the last beat that comes out one short cuts the segment. Then come
configuration frames without padding for remove, status, age limit, hash key, region write and register, behind
0, 1 and 2 VLAN tags, each ending at the last byte of its operands (accepted or refused by its own rule) and once
one byte before it (malformed, 4). Status requests with 0 to 31 ignored bytes after the operand end on every lane.
Status requests for groups 3 and 5 close the case (90 FPDU records, 77 configuration frames, 24 refusals).

bounds
~~~~~~

64 regions are written with random STags, 32 in each way, at distinct indexes. The bases are powers of two less
a part of the length, all-ones values with random low bits, or random, so that the sum of base and length carries
into every bit up to the 65th. A quarter of the lengths have bit 31 set, which is ignored. Each region gets four
tagged FPDUs of 0 to 39 payload bytes: at the base, one byte below it, ending exactly at the region end, and one
byte beyond it, so each bounds check passes or fails by one byte (127 pass of 254).

layouts
~~~~~~~

Connection 171 (IPv4) sends one segment for each IPv4 header length from 5 to 15 words with each TCP data offset
from 5 to 15, with random option bytes, behind 0, 1 or 2 VLAN tags in turn. Connection 172 (IPv6, markers and CRC)
sends three segments for each data offset. Every segment carries part of an MPA stream, so each layout that the
parser gets wrong shows in the records.

late_faults
~~~~~~~~~~~

Connections 180 (CRC), 181 (neither) and 183 (CRC) each send a segment, lose the next 1,000 bytes, and send a
segment behind the hole that is cut by a late fault: a keep error in beat 20 (180), a frame that ends 200 bytes
before its IP length (181), and a keep error in beat 3, the first beat after the payload starts (183). The cut
segment is treated as dropped, so ``rcv_nxt`` moves to its end. The resent hole then lies wholly before ``rcv_nxt``
and is a duplicate, and the next segments synchronize the connection again.

Connections 188 (CRC) and 189 (neither) then each store a segment behind a hole of 700 bytes, and their next
segments, also stored, are cut by keep errors in beat 10 one right after the other. Each connection must drop its
own stored data and move ``rcv_nxt`` to the end of its own cut segment.

Connection 187 (CRC) then sends an FPDU whose length field reads 65,535. With its pad and CRC it would end 65,544
bytes on, beyond the longest FPDU, so the connection loses synchronization at the length field, and the CRC
candidate at its next segment synchronizes it again.

long_frame
~~~~~~~~~~

Connections 186 and 187 each send a segment and then one in a frame of 8,204 or 8,354 bytes, which is cut after
8,192 bytes. The payload before the cut is framed (beats 0 to 255), the segment is then treated as dropped, and the
connection synchronizes again at the CRC candidate of its next segment.

late_fault_markers
~~~~~~~~~~~~~~~~~~

Connections 184 (markers and CRC) and 185 (markers) each get a keep error in beat 20 of a segment, an in-order one
for 184 and one stored behind a hole for 185. Each then sends three segments that hold markers, and must hunt from
the end of the cut segment, hold those segments and synchronize at the first marker that points at or after the
hunt start. The RTL failed this case until 8b01b43, so it was kept out of the bench list, as marker_edges and
long_frame were until e2b7be5 and 0a3e02b. All three are now in the twelfth run.

swap_line_rate
~~~~~~~~~~~~~~

Connection 0x44 (CRC) sends 56 segments of 1,456 bytes, each with 52 tagged FPDUs of 28 bytes (L = 22), in frames
of 48 beats with no idle cycle between them, and segments 4 and 5 come in the opposite order. The replay of segment
5 must be paid for by the spare core cycles, so no segment may be dropped and every FPDU gets its record with a
correct CRC. The capture never idles until the end, so the replayed bit of every record from segment 6 on is free.
Those segments carry the timestamp of segment 4, which filled the hole, so their records are the same whether they
joined the replay or not. Group 2 must show 0 dropped and 0 resynchronizations.

The case is 56 segments long, about the shortest length at which a replay that kept taking the connection's
line-rate segments would grow beyond the span, so that a segment would be dropped with the stored data. Its FPDUs
start at 3 modulo 4. The plan sets ``stored_limit`` to 9, as for swap_settle. While the replay FIFO held three rows,
the reads that the store refused cost the replay what it gained on each segment, no decision found the entry within
1,024 bytes of its stop, and 51 segments went through the store. With five rows the bench counts 6.

swap_drain
~~~~~~~~~~

The same stream at 60% of line rate (32 idle cycles after each frame), 48 segments, with segments 4 and 5 swapped.
The replayed bit is free for segments 6 to 11 only, while the replay may still run by the model's bound, and every
later segment must be framed as it arrives. The plan sets ``stored_limit`` to 4, which comes from the drain figures
of the specification: at 60% of line rate the in-order rows take 536 M of the 976.6 M core cycles per second, so
the replay of one segment (1,456 / 28 = 52 cycles) drains in 0.12 us, or 92 rx cycles, while a segment comes every
80 rx cycles. The swapped segment and the segments that arrive within twice that time make 4. The first eight
segments after the fill carry its timestamp, and the later ones their own.

swap_pace
~~~~~~~~~

Connection 0x4C (CRC) sends 64 segments of 1,456 bytes of 28-byte tagged FPDUs with no idle cycle between frames.
Its first byte is in lane 3, so every FPDU starts at 3 modulo 4. Segments 4 and 5 come in the opposite order, and
so does the pair 12 segments later, five swaps in all. Every segment carries its own timestamp, so the records can
be matched to their frames for latency. The records do not depend on when each replay ends, since the model gives
a free replayed bit to every segment that may meet a running replay, fills included. The plan sets
``stored_limit`` to 45: the specification has a replay of one segment worked off within about 8 segments, so each
swap may store the swapped segment and 8 behind it. The registration comes after 400 idle cycles, because the
latency test loses a frame that comes right after its reset.

The RTL stored 59 of the 64 segments while the framer spent a pass on each split length field and no replay entry
could be closed at a decision. It stores 25 with both mends, and the case is in the ``reorder_rate`` run.

split_lengths
~~~~~~~~~~~~~

Connection 0x4D (CRC) sends 16 segments of 7,980 bytes in frames of 8,034 bytes (252 beats) with no idle cycle
between them, each with 285 tagged FPDUs of 28 bytes (L = 22). Its first byte is in lane 3, and the segments start
at every lane of 3 modulo 4 in turn. One FPDU start in eight lies at the last byte of a row, so its length field
ends in the next row. A frame takes 315 core cycles at line rate and its segment 286 framer cycles (Main sizes and
margins), so its 35 or 36 split length fields must not cost a cycle each, or the ingress FIFO overflows and frames
are cut. Every record must match the model's.

last_lane_lengths
~~~~~~~~~~~~~~~~~

Connection 0x4E (CRC) sends 10 segments of 1,440 bytes with 45 tagged FPDUs of 32 bytes (L = 26) each, with no idle
cycle between frames. Its first byte is in lane 31, so every FPDU starts at the last byte of a row and its length
field ends in the next row. A row takes one pass only if the next row's first byte is joined to it, in the tail byte
for a full row, and two passes a row overflow the ingress FIFO within the first segments. Every record must match
the model's.

swap_catch_up
~~~~~~~~~~~~~

The stream of swap_pace with its first byte in lane 0, so every FPDU starts at 0 modulo 4. Each swap leaves a replay
that the connection's own segments must work off, and a decision must then close the entry, so that the segments
up to the next swap are framed as they arrive. The plan keeps ``stored_limit`` at 45, as for swap_pace. The RTL
stored 55 segments before entries could be closed, 30 with the close and a replay FIFO of three rows, and 25 with
five rows.

swap_settle
~~~~~~~~~~~

Connection 0x4C (CRC) sends 80 segments of 1,456 bytes of 28-byte FPDUs from lane 2, back to back, with segments 4 and
5 swapped. The replay of segment 5 must be closed at a decision within a few segments, after which the connection is
framed as it arrives. The plan sets ``stored_limit`` to 9 (the swapped segment and 8 behind it, as for swap_pace) and
``timed_from_segment`` to 20 for the latency test, which then fails on any replayed record of segment 20 or later
(counted from 0 in the order sent) and times every record there against the 22 cycles. The records of the segment
that closes the entry wait for its last rows and are timed apart (specification, Main sizes and margins). Before
entries could be closed the RTL stored 75 segments, and the latency test found 3,120 replayed records from segment 20
on and none in order. With the close, the bench counts 5 stored segments and the latency test 6, because its clock
phase closes the entry one segment later.

swap_beside
~~~~~~~~~~~

Connection 0x4C sends 24 segments of the swap_settle stream, and connection 0x4D first stores 608 bytes ahead of a
hole. 0x4D fills the hole with 392 bytes in front of 0x4C's segment 9 and then sends two segments of 224 bytes at its
``rcv_nxt``, one after each of the next two segments of 0x4C. 0x4C's entry must be closed while 0x4D's entry is still
in the table, and 0x4D's entry is then closed in turn. The plan allows 11 stored segments (the swapped segment and 8
behind it, the segment stored ahead of the hole and the first segment of 0x4D, which meets 0x4C's replay in the
engine) and takes the records in connection order. Before entries could be closed the RTL stored 22 segments. The
latency test, run on it by hand, finds both closes (24 and 33 cycles) and an ingress FIFO peak of 44 beats, because
the second hold comes before the FIFO has drained from the first.

close_train
~~~~~~~~~~~

Connection 0x40 (CRC) sends 24 segments of 1,456 bytes of 28-byte FPDUs from lane 2, back to back. Connections 0x41
to 0x43 each store 1,008 bytes ahead of a 28-byte hole first. After segment 6 of 0x40, each of them in turn fills its
hole, lets one segment of 0x40 pass and sends a segment of 224 bytes at its ``rcv_nxt``, so each finds its entry
nearly sent and written to its stop. Every record must match the model's, and the overflow counters of the status
answers must stay at zero. The records are taken in connection order, and the replayed bits of the segments that
may meet a replay are free, so a segment may be closed or stored behind its replay.

When every such segment closed its entry, the three holds (34, 37 and 38 cycles) came one after another, the FIFO
reached 64 beats and the capture input cut a frame of 0x40, so 33 records were missing and both overflow counters
stood at 1. With the room test only the first close is armed, 5 segments go through the store, and the latency
test, run on the case by hand, finds an ingress peak of 31 beats since a try waits for its bytes left to fit the
room (32 before). It also finds records up to 53 cycles after the core input register, so the case is not in the
latency test's list.

close_short_fpdus, close_short_wait and close_short_commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Connection 0x40 (CRC) sends 16 segments of 1,456 bytes of 28-byte FPDUs from lane 2, back to back. Connection 0x41
(CRC) first stores FPDUs shorter than 28 bytes ahead of a 28-byte hole, fills the hole behind segment 6 of 0x40 and
sends 224 bytes at its ``rcv_nxt`` behind segment 7, so that this segment tries to close a nearly sent entry. The
three cases differ in the FPDUs of 0x41 and the bytes stored ahead:

.. list-table::
   :header-rows: 1

   * - Case
     - FPDU bytes
     - Stored ahead
     - Try
   * - ``close_short_fpdus``
     - 8
     - 1,008
     - waits and is stored behind the replay
   * - ``close_short_wait``
     - 12
     - 640
     - waits until the bytes left fit the room, then closes
   * - ``close_short_commit``
     - 16
     - 320
     - closes after one cycle

Every record must match the model's and the overflow counters must stay at zero. The records are taken in
connection order, and the replayed bits of 0x41's last segment are free. Before a try waited, ``close_short_fpdus``
closed the entry with 972 bytes left, the hold lasted 106 cycles, the ingress FIFO overflowed and 346 of 994 records
were missing. The two other cases passed on that RTL as well, and they are kept for the wait that ends in a close.
The latency test, run on them by hand, finds ingress peaks of 40, 50 and 21 beats.

swap_neighbour
~~~~~~~~~~~~~~

Connection 0x58 (CRC) sends 60 segments of 1,456 bytes of 28-byte FPDUs back to back, with segments 10 and 11
swapped, and connection 0x59 (CRC) sends a segment of two 28-byte FPDUs right behind each of its frames. While 0x58
replays, its own segments are written to the store at line rate, and the store refuses the replay reads that meet
a pair held by these writes. The replay must still be worked off and its entry closed at a decision. The plan sets
``stored_limit`` to 9, as for swap_settle, and ``timed_from_segment`` to 62, which is segment 31 of 0x58 and 20
segments after the swap. The records are taken in connection order.

With a replay FIFO of three rows, nearly every refused read left the FIFO empty for a cycle, and the entry stayed
about 1,300 bytes short of its stop at every decision after the first, so it was never closed. The bench counted 49
stored segments, and the latency test found 1,508 replayed records from data frame 62 on. With five rows the bench
counts 6 stored segments, and the latency test times 1,566 records from frame 62 on at 20 cycles at most. The held
segment's records take up to 60 cycles and those of the next 12 segments of 0x58 up to 26, which is why the timed
records start at frame 62 (specification, Main sizes and margins). The case is in the latency test's list.

swap_short and swap_short_aligned
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Connection 0x60 (CRC) sends 222 segments of 400 bytes of 28-byte FPDUs back to back, in frames of 15 beats, with
segments 20 and 21 swapped. Its first byte is f94c9bc1 in ``swap_short`` and ae19cc34 in ``swap_short_aligned``, so
its FPDUs start at 1 and 0 modulo 4. A frame takes about 19 core cycles, so each segment is looked up while the last
rows of the segment before it are still on their way to the store. The replay of segment 21 must be closed within a
few segments all the same. The plan sets ``stored_limit`` to 4 and ``timed_from_segment`` to 40, which is 19
segments after the swap. The first segment comes 42 idle cycles after the region write, so that the latency test's
clock phase meets the late rows as well.

While the close test waited for every byte up to the stop to be written, the last row of the segment ahead was
written after each lookup, so no segment closed the entry. The bench counted 201 stored segments in each case, and
the latency test found 2,600 replayed records from frame 40 on and none in order. With the rows on their way
counted as written, the bench counts 2 stored segments in each case, and the latency test times the 2,600 records
from frame 40 on at 20 cycles at most. Both cases are in the latency test's list.

The model refuses a late fault behind a replay, so no bench case reaches the discard of a closed entry whose rows
on their way turn out cut. We ran the latency testbench by hand on streams built from these two cases:

* With a ``cap_tkeep`` error in one of the last four beats of segment 22 or 23 and the first segment 40 to 47 idle
  cycles after the region write (128 streams), no cut row was seen while an entry was closed.
* With segment 22 shortened to 20 to 250 bytes and a ``cap_tkeep`` error in its last or second-last beat (192
  streams), 12 streams closed the entry before the cut row was seen, and the entry was discarded.

Every stream took each descriptor up to the last status request. With the discard taken out of the RTL, the same 12
streams kept the entry closed for good, no descriptor was taken after the close, and the ingress FIFO reached 64
beats. ``close_cut`` (below) keeps one of them, with shorter segments after the cut.

close_cut
~~~~~~~~~

The ``swap_short`` stream with segment 22 shortened to 48 bytes and a ``cap_tkeep`` error in its last beat, and 40
segments of 392 bytes after it, so that every segment from 23 on starts on an FPDU. At the latency test's clock phase
the cut row of segment 22 leaves the row stage in the cycle after segment 23 is looked up, and segment 23 then
closes the entry, so the closed entry must be discarded for the held segment to go on. The stream has no records and
runs in the latency test alone, with ``timed_from_segment`` at 40. With the discard, the held segment follows the
``CMD_RESYNC`` at the end of segment 22, the connection is synchronized again at its first byte, and the test times
322 records from frame 40 on at 19 cycles at most. On a copy of the RTL without the discard no descriptor was taken
after the close, the ingress FIFO reached 64 beats and no record came from frame 40 on.

On the RTL before the close counted rows on their way, segment 23 was stored behind the replay, and the replay sent
ten rows of bytes before segment 22 into the framer stream after the ``CMD_RESYNC`` at its end. The latency test
found no record from frame 40 on.

replay_joins
~~~~~~~~~~~~

Connections 0x48 to 0x4C (CRC) each send segments 0, 1, 2, 4, 3, 5, 6, 7, 8 and 9 of 1,456 bytes with 28-byte FPDUs,
12 to 20 idle cycles apart, so segment 3 fills the hole and 5 to 7 arrive while segment 4 replays. ``rcv_nxt`` is 4
bytes further into a row for each connection, so segment 4 ends in lanes 0 to 16. The replay reaches the row that
holds the end of segment 4 while segment 5 is being stored into the rest of that row, and each FPDU around that row
must still get its own end and a correct CRC. The segments after the fill carry its timestamp, and their replayed
bits are free, so that only the framing is judged. Whether the row is read before segment 5 completes depends on
the idle gaps, so not every connection meets it.

extend_stamps
~~~~~~~~~~~~~

Connections 0x50 to 0x54 (CRC) each store three segments of 1,456 bytes (B) behind a hole of 200 bytes, fill the
hole (A), and send the next segment (X) 0 to 4 idle cycles behind A with its own timestamp. X surely arrives while
the 137-row replay of B runs, so it is stored behind the replay. The FPDUs that end in B carry the timestamp of A,
and those that end in X carry the timestamp of X.

back_to_back
~~~~~~~~~~~~

Connections 0x60 to 0x67 (CRC, FPDUs of 28 to 100 bytes) each store a segment of 1,456 bytes behind a hole of 8
bytes, fill the hole, and send three 8-byte segments right behind the fill. Every one of these frames is two beats,
so the four decisions of a connection come two or three core cycles apart. Where the gap is two cycles, the entry
lookup of the second decision at stage 3 misses the replay entry that the fill created in that same cycle, and stage
A must take the result of the decision before it instead. Otherwise the first follower is decided as if its
connection had no replay entry, and FPDU records go missing or get wrong ends and CRC results. The idle gap before
each fill is 40 to 43 cycles, so that the fills meet both phases of the clocks, and four of the eight connections
reach the two-cycle gap, both alone and in its bench run.

hunt_unheld
~~~~~~~~~~~

Connections 0x58 (markers and CRC), 0x59 (markers) and 0x5A (markers and CRC) each send a segment of 8 bytes that
ends at an FPDU start e beyond the span, which is dropped. A = [e, e + 64) follows with no idle cycle, so it is
decided before the hunt starts and is not held. B = [e + 64, e + 1464) comes 40 idle cycles later and holds markers
that name e, where an FPDU of 1,400 bytes starts. That start lies before the first byte held, so those markers are
released, and the connection synchronizes at the next marker, which names the FPDU after it. The FPDU at e gets no
record. Further segments follow once each replay is finished.

hunt_no_block
~~~~~~~~~~~~~

Connections 0x60 to 0x67 (CRC) each store one segment behind a hole of 200 bytes, which takes all eight blocks (the
age limit is 0). Connection 0x68 (markers and CRC) then drops a segment beyond the span and sends 12 segments of
400 to 700 bytes while no block is free, so it holds nothing and takes no replay table entry. The eight connections
then fill their holes one after another, and every one of them must replay its data. Once the replays are
finished, connection 0x68 holds its next segment and synchronizes. Group 2 shows 9 stored segments, 1 dropped and
1 resynchronization, all of them those of connection 0x68's loss.

hunt_leading
~~~~~~~~~~~~

Connections 0x70 (markers and CRC), 0x71 (markers) and 0x72 (markers and CRC) each build an FPDU of L = 1,400 that
starts on a marker position s, 32 KB into the stream. Its later markers at s + 512 and s + 1024 carry pointers 508
and 1,020, which name its length field at s + 4. A segment of 8 bytes beyond the span is dropped, and it ends at s - 4
for 0x70, s + 2 for 0x71 and s + 4 for 0x72. 0x70 reads the leading marker first (pointer 0) and synchronizes at s.
0x71 and 0x72 first read the marker at s + 512, which names s, before the first byte held. It is released, as is the
one at s + 1024, and the connections synchronize at the next FPDU, 1,420 bytes after s, so the FPDU at s gets no
record. A block that took m - p as the start would synchronize 0x71 and 0x72 on the length field and frame the FPDU
at s without its leading marker. For 0x72, s + 512 is a multiple of 65,536, so the start named from that marker
takes a borrow from sequence bit 16.

hunt_fill
~~~~~~~~~

Connection 0x74 (markers and CRC) sends FPDUs of L = 20 to 100 in eight rounds. In each round a segment beyond the
span is dropped. It ends at e, 8 to 40 bytes after a marker m, so the hunt starts at e and the marker at m + 512 is
the first that it can use. After 600 idle cycles three segments follow back to back: X = [e + a, e + a + x), which is
stored, A = [e, e + a), which fills the hole so that the hunt holds both, and B, from e + a + x to past the end of
the FPDU that the marker at m + 512 names. X is still being scanned when B is decided, so B is stored behind the
hunt entry and not sent for scanning at once. The connection synchronizes at the start that the marker names, and
the FPDUs that end in B carry B's timestamp. A block that kept the timestamp of the segment that opened the hunt
entry would give 12 of these records A's timestamp. Three in-order segments end each round.

split_markers
~~~~~~~~~~~~~

Connections 140 to 143 (markers and CRC) send FPDUs of L = 502, which take 512 stream bytes with one marker. The
markers lie 300 bytes into the FPDUs of 140 and 143 (high pointer byte 1) and 100 bytes into those of 141 and 142
(high pointer byte 0). The connections run in two pairs, 140 with 141 and then 142 with 143. Each connection of a
pair sends a segment and drops one beyond the span that ends 8 bytes before an FPDU start, so it hunts from there.
After 40 idle cycles the first connection sends a segment from the hunt start that ends after the high pointer byte
of its first marker (three marker bytes), then the second does the same, and then the rest of each follows back to
back. The pending high byte of each connection must be kept apart from the other's. Each must synchronize at the
FPDU that its first marker names, 8 bytes after the hunt start, and that FPDU and every later one get a record.
The two replays overlap, so the plan carries ``order connection``.

cut_beat
~~~~~~~~

Connections 150 to 152 (CRC) each send a segment and then one in a frame of more than 8,192 bytes, in which an FPDU
ends on frame byte 8,160, 8,175 or 8,191. That byte lies in beat 255, the last beat before the cut, so the FPDU gets
its record. The first segment is cut to put that FPDU end in place, and the long segment ends on an FPDU start, so
the CRC candidate of the next segment synchronizes the connection again.

header_table
~~~~~~~~~~~~

Connections 0x30 to 0x37 (CRC) each send a segment of 5 bytes, so that each leaves an FPDU header open and the eight
take every entry of the decoder's open-header table. Connection 0x37, which holds the last entry, continues first
and must find its header there. Connection 0x38 then opens a header and evicts the least recently used entry, and
the others continue.

untagged_splits
~~~~~~~~~~~~~~~

Connections 0x40 to 0x45 (CRC) send untagged SEND FPDUs, and the first segment of each ends 16, 17, 18, 19, 12 or 3
bytes into the header of its second FPDU. An untagged header is 20 bytes, so after 16 to 19 bytes it is still open,
where a tagged one would be whole. Each connection continues after the other connections' first segments, so that
its framing context is read from the macros and not from the write buffer.

config_rate
~~~~~~~~~~~

Every part is sent back to back, one beat in every ``rx_clk`` cycle, and ends with status requests for groups 0 and
5 after 100 idle cycles, which must show ``ingress_overflow`` 0 and every frame taken:

* 600 region writes (two beats each), one in seven with valid 0.
* 256 registrations of random tuples, 256 removals in random order, and at once 256 registrations again. The first
  registration after the removals waits for the answer of the last removal.
* 256 removals, then six rounds of 40 frames in random order: one hash key change (nothing is registered, so each is
  taken), two one-beat frames (a status request or a removal of 19 bytes), ten status requests, two each of a
  removal on a free index, an age limit write and an unknown opcode, and 21 region writes.

A two-beat frame arrives every 2.5 core cycles and the specification takes one every two, so the region writes and
registrations drain the ingress FIFO as they come, and the answers reach the limit on answers in flight. A round of
the mixed part arrives in 97.5 core cycles. At two cycles per frame it is taken in 78, which leaves 19 cycles for the
hash key frame to wait until no other frame is in flight. The status requests inside a part ask for groups 1 to 4,
because the counters of groups 0 and 5 are counted at the parser and frames behind the request may be counted
before its answer is built.

config_data_rate
~~~~~~~~~~~~~~~~

Connection 0x30 (CRC) is registered, and after 100 idle cycles every frame follows the one before it with no idle
``rx_clk`` cycle. Each configuration frame is two beats and is followed at once by a data frame of the connection
whose tagged FPDUs use the region that the write just before it set:

* 40 region writes, each followed by two 64-byte FPDUs (a frame of 182 bytes, six beats).
* 40 region writes, each followed by four 64-byte FPDUs (ten beats).
* 35 region writes, each followed by three FPDUs of 24 to 60 bytes (four to eight beats).
* 40 configuration frames on one region, three in four of them status requests for groups 2 and 4 and the others
  block age limits, each followed by two 64-byte FPDUs.

Status requests for groups 0 and 3 after 100 idle cycles must show ``ingress_overflow`` 0 and 425 FPDUs with no
region miss. Groups 2 and 4 are asked inside the stream because their counters stay at 0 here, while segments and
FPDUs behind a request may be counted before its answer is built.

config_pairs
~~~~~~~~~~~~

Connection 0x50 (CRC) is registered with one region, and after 100 idle cycles every frame of a part follows the one
before it with no idle ``rx_clk`` cycle. Each configuration frame is two beats and is followed at once by a data
frame of the connection:

* 180 region writes, each followed by one 64-byte FPDU (a frame of 118 bytes, four beats).
* 130 region writes, each followed by one 28-byte FPDU (82 bytes, three beats).
* 60 frames that are refused and so send no command to the framer, each followed by one 64-byte FPDU: hash keys
  while a connection is registered, registrations of index 0x50 and removals of the free index 0x51, in turn.

A pair arrives in 1.25 (n + 2) core cycles and the specification takes it in n + 2. The RTL before that rule took
n + 4 for a region write and about n + 7 for the others, and overflowed in each part (from about the 155th pair in
the first).

The last part checks the lookup of data descriptors right behind the frames that change it. Before each step, 16
one-beat status requests fill the ingress FIFO, so that the frames of the step leave it back to back and each data
descriptor is taken two or four cycles after the configuration frame before it:

* Connection 0x52 is registered and sends a data frame at once. Connection 0x53 is registered with a two-beat
  segment of 0x50 between (the first 6 bytes of an FPDU), whose context write-back comes between the registration's
  and the read of 0x53, so that 0x53 reads its context from the store's write buffer.
* Both are removed in the same way, and their data frames count as unregistered.
* Connection 0x54 is registered and removed back to back and then sends a data frame, which counts as unregistered.
* Index 0x52 is registered again for another tuple, which sends a data frame at once.
* Connections 0x50 and 0x52 are removed, a hash key is written, and 0x50 is registered again under the new key at its
  present sequence number and sends a data frame at once, then four more.

Status requests for groups 0, 1 and 5 after 100 idle cycles must show ``ingress_overflow`` 0, 3 unregistered
segments and 450 configuration frames, of which the 60 of the third part are refused.

register_pairs
~~~~~~~~~~~~~~

Connection 0x50 (CRC) is registered, and after 100 idle cycles a second index, 0x51, is registered and removed in
turn, 64 times with a data frame of two 64-byte FPDUs (six beats) of 0x50 right behind each, then 100 times with four
FPDUs (ten beats). Each registration and removal sends a ``CMD_INSTALL`` or ``CMD_REMOVE`` between two runs of
0x50, so every one is an outside command (specification, Framing) and the second run must continue from the live
state. Every record is compared with the model's, the status answers for groups 0 and 5 after 100 idle cycles
included, so a frame cut at the ingress fails the case.

register_data
~~~~~~~~~~~~~

Connection 0x50 (CRC) is registered, and after 100 idle cycles index 0x51 is registered for a new tuple and sends a
data frame at once, then it is removed and 0x50 sends a data frame, 150 times with one 64-byte FPDU (four beats) in
each data frame and no idle cycle. Each registration follows a run of 0x50, so it is an outside command, and the data
frame of 0x51 right behind it reads its framing half while the command's write-back is still in flight. It takes the
forwarded command (specification, Framing). The status answers for groups 0 and 5 close the case as in
register_pairs.

flush_records
~~~~~~~~~~~~~

Connections 244 and 245 (CRC) send four bursts of four segments of 28-byte FPDUs at line rate, each burst after 80
idle cycles, and are removed at the end. The resets run applies a record reset in each burst (see Record resets
under traffic). The idle cycles before a burst let every earlier record leave the egress FIFO.

Resets
~~~~~~

``reset_probe`` registers connections 240 (IPv4, CRC) and 241 (IPv6, markers and CRC) at fixed ``rcv_nxt``, writes
one region, sends 12 in-order FPDUs and removes both connections. Its indexes are free again at its end, so it gives
the same records after a core reset (empty tables) and after an rx or rec reset (tables kept). It uses no reorder
block and an STag that no other case uses. Its first beat follows 1,000 idle cycles, because traffic from a random
beat of ``basic`` can leave a replay running, and the longest replay (896 rows) drains in less.

``reset_start`` is the same without the removals and with a status request for group 0, so it must run right after
a core reset and its sweep. ``reset_continue`` must run after ``reset_start`` with only rx or rec resets between:
its registrations are refused as index in use (1), which shows that the connection table survived, its segments
continue both streams, and it removes both connections at its end.

Timing-dependent counters
-------------------------

A status record takes its values when the request reaches the record builder. The framer's counters are counted in
stream order, so they are exact at that point. The following are not:

* ``frames``, ``other_frames``, ``unregistered`` and ``bad_frames`` are counted at the parser, the segment counters
  of the reorder manager (5 to 7) at its decision, and ``config_frames`` and ``config_refusals`` at a frame's apply,
  so frames up to 6 idle ``rx_clk`` cycles behind the request can be counted (interface, Counters). A status request
  in the cases is the last frame, is followed by another request after 100 idle cycles, or, in ``config_data_rate``,
  asks for groups whose counters the frames right behind it leave unchanged.
* ``ingress_overflow`` is 0 in every case and is exact only while the core keeps up. A nonzero value is a failure.
* ``sweep_drops`` depends on when the testbench sends after a core reset. The cases expect 0, so the testbench must
  wait out the sweep.
* ``records_dropped`` depends on ``rec_tready`` and on record resets. Only ``backpressure`` and ``flush_records``
  drop records, and neither case asks for group 4 itself. The testbench reads it after each of them.
* ``segments_in_order`` and ``segments_stored`` depend on timing when a segment meets a running replay. The model
  refuses that case unless the replay surely runs, or unless the segment is at ``rcv_nxt``, in which case both
  counters are free in every later status answer of the case.

Rules assumed where the documents are silent
--------------------------------------------

These are the rules the model follows where neither the interface nor the specification decides. Each should be
settled in the specification.

* A status request counts itself in ``frames`` and ``config_frames`` before its values are taken.
* Duplicates are "counted" in the interface, but no counter is named, so the model counts them nowhere.
* A segment with SYN or RST, or without payload, counts in ``frames`` only, not in ``unregistered``.
* A segment whose first beat comes at most 4 rx cycles after the first beat of a dropped segment of its
  connection is decided before the ``FEEDBACK_HUNT`` for that drop reaches the reorder manager. The documents give
  no figure for that loop. Behind a dropped frame of two beats the RTL held the next segment from 10 rx cycles on,
  first beat to first beat, and not before.
* A segment held while hunting counts in ``segments_stored``. Hunting rows that are not held, for want of a block
  or because the hunt has not started, count in ``segments_in_order``.
* A loss while a connection is already unsynchronized (a second drop while hunting) is not counted in ``resyncs``
  again.
* A CRC candidate that fails counts in nothing, since it gets no record.
* A resynchronization candidate (CRC) or restart (no CRC, no markers) is taken at the first byte of every run, an
  in-order segment or the start of a replay.
* An open-header entry is taken at every run end inside the header (length field included: 16 bytes tagged, 20
  untagged) and released when the header completes. The eviction order is least recently taken or touched.
* With the header-lost bit, bits 66 to 61, 58 to 57 and 54 to 46 are 0. The interface gives 58 to 46, which would
  also clear the header-lost bit itself (56) and the replayed bit (55). Such an FPDU counts as neither a miss nor a
  bounds error.
* The answer target is the index operand for register and remove, refused or not, and {way, h_way(STag)} for a
  region write. It is 0 for set hash key, status, age limit and malformed frames.
* A status group above 5 is answered by an acknowledgement with result 4, not by a status record.
* A register that finds both its index and its tag in use is answered with index in use (1).
* For an IPv4 registration the tag is taken over the last 4 bytes of each 16-byte address operand, with the first 12
  as zero, whatever they hold. The cases always send them as zero.
* A configuration frame is too short when it holds fewer bytes after the EtherType than the operands of its opcode
  end at (register 50, remove 5, region 22, hash key 8, status 5, age limit 5).
* The MPA CRC is the standard CRC-32C (initial value all ones, final inversion) over the FPDU from its first byte to
  its last pad byte, markers included, and is placed most significant byte first, as every field of the interface.
  RFC 5044 (Marker PDU Aligned Framing for TCP Specification), section 4.4, gives its own bit order, which should be
  compared with this.
* A marker on the first byte of an FPDU belongs to that FPDU, has pointer 0 and is covered by its CRC. A later
  marker inside that FPDU points at the ULPDU Length field 4 bytes after the start, because RFC 5044, section 4.3,
  defines FPDUPTR as the number of octets from the beginning of the Length field to the marker. Its pointer is then
  508 modulo 512, and a hunt takes m - p - 4 as the start.
* While hunting, a marker is read only when all four of its bytes lie at or after the first byte held since the loss.
  That byte is the end of the dropped segment, or the released marker after a release.
* A block is free once none of its bytes await framing, even if a replay ended before its last row.
* The decision that finds a block of its connection taken by age counts the segment in no counter but ``resyncs``.
  The model applies the rule at the connection's next decision of any kind, duplicates included.
* Block age counts ticks of a free-running 1,024-cycle counter. The age limit is 0 after a core reset, and the hash
  key is 0xFFFFFFFF.
* An in-order segment that covers the start of the first stored interval is framed in full, and the replay starts
  after its end. Stored bytes that it covers are discarded.
* An IPv4 total length that ends before the end of the TCP header makes a bad frame that passes nothing.
* A segment cut by a late fault counts in ``segments_in_order`` or ``segments_stored`` by its decision, which is
  made on its full length, and in ``resyncs`` when it was synchronized, but not in ``segments_dropped``. An
  unregistered one counts in ``unregistered`` as well as ``bad_frames``. The frame over 8,192 bytes is cut at beat
  256, the first beat past the limit, which counts as the fault beat.
* A fault in a beat after the last payload beat (in the Ethernet padding) is refused by the model, since the
  documents do not say whether the segment has then already ended. So is a late fault in a duplicate, in a segment
  that fills a hole or meets a replay, and in a segment held while hunting.
* A tagged FPDU with L below 14 (or an untagged one below 18) takes its remaining header bytes from the pad and CRC.
  No case sends one.
* An FPDU whose marker-free length exceeds 65,543 bytes (only L = 65,535) loses synchronization. No case sends one.

Regenerating
------------

The generator reads ``OOO_INTERVALS`` from ``rtl/taconite_pkg.sv``, so the cases must be generated again when it
changes. Only connection 30 of ``reorder`` depends on it: with 3 intervals it stores one segment more, and its
records keep their values but carry other timestamps.

The case files are written by ``python3 tests/cases/generate.py`` (all cases, or the names given), which also reads
back every file it wrote, compares each beat and record with what it wrote, and runs the model on the file it read.
The model's unit tests run with ``python3 -m unittest model/test_taconite_model.py``. They check the model against
figures computed apart from it: the CRC-32C check value of "123456789" (0xE3069283), the four CRC-32C vectors of
RFC 3720 (Internet Small Computer Systems Interface (iSCSI)), appendix B.4, a bitwise CRC against the model's table,
the tag of a tuple, h0 and h1 of 0x12345678 worked by hand (0x08 and 0x37), the layout of an FPDU with and without
markers, and small scenarios of each rule.

Bench runs
----------

The top-level testbench (``tb/taconite_ddp_tb.sv``) drives the capture port from the case files and checks every
record at the record port, and it sees the design only through its ports. The clocks run at their nominal periods
in every run (``core_clk`` 1.024 ns, ``rx_clk`` 1.28 ns, ``rec_clk`` 1.0 ns and ``scan_clk`` 10 ns), with first
edges staggered so that no two start in phase. ``+period_ns`` sets the ``core_clk`` period. ``scan_mode``,
``scan_en`` and ``scan_in`` stay at 0.

Capture beats and ``rec_tready`` are chosen on the falling edge of their clocks and reach the ports a quarter
period before the next rising edge. A tenth of a period after that edge the ports are loaded with random values,
``cap_tvalid`` included, until the next value arrives. A design that samples these inputs at any other time than
the rising edge therefore takes garbage, which is how a capture clock of the wrong polarity shows. ``rec_tvalid``
and ``rec_tdata`` are sampled on the falling edge of ``rec_clk``, so a zero-delay netlist sees no race at the
rising edge. In idle cycles ``cap_tvalid`` is 0 and the other capture inputs carry random values.

Record checks
~~~~~~~~~~~~~

Each record is compared with the next expected one. The first three mismatches of a case are printed with the
record index, both values and the fields that differ, and a count of each differing field over the case follows.
A received record that equals one of the next 64 expected records marks the records before that one as missing,
and the comparison goes on from there. We also report a record as missing when 2,000 ``rec_clk`` cycles pass
without progress after the last beat, and after the last expected record we watch 300 more cycles for extra ones.
At every sampling edge the bench also checks that:

* ``rec_tvalid`` is never unknown, and ``rec_tdata`` is known while ``rec_tvalid`` is 1.
* A record offered while ``rec_tready`` is 0 stays valid and unchanged until it is taken.
* ``rec_tvalid`` is 0 from the fourth rising ``rec_clk`` edge after ``rec_rst_n`` falls until it rises. This is an
  assertion.
* ``rec_tvalid`` stays 0 until the 12th rising ``rec_clk`` edge after ``rec_rst_n`` rises. An edge that falls on
  the release itself is counted, so the check never fails a port that opens one edge later than the bench counts.

The hold check is suspended while ``rec_rst_n`` is low and for 16 ``rec_clk`` cycles after it rises, because the
record reset withdraws a record. It stays on through a core reset alone, which must keep a presented record. The
outputs are checked for unknown values after every reset.

With ``drops_allowed``, a received record is matched with the next expected one that equals it apart from bit 123.
Only FPDU records may be skipped, and the record after a skip must carry the drop flag. With ``order connection``,
each FPDU record is matched with the next expected record of its own connection and each answer with the next
expected answer.

Bits that a records line marks as free are left out of the comparison, and nowhere else is any bit free. The model
marks only the replayed bit of FPDU records whose last byte lies in a segment that may or may not have joined a
draining replay, and ``segments_in_order`` and ``segments_stored`` in the status answers that follow such a segment
in the same case. With ``stored_limit``, the ``segments_stored`` of every group 2 answer must not exceed the limit,
and the bench prints the value when it does.

Bench status requests
~~~~~~~~~~~~~~~~~~~~~

The reset runs separate their phases with status requests of their own: group 0, sequence numbers from 0xFF00
upward and timestamps 0xB0B0xxxx. The bench waits for the answer and then for 300 quiet ``rec_clk`` cycles, so that
every record of the earlier frames, replays included, is out before a case starts. Only the answer's type, sequence
number, group and zero bits are checked, and ``ingress_overflow`` must be 0 outside the flood run. That run uses
sequence numbers 0xE000 to 0xE12B, and the resets run uses 0xE000 upward for its bursts of status requests. Case
files must not use sequence numbers from 0xE000 on.

After power-on the bench sends two of these requests 20 ``core_clk`` cycles after the release, the second as a
frame of one beat (19 bytes, no Ethernet padding). Neither may be answered, and the answer after the sweep must
show ``sweep_drops`` 2 and ``ingress_overflow`` 0.

Reset timing
~~~~~~~~~~~~

The reset runs apply each reset for exactly its minimum length at the nominal periods and make the first access as
early as the interface document allows:

.. list-table::
   :header-rows: 1

   * - Reset
     - Length
     - First access after the release
   * - ``rx_rst_n``
     - 10.24 ns (8 ``rx_clk`` cycles)
     - a status request whose first beat is sampled at the 12th rising ``rx_clk`` edge, the release being on a
       falling edge
   * - ``core_rst_n``
     - 10.24 ns (8 ``rx_clk`` cycles)
     - a frame whose first beat is driven 260 ``core_clk`` cycles after the release (3 for the synchronizer, 256 for
       the sweep and one of margin)
   * - ``rec_rst_n``
     - 8.192 ns (8 ``core_clk`` cycles), 9 ns when released on a falling edge
     - ``rec_tready`` at 1 from the first ``rec_clk`` cycle, no record before the 12th rising ``rec_clk`` edge

Before a record reset in the resets run the bench holds ``rec_tready`` low until a record waits at the port, so
that the reset must withdraw it, and it raises ``rec_tready`` with the release. Its minimum core reset alone is
given the same way, and there the record must stay valid until ``rec_tready`` rises 20 cycles after the release.
The run fails when none of its four record resets, or its core reset, found a record waiting.

The resets run also applies a rec reset and a core reset back to back, in both orders, with no record written
between them. The second flush of each pair then starts while both egress pointers are still zero from the first,
and the read side must restart once more and deliver every record of the probe that follows.

The first access after an rx reset is checked once, in the resets run. A beat without ``cap_tlast`` is sampled at
the 11th rising ``rx_clk`` edge after the release, and a bench status request at the 12th. The request is answered
only when the port drops the first beat and takes the second, so a port that opens one edge early or one edge late
fails. Every other check waits 16 ``rx_clk`` cycles after an rx reset before it sends, so that a capture port that
opens late fails that check alone.

The record port is checked at every record reset by the rule above. The resets run also releases one record reset
on a falling edge of ``rec_clk`` while bench status requests, one every four ``rx_clk`` cycles, keep answers waiting
and ``rec_tready`` is 1, and it prints the rising edge at which the first record is presented. The documents do not bound when a record that the core writes after the
flush reaches the port, so a later edge is reported and not counted as an error.

The reset runs drive the first beat of a reset case without its idle lead. After a core reset no replay can be
left, and otherwise the bench has already waited for a quiet record port, so the case can follow the reset or the
sweep at once.

A frame is cut in mid-traffic only while ``rx_rst_n`` is low. Otherwise the traffic is stopped at a frame end,
because the capture side would join the next frame to the cut one.

Record resets under traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resets run ends with record resets of 9 to 12 ``rec_clk`` cycles (the minimum is 8) while records and answers
are on their way. ``rec_tready`` stays at 1.

First, ``flush_records`` runs twice with drops allowed, and a record reset falls in each of its four bursts. FPDU
records that reach the record builder while the egress FIFO is flushed are dropped and counted in
``records_dropped`` like records that find the FIFO full, and the first record after each gap must carry the drop
flag. Records already written to the FIFO are lost without a count. A bench status request for group 4 before and
after each pass gives the growth of ``records_dropped``, which must be at least one for each reset and at most the
number of FPDU records missing at the port.

* In the first pass ``rec_rst_n`` falls 12 ``rx_clk`` cycles after a burst's first beat, so the flush starts before
  the burst's first record reaches the FIFO and every missing record must be counted: missing and dropped must be
  equal. On the RTL, delays of 8 to 16 cycles gave equal counts and a delay of 6 let the flush end before the first
  record.
* In the second pass it falls 20 to 36 cycles into the burst, while records are being written, so records are lost
  in the FIFO as well, and only the drop flag and the two bounds are checked.

Then come 24 bursts of 4 to 13 bench status requests for group 1, 0 to 2 idle cycles apart, each met by a record
reset between 8 and 16 + 3n ``rx_clk`` cycles after the start of a burst of n requests, while its answers are on
their way. Answers
caught in the flush may be lost. Those that arrive must come in sequence order and without the drop flag. The
configuration engine must still take frames afterwards, so the bench status request that follows must be answered
with ``ingress_overflow`` 0, and the probe must pass.

Ingress overflow
~~~~~~~~~~~~~~~~

No case can overflow the ingress FIFO, so the flood run does it with bench frames. It sends 300 status requests
for group 1 back to back while ``rec_tready`` is held low for 1,500 cycles. The answers fill the egress FIFO, the
configuration engine holds the parser, and the ingress FIFO fills and cuts frames. The run then checks that:

* the answers come in increasing sequence order, for group 1 and without the drop flag,
* the number of unanswered requests equals ``ingress_overflow`` in a status answer taken afterwards,
* some requests were answered and some were cut.

Throughput
~~~~~~~~~~

The workload run drives one beat in every ``rx_clk`` cycle from ``window_from_beat`` to its last beat. A frame
counts as carried when it and every frame before it had all their records correct, records being assigned to frames
by their timestamp. ``FIGURE throughput_gbps`` is 256 bits for each beat of a carried frame in the window, divided by
the window time, so one beat per cycle gives 200 Gb/s. ``FIGURE cycles`` gives the ``core_clk`` cycles of the window,
and ``FIGURE window_start_ns`` and ``FIGURE window_end_ns`` bound it for the power analysis.

Runs
~~~~

A test that names several cases, joined by hyphens, applies a minimum ``core_rst_n`` before each case after the
first and waits out the sweep. The twelve runs below simulated 324 us together and took 19.3 s in the signoff bench
check of 0d84c83 with the cases from replay_ranges on, on a loaded machine (the twelfth run 4.7 s, the reorder run
and the aging run 3.6 s each, ``reset_phases`` 3.0 s, ``markers_crc-headers`` 2.2 s, ``reorder_rate-short_runs``
1.9 s, ``resets`` 1.7 s, ``config-shared_rows`` 1.1 s, each other run under 1 s), within the 40 s that the bench
list of ``design.json`` allows. The six cases from swap_line_rate on add 42 us of simulation, four of them to the
``reorder_rate`` run and two to the ``aging`` run, which are the runs of the same mechanisms and the shorter ones.
``hunt_leading`` adds 6.3 us and ``hunt_fill`` 18.4 us to the ``aging`` run, ``split_lengths`` and
``last_lane_lengths`` 7.2 us to the ``reorder_rate`` run, ``swap_pace``, ``swap_catch_up``, ``swap_settle`` and
``swap_beside`` about 21 us more to it, ``close_train`` 3.6 us more, ``swap_neighbour`` 5.8 us more,
``swap_short`` and ``swap_short_aligned`` 11.7 us more, and ``register_pairs`` and ``register_data`` 6.6 us to the
``config`` run.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Cases
     - Checks
   * - ``+test=workload``
     - workload
     - every record at line rate, the throughput and window figures
   * - ``+test=basic-cut_beat-split_markers-header_table-untagged_splits``
     - basic, cut_beat, split_markers, header_table, untagged_splits
     - every record, in connection order for split_markers
   * - ``+test=reorder-replay_ranges-replay_entries-freed_entry-replay_drop``
     - reorder, replay_ranges, replay_entries, freed_entry, replay_drop
     - every record, in connection order for replay_entries
   * - ``+test=reorder_rate-short_runs-swap_line_rate-swap_drain-swap_pace-swap_catch_up-swap_settle-swap_beside-close_train-close_behind-close_short_fpdus-close_short_wait-close_short_commit-swap_neighbour-swap_short-swap_short_aligned-replay_joins-extend_stamps-back_to_back-split_lengths-last_lane_lengths``
     - reorder_rate, short_runs, swap_line_rate, swap_drain, swap_pace, swap_catch_up, swap_settle, swap_beside,
       close_train, close_behind, close_short_fpdus, close_short_wait, close_short_commit, swap_neighbour, swap_short,
       swap_short_aligned, replay_joins, extend_stamps, back_to_back, split_lengths, last_lane_lengths
     - every record, in connection order for the first two, swap_beside, close_train, the close cases and
       swap_neighbour, free replayed bits where a replay may drain, at most 4 stored segments in swap_drain, swap_short
       and swap_short_aligned, 45 in swap_pace and swap_catch_up, 9 in swap_line_rate, swap_settle and swap_neighbour,
       and 11 in swap_beside
   * - ``+test=markers_crc-headers +stall=30 +seed=2``
     - markers_crc, headers
     - every record, with ``rec_tready`` low in 30% of the cycles at random, and the hold rule
   * - ``+test=config-shared_rows-frame_ends-config_rate-config_data_rate-config_pairs-register_pairs-register_data``
     - config, shared_rows, frame_ends, config_rate, config_data_rate, config_pairs, register_pairs, register_data
     - every record
   * - ``+test=aging-aging_hunt-aging_merge-aging_holds-hunt_unheld-hunt_no_block-hunt_leading-hunt_fill``
     - aging, aging_hunt, aging_merge, aging_holds, hunt_unheld, hunt_no_block, hunt_leading, hunt_fill
     - every record, in connection order for hunt_no_block
   * - ``+test=backpressure``
     - backpressure
     - answers all arrive in order, dropped FPDU records are flagged, at least ``min_drops`` of them
   * - ``+test=flood``
     - bench frames only
     - ingress overflow, answers held back by a full egress FIFO, the hold rule over 1,500 cycles
   * - ``+test=resets +seed=1``
     - basic as traffic, reset_probe, reset_start, reset_continue, flush_records
     - the power-on sweep drops, each reset alone in traffic with the first access after it, a rec reset and a
       core reset back to back in both orders, the continuing state after an rx or rec reset, and minimum resets
       alone and all together from a random state, each followed by an exact probe; record resets under line-rate
       records and under answers
   * - ``+test=reset_phases +seed=1``
     - basic as traffic, reset_probe
     - each reset alone in running traffic, asserted at 16 steps of 0.29 ns after a clock edge of its domain, so
       that its assertion and release fall at every phase of the other clocks, each followed by an exact probe
   * - ``+test=replays-marker_cuts-marker_edges-hunt_starts-header_lru-block_picks-bounds-layouts-late_faults-long_frame-late_fault_markers``
     - replays, marker_cuts, marker_edges, hunt_starts, header_lru, block_picks, bounds, layouts, late_faults,
       long_frame, late_fault_markers
     - every record

Mutants and coverage
--------------------

We measure the bench with ``signoff run signoff/taconite_ddp.toml --only mutants`` (the draw that CI uses, and
``--seed 1`` to ``--seed 3`` for other draws) and ``--only coverage``. A survivor is first run alone against each
bench entry (``+signoff_mutant=N`` on the mutated build), and a new case is kept only if it passes on the RTL and
checks behaviour that the interface or the specification states.

.. list-table::
   :header-rows: 1

   * - Draw
     - Commit
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - default
     - e83a07d
     - 22 of 30, 73% (3 proved equivalent)
     - 16 of 20, 80%
   * - default
     - 8fef855
     - 24 of 30, 80% (2 proved equivalent)
     - 18 of 20, 90%
   * - default
     - 6409d00
     - 24 of 30, 80% (2 proved equivalent)
     - 17 of 20, 85%
   * - default
     - 3d73095
     - 24 of 30, 80% (2 proved equivalent)
     - 18 of 20, 90%
   * - seed 1
     - 9d308e8 with the capture window
     - 26 of 30, 87%
     - 15 of 20, 75%
   * - seed 1
     - b96e0fd
     - 25 of 30, 83% (2 proved equivalent)
     - 16 of 20, 80%
   * - seed 2
     - 369d440
     - 19 of 30, 63%
     - 13 of 20, 65%
   * - seed 2
     - 8fef855
     - 20 of 30, 67%
     - 16 of 20, 80%
   * - default
     - 0d84c83 with the cases from replay_ranges on
     - 24 of 30, 80% (2 proved equivalent)
     - 17 of 20, 85%
   * - default
     - 09a1c64
     - 24 of 30, 80% (2 proved equivalent)
     - 17 of 20, 85%
   * - seed 1
     - 890e8cf
     - 25 of 30, 83% (2 proved equivalent)
     - 16 of 20, 80%
   * - seed 1
     - 890e8cf with replay_ranges
     - 26 of 30, 87% (2 proved equivalent)
     - 16 of 20, 80%
   * - seed 1
     - 06086f8
     - 26 of 30, 87% (2 proved equivalent)
     - 15 of 20, 75%
   * - seed 2
     - e81f10f
     - 21 of 30, 70% (1 proved equivalent, 1 set aside)
     - 15 of 20, 75%
   * - seed 2
     - 0d84c83 with aging_holds, short_runs and shared_rows
     - 24 of 30, 80% (1 proved equivalent, 1 set aside)
     - 14 of 20, 70%
   * - seed 3
     - ddb2132
     - 28 of 30, 93%
     - 13 of 20, 65%
   * - seed 3
     - 8fef855
     - 28 of 30, 93%
     - 15 of 20, 75%
   * - seed 3
     - fa54ab2
     - 25 of 30, 83% (3 proved equivalent, 2 set aside)
     - 15 of 20, 75%
   * - seed 3
     - dec9edc with frame_ends
     - 26 of 30, 87% (3 proved equivalent, 2 set aside)
     - 15 of 20, 75%

   * - default
     - 3d7978b
     - 25 of 30, 83% (2 proved equivalent)
     - 17 of 20, 85%
   * - default
     - 3d7978b with the longer workload
     - 26 of 30, 87% (2 proved equivalent)
     - 17 of 20, 85%
   * - default
     - 92e66de (the mended RTL)
     - 26 of 30, 87%
     - 16 of 20, 80%
   * - default
     - a6444d0 with back_to_back and freed_entry
     - 27 of 30, 90% (1 proved equivalent)
     - 17 of 20, 85%
   * - default
     - 7f270b8 (the reorder store's bank registers)
     - 26 of 30, 87% (1 proved equivalent)
     - 17 of 20, 85%
   * - default
     - 749b3bb (the timing cuts of the configuration engine, framer input, decoder and CRC check)
     - 26 of 30, 87% (1 proved equivalent)
     - 17 of 20, 85%

The runs at 8fef855 had the marker_cuts case without the two placements of marker_edges, which were added after
it. Single-mutant runs of the seed 2 survivors against the full case found no further catch. The draws follow the
RTL, which changed between the runs, so the seed 1 draw at b96e0fd holds mutants that the earlier one did not.

The control survivor that appeared at 6409d00, a block pick of the new stage A allocation, is caught by
block_picks, added after that run. Coverage at 6409d00 is 98.8% of lines (2,960 of 2,996) and 97.9% of branches
(1,111 of 1,135).

Five cases were added for survivors of the seed 1, 2 and 3 draws, and each catches its mutant in the full bench
run:

* replay_ranges: the span of virtual blocks that a decision keeps for its connection's replay (seed 1, entry 0).
* aging_holds: the owner compare that keeps a block with a hunt pending from being taken by age (seed 2, entry 7).
* short_runs: the compare that holds back the drain of a framing write-back while the next run of the same
  connection is read (seed 2, entry 2). With 300 segments per part it caught the mutant only in some positions of
  the bench list, and with 500 in all eight that we tried.
* shared_rows: a stuck-on write enable of a store bank, which overwrites a row that a replay has read while the
  row still holds bytes of a later interval (seed 2).
* frame_ends: a term of the byte count of a beat's keep mask at the capture input (seed 3).

The six survivors of the default draw are the same at 3d73095, 0d84c83 and 09a1c64. We counted the conditions they need in
a copy of the RTL with counters added, over every bench run and the new cases, and none of them can reach the ports
under stimulus that the model can judge:

* Context write buffer slot (bit 0 of the slot that a write fills stuck at 0). No write ever met a valid slot 0
  that did not drain in the same cycle, because reads and write-backs each come at most every other cycle, so the
  second slot is never filled.
* Context macro 0 write enable stuck at 1. The stray write lands only at the address of a read. Every read in
  every run was followed within three cycles by the write-back of the same connection, which rewrites both macros
  before the next read of that connection.
* Egress register file read enable stuck at 1. The FIFO takes read data only in the cycle after it issued a read,
  and that read had the enable set anyway.
* Egress FIFO restart (``~rrst & ~read_request_q & ~read_ack_q`` stuck at 1). The read side may then run while
  the rec reset still acts, but only while both pointers are zero and before the write side answers the flush.
  The back-to-back flushes of the resets run reach that window, and no record moves in it.
* Boundary tracker write buffer, drain compare of entry 4. At most three entries were valid at once in any run,
  short_runs included, because the input hold counts the runs in flight with the entries, and a framing
  write-back comes several cycles after its run is taken. Entry 4 is never written.
* Replay entry 4 that holds nothing taken as holding (``entry_holds[4]`` stuck at 1). A decision meets an entry
  that holds nothing in two places: at the first held segment of a hunt, when its connection owns no block that
  the decision could free, and when a replay has ended a few cycles before the next segment of its connection,
  which the model's replay bounds refuse. replay_entries and aging_holds put a replay or a hunt in entry 4 while
  the other entries are busy.

The default draw therefore stayed at 24 of 30, below the bar of 85%, until the RTL changes before 3d7978b, after
which its draw held a mutant of the status counters' group carry (bit 10 of the FPDU counter inverted in its group's
all-ones flag). That mutant needs the counter past 2**14 before a status answer reads it, so the workload case now
sends 300 segments (15,600 FPDUs) instead of 120, and the draw reaches 26 of 30. The survivors of the default draw at
3d7978b are the egress FIFO restart, the egress regfile read enable and the context macro 0 write enable traced
above, and the reorder manager's match of the decision's connection with the one of stage 3
(``a5_conn_q == s3_conn_q`` stuck at 0 in ``lastb_hit_q``), which back_to_back now catches. The other survivors are these:

* Seed 1: the write pointer zeroed during the egress write side's own reset once the read side acknowledges, which
  is safe because the read side is flushing then; bit 17 of a counter adder, which no counter reaches in the bench;
  the age reset of a block on a merge write, which the decision has already made unless an age tick falls between
  the two; and the open CRC field at a row that ends an FPDU without starting one, which we tried with runs that end
  at FPDU ends, with and without markers, without a catch.
* Seed 2 (at 0d84c83): the frame sequence number (``frame_seq_q[7]`` stuck at 1) and the frame start of the
  capture input (``frame_start`` stuck at 1), because the core uses neither the frame number nor the beat index of an ingress word
  and the frame parser cuts a frame at 8,192 bytes itself; the clock of one CAM entry's clock gate inverted, which
  loads the entry half a cycle early from data that is already stable; a carry term of a counter adder; the scan
  clock input of the core clock mux, which only scan mode selects; the tracker's entry 4 always taken as valid,
  which only holds the input one run earlier; and the select of the second fetched framing context, which needs
  three contexts in flight at once.
* Seed 3 (at dec9edc): the zeroing of the bytes after the end of a one-beat configuration frame at the parser,
  which the configuration engine ignores, since the length check uses the frame length; a compare of the feedback queue's fill position; the read-side Gray pointer update during the read
  side's own reset of the ingress FIFO; and the scan select of the core clock mux, which only scan mode uses.

The default draw catches 27 of 30 mutants over all modules and 17 of 20 in control logic (``signoff --only
mutants`` on a6444d0), with back_to_back and freed_entry added for two survivors of the run on 92e66de (26 of 30
and 16 of 20). Coverage on a6444d0 is 98.4% of lines (3,745 of 3,805) and 97.2% of branches (1,337 of 1,376). The reorder store's bank
registers (cf91c3f) changed the draw. On 7f270b8 it catches 26 of 30 and 17 of 20, and coverage is 98.4% of lines
(3,738 of 3,798) and 97.1% of branches (1,328 of 1,367). The CI dry run of 749b3bb draws the same survivors, with 98.5% of lines
(3,814 of 3,874) and 97.2% of branches (1,368 of 1,407). The new survivor holds one block's written flag at 0
(``bank_written_q``), so a write no longer resets that block's age. The decision that stores into a block already
resets its age, so the flag matters only when an age tick falls between the decision and the segment's last
write, and then by one tick of age, the same window as the seed 1 survivor on a merge write below. No case turns
that tick into a block taken by age. We have not analysed it further. The mutant runs start every variable that has no initial value at all ones
(``+verilator+rand+reset+1``), so the record check reads the free bits only of a record that a case gives them
for: a read of a missing element of the free-bit array would add it with all bits free and pass every record.
header_table and untagged_splits are there to catch the enable of open-header table entry 7 stuck at 0 and the
``is_tagged`` bit of the fetched framing context stuck at 1.

Of the four survivors over all modules, the egress regfile read enable stuck at 1 and the context macro 0 write
enable stuck at 1 change no output. A read that no fetch follows is never loaded into the output or skid register,
and every reorder context read is followed a few cycles later by the write-back of the same connection, which the
write buffer and the forward register serve until it drains over the damaged word. The match of ``lastb_hit_q``
stuck at 0 is caught by back_to_back in the reorder_rate run, where a hole fill and the next segment of its
connection are decided two core cycles apart, so the second lookup misses the replay entry that the fill has just
created.

The egress FIFO read side that restarts early (``read_running_next``) changes no output while every reset keeps the
minimum length of the interface. A rec reset of at least 8 cycles of both clocks still acts when the write side's
acknowledgement returns (at most 3 cycles of each clock after the reset acts), so the mutated read side starts only
in cycles that the reset stops again, with its output and skid registers cleared and any pointer it moves zeroed at
the release, and after a core reset flush it starts one cycle early while the write side still waits. With the
mutant in a copy of the RTL, ``rec_tvalid`` and ``rec_tdata`` matched the unmutated RTL at every ``rec_clk`` edge of
all twelve runs, although the resets and reset_phases runs met the mutated term in 24 and 17 cycles.

The control survivors were the boundary tracker's fresh test for the marker fields with the command test stuck at 1,
the ingress FIFO flush acknowledgement raised one cycle early, the finished-entry test of stage 4 stuck at 1, and
the hunt feedback applied while a decision of its connection is in flight. We applied each by hand to a copy of the
RTL, with a probe for the cycles in which it acts:

* freed_entry now catches the finished-entry test. With it, a replay table entry whose replay has ended stays busy
  while ``s4_conn_q`` still holds its connection, so that connection's next segment, when it is the first decision
  since the fill, finds the entry and is taken as a replay. The case does this for each of the eight entries, and
  with the mutant on any one of them the segment's records carry the replayed bit and ``segments_stored`` is one
  too high.
* The fresh test for the marker fields changes no output. It differs only for a row without ``sos`` whose
  ``s1_same`` is 0, and the reorder manager sends every run with nothing between its rows, so the owning item ahead
  of such a row is always the previous row of its own run. The probe found no such cycle in any of the 12 runs,
  whether the row was valid or not.
* The early acknowledgement changes no output at the documented reset lengths. It only reaches the write side one
  core cycle sooner, while ``rx_rst`` still holds it. In the 19 rx resets of the two reset runs the
  acknowledgement arrives 2 to 4 ns before the release, and the write side starts at the same edges with the
  mutant as without it. It could move the port opening only for an rx reset shorter than about 6 ``rx_clk``
  cycles, below the minimum of 8.
* The hunt feedback remains open. It acts only when a FEEDBACK_HUNT meets a segment of its connection at s3 or s4,
  and no run reaches that. After a drop the model refuses a segment in that window. After an FPDU length beyond the
  longest on a connection with markers it has no such rule, and a trial case showed that a segment sent with no
  idle cycle behind that FPDU is decided before the hunt starts and framed without being held, while the model
  holds it. A case in that window cannot be checked against the model until the model bounds it. The same trial
also stopped the model with a ``KeyError`` in ``_hunt_segment`` when a marker named an FPDU start between the point
where framing was lost and the first stored byte, which no committed case reaches.

Coverage at 06086f8 and at 09a1c64 is 98.6% of lines (3,151 of 3,195) and 97.5% of branches (1,125 of 1,154). At 3d7978b it is 98.2% of lines and 96.9% of branches.

The stored-row update of the replay table's timestamp stretches (Reorder store in the specification) is reached
only in part. In the coverage run on 61bfe38 the bench stored 93 first rows of segments behind a running replay,
and each of them opened a later stretch. No case fills all three later stretches, so neither the join of a further
segment to the last stretch nor the spare slot that a stretch switch takes in on a full entry is reached. The
reference model gives every stored segment its own timestamp, so a case that fills the stretches fails on the
RTL. ``stretch_stamps`` is such a case, and it is kept out of the bench runs as a known miss. Four connections each
fill a 300-byte hole in front of 4,000 stored bytes and send six to nine segments of one FPDU (100 to 160 bytes)
back to back. Run by hand (``+test=stretch_stamps``) on c2ad0db, 18 of its 327 records carry a later timestamp
(``BENCH FAIL 18 errors``). In each connection the FPDUs from the third waiting segment to the one before the last
carry the last segment's timestamp, as the specification states (Timestamps).

The reorder store's owner check, which drops a row whose block the directory no longer gives to the row's
connection and virtual block, never refuses a row in the bench: a probe in a copy of the store counted no refused
write in any of the 12 runs. Coverage does not show it, because the refusal is an expression and not a branch. A
case that takes a block away while rows of its old owner are in flight is needed.

The uncovered lines at 3d7978b are hunting without a free block and replay table exhaustion by hunts, which the
model did not decide then and hunt_no_block now reaches; a full decision queue; a removal while the connection's replay runs, which the model refuses; a missing
block under a replay, which the block directory prevents; and the configuration engine's clamp of bodies longer than
50 bytes, which the parser already clamps.

Own checks
----------

signoff judges timing, electrical rules, layout and function. The targets that it does not measure are checked by
our own scripts, which run on the final database after the flow. Each prints its figures, ends with ``PASS`` or
``FAIL`` and exits nonzero on a failure. A missing input, Liberty file or tool, or a session that stops, is a
failure.

.. list-table::
   :header-rows: 1

   * - Command
     - Passes when
   * - ``openroad -exit -no_init tests/signoff/clock_tree.tcl``
     - insertion is at most 350 ps and skew at most 80 ps in every domain, and no clock tree pin is over an SDC
       clock-path slew limit, in both modes at the slow and fast corners
   * - ``openroad -exit -no_init tests/signoff/hold_buffers.tcl``
     - hold buffers take at most 10% of the standard-cell area
   * - ``openroad -python -exit tests/signoff/vt_share.py``
     - SLVT cells are at most 28% of the cells
   * - ``openroad -python -exit tests/signoff/utilization.py``
     - the floorplan is at 53% +-1 and the final core is the floorplan's
   * - ``openroad -exit -no_init tests/signoff/gray_bounds.tcl``
     - every bit of every Gray bus has a max delay of one destination period and no hold check, and meets the
       bound at the slow and fast corners
   * - ``tests/xcheck/run.sh [NETLIST]``
     - no control output is X or Z after any reset

The inputs default to ``6_final.odb``, ``6_final.spef``, ``2_floorplan.odb`` and ``1_2_yosys.v`` in
``build/flow/results/asap7/taconite_ddp/base/`` and to the mode SDCs in ``constraints/``. openroad passes no
arguments to a Tcl script, so the Tcl checks read ``ODB``, ``SPEF``, ``FUNC_SDC`` and ``SHIFT_SDC`` from the
environment, and ``SPEF=none`` estimates parasitics from the placement. The Python checks take ``--odb`` and
``--floorplan``.

The timing checks start one openroad session for each mode and corner, because a session with several corners mixes
their clock latencies. A session loads the SS, TT or FF Liberty of the LVT, SLVT and RVT cells and the single view
of each macro, and prints its own table.

Clock trees
~~~~~~~~~~~

The sinks are every register clock pin and both clock pins of each regfile, which ``all_registers`` lists with one
clock only. Insertion is the late arrival of the rising edge at a sink, with clocks propagated and the SDC derates
applied, because that is the figure the chip must balance against. Skew is the spread of insertion within a domain.
The script prints the first and last sinks of each domain.

* In ``func`` the domains are the three functional clocks.
* In ``shift`` every sink is on ``scan_clk``, and a domain is the functional tree that the sink hangs from, found by
  its root mux. The spread across trees is printed and not judged, since no chain crosses trees and the
  synchronizer inputs get hold buffers.
* OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the shift session lifts the case analysis on
  ``scan_en``. Otherwise the 7,936 registers behind clock gates would have no clock.
* When an SDC sets ``set_max_transition -clock_path``, the slew at every pin of every clock net (buffers, gates,
  muxes and clock pins) is read against the limit of its clock. Neither SDC sets one now, and the script says so.

Hold buffers
~~~~~~~~~~~~

Hold buffers are the resizer's ``hold*`` instances and any ``HB*`` delay cell, which synthesis never uses. The
standard-cell area leaves out fill, decap and taps. The hand-off table gives the worst and total hold slack and the
failing endpoints of both modes at the slow, typical and fast corners, beside the buffer count, area and share. Only
the share is judged here, since signoff judges slack.

SLVT and utilization
~~~~~~~~~~~~~~~~~~~~

``vt_share.py`` counts cells by flavor suffix (``_L``, ``_SL``, ``_R``) without fill, decap and taps, and fails on a
cell of no known flavor. ``utilization.py`` takes cells and macros over the core area, as the floorplan check does,
and splits the growth since the floorplan into resized, removed, clock tree, hold and other added cells. The final
figure is reported and not bounded.

Gray pointer buses
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Bits
     - Crossing
     - Bound
   * - ``u_ingress_fifo.u_write_gray_sync``
     - 7
     - ``rx_clk`` to ``core_clk``
     - 1.024 ns
   * - ``u_ingress_fifo.u_overflow_gray_sync``
     - 4
     - ``rx_clk`` to ``core_clk``
     - 1.024 ns
   * - ``u_ingress_fifo.u_read_gray_sync``
     - 7
     - ``core_clk`` to ``rx_clk``
     - 1.28 ns
   * - ``u_egress_fifo.u_write_gray_sync``
     - 8
     - ``core_clk`` to ``rec_clk``
     - 1.0 ns
   * - ``u_egress_fifo.u_read_gray_sync``
     - 8
     - ``rec_clk`` to ``core_clk``
     - 1.024 ns

The buses are found in the netlist by their first-stage flops (``u_*_fifo.*gray*sync.stage1_q*``), and each must be
named by a ``set_max_delay`` and a ``set_false_path -hold`` line of the func SDC. Every path into a first-stage D pin
must be a max-delay path whose bound equals the period of the capture clock and whose slack is not negative, and no
hold path may remain. The script prints the start register, bound, arrival and slack of each bit and the spread of
arrivals over each bus. The start register is only printed, because synthesis can merge a Gray flop with the equal
bit of a binary count.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``tests/xcheck/run.sh`` simulates the synthesized netlist in Icarus Verilog 13, the first ``iverilog`` of that version
on ``PATH``, with the kit's cell models and the macro models of ``tb/macros/``. The kit ships RVT models only, so the
script copies them under the LVT and SLVT names into its build folder. Every flop starts at X. All clocks run, the
capture port is idle, ``rec_tready`` is 1, and ``scan_mode`` and ``scan_en`` are 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Reset
     - Length
     - Then
   * - power-on
     - all three
     - 10.24 ns
     - 400 ``core_clk`` cycles
   * - 1
     - ``rx_rst_n``
     - 10.24 ns
     - 100 cycles
   * - 2
     - ``core_rst_n``
     - 10.24 ns
     - 300 cycles
   * - 3
     - ``rec_rst_n``
     - 8.192 ns
     - 100 cycles
   * - 4
     - all three
     - 10.24 ns
     - 300 cycles

From the fourth rising ``rec_clk`` edge after power-on, ``rec_tvalid`` and ``scan_out`` are sampled at every falling
``rec_clk`` edge and must be known, and ``rec_tdata`` must be known whenever ``rec_tvalid`` is 1.

First runs
~~~~~~~~~~

No final database exists yet, so the layout checks ran with parasitics estimated from the placement and the SDCs of
commit cf70d4f. We used three databases:

* the global placement of the synthesis of commit 942f80e (``3_3_place_gp.odb``), which has no tree
* a trial tree that we built on it with ``clock_tree_synthesis`` in func mode
* the tree step of the flow on commit ffa30db (``4_cts.odb`` of the first full run)

Neither tree has been through hold repair.

.. list-table::
   :header-rows: 1

   * - Check
     - Global placement
     - Trial tree
     - Flow tree (ffa30db)
   * - clock trees
     - FAIL, no tree
     - FAIL
     - FAIL
   * - hold buffers
     - PASS, none
     - PASS, none
     - PASS, none
   * - SLVT share
     - PASS, 0.00%
     - PASS, 1.00%
     - PASS, 0.82%
   * - utilization
     - PASS, 53.07% (53.03% at the floorplan)
     - PASS, 54.55%
     - PASS, 56.77% (53.02% at the floorplan)
   * - Gray buses
     - FAIL, no tree
     - PASS
     - PASS
   * - four-state
     - PASS on the synthesis of 942f80e, 1,278 samples
     -
     - PASS on the synthesis of ffa30db

Without a tree each clock net drives its whole domain, so insertion reaches tens of nanoseconds and the Gray sources
see several nanoseconds of clock-to-output. Those failures say nothing about the checks.

The flow tree misses in both modes. In func only ``core_clk`` misses, and in shift every tree misses, because the
shift trees start 410 to 520 ps later than the functional ones at SS, which is the time ``scan_clk`` takes to reach
the three root muxes beyond what the functional clocks take. The spread across trees in shift is
437 ps at SS, and the worst hold slack before repair is -327 ps in func and -974 ps in shift.

.. list-table:: Flow tree of ffa30db, insertion range and skew in ps
   :header-rows: 1

   * - Domain
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - ``core_clk``
     - 574 to 760, 186
     - 334 to 490, 156
     - 982 to 1,169, 186
     - 611 to 767, 156
   * - ``rx_clk``
     - 271 to 347, 76
     - 154 to 200, 45
     - 732 to 808, 76
     - 476 to 521, 45
   * - ``rec_clk``
     - 221 to 271, 50
     - 126 to 155, 28
     - 737 to 786, 50
     - 490 to 518, 28

With the SDC before commit cf70d4f the Gray check failed on the trial tree. Synthesis had merged
``overflow_gray_q[3]`` with ``overflow_count_q[3]``, so the bounds written from ``u_ingress_fifo.overflow_gray_q*``
missed that bit, which kept a hold check of -356 ps at SS.

Each check was also run on one bad input, and each failed:

* clock trees: the trial tree with one ``rec_clk`` leaf buffer removed (12 registers without a clock), and a func SDC
  copy with ``set_max_transition 60 -clock_path [all_clocks]`` (245 tree pins over the limit)
* hold buffers: 40,000 ``hold*`` delay cells added to the trial tree
* SLVT share: a third of the LVT cells swapped to SLVT (33.98%)
* utilization: the trial tree with its core 5% narrower
* Gray buses: a func SDC copy without the max delay of the egress write pointer
* four-state: the netlist with the first stage of the ``rec_clk`` reset synchronizer tied to 1

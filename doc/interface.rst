Taconite-DDP interface
======================

Taconite-DDP takes one 200 Gb/s capture stream on an AXI4-Stream input without back-pressure, follows the iWARP
traffic of up to 256 registered TCP connections, and writes one 128-bit attribution record for each MPA FPDU on an
AXI4-Stream output. The same stream carries in-band configuration frames, which load the connection and region
tables and are answered in the record stream. This document gives what is seen at the ports. The internal design is
in the Taconite-DDP specification.

All multi-byte fields inside frames are big-endian (network order). Byte 0 of a capture beat is ``cap_tdata[7:0]``,
byte 31 is ``cap_tdata[255:248]``. Bit 0 of a record is ``rec_tdata[0]``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 976.5625 MHz
   * - ``rx_clk``
     - in
     - 1
     -
     - capture clock, 781.25 MHz
   * - ``rec_clk``
     - in
     - 1
     -
     - record clock, 1.0 GHz
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``rx_rst_n``
     - in
     - 1
     - asynchronous
     - capture reset, active low
   * - ``rec_rst_n``
     - in
     - 1
     - asynchronous
     - record reset, active low
   * - ``cap_tvalid``
     - in
     - 1
     - ``rx_clk``
     - capture beat valid
   * - ``cap_tdata``
     - in
     - 256
     - ``rx_clk``
     - capture data
   * - ``cap_tkeep``
     - in
     - 32
     - ``rx_clk``
     - byte enables
   * - ``cap_tlast``
     - in
     - 1
     - ``rx_clk``
     - last beat of a frame
   * - ``cap_tuser``
     - in
     - 64
     - ``rx_clk``
     - capture timestamp
   * - ``rec_tvalid``
     - out
     - 1
     - ``rec_clk``
     - record valid
   * - ``rec_tdata``
     - out
     - 128
     - ``rec_clk``
     - record
   * - ``rec_tready``
     - in
     - 1
     - ``rec_clk``
     - the writer accepts a record
   * - ``scan_mode``
     - in
     - 1
     - static
     - scan test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - scan chain outputs

The scan ports exist in the RTL. There ``scan_out`` is driven low and ``scan_in`` is unread; the chains are stitched in
the layout.

Capture input
-------------

A beat is taken on each rising edge of ``rx_clk`` where ``cap_tvalid`` is 1. There is no ``tready``: the block never
stalls the tap. A frame is the beats up to and including the one with ``cap_tlast``. ``cap_tkeep`` must be all ones on
every beat but the last, and a contiguous run of ones from bit 0 on the last beat (at least one byte). A frame that
breaks this rule is counted as a bad frame and produces nothing else. ``cap_tuser`` of the first beat is the frame's
timestamp; it is ignored on later beats.

Frames longer than 8,192 bytes are cut after 8,192 bytes and counted as bad. When the ingress FIFO has no room for a
beat, the rest of the frame is dropped and the frame is counted in ``ingress_overflow``. Its beats that were already
taken are discarded at the core side, except the payload of a data frame's earlier beats (Stream following). The
FIFO holds 64 beats, and the core reads one beat per ``core_clk`` cycle, so a stream of data frames that is valid in
every ``rx_clk`` cycle never overflows while the core is not stalled.

Configuration frames of two beats or more, registrations and removals included, are taken at that rate too, in any
mix with data frames. Frames of one beat (32 bytes or less) have a limit, which the specification derives
(Configuration frames): a line-rate burst of up to 140 is taken, and a long line-rate stream only while its frames
average more than 1.8 beats.

Frames are classified by the frame parser:

* Ethernet II, followed by up to two VLAN tags (TPID 0x8100 or 0x88A8).
* IPv4 (EtherType 0x0800) with IHL 5 to 15, not a fragment (MF clear and fragment offset 0), protocol 6. The payload
  ends at the IPv4 total length; Ethernet padding after it is ignored. A header checksum is not checked.
* IPv6 (EtherType 0x86DD) with next header 6 (no extension headers). The payload ends at the payload length.
* TCP with a data offset of 5 to 15. Its options are skipped. The TCP checksum is not checked.
* A configuration frame has EtherType 0x88B5 after the VLAN tags (see below).

A frame that is neither TCP nor configuration counts as ``other_frames``. One whose headers end past its last byte,
or whose IP or TCP header is malformed (wrong IP version, IHL or data offset below 5), counts as ``bad_frames``.
Neither produces anything else.

A data frame is checked up to its first payload beat before anything of it is used. A fault found later (a
``cap_tkeep`` error or a cut in a later beat, an ``rx_rst_n`` during the frame, or an IP length that runs past the
frame's end) still counts the frame in ``bad_frames`` (or ``ingress_overflow``), but the payload bytes before the fault
have already gone on. They are used as received. The segment is then treated as dropped: the connection's stored data
is discarded, its next expected byte becomes the end of the segment as its IP length gives it, and it resynchronizes,
because the bytes after the fault will not be sent again. The segment counts as it was decided at its first payload
beat (``segments_in_order`` or ``segments_stored``) and not in ``segments_dropped``. A segment of no registered
connection counts in ``unregistered`` as well as in ``bad_frames`` (or ``ingress_overflow``). A TCP segment with SYN
or RST set, or with no payload, advances nothing.

Connections
-----------

A registered connection is one direction of a TCP connection, named by its tuple: IP version, source address,
destination address, source port and destination port, as they appear in the captured frame. The block computes a
30-bit tag from the tuple:

* The tuple bytes are: one byte 4 or 6, the 16-byte source address, the 16-byte destination address, the 2-byte source
  port and the 2-byte destination port (37 bytes). An IPv4 address fills the last 4 of its 16 bytes, the first 12
  are zero.
* CRC-32C (polynomial 0x1EDC6F41, reflected, as used by MPA and iSCSI) is computed over these bytes, starting from the
  hash key (default 0xFFFFFFFF) with no final inversion.
* The tag is bits 29 to 0 of the result.

The connection table has 256 entries (connection indexes 0 to 255), each holding a tag. The host chooses the index
of a new connection. A TCP segment whose tag equals that of a registered entry belongs to that connection; every
other TCP segment counts as ``unregistered``. Two registered connections never share a tag: a registration whose tag is
already registered at another index is refused.

When a connection is registered, it starts at sequence number ``rcv_nxt`` given in the registration, and an FPDU is
taken to start at that byte (the first byte after the MPA request and reply). Markers, if enabled, lie at every
sequence number m with (m - ``marker_ref``) mod 512 = 0, as in the MPA specification (RFC 5044, section 4.3). The
CRC, if enabled, covers the FPDU including its markers.

Stream following
----------------

For each segment of a registered connection, with sequence number s and payload length n:

* If s equals the connection's next expected byte and nothing is waiting for replay, the payload is framed at once.
  It can also be framed as it arrives, right behind the connection's stored data, when at most 1,024 bytes of that
  data remain to be framed, the ingress FIFO has room for them, and the segment reaches no stored data itself. A
  segment stored just before it counts with all of its bytes, however recently it arrived. The segment then waits for
  those bytes, and the connection's later segments are framed at once again. The room needed grows as the stored
  FPDUs get shorter, and when it runs out during the wait the segment is stored as below. Which of the two happens
  depends on the FPDU lengths and the timing, so the replayed bit of the segment's records is not defined. A
  connection that reorders at line rate comes back to in-order framing this way when its FPDUs start at 0 to 2
  modulo 4, after about six segments of 1,456 bytes or two of 400 bytes. While the segment waits, so does every
  segment behind it, whatever its connection, for up to about 45 core cycles, and their records come that much
  later. No frame is lost to the wait.
* If the segment lies wholly before the next expected byte, it is a duplicate and is ignored. If it
  overlaps the next expected byte, the new part is taken.
* Otherwise the payload is stored in the reorder store and framed later, when the bytes before it have arrived.
  Stored data may reach 28,672 bytes beyond the oldest byte that has not yet been framed. A connection holds at most
  two disjoint stored intervals.
* A segment that would need a third interval, lies beyond 28,672 bytes, or finds no room in the store is dropped,
  and is counted in ``segments_dropped``. The connection's stored data is then discarded, its next expected byte
  becomes the end of that segment, and it resynchronizes. This holds while the connection's stored data is being
  framed too. The bytes not yet framed are discarded with the rest, and only the segment in hand is dropped and
  counted.
* A segment that fills a hole is not dropped for want of replay state while at most seven other connections hold
  stored data.

Resynchronization depends on the connection's options:

* CRC enabled, markers disabled: the framer takes the first byte of each later in-order segment as the start of a
  candidate FPDU. A candidate runs to the end that its length gives, and segment starts inside it are not tried. The
  connection is synchronized again at the first candidate whose CRC is correct, and that FPDU gets a record.
* CRC and markers disabled: the connection is synchronized again at the start of the next in-order segment.
* Markers enabled: after the loss, the connection's in-order bytes are both scanned and held in the reorder store.
  A marker at sequence number m with pointer p names an FPDU start, as given below. If that start lies at or after
  the first byte held since the loss, the connection is synchronized there, and the held bytes from that start are
  framed again from the store. Otherwise the bytes before the marker are released and the next marker is tried.

With markers, in-order segments whose first beat is taken 360 or more ``rx_clk`` cycles after the last beat of the
frame that caused the loss are held. Earlier ones may be framed without being held, and a marker that names a start
in them is skipped. A drop or lost block of the connection in a frame whose first beat is taken less than 360
``rx_clk`` cycles after the last beat of the segment whose marker synchronizes it can end the hunt first. The held
bytes are then not framed, and the loss does not count again in ``resyncs``. Both figures include the stalls of the
core pipeline and a full ingress FIFO, as long as no configuration frame waits for an egress entry meanwhile.

The block takes the pointer as RFC 5044, section 4.3, defines it, so m - p is the first byte of the FPDU's ULPDU
Length field, and the FPDU starts there. When p mod 512 = 508, a marker lies right in front of that field and the
FPDU begins with it, so the start is m - p - 4. A marker on an FPDU's first byte carries pointer 0 and names itself.

No record is written for an FPDU that ends while a connection is not synchronized. Each loss of synchronization
counts in ``resyncs``. A connection also loses synchronization when its stored data is discarded, and when an FPDU
length would end it more than 65,535 + 8 bytes on. Markers are not counted in that distance, so an FPDU with
L = 65,535 loses synchronization and one with L = 65,534 is framed, with or without markers.

FPDUs and records
-----------------

An FPDU is: a 2-byte ULPDU length L, L bytes of ULPDU, 0 to 3 pad bytes so that 2 + L + pad is a multiple of 4, and a
4-byte CRC (always present; checked only when CRC is enabled). Markers inside an FPDU are not part of L.

The ULPDU starts with the DDP header (RFC 5041) and the RDMAP header (RFC 5040):

* byte 0: bit 7 T (tagged), bit 6 L (last), bits 1 to 0 DDP version (1).
* byte 1: bits 7 to 6 RDMAP version (1), bits 3 to 0 RDMAP opcode.
* tagged (T = 1): bytes 2 to 5 STag, bytes 6 to 13 tagged offset (TO); payload from byte 14.
* untagged (T = 0): bytes 2 to 5 reserved, 6 to 9 queue number, 10 to 13 message sequence number, 14 to 17 message
  offset; payload from byte 18.

For a tagged FPDU the region table is searched for the STag. A region is found when a valid entry with that STag
stands in way 0 at index h0(STag) or in way 1 at index h1(STag). The bounds check passes when
TO >= base and TO + (L - 14) <= base + length, computed in 65 bits without wrap.
h0 and h1 are defined on the STag bytes t3 (bits 31 to 24) to t0 (bits 7 to 0):

* h0 = t0 xor t1 xor t2 xor t3
* h1 = t0 xor rotl(t1, 1) xor rotl(t2, 3) xor rotl(t3, 5), where rotl rotates a byte left

Way 0 is searched first: if both ways hold the STag, way 0 is reported.

For an FPDU whose ULPDU is shorter than its DDP header (L below 14 tagged or 18 untagged), bits 66 to 61, 58, 57 and 54
to 46 of its record and its counts in ``region_misses`` and ``bounds_errors`` are free.

One record is written for each FPDU of a synchronized connection, once its last byte has passed. Records of one
connection come in the order of its FPDUs. Between connections, records come in the order in which the FPDUs' last
bytes were framed. For data framed as it arrives that is capture order. A replay from the reorder store uses only
spare core cycles, so the records of replayed FPDUs may come before or after records of other connections' later
frames: the order between connections is free there.

Records
-------

Every record is 128 bits. Bits 127 to 124 give its type. Bit 123 is 1 on the first record written after one or more
FPDU records were dropped because the egress FIFO was full or was being flushed after ``rec_rst_n``.

.. list-table:: FPDU record (type 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - 1
   * - 123
     - drop flag
   * - 122:115
     - connection index
   * - 114:83
     - end sequence number: the sequence number of the first byte after the FPDU's CRC
   * - 82:67
     - ULPDU length L
   * - 66:63
     - RDMAP opcode
   * - 62
     - T (tagged)
   * - 61
     - L (last)
   * - 60
     - CRC checked (CRC enabled on the connection)
   * - 59
     - CRC correct (0 when not checked)
   * - 58
     - region found (tagged FPDUs only)
   * - 57
     - bounds check passed (0 unless a region was found)
   * - 56
     - header lost: the DDP header was cut by a segment end and could not be held, so bits 66:61, 58:57 and 54:46 are 0
   * - 55
     - replayed: the FPDU's last byte came from the reorder store
   * - 54:46
     - region number {way, index}, 0 when no region was found
   * - 45:32
     - 0
   * - 31:0
     - bits 31 to 0 of the FPDU's timestamp

The timestamp of an FPDU is that of the frame that carried its last byte. For a replayed FPDU it is that of the
segment whose arrival made the last byte ready to frame. For a byte stored out of order, that is the segment that
filled the hole before it, and for a byte stored behind a pending replay, its own segment. For a hunt it is the
newest segment held while hunting, counting a segment stored behind held bytes that were still being scanned.
While three segments already wait behind the part of a replay being read, a further segment joins the last of
them, whose bytes then carry the further segment's timestamp. A segment whose
first row is stored in the core cycle in which the replay sends the last byte stored before it counts as waiting
behind that part until the replay reads on.

.. list-table:: Acknowledgement record (type 2)
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - 2
   * - 123
     - drop flag
   * - 122:107
     - the configuration frame's sequence number
   * - 106:99
     - opcode
   * - 98:91
     - result code
   * - 90:82
     - target: connection index, or {way, index} of a region
   * - 81:32
     - 0
   * - 31:0
     - bits 31 to 0 of the configuration frame's timestamp

.. list-table:: Status record (type 3)
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - 3
   * - 123
     - drop flag
   * - 122:107
     - the status request's sequence number
   * - 106:104
     - counter group g
   * - 103:96
     - 0
   * - 95:64
     - counter 3g
   * - 63:32
     - counter 3g + 1
   * - 31:0
     - counter 3g + 2

A status request is answered by one status record and no acknowledgement.

Configuration frames
--------------------

A configuration frame is an Ethernet frame (with optional VLAN tags) of EtherType 0x88B5. Offsets below count from
the first byte after the EtherType.

.. list-table::
   :header-rows: 1

   * - Offset
     - Field
   * - 0
     - version, 1
   * - 1
     - opcode
   * - 2 to 3
     - sequence number, returned in the answer
   * - 4 onwards
     - operands of the opcode

.. list-table:: Operands
   :header-rows: 1

   * - Opcode
     - Name
     - Operands
   * - 0x01
     - register connection
     - 4: index; 5: flags (bit 0 markers, bit 1 CRC, bit 2 IPv6); 6 to 9: ``rcv_nxt``; 10 to 13: ``marker_ref``;
       14 to 29: source address; 30 to 45: destination address; 46 to 47: source port; 48 to 49: destination port
   * - 0x02
     - remove connection
     - 4: index
   * - 0x03
     - write region
     - 4: way (bit 0); 5: valid (bit 0); 6 to 9: STag; 10 to 17: base TO; 18 to 21: length (bits 30 to 0, bit 31
       is ignored)
   * - 0x04
     - set hash key
     - 4 to 7: key
   * - 0x05
     - status request
     - 4: counter group (0 to 5)
   * - 0x06
     - set block age limit
     - 4: limit, in units of 1,024 core cycles (0 means blocks are never taken)

.. list-table:: Result codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - done
   * - 1
     - index in use (register on a registered index)
   * - 2
     - tag in use (register of a tag that another index holds)
   * - 3
     - key refused (hash key change while a connection is registered)
   * - 4
     - malformed (wrong version, unknown opcode, group out of range, or frame too short, which is fewer bytes after
       the EtherType than 4 and its opcode's operands: 50 in all for register, 22 for write region, 8 for set hash
       key, 5 for the others)
   * - 5
     - not registered (remove on a free index)

A configuration frame takes effect for every frame that follows it in the capture stream, and not for those before
it. Its answer is written to the record stream after the records of every FPDU that ended in an earlier frame and was
framed as it arrived. Against records of replayed FPDUs its order is free. A
refused or malformed frame changes nothing. Removing a connection discards its stored data and framing state; a
region write replaces the whole entry at h_way(STag), and a write with valid 0 clears it. A tagged FPDU is looked up
in the region table as it stands when its DDP header is framed, as it arrives or from the reorder store.

The egress FIFO keeps its last 8 entries for answers. A configuration frame waits at the parser until its answer
can be queued, which stalls the frames behind it. Capture frames may then be dropped at the ingress, never answers,
except in a flush after ``rec_rst_n``: an answer that reaches the egress FIFO while it is flushed is lost with the
records, and its frame still takes effect. That can happen to the answer of a frame taken less than 18 ``core_clk``
cycles before the flush reaches the core side of the FIFO, or during the flush. No flag or counter shows such a loss.
With ``rec_tready`` low the block holds 124 FPDU records (120 in the FIFO and 4 in its output and the record port
registers), and later FPDU records are dropped.

Counters
--------

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Counts
   * - 0
     - ``frames``
     - frames that reached the parser
   * - 1
     - ``ingress_overflow``
     - frames cut because the ingress FIFO was full
   * - 2
     - ``sweep_drops``
     - frames dropped while the tables were being cleared after a core reset
   * - 3
     - ``other_frames``
     - frames that are neither TCP nor configuration
   * - 4
     - ``unregistered``
     - TCP segments of no registered connection
   * - 5
     - ``segments_in_order``
     - segments framed at once
   * - 6
     - ``segments_stored``
     - segments written to the reorder store
   * - 7
     - ``segments_dropped``
     - segments dropped for span, intervals or store room, and segments whose connection lost a block to age
   * - 8
     - ``resyncs``
     - losses of synchronization
   * - 9
     - ``fpdus``
     - FPDU records produced (written or dropped)
   * - 10
     - ``crc_errors``
     - FPDUs whose CRC was checked and wrong
   * - 11
     - ``region_misses``
     - tagged FPDUs with no region
   * - 12
     - ``bounds_errors``
     - tagged FPDUs whose region was found but whose bounds check failed
   * - 13
     - ``header_losses``
     - FPDU records with the header-lost bit
   * - 14
     - ``records_dropped``
     - FPDU records dropped because the egress FIFO was full or was being flushed after ``rec_rst_n``
   * - 15
     - ``config_frames``
     - configuration frames taken
   * - 16
     - ``config_refusals``
     - configuration frames answered with a result other than 0
   * - 17
     - ``bad_frames``
     - frames with a ``cap_tkeep`` error, over 8,192 bytes, with headers past their end, or with a malformed IP or
       TCP header (wrong IP version, IHL or data offset below 5)

Counters are 32 bits, wrap, and are cleared by ``core_rst_n``. Counter 1 is counted in the ``rx_clk`` domain and read
across the clock boundary, so it can lag by a few cycles.

A status record takes the counters when the request reaches the record builder. Counters 0 and 3 to 7 and 15 to 17
are counted earlier in the stream (at the parser, at the reorder decision or at a configuration frame's apply), so a
record can include frames whose first beat is taken up to 6 idle ``rx_clk`` cycles after the request's last beat.
The framer's counters 8 to 13 count only what came before the request.

Record output
-------------

``rec_tvalid`` and ``rec_tdata`` follow the AXI4-Stream rules: once ``rec_tvalid`` is 1 it stays 1, with
``rec_tdata`` unchanged, until a rising edge of ``rec_clk`` at which ``rec_tready`` is 1. There is no ``tlast``: each
record stands alone.

Resets
------

Each domain has an active-low reset input. A reset is taken in its domain through a synchronizer, so it acts two to
three cycles of its clock after the input falls and ends two to three cycles after it rises. A FIFO between two domains
is then flushed by a handshake across both clocks, and the port behind it opens only when that has finished:

* The capture port takes beats again from the 12th rising edge of ``rx_clk`` after ``rx_rst_n`` rises. Beats before
  that are dropped and not counted.
* The record port presents records again from the 12th rising edge of ``rec_clk`` after ``rec_rst_n`` rises.
* After ``core_rst_n`` rises, the core clears its tables for 256 core cycles, and capture frames whose first beat is
  taken in that time are dropped and counted in ``sweep_drops``.

Minimum lengths are given below; shorter pulses may be lost.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Minimum length
   * - ``rx_rst_n``
     - capture input registers, the write side of the ingress FIFO; the core side drops the frame in progress and
       empties the FIFO, and ``ingress_overflow`` is kept
     - 8 ``rx_clk`` cycles and 8 ``core_clk`` cycles
   * - ``core_rst_n``
     - everything in the core: the connection, reorder, framing and region state, counters, the read side of the
       ingress FIFO and the write side of the egress FIFO; then 256 cycles of table clearing
     - 8 ``core_clk`` cycles, 8 ``rx_clk`` cycles and 8 ``rec_clk`` cycles
   * - ``rec_rst_n``
     - the output registers and the read side of the egress FIFO; records and answers in the FIFO are lost
     - 8 ``rec_clk`` cycles and 8 ``core_clk`` cycles

While a domain is in reset, or its FIFO partner is flushing, the ports behind it accept nothing: capture beats are
dropped (and not counted), and no new record is presented. ``rec_tvalid`` is 0 while ``rec_rst_n`` acts. A record
already presented when ``core_rst_n`` alone acts stays valid until it is taken, as AXI4-Stream requires. A reset of one domain alone does not change the state of the
other domains, except that a FIFO between them is emptied on both sides. While the core clears its tables after
``core_rst_n``, capture frames are dropped and counted in ``sweep_drops`` (which is itself cleared by the reset, so it
counts from the release). The first beat taken after a reset ends is treated as the start of a frame.

// Frame parser that turns capture beats into frame descriptors and payload beats.
module frame_parser
  import taconite_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en = 1'b0,

  input  logic                in_valid,
  input  ingress_word_t       in_word,
  output logic                in_ready,
  input  logic                in_abort,

  input  logic                sweep_busy,
  input  logic                overflow_event,

  output logic                desc_valid,
  output frame_desc_t         desc,
  input  logic                desc_ready,
  output logic                desc_config_next,       // kind of the descriptor that stage 3 can send next

  output logic                beat_valid,
  output payload_beat_t       beat,
  input  logic                beat_ready,

  output logic [COUNTERS-1:0] events
);

  // TYPES
  typedef struct packed {
    logic         aborted;                  // no data: the frame in progress was dropped at the ingress
    logic         first;
    logic         sweep;
    logic         last;
    logic         error;
    logic         cut;                      // cut at the full ingress FIFO, counted there
    logic [7:0]   index;                    // beat number within the frame
    logic [2:0]   position;                 // index is 0, 1 or 2, one hot
    logic [5:0]   nbytes;
    logic [255:0] data;
  } slot_t;

  typedef struct packed {
    slot_t        slot;
    logic [63:0]  timestamp;
    logic [15:0]  frame_seq;
  } entry_t;

  typedef struct packed {
    logic         sweep;
    logic [1:0]   tags;                     // VLAN tags, 0 to 2
    logic         ipv4;
    logic         ipv6;
    logic         config_frame;
    logic         version_bad;
    logic         ihl_short;
    logic         not_tcp;                  // fragment, or a protocol other than TCP
    logic [3:0]   ihl;
    logic [15:0]  ip_length;                // IPv4 total length or IPv6 payload length
    logic [4:0]   tcp_word;                 // TCP header starts at byte 4 * tcp_word + 2
    logic [63:0]  timestamp;
    logic [15:0]  frame_seq;
  } head_t;

  typedef struct packed {
    head_t        head;
    logic [16:0]  ip_last;                  // frame offset of the last IP byte
    logic         tcp_fits;                 // a 20-byte TCP header fits in the IP length
  } frame_t;

  typedef struct packed {
    logic [31:0]  tcp_seq;
    logic [5:0]   payload_word;             // payload starts at byte 4 * payload_word + 2
    logic         doff_short;
    logic         syn;
    logic         rst_flag;
    logic [399:0] body;
  } fields_t;

  typedef struct packed {
    logic [31:0]  tcp_seq;
    logic [5:0]   payload_word;
    logic         doff_short;
    logic         syn;
    logic         rst_flag;
  } tcp_fields_t;

  // CONTROL
  logic advance;
  logic move;
  logic beat_valid_q;

  assign advance = (!desc_valid || desc_ready) && (!beat_valid_q || beat_ready);
  assign move = advance;

  // INPUT AND SKID
  logic         frame_open;
  logic [7:0]   beat_count;
  logic         abort_pending;
  logic         skid_valid;
  entry_t       skid;
  entry_t       arriving;
  entry_t       token;
  entry_t       entering;
  logic         entering_valid;
  logic         take;

  assign in_ready = !skid_valid && !abort_pending && !in_abort;
  assign take = in_valid && in_ready;

  always_comb begin
    arriving.slot.aborted = 1'b0;
    arriving.slot.first = !frame_open;
    arriving.slot.sweep = sweep_busy;
    arriving.slot.last = in_word.tlast;
    arriving.slot.error = in_word.error;
    arriving.slot.cut = in_word.error && (in_word.nbytes == 6'd0);
    arriving.slot.index = frame_open ? beat_count : 8'd0;
    arriving.slot.position = '0;
    arriving.slot.nbytes = in_word.nbytes;
    arriving.slot.data = in_word.tdata;
    arriving.timestamp = in_word.tuser;
    arriving.frame_seq = in_word.frame_seq;
  end

  always_comb begin
    token = '0;
    token.slot.aborted = 1'b1;
    token.slot.index = beat_count;
  end

  logic [2:0] entry_position;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      entry_position[i] = !entering.slot.aborted && entering.slot.index == 8'(i);
    end
  end

  always_comb begin
    if (skid_valid) begin
      entering = skid;
      entering_valid = 1'b1;
    end else if (abort_pending) begin
      entering = token;
      entering_valid = 1'b1;
    end else begin
      entering = arriving;
      entering_valid = take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
    end else if (in_abort) begin
      frame_open <= 1'b0;
    end else if (take) begin
      frame_open <= !in_word.tlast;
    end
  end

  // The count is read only while frame_open is set, and the take that sets frame_open also loads it.
  always_ff @(posedge clk) begin
    if (take && !in_abort)
      beat_count <= (arriving.slot.index == 8'hFF) ? 8'hFF : arriving.slot.index + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_pending <= 1'b0;
    end else if (in_abort && frame_open) begin
      abort_pending <= 1'b1;
    end else if (move && !skid_valid) begin
      abort_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (move) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  logic skid_clk;

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (!skid_valid),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= arriving;
  end

  // Byte j of a beat lies inside its frame. It is found from nbytes where it is needed, rather than carried
  // as a mask through the stages.
  function automatic logic in_frame(input slot_t slot, input int j);
    return !slot.last || (6'(j) < slot.nbytes);
  endfunction

  // STAGE 1 DECODE, FIRST BEAT
  function automatic logic is_tag(input logic [15:0] tpid);
    return (tpid == 16'h8100) || (tpid == 16'h88A8);
  endfunction

  logic [7:0]   entry_byte [32];
  logic [15:0]  ethertype;
  logic [7:0]   ip_byte [10];
  head_t        head_arriving;
  head_t        skid_head;                // decoded fields only
  head_t        head_next;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      entry_byte[j] = arriving.slot.data[8*j +: 8];
    end
  end

  always_comb begin
    head_arriving.tags = 2'd0;
    if (is_tag({entry_byte[12], entry_byte[13]})) begin
      head_arriving.tags = is_tag({entry_byte[16], entry_byte[17]}) ? 2'd2 : 2'd1;
    end

    case (head_arriving.tags)
      2'd1: ethertype = {entry_byte[16], entry_byte[17]};
      2'd2: ethertype = {entry_byte[20], entry_byte[21]};
      default: ethertype = {entry_byte[12], entry_byte[13]};
    endcase

    for (int i = 0; i < 10; i++) begin
      case (head_arriving.tags)
        2'd1: ip_byte[i] = entry_byte[18 + i];
        2'd2: ip_byte[i] = entry_byte[22 + i];
        default: ip_byte[i] = entry_byte[14 + i];
      endcase
    end

    head_arriving.sweep = arriving.slot.sweep;
    head_arriving.ipv4 = ethertype == 16'h0800;
    head_arriving.ipv6 = ethertype == 16'h86DD;
    head_arriving.config_frame = ethertype == ETHERTYPE_CONFIG;
    head_arriving.ihl = ip_byte[0][3:0];
    head_arriving.ihl_short = head_arriving.ipv4 && (ip_byte[0][3:0] < 4'd5);

    if (head_arriving.ipv6) begin
      head_arriving.version_bad = ip_byte[0][7:4] != 4'd6;
      head_arriving.not_tcp = ip_byte[6] != 8'd6;
      head_arriving.ip_length = {ip_byte[4], ip_byte[5]};
      head_arriving.tcp_word = 5'd13 + {3'd0, head_arriving.tags};
    end else begin
      head_arriving.version_bad = ip_byte[0][7:4] != 4'd4;
      head_arriving.not_tcp = ip_byte[6][5] || ({ip_byte[6][4:0], ip_byte[7]} != 13'd0) || (ip_byte[9] != 8'd6);
      head_arriving.ip_length = {ip_byte[2], ip_byte[3]};
      head_arriving.tcp_word = {1'b0, ip_byte[0][3:0]} + {3'd0, head_arriving.tags} + 5'd3;
    end

    head_arriving.timestamp = arriving.timestamp;
    head_arriving.frame_seq = arriving.frame_seq;
  end

  // The skid register keeps the decoded head of its beat beside it, so that skid_valid selects a
  // finished head instead of the bytes that the decode starts from.
  always_ff @(posedge skid_clk) begin
    skid_head <= head_arriving;
  end

  always_comb begin
    head_next = head_arriving;
    if (skid_valid) begin
      head_next = skid_head;
      head_next.sweep = skid.slot.sweep;
      head_next.timestamp = skid.timestamp;
      head_next.frame_seq = skid.frame_seq;
    end
  end

  // STAGE 1 REGISTERS
  logic         s1_valid;
  slot_t        s1;
  head_t        h1;
  slot_t        s2;
  slot_t        s2_n;                       // complement of s2

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (move) begin
      s1_valid <= entering_valid;
    end
  end

  // STAGE CLOCK GATES
  // The wide stage registers load through clock gates instead of hold multiplexers, and only with a valid entry.
  logic s1_clk;
  logic s2_clk;
  logic head_clk;

  clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (move && entering_valid),
    .scan_en (scan_en),
    .gclk    (s1_clk)
  );

  clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (move && s1_valid),
    .scan_en (scan_en),
    .gclk    (s2_clk)
  );

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (move && entering_valid && entering.slot.first),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  // kept, so that synthesis does not merge it with the copies of its bits below
  (* keep *)
  always_ff @(posedge s1_clk) begin
    s1 <= entering.slot;
    s1.position <= entry_position;
  end

  // The bytes past the frame end are found as the beat enters stage 1, and the window select of beat 1 has copies
  // of its position bit, so that the wide body logic starts from flops with few loads.
  logic [31:0]  s1_cut_mid;                 // window byte 32 + k lies past the end of beat 1
  logic [31:0]  s1_cut_high;                // window byte 64 + k is not a byte of beat 2
  logic [3:0]   s1_beat_one;                // copies of s1.position[1], one per eight window bytes

  always_ff @(posedge s1_clk) begin
    for (int k = 0; k < 32; k++) begin
      s1_cut_mid[k] <= entry_position[1] && entering.slot.last && !(6'(k) < entering.slot.nbytes);
      s1_cut_high[k] <= !entry_position[2] || (entering.slot.last && !(6'(k) < entering.slot.nbytes));
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_beat_one
    (* keep *)
    always_ff @(posedge s1_clk) begin
      s1_beat_one[copy] <= entry_position[1];
    end
  end

  (* keep *)
  always_ff @(posedge head_clk) begin
    h1 <= head_next;
  end

  // copies of the header fields that place the IP header, for the IP end sum, since h1.tags and h1.ipv6 also drive
  // the wide body selects
  logic [1:0]   h1_offset_tags;
  logic         h1_offset_ipv6;

  (* keep *)
  always_ff @(posedge head_clk) begin
    h1_offset_tags <= head_next.tags;
    h1_offset_ipv6 <= head_next.ipv6;
  end

  // copies of the header fields that steer the 400-bit body, one per quarter of it
  logic [3:0][1:0] h1_body_tags;
  logic [3:0]   h1_body_config;
  logic [1:0]   h1_body_ipv6;

  for (genvar copy = 0; copy < 4; copy++) begin : g_body_head
    (* keep *)
    always_ff @(posedge head_clk) begin
      h1_body_tags[copy] <= head_next.tags;
      h1_body_config[copy] <= head_next.config_frame;
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_tuple_head
    (* keep *)
    always_ff @(posedge head_clk) begin
      h1_body_ipv6[copy] <= head_next.ipv6;
    end
  end

  // HEADER WINDOW
  // Bytes 14 to 95 of the frame whose beat is in stage 1; bytes 0 to 13 are decoded at the first beat. Beat 1 is
  // read from stage 2 while beat 2 is in stage 1, since both stages load only with valid entries and the beats of a
  // frame follow each other there.
  logic [255:112] window_first;

  logic window_first_clk;

  clock_gate u_window_first_gate (
    .clk     (clk),
    .enable  (move && s1_valid && s1.position[0]),
    .scan_en (scan_en),
    .gclk    (window_first_clk)
  );

  always_ff @(posedge window_first_clk) begin
    window_first <= s1.data[255:112];
  end

  logic [7:0]   window [96];
  logic [7:0]   present [96];

  always_comb begin
    for (int j = 0; j < 96; j++) begin
      window[j] = 8'd0;
    end
    for (int j = 14; j < 32; j++) begin
      window[j] = s1.position[0] ? s1.data[8*j +: 8] : window_first[8*j +: 8];
    end
    for (int j = 32; j < 64; j++) begin
      window[j] = s1_beat_one[(j-32)/8] ? s1.data[8*(j-32) +: 8] : s2.data[8*(j-32) +: 8];
    end
    for (int j = 64; j < 96; j++) begin
      window[j] = s1.data[8*(j-64) +: 8];
    end
  end

  // Configuration bodies are exact about missing bytes, so bytes past the frame end read as zero. Bodies are
  // captured from beat 1 on, so the window always holds a whole first beat.
  always_comb begin
    for (int j = 0; j < 96; j++) begin
      present[j] = window[j];
    end
    for (int j = 32; j < 64; j++) begin
      if (s1_cut_mid[j - 32]) begin
        present[j] = 8'd0;
      end
    end
    for (int j = 64; j < 96; j++) begin
      if (s1_cut_high[j - 64]) begin
        present[j] = 8'd0;
      end
    end
  end

  // STAGE 2 FIELD EXTRACTION
  logic [7:0]   tcp_byte [14];
  logic [7:0]   tuple_byte [37];
  logic [7:0]   config_byte [50];
  logic [399:0] body_next;
  frame_t       frame_next;
  fields_t      fields_next;
  logic [7:0]   field_beat;
  logic [6:0]   ip_offset;
  logic [16:0]  tcp_room;

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      tcp_byte[i] = 8'd0;
      for (int w = 8; w <= 20; w++) begin
        if (h1.tcp_word == 5'(w)) begin
          tcp_byte[i] = window[4*w + 2 + i];
        end
      end
    end
  end

  // The tuple and the configuration body read the same bytes after the VLAN tags, so the tuple is taken from
  // config_byte. It reads the zero-filled bytes too. A data descriptor is only sent for a frame that holds its
  // whole IP and TCP header, so no tuple byte is ever filled.
  always_comb begin
    for (int i = 0; i < 50; i++) begin
      case (h1_body_tags[i/13])
        2'd1: config_byte[i] = present[18 + i];
        2'd2: config_byte[i] = present[22 + i];
        default: config_byte[i] = present[14 + i];
      endcase
    end
  end

  always_comb begin
    for (int i = 0; i < 37; i++) begin
      tuple_byte[i] = 8'd0;
    end
    tuple_byte[0] = h1_body_ipv6[0] ? 8'd6 : 8'd4;
    for (int i = 0; i < 16; i++) begin
      tuple_byte[1 + i] = h1_body_ipv6[0] ? config_byte[8 + i] : ((i >= 12) ? config_byte[i] : 8'd0);
      tuple_byte[17 + i] = h1_body_ipv6[1] ? config_byte[24 + i] : ((i >= 12) ? config_byte[4 + i] : 8'd0);
    end
    for (int i = 0; i < 4; i++) begin
      tuple_byte[33 + i] = tcp_byte[i];
    end
  end

  always_comb begin
    body_next = '0;
    for (int i = 0; i < 50; i++) begin
      if (h1_body_config[i/13]) begin
        body_next[399 - 8*i -: 8] = config_byte[i];
      end else if (i < 37) begin
        body_next[399 - 8*i -: 8] = tuple_byte[i];
      end
    end
  end

  always_comb begin
    ip_offset = h1_offset_ipv6 ? 7'd53 + {3'd0, h1_offset_tags, 2'b00} : 7'd13 + {3'd0, h1_offset_tags, 2'b00};
    frame_next.head = h1;
    frame_next.ip_last = {1'b0, h1.ip_length} + {10'd0, ip_offset};
    tcp_room = {1'b0, h1.ip_length} - {11'd0, h1.ihl, 2'b00};
    frame_next.tcp_fits = h1.ipv6 ? (h1.ip_length >= 16'd20) : (!tcp_room[16] && tcp_room[15:0] >= 16'd20);
  end

  always_comb begin
    fields_next.tcp_seq = {tcp_byte[4], tcp_byte[5], tcp_byte[6], tcp_byte[7]};
    fields_next.payload_word = {1'b0, h1.tcp_word} + {2'b00, tcp_byte[12][7:4]};
    fields_next.doff_short = tcp_byte[12][7:4] < 4'd5;
    fields_next.syn = tcp_byte[13][1];
    fields_next.rst_flag = tcp_byte[13][2];
    fields_next.body = body_next;
  end

  assign field_beat = (h1.tcp_word >= 5'd13) ? 8'd2 : 8'd1;

  // STAGE 2 REGISTERS
  logic         short_config;
  logic [399:0] short_body;
  logic         s2_valid;
  frame_t       f2;
  tcp_fields_t  d2;
  logic [399:0] d2_body;                    // descriptor body, on its own clock gate
  logic         fields_seen;                // d2 holds the TCP fields of the frame in stage 2
  logic         tcp_capture;
  logic         config_capture;

  // The register inputs are chosen without move, which carries the downstream ready and the reset behind it, so
  // that move reaches only the clock gate enables.
  logic         tcp_field_beat;
  logic         config_field_beat;

  // The field beats are found as the beat enters stage 1. A beat that enters with the frame's first beat is never a
  // field beat, and h1 holds the frame's header for every later beat, so the flags equal the tests on stage 1. The
  // body select has copies of its own, one per quarter of the body.
  logic         s1_tcp_beat;
  logic         s1_config_beat;
  logic [3:0]   s1_body_beat;
  logic         tcp_beat_next;
  logic         config_beat_next;

  assign tcp_beat_next = entering_valid && !entering.slot.aborted && !h1.config_frame
                         && (entering.slot.index == field_beat);
  assign config_beat_next = entering_valid && h1.config_frame
                            && (entry_position[1] || (entry_position[2] && h1.tags != 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_tcp_beat <= 1'b0;
      s1_config_beat <= 1'b0;
    end else if (move) begin
      s1_tcp_beat <= tcp_beat_next;
      s1_config_beat <= config_beat_next;
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_body_beat
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        s1_body_beat[copy] <= 1'b0;
      end else if (move) begin
        s1_body_beat[copy] <= tcp_beat_next || config_beat_next;
      end
    end
  end

  assign tcp_field_beat = s1_tcp_beat;
  assign config_field_beat = s1_config_beat;
  assign tcp_capture = move && tcp_field_beat;
  assign config_capture = move && config_field_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (move) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fields_seen <= 1'b0;
    end else if (tcp_capture) begin
      fields_seen <= 1'b1;
    end else if (move && s1_valid && s1.first) begin
      fields_seen <= 1'b0;
    end
  end

  logic frame_clk;
  logic body_clk;

  clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (move && s1_valid && s1.first),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  clock_gate u_body_gate (
    .clk     (clk),
    .enable  (tcp_capture || config_capture || short_config),
    .scan_en (scan_en),
    .gclk    (body_clk)
  );

  // Stage 2 keeps the complement of stage 1. The ASAP7 flops have only QN, so a register that copies
  // another register costs an inverter per bit, and one that copies its complement costs none.
  // The frame length up to the end of the beat is summed as the beat enters stage 2, so the stage 3 checks
  // compare it with flops and do not wait for the sum.
  logic [13:0]  s2_frame_len;

  always_ff @(posedge s2_clk) begin
    s2_n <= ~s1;
    s2_frame_len <= {1'b0, s1.index, 5'd0} + {8'd0, s1.nbytes};
  end

  assign s2 = ~s2_n;

  always_ff @(posedge frame_clk) begin
    f2 <= frame_next;
  end

  logic tcp_clk;

  clock_gate u_tcp_gate (
    .clk     (clk),
    .enable  (tcp_capture),
    .scan_en (scan_en),
    .gclk    (tcp_clk)
  );

  always_ff @(posedge tcp_clk) begin
    d2.tcp_seq <= fields_next.tcp_seq;
    d2.payload_word <= fields_next.payload_word;
    d2.doff_short <= fields_next.doff_short;
    d2.syn <= fields_next.syn;
    d2.rst_flag <= fields_next.rst_flag;
  end

  always_ff @(posedge body_clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      d2_body[100*quarter +: 100] <= s1_body_beat[quarter] ? fields_next.body[100*quarter +: 100]
                                                           : short_body[100*quarter +: 100];
    end
  end

  // STAGE 3 FRAME CHECKS
  // The compares are written as prefix trees, because the flat mapping made a chain of gates of a plain compare.
  function automatic logic less_than(input logic [16:0] a, input logic [16:0] b);
    logic [16:0] less;
    logic [16:0] equal;
    less = ~a & b;
    equal = ~(a ^ b);
    for (int distance = 1; distance < 17; distance = distance * 2) begin
      for (int bit_index = 16; bit_index >= distance; bit_index--) begin
        less[bit_index] = less[bit_index] | (equal[bit_index] & less[bit_index-distance]);
        equal[bit_index] = equal[bit_index] & equal[bit_index-distance];
      end
    end
    return less[16];
  endfunction

  logic [13:0]  frame_len;
  logic [6:0]   ip_start;
  logic [6:0]   tcp_start;
  logic [7:0]   payload_offset;
  logic [2:0]   payload_beat;
  logic [4:0]   payload_first;
  logic [7:0]   end_beat;
  logic [5:0]   end_bytes;
  logic         ip_in_frame;
  logic         tcp_candidate;
  logic         headers_bad;
  logic         data_segment;
  logic         frame_bad;
  logic         frame_end;
  logic         beat_bad;

  always_comb begin
    frame_len = s2_frame_len;
    ip_start = 7'd14 + {3'd0, f2.head.tags, 2'b00};
    tcp_start = {f2.head.tcp_word, 2'b10};
    payload_offset = {d2.payload_word, 2'b10};
    payload_beat = d2.payload_word[5:3];
    payload_first = {d2.payload_word[2:0], 2'b10};
    end_beat = f2.ip_last[12:5];
    end_bytes = {1'b0, f2.ip_last[4:0]} + 6'd1;
    ip_in_frame = less_than(f2.ip_last, {3'd0, frame_len});

    tcp_candidate = (f2.head.ipv4 || f2.head.ipv6) && !f2.head.version_bad && !f2.head.ihl_short && !f2.head.not_tcp;
    // the payload offset is 4 * payload_word + 2, so offset > ip_last + 1 is ip_last < 4 * payload_word + 1
    headers_bad = !f2.tcp_fits || !fields_seen || d2.doff_short
                  || less_than(f2.ip_last, {9'd0, d2.payload_word, 2'b01});
    data_segment = tcp_candidate && !headers_bad && !f2.head.sweep && !d2.syn && !d2.rst_flag
                   && !less_than(f2.ip_last, {9'd0, payload_offset});

    frame_bad = s2.error || less_than({3'd0, frame_len}, {10'd0, ip_start});
    if ((f2.head.ipv4 || f2.head.ipv6)
        && (f2.head.version_bad || f2.head.ihl_short || less_than({3'd0, frame_len}, {10'd0, tcp_start}))) begin
      frame_bad = 1'b1;
    end
    if (tcp_candidate && (headers_bad || !ip_in_frame)) begin
      frame_bad = 1'b1;
    end

    frame_end = move && s2_valid && !s2.aborted && s2.last;
    beat_bad = s2.aborted || (s2.last && (s2.error || !ip_in_frame));
  end

  // A configuration frame of one beat has its body taken here, as it leaves stage 2, because a capture in stage 1
  // would overwrite the body of a descriptor that is sent in the same cycle.
  assign short_config = frame_end && s2.position[0] && f2.head.config_frame && !frame_bad && !f2.head.sweep;

  always_comb begin
    short_body = '0;
    for (int i = 0; i < 18; i++) begin
      for (int t = 0; t < 3; t++) begin
        if (f2.head.tags == 2'(t) && 14 + 4*t + i < 32) begin
          short_body[399 - 8*i -: 8] = in_frame(s2, 14 + 4*t + i) ? s2.data[8*(14 + 4*t + i) +: 8] : 8'd0;
        end
      end
    end
  end

  // STAGE 3 SEGMENT CONTROL
  logic         seg_open;
  logic         commit;
  logic         continuing;
  logic         emit;
  logic         emit_last;
  logic         fault;
  logic [31:0]  seq_base;
  logic [31:0]  seq_step;

  logic         commit_here;
  logic         fault_here;

  assign commit_here = s2_valid && !s2.aborted && data_segment && s2.index == {5'd0, payload_beat}
                       && !(s2.last && (s2.error || !ip_in_frame));
  assign fault_here = s2_valid && seg_open && beat_bad;
  assign commit = move && commit_here;
  assign continuing = move && s2_valid && seg_open;
  assign emit = commit || continuing;
  // An IP length past 8,192 bytes never ends the segment by itself: the frame is cut at 8,192 bytes, and the cut
  // ends the segment as a fault.
  assign emit_last = (f2.ip_last[16:13] == 4'd0) && (s2.index == end_beat);
  assign fault = move && fault_here;
  assign seq_step = {seq_base[31:5] + 27'd1, seq_base[4:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_open <= 1'b0;
    end else if (emit) begin
      seg_open <= !emit_last && !fault;
    end
  end

  // STAGE 3 OUTPUT REGISTERS
  typedef struct packed {
    logic [15:0]  frame_seq;
    logic [63:0]  timestamp;
    logic [31:0]  tcp_seq;
    logic [15:0]  payload_len;
    logic [7:0]   payload_offset;
    logic         too_short;
  } header_t;

  payload_beat_t beat_next;
  header_t       desc_next;
  header_t       desc_header;
  frame_kind_t   kind_next;
  frame_kind_t   kind_q;
  logic          desc_emit;

  always_comb begin
    beat_next.data = s2.data;
    beat_next.first_byte = commit_here ? payload_first : 5'd0;
    beat_next.end_byte = emit_last ? end_bytes : 6'd32;
    beat_next.seq = commit_here ? d2.tcp_seq : seq_step;
    beat_next.sos = commit_here;
    beat_next.eos = emit_last || fault_here;
    beat_next.cut = fault_here;

    // A faulted beat ends the segment. Only the bytes that the frame really holds go on, and none of a beat that
    // was aborted or marked in error.
    if (fault_here) begin
      beat_next.end_byte = (s2.aborted || s2.error) ? 6'd0 : s2.nbytes;
    end
  end

  always_comb begin
    desc_next.frame_seq = f2.head.frame_seq;
    desc_next.timestamp = f2.head.timestamp;
    desc_next.tcp_seq = f2.head.config_frame ? 32'd0 : d2.tcp_seq;
    desc_next.too_short = f2.head.config_frame && (frame_len < {7'd0, ip_start} + 14'd50);
    desc_next.payload_offset = f2.head.config_frame ? 8'd0 : payload_offset;
    if (!f2.head.config_frame)
      desc_next.payload_len = 16'(f2.ip_last + 17'd1 - {9'd0, payload_offset});
    else if (desc_next.too_short)
      desc_next.payload_len = 16'(frame_len - {7'd0, ip_start});
    else
      desc_next.payload_len = 16'd50;
  end

  assign kind_next = f2.head.config_frame ? FRAME_CONFIG : FRAME_DATA;
  assign desc_config_next = f2.head.config_frame;
  assign desc_emit = commit || (frame_end && f2.head.config_frame && !frame_bad && !f2.head.sweep);

  // OUTPUT VALID FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      if (advance) begin
        beat_valid_q <= emit;
      end else if (beat_valid && beat_ready) begin
        beat_valid_q <= 1'b0;
      end
      if (move) begin
        desc_valid <= desc_emit;
      end else if (desc_valid && desc_ready) begin
        desc_valid <= 1'b0;
      end
    end
  end

  logic emit_clk;
  logic desc_clk;

  clock_gate u_emit_gate (
    .clk     (clk),
    .enable  (emit),
    .scan_en (scan_en),
    .gclk    (emit_clk)
  );

  clock_gate u_desc_gate (
    .clk     (clk),
    .enable  (desc_emit),
    .scan_en (scan_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge emit_clk) begin
    beat <= beat_next;
    seq_base <= commit_here ? d2.tcp_seq - {27'd0, payload_first} : seq_step;
  end

  always_ff @(posedge desc_clk) begin
    desc_header <= desc_next;
    kind_q <= kind_next;
  end

  // The body is served from stage 2. Nothing moves while a descriptor waits, and the beat behind a descriptor's beat
  // is at most beat 0 of the next frame, which captures nothing.
  always_comb begin
    desc.kind = frame_kind_t'(kind_q & desc_valid);
    desc.frame_seq = desc_header.frame_seq;
    desc.timestamp = desc_header.timestamp;
    desc.tcp_seq = desc_header.tcp_seq;
    desc.payload_len = desc_header.payload_len;
    desc.payload_offset = desc_header.payload_offset;
    desc.too_short = desc_header.too_short;
    desc.body = d2_body;
  end

  assign beat_valid = beat_valid_q && (!desc_valid || desc_ready);

  // COUNTER EVENTS
  logic [COUNTERS-1:0] events_next;

  always_comb begin
    events_next = '0;
    events_next[CNT_FRAMES] = move && entering_valid && entering.slot.first;
    events_next[CNT_SWEEP_DROPS] = move && entering_valid && entering.slot.first && entering.slot.sweep;
    events_next[CNT_INGRESS_OVERFLOW] = overflow_event;
    events_next[CNT_OTHER_FRAMES] = frame_end && !frame_bad && !f2.head.sweep && !tcp_candidate && !f2.head.config_frame;
    events_next[CNT_BAD_FRAMES] = frame_end && frame_bad && !f2.head.sweep && !s2.cut;
  end

  // The events are cleared on their way out by a reset flop of their own, so that the reset tree ends at that flop
  // and not at the far end of the wire from the parser to the counters. The output equals a register with a
  // synchronous reset in every cycle.
  logic [COUNTERS-1:0] events_raw;
  logic                events_clear;

  always_ff @(posedge clk) begin
    events_raw <= events_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    events_clear <= rst;
  end

  assign events = events_raw & {COUNTERS{!events_clear}};

endmodule

// Taconite-DDP iWARP DDP/MPA stream attributor, one 200 Gb/s slice.
module taconite_ddp
  import taconite_pkg::*;
(
  input  logic         core_clk,
  input  logic         rx_clk,
  input  logic         rec_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic         rec_rst_n,

  input  logic         cap_tvalid,
  input  logic [255:0] cap_tdata,
  input  logic [31:0]  cap_tkeep,
  input  logic         cap_tlast,
  input  logic [63:0]  cap_tuser,

  output logic         rec_tvalid,
  output logic [127:0] rec_tdata,
  input  logic         rec_tready,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCKS AND RESETS
  logic core_clk_root;
  logic rx_clk_root;
  logic rec_clk_root;
  logic core_rst;
  logic rx_rst;
  logic rec_rst;

  // INGRESS
  logic          ingress_valid;
  ingress_word_t ingress_word;
  logic          ingress_ready;
  logic          ingress_abort;                 // rx side was reset: drop the frame in progress
  logic [6:0]    ingress_used;
  logic          overflow_event;                // one frame cut at the capture input

  // PARSER TO REORDER
  logic          desc_valid;
  frame_desc_t   desc;
  logic          desc_ready;
  logic          desc_config_next;
  logic          arow_valid;
  aligned_row_t  arow;
  logic          arow_ready;
  logic          sweep_busy;

  // REORDER TO FRAMER
  logic          frow_valid;
  framer_row_t   frow;
  logic          frow_ready;
  logic          feedback_valid;
  feedback_t     feedback;
  logic          answer_retired;

  // FRAMING CONTEXT PORT
  logic          fctx_req;
  logic          fctx_we;
  logic [7:0]    fctx_addr;
  logic [127:0]  fctx_wdata;
  logic [127:0]  fctx_rdata;                    // two cycles after a read request

  // EGRESS
  logic          egress_wr_valid;
  logic [127:0]  egress_wr_data;
  logic [7:0]    egress_free;                   // free entries seen from the core side

  // COUNTER EVENTS
  logic [COUNTERS-1:0] events_front;
  logic [COUNTERS-1:0] events_reorder;
  logic [COUNTERS-1:0] events_framer;

  // CLOCK ROOTS
  clock_mux u_core_clk_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .sel_scan (scan_mode),
    .clk_out  (core_clk_root)
  );

  clock_mux u_rx_clk_mux (
    .clk_func (rx_clk),
    .clk_scan (scan_clk),
    .sel_scan (scan_mode),
    .clk_out  (rx_clk_root)
  );

  clock_mux u_rec_clk_mux (
    .clk_func (rec_clk),
    .clk_scan (scan_clk),
    .sel_scan (scan_mode),
    .clk_out  (rec_clk_root)
  );

  // RESET SYNCHRONIZERS
  reset_sync u_core_rst_sync (
    .clk       (core_clk_root),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  reset_sync u_rx_rst_sync (
    .clk       (rx_clk_root),
    .rst_n_in  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst       (rx_rst)
  );

  reset_sync u_rec_rst_sync (
    .clk       (rec_clk_root),
    .rst_n_in  (rec_rst_n),
    .scan_mode (scan_mode),
    .rst       (rec_rst)
  );

  // CAPTURE AND INGRESS FIFO
  logic          capture_wr_valid;
  ingress_word_t capture_wr_word;
  logic [6:0]    capture_wr_free;
  logic          capture_wr_enable;
  logic          capture_overflow;

  capture_input u_capture_input (
    .clk            (rx_clk_root),
    .rst            (rx_rst),
    .cap_tvalid     (cap_tvalid),
    .cap_tdata      (cap_tdata),
    .cap_tkeep      (cap_tkeep),
    .cap_tlast      (cap_tlast),
    .cap_tuser      (cap_tuser),
    .wr_valid       (capture_wr_valid),
    .wr_word        (capture_wr_word),
    .wr_free        (capture_wr_free),
    .wr_enable      (capture_wr_enable),
    .overflow_pulse (capture_overflow)
  );

  ingress_fifo u_ingress_fifo (
    .wclk           (rx_clk_root),
    .wrst           (rx_rst),
    .wr_valid       (capture_wr_valid),
    .wr_word        (capture_wr_word),
    .wr_free        (capture_wr_free),
    .wr_enable      (capture_wr_enable),
    .overflow_pulse (capture_overflow),
    .scan_en        (scan_en),
    .rclk           (core_clk_root),
    .rrst           (core_rst),
    .rd_valid       (ingress_valid),
    .rd_word        (ingress_word),
    .rd_ready       (ingress_ready),
    .rd_abort       (ingress_abort),
    .rd_used        (ingress_used),
    .overflow_event (overflow_event)
  );

  // FRAME PARSER AND PAYLOAD ALIGNER
  logic          beat_valid;
  payload_beat_t beat;
  logic          beat_ready;

  frame_parser u_frame_parser (
    .clk            (core_clk_root),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .in_valid       (ingress_valid),
    .in_word        (ingress_word),
    .in_ready       (ingress_ready),
    .in_abort       (ingress_abort),
    .sweep_busy     (sweep_busy),
    .overflow_event (overflow_event),
    .desc_valid     (desc_valid),
    .desc           (desc),
    .desc_ready     (desc_ready),
    .desc_config_next (desc_config_next),
    .beat_valid     (beat_valid),
    .beat           (beat),
    .beat_ready     (beat_ready),
    .events         (events_front)
  );

  payload_aligner u_payload_aligner (
    .clk        (core_clk_root),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat       (beat),
    .beat_ready (beat_ready),
    .row_valid  (arow_valid),
    .row        (arow),
    .row_ready  (arow_ready)
  );

  // SWEEP
  logic sweep_busy_context;
  logic sweep_busy_region;

  assign sweep_busy = sweep_busy_context | sweep_busy_region;

  // REORDER CLUSTER
  logic [295:0]           cam_tuple;
  logic [29:0]            cam_tag;
  logic                   cam_hit;
  logic [7:0]             cam_index;
  logic                   cam_key_we;
  logic [31:0]            cam_key_wdata;
  logic                   cam_entry_we;
  logic [7:0]             cam_entry_index;
  logic                   cam_entry_valid_new;
  logic [29:0]            cam_entry_tag;
  logic [CONNECTIONS-1:0] cam_entry_valid;
  logic                   lookup_forced;
  logic                   lookup_forced_hit;
  logic [7:0]             lookup_forced_index;
  logic [1:0]             lookup_removed;
  logic [1:0][7:0]        lookup_removed_index;

  logic                   ctx_read_request;
  logic [7:0]             ctx_read_index;
  logic [127:0]           ctx_read_data;
  logic                   ctx_write_request;
  logic [7:0]             ctx_write_index;
  logic [127:0]           ctx_write_data;

  logic                   config_accept;
  logic                   config_ready;
  logic [295:0]           config_tuple;
  logic                   config_apply;
  logic                   config_context_we;
  logic                   config_discard;
  logic                   config_register;
  logic [7:0]             config_index;
  logic [127:0]           config_context;
  logic                   config_command_valid;
  framer_row_t            config_command;
  framer_row_t            config_answer;
  logic                   config_answer_sent;
  logic [7:0]             block_age_limit;
  logic                   config_event_frame;
  logic                   config_event_refusal;

  logic [7:0]             block_valid;
  logic [7:0][7:0]        block_owner;
  logic [7:0][2:0]        block_vblock;
  logic                   store_write_valid;
  logic                   store_write_ready;
  logic                   store_write_hint_valid;
  logic [1:0]             store_write_hint_pair;
  logic [7:0]             store_write_conn;
  logic [2:0]             store_write_block;
  logic [9:0]             store_write_row;
  logic [31:0]            store_write_mask;
  logic [255:0]           store_write_data;
  logic [7:0]             store_block_written;
  logic                   store_read_valid;
  logic                   store_read_grant;
  logic [7:0]             store_read_conn;
  logic [2:0]             store_read_block;
  logic [9:0]             store_read_row;
  logic                   store_read_data_valid;
  logic [255:0]           store_read_data;

  logic                   reorder_event_unregistered;
  logic                   reorder_event_in_order;
  logic                   reorder_event_stored;
  logic                   reorder_event_dropped;

  connection_cam u_connection_cam (
    .clk           (core_clk_root),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .tuple         (cam_tuple),
    .tag_q         (cam_tag),
    .hit           (cam_hit),
    .hit_index     (cam_index),
    .key_we        (cam_key_we),
    .key_wdata     (cam_key_wdata),
    .entry_we      (cam_entry_we),
    .entry_index   (cam_entry_index),
    .entry_valid   (cam_entry_valid_new),
    .entry_tag     (cam_entry_tag),
    .entry_valid_q (cam_entry_valid)
  );

  config_engine u_config_engine (
    .clk             (core_clk_root),
    .rst             (core_rst),
    .body            (desc.body),
    .accept          (config_accept),
    .too_short       (desc.too_short),
    .body_length     (desc.payload_len),
    .timestamp       (desc.timestamp[31:0]),
    .tuple           (config_tuple),
    .ready           (config_ready),
    .entry_valid     (cam_entry_valid),
    .tag             (cam_tag),
    .tag_hit         (cam_hit),
    .hit_index       (cam_index),
    .lookup_forced   (lookup_forced),
    .lookup_forced_hit (lookup_forced_hit),
    .lookup_forced_index (lookup_forced_index),
    .lookup_removed  (lookup_removed),
    .lookup_removed_index (lookup_removed_index),
    .apply           (config_apply),
    .entry_we        (cam_entry_we),
    .entry_index     (cam_entry_index),
    .entry_valid_new (cam_entry_valid_new),
    .entry_tag       (cam_entry_tag),
    .key_we          (cam_key_we),
    .key_wdata       (cam_key_wdata),
    .age_limit       (block_age_limit),
    .context_we      (config_context_we),
    .context_discard (config_discard),
    .context_register (config_register),
    .context_index   (config_index),
    .context_data    (config_context),
    .command_valid   (config_command_valid),
    .command_item    (config_command),
    .answer_item     (config_answer),
    .answer_sent     (config_answer_sent),
    .answer_retired  (answer_retired),
    .egress_free     (egress_free),
    .event_frame     (config_event_frame),
    .event_refusal   (config_event_refusal)
  );

  context_store u_context_store (
    .clk           (core_clk_root),
    .rst           (core_rst),
    .sweep_busy    (sweep_busy_context),
    .read_request  (ctx_read_request),
    .read_index    (ctx_read_index),
    .read_data     (ctx_read_data),
    .write_request (ctx_write_request),
    .write_index   (ctx_write_index),
    .write_data    (ctx_write_data),
    .fctx_req      (fctx_req),
    .fctx_we       (fctx_we),
    .fctx_addr     (fctx_addr),
    .fctx_wdata    (fctx_wdata),
    .fctx_rdata    (fctx_rdata)
  );

  reorder_manager u_reorder_manager (
    .clk                   (core_clk_root),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .sweep_busy            (sweep_busy_context),
    .ingress_used          (ingress_used),
    .desc_valid            (desc_valid),
    .desc                  (desc),
    .desc_ready            (desc_ready),
    .desc_config_next      (desc_config_next),
    .arow_valid            (arow_valid),
    .arow                  (arow),
    .arow_ready            (arow_ready),
    .frow_valid            (frow_valid),
    .frow                  (frow),
    .frow_ready            (frow_ready),
    .feedback_valid        (feedback_valid),
    .feedback              (feedback),
    .cam_tuple             (cam_tuple),
    .cam_hit               (cam_hit),
    .cam_index             (cam_index),
    .cam_entry_valid       (cam_entry_valid),
    .lookup_forced         (lookup_forced),
    .lookup_forced_hit     (lookup_forced_hit),
    .lookup_forced_index   (lookup_forced_index),
    .lookup_removed        (lookup_removed),
    .lookup_removed_index  (lookup_removed_index),
    .ctx_read_request      (ctx_read_request),
    .ctx_read_index        (ctx_read_index),
    .ctx_read_data         (ctx_read_data),
    .ctx_write_request     (ctx_write_request),
    .ctx_write_index       (ctx_write_index),
    .ctx_write_data        (ctx_write_data),
    .config_accept         (config_accept),
    .config_ready          (config_ready),
    .config_tuple          (config_tuple),
    .config_apply          (config_apply),
    .config_context_we     (config_context_we),
    .config_discard        (config_discard),
    .config_register       (config_register),
    .config_index          (config_index),
    .config_context        (config_context),
    .config_command_valid  (config_command_valid),
    .config_command        (config_command),
    .config_answer         (config_answer),
    .config_answer_sent    (config_answer_sent),
    .age_limit             (block_age_limit),
    .block_valid           (block_valid),
    .block_owner           (block_owner),
    .block_vblock          (block_vblock),
    .store_write_valid     (store_write_valid),
    .store_write_ready     (store_write_ready),
    .store_write_hint_valid (store_write_hint_valid),
    .store_write_hint_pair (store_write_hint_pair),
    .store_write_conn      (store_write_conn),
    .store_write_block     (store_write_block),
    .store_write_row       (store_write_row),
    .store_write_mask      (store_write_mask),
    .store_write_data      (store_write_data),
    .store_block_written   (store_block_written),
    .store_read_valid      (store_read_valid),
    .store_read_grant      (store_read_grant),
    .store_read_conn       (store_read_conn),
    .store_read_block      (store_read_block),
    .store_read_row        (store_read_row),
    .store_read_data_valid (store_read_data_valid),
    .store_read_data       (store_read_data),
    .event_unregistered    (reorder_event_unregistered),
    .event_in_order        (reorder_event_in_order),
    .event_stored          (reorder_event_stored),
    .event_dropped         (reorder_event_dropped)
  );

  reorder_store u_reorder_store (
    .clk               (core_clk_root),
    .rst               (core_rst),
    .block_valid       (block_valid),
    .block_owner       (block_owner),
    .block_vblock      (block_vblock),
    .write_valid       (store_write_valid),
    .write_ready       (store_write_ready),
    .write_hint_valid  (store_write_hint_valid),
    .write_hint_pair   (store_write_hint_pair),
    .write_conn        (store_write_conn),
    .write_block       (store_write_block),
    .write_row         (store_write_row),
    .write_mask        (store_write_mask),
    .write_data        (store_write_data),
    .block_written     (store_block_written),
    .read_valid        (store_read_valid),
    .read_grant        (store_read_grant),
    .read_conn         (store_read_conn),
    .read_block        (store_read_block),
    .read_row          (store_read_row),
    .read_data_valid   (store_read_data_valid),
    .read_data         (store_read_data)
  );

  always_comb begin
    events_reorder = '0;
    events_reorder[CNT_UNREGISTERED] = reorder_event_unregistered;
    events_reorder[CNT_SEG_IN_ORDER] = reorder_event_in_order;
    events_reorder[CNT_SEG_STORED] = reorder_event_stored;
    events_reorder[CNT_SEG_DROPPED] = reorder_event_dropped;
    events_reorder[CNT_CONFIG_FRAMES] = config_event_frame;
    events_reorder[CNT_CONFIG_REFUSALS] = config_event_refusal;
  end

  // FRAMER CLUSTER
  logic          strip_s0_reads;
  logic [7:0]    strip_s0_conn;
  logic          strip_s1_valid;
  framer_cmd_t   strip_s1_cmd;
  logic [7:0]    strip_s1_conn;
  logic          strip_s1_sos;
  logic [127:0]  strip_s1_data;
  logic          strip_s1_go;
  logic          strip_s1_fresh;
  logic [127:0]  strip_s1_ctx;
  logic          strip_s1_candidate;
  logic          strip_s1_markers_on;
  logic [8:0]    strip_s1_marker_base;
  logic          strip_s1_moving;
  logic          strip_s1_moving_free;
  logic          strip_s1_moving_held;
  logic          frow_ready_free;
  logic          frow_ready_held;
  logic          strip_valid_copy;
  logic          strip_s1_outside;
  logic          strip_s2_valid;
  framer_cmd_t   strip_s2_cmd;
  logic [7:0]    strip_s2_conn;
  logic          strip_s2_markers_on;
  logic [8:0]    strip_s2_marker_base;
  logic          strip_s2_sos;
  logic [5:0]    strip_s2_bytes;
  logic [7:0]    strip_s2_first_byte;
  logic          frow_hold;

  logic          strip_valid;
  logic          strip_take;
  framer_cmd_t   strip_cmd;
  logic [7:0]    strip_conn;
  logic [26:0]   strip_rseq;
  logic          strip_sos;
  logic          strip_eos;
  logic          strip_replay;
  logic          strip_hunt;
  logic [31:0]   strip_timestamp;
  logic [255:0]  strip_data;
  logic          strip_fresh;
  logic [127:0]  strip_ctx;
  logic          strip_candidate;
  logic          strip_markers_on;
  logic [8:0]    strip_marker_base;
  logic [5:0]    strip_count;
  logic [255:0]  strip_cbyte;
  logic          strip_join;
  logic [5:0]    strip_room;
  logic [7:0]    strip_tail;
  logic [4:0]    strip_first_lane;
  logic [4:0]    strip_last_lane;
  logic [5:0]    strip_mk_rel;
  logic [2:0]    strip_mk_len;
  logic [31:0]   strip_marker_mask;
  logic          strip_ptr_valid;
  logic [31:0]   strip_marker_seq;
  logic [31:0]   strip_marker_target;
  logic          strip_split_valid;
  logic [7:0]    strip_split_high;

  logic          pass_valid;
  framer_cmd_t   pass_cmd;
  logic [7:0]    pass_conn;
  logic [7:0]    next_conn;
  logic          pass_fresh;
  logic          pass_outside;
  logic [127:0]  pass_snapshot;
  logic          pass_row;
  logic          pass_command;
  logic [4:0]    pass_header_count;
  logic          pass_header_looked;
  logic          pass_header_open;
  logic [255:0]  pass_data;
  logic [255:0]  pass_cbyte;
  logic [5:0]    pass_mk_rel;
  logic [2:0]    pass_mk_len;
  logic [31:0]   pass_marker_mask;
  logic          pass_lose;
  logic [5:0]    pass_count;
  logic [4:0]    pass_first_lane;
  logic [6:0]    pass_after_marker;
  logic [4:0]    pass_last_lane;
  logic [26:0]   pass_rseq;
  logic          pass_eos;
  logic          pass_row_done;
  logic          pass_framing;
  logic          pass_synced;
  logic          pass_end_valid;
  logic [5:0]    pass_end_pos;
  logic          pass_end_here;
  logic [4:0]    pass_end_lo_lane;
  logic          pass_end_candidate;
  logic [31:0]   pass_end_timestamp;
  logic          pass_end_replay;
  logic [6:0]    pass_end_field_lo;
  logic          pass_start_valid;
  logic [5:0]    pass_start_index;
  logic [5:0]    pass_cur_feed;
  logic          pass_open_valid;
  logic          pass_open_here;
  logic [4:0]    pass_open_lo_lane;
  logic [6:0]    pass_open_field_lo;
  logic          pass_field_row_valid;
  logic          pass_field_row_past;
  logic [8:0]    pass_field_row_lane;
  logic [8:0]    pass_field_row_lane_past;
  logic          pass_field_held_valid;
  logic [8:0]    pass_field_held_lane;
  logic          pass_wb;
  logic [127:0]  pass_ctx;
  logic          resync_event;

  logic          verdict_ok;
  logic [31:0]   crc_state;
  logic [23:0]   crc_field;
  logic          crc_field_marker;

  logic          lookup_valid;
  logic          lookup_for_current;
  logic [31:0]   lookup_stag;
  logic [63:0]   lookup_offset;
  logic [15:0]   lookup_length;
  logic [7:0]    lookup_h0;
  logic [7:0]    lookup_h1;
  logic          region_write;
  logic          region_way;
  logic [127:0]  region_entry;
  logic          header_end_tagged;
  logic          header_end_last;
  logic [3:0]    header_end_opcode;
  logic [15:0]   header_end_length;
  logic          header_end_lost;
  logic [4:0]    header_count;
  logic [15:0]   header_length;
  logic [3:0]    header_opcode;
  logic          header_tagged;
  logic          header_last;
  logic          header_lost;
  logic          header_pending;

  logic          region_valid;
  logic          region_hit;
  logic [8:0]    region_number;
  logic          region_bounds_ok;

  logic          context_wb_valid;
  logic [7:0]    context_wb_conn;
  logic [127:0]  context_wb_ctx;
  logic [2:0]    status_group;
  logic [95:0]   status_values;
  logic          event_fpdu;
  logic          event_crc_error;
  logic          event_region_miss;
  logic          event_bounds_error;
  logic          event_header_loss;
  logic          event_record_dropped;

  marker_strip u_marker_strip (
    .clk             (core_clk_root),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .frow_valid      (frow_valid),
    .frow            (frow),
    .frow_ready      (frow_ready),
    .frow_ready_free (frow_ready_free),
    .frow_ready_held (frow_ready_held),
    .frow_hold       (frow_hold),
    .s0_reads        (strip_s0_reads),
    .s0_conn         (strip_s0_conn),
    .s1_valid        (strip_s1_valid),
    .s1_cmd          (strip_s1_cmd),
    .s1_conn         (strip_s1_conn),
    .s1_sos          (strip_s1_sos),
    .s1_data         (strip_s1_data),
    .s1_go           (strip_s1_go),
    .s1_fresh        (strip_s1_fresh),
    .s1_ctx          (strip_s1_ctx),
    .s1_candidate    (strip_s1_candidate),
    .s1_markers_on   (strip_s1_markers_on),
    .s1_marker_base  (strip_s1_marker_base),
    .s1_moving       (strip_s1_moving),
    .s1_moving_free  (strip_s1_moving_free),
    .s1_moving_held  (strip_s1_moving_held),
    .s1_outside      (strip_s1_outside),
    .s2_valid        (strip_s2_valid),
    .s2_cmd          (strip_s2_cmd),
    .s2_conn         (strip_s2_conn),
    .s2_markers_on   (strip_s2_markers_on),
    .s2_marker_base  (strip_s2_marker_base),
    .s2_sos          (strip_s2_sos),
    .s2_bytes        (strip_s2_bytes),
    .s2_first_byte   (strip_s2_first_byte),
    .out_valid       (strip_valid),
    .out_valid_copy  (strip_valid_copy),
    .out_take        (strip_take),
    .out_cmd         (strip_cmd),
    .out_conn        (strip_conn),
    .out_rseq        (strip_rseq),
    .out_sos         (strip_sos),
    .out_eos         (strip_eos),
    .out_replay      (strip_replay),
    .out_hunt        (strip_hunt),
    .out_timestamp   (strip_timestamp),
    .out_data        (strip_data),
    .out_fresh       (strip_fresh),
    .out_ctx         (strip_ctx),
    .out_candidate   (strip_candidate),
    .out_markers_on  (strip_markers_on),
    .out_marker_base (strip_marker_base),
    .out_count       (strip_count),
    .out_cbyte       (strip_cbyte),
    .out_join        (strip_join),
    .out_room        (strip_room),
    .out_tail        (strip_tail),
    .out_first_lane  (strip_first_lane),
    .out_last_lane   (strip_last_lane),
    .out_mk_rel      (strip_mk_rel),
    .out_mk_len      (strip_mk_len),
    .out_marker_mask (strip_marker_mask),
    .out_ptr_valid   (strip_ptr_valid),
    .out_marker_seq  (strip_marker_seq),
    .out_marker_target (strip_marker_target),
    .out_split_valid (strip_split_valid),
    .out_split_high  (strip_split_high)
  );

  boundary_tracker u_boundary_tracker (
    .clk                (core_clk_root),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .frow_valid         (frow_valid),
    .frow_ready         (frow_ready),
    .frow_ready_free    (frow_ready_free),
    .frow_ready_held    (frow_ready_held),
    .frow_cmd           (frow.cmd),
    .frow_sos           (frow.sos),
    .frow_conn          (frow.conn),
    .frow_hold          (frow_hold),
    .fctx_req           (fctx_req),
    .fctx_we            (fctx_we),
    .fctx_addr          (fctx_addr),
    .fctx_wdata         (fctx_wdata),
    .fctx_rdata         (fctx_rdata),
    .s0_reads           (strip_s0_reads),
    .s0_conn            (strip_s0_conn),
    .s1_valid           (strip_s1_valid),
    .s1_cmd             (strip_s1_cmd),
    .s1_conn            (strip_s1_conn),
    .s1_sos             (strip_s1_sos),
    .s1_data            (strip_s1_data),
    .s1_go              (strip_s1_go),
    .s1_fresh           (strip_s1_fresh),
    .s1_ctx             (strip_s1_ctx),
    .s1_candidate       (strip_s1_candidate),
    .s1_markers_on      (strip_s1_markers_on),
    .s1_marker_base     (strip_s1_marker_base),
    .s1_moving          (strip_s1_moving),
    .s1_moving_free     (strip_s1_moving_free),
    .s1_moving_held     (strip_s1_moving_held),
    .s1_outside         (strip_s1_outside),
    .s2_valid           (strip_s2_valid),
    .s2_cmd             (strip_s2_cmd),
    .s2_conn            (strip_s2_conn),
    .s2_markers_on      (strip_s2_markers_on),
    .s2_marker_base     (strip_s2_marker_base),
    .s2_sos             (strip_s2_sos),
    .s2_bytes           (strip_s2_bytes),
    .s2_first_byte      (strip_s2_first_byte),
    .in_valid           (strip_valid),
    .in_valid_copy      (strip_valid_copy),
    .in_take            (strip_take),
    .in_cmd             (strip_cmd),
    .in_conn            (strip_conn),
    .in_rseq            (strip_rseq),
    .in_sos             (strip_sos),
    .in_eos             (strip_eos),
    .in_replay          (strip_replay),
    .in_hunt            (strip_hunt),
    .in_timestamp       (strip_timestamp),
    .in_data            (strip_data),
    .in_fresh           (strip_fresh),
    .in_ctx             (strip_ctx),
    .in_candidate       (strip_candidate),
    .in_markers_on      (strip_markers_on),
    .in_marker_base     (strip_marker_base),
    .in_count           (strip_count),
    .in_cbyte           (strip_cbyte),
    .in_join            (strip_join),
    .in_room            (strip_room),
    .in_tail            (strip_tail),
    .in_first_lane      (strip_first_lane),
    .in_last_lane       (strip_last_lane),
    .in_mk_rel          (strip_mk_rel),
    .in_mk_len          (strip_mk_len),
    .in_marker_mask     (strip_marker_mask),
    .in_ptr_valid       (strip_ptr_valid),
    .in_marker_seq      (strip_marker_seq),
    .in_marker_target   (strip_marker_target),
    .in_split_valid     (strip_split_valid),
    .in_split_high      (strip_split_high),
    .verdict_ok         (verdict_ok),
    .wb_valid           (context_wb_valid),
    .wb_conn            (context_wb_conn),
    .wb_ctx             (context_wb_ctx),
    .pass_valid         (pass_valid),
    .pass_cmd           (pass_cmd),
    .pass_conn          (pass_conn),
    .next_conn          (next_conn),
    .pass_fresh         (pass_fresh),
    .pass_outside       (pass_outside),
    .pass_snapshot      (pass_snapshot),
    .pass_row           (pass_row),
    .pass_command       (pass_command),
    .pass_header_count  (pass_header_count),
    .pass_header_looked (pass_header_looked),
    .pass_header_open   (pass_header_open),
    .pass_data          (pass_data),
    .pass_cbyte         (pass_cbyte),
    .pass_mk_rel        (pass_mk_rel),
    .pass_mk_len        (pass_mk_len),
    .pass_marker_mask   (pass_marker_mask),
    .pass_lose          (pass_lose),
    .pass_count         (pass_count),
    .pass_first_lane    (pass_first_lane),
    .pass_after_marker  (pass_after_marker),
    .pass_last_lane     (pass_last_lane),
    .pass_rseq          (pass_rseq),
    .pass_eos           (pass_eos),
    .pass_row_done      (pass_row_done),
    .pass_framing       (pass_framing),
    .pass_synced        (pass_synced),
    .pass_end_valid     (pass_end_valid),
    .pass_end_pos       (pass_end_pos),
    .pass_end_here      (pass_end_here),
    .pass_end_lo_lane   (pass_end_lo_lane),
    .pass_end_candidate (pass_end_candidate),
    .pass_end_timestamp (pass_end_timestamp),
    .pass_end_replay    (pass_end_replay),
    .pass_end_field_lo  (pass_end_field_lo),
    .pass_start_valid   (pass_start_valid),
    .pass_start_index   (pass_start_index),
    .pass_cur_feed      (pass_cur_feed),
    .pass_open_valid    (pass_open_valid),
    .pass_open_here     (pass_open_here),
    .pass_open_lo_lane  (pass_open_lo_lane),
    .pass_open_field_lo (pass_open_field_lo),
    .pass_field_row_valid (pass_field_row_valid),
    .pass_field_row_past (pass_field_row_past),
    .pass_field_row_lane (pass_field_row_lane),
    .pass_field_row_lane_past (pass_field_row_lane_past),
    .pass_field_held_valid (pass_field_held_valid),
    .pass_field_held_lane (pass_field_held_lane),
    .pass_wb            (pass_wb),
    .pass_ctx           (pass_ctx),
    .feedback_valid     (feedback_valid),
    .feedback           (feedback),
    .resync_event       (resync_event)
  );

  crc32c_check u_crc32c_check (
    .clk                   (core_clk_root),
    .rst                   (core_rst),
    .pass_valid            (pass_valid),
    .pass_cmd              (pass_cmd),
    .pass_fresh            (pass_fresh),
    .pass_outside          (pass_outside),
    .snapshot_crc          (pass_snapshot[60:29]),
    .snapshot_field        (pass_snapshot[124:101]),
    .snapshot_field_marker (pass_snapshot[125]),
    .pass_data          (pass_data),
    .pass_mk_rel        (pass_mk_rel),
    .pass_mk_len        (pass_mk_len),
    .pass_marker_mask   (pass_marker_mask),
    .pass_first_lane    (pass_first_lane),
    .pass_after_marker  (pass_after_marker),
    .pass_last_lane     (pass_last_lane),
    .pass_row_done      (pass_row_done),
    .pass_end_valid     (pass_end_valid),
    .pass_end_pos       (pass_end_pos),
    .pass_end_here      (pass_end_here),
    .pass_end_lo_lane   (pass_end_lo_lane),
    .pass_end_field_lo  (pass_end_field_lo),
    .pass_open_valid    (pass_open_valid),
    .pass_open_here     (pass_open_here),
    .pass_open_lo_lane  (pass_open_lo_lane),
    .pass_open_field_lo (pass_open_field_lo),
    .pass_field_row_valid (pass_field_row_valid),
    .pass_field_row_past (pass_field_row_past),
    .pass_field_row_lane (pass_field_row_lane),
    .pass_field_row_lane_past (pass_field_row_lane_past),
    .pass_field_held_valid (pass_field_held_valid),
    .pass_field_held_lane (pass_field_held_lane),
    .verdict_ok         (verdict_ok),
    .state_crc          (crc_state),
    .state_field        (crc_field),
    .state_field_marker (crc_field_marker)
  );

  ddp_decoder u_ddp_decoder (
    .clk                (core_clk_root),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .pass_valid         (pass_valid),
    .pass_cmd           (pass_cmd),
    .pass_conn          (pass_conn),
    .next_conn          (next_conn),
    .pass_fresh         (pass_fresh),
    .pass_outside       (pass_outside),
    .pass_snapshot      (pass_snapshot),
    .pass_row           (pass_row),
    .pass_command       (pass_command),
    .pass_header_count  (pass_header_count),
    .pass_header_looked (pass_header_looked),
    .pass_header_open   (pass_header_open),
    .pass_data          (pass_data[128:0]),
    .pass_cbyte         (pass_cbyte),
    .pass_count         (pass_count),
    .pass_eos           (pass_eos),
    .pass_row_done      (pass_row_done),
    .pass_framing       (pass_framing),
    .pass_lose          (pass_lose),
    .pass_end_valid     (pass_end_valid),
    .pass_start_valid   (pass_start_valid),
    .pass_start_index   (pass_start_index),
    .pass_cur_feed      (pass_cur_feed),
    .lookup_valid       (lookup_valid),
    .lookup_for_current (lookup_for_current),
    .lookup_stag        (lookup_stag),
    .lookup_offset      (lookup_offset),
    .lookup_length      (lookup_length),
    .lookup_h0          (lookup_h0),
    .lookup_h1          (lookup_h1),
    .region_write       (region_write),
    .region_way         (region_way),
    .region_entry       (region_entry),
    .end_tagged         (header_end_tagged),
    .end_last           (header_end_last),
    .end_opcode         (header_end_opcode),
    .end_length         (header_end_length),
    .end_lost           (header_end_lost),
    .state_count        (header_count),
    .state_length       (header_length),
    .state_opcode       (header_opcode),
    .state_tagged       (header_tagged),
    .state_last         (header_last),
    .state_lost         (header_lost),
    .state_pending      (header_pending)
  );

  region_lookup u_region_lookup (
    .clk               (core_clk_root),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .lookup_valid      (lookup_valid),
    .lookup_stag       (lookup_stag),
    .lookup_offset     (lookup_offset),
    .lookup_length     (lookup_length),
    .lookup_h0         (lookup_h0),
    .lookup_h1         (lookup_h1),
    .region_write      (region_write),
    .region_way        (region_way),
    .region_entry      (region_entry),
    .result_valid      (region_valid),
    .result_hit        (region_hit),
    .result_region     (region_number),
    .result_bounds_ok  (region_bounds_ok),
    .sweep_busy_region (sweep_busy_region)
  );

  record_builder u_record_builder (
    .clk                  (core_clk_root),
    .rst                  (core_rst),
    .pass_valid           (pass_valid),
    .pass_cmd             (pass_cmd),
    .pass_conn            (pass_conn),
    .pass_fresh           (pass_fresh),
    .pass_outside         (pass_outside),
    .pass_snapshot        (pass_snapshot),
    .pass_data            (pass_data[127:0]),
    .pass_rseq            (pass_rseq),
    .pass_framing         (pass_framing),
    .pass_synced          (pass_synced),
    .pass_end_valid       (pass_end_valid),
    .pass_end_pos         (pass_end_pos),
    .pass_end_candidate   (pass_end_candidate),
    .pass_end_timestamp   (pass_end_timestamp),
    .pass_end_replay      (pass_end_replay),
    .pass_wb              (pass_wb),
    .pass_ctx             (pass_ctx),
    .lookup_valid         (lookup_valid),
    .lookup_for_current   (lookup_for_current),
    .end_tagged           (header_end_tagged),
    .end_last             (header_end_last),
    .end_opcode           (header_end_opcode),
    .end_length           (header_end_length),
    .end_lost             (header_end_lost),
    .state_count          (header_count),
    .state_length         (header_length),
    .state_opcode         (header_opcode),
    .state_tagged         (header_tagged),
    .state_last           (header_last),
    .state_lost           (header_lost),
    .state_pending        (header_pending),
    .state_crc            (crc_state),
    .state_field          (crc_field),
    .state_field_marker   (crc_field_marker),
    .verdict_ok           (verdict_ok),
    .result_valid         (region_valid),
    .result_hit           (region_hit),
    .result_region        (region_number),
    .result_bounds_ok     (region_bounds_ok),
    .egress_free          (egress_free),
    .egress_wr_valid      (egress_wr_valid),
    .egress_wr_data       (egress_wr_data),
    .answer_retired       (answer_retired),
    .status_group         (status_group),
    .status_values        (status_values),
    .wb_valid             (context_wb_valid),
    .wb_conn              (context_wb_conn),
    .wb_ctx               (context_wb_ctx),
    .event_fpdu           (event_fpdu),
    .event_crc_error      (event_crc_error),
    .event_region_miss    (event_region_miss),
    .event_bounds_error   (event_bounds_error),
    .event_header_loss    (event_header_loss),
    .event_record_dropped (event_record_dropped)
  );

  always_comb begin
    events_framer = '0;
    events_framer[CNT_RESYNCS] = resync_event;
    events_framer[CNT_FPDUS] = event_fpdu;
    events_framer[CNT_CRC_ERRORS] = event_crc_error;
    events_framer[CNT_REGION_MISSES] = event_region_miss;
    events_framer[CNT_BOUNDS_ERRORS] = event_bounds_error;
    events_framer[CNT_HEADER_LOSSES] = event_header_loss;
    events_framer[CNT_RECORDS_DROPPED] = event_record_dropped;
  end

  status_counters u_status_counters (
    .clk            (core_clk_root),
    .rst            (core_rst),
    .events_front   (events_front),
    .events_reorder (events_reorder),
    .events_framer  (events_framer),
    .read_group     (status_group),
    .read_values    (status_values)
  );

  // EGRESS FIFO AND RECORD OUTPUT
  logic         egress_rd_valid;
  logic [127:0] egress_rd_data;
  logic         egress_rd_ready;

  egress_fifo u_egress_fifo (
    .wclk     (core_clk_root),
    .wrst     (core_rst),
    .wr_valid (egress_wr_valid),
    .wr_data  (egress_wr_data),
    .wr_free  (egress_free),
    .rclk     (rec_clk_root),
    .rrst     (rec_rst),
    .rd_valid (egress_rd_valid),
    .rd_data  (egress_rd_data),
    .rd_ready (egress_rd_ready),
    .scan_en  (scan_en)
  );

  record_output u_record_output (
    .clk        (rec_clk_root),
    .rst        (rec_rst),
    .fifo_valid (egress_rd_valid),
    .fifo_data  (egress_rd_data),
    .fifo_ready (egress_rd_ready),
    .rec_tvalid (rec_tvalid),
    .rec_tdata  (rec_tdata),
    .rec_tready (rec_tready),
    .scan_en    (scan_en)
  );

  // SCAN
  // The chains are stitched in the layout, so the outputs are tied low here.
  assign scan_out = '0;

endmodule

// Reorder store: eight banks as four row-interleaved pairs, edge-row merge and replay reads.
module reorder_store (
  input  logic             clk,
  input  logic             rst,

  // DIRECTORY VIEW
  input  logic [7:0]       block_valid,
  input  logic [7:0][7:0]  block_owner,
  input  logic [7:0][2:0]  block_vblock,

  // STORE WRITES
  input  logic             write_valid,
  output logic             write_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             write_hint_valid,  // a row that may be written next is waiting (not needed here)
  input  logic [1:0]       write_hint_pair,   // its pair, the same as write_row[1:0] of that write
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]       write_conn,
  input  logic [2:0]       write_block,
  input  logic [9:0]       write_row,         // sequence bits 14 to 5
  input  logic [31:0]      write_mask,
  input  logic [255:0]     write_data,
  output logic [7:0]       block_written,     // a row of the block was written this cycle

  // REPLAY READS
  input  logic             read_valid,
  output logic             read_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       read_conn,         // owner and virtual block are checked by the manager's lookup
  input  logic [2:0]       read_block,
  input  logic [9:0]       read_row,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             read_data_valid,   // the cycle after the grant
  output logic [255:0]     read_data          // macro output with read_data_valid, to be registered
);

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_MERGE_READ,
    WRITE_MERGE_FILL
  } write_state_t;

  // WRITE REGISTERS
  // A write is taken into the merge registers, checked against the directory in the next cycle, and
  // goes to the banks one cycle after that from the bank registers alone. The banks stand in the north
  // row and the directory in the reorder manager in the south band, so the owner check and the bank
  // inputs would otherwise share one cycle with two crossings of the core.
  // Writes stay in order. A replay reads a row only after the replay table has learnt of its write, and
  // the pair schedule below keeps that read off the pair until the write or its merge is in the banks.
  write_state_t state_q;
  logic         held_q;                       // a taken write waits in the merge registers
  logic         held_full_q;                  // its mask covers every lane
  logic [3:0]   held_pair_q;                  // its pair, one-hot
  logic [7:0]   merge_conn_q;
  logic [2:0]   merge_vblock_q;
  logic [7:0]   merge_addr_q;
  logic [2:0]   merge_block_q;
  logic [31:0]  merge_mask_q;
  logic [255:0] merge_data_q;
  logic [3:0]   merge_fill_q;                 // pair whose read data is merged this cycle, one-hot

  logic         write_take;
  logic         write_direct;
  logic         write_merge_start;

  // OWNER CHECK
  // A row is written to a block only while the directory still gives it to that connection and
  // virtual block, and a refused write is dropped. A read needs no check here, because the reorder
  // manager asks only for the block that its directory lookup of the same cycle gave.
  logic write_owner_ok;

  assign write_owner_ok = block_valid[merge_block_q] && block_owner[merge_block_q] == merge_conn_q
                          && block_vblock[merge_block_q] == merge_vblock_q;

  // WRITE SEQUENCER
  // A row with a partial mask is read, merged and written back, because the banks have no byte mask.
  // The merge registers load whenever they are free in the next cycle: while idle with no merge about to
  // start, and in the cycle that merges the read data, whose result goes to the bank registers at that edge.
  assign write_ready = (state_q == WRITE_IDLE && !(held_q && !held_full_q)) || state_q == WRITE_MERGE_FILL;
  assign write_take = write_valid && write_ready;
  assign write_direct = held_q && write_owner_ok && held_full_q;
  assign write_merge_start = held_q && write_owner_ok && !held_full_q;

  logic [255:0] pair_rdata [4];
  logic [255:0] merge_rdata;

  // The sequencer, the bank flags and the read data flag clear from a local copy of the reset, one cycle
  // behind rst, so that the reset tree ends at that flop and not behind the owner check. A write taken in
  // the first reset cycle is refused by the owner check, because the directory is clear from then on.
  logic store_rst_q;

  (* keep *)
  always_ff @(posedge clk)
    store_rst_q <= rst;

  always_comb begin
    merge_rdata = '0;
    for (int p = 0; p < 4; p++)
      merge_rdata = merge_rdata | ({256{merge_fill_q[p]}} & pair_rdata[p]);
  end

  always_ff @(posedge clk) begin
    if (store_rst_q) begin
      state_q <= WRITE_IDLE;
      held_q <= 1'b0;
      merge_fill_q <= '0;
    end else begin
      held_q <= write_take;
      case (state_q)
        WRITE_IDLE:
          if (write_merge_start)
            state_q <= WRITE_MERGE_READ;
        WRITE_MERGE_READ:
          state_q <= WRITE_MERGE_FILL;
        default:
          state_q <= WRITE_IDLE;
      endcase
      for (int p = 0; p < 4; p++)
        merge_fill_q[p] <= state_q == WRITE_MERGE_READ && held_pair_q[p];
    end
  end

  // The merge registers load whenever a write may be taken, so the row decision reaches only held_q.
  always_ff @(posedge clk) begin
    if (write_ready) begin
      held_full_q <= &write_mask;
      for (int p = 0; p < 4; p++)
        held_pair_q[p] <= write_row[1:0] == 2'(p);
      merge_conn_q <= write_conn;
      merge_vblock_q <= write_row[9:7];
      merge_addr_q <= {write_block, write_row[6:2]};
      merge_block_q <= write_block;
      merge_mask_q <= write_mask;
      merge_data_q <= write_data;
    end
  end

  // BANK REGISTERS
  // A checked write, the read of a merge and the merged write-back reach the banks from here. At most one
  // pair flag is set, so one address and one data register serve all pairs.
  logic [3:0]   bank_ce_q;
  logic [3:0]   bank_we_q;
  logic [7:0]   bank_addr_q;
  logic [255:0] bank_wdata_q;
  logic [7:0]   bank_written_q;               // block of the write now going in, one-hot

  always_ff @(posedge clk) begin
    if (store_rst_q) begin
      bank_ce_q <= '0;
      bank_we_q <= '0;
      bank_written_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        bank_ce_q[p] <= (held_pair_q[p] && (write_direct || write_merge_start)) || merge_fill_q[p];
        bank_we_q[p] <= (held_pair_q[p] && write_direct) || merge_fill_q[p];
      end
      for (int b = 0; b < 8; b++)
        bank_written_q[b] <= (write_direct || state_q == WRITE_MERGE_FILL) && merge_block_q == 3'(b);
    end
  end

  always_ff @(posedge clk) begin
    bank_addr_q <= merge_addr_q;
    for (int lane = 0; lane < 32; lane++)
      if (state_q == WRITE_MERGE_FILL && !merge_mask_q[lane])
        bank_wdata_q[8 * lane +: 8] <= merge_rdata[8 * lane +: 8];
      else
        bank_wdata_q[8 * lane +: 8] <= merge_data_q[8 * lane +: 8];
  end

  assign block_written = bank_written_q;

  // PAIR SCHEDULE
  // The write side keeps a pair off the replay reads from the cycle its write is held until the write or
  // its merge is in the banks. The owner check is not known before the held cycle ends, so the pair of a
  // held write is kept off the reads in that cycle whether or not it is written.
  logic [3:0] pair_busy;
  logic [1:0] read_pair;

  assign read_pair = read_row[1:0];
  assign pair_busy = ({4{held_q}} & held_pair_q) | bank_ce_q | merge_fill_q;

  assign read_grant = read_valid && !pair_busy[read_pair];

  // BANK PORTS
  logic [3:0]   pair_ce;
  logic [3:0]   pair_we;
  logic [7:0]   pair_addr [4];
  logic [255:0] pair_wdata [4];

  // A granted read enables its own pair, found without the select of the grant.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_ce[p] = bank_ce_q[p] || (read_valid && read_pair == 2'(p) && !pair_busy[p]);
      pair_we[p] = bank_we_q[p];
      pair_addr[p] = bank_ce_q[p] ? bank_addr_q : {read_block, read_row[6:2]};
      pair_wdata[p] = bank_wdata_q;
    end
  end

  // BANKS
  // Pair p is banks 2p (lanes 0 to 15) and 2p + 1 (lanes 16 to 31).
  sram_256x128 u_bank_0 (
    .clk   (clk),
    .ce    (pair_ce[0]),
    .we    (pair_we[0]),
    .addr  (pair_addr[0]),
    .wdata (pair_wdata[0][127:0]),
    .rdata (pair_rdata[0][127:0])
  );

  sram_256x128 u_bank_1 (
    .clk   (clk),
    .ce    (pair_ce[0]),
    .we    (pair_we[0]),
    .addr  (pair_addr[0]),
    .wdata (pair_wdata[0][255:128]),
    .rdata (pair_rdata[0][255:128])
  );

  sram_256x128 u_bank_2 (
    .clk   (clk),
    .ce    (pair_ce[1]),
    .we    (pair_we[1]),
    .addr  (pair_addr[1]),
    .wdata (pair_wdata[1][127:0]),
    .rdata (pair_rdata[1][127:0])
  );

  sram_256x128 u_bank_3 (
    .clk   (clk),
    .ce    (pair_ce[1]),
    .we    (pair_we[1]),
    .addr  (pair_addr[1]),
    .wdata (pair_wdata[1][255:128]),
    .rdata (pair_rdata[1][255:128])
  );

  sram_256x128 u_bank_4 (
    .clk   (clk),
    .ce    (pair_ce[2]),
    .we    (pair_we[2]),
    .addr  (pair_addr[2]),
    .wdata (pair_wdata[2][127:0]),
    .rdata (pair_rdata[2][127:0])
  );

  sram_256x128 u_bank_5 (
    .clk   (clk),
    .ce    (pair_ce[2]),
    .we    (pair_we[2]),
    .addr  (pair_addr[2]),
    .wdata (pair_wdata[2][255:128]),
    .rdata (pair_rdata[2][255:128])
  );

  sram_256x128 u_bank_6 (
    .clk   (clk),
    .ce    (pair_ce[3]),
    .we    (pair_we[3]),
    .addr  (pair_addr[3]),
    .wdata (pair_wdata[3][127:0]),
    .rdata (pair_rdata[3][127:0])
  );

  sram_256x128 u_bank_7 (
    .clk   (clk),
    .ce    (pair_ce[3]),
    .we    (pair_we[3]),
    .addr  (pair_addr[3]),
    .wdata (pair_wdata[3][255:128]),
    .rdata (pair_rdata[3][255:128])
  );

  // REPLAY READ DATA
  logic [3:0] read_select_q;                    // pair of the last read, one-hot

  always_ff @(posedge clk) begin
    if (store_rst_q)
      read_data_valid <= 1'b0;
    else
      read_data_valid <= read_grant;
    for (int p = 0; p < 4; p++)
      read_select_q[p] <= read_pair == 2'(p);
  end

  always_comb begin
    read_data = '0;
    for (int p = 0; p < 4; p++)
      read_data = read_data | ({256{read_select_q[p]}} & pair_rdata[p]);
  end

endmodule

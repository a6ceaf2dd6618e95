// ============================================================================
// rhe_copy.sv : copy engine and its 128-line buffer
// ============================================================================

module rhe_copy (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         copy_req_valid,
  output logic         copy_req_ready,
  input  logic [5:0]   copy_req_slot,
  input  logic [27:0]  copy_req_old,
  input  logic [27:0]  copy_req_new,
  output logic         copy_done_valid,
  output logic [5:0]   copy_done_slot,
  output logic         copy_idle,

  output logic         crd_valid,
  input  logic         crd_ready,
  output logic [33:0]  crd_addr,
  output logic [6:0]   crd_tag,
  input  logic         cbeat_valid,
  input  logic [6:0]   cbeat_tag,
  input  logic [511:0] cbeat_data,
  input  logic         cbeat_next_valid,
  input  logic         cbeat_next_bank,
  output logic         cslot_free,
  output logic         cwr_valid,
  input  logic         cwr_ready,
  output logic [33:0]  cwr_addr,
  output logic [511:0] cwr_data,
  output logic [11:0]  cwr_tag,
  input  logic         wr_done_valid,
  input  logic [11:0]  wr_done_tag,

  input  logic         mbist_active,
  input  logic [3:0]   bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wdata,
  input  logic         bist_expect_even,
  input  logic         bist_expect_odd,
  output logic [3:0]   bist_miss
);

  localparam int ENTRIES = 4;
  localparam int SLOTS   = 128;

  // A buffer line (and landing tag) is {bank, context, line[5:1]}, with the
  // bank equal to line[0]. Frames take the queue entries in turn, so bit 0
  // of an entry index is its frame's context, and bit 1 tells apart the two
  // frames that can hold lines of one context at the same time.

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i])
        lowest_of_eight = 3'(i);
    end
  endfunction

  // entry flags in age order: bit k is entry head + k
  function automatic logic [3:0] rotate_to_head(input logic [3:0] flags, input logic [1:0] first);
    for (int k = 0; k < 4; k++)
      rotate_to_head[k] = flags[2'(first + 2'(k))];
  endfunction

  function automatic logic [1:0] oldest_of_four(input logic [3:0] flags);
    oldest_of_four = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (flags[k])
        oldest_of_four = 2'(k);
    end
  endfunction

  // bank of the lowest landed line of an entry: line {low, bank}
  function automatic logic lowest_bank(input logic [1:0] any, input logic [1:0][4:0] low);
    if (!any[0])
      lowest_bank = 1'b1;
    else if (!any[1])
      lowest_bank = 1'b0;
    else
      lowest_bank = low[1] < low[0];
  endfunction

  function automatic logic [4:0] lowest_of_32(input logic [31:0] bits);
    logic [3:0] group_any;
    logic [2:0] group_low [4];
    logic [1:0] group;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_low[g] = lowest_of_eight(bits[8*g +: 8]);
    end
    group        = 2'(lowest_of_eight({4'd0, group_any}));
    lowest_of_32 = {group, group_low[group]};
  endfunction

  // ==========================================================================
  // Copy request queue
  // ==========================================================================

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_requested;
  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] written_hit;
  logic [5:0]         entry_slot    [ENTRIES];
  logic [27:0]        entry_old     [ENTRIES];
  logic [27:0]        entry_new     [ENTRIES];
  logic [6:0]         entry_written [ENTRIES];
  logic [1:0]         head;
  logic [1:0]         tail;
  logic               copy_accept;
  logic               retire;

  logic [1:0]         req_entry;
  logic [5:0]         req_line;
  logic               req_go;
  logic               req_last;

  assign copy_req_ready = ~entry_valid[tail];
  assign copy_accept    = copy_req_valid & copy_req_ready;
  assign copy_idle      = ~|entry_valid;
  assign retire         = entry_valid[head] & entry_written[head][6];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid     <= '0;
      entry_requested <= '0;
      head            <= 2'd0;
      tail            <= 2'd0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_load[e])
          entry_valid[e] <= 1'b1;
        else if (retire && head == 2'(e))
          entry_valid[e] <= 1'b0;

        if (entry_load[e])
          entry_requested[e] <= 1'b0;
        else if (req_go && req_last && req_entry == 2'(e))
          entry_requested[e] <= 1'b1;
      end

      if (copy_accept)
        tail <= tail + 2'd1;

      if (retire)
        head <= head + 2'd1;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [5:0]  slot;
    logic [27:0] old_frame;
    logic [27:0] new_frame;

    assign entry_load[e] = copy_accept & (tail == 2'(e));

    rhe_icg u_icg (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot      <= copy_req_slot;
      old_frame <= copy_req_old;
      new_frame <= copy_req_new;
    end

    assign entry_slot[e] = slot;
    assign entry_old[e]  = old_frame;
    assign entry_new[e]  = new_frame;
  end

  // lines accepted at the port, counted per entry
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      written_hit[e] = wr_done_valid & entry_valid[e] & (entry_slot[e] == wr_done_tag[11:6]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_load[e])
        entry_written[e] <= 7'd0;
      else if (written_hit[e])
        entry_written[e] <= entry_written[e] + 7'd1;
    end
  end

  // completions leave in request order
  always_ff @(posedge clk) begin
    if (rst)
      copy_done_valid <= 1'b0;
    else
      copy_done_valid <= retire;
  end

  always_ff @(posedge clk) begin
    if (retire)
      copy_done_slot <= entry_slot[head];
  end

  // ==========================================================================
  // Read requests
  // ==========================================================================

  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_owner;
  logic [SLOTS-1:0] slot_ready;
  logic [6:0]       req_slot;
  logic             req_active;
  logic             crd_load;
  logic             crd_clk;

  assign req_active = entry_valid[req_entry] & ~entry_requested[req_entry];
  assign req_slot   = {req_line[0], req_entry[0], req_line[5:1]};
  assign req_last   = req_line == 6'd63;
  assign crd_load   = ~crd_valid | crd_ready;
  assign req_go     = req_active & ~slot_busy[req_slot] & crd_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_entry <= 2'd0;
      req_line  <= 6'd0;
    end else if (req_go) begin
      req_line <= req_line + 6'd1;
      if (req_last)
        req_entry <= req_entry + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      crd_valid <= 1'b0;
    else if (crd_load)
      crd_valid <= req_go;
  end

  rhe_icg u_crd_icg (
    .clk         (clk),
    .enable      (req_go),
    .test_enable (test_en),
    .gated_clk   (crd_clk)
  );

  always_ff @(posedge crd_clk) begin
    crd_addr <= {entry_old[req_entry], req_line};
    crd_tag  <= req_slot;
  end

  // ==========================================================================
  // Landing slots
  // ==========================================================================

  // busy: requested and not yet read out; ready: landed and waiting for read-out
  logic [SLOTS-1:0] req_hit;
  logic [SLOTS-1:0] beat_hit;
  logic [SLOTS-1:0] read_hit;
  logic [SLOTS-1:0] fetch_hit;
  logic [SLOTS-1:0] fetch_take_hit;
  logic [SLOTS-1:0] fetch_drop_hit;
  logic [1:0]       read_valid;
  logic [6:0]       read_tag;
  logic             read_any;
  logic             fetch_valid;
  logic [6:0]       fetch_tag;
  logic             fetch_take;
  logic             fetch_drop;

  always_comb begin
    req_hit        = SLOTS'(req_go) << req_slot;
    beat_hit       = SLOTS'(cbeat_valid) << cbeat_tag;
    read_hit       = SLOTS'(read_any) << read_tag;
    fetch_hit      = SLOTS'(fetch_valid) << fetch_tag;
    fetch_take_hit = fetch_hit & {SLOTS{fetch_take}};
    fetch_drop_hit = fetch_hit & {SLOTS{fetch_drop}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy  <= '0;
      slot_ready <= '0;
    end else begin
      slot_busy  <= (slot_busy | req_hit) & ~fetch_take_hit;
      slot_ready <= (slot_ready & ~read_hit) | beat_hit | fetch_drop_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (req_hit[s])
        slot_owner[s] <= req_entry[1];
    end
  end

  // ==========================================================================
  // Read-out selection
  // ==========================================================================

  // Lines are read out oldest frame first, and within a frame in line order:
  // the requests run in that order and each waits for its slot, so lines
  // freed in that order let them go on. A slot's owner bit and its context
  // name the queue entry whose frame it holds.
  //
  // A beat's buffer write wins its bank. The read picked in this cycle is
  // made in the next, with that cycle's beat, which the DRAM unit shows from
  // its port: a read is picked only in the other bank from that beat, and
  // from either bank when no copy beat follows. The three picks (bank 0
  // only, bank 1 only, either bank) are made from registers alone, and the
  // next beat only selects among them, so the port reaches a short path.
  localparam int PICK_BANK0 = 0;
  localparam int PICK_BANK1 = 1;
  localparam int PICK_ANY   = 2;

  logic [31:0]     owned      [ENTRIES][2];
  logic [1:0]      owned_any  [ENTRIES];
  logic [1:0][4:0] owned_low  [ENTRIES];
  logic [3:0]      entry_has  [3];
  logic [3:0]      entry_bank [3];
  logic [1:0]      mode_entry [3];
  logic [2:0]      mode_valid;
  logic [6:0]      mode_tag   [3];
  logic            pick_valid;
  logic [6:0]      pick_tag;

  // landed lines of each entry's frame in each bank, in line order
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int b = 0; b < 2; b++) begin
        owned[e][b] = slot_ready[b * 64 + (e % 2) * 32 +: 32]
                    & ~read_hit[b * 64 + (e % 2) * 32 +: 32]
                    & ((e / 2) == 1 ? slot_owner[b * 64 + (e % 2) * 32 +: 32]
                                    : ~slot_owner[b * 64 + (e % 2) * 32 +: 32]);
        owned_any[e][b] = |owned[e][b];
        owned_low[e][b] = lowest_of_32(owned[e][b]);
      end
    end
  end

  // for each pick, which entries have a line to read and in which bank
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_has[PICK_BANK0][e]  = owned_any[e][0];
      entry_bank[PICK_BANK0][e] = 1'b0;
      entry_has[PICK_BANK1][e]  = owned_any[e][1];
      entry_bank[PICK_BANK1][e] = 1'b1;
      entry_has[PICK_ANY][e]    = |owned_any[e];
      entry_bank[PICK_ANY][e]   = lowest_bank(owned_any[e], owned_low[e]);
    end
  end

  // each pick takes the oldest entry with a line, counted from the head
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      mode_entry[m] = head + oldest_of_four(rotate_to_head(entry_has[m], head));
      mode_valid[m] = |entry_has[m];
      mode_tag[m]   = {entry_bank[m][mode_entry[m]], mode_entry[m][0],
                       owned_low[mode_entry[m]][entry_bank[m][mode_entry[m]]]};
    end
  end

  // the next cycle's beat selects the pick
  always_comb begin
    if (!cbeat_next_valid) begin
      pick_valid = mode_valid[PICK_ANY];
      pick_tag   = mode_tag[PICK_ANY];
    end else if (cbeat_next_bank) begin
      pick_valid = mode_valid[PICK_BANK0];
      pick_tag   = mode_tag[PICK_BANK0];
    end else begin
      pick_valid = mode_valid[PICK_BANK1];
      pick_tag   = mode_tag[PICK_BANK1];
    end
  end

  // ==========================================================================
  // Line buffer
  // ==========================================================================

  logic [1:0]   beat_write;
  logic [1:0]   bank_ce;
  logic [5:0]   bank_addr  [2];
  logic [511:0] bank_rdata [2];

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 2'b00;
    else
      read_valid <= {pick_valid & pick_tag[6], pick_valid & ~pick_tag[6]};
  end

  always_ff @(posedge clk) begin
    read_tag <= pick_tag;
  end

  assign read_any  = |read_valid;

  // The address select between the beat's tag and the read address sits
  // between the flip-flops and the BIST multiplexer: the beat is written in
  // the cycle it leaves the port register.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign beat_write[b] = cbeat_valid & (cbeat_tag[6] == 1'(b));
    assign bank_ce[b]    = beat_write[b] | read_valid[b];
    assign bank_addr[b]  = beat_write[b] ? cbeat_tag[5:0] : read_tag[5:0];

    rhe_sram_sp #(
      .WORDS (64),
      .BITS  (256)
    ) u_low (
      .clk        (clk),
      .bist_en    (mbist_active),
      .ce         (bank_ce[b]),
      .we         (beat_write[b]),
      .addr       (bank_addr[b]),
      .wdata      (cbeat_data[255:0]),
      .bist_ce    (bist_ce[2*b]),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata),
      .bist_expect_even (bist_expect_even),
      .bist_expect_odd  (bist_expect_odd),
      .bist_miss  (bist_miss[2*b]),
      .rdata      (bank_rdata[b][255:0])
    );

    rhe_sram_sp #(
      .WORDS (64),
      .BITS  (256)
    ) u_high (
      .clk        (clk),
      .bist_en    (mbist_active),
      .ce         (bank_ce[b]),
      .we         (beat_write[b]),
      .addr       (bank_addr[b]),
      .wdata      (cbeat_data[511:256]),
      .bist_ce    (bist_ce[2*b+1]),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata),
      .bist_expect_even (bist_expect_even),
      .bist_expect_odd  (bist_expect_odd),
      .bist_miss  (bist_miss[2*b+1]),
      .rdata      (bank_rdata[b][511:256])
    );
  end


  // ==========================================================================
  // Capture and write-out
  // ==========================================================================

  // A line that finds the write register full is dropped and read again
  // later: it stays in the buffer until it is captured, so the read-out
  // needs no holding entries.
  logic [1:0] fetch_entry;
  logic [5:0] fetch_line;
  logic       out_clk;

  always_ff @(posedge clk) begin
    if (rst)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= read_any;
  end

  always_ff @(posedge clk) begin
    fetch_tag   <= read_tag;
    fetch_entry <= {slot_owner[read_tag], read_tag[5]};
  end

  assign fetch_line = {fetch_tag[4:0], fetch_tag[6]};
  assign fetch_take = fetch_valid & (~cwr_valid | cwr_ready);
  assign fetch_drop = fetch_valid & ~fetch_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      cwr_valid  <= 1'b0;
      cslot_free <= 1'b0;
    end else begin
      cwr_valid  <= fetch_take | (cwr_valid & ~cwr_ready);
      cslot_free <= fetch_take;
    end
  end

  rhe_icg u_out_icg (
    .clk         (clk),
    .enable      (fetch_take),
    .test_enable (test_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    cwr_data <= fetch_tag[6] ? bank_rdata[1] : bank_rdata[0];
    cwr_addr <= {entry_new[fetch_entry], fetch_line};
    cwr_tag  <= {entry_slot[fetch_entry], fetch_line};
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // a beat lands only on a line that was requested and has not landed yet
  ap_beat_awaited: assert property (@(posedge clk) disable iff (rst)
    (!cbeat_valid || (slot_busy[cbeat_tag] && !slot_ready[cbeat_tag]
                      && !(read_any && read_tag == cbeat_tag)
                      && !(fetch_valid && fetch_tag == cbeat_tag))));

  // a read never meets a beat in its bank
  ap_read_clear_of_beat: assert property (@(posedge clk) disable iff (rst)
    !(|(beat_write & read_valid)));

  ap_written_entry: assert property (@(posedge clk) disable iff (rst)
    (!wr_done_valid || written_hit != '0));

endmodule

// ============================================================================
// rhe_trk.sv : migration slots, frame CAM, drain and completions
// ============================================================================

module rhe_trk #(
  parameter int MIG_SLOTS = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,
  input  logic         test_en,
  input  logic [7:0]   drain_time,
  input  logic         mbist_active,

  input  logic         redir_req_valid,
  output logic         redir_req_ready,
  input  logic [33:0]  redir_req_addr,
  output logic         redir_rsp_valid,
  output logic [33:0]  redir_rsp_addr,
  output logic         redir_rsp_moved,

  input  logic         cam_search_valid,
  input  logic [27:0]  cam_search_old,
  input  logic [27:0]  cam_search_new,
  output logic         cam_search_hit,

  input  logic         alloc_valid,
  output logic         alloc_ready,
  input  logic [27:0]  alloc_old,
  input  logic [27:0]  alloc_new,
  input  logic [7:0]   alloc_id,
  output logic [5:0]   alloc_slot,

  output logic         copied_valid,
  output logic [5:0]   copied_slot,

  input  logic         commit_valid,
  input  logic [5:0]   commit_slot,
  input  logic [3:0]   commit_status,

  output logic [6:0]   live_count,

  output logic         copy_req_valid,
  input  logic         copy_req_ready,
  output logic [5:0]   copy_req_slot,
  output logic [27:0]  copy_req_old,
  output logic [27:0]  copy_req_new,

  input  logic         copy_done_valid,
  input  logic [5:0]   copy_done_slot,

  input  logic         wr_done_valid,
  input  logic [11:0]  wr_done_tag,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [67:0]  cpl_data,

  input  logic [1:0]   bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [63:0]  bist_wdata,
  input  logic [63:0]  bist_wmask,
  input  logic         bist_expect_even,
  input  logic         bist_expect_odd,
  output logic [1:0]   bist_miss
);

  // a freed slot waits this long, longer than a lookup's stay in the pipeline
  localparam int QUARANTINE_CYCLES = 5;

  // bit 2 is the CAM valid bit: allocated and not yet freed
  typedef enum logic [2:0] {
    SLOT_FREE       = 3'b000,
    SLOT_QUARANTINE = 3'b001,
    SLOT_LIVE       = 3'b100,
    SLOT_COPIED     = 3'b101,
    SLOT_DRAIN      = 3'b110,
    SLOT_POST       = 3'b111
  } slot_state_t;

  // lowest set bit of a 64-bit vector, in two levels of eight
  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    logic [7:0] member_bits;
    logic [2:0] member;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    member_bits = bits[8*group +: 8];
    member      = '0;
    for (int m = 7; m >= 0; m--) begin
      if (member_bits[m]) begin
        member = 3'(m);
      end
    end
    return {group, member};
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic [MIG_SLOTS-1:0]       slot_live;
  logic [MIG_SLOTS-1:0]       slot_free;
  logic [MIG_SLOTS-1:0]       slot_copying;
  logic [MIG_SLOTS-1:0]       slot_copied;
  logic [MIG_SLOTS-1:0]       slot_post;
  logic [MIG_SLOTS-1:0]       slot_fresh;
  logic [MIG_SLOTS-1:0][27:0] slot_frame;
  logic [MIG_SLOTS-1:0][7:0]  slot_id;
  logic [MIG_SLOTS-1:0][3:0]  slot_status;

  logic [MIG_SLOTS-1:0]       alloc_hit;
  logic [MIG_SLOTS-1:0]       write_hit;
  logic [MIG_SLOTS-1:0]       copied_hit;
  logic [MIG_SLOTS-1:0]       commit_hit;
  logic [MIG_SLOTS-1:0]       drain_step;
  logic [MIG_SLOTS-1:0]       drain_end;
  logic [MIG_SLOTS-1:0]       post_hit;
  logic [MIG_SLOTS-1:0]       release_hit;
  logic [MIG_SLOTS-1:0]       post_select;

  logic                       alloc_ready_q;
  logic [5:0]                 alloc_slot_q;
  logic                       alloc_fire;

  logic                       copied_valid_q;
  logic [5:0]                 copied_slot_q;
  logic                       commit_valid_q;
  logic [5:0]                 commit_slot_q;
  logic [3:0]                 commit_status_q;

  logic [3:0]                 prescale;
  logic                       drain_tick;

  logic                       write_valid_q;
  logic [5:0]                 write_slot_q;
  logic [63:0]                write_data_q;
  logic [63:0]                write_mask_q;

  logic [1:0]                 stage_valid;
  logic [1:0][5:0]            stage_slot;
  logic [1:0][27:0]           stage_frame;
  logic                       stage_push;
  logic                       stage_pop;

  logic                       post_busy;
  logic                       post_read;
  logic                       post_capture;
  logic                       post_read_fire;
  logic                       post_start;
  logic                       post_fire;
  logic [5:0]                 post_slot;

  logic [QUARANTINE_CYCLES-1:0]      quarantine_valid;
  logic [QUARANTINE_CYCLES-1:0][5:0] quarantine_slot;

  logic                       lookup_hit;
  logic [5:0]                 lookup_slot;
  logic                       port_starved;
  logic [6:0]                 starve_count;
  logic                       lookup_pause;
  logic                       frame_ce;
  logic                       frame_we;
  logic [5:0]                 frame_addr;
  logic [27:0]                frame_rdata;
  logic [63:0]                bitmap_rdata;

  // ==========================================================================
  // Registered inputs from the copy engine and the bucket sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      copied_valid_q <= 1'b0;
      commit_valid_q <= 1'b0;
    end else begin
      copied_valid_q <= copy_done_valid;
      commit_valid_q <= commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    copied_slot_q   <= copy_done_slot;
    commit_slot_q   <= commit_slot;
    commit_status_q <= commit_status;
  end

  assign copied_valid = copied_valid_q;
  assign copied_slot  = copied_slot_q;

  // ==========================================================================
  // Drain prescaler
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 4'd1;
    end
  end

  assign drain_tick = prescale == 4'd15;

  // ==========================================================================
  // Slot events
  // ==========================================================================

  assign alloc_fire = alloc_valid && alloc_ready_q;
  assign post_fire  = cpl_valid && cpl_ready;

  always_comb begin
    for (int s = 0; s < MIG_SLOTS; s++) begin
      alloc_hit[s]   = alloc_fire && alloc_slot_q == 6'(s);
      write_hit[s]   = write_valid_q && write_slot_q == 6'(s);
      copied_hit[s]  = copied_valid_q && copied_slot_q == 6'(s);
      commit_hit[s]  = commit_valid_q && commit_slot_q == 6'(s);
      post_select[s] = post_slot == 6'(s);
      post_hit[s]    = post_fire && post_select[s];
      release_hit[s] = quarantine_valid[QUARANTINE_CYCLES-1] && quarantine_slot[QUARANTINE_CYCLES-1] == 6'(s);
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  for (genvar s = 0; s < MIG_SLOTS; s++) begin : g_slot

    slot_state_t state;
    logic        frame_clk;
    logic        drain_clk;
    logic [27:0] frame;
    logic [7:0]  id;
    logic [7:0]  count;
    logic [3:0]  status;

    // state
    always_ff @(posedge clk) begin
      if (rst) begin
        state <= SLOT_FREE;
      end else begin
        case (state)
          SLOT_FREE:       if (alloc_hit[s])   state <= SLOT_LIVE;
          SLOT_LIVE:       if (copied_hit[s])  state <= SLOT_COPIED;
          SLOT_COPIED:     if (commit_hit[s])  state <= SLOT_DRAIN;
          SLOT_DRAIN:      if (drain_end[s])   state <= SLOT_POST;
          SLOT_POST:       if (post_hit[s])    state <= SLOT_QUARANTINE;
          SLOT_QUARANTINE: if (release_hit[s]) state <= SLOT_FREE;
          default:         state <= SLOT_FREE;
        endcase
      end
    end

    assign slot_live[s]    = state[2];
    assign slot_free[s]    = state == SLOT_FREE;
    assign slot_copying[s] = state == SLOT_LIVE;
    assign slot_copied[s]  = state == SLOT_COPIED;
    assign slot_post[s]    = state == SLOT_POST;
    assign drain_step[s]   = drain_tick && state == SLOT_DRAIN;
    assign drain_end[s]    = drain_step[s] && count == 8'd0;

    // fresh until the first bitmap write of this use
    always_ff @(posedge clk) begin
      if (alloc_hit[s]) begin
        slot_fresh[s] <= 1'b1;
      end else if (write_hit[s]) begin
        slot_fresh[s] <= 1'b0;
      end
    end

    // old frame and command id
    rhe_icg u_frame_gate (
      .clk         (clk),
      .enable      (alloc_hit[s]),
      .test_enable (test_en),
      .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
      frame <= alloc_old;
      id    <= alloc_id;
    end

    assign slot_frame[s] = frame;
    assign slot_id[s]    = id;

    // drain counter and commit status
    rhe_icg u_drain_gate (
      .clk         (clk),
      .enable      (commit_hit[s] || drain_step[s]),
      .test_enable (test_en),
      .gated_clk   (drain_clk)
    );

    always_ff @(posedge drain_clk) begin
      if (commit_hit[s]) begin
        count  <= drain_time;
        status <= commit_status_q;
      end else begin
        count  <= count - 8'd1;
      end
    end

    assign slot_status[s] = status;

  end

  // ==========================================================================
  // Live count
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      live_count <= '0;
    end else if (alloc_fire && !post_fire) begin
      live_count <= live_count + 7'd1;
    end else if (post_fire && !alloc_fire) begin
      live_count <= live_count - 7'd1;
    end
  end

  // ==========================================================================
  // Search port
  // ==========================================================================

  logic [MIG_SLOTS-1:0] search_match;

  always_comb begin
    for (int s = 0; s < MIG_SLOTS; s++) begin
      search_match[s] = slot_live[s] && (slot_frame[s] == cam_search_old || slot_frame[s] == cam_search_new);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cam_search_hit <= 1'b0;
    end else begin
      cam_search_hit <= cam_search_valid && |search_match;
    end
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================

  // Ready and slot are registered from this cycle's free set. After an
  // allocation ready drops for one cycle, so the registered conditions never
  // miss the slot, staging entry or copy request just taken.
  logic [63:0] free_now;
  logic        stage_room;
  logic        copy_room;

  assign free_now   = 64'(slot_free);
  assign stage_room = !stage_valid[1] || stage_pop;
  assign copy_room  = !copy_req_valid || copy_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ready_q <= 1'b0;
    end else begin
      alloc_ready_q <= !mbist_active && !alloc_fire && |free_now && stage_room && copy_room;
    end
  end

  always_ff @(posedge clk) begin
    alloc_slot_q <= lowest_set(free_now);
  end

  assign alloc_ready = alloc_ready_q;
  assign alloc_slot  = alloc_slot_q;

  // ==========================================================================
  // Copy request register
  // ==========================================================================

  logic copy_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_req_valid <= 1'b0;
    end else if (alloc_fire) begin
      copy_req_valid <= 1'b1;
    end else if (copy_req_ready) begin
      copy_req_valid <= 1'b0;
    end
  end

  rhe_icg u_copy_gate (
    .clk         (clk),
    .enable      (alloc_fire),
    .test_enable (test_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_req_slot <= alloc_slot_q;
    copy_req_old  <= alloc_old;
    copy_req_new  <= alloc_new;
  end

  // ==========================================================================
  // New-frame staging
  // ==========================================================================

  // Entry 0 is the head. The new-frame macro is written from it in a cycle
  // with no lookup hit; until then the redirect pipeline selects it.
  logic        stage_clk0;
  logic        stage_clk1;
  logic        stage_load0;
  logic        stage_load1;
  logic        stage_shift;
  logic [5:0]  head_slot;
  logic [27:0] head_frame;
  logic [5:0]  tail_slot;
  logic [27:0] tail_frame;

  assign stage_push  = alloc_fire;
  assign stage_pop   = stage_valid[0] && !lookup_hit && !mbist_active;
  assign stage_shift = stage_pop && stage_valid[1];
  assign stage_load0 = stage_shift || (stage_push && (!stage_valid[0] || stage_pop));
  assign stage_load1 = stage_push && stage_valid[0] && !stage_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= stage_push || stage_valid[1] || (stage_valid[0] && !stage_pop);
      stage_valid[1] <= (stage_valid[1] && !stage_pop) || stage_load1;
    end
  end

  rhe_icg u_stage_gate0 (
    .clk         (clk),
    .enable      (stage_load0),
    .test_enable (test_en),
    .gated_clk   (stage_clk0)
  );

  rhe_icg u_stage_gate1 (
    .clk         (clk),
    .enable      (stage_load1),
    .test_enable (test_en),
    .gated_clk   (stage_clk1)
  );

  always_ff @(posedge stage_clk0) begin
    if (stage_shift) begin
      head_slot  <= tail_slot;
      head_frame <= tail_frame;
    end else begin
      head_slot  <= alloc_slot_q;
      head_frame <= alloc_new;
    end
  end

  always_ff @(posedge stage_clk1) begin
    tail_slot  <= alloc_slot_q;
    tail_frame <= alloc_new;
  end

  assign stage_slot  = {tail_slot, head_slot};
  assign stage_frame = {tail_frame, head_frame};

  // ==========================================================================
  // Bitmap write register
  // ==========================================================================

  // A second write to a fresh slot arriving while the first is still in the
  // register must not take the whole row, so the register's slot is excluded.
  logic        write_clk;
  logic [5:0]  done_slot;
  logic [63:0] done_line;
  logic        done_first;
  logic [63:0] fresh_padded;

  assign done_slot    = wr_done_tag[11:6];
  assign done_line    = 64'd1 << wr_done_tag[5:0];
  assign fresh_padded = 64'(slot_fresh);
  assign done_first   = fresh_padded[done_slot] && !(write_valid_q && write_slot_q == done_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= wr_done_valid;
    end
  end

  rhe_icg u_write_gate (
    .clk         (clk),
    .enable      (wr_done_valid),
    .test_enable (test_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_slot_q <= done_slot;
    write_data_q <= done_line;
    if (done_first) begin
      write_mask_q <= '1;
    end else begin
      write_mask_q <= done_line;
    end
  end

  // ==========================================================================
  // Completion posting
  // ==========================================================================

  // Slots are freed in allocation order, so the list below holds exactly the
  // live slots and post_slot is always its oldest entry. The new frame is read
  // in a cycle with no lookup hit and no staged frame, so it is always in the
  // macro by then.
  logic                       cpl_clk;
  logic [63:0]                post_padded;
  logic [7:0]                 post_id;
  logic [3:0]                 post_status;
  logic [27:0]                post_old;
  logic [MIG_SLOTS-1:0][5:0]  order_slot;
  logic [MIG_SLOTS-1:0]       order_load;
  logic [5:0]                 order_write;
  logic [5:0]                 order_next;
  logic [5:0]                 order_following;
  logic [63:0][5:0]           order_padded;

  // allocation order list
  always_comb begin
    for (int e = 0; e < MIG_SLOTS; e++) begin
      order_load[e] = alloc_fire && order_write == 6'(e);
    end
  end

  for (genvar e = 0; e < MIG_SLOTS; e++) begin : g_order

    logic       order_clk;
    logic [5:0] entry;

    rhe_icg u_order_gate (
      .clk         (clk),
      .enable      (order_load[e]),
      .test_enable (test_en),
      .gated_clk   (order_clk)
    );

    always_ff @(posedge order_clk) begin
      entry <= alloc_slot_q;
    end

    assign order_slot[e] = entry;

  end

  assign order_padded = 384'(order_slot);

  // order_next points one entry past the oldest
  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_next  <= 6'd1;
    end else begin
      if (alloc_fire) begin
        order_write <= order_write == 6'(MIG_SLOTS - 1) ? 6'd0 : order_write + 6'd1;
      end
      if (post_fire) begin
        order_next <= order_following;
      end
    end
  end

  assign order_following = order_next == 6'(MIG_SLOTS - 1) ? 6'd0 : order_next + 6'd1;

  // an empty list takes the slot being allocated as its oldest
  always_ff @(posedge clk) begin
    if (post_fire && live_count != 7'd1) begin
      post_slot <= order_padded[order_next];
    end else if (post_fire || live_count == 7'd0) begin
      post_slot <= alloc_slot_q;
    end
  end

  assign post_padded    = 64'(slot_post);
  assign post_start     = !post_busy && live_count != 7'd0 && post_padded[post_slot];
  assign post_read_fire = post_read && !lookup_hit && !stage_valid[0] && !mbist_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      post_busy    <= 1'b0;
      post_read    <= 1'b0;
      post_capture <= 1'b0;
      cpl_valid    <= 1'b0;
    end else begin
      post_busy    <= post_start || (post_busy && !post_fire);
      post_read    <= post_start || (post_read && !post_read_fire);
      post_capture <= post_read_fire;
      cpl_valid    <= post_capture || (cpl_valid && !cpl_ready);
    end
  end

  always_comb begin
    post_id     = '0;
    post_status = '0;
    post_old    = '0;
    for (int s = 0; s < MIG_SLOTS; s++) begin
      post_id     = post_id | (slot_id[s] & {8{post_select[s]}});
      post_status = post_status | (slot_status[s] & {4{post_select[s]}});
      post_old    = post_old | (slot_frame[s] & {28{post_select[s]}});
    end
  end

  rhe_icg u_cpl_gate (
    .clk         (clk),
    .enable      (post_capture),
    .test_enable (test_en),
    .gated_clk   (cpl_clk)
  );

  always_ff @(posedge cpl_clk) begin
    cpl_data <= {post_id, post_status, post_old, frame_rdata};
  end

  // ==========================================================================
  // Quarantine of freed slots
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      quarantine_valid <= '0;
    end else begin
      quarantine_valid <= {quarantine_valid[QUARANTINE_CYCLES-2:0], post_fire};
    end
  end

  always_ff @(posedge clk) begin
    quarantine_slot <= {quarantine_slot[QUARANTINE_CYCLES-2:0], post_slot};
  end

  // ==========================================================================
  // Redirect pipeline
  // ==========================================================================

  rhe_redir #(
    .MIG_SLOTS (MIG_SLOTS)
  ) u_redir (
    .clk                (clk),
    .rst                (rst),
    .rst_next           (rst_next),
    .mbist_active       (mbist_active),
    .redir_req_valid    (redir_req_valid),
    .redir_req_ready    (redir_req_ready),
    .redir_req_addr     (redir_req_addr),
    .redir_rsp_valid    (redir_rsp_valid),
    .redir_rsp_addr     (redir_rsp_addr),
    .redir_rsp_moved    (redir_rsp_moved),
    .slot_live          (slot_live),
    .slot_fresh         (slot_fresh),
    .slot_frame         (slot_frame),
    .stage_valid        (stage_valid),
    .stage_slot         (stage_slot),
    .stage_frame        (stage_frame),
    .bitmap_write_valid (write_valid_q),
    .bitmap_write_slot  (write_slot_q),
    .lookup_pause       (lookup_pause),
    .lookup_hit         (lookup_hit),
    .lookup_slot        (lookup_slot),
    .frame_rdata        (frame_rdata),
    .bitmap_rdata       (bitmap_rdata)
  );

  // ==========================================================================
  // New-frame and bitmap macros
  // ==========================================================================

  // Lookup pause
  // A staging write or completion read that has lost the port to lookup hits
  // for 128 cycles closes the redirect port for one cycle, which leaves the
  // port free two cycles later. Allocation and posting therefore never wait
  // for ever behind lookups that hit in every cycle.
  assign port_starved = (stage_valid[0] || post_read) && lookup_hit && !mbist_active;

  always_ff @(posedge clk) begin
    if (rst || !port_starved) begin
      starve_count <= '0;
      lookup_pause <= 1'b0;
    end else begin
      starve_count <= starve_count + 7'd1;
      lookup_pause <= &starve_count;
    end
  end

  // port order: lookup read, staging write, completion read
  assign frame_ce   = lookup_hit || stage_valid[0] || post_read;
  assign frame_we   = !lookup_hit && stage_valid[0];
  assign frame_addr = lookup_hit ? lookup_slot : (stage_valid[0] ? head_slot : post_slot);

  rhe_sram_sp #(
    .WORDS (64),
    .BITS  (28)
  ) u_frame_ram (
    .clk        (clk),
    .bist_en    (mbist_active),
    .ce         (frame_ce),
    .we         (frame_we),
    .addr       (frame_addr),
    .wdata      (head_frame),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata[27:0]),
    .bist_expect_even (bist_expect_even),
    .bist_expect_odd  (bist_expect_odd),
    .bist_miss  (bist_miss[0]),
    .rdata      (frame_rdata)
  );

  rhe_sram_2p u_bitmap_ram (
    .clk        (clk),
    .bist_en    (mbist_active),
    .ren        (lookup_hit),
    .raddr      (lookup_slot),
    .wen        (write_valid_q),
    .waddr      (write_slot_q),
    .wdata      (write_data_q),
    .wmask      (write_mask_q),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask),
    .bist_expect_even (bist_expect_even),
    .bist_expect_odd  (bist_expect_odd),
    .bist_miss  (bist_miss[1]),
    .rdata      (bitmap_rdata)
  );


  // ==========================================================================
  // Assertions
  // ==========================================================================

  function automatic logic frames_repeat(input logic [MIG_SLOTS-1:0] live, input logic [MIG_SLOTS-1:0][27:0] frame);
    logic found;
    found = 1'b0;
    for (int i = 0; i < MIG_SLOTS; i++) begin
      for (int j = i + 1; j < MIG_SLOTS; j++) begin
        found = found | (live[i] && live[j] && frame[i] == frame[j]);
      end
    end
    return found;
  endfunction

  unique_live_frames: assert property (
    @(posedge clk) disable iff (rst)
    !frames_repeat(slot_live, slot_frame)
  );

  alloc_into_free_slot: assert property (
    @(posedge clk) disable iff (rst)
    !alloc_fire || (|(alloc_hit & slot_free) && !stage_valid[1] && !copy_req_valid)
  );

  copy_done_for_live_slot: assert property (
    @(posedge clk) disable iff (rst)
    !copied_valid_q || |(copied_hit & slot_copying)
  );

  commit_for_copied_slot: assert property (
    @(posedge clk) disable iff (rst)
    !commit_valid_q || |(commit_hit & slot_copied)
  );

  write_for_live_slot: assert property (
    @(posedge clk) disable iff (rst)
    !write_valid_q || |(write_hit & slot_live)
  );

  completion_for_posting_slot: assert property (
    @(posedge clk) disable iff (rst)
    !cpl_valid || post_padded[post_slot]
  );

endmodule

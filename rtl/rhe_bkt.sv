// ============================================================================
// rhe_bkt.sv : bucket cache and MOVE prepare and commit sequencer
// ============================================================================

module rhe_bkt (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic [9:0]   bkt_base,

  input  logic         head_valid,
  input  logic [3:0]   head_op,
  input  logic [7:0]   head_id,
  input  logic [23:0]  head_bucket,
  input  logic [27:0]  head_tag,
  input  logic [27:0]  head_frame,
  output logic         head_pop,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [67:0]  cpl_data,

  output logic         eng_claim_valid,
  output logic [23:0]  eng_claim_bucket,
  input  logic         eng_grant_valid,
  input  logic         eng_grant_ok,
  output logic         eng_release_valid,
  output logic [23:0]  eng_release_bucket,
  input  logic         inval_valid,
  input  logic [7:0]   inval_index,

  output logic         cam_search_valid,
  output logic [27:0]  cam_search_old,
  output logic [27:0]  cam_search_new,
  input  logic         cam_search_hit,
  output logic         alloc_valid,
  input  logic         alloc_ready,
  output logic [27:0]  alloc_old,
  output logic [27:0]  alloc_new,
  output logic [7:0]   alloc_id,
  input  logic [5:0]   alloc_slot,
  input  logic         copied_valid,
  input  logic [5:0]   copied_slot,
  output logic         commit_valid,
  output logic [5:0]   commit_slot,
  output logic [3:0]   commit_status,
  input  logic [6:0]   live_count,

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [33:0]  fill_req_addr,
  input  logic         fill_valid,
  input  logic [511:0] fill_data,
  output logic         bwr_valid,
  input  logic         bwr_ready,
  output logic [33:0]  bwr_addr,
  output logic [511:0] bwr_data,
  input  logic         bwr_done,
  output logic         bkt_idle,

  input  logic         mbist_active,
  input  logic [4:0]   bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  input  logic         bist_expect_even,
  input  logic         bist_expect_odd,
  output logic [4:0]   bist_miss
);

  localparam int LINES   = 256;
  localparam int ENTRIES = 8;
  localparam int GROUPS  = 4;
  localparam int MEMBERS = 4;
  localparam int RECORDS = GROUPS * MEMBERS;

  localparam logic [3:0] OP_MOVE       = 4'd1;
  localparam logic [3:0] OP_FLUSH      = 4'd2;
  localparam logic [3:0] OP_INVALIDATE = 4'd3;

  localparam logic [3:0] STATUS_OK            = 4'd0;
  localparam logic [3:0] STATUS_TAG_ABSENT    = 4'd1;
  localparam logic [3:0] STATUS_FRAME_BUSY    = 4'd2;
  localparam logic [3:0] STATUS_COUNT_FULL    = 4'd3;
  localparam logic [3:0] STATUS_ENTRY_CHANGED = 4'd4;
  localparam logic [3:0] STATUS_LAST_REF      = 4'd5;
  localparam logic [3:0] STATUS_BAD_OP        = 4'd6;

  typedef enum logic [4:0] {
    IDLE,
    CLAIM,
    READ,
    CAPTURE,
    LOOKUP,
    FILL,
    PREPARE_LOAD,
    PREPARE_MATCH,
    PREPARE_SELECT,
    PREPARE_SEARCH,
    PREPARE_HIT,
    PREPARE_DECIDE,
    PREPARE_ALLOCATE,
    PREPARE_REFUSE,
    COMMIT_LOAD,
    COMMIT_MATCH,
    COMMIT_SELECT,
    COMMIT_UPDATE,
    FINISH,
    COMMIT_REPORT,
    COMPLETE
  } state_t;

  state_t state;
  state_t state_next;

  // step registers
  logic [23:0]  step_bucket;
  logic         step_commit;
  logic         tag_parity;
  logic [33:0]  line_address;
  logic [2:0]   member_count;
  logic [2:0]   allocate_count;
  logic         changed;
  logic         filled;

  // member registers
  logic [27:0]  member_tag;
  logic [27:0]  member_old;
  logic [27:0]  member_new;
  logic [7:0]   member_id;
  logic [5:0]   member_slot;
  logic [7:0]   entry_count;
  logic [ENTRIES-1:0] match;
  logic         same_frame;
  logic         count_full;
  logic         search_hit;

  // line register and cache
  logic [511:0] line;
  logic [127:0] data_read [4];
  logic [31:0]  tag_read_word;
  logic [26:0]  tag_read;
  logic         line_valid;
  logic [LINES-1:0] cache_valid;
  logic         memory_enable;
  logic         memory_write;

  // handshake and pulse registers
  logic         claim_pulse;
  logic         release_pulse;
  logic         search_pulse;
  logic         allocate_pending;
  logic         completion_pending;
  logic [3:0]   completion_status;
  logic         commit_pulse;
  logic [3:0]   commit_result;
  logic         fill_pending;
  logic         write_pending;
  logic         write_outstanding;
  logic [3:0]   member_result [MEMBERS];

  // group FIFO
  logic [23:0]  group_bucket [GROUPS];
  logic [2:0]   group_size [GROUPS];
  logic [1:0]   group_write_pointer;
  logic [1:0]   group_read_pointer;
  logic [2:0]   group_count;
  logic         commit_ready;
  logic [5:0]   record_slot [RECORDS];
  logic [27:0]  record_tag [RECORDS];
  logic [27:0]  record_old [RECORDS];
  logic [27:0]  record_new [RECORDS];
  logic [RECORDS-1:0] record_copied;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic         claim_start;
  logic         claim_commit;
  logic [23:0]  claim_bucket;
  logic         read_start;
  logic         fill_start;
  logic         member_load;
  logic         select_load;
  logic         search_start;
  logic         allocate_start;
  logic         allocate_done;
  logic         refuse_start;
  logic         complete_start;
  logic [3:0]   post_status;
  logic         commit_load;
  logic         finish_start;
  logic         finish_done;
  logic         report_fire;
  logic         flush_clear;
  logic         invalidate_clear;
  logic         cache_hit;
  logic         group_continues;
  logic         line_load_read;
  logic         line_load_fill;
  logic         line_change;
  logic         write_needed;
  logic         group_push;
  logic         group_pop;
  logic [3:0]   record_read_index;
  logic [3:0]   record_write_index;

  // The tag word holds the bucket table's base as well, so that a line
  // filled under one BKT_BASE is a miss under another.
  assign cache_hit = line_valid
                     && tag_read[15:0] == step_bucket[23:8]
                     && tag_read[16] == tag_parity
                     && tag_read[26:17] == line_address[33:24];

  assign group_continues = member_count != 3'(MEMBERS)
                           && head_valid
                           && head_op == OP_MOVE
                           && head_bucket == step_bucket;

  assign record_read_index  = {group_read_pointer, member_count[1:0]};
  assign record_write_index = {group_write_pointer, allocate_count[1:0]};

  assign allocate_done = allocate_pending && alloc_ready;
  assign head_pop      = allocate_done || (completion_pending && cpl_ready);
  assign write_needed  = changed || filled;

  always_comb begin
    state_next       = state;
    claim_start      = 1'b0;
    claim_commit     = 1'b0;
    claim_bucket     = head_bucket;
    read_start       = 1'b0;
    fill_start       = 1'b0;
    member_load      = 1'b0;
    select_load      = 1'b0;
    search_start     = 1'b0;
    allocate_start   = 1'b0;
    refuse_start     = 1'b0;
    complete_start   = 1'b0;
    post_status      = STATUS_OK;
    commit_load      = 1'b0;
    finish_start     = 1'b0;
    finish_done      = 1'b0;
    report_fire      = 1'b0;
    flush_clear      = 1'b0;
    invalidate_clear = 1'b0;

    case (state)
      IDLE: begin
        if (mbist_active) begin
          state_next = IDLE;
        end else if (commit_ready) begin
          claim_start  = 1'b1;
          claim_commit = 1'b1;
          claim_bucket = group_bucket[group_read_pointer];
          state_next   = CLAIM;
        end else if (head_valid) begin
          case (head_op)
            OP_MOVE: begin
              if (group_count != 3'(GROUPS)) begin
                claim_start = 1'b1;
                state_next  = CLAIM;
              end
            end
            OP_FLUSH: begin
              if (group_count == '0 && live_count == '0) begin
                flush_clear    = 1'b1;
                complete_start = 1'b1;
                state_next     = COMPLETE;
              end
            end
            OP_INVALIDATE: begin
              invalidate_clear = 1'b1;
              complete_start   = 1'b1;
              state_next       = COMPLETE;
            end
            default: begin
              complete_start = 1'b1;
              post_status    = STATUS_BAD_OP;
              state_next     = COMPLETE;
            end
          endcase
        end
      end

      // a refused claim goes back to IDLE, where a commit may now win
      CLAIM: begin
        if (eng_grant_valid && eng_grant_ok) begin
          read_start = 1'b1;
          state_next = READ;
        end else if (eng_grant_valid) begin
          state_next = IDLE;
        end
      end

      READ: begin
        state_next = CAPTURE;
      end

      CAPTURE: begin
        state_next = LOOKUP;
      end

      LOOKUP: begin
        if (cache_hit && step_commit) begin
          state_next = COMMIT_LOAD;
        end else if (cache_hit) begin
          state_next = PREPARE_LOAD;
        end else begin
          fill_start = 1'b1;
          state_next = FILL;
        end
      end

      FILL: begin
        if (fill_valid && step_commit) begin
          state_next = COMMIT_LOAD;
        end else if (fill_valid) begin
          state_next = PREPARE_LOAD;
        end
      end

      PREPARE_LOAD: begin
        if (group_continues) begin
          member_load = 1'b1;
          state_next  = PREPARE_MATCH;
        end else begin
          finish_start = 1'b1;
          state_next   = FINISH;
        end
      end

      PREPARE_MATCH: begin
        state_next = PREPARE_SELECT;
      end

      PREPARE_SELECT: begin
        select_load = 1'b1;
        if (|match) begin
          search_start = 1'b1;
          state_next   = PREPARE_SEARCH;
        end else begin
          refuse_start = 1'b1;
          post_status  = STATUS_TAG_ABSENT;
          state_next   = PREPARE_REFUSE;
        end
      end

      PREPARE_SEARCH: begin
        state_next = PREPARE_HIT;
      end

      PREPARE_HIT: begin
        state_next = PREPARE_DECIDE;
      end

      PREPARE_DECIDE: begin
        if (search_hit || same_frame) begin
          refuse_start = 1'b1;
          post_status  = STATUS_FRAME_BUSY;
          state_next   = PREPARE_REFUSE;
        end else if (count_full) begin
          refuse_start = 1'b1;
          post_status  = STATUS_COUNT_FULL;
          state_next   = PREPARE_REFUSE;
        end else begin
          allocate_start = 1'b1;
          state_next     = PREPARE_ALLOCATE;
        end
      end

      PREPARE_ALLOCATE: begin
        if (alloc_ready) begin
          state_next = PREPARE_LOAD;
        end
      end

      PREPARE_REFUSE: begin
        if (cpl_ready) begin
          state_next = PREPARE_LOAD;
        end
      end

      COMMIT_LOAD: begin
        if (member_count != group_size[group_read_pointer]) begin
          commit_load = 1'b1;
          state_next  = COMMIT_MATCH;
        end else begin
          finish_start = 1'b1;
          state_next   = FINISH;
        end
      end

      COMMIT_MATCH: begin
        state_next = COMMIT_SELECT;
      end

      COMMIT_SELECT: begin
        select_load = 1'b1;
        state_next  = COMMIT_UPDATE;
      end

      COMMIT_UPDATE: begin
        state_next = COMMIT_LOAD;
      end

      // The lock is released only once the write-through has been accepted
      // at the DRAM port, so that a front-end read of the bucket after its
      // next claim finds the new line. bwr_ready alone only says that the
      // DRAM unit has taken the write into its port registers.
      FINISH: begin
        if (!write_outstanding || bwr_done) begin
          finish_done = 1'b1;
          if (step_commit) begin
            state_next = COMMIT_REPORT;
          end else begin
            state_next = IDLE;
          end
        end
      end

      // the drain of a slot starts only after the commit write is accepted
      COMMIT_REPORT: begin
        if (member_count != group_size[group_read_pointer]) begin
          report_fire = 1'b1;
        end else begin
          state_next = IDLE;
        end
      end

      COMPLETE: begin
        if (cpl_ready) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Step registers
  // ==========================================================================

  logic step_clk;

  rhe_icg u_step_icg (
    .clk         (clk),
    .enable      (claim_start),
    .test_enable (test_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_bucket  <= claim_bucket;
    step_commit  <= claim_commit;
    tag_parity   <= ^claim_bucket[23:8];
    line_address <= {bkt_base, claim_bucket};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      member_count   <= '0;
      allocate_count <= '0;
      changed        <= 1'b0;
      filled         <= 1'b0;
    end else if (claim_start || (finish_done && step_commit)) begin
      member_count   <= '0;
      allocate_count <= '0;
      changed        <= 1'b0;
      filled         <= 1'b0;
    end else begin
      if (head_pop || state == COMMIT_UPDATE || report_fire) begin
        member_count <= member_count + 3'd1;
      end

      if (allocate_done) begin
        allocate_count <= allocate_count + 3'd1;
      end

      if (line_change) begin
        changed <= 1'b1;
      end

      if (line_load_fill) begin
        filled <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Member registers
  // ==========================================================================

  logic [ENTRIES-1:0] match_raw;
  logic [ENTRIES-1:0] match_next;
  logic [63:0]        selected_entry;
  logic [7:0]         selected_count;
  logic [27:0]        selected_frame;

  // tag compare, one cycle of its own; a commit also needs the old frame
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match_raw[e] = line[64*e+36 +: 28] == member_tag
                     && line[64*e +: 8] != '0
                     && (!step_commit || line[64*e+8 +: 28] == member_old);
    end
  end

  // lowest matching entry
  logic match_below;

  always_comb begin
    match_below = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      match_next[e] = match_raw[e] && !match_below;
      match_below   = match_below || match_raw[e];
    end
  end

  logic match_clk;

  rhe_icg u_match_icg (
    .clk         (clk),
    .enable      (state == PREPARE_MATCH || state == COMMIT_MATCH),
    .test_enable (test_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match <= match_next;
  end

  always_comb begin
    selected_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      selected_entry = selected_entry | (line[64*e +: 64] & {64{match[e]}});
    end
  end

  assign selected_count = selected_entry[7:0];
  assign selected_frame = selected_entry[35:8];

  // Command fields, from the queue head or from the group FIFO. The data
  // selects use the state alone; the longer load conditions only drive the
  // clock gate enables.
  logic member_clk;
  logic member_enable;
  logic load_from_record;
  logic load_for_completion;

  assign load_from_record    = state == COMMIT_LOAD || state == COMMIT_REPORT;
  assign load_for_completion = state == IDLE;
  assign member_enable       = member_load || commit_load || complete_start || report_fire;

  rhe_icg u_member_icg (
    .clk         (clk),
    .enable      (member_enable),
    .test_enable (test_en),
    .gated_clk   (member_clk)
  );

  always_ff @(posedge member_clk) begin
    member_id   <= head_id;
    member_slot <= record_slot[record_read_index];
    if (load_from_record) begin
      member_tag <= record_tag[record_read_index];
      member_new <= record_new[record_read_index];
    end else if (load_for_completion) begin
      member_tag <= head_tag;
      member_new <= '0;
    end else begin
      member_tag <= head_tag;
      member_new <= head_frame;
    end
  end

  // old frame and count of the entry found
  logic old_clk;
  logic old_enable;

  assign old_enable = select_load || commit_load || complete_start;

  rhe_icg u_old_icg (
    .clk         (clk),
    .enable      (old_enable),
    .test_enable (test_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge old_clk) begin
    entry_count <= selected_count;
    if (load_from_record) begin
      member_old <= record_old[record_read_index];
    end else if (load_for_completion) begin
      member_old <= '0;
    end else begin
      member_old <= selected_frame;
    end
  end

  // refusal conditions and the tracker's answer, each registered
  always_ff @(posedge clk) begin
    same_frame <= member_old == member_new;
    count_full <= entry_count == 8'hFF;
    search_hit <= cam_search_hit;
  end

  // ==========================================================================
  // Handshakes and pulses
  // ==========================================================================

  logic last_reference;

  assign last_reference = entry_count == 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_pulse        <= 1'b0;
      release_pulse      <= 1'b0;
      search_pulse       <= 1'b0;
      allocate_pending   <= 1'b0;
      completion_pending <= 1'b0;
      completion_status  <= STATUS_OK;
      commit_pulse       <= 1'b0;
      fill_pending       <= 1'b0;
      write_pending      <= 1'b0;
      write_outstanding  <= 1'b0;
      memory_enable      <= 1'b0;
      memory_write       <= 1'b0;
    end else begin
      claim_pulse   <= claim_start;
      release_pulse <= finish_done;
      search_pulse  <= search_start;
      commit_pulse  <= report_fire;
      memory_enable <= read_start || (finish_start && write_needed);
      memory_write  <= finish_start && write_needed;

      if (allocate_start) begin
        allocate_pending <= 1'b1;
      end else if (alloc_ready) begin
        allocate_pending <= 1'b0;
      end

      if (refuse_start || complete_start) begin
        completion_pending <= 1'b1;
        completion_status  <= post_status;
      end else if (cpl_ready) begin
        completion_pending <= 1'b0;
      end

      if (fill_start) begin
        fill_pending <= 1'b1;
      end else if (fill_req_ready) begin
        fill_pending <= 1'b0;
      end

      if (finish_start) begin
        write_pending <= changed;
      end else if (bwr_ready) begin
        write_pending <= 1'b0;
      end

      if (finish_start) begin
        write_outstanding <= changed;
      end else if (bwr_done) begin
        write_outstanding <= 1'b0;
      end
    end
  end

  // result of each member's commit, reported after the write
  for (genvar m = 0; m < MEMBERS; m++) begin : g_result
    always_ff @(posedge clk) begin
      if (state == COMMIT_UPDATE && member_count[1:0] == 2'(m)) begin
        if (!(|match)) begin
          member_result[m] <= STATUS_ENTRY_CHANGED;
        end else if (last_reference) begin
          member_result[m] <= STATUS_LAST_REF;
        end else begin
          member_result[m] <= STATUS_OK;
        end
      end
    end
  end

  // commit status is only read with its pulse
  always_ff @(posedge clk) begin
    commit_result <= member_result[member_count[1:0]];
  end

  assign eng_claim_valid    = claim_pulse;
  assign eng_claim_bucket   = step_bucket;
  assign eng_release_valid  = release_pulse;
  assign eng_release_bucket = step_bucket;

  assign cam_search_valid = search_pulse;
  assign cam_search_old   = member_old;
  assign cam_search_new   = member_new;

  assign alloc_valid = allocate_pending;
  assign alloc_old   = member_old;
  assign alloc_new   = member_new;
  assign alloc_id    = member_id;

  assign commit_valid  = commit_pulse;
  assign commit_slot   = member_slot;
  assign commit_status = commit_result;

  assign cpl_valid = completion_pending;
  assign cpl_data  = {member_id, completion_status, member_old, member_new};

  assign fill_req_valid = fill_pending;
  assign fill_req_addr  = line_address;
  assign bwr_valid      = write_pending;
  assign bwr_addr       = line_address;
  assign bwr_data       = line;

  assign bkt_idle = state == IDLE && group_count == '0;

  // ==========================================================================
  // Line register
  // ==========================================================================

  logic [63:0]        update_value;
  logic [ENTRIES-1:0] line_update;

  assign line_load_read = state == CAPTURE;
  assign line_load_fill = state == FILL && fill_valid;

  // a commit that leaves no reference clears the entry to zero
  always_comb begin
    if (!step_commit) begin
      update_value = {member_tag, member_old, entry_count + 8'd1};
    end else if (last_reference) begin
      update_value = '0;
    end else begin
      update_value = {member_tag, member_new, entry_count - 8'd1};
    end
  end

  assign line_change = allocate_done || (state == COMMIT_UPDATE && |match);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      line_update[e] = line_change && match[e];
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_line
    logic        entry_clk;
    logic [63:0] entry;

    rhe_icg u_icg (
      .clk         (clk),
      .enable      (line_load_read || line_load_fill || line_update[e]),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (line_load_read) begin
        entry <= data_read[e/2][64*(e%2) +: 64];
      end else if (line_load_fill) begin
        entry <= fill_data[64*e +: 64];
      end else begin
        entry <= update_value;
      end
    end

    assign line[64*e +: 64] = entry;
  end

  // ==========================================================================
  // Cache macros
  // ==========================================================================

  for (genvar k = 0; k < 4; k++) begin : g_data
    rhe_sram_sp #(
      .WORDS (256),
      .BITS  (128)
    ) u_ram (
      .clk        (clk),
      .bist_en    (mbist_active),
      .ce         (memory_enable),
      .we         (memory_write),
      .addr       (step_bucket[7:0]),
      .wdata      (line[128*k +: 128]),
      .bist_ce    (bist_ce[k]),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata),
      .bist_expect_even (bist_expect_even),
      .bist_expect_odd  (bist_expect_odd),
      .bist_miss  (bist_miss[k]),
      .rdata      (data_read[k])
    );
  end

  rhe_sram_sp #(
    .WORDS (256),
    .BITS  (32)
  ) u_tag_ram (
    .clk        (clk),
    .bist_en    (mbist_active),
    .ce         (memory_enable),
    .we         (memory_write),
    .addr       (step_bucket[7:0]),
    .wdata      ({5'd0, line_address[33:24], tag_parity, step_bucket[23:8]}),
    .bist_ce    (bist_ce[4]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata[31:0]),
    .bist_expect_even (bist_expect_even),
    .bist_expect_odd  (bist_expect_odd),
    .bist_miss  (bist_miss[4]),
    .rdata      (tag_read_word)
  );

  // Tag word and valid bit are both registered in the capture cycle and
  // compared in the next. A release of this index in the capture cycle
  // clears the valid bit at its end, so it is masked here as well.
  always_ff @(posedge clk) begin
    tag_read   <= tag_read_word[26:0];
    line_valid <= cache_valid[step_bucket[7:0]] && !(inval_valid && inval_index == step_bucket[7:0]);
  end

  // ==========================================================================
  // Cache valid bits
  // ==========================================================================

  // A clear wins over a set of the same line in one cycle: the line is then
  // read again from DRAM, which is always safe.
  logic             clear_all;
  logic [LINES-1:0] valid_next;

  assign clear_all = mbist_active || flush_clear;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      valid_next[i] = !clear_all
                      && !(inval_valid && inval_index == 8'(i))
                      && !(invalidate_clear && head_bucket[7:0] == 8'(i))
                      && (cache_valid[i] || (memory_write && step_bucket[7:0] == 8'(i)));
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_valid
    logic        bank_clk;
    logic        bank_enable;
    logic [15:0] bank;

    assign bank_enable = rst
                         || clear_all
                         || (inval_valid && inval_index[7:4] == 4'(b))
                         || (invalidate_clear && head_bucket[7:4] == 4'(b))
                         || (memory_write && step_bucket[7:4] == 4'(b));

    rhe_icg u_icg (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (test_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (rst) begin
        bank <= '0;
      end else begin
        bank <= valid_next[16*b +: 16];
      end
    end

    assign cache_valid[16*b +: 16] = bank;
  end

  // ==========================================================================
  // Group FIFO
  // ==========================================================================

  assign group_push = finish_done && !step_commit && allocate_count != '0;
  assign group_pop  = state == COMMIT_REPORT && member_count == group_size[group_read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      group_write_pointer <= '0;
      group_read_pointer  <= '0;
      group_count         <= '0;
    end else begin
      if (group_push) begin
        group_write_pointer <= group_write_pointer + 2'd1;
      end

      if (group_pop) begin
        group_read_pointer <= group_read_pointer + 2'd1;
      end

      case ({group_push, group_pop})
        2'b10:   group_count <= group_count + 3'd1;
        2'b01:   group_count <= group_count - 3'd1;
        default: group_count <= group_count;
      endcase
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic        group_clk;
    logic [23:0] bucket;
    logic [2:0]  size;

    rhe_icg u_icg (
      .clk         (clk),
      .enable      (group_push && group_write_pointer == 2'(g)),
      .test_enable (test_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      bucket <= step_bucket;
      size   <= allocate_count;
    end

    assign group_bucket[g] = bucket;
    assign group_size[g]   = size;
  end

  // one record for each allocated member
  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    logic        record_clk;
    logic        record_write;
    logic [5:0]  slot;
    logic [27:0] tag;
    logic [27:0] old_frame;
    logic [27:0] new_frame;

    assign record_write = allocate_done && record_write_index == 4'(r);

    rhe_icg u_icg (
      .clk         (clk),
      .enable      (record_write),
      .test_enable (test_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      slot      <= alloc_slot;
      tag       <= member_tag;
      old_frame <= member_old;
      new_frame <= member_new;
    end

    assign record_slot[r] = slot;
    assign record_tag[r]  = tag;
    assign record_old[r]  = old_frame;
    assign record_new[r]  = new_frame;

    always_ff @(posedge clk) begin
      if (rst || record_write) begin
        record_copied[r] <= 1'b0;
      end else if (copied_valid && copied_slot == record_slot[r]) begin
        record_copied[r] <= 1'b1;
      end
    end
  end

  // the oldest group is ready once every member has copied
  logic [GROUPS-1:0] group_copied;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_copied[g] = 1'b1;
      for (int m = 0; m < MEMBERS; m++) begin
        if (3'(m) < group_size[g] && !record_copied[MEMBERS*g+m]) begin
          group_copied[g] = 1'b0;
        end
      end
    end
  end

  // cleared in the cycle of a pop so that it never names the group just done
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ready <= 1'b0;
    end else begin
      commit_ready <= group_count != '0 && group_copied[group_read_pointer] && !group_pop;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic        lock_held;
  logic [23:0] lock_bucket;
  logic        write_through_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_held <= 1'b0;
    end else if (eng_grant_valid && eng_grant_ok) begin
      lock_held <= 1'b1;
    end else if (eng_release_valid) begin
      lock_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (eng_grant_valid && eng_grant_ok) begin
      lock_bucket <= eng_claim_bucket;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || claim_pulse) begin
      write_through_done <= 1'b0;
    end else if (bwr_valid && bwr_ready) begin
      write_through_done <= 1'b1;
    end
  end

  line_changed_under_lock: assert property (@(posedge clk) disable iff (rst)
    !(|line_update || memory_write || bwr_valid) || (lock_held && lock_bucket == step_bucket));

  one_write_through_per_step: assert property (@(posedge clk) disable iff (rst)
    !(bwr_valid && bwr_ready && write_through_done));

  write_done_after_accept: assert property (@(posedge clk) disable iff (rst)
    !bwr_done || (write_outstanding && !write_pending));

  fill_only_on_request: assert property (@(posedge clk) disable iff (rst)
    !fill_valid || (state == FILL && !fill_pending));

endmodule

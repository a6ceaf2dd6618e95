// ============================================================================
// rhe_redir.sv : five-stage redirect lookup pipeline
// ============================================================================

module rhe_redir #(
  parameter int MIG_SLOTS = 64
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       rst_next,
  input  logic                       mbist_active,

  input  logic                       redir_req_valid,
  output logic                       redir_req_ready,
  input  logic [33:0]                redir_req_addr,
  output logic                       redir_rsp_valid,
  output logic [33:0]                redir_rsp_addr,
  output logic                       redir_rsp_moved,

  input  logic [MIG_SLOTS-1:0]       slot_live,
  input  logic [MIG_SLOTS-1:0]       slot_fresh,
  input  logic [MIG_SLOTS-1:0][27:0] slot_frame,
  input  logic [1:0]                 stage_valid,
  input  logic [1:0][5:0]            stage_slot,
  input  logic [1:0][27:0]           stage_frame,
  input  logic                       bitmap_write_valid,
  input  logic [5:0]                 bitmap_write_slot,
  input  logic                       lookup_pause,

  output logic                       lookup_hit,
  output logic [5:0]                 lookup_slot,
  input  logic [27:0]                frame_rdata,
  input  logic [63:0]                bitmap_rdata
);

  // ==========================================================================
  // R0 port register
  // ==========================================================================

  logic        ready_q;
  logic        accept;
  logic        r0_valid;
  logic [33:0] r0_addr;

  assign redir_req_ready = ready_q;
  assign accept          = redir_req_valid && ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= !rst_next && !mbist_active && !lookup_pause;
  end

  // hold the address between lookups so the CAM broadcast stays quiet
  always_ff @(posedge clk) begin
    if (accept) begin
      r0_addr <= redir_req_addr;
    end
  end

  // ==========================================================================
  // R1 CAM compare
  // ==========================================================================

  logic [MIG_SLOTS-1:0] compare_match;
  logic                 r1_valid;
  logic [33:0]          r1_addr;
  logic [MIG_SLOTS-1:0] r1_match;

  always_comb begin
    for (int s = 0; s < MIG_SLOTS; s++) begin
      compare_match[s] = r0_valid && slot_live[s] && slot_frame[s] == r0_addr[33:6];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_addr  <= r0_addr;
    r1_match <= compare_match;
  end

  // ==========================================================================
  // R2 encode, macro reads, fresh and write-collision samples
  // ==========================================================================

  logic [63:0] match_padded;
  logic        match_fresh;
  logic        write_collision;
  logic [1:0]  stage_match;
  logic [27:0] stage_frame_selected;
  logic        may_move;
  logic        r2_valid;
  logic [33:0] r2_addr;
  logic        r2_may_move;
  logic        r2_staged;
  logic [27:0] r2_stage_frame;

  assign match_padded = 64'(r1_match);
  assign lookup_hit   = |r1_match;

  // the match vector is one-hot, so the index is an OR of slot numbers
  always_comb begin
    lookup_slot = '0;
    for (int s = 0; s < MIG_SLOTS; s++) begin
      lookup_slot = lookup_slot | (r1_match[s] ? 6'(s) : 6'd0);
    end
  end

  // a fresh slot reads as set until its first row write has happened
  assign match_fresh = |(r1_match & slot_fresh);

  // a bitmap read that meets a write of the same row answers old
  assign write_collision = bitmap_write_valid && match_padded[bitmap_write_slot];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      stage_match[e] = stage_valid[e] && match_padded[stage_slot[e]];
    end
  end

  assign stage_frame_selected = stage_match[1] ? stage_frame[1] : stage_frame[0];
  assign may_move             = lookup_hit && !match_fresh && !write_collision;

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid    <= 1'b0;
      r2_may_move <= 1'b0;
    end else begin
      r2_valid    <= r1_valid;
      r2_may_move <= may_move;
    end
  end

  always_ff @(posedge clk) begin
    r2_addr        <= r1_addr;
    r2_staged      <= |stage_match;
    r2_stage_frame <= stage_frame_selected;
  end

  // ==========================================================================
  // R3 line bit and new frame from the macros
  // ==========================================================================

  logic        line_set;
  logic [27:0] new_frame;
  logic        r3_valid;
  logic [33:0] r3_addr;
  logic        r3_moved;
  logic [27:0] r3_new_frame;

  assign line_set  = bitmap_rdata[r2_addr[5:0]];
  assign new_frame = r2_staged ? r2_stage_frame : frame_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
      r3_moved <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
      r3_moved <= r2_may_move && line_set;
    end
  end

  always_ff @(posedge clk) begin
    r3_addr      <= r2_addr;
    r3_new_frame <= new_frame;
  end

  // ==========================================================================
  // R4 output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      redir_rsp_valid <= 1'b0;
      redir_rsp_moved <= 1'b0;
    end else begin
      redir_rsp_valid <= r3_valid;
      redir_rsp_moved <= r3_moved;
    end
  end

  always_ff @(posedge clk) begin
    if (r3_moved) begin
      redir_rsp_addr <= {r3_new_frame, r3_addr[5:0]};
    end else begin
      redir_rsp_addr <= r3_addr;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  response_after_five_cycles: assert property (
    @(posedge clk) disable iff (rst)
    redir_rsp_valid == $past(accept && !rst, 5)
  );

  moved_only_when_settled: assert property (
    @(posedge clk) disable iff (rst)
    !redir_rsp_moved || $past(lookup_hit && !match_fresh && !write_collision, 3)
  );

  one_slot_per_lookup: assert property (
    @(posedge clk) disable iff (rst)
    (r1_match & (r1_match - 1'b1)) == '0
  );

endmodule

// ============================================================================
// rhe_dram.sv : DRAM port registers, arbitration and read credits
// ============================================================================

module rhe_dram (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  output logic         dram_rd_req_valid,
  input  logic         dram_rd_req_ready,
  output logic [33:0]  dram_rd_req_addr,
  output logic [7:0]   dram_rd_req_tag,
  input  logic         dram_rd_data_valid,
  input  logic [511:0] dram_rd_data_data,
  input  logic [7:0]   dram_rd_data_tag,
  output logic         dram_rd_credit,
  output logic         dram_wr_valid,
  input  logic         dram_wr_ready,
  output logic [33:0]  dram_wr_addr,
  output logic [511:0] dram_wr_data,

  input  logic         crd_valid,
  output logic         crd_ready,
  input  logic [33:0]  crd_addr,
  input  logic [6:0]   crd_tag,
  output logic         cbeat_valid,
  output logic [6:0]   cbeat_tag,
  output logic [511:0] cbeat_data,
  output logic         cbeat_next_valid,
  output logic         cbeat_next_bank,
  input  logic         cslot_free,
  input  logic         cwr_valid,
  output logic         cwr_ready,
  input  logic [33:0]  cwr_addr,
  input  logic [511:0] cwr_data,
  input  logic [11:0]  cwr_tag,
  output logic         wr_done_valid,
  output logic [11:0]  wr_done_tag,

  input  logic         fill_req_valid,
  output logic         fill_req_ready,
  input  logic [33:0]  fill_req_addr,
  output logic         fill_valid,
  output logic [511:0] fill_data,
  input  logic         bwr_valid,
  output logic         bwr_ready,
  input  logic [33:0]  bwr_addr,
  input  logic [511:0] bwr_data,
  output logic         bwr_done,

  output logic [7:0]   rd_credits
);

  localparam logic [7:0] FILL_TAG     = 8'd128;
  localparam logic [7:0] SLOT_CREDITS = 8'd129;

  // ==========================================================================
  // Read data port register
  // ==========================================================================

  logic         beat_valid;
  logic [7:0]   beat_tag;
  logic [511:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= dram_rd_data_valid;
  end

  // loaded in every cycle, so no hold multiplexer and no gate
  always_ff @(posedge clk) begin
    beat_tag  <= dram_rd_data_tag;
    beat_data <= dram_rd_data_data;
  end

  // tag routing
  assign cbeat_valid = beat_valid & ~beat_tag[7];
  assign cbeat_tag   = beat_tag[6:0];
  assign cbeat_data  = beat_data;

  // the copy beat of the next cycle, straight from the port, so that the
  // copy engine's read-out can keep clear of the bank it will write
  assign cbeat_next_valid = dram_rd_data_valid & ~dram_rd_data_tag[7];
  assign cbeat_next_bank  = dram_rd_data_tag[6];
  assign fill_valid  = beat_valid & beat_tag[7];
  assign fill_data   = beat_data;

  // ==========================================================================
  // Read request arbitration
  // ==========================================================================

  logic        rd_in_valid;
  logic [33:0] rd_in_addr;
  logic [7:0]  rd_in_tag;
  logic        rd_in_take;
  logic        rd_out_load;
  logic        rd_skid_valid;
  logic        rd_skid_load;
  logic        rd_skid_clk;
  logic [33:0] rd_skid_addr;
  logic [7:0]  rd_skid_tag;

  // fill wins
  always_comb begin
    rd_in_valid = fill_req_valid | crd_valid;
    rd_in_addr  = fill_req_valid ? fill_req_addr : crd_addr;
    rd_in_tag   = fill_req_valid ? FILL_TAG : {1'b0, crd_tag};
  end

  assign fill_req_ready = ~rd_skid_valid;
  assign crd_ready      = ~rd_skid_valid & ~fill_req_valid;
  assign rd_in_take     = rd_in_valid & ~rd_skid_valid;
  assign rd_out_load    = ~dram_rd_req_valid | dram_rd_req_ready;
  assign rd_skid_load   = rd_in_take & ~rd_out_load;

  // output register
  always_ff @(posedge clk) begin
    if (rst)
      dram_rd_req_valid <= 1'b0;
    else if (rd_out_load)
      dram_rd_req_valid <= rd_skid_valid | rd_in_take;
  end

  always_ff @(posedge clk) begin
    if (rd_out_load) begin
      dram_rd_req_addr <= rd_skid_valid ? rd_skid_addr : rd_in_addr;
      dram_rd_req_tag  <= rd_skid_valid ? rd_skid_tag : rd_in_tag;
    end
  end

  // skid entry
  always_ff @(posedge clk) begin
    if (rst)
      rd_skid_valid <= 1'b0;
    else if (rd_out_load)
      rd_skid_valid <= 1'b0;
    else if (rd_in_take)
      rd_skid_valid <= 1'b1;
  end

  rhe_icg u_rd_skid_icg (
    .clk         (clk),
    .enable      (rd_skid_load),
    .test_enable (test_en),
    .gated_clk   (rd_skid_clk)
  );

  always_ff @(posedge rd_skid_clk) begin
    rd_skid_addr <= rd_in_addr;
    rd_skid_tag  <= rd_in_tag;
  end

  // ==========================================================================
  // Write arbitration
  // ==========================================================================

  logic         wr_in_valid;
  logic         wr_in_copy;
  logic [33:0]  wr_in_addr;
  logic [511:0] wr_in_data;
  logic         wr_in_take;
  logic         wr_out_load;
  logic         wr_out_copy;
  logic [11:0]  wr_out_tag;
  logic         wr_skid_valid;
  logic         wr_skid_load;
  logic         wr_skid_clk;
  logic         wr_skid_copy;
  logic [33:0]  wr_skid_addr;
  logic [511:0] wr_skid_data;
  logic [11:0]  wr_skid_tag;

  // bucket write wins
  always_comb begin
    wr_in_valid = bwr_valid | cwr_valid;
    wr_in_copy  = ~bwr_valid;
    wr_in_addr  = bwr_valid ? bwr_addr : cwr_addr;
    wr_in_data  = bwr_valid ? bwr_data : cwr_data;
  end

  assign bwr_ready    = ~wr_skid_valid;
  assign cwr_ready    = ~wr_skid_valid & ~bwr_valid;
  assign wr_in_take   = wr_in_valid & ~wr_skid_valid;
  assign wr_out_load  = ~dram_wr_valid | dram_wr_ready;
  assign wr_skid_load = wr_in_take & ~wr_out_load;

  // output register
  always_ff @(posedge clk) begin
    if (rst)
      dram_wr_valid <= 1'b0;
    else if (wr_out_load)
      dram_wr_valid <= wr_skid_valid | wr_in_take;
  end

  always_ff @(posedge clk) begin
    if (wr_out_load) begin
      wr_out_copy  <= wr_skid_valid ? wr_skid_copy : wr_in_copy;
      wr_out_tag   <= wr_skid_valid ? wr_skid_tag : cwr_tag;
      dram_wr_addr <= wr_skid_valid ? wr_skid_addr : wr_in_addr;
      dram_wr_data <= wr_skid_valid ? wr_skid_data : wr_in_data;
    end
  end

  // skid entry
  always_ff @(posedge clk) begin
    if (rst)
      wr_skid_valid <= 1'b0;
    else if (wr_out_load)
      wr_skid_valid <= 1'b0;
    else if (wr_in_take)
      wr_skid_valid <= 1'b1;
  end

  rhe_icg u_wr_skid_icg (
    .clk         (clk),
    .enable      (wr_skid_load),
    .test_enable (test_en),
    .gated_clk   (wr_skid_clk)
  );

  always_ff @(posedge wr_skid_clk) begin
    wr_skid_copy <= wr_in_copy;
    wr_skid_tag  <= cwr_tag;
    wr_skid_addr <= wr_in_addr;
    wr_skid_data <= wr_in_data;
  end

  // write accepted at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_done_valid <= 1'b0;
      bwr_done      <= 1'b0;
    end else begin
      wr_done_valid <= dram_wr_valid & dram_wr_ready & wr_out_copy;
      bwr_done      <= dram_wr_valid & dram_wr_ready & ~wr_out_copy;
    end
  end

  always_ff @(posedge clk) begin
    wr_done_tag <= wr_out_tag;
  end

  // ==========================================================================
  // Read credits
  // ==========================================================================

  // Reset loads one owed credit per landing slot; they then leave one per
  // cycle. Two slots can be freed in one cycle (a buffer line and the fill
  // slot), so frees add to the owed count rather than to the output.
  logic [7:0] credit_owed;
  logic [7:0] credit_total;
  logic       credit_send;

  assign credit_total = credit_owed + {7'd0, cslot_free} + {7'd0, fill_valid};
  assign credit_send  = credit_total != 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_owed    <= SLOT_CREDITS;
      dram_rd_credit <= 1'b0;
    end else begin
      credit_owed    <= credit_total - {7'd0, credit_send};
      dram_rd_credit <= credit_send;
    end
  end

  // credits held by the controller
  always_ff @(posedge clk) begin
    if (rst)
      rd_credits <= 8'd0;
    else
      rd_credits <= rd_credits + {7'd0, dram_rd_credit} - {7'd0, beat_valid};
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // rd_credits has not yet counted the beat in the port register, so the
  // controller holds rd_credits - beat_valid credits when a beat arrives.
  ap_beat_has_credit: assert property (@(posedge clk) disable iff (rst)
    (!dram_rd_data_valid || rd_credits > {7'd0, beat_valid}));

  ap_beat_tag_range: assert property (@(posedge clk) disable iff (rst)
    (!dram_rd_data_valid || dram_rd_data_tag <= FILL_TAG));

  ap_credit_bound: assert property (@(posedge clk) disable iff (rst)
    ({1'b0, rd_credits} + {1'b0, credit_owed} <= {1'b0, SLOT_CREDITS}));

endmodule

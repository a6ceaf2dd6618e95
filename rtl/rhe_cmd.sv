// ============================================================================
// rhe_cmd.sv : command queue and completion queue
// ============================================================================

module rhe_cmd (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        test_en,
  input  logic        mbist_active,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [95:0] cmd_data,

  output logic        head_valid,
  output logic [3:0]  head_op,
  output logic [7:0]  head_id,
  output logic [23:0] head_bucket,
  output logic [27:0] head_tag,
  output logic [27:0] head_frame,
  input  logic        head_pop,
  output logic        queue_empty,

  input  logic        cpl_bkt_valid,
  output logic        cpl_bkt_ready,
  input  logic [67:0] cpl_bkt_data,
  input  logic        cpl_trk_valid,
  output logic        cpl_trk_ready,
  input  logic [67:0] cpl_trk_data,
  output logic [543:0] cpl_entries,
  output logic [3:0]  cpl_write_gray,
  input  logic [3:0]  cpl_read_gray,
  output logic        cpl_clear_req,
  input  logic        cpl_clear_ack
);

  localparam int COMMANDS    = 4;
  localparam int FIELD_BITS  = 92;
  localparam int COMPLETIONS = 8;

  // ==========================================================================
  // Command queue
  // ==========================================================================

  logic [FIELD_BITS-1:0] command_entry [COMMANDS];
  logic [FIELD_BITS-1:0] command_fields;
  logic [FIELD_BITS-1:0] head_fields;
  logic [COMMANDS-1:0]   write_select;
  logic [COMMANDS-1:0]   capture_select;
  logic [COMMANDS-1:0]   read_select;
  logic [COMMANDS-1:0]   write_select_next;
  logic [COMMANDS-1:0]   read_select_next;
  logic [2:0]            command_count;
  logic [2:0]            command_count_next;
  logic                  command_push;
  logic                  command_pop;
  logic                  ready_next;

  // reserved bits 31:28 are not stored
  assign command_fields = {cmd_data[95:32], cmd_data[27:0]};

  assign command_push = cmd_valid && cmd_ready;
  assign command_pop  = head_pop && head_valid;

  always_comb begin
    write_select_next  = write_select;
    read_select_next   = read_select;
    command_count_next = command_count;

    if (command_push) begin
      write_select_next = {write_select[COMMANDS-2:0], write_select[COMMANDS-1]};
    end

    if (command_pop) begin
      read_select_next = {read_select[COMMANDS-2:0], read_select[COMMANDS-1]};
    end

    case ({command_push, command_pop})
      2'b10:   command_count_next = command_count + 3'd1;
      2'b01:   command_count_next = command_count - 3'd1;
      default: command_count_next = command_count;
    endcase
  end

  assign ready_next = !rst_next && !mbist_active && command_count_next != 3'(COMMANDS);

  // pointers, count and the registered ready
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select   <= 4'b0001;
      read_select    <= 4'b0001;
      capture_select <= 4'b0001;
      command_count  <= '0;
    end else begin
      write_select   <= write_select_next;
      read_select    <= read_select_next;
      capture_select <= command_count_next != 3'(COMMANDS) ? write_select_next : '0;
      command_count  <= command_count_next;
    end
  end

  always_ff @(posedge clk) begin
    cmd_ready <= ready_next;
  end

  // The free entry that the write pointer names samples the port in every
  // cycle, so cmd_valid reaches only the pointers and the count.
  for (genvar i = 0; i < COMMANDS; i++) begin : g_command_entry
    always_ff @(posedge clk) begin
      if (capture_select[i]) begin
        command_entry[i] <= command_fields;
      end
    end
  end

  // queue head
  always_comb begin
    head_fields = '0;
    for (int i = 0; i < COMMANDS; i++) begin
      head_fields = head_fields | (command_entry[i] & {FIELD_BITS{read_select[i]}});
    end
  end

  assign head_valid  = command_count != '0;
  assign queue_empty = command_count == '0;
  assign head_op     = head_fields[91:88];
  assign head_id     = head_fields[87:80];
  assign head_bucket = head_fields[79:56];
  assign head_tag    = head_fields[55:28];
  assign head_frame  = head_fields[27:0];

  // ==========================================================================
  // Completion queue
  // ==========================================================================

  // The queue is written here on clk and read on pclk by the APB unit, which
  // holds the read pointer. Each pointer crosses as a Gray code, so a
  // synchroniser sees either its old or its new value. An entry is written
  // in the cycle before its pointer moves, so it is stable when the reader
  // sees the new pointer; the reader's pointer frees an entry only after the
  // entry has been read.
  logic [67:0] completion_write_data;
  logic [3:0]  completion_write_pointer;
  logic [3:0]  completion_read_gray;
  logic [3:0]  completion_read_pointer;
  logic [3:0]  completion_count;
  logic        completion_full;
  logic        completion_push;
  logic        clear_ack_sync;
  logic        completion_closed;

  rhe_sync #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk      (clk),
    .async_in (cpl_read_gray),
    .sync_out (completion_read_gray)
  );

  // Gray to binary
  assign completion_read_pointer[3] = completion_read_gray[3];
  assign completion_read_pointer[2] = ^completion_read_gray[3:2];
  assign completion_read_pointer[1] = ^completion_read_gray[3:1];
  assign completion_read_pointer[0] = ^completion_read_gray[3:0];

  // A core reset clears the write pointer here and raises a request to the
  // reader to clear its own; the request falls once the reader has
  // acknowledged it with its pointer at 0, and the queue takes no completion
  // until the acknowledge has fallen too. While the queue is closed no
  // completion is written, so the reader, which sees a write pointer of 0,
  // cannot move its pointer either.
  rhe_sync #(
    .WIDTH (1)
  ) u_clear_ack_sync (
    .clk      (clk),
    .async_in (cpl_clear_ack),
    .sync_out (clear_ack_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_clear_req <= 1'b1;
    end else if (clear_ack_sync) begin
      cpl_clear_req <= 1'b0;
    end
  end

  assign completion_closed = cpl_clear_req || clear_ack_sync;

  // the count is at least the number of entries the reader still holds
  assign completion_count = completion_closed ? 4'd0 : completion_write_pointer - completion_read_pointer;

  // the bucket unit has priority over the tracker
  assign completion_full = completion_closed || completion_count >= 4'(COMPLETIONS);
  assign cpl_bkt_ready   = !completion_full;
  assign cpl_trk_ready   = !completion_full && !cpl_bkt_valid;

  assign completion_push       = (cpl_bkt_valid && cpl_bkt_ready) || (cpl_trk_valid && cpl_trk_ready);
  assign completion_write_data = cpl_bkt_valid ? cpl_bkt_data : cpl_trk_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      completion_write_pointer <= '0;
    end else if (completion_push) begin
      completion_write_pointer <= completion_write_pointer + 4'd1;
    end
  end

  // the Gray code is registered, so that only one bit changes per push
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_write_gray <= '0;
    end else begin
      cpl_write_gray <= completion_write_pointer ^ (completion_write_pointer >> 1);
    end
  end

  for (genvar i = 0; i < COMPLETIONS; i++) begin : g_completion_entry
    logic        entry_clk;
    logic        entry_write;
    logic [67:0] entry_data;

    assign entry_write = completion_push && completion_write_pointer[2:0] == 3'(i);

    rhe_icg u_icg (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= completion_write_data;
    end

    assign cpl_entries[68*i +: 68] = entry_data;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  head_pop_only_when_valid: assert property (@(posedge clk) disable iff (rst)
    !head_pop || head_valid);

  command_count_in_range: assert property (@(posedge clk) disable iff (rst)
    command_count <= 3'(COMMANDS));

  completion_count_in_range: assert property (@(posedge clk) disable iff (rst)
    completion_count <= 4'(COMPLETIONS));

endmodule

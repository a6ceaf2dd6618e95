// ============================================================================
// rhe_apb.sv : APB3 slave, clock-domain handshake and registers
// ============================================================================

module rhe_apb (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic [9:0]   bkt_base,
  output logic [7:0]   drain_time,
  input  logic [6:0]   live_count,
  input  logic [7:0]   rd_credits,
  input  logic         eng_lock_held,
  input  logic         queue_empty,
  input  logic         bkt_idle,
  input  logic         copy_idle,
  input  logic [543:0] cpl_entries,
  input  logic [3:0]   cpl_write_gray,
  output logic [3:0]   cpl_read_gray,
  input  logic         cpl_clear_req,
  output logic         cpl_clear_ack,

  output logic         mbist_start,
  input  logic         mbist_active,
  input  logic         mbist_done,
  input  logic [10:0]  mbist_fail,
  output logic [3:0]   mbist_sel,
  input  logic         mbist_sel_failed,
  input  logic [7:0]   mbist_sel_addr
);

  // register indices (byte offset / 4)
  localparam logic [3:0] REG_ID           = 4'd0;
  localparam logic [3:0] REG_BKT_BASE     = 4'd1;
  localparam logic [3:0] REG_DRAIN_TIME   = 4'd2;
  localparam logic [3:0] REG_STATUS       = 4'd3;
  localparam logic [3:0] REG_RD_CREDITS   = 4'd4;
  localparam logic [3:0] REG_CPL_COUNT    = 4'd5;
  localparam logic [3:0] REG_CPL_ID       = 4'd6;
  localparam logic [3:0] REG_CPL_OLD      = 4'd7;
  localparam logic [3:0] REG_CPL_NEW      = 4'd8;
  localparam logic [3:0] REG_CPL_POP      = 4'd9;
  localparam logic [3:0] REG_MBIST_CTRL   = 4'd10;
  localparam logic [3:0] REG_MBIST_STATUS = 4'd11;
  localparam logic [3:0] REG_MBIST_SEL    = 4'd12;
  localparam logic [3:0] REG_MBIST_FAIL   = 4'd13;

  // CPL_TAKE lies outside the first sixteen words
  localparam logic [11:0] ADDR_CPL_TAKE   = 12'h040;
  localparam int          COMPLETIONS     = 8;

  localparam logic [31:0] BLOCK_ID        = 32'h5248_4501;
  localparam logic [7:0]  DRAIN_RESET     = 8'd4;
  localparam logic [7:0]  CREDITS_HOME    = 8'd129;

  // ==========================================================================
  // pclk domain
  // ==========================================================================

  logic        preset;
  logic        core_reset;
  logic        ack_sync;

  logic        pending;
  logic        request;
  logic        hold_write;
  logic        hold_error;
  logic [3:0]  hold_index;
  logic [9:0]  hold_wdata;

  logic        address_mapped;
  logic        register_read_only;
  logic        address_take;
  logic        address_completion;
  logic        select;
  logic        capture;
  logic        local_access;
  logic        answered;
  logic        finish;
  logic        raise;

  // completion registers
  logic [3:0]  write_gray_sync;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  completion_count;
  logic        completion_any;
  logic [67:0] completion_head;
  logic [31:0] completion_value;
  logic        local_error;
  logic        take;
  logic        clear_req_sync;
  logic        completion_open;

  // clk-domain answer, read by pclk only while answered
  logic        ack;
  logic [31:0] read_hold;
  logic        error_hold;

  rhe_rst_sync u_preset_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst       (preset),
    .rst_next  ()
  );

  rhe_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (pclk),
    .async_in (rst),
    .sync_out (core_reset)
  );

  rhe_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (pclk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // address decode
  always_comb begin
    address_take       = apb_paddr == ADDR_CPL_TAKE;
    address_mapped     = (apb_paddr[11:6] == 6'd0 && apb_paddr[1:0] == 2'd0 && apb_paddr[5:2] <= REG_MBIST_FAIL)
                         || address_take;
    address_completion = address_take
                         || (apb_paddr[11:6] == 6'd0 && apb_paddr[1:0] == 2'd0
                             && apb_paddr[5:2] >= REG_CPL_COUNT && apb_paddr[5:2] <= REG_CPL_POP);
    register_read_only = 1'b1;
    case (apb_paddr[5:2])
      REG_BKT_BASE:   register_read_only = 1'b0;
      REG_DRAIN_TIME: register_read_only = 1'b0;
      REG_CPL_POP:    register_read_only = 1'b0;
      REG_MBIST_CTRL: register_read_only = 1'b0;
      REG_MBIST_SEL:  register_read_only = 1'b0;
      default:        register_read_only = 1'b1;
    endcase
    if (address_take) begin
      register_read_only = 1'b1;
    end
  end

  // handshake control
  // A selected access is taken in any phase, so that one left in its access
  // phase by presetn is taken up again. A new request waits until the
  // acknowledge of the previous one has returned to 0.
  always_comb begin
    select   = apb_psel && !pending && !(apb_penable && apb_pready);
    capture  = select && !address_completion;
    local_access = select && address_completion;
    answered = request && ack_sync;
    finish   = pending && (answered || core_reset);
    raise    = (capture || pending) && !request && !ack_sync && !core_reset;
  end

  always_ff @(posedge pclk) begin
    if (preset) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= capture || (pending && !finish);
      request <= !finish && (raise || request);
    end
  end

  // access holding registers, on the port path
  always_ff @(posedge pclk) begin
    if (capture) begin
      hold_write <= apb_pwrite;
      hold_error <= !address_mapped || (apb_pwrite && register_read_only);
      hold_index <= apb_paddr[5:2];
      hold_wdata <= apb_pwdata[9:0];
    end
  end

  // completion
  always_ff @(posedge pclk) begin
    if (preset) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= finish || local_access;
      apb_pslverr <= (pending && core_reset) || (answered && error_hold) || (local_access && local_error);
    end
  end

  // clk-domain answer sampled only under the synchronised acknowledge
  always_ff @(posedge pclk) begin
    if (local_access) begin
      apb_prdata <= (!local_error && !apb_pwrite) ? completion_value : '0;
    end else begin
      apb_prdata <= (answered && !core_reset && !error_hold && !hold_write) ? read_hold : '0;
    end
  end

  // ==========================================================================
  // Completion registers, on pclk
  // ==========================================================================

  // The completion registers are read here, with no wait state, from the
  // completion queue that the command unit writes on clk. This side holds
  // the read pointer and sees the write pointer through a synchroniser, in
  // Gray code. An entry is stable once the pointer that names it has
  // arrived, so it is read here directly. The pointer belongs to the core:
  // the core reset clears it, the APB reset does not.
  rhe_sync #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk      (pclk),
    .async_in (cpl_write_gray),
    .sync_out (write_gray_sync)
  );

  // Gray to binary
  assign write_pointer[3] = write_gray_sync[3];
  assign write_pointer[2] = ^write_gray_sync[3:2];
  assign write_pointer[1] = ^write_gray_sync[3:1];
  assign write_pointer[0] = ^write_gray_sync[3:0];

  // the core's request to clear the read pointer, acknowledged once it is 0
  rhe_sync #(
    .WIDTH (1)
  ) u_clear_req_sync (
    .clk      (pclk),
    .async_in (cpl_clear_req),
    .sync_out (clear_req_sync)
  );

  assign completion_open  = !clear_req_sync && !cpl_clear_ack;
  assign completion_count = write_pointer - read_pointer;
  assign completion_any   = completion_open && completion_count != '0;
  assign completion_head  = cpl_entries[68*read_pointer[2:0] +: 68];

  // a write to a read-only completion register, or any access in reset
  assign local_error = core_reset || (apb_pwrite && register_read_only);

  // a write of CPL_POP or a read of CPL_TAKE removes the head
  assign take = local_access && !local_error && completion_any
                && (apb_pwrite ? apb_paddr[5:2] == REG_CPL_POP : address_take);

  always_comb begin
    completion_value = '0;
    if (address_take) begin
      completion_value[27:0] = completion_head[55:28];
    end else begin
      case (apb_paddr[5:2])
        REG_CPL_COUNT: completion_value[3:0]  = completion_count;
        REG_CPL_ID:    completion_value[11:0] = {completion_head[59:56], completion_head[67:60]};
        REG_CPL_OLD:   completion_value[27:0] = completion_head[55:28];
        REG_CPL_NEW:   completion_value[27:0] = completion_head[27:0];
        default:       completion_value       = '0;
      endcase
    end
    if (!completion_any) begin
      completion_value = '0;
    end
  end

  always_ff @(posedge pclk) begin
    if (clear_req_sync) begin
      read_pointer <= '0;
    end else if (take && !preset) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  // the Gray code is registered, so that only one bit changes per pop
  always_ff @(posedge pclk) begin
    cpl_read_gray <= read_pointer ^ (read_pointer >> 1);
    cpl_clear_ack <= clear_req_sync && read_pointer == '0;
  end

  // ==========================================================================
  // clk domain
  // ==========================================================================

  logic        request_sync;
  logic        access;
  logic        access_write;
  logic        idle;
  logic        start_write;
  logic        start_refused;
  logic        write_bkt_base;
  logic        write_drain_time;
  logic        write_mbist_sel;
  logic [31:0] read_value;

  logic        read_clk;
  logic        bkt_base_clk;
  logic        drain_time_clk;
  logic        mbist_sel_clk;

  rhe_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // one access per rising request
  // The holding registers changed at least two clk cycles before the
  // synchronised request rises, and hold until it falls.
  always_comb begin
    access           = request_sync && !ack && !rst;
    access_write     = access && hold_write && !hold_error;
    write_bkt_base   = access_write && hold_index == REG_BKT_BASE;
    write_drain_time = access_write && hold_index == REG_DRAIN_TIME;
    write_mbist_sel  = access_write && hold_index == REG_MBIST_SEL;
    start_write      = access_write && hold_index == REG_MBIST_CTRL && hold_wdata[0];
  end

  // idle for an MBIST start
  always_comb begin
    idle = live_count == 7'd0 && rd_credits == CREDITS_HOME && !eng_lock_held && queue_empty && bkt_idle && copy_idle;
  end

  // Unregistered, so that mbist_active rises in the cycle after the idle
  // check and no unit can start work in between.
  always_comb begin
    mbist_start = start_write && idle && !mbist_active;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack           <= 1'b0;
      start_refused <= 1'b0;
    end else begin
      // acknowledge follows the synchronised request
      ack     <= request_sync;
      if (start_write) begin
        start_refused <= !mbist_start;
      end
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (hold_index)
      REG_ID:           read_value = BLOCK_ID;
      REG_BKT_BASE:     read_value[9:0] = bkt_base;
      REG_DRAIN_TIME:   read_value[7:0] = drain_time;
      REG_STATUS:       read_value = {17'd0, live_count, 5'd0, queue_empty, mbist_active, idle};
      REG_RD_CREDITS:   read_value[7:0] = rd_credits;
      REG_MBIST_STATUS: read_value = {5'd0, mbist_fail, 13'd0, start_refused, mbist_done, mbist_active};
      REG_MBIST_SEL:    read_value[3:0] = mbist_sel;
      REG_MBIST_FAIL:   read_value = {mbist_sel_failed, 23'd0, mbist_sel_addr};
      default:          read_value = '0;
    endcase
  end

  // answer holding registers
  rhe_icg u_read_icg (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold  <= read_value;
    error_hold <= hold_error;
  end

  // configuration registers
  rhe_icg u_bkt_base_icg (
    .clk         (clk),
    .enable      (write_bkt_base || rst),
    .test_enable (test_en),
    .gated_clk   (bkt_base_clk)
  );

  always_ff @(posedge bkt_base_clk) begin
    if (rst) begin
      bkt_base <= '0;
    end else begin
      bkt_base <= hold_wdata[9:0];
    end
  end

  rhe_icg u_drain_time_icg (
    .clk         (clk),
    .enable      (write_drain_time || rst),
    .test_enable (test_en),
    .gated_clk   (drain_time_clk)
  );

  always_ff @(posedge drain_time_clk) begin
    if (rst) begin
      drain_time <= DRAIN_RESET;
    end else begin
      drain_time <= hold_wdata[7:0];
    end
  end

  rhe_icg u_mbist_sel_icg (
    .clk         (clk),
    .enable      (write_mbist_sel || rst),
    .test_enable (test_en),
    .gated_clk   (mbist_sel_clk)
  );

  always_ff @(posedge mbist_sel_clk) begin
    if (rst) begin
      mbist_sel <= '0;
    end else begin
      mbist_sel <= hold_wdata[3:0];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [15:0] hold_all;
  logic [32:0] answer_all;

  always_comb begin
    hold_all   = {hold_write, hold_error, hold_index, hold_wdata};
    answer_all = {read_hold, error_hold};
  end

  // holding registers stable while the request is up
  hold_stable_pclk : assert property (
    @(posedge pclk) disable iff (preset)
    !(request && $past(request)) || hold_all == $past(hold_all)
  );

  hold_stable_clk : assert property (
    @(posedge clk) disable iff (rst)
    !(request_sync && $past(request_sync)) || hold_all == $past(hold_all)
  );

  // answer stable while the acknowledge is up
  answer_stable_clk : assert property (
    @(posedge clk) disable iff (rst)
    !(ack && $past(ack)) || answer_all == $past(answer_all)
  );

endmodule

// ============================================================================
// rhe_mbist.sv : March C- controller over the 11 macros
// ============================================================================

module rhe_mbist (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         start,
  output logic         active,
  output logic         done,
  output logic [10:0]  fail,
  input  logic [3:0]   sel,
  output logic         sel_failed,
  output logic [7:0]   sel_addr,

  output logic [10:0]  bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [255:0] bist_wdata,
  output logic [63:0]  bist_wmask,
  output logic         bist_expect_even,
  output logic         bist_expect_odd,
  input  logic [10:0]  bist_miss
);

  localparam int MACROS = 11;

  // March C- elements, then the mask elements of the bitmap macro
  localparam logic [3:0] ELEMENT_UP_W0       = 4'd0;
  localparam logic [3:0] ELEMENT_UP_R0_W1    = 4'd1;
  localparam logic [3:0] ELEMENT_UP_R1_W0    = 4'd2;
  localparam logic [3:0] ELEMENT_DOWN_R0_W1  = 4'd3;
  localparam logic [3:0] ELEMENT_DOWN_R1_W0  = 4'd4;
  localparam logic [3:0] ELEMENT_UP_R0       = 4'd5;
  localparam logic [3:0] ELEMENT_MASK_W1     = 4'd6;
  localparam logic [3:0] ELEMENT_MASK_W0     = 4'd7;
  localparam logic [3:0] ELEMENT_MASK_R      = 4'd8;

  localparam int BITMAP = 6;

  // ==========================================================================
  // Run clock
  // ==========================================================================

  logic begin_run;
  logic run_clk;

  always_comb begin
    begin_run = start && !active;
  end

  // every register below except the per-macro results stops between runs
  rhe_icg u_run_icg (
    .clk         (clk),
    .enable      (start || active || rst),
    .test_enable (test_en),
    .gated_clk   (run_clk)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [10:0] macro;
  logic [3:0]  element;
  logic        second;
  logic [7:0]  address;
  logic        write;
  logic        data;
  logic        mask_write;
  logic        mask_read;

  logic        running;
  logic        words_256;
  logic [7:0]  last_address;
  logic        down;
  logic        two_ops;
  logic        op_last;
  logic        word_last;
  logic        element_final;

  logic [10:0] macro_next;
  logic [3:0]  element_next;
  logic        second_next;
  logic [7:0]  address_next;
  logic        write_next;
  logic        data_next;

  logic        drain;
  logic        active_next;

  // current step
  always_comb begin
    running       = |macro;
    words_256         = |macro[4:0];
    last_address  = words_256 ? 8'd255 : 8'd63;
    down          = element == ELEMENT_DOWN_R0_W1 || element == ELEMENT_DOWN_R1_W0;
    two_ops       = element >= ELEMENT_UP_R0_W1 && element <= ELEMENT_DOWN_R1_W0;
    op_last       = !two_ops || second;
    word_last     = down ? address == 8'd0 : address == last_address;
    element_final = macro[BITMAP] ? element == ELEMENT_MASK_R : element == ELEMENT_UP_R0;
  end

  // next step
  always_comb begin
    macro_next   = macro;
    element_next = element;
    second_next  = 1'b0;
    address_next = address;
    if (!op_last) begin
      second_next  = 1'b1;
    end else if (!word_last) begin
      address_next = down ? address - 8'd1 : address + 8'd1;
    end else if (!element_final) begin
      element_next = element + 4'd1;
      address_next = (element == ELEMENT_UP_R1_W0 || element == ELEMENT_DOWN_R0_W1) ? last_address : 8'd0;
    end else begin
      macro_next   = {macro[9:0], 1'b0};
      element_next = ELEMENT_UP_W0;
      address_next = 8'd0;
    end
  end

  // operation of the next step: reads come first in two-op elements
  always_comb begin
    case (element_next)
      ELEMENT_UP_W0:      write_next = 1'b1;
      ELEMENT_UP_R0_W1:   write_next = second_next;
      ELEMENT_UP_R1_W0:   write_next = second_next;
      ELEMENT_DOWN_R0_W1: write_next = second_next;
      ELEMENT_DOWN_R1_W0: write_next = second_next;
      ELEMENT_MASK_W1:    write_next = 1'b1;
      ELEMENT_MASK_W0:    write_next = 1'b1;
      default:            write_next = 1'b0;
    endcase
    case (element_next)
      ELEMENT_UP_R0_W1:   data_next = second_next;
      ELEMENT_UP_R1_W0:   data_next = !second_next;
      ELEMENT_DOWN_R0_W1: data_next = second_next;
      ELEMENT_DOWN_R1_W0: data_next = !second_next;
      ELEMENT_MASK_W1:    data_next = 1'b1;
      default:            data_next = 1'b0;
    endcase
  end

  always_ff @(posedge run_clk) begin
    if (rst) begin
      macro <= '0;
    end else if (begin_run) begin
      macro <= 11'd1;
    end else begin
      macro <= macro_next;
    end
  end

  // free to step after the last macro: nothing reads them while macro is 0
  always_ff @(posedge run_clk) begin
    if (begin_run) begin
      element    <= ELEMENT_UP_W0;
      second     <= 1'b0;
      address    <= 8'd0;
      write      <= 1'b1;
      data       <= 1'b0;
      mask_write <= 1'b0;
      mask_read  <= 1'b0;
    end else begin
      element    <= element_next;
      second     <= second_next;
      address    <= address_next;
      write      <= write_next;
      data       <= data_next;
      mask_write <= element_next == ELEMENT_MASK_W0;
      mask_read  <= element_next == ELEMENT_MASK_R;
    end
  end

  // macro pins
  always_comb begin
    bist_ce    = macro;
    bist_we    = write;
    bist_addr  = address;
    bist_wdata = {256{data}};
    bist_wmask = {32{!mask_write, 1'b1}};
  end

  // ==========================================================================
  // Read compare
  // ==========================================================================
  // Each macro's wrapper compares the word it reads with the expected
  // background (rhe_bist_cmp) and registers one mismatch bit, so only that
  // bit comes back here. The controller counts it in the cycle after the
  // read data of that macro, which it knows from its own pipeline.

  logic         capture_valid;
  logic [10:0]  read_macro;
  logic [7:0]   read_address;

  logic         compare_valid;
  logic [10:0]  compare_macro;
  logic [7:0]   compare_address;

  logic [10:0]  fail_hit;
  logic [7:0]   fail_address;
  logic [MACROS-1:0][7:0] first_address;

  // stage 1: the addressed macro's word appears, with the background that
  // the wrappers compare it against. The mask element expects 1 on odd and
  // 0 on even bits (0xAAAA...AAAA).
  always_ff @(posedge run_clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= running && !write;
    end
  end

  always_ff @(posedge run_clk) begin
    read_macro       <= write ? 11'd0 : macro;
    read_address     <= address;
    bist_expect_even <= !mask_read && data;
    bist_expect_odd  <= mask_read || data;
  end

  // stage 2: the wrappers register their mismatch bits, valid in stage 3
  always_ff @(posedge run_clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= capture_valid;
    end
  end

  always_ff @(posedge run_clk) begin
    compare_macro   <= read_macro;
    compare_address <= read_address;
  end

  // stage 3: the mismatch bit of the macro whose word was compared counts;
  // the first failing address of each macro is recorded
  always_ff @(posedge run_clk) begin
    if (rst) begin
      fail_hit <= '0;
    end else begin
      fail_hit <= compare_macro & {MACROS{compare_valid}} & bist_miss;
    end
  end

  always_ff @(posedge run_clk) begin
    fail_address <= compare_address;
  end

  always_ff @(posedge run_clk) begin
    if (rst) begin
      fail <= '0;
    end else if (begin_run) begin
      fail <= '0;
    end else begin
      fail <= fail | fail_hit;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_first
    logic       first_clk;
    logic [7:0] stored;

    rhe_icg u_first_icg (
      .clk         (clk),
      .enable      (fail_hit[m] && !fail[m]),
      .test_enable (test_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      stored <= fail_address;
    end

    always_comb begin
      first_address[m] = stored;
    end
  end

  // selected macro's result
  always_ff @(posedge clk) begin
    if (sel < 4'(MACROS)) begin
      sel_failed <= fail[sel];
      sel_addr   <= fail[sel] ? first_address[sel] : 8'd0;
    end else begin
      sel_failed <= 1'b0;
      sel_addr   <= 8'd0;
    end
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  // active until the last compare has been recorded
  always_comb begin
    drain       = capture_valid || compare_valid;
    active_next = begin_run || running || drain;
  end

  always_ff @(posedge run_clk) begin
    if (rst) begin
      active <= 1'b0;
      done   <= 1'b0;
    end else begin
      active <= active_next;
      if (begin_run) begin
        done <= 1'b0;
      end else if (active && !active_next) begin
        done <= 1'b1;
      end
    end
  end

endmodule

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
  input  logic [127:0] bist_rdata_bkt0,
  input  logic [127:0] bist_rdata_bkt1,
  input  logic [127:0] bist_rdata_bkt2,
  input  logic [127:0] bist_rdata_bkt3,
  input  logic [31:0]  bist_rdata_tag,
  input  logic [27:0]  bist_rdata_frame,
  input  logic [63:0]  bist_rdata_bitmap,
  input  logic [255:0] bist_rdata_buf0,
  input  logic [255:0] bist_rdata_buf1,
  input  logic [255:0] bist_rdata_buf2,
  input  logic [255:0] bist_rdata_buf3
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
  // Read capture and compare
  // ==========================================================================

  logic [10:0]  read_macro;
  logic [7:0]   read_address;
  logic         read_expect;
  logic         read_mask;
  logic         capture_valid;
  logic [255:0] selected;
  logic         read_clk;
  logic [255:0] read_word;

  logic         compare_valid;
  logic [10:0]  compare_macro;
  logic [7:0]   compare_address;
  logic         compare_expect;
  logic         compare_mask;
  logic         width_above_28;
  logic         width_above_32;
  logic         width_above_64;
  logic         width_above_128;
  logic [255:0] expected;
  logic         mismatch;

  logic [10:0]  fail_hit;
  logic [7:0]   fail_address;
  logic [MACROS-1:0][7:0] first_address;

  // stage 1: the addressed macro's word appears
  always_ff @(posedge run_clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= running && !write;
    end
  end

  always_ff @(posedge run_clk) begin
    read_macro   <= write ? 11'd0 : macro;
    read_address <= address;
    read_expect  <= data;
    read_mask    <= mask_read;
  end

  always_comb begin
    selected = '0;
    selected[127:0]  = selected[127:0]  | (bist_rdata_bkt0   & {128{read_macro[0]}});
    selected[127:0]  = selected[127:0]  | (bist_rdata_bkt1   & {128{read_macro[1]}});
    selected[127:0]  = selected[127:0]  | (bist_rdata_bkt2   & {128{read_macro[2]}});
    selected[127:0]  = selected[127:0]  | (bist_rdata_bkt3   & {128{read_macro[3]}});
    selected[31:0]   = selected[31:0]   | (bist_rdata_tag    & {32{read_macro[4]}});
    selected[27:0]   = selected[27:0]   | (bist_rdata_frame  & {28{read_macro[5]}});
    selected[63:0]   = selected[63:0]   | (bist_rdata_bitmap & {64{read_macro[6]}});
    selected[255:0]  = selected[255:0]  | (bist_rdata_buf0   & {256{read_macro[7]}});
    selected[255:0]  = selected[255:0]  | (bist_rdata_buf1   & {256{read_macro[8]}});
    selected[255:0]  = selected[255:0]  | (bist_rdata_buf2   & {256{read_macro[9]}});
    selected[255:0]  = selected[255:0]  | (bist_rdata_buf3   & {256{read_macro[10]}});
  end

  rhe_icg u_read_icg (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (test_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= selected;
  end

  // stage 2: compare against the background at the macro's width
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
    compare_expect  <= read_expect;
    compare_mask    <= read_mask;
    width_above_28  <= !read_macro[5];
    width_above_32  <= |read_macro[3:0] || read_macro[6] || |read_macro[10:7];
    width_above_64  <= |read_macro[3:0] || |read_macro[10:7];
    width_above_128 <= |read_macro[10:7];
  end

  // the mask element expects 0xAAAA...AAAA
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      expected[i] = i[0] ? (compare_mask || compare_expect) : (!compare_mask && compare_expect);
    end
    expected[31:28]   = expected[31:28]   & {4{width_above_28}};
    expected[63:32]   = expected[63:32]   & {32{width_above_32}};
    expected[127:64]  = expected[127:64]  & {64{width_above_64}};
    expected[255:128] = expected[255:128] & {128{width_above_128}};
    mismatch = |(read_word ^ expected);
  end

  // stage 3: record the first failing address of each macro
  always_ff @(posedge run_clk) begin
    if (rst) begin
      fail_hit <= '0;
    end else begin
      fail_hit <= compare_macro & {MACROS{compare_valid && mismatch}};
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

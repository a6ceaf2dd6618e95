// ============================================================================
// rhe_tb_apb.sv : APB3 master on the APB clock
// ============================================================================

module rhe_tb_apb
  import rhe_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,

  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int TIMEOUT_PCLK = 400;

  int   errors         = 0;
  int   accesses       = 0;
  int   longest        = 0;
  int   shortest       = 1000;
  int   fast_longest   = 0;
  int   fast_shortest  = 1000;
  int   fast_accesses  = 0;
  bit   busy           = 1'b0;

  // back to back: an access called in the pclk cycle in which the previous
  // one ended starts its setup phase at once, with no idle cycle
  bit      back_to_back = 1'b0;
  realtime last_end     = -1.0;

  // state of the access in progress, for tests that reset during one
  bit   in_access      = 1'b0;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  // one access; aborted = 1 when presetn ended it
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    while (busy)
      @(posedge pclk);
    busy    = 1'b1;
    aborted = 1'b0;
    error   = 1'b0;
    read_data = '0;
    if (!(back_to_back && last_end == $realtime))
      @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    in_access    = 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (waited > TIMEOUT_PCLK) begin
        errors++;
        $display("MISMATCH apb: access to %03h got no pready in %0d pclk cycles", address, TIMEOUT_PCLK);
        aborted = 1'b1;
        break;
      end
    end while (!apb_pready);
    if (!aborted) begin
      read_data = apb_prdata;
      error     = apb_pslverr;
      accesses++;
      if (completion_register(address)) begin
        fast_accesses++;
        if (waited + 1 > fast_longest)
          fast_longest = waited + 1;
        if (waited + 1 < fast_shortest)
          fast_shortest = waited + 1;
      end else begin
        if (waited + 1 > longest)
          longest = waited + 1;
        if (waited + 1 < shortest)
          shortest = waited + 1;
      end
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    in_access    = 1'b0;
    busy         = 1'b0;
    last_end     = $realtime;
  endtask

  // an access that presetn ended counts as an error
  task automatic read(input logic [11:0] address, output logic [31:0] read_data, output bit error);
    bit aborted;
    access(1'b0, address, '0, read_data, error, aborted);
    error |= aborted;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    bit          aborted;
    logic [31:0] ignored;
    access(1'b1, address, data, ignored, error, aborted);
    error |= aborted;
  endtask

endmodule

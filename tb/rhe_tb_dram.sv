// ============================================================================
// rhe_tb_dram.sv : DRAM controller model with credits and memory image
// ============================================================================

module rhe_tb_dram
  import rhe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,

  input  logic         dram_rd_req_valid,
  output logic         dram_rd_req_ready,
  input  logic [33:0]  dram_rd_req_addr,
  input  logic [7:0]   dram_rd_req_tag,
  output logic         dram_rd_data_valid,
  output logic [511:0] dram_rd_data_data,
  output logic [7:0]   dram_rd_data_tag,
  input  logic         dram_rd_credit,
  input  logic         dram_wr_valid,
  output logic         dram_wr_ready,
  input  logic [33:0]  dram_wr_addr,
  input  logic [511:0] dram_wr_data,

  input  logic         front_wr_valid,
  input  logic [33:0]  front_wr_addr,
  input  logic [511:0] front_wr_data
);

  // policies, set by the test
  int out_of_order     = 0;     // 1: any ready beat, 2: the newest ready beat
  int read_latency     = 20;
  int latency_spread   = 0;
  int beat_gap_pct     = 0;
  int read_ready_pct   = 100;
  int write_ready_pct  = 100;
  int write_stall      = 0;
  int write_run        = 0;

  // counts
  int  errors          = 0;
  int  credits         = 0;
  int  credits_max     = 0;
  int  credits_min     = LANDING_SLOTS;
  int  reads           = 0;
  int  beats           = 0;
  int  writes          = 0;
  int  in_flight_max   = 0;

  logic [511:0] memory [logic [33:0]];

  logic         slot_busy [0:LANDING_SLOTS-1];
  logic [511:0] slot_data [0:LANDING_SLOTS-1];
  longint       slot_due  [0:LANDING_SLOTS-1];
  int           order     [$];
  int           in_flight;
  int           stretch;
  logic         write_held;
  logic [33:0]  held_addr;
  logic [511:0] held_data;

  function automatic logic [511:0] peek(input logic [33:0] address);
    if (memory.exists(address))
      return memory[address];
    return default_line(address);
  endfunction

  function automatic void poke(input logic [33:0] address, input logic [511:0] line);
    memory[address] = line;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("MISMATCH dram cycle %0d: %s", cycle, text);
  endfunction

  function automatic void clear_reads();
    for (int slot = 0; slot < LANDING_SLOTS; slot++)
      slot_busy[slot] = 1'b0;
    order.delete();
    in_flight = 0;
    credits   = 0;
  endfunction

  initial begin
    clear_reads();
    stretch            = 0;
    write_held         = 1'b0;
    dram_rd_req_ready  = 1'b1;
    dram_wr_ready      = 1'b1;
    dram_rd_data_valid = 1'b0;
    dram_rd_data_tag   = '0;
    dram_rd_data_data  = '0;
  end

  // ==========================================================================
  // Ready policies
  // ==========================================================================

  always @(posedge clk) begin
    dram_rd_req_ready <= ($urandom_range(99) < read_ready_pct);
    if (write_stall > 0) begin
      stretch <= (stretch + 1) % (write_stall + write_run);
      dram_wr_ready <= (stretch + 1) % (write_stall + write_run) >= write_stall;
    end else begin
      dram_wr_ready <= ($urandom_range(99) < write_ready_pct);
    end
  end

  // ==========================================================================
  // Requests, credits, beats and writes
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_reads();
      write_held         <= 1'b0;
      dram_rd_data_valid <= 1'b0;
    end else begin

      if (credits < credits_min)
        credits_min = credits;

      // credit return
      if (dram_rd_credit) begin
        credits++;
        if (credits > LANDING_SLOTS)
          fail($sformatf("%0d credits returned, more than the %0d landing slots", credits, LANDING_SLOTS));
        if (credits > credits_max)
          credits_max = credits;
      end

      // read request into a landing slot
      if (dram_rd_req_valid && dram_rd_req_ready) begin
        reads++;
        if (dram_rd_req_tag >= LANDING_SLOTS) begin
          fail($sformatf("read tag %0d names no landing slot", dram_rd_req_tag));
        end else if (slot_busy[dram_rd_req_tag]) begin
          fail($sformatf("read of %09h into landing slot %0d, which still waits for data",
                         dram_rd_req_addr, dram_rd_req_tag));
        end else begin
          slot_busy[dram_rd_req_tag] = 1'b1;
          slot_data[dram_rd_req_tag] = peek(dram_rd_req_addr);
          slot_due[dram_rd_req_tag]  = cycle + read_latency + ((latency_spread > 0) ? $urandom_range(latency_spread) : 0);
          order.push_back(dram_rd_req_tag);
          in_flight++;
          if (in_flight > in_flight_max)
            in_flight_max = in_flight;
        end
      end

      // write, with address and data held while not accepted
      if (write_held && dram_wr_valid && (dram_wr_addr != held_addr || dram_wr_data != held_data))
        fail($sformatf("write to %09h changed while waiting for ready (was %09h)", dram_wr_addr, held_addr));
      write_held <= dram_wr_valid && !dram_wr_ready;
      held_addr  <= dram_wr_addr;
      held_data  <= dram_wr_data;
      if (dram_wr_valid && dram_wr_ready) begin
        memory[dram_wr_addr] = dram_wr_data;
        writes++;
      end
      if (front_wr_valid)
        memory[front_wr_addr] = front_wr_data;

      // next beat, only while a credit is held
      dram_rd_data_valid <= 1'b0;
      if (credits > 0 && order.size() > 0 && !(beat_gap_pct > 0 && $urandom_range(99) < beat_gap_pct)) begin
        int pick;
        int tag;
        pick = -1;
        if (out_of_order != 0) begin
          int ready_count;
          ready_count = 0;
          foreach (order[index]) begin
            if (slot_due[order[index]] <= cycle) begin
              ready_count++;
              if (out_of_order == 2 || $urandom_range(ready_count - 1) == 0)
                pick = index;
            end
          end
        end else if (slot_due[order[0]] <= cycle) begin
          pick = 0;
        end
        if (pick >= 0) begin
          tag = order[pick];
          order.delete(pick);
          slot_busy[tag] = 1'b0;
          in_flight--;
          credits--;
          beats++;
          dram_rd_data_valid <= 1'b1;
          dram_rd_data_tag   <= tag[7:0];
          dram_rd_data_data  <= slot_data[tag];
        end
      end
    end
  end

endmodule

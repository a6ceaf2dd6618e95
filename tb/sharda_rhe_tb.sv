// ============================================================================
// sharda_rhe_tb.sv : self-checking top-level testbench of sharda_rhe
// ============================================================================

`include "rhe_tb_pkg.sv"
`include "rhe_tb_dram.sv"
`include "rhe_tb_front.sv"
`include "rhe_tb_apb.sv"
`include "rhe_tb_scoreboard.sv"

module sharda_rhe_tb;

  import rhe_tb_pkg::*;

  // redirect driver modes
  localparam int LOOKUP_OFF    = 0;
  localparam int LOOKUP_MIXED  = 1;
  localparam int LOOKUP_HOT    = 2;
  localparam int LOOKUP_TARGET = 3;
  localparam int LOOKUP_NEXT   = 4;

  // ==========================================================================
  // Clocks, resets and the cycle count
  // ==========================================================================

  real         period_ns = 1.0;
  logic        clk       = 1'b0;
  logic        pclk      = 1'b0;
  logic        rst_n     = 1'b0;
  logic        presetn   = 1'b0;
  logic        test_mode = 1'b0;
  logic [63:0] cycle     = '0;
  realtime     cycle_zero_time;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  // the APB clock starts at an unrelated phase
  initial begin
    #3.37;
    forever #5.0 pclk = !pclk;
  end

  always @(posedge clk) begin
    if (cycle == 0)
      cycle_zero_time = $realtime;
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         cmd_valid;
  logic         cmd_ready;
  logic [95:0]  cmd_data;
  logic         lock_claim_valid;
  logic         lock_claim_ready;
  logic [23:0]  lock_claim_bucket;
  logic         lock_grant_valid;
  logic         lock_grant_ok;
  logic         lock_release_valid;
  logic [23:0]  lock_release_bucket;
  logic         redir_req_valid;
  logic         redir_req_ready;
  logic [33:0]  redir_req_addr;
  logic         redir_rsp_valid;
  logic [33:0]  redir_rsp_addr;
  logic         redir_rsp_moved;
  logic         dram_rd_req_valid;
  logic         dram_rd_req_ready;
  logic [33:0]  dram_rd_req_addr;
  logic [7:0]   dram_rd_req_tag;
  logic         dram_rd_data_valid;
  logic [511:0] dram_rd_data_data;
  logic [7:0]   dram_rd_data_tag;
  logic         dram_rd_credit;
  logic         dram_wr_valid;
  logic         dram_wr_ready;
  logic [33:0]  dram_wr_addr;
  logic [511:0] dram_wr_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;
  logic         front_wr_valid;
  logic [33:0]  front_wr_addr;
  logic [511:0] front_wr_data;

  sharda_rhe dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .lock_claim_valid    (lock_claim_valid),
    .lock_claim_ready    (lock_claim_ready),
    .lock_claim_bucket   (lock_claim_bucket),
    .lock_grant_valid    (lock_grant_valid),
    .lock_grant_ok       (lock_grant_ok),
    .lock_release_valid  (lock_release_valid),
    .lock_release_bucket (lock_release_bucket),
    .redir_req_valid     (redir_req_valid),
    .redir_req_ready     (redir_req_ready),
    .redir_req_addr      (redir_req_addr),
    .redir_rsp_valid     (redir_rsp_valid),
    .redir_rsp_addr      (redir_rsp_addr),
    .redir_rsp_moved     (redir_rsp_moved),
    .dram_rd_req_valid   (dram_rd_req_valid),
    .dram_rd_req_ready   (dram_rd_req_ready),
    .dram_rd_req_addr    (dram_rd_req_addr),
    .dram_rd_req_tag     (dram_rd_req_tag),
    .dram_rd_data_valid  (dram_rd_data_valid),
    .dram_rd_data_data   (dram_rd_data_data),
    .dram_rd_data_tag    (dram_rd_data_tag),
    .dram_rd_credit      (dram_rd_credit),
    .dram_wr_valid       (dram_wr_valid),
    .dram_wr_ready       (dram_wr_ready),
    .dram_wr_addr        (dram_wr_addr),
    .dram_wr_data        (dram_wr_data),
    .pclk                (pclk),
    .presetn             (presetn),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .test_mode           (test_mode),
    .scan_en             (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Models
  // ==========================================================================

  rhe_tb_dram u_dram (
    .clk                (clk),
    .rst_n              (rst_n),
    .cycle              (cycle),
    .dram_rd_req_valid  (dram_rd_req_valid),
    .dram_rd_req_ready  (dram_rd_req_ready),
    .dram_rd_req_addr   (dram_rd_req_addr),
    .dram_rd_req_tag    (dram_rd_req_tag),
    .dram_rd_data_valid (dram_rd_data_valid),
    .dram_rd_data_data  (dram_rd_data_data),
    .dram_rd_data_tag   (dram_rd_data_tag),
    .dram_rd_credit     (dram_rd_credit),
    .dram_wr_valid      (dram_wr_valid),
    .dram_wr_ready      (dram_wr_ready),
    .dram_wr_addr       (dram_wr_addr),
    .dram_wr_data       (dram_wr_data),
    .front_wr_valid     (front_wr_valid),
    .front_wr_addr      (front_wr_addr),
    .front_wr_data      (front_wr_data)
  );

  rhe_tb_front u_front (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lock_claim_valid    (lock_claim_valid),
    .lock_claim_ready    (lock_claim_ready),
    .lock_claim_bucket   (lock_claim_bucket),
    .lock_grant_valid    (lock_grant_valid),
    .lock_grant_ok       (lock_grant_ok),
    .lock_release_valid  (lock_release_valid),
    .lock_release_bucket (lock_release_bucket),
    .front_wr_valid      (front_wr_valid),
    .front_wr_addr       (front_wr_addr),
    .front_wr_data       (front_wr_data)
  );

  rhe_tb_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  rhe_tb_scoreboard u_sb (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cycle               (cycle),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .lock_claim_valid    (lock_claim_valid),
    .lock_claim_ready    (lock_claim_ready),
    .lock_claim_bucket   (lock_claim_bucket),
    .lock_grant_valid    (lock_grant_valid),
    .lock_grant_ok       (lock_grant_ok),
    .lock_release_valid  (lock_release_valid),
    .lock_release_bucket (lock_release_bucket),
    .redir_req_valid     (redir_req_valid),
    .redir_req_ready     (redir_req_ready),
    .redir_req_addr      (redir_req_addr),
    .redir_rsp_valid     (redir_rsp_valid),
    .redir_rsp_addr      (redir_rsp_addr),
    .redir_rsp_moved     (redir_rsp_moved),
    .dram_rd_req_valid   (dram_rd_req_valid),
    .dram_rd_req_ready   (dram_rd_req_ready),
    .dram_rd_req_addr    (dram_rd_req_addr),
    .dram_rd_req_tag     (dram_rd_req_tag),
    .dram_rd_credit      (dram_rd_credit),
    .dram_wr_valid       (dram_wr_valid),
    .dram_wr_ready       (dram_wr_ready),
    .dram_wr_addr        (dram_wr_addr),
    .dram_wr_data        (dram_wr_data),
    .front_wr_valid      (front_wr_valid),
    .front_wr_addr       (front_wr_addr),
    .front_wr_data       (front_wr_data)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string        test_name = "workload";
  int           seed      = 1;
  int           errors    = 0;

  logic [95:0]  cmd_queue [$];
  bit           id_busy [256];
  int           id_next = 0;
  logic [23:0]  id_bucket [256];
  logic [27:0]  id_tag [256];
  int           id_status [256];
  logic [27:0]  id_old [256];
  bit           id_done [256];
  int           active_tag [logic [51:0]];
  bit           front_busy [logic [23:0]];

  logic [23:0]  buckets [$];
  int           frame_counter;
  logic [27:0]  recent_frames [16];
  int           recent_next = 0;

  int           lookup_mode   = LOOKUP_OFF;
  int           lookup_pct    = 100;
  logic [33:0]  lookup_target = '0;
  int           next_scan     = 0;
  bit           next_active   = 1'b0;
  int           next_line     = 9;

  bit           reader_on     = 1'b1;
  bit           reader_frames = 1'b1;
  bit           reader_busy   = 1'b0;
  int           completions_read = 0;

  bit           traffic_on    = 1'b0;
  bit           front_on      = 1'b0;
  int           traffic_limit = 16;
  int           moves_issued  = 0;
  int           front_changes = 0;
  int           traffic_threads = 0;

  longint       offered_cycles  [$];
  longint       accepted_cycles [$];
  longint       write_gap_cycles [$];
  longint       bucket_write_cycles [$];
  longint       read_gap_cycles [$];
  longint       fill_cycles [$];

  // cycles without a copy transfer, for the workload's account of lost cycles
  always @(posedge clk) begin
    if (rst_n) begin
      if (!(dram_wr_valid && dram_wr_ready && dram_wr_addr[33:24] != u_sb.bkt_base))
        write_gap_cycles.push_back(cycle);
      if (dram_wr_valid && dram_wr_ready && dram_wr_addr[33:24] == u_sb.bkt_base)
        bucket_write_cycles.push_back(cycle);
      if (!(dram_rd_req_valid && dram_rd_req_ready && dram_rd_req_addr[33:24] != u_sb.bkt_base))
        read_gap_cycles.push_back(cycle);
      if (dram_rd_req_valid && dram_rd_req_ready && dram_rd_req_addr[33:24] == u_sb.bkt_base)
        fill_cycles.push_back(cycle);
    end
  end

  function automatic int count_in(input longint cycles [$], input longint first, input longint last);
    int count;
    count = 0;
    foreach (cycles[index])
      count += (cycles[index] >= first && cycles[index] <= last);
    return count;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30)
      $display("MISMATCH bench cycle %0d: %s", cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + u_sb.errors + u_dram.errors + u_apb.errors;
  endfunction

  // ==========================================================================
  // Command driver
  // ==========================================================================

  initial begin
    cmd_valid = 1'b0;
    cmd_data  = '0;
  end

  always @(posedge clk) begin
    if (cmd_valid && cmd_ready)
      void'(cmd_queue.pop_front());
    cmd_valid <= cmd_queue.size() > 0;
    if (cmd_queue.size() > 0)
      cmd_data <= cmd_queue[0];
  end

  function automatic int take_id();
    for (int tries = 0; tries < 256; tries++) begin
      int id;
      id = (id_next + tries) % 256;
      if (!id_busy[id]) begin
        id_next     = (id + 1) % 256;
        id_busy[id] = 1'b1;
        id_done[id] = 1'b0;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic int issue(input int op, input logic [23:0] bucket, input logic [27:0] tag,
                               input logic [27:0] frame);
    int id;
    id = take_id();
    if (id < 0) begin
      fail("bench: no free command id");
      return -1;
    end
    id_bucket[id] = bucket;
    id_tag[id]    = tag;
    id_status[id] = -1;
    if (op == OP_MOVE) begin
      active_tag[{bucket, tag}] = active_tag.exists({bucket, tag}) ? active_tag[{bucket, tag}] + 1 : 1;
      moves_issued++;
    end
    cmd_queue.push_back(command_word(op, id[7:0], bucket, tag, frame));
    return id;
  endfunction

  function automatic bit bucket_waiting(input logic [23:0] bucket);
    foreach (cmd_queue[index]) begin
      if (cmd_queue[index][83:60] == bucket)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Redirect driver
  // ==========================================================================

  initial begin
    redir_req_valid = 1'b0;
    redir_req_addr  = '0;
  end

  function automatic logic [27:0] random_frame();
    return FRAME_FIRST + 28'($urandom_range(24'hFF_FFFF));
  endfunction

  function automatic logic [33:0] next_lookup();
    logic [27:0] frame;
    int          pick;
    pick = $urandom_range(99);
    case (lookup_mode)
      LOOKUP_TARGET: return lookup_target;
      LOOKUP_NEXT:   return lookup_target;
      LOOKUP_HOT: begin
        if (u_sb.pick_live_old(frame))
          return {frame, 6'($urandom_range(63))};
        return {random_frame(), 6'($urandom_range(63))};
      end
      default: begin
        if (pick < 55 && u_sb.pick_live_old(frame))
          return {frame, 6'($urandom_range(63))};
        if (pick < 75)
          return {recent_frames[$urandom_range(15)], 6'($urandom_range(63))};
        return {random_frame(), 6'($urandom_range(63))};
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (redir_req_valid)
      offered_cycles.push_back(cycle);
    if (redir_req_valid && redir_req_ready)
      accepted_cycles.push_back(cycle);
    if (!(redir_req_valid && !redir_req_ready)) begin
      if (lookup_mode == LOOKUP_OFF || (lookup_mode == LOOKUP_NEXT && !next_active) ||
          $urandom_range(99) >= lookup_pct) begin
        redir_req_valid <= 1'b0;
      end else begin
        redir_req_valid <= 1'b1;
        redir_req_addr  <= next_lookup();
      end
    end
  end

  // aim lookups at line 9 of the move whose copy starts next
  always @(posedge clk) begin
    if (lookup_mode == LOOKUP_NEXT) begin
      while (next_scan < u_sb.command_count &&
             (u_sb.state[next_scan] == 1 || u_sb.state[next_scan] >= 4 ||
              (u_sb.prepared[next_scan] && u_sb.lines_written[next_scan] > 0 &&
               cycle > u_sb.first_write[next_scan] + 6)))
        next_scan++;
      next_active <= next_scan < u_sb.command_count && u_sb.prepared[next_scan];
      if (next_scan < u_sb.command_count && u_sb.prepared[next_scan])
        lookup_target <= {u_sb.old_frame[next_scan], 6'(next_line)};
    end
  end

  // ==========================================================================
  // APB helpers
  // ==========================================================================

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    u_apb.read(address, data, error);
    if (error)
      fail($sformatf("APB read of %03h ended with pslverr", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    u_apb.write(address, data, error);
    if (error)
      fail($sformatf("APB write of %03h ended with pslverr", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input string name);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    u_apb.access(write, address, 32'hFFFF_FFFF, data, error, aborted);
    if (!error)
      fail($sformatf("%s %s of %03h ended without pslverr", name, write ? "write" : "read", address));
  endtask

  task automatic set_bucket_base(input logic [9:0] base);
    apb_write(REG_BKT_BASE, {22'h0, base});
    u_sb.bkt_base = base;
  endtask

  task automatic set_drain(input int units);
    apb_write(REG_DRAIN_TIME, units);
    u_sb.drain_time = units;
  endtask

  // ==========================================================================
  // Completion reader
  // ==========================================================================

  task automatic read_completions();
    logic [31:0] count;
    logic [31:0] head;
    logic [31:0] old_word;
    logic [31:0] new_word;
    bit          error;
    bit          any_error;
    int          resets_before;
    resets_before = u_sb.resets;
    u_apb.read(REG_CPL_COUNT, count, error);
    if (error || !rst_n)
      return;
    if (count > CPL_DEPTH)
      fail($sformatf("CPL_COUNT reads %0d, more than the queue holds", count));
    for (int entry = 0; entry < int'(count[3:0]); entry++) begin
      any_error = 1'b0;
      old_word  = '0;
      new_word  = '0;
      u_apb.read(REG_CPL_ID, head, error);
      any_error |= error;
      if (reader_frames) begin
        u_apb.read(REG_CPL_OLD, old_word, error);
        any_error |= error;
        u_apb.read(REG_CPL_NEW, new_word, error);
        any_error |= error;
      end
      u_apb.write(REG_CPL_POP, 32'h1, error);
      any_error |= error;
      if (any_error || u_sb.resets != resets_before || !rst_n)
        return;
      completion_seen(head[7:0], int'(head[11:8]), old_word[27:0], new_word[27:0]);
    end
  endtask

  function automatic void completion_seen(input logic [7:0] id, input int status, input logic [27:0] old,
                                          input logic [27:0] new_frame);
    u_sb.completion(id, status, old, new_frame, reader_frames, reader_frames);
    completion_done(id, status, old);
  endfunction

  // read through CPL_ID and CPL_TAKE, which return no new frame
  function automatic void completion_taken(input logic [7:0] id, input int status, input logic [27:0] old,
                                           input bit old_read);
    u_sb.completion(id, status, old, '0, old_read, 1'b0);
    completion_done(id, status, old);
  endfunction

  function automatic void completion_done(input logic [7:0] id, input int status, input logic [27:0] old);
    completions_read++;
    id_status[id] = status;
    id_old[id]    = old;
    id_done[id]   = 1'b1;
    id_busy[id]   = 1'b0;
    if (active_tag.exists({id_bucket[id], id_tag[id]})) begin
      active_tag[{id_bucket[id], id_tag[id]}]--;
      if (active_tag[{id_bucket[id], id_tag[id]}] == 0)
        active_tag.delete({id_bucket[id], id_tag[id]});
    end
  endfunction

  initial begin
    forever begin
      @(posedge pclk);
      if (reader_on && rst_n && presetn) begin
        reader_busy = 1'b1;
        read_completions();
        reader_busy = 1'b0;
      end
    end
  end

  task automatic pause_reader();
    reader_on = 1'b0;
    while (reader_busy)
      @(posedge pclk);
  endtask

  task automatic wait_done(input int id, input int limit);
    int waited;
    waited = 0;
    while (!id_done[id] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!id_done[id])
      fail($sformatf("id %0d not completed within %0d cycles", id, limit));
  endtask

  // ==========================================================================
  // Buckets and frames
  // ==========================================================================

  function automatic logic [27:0] fresh_frame();
    frame_counter += 1 + $urandom_range(3);
    recent_frames[recent_next] = FRAME_FIRST + 28'(frame_counter);
    recent_next = (recent_next + 1) % 16;
    return FRAME_FIRST + 28'(frame_counter);
  endfunction

  function automatic logic [33:0] bucket_address(input logic [23:0] bucket);
    return {u_sb.bkt_base, bucket};
  endfunction

  function automatic void store_bucket(input logic [23:0] bucket, input logic [511:0] line);
    u_dram.poke(bucket_address(bucket), line);
    u_sb.poke(bucket_address(bucket), line);
  endfunction

  function automatic logic [511:0] bucket_line(input logic [23:0] bucket);
    return u_dram.peek(bucket_address(bucket));
  endfunction

  function automatic logic [7:0] random_count();
    int pick;
    pick = $urandom_range(99);
    if (pick < 6)
      return 8'd255;
    if (pick < 12)
      return 8'd254;
    return 8'($urandom_range(1, 9));
  endfunction

  // a bucket of entries with distinct tags and fresh frames
  function automatic logic [511:0] random_bucket(input int filled);
    logic [511:0] line;
    line = '0;
    for (int index = 0; index < filled; index++)
      line[64*index +: 64] = entry_word(28'($urandom_range(1, 28'hFFF_FFFF)) ^ 28'(index << 20), fresh_frame(),
                                        random_count());
    return line;
  endfunction

  // buckets in pairs that share a cache index, so that lines are evicted
  task automatic make_buckets(input int count);
    buckets.delete();
    for (int index = 0; index < count; index++) begin
      logic [23:0] bucket;
      if (index % 4 == 3)
        bucket = {16'($urandom_range(1, 16'hFFFF)), buckets[index - 1][7:0]};
      else
        bucket = {16'($urandom_range(1, 16'hFFFF)), 8'(index * 5 + 1)};
      buckets.push_back(bucket);
      store_bucket(bucket, random_bucket(5 + $urandom_range(3)));
    end
  endtask

  // entry index of a live tag in the bucket whose frame is not moving, or -1
  function automatic int pick_entry(input logic [23:0] bucket, input bit allow_full = 1'b0);
    logic [511:0] line;
    int           seen;
    int           chosen;
    line   = bucket_line(bucket);
    seen   = 0;
    chosen = -1;
    for (int index = 0; index < ENTRIES; index++) begin
      logic [63:0] word;
      word = entry_of(line, index);
      if (entry_count(word) == 0 || (!allow_full && entry_count(word) >= 8'd254) ||
          u_sb.frame_in_flight(entry_frame(word)) ||
          active_tag.exists({bucket, entry_tag(word)}))
        continue;
      seen++;
      if ($urandom_range(seen - 1) == 0)
        chosen = index;
    end
    return chosen;
  endfunction

  function automatic bit bucket_free_for_moves(input logic [23:0] bucket);
    return !(front_busy.exists(bucket) && front_busy[bucket]);
  endfunction

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  task automatic issue_random_group();
    logic [23:0] bucket;
    int          members;
    bucket = buckets[$urandom_range(buckets.size() - 1)];
    if (!bucket_free_for_moves(bucket))
      return;
    members = ($urandom_range(99) < 60) ? 1 : $urandom_range(2, 4);
    for (int member = 0; member < members; member++) begin
      int          entry;
      int          kind;
      logic [511:0] line;
      kind  = $urandom_range(99);
      line  = bucket_line(bucket);
      entry = pick_entry(bucket, 1'b1);
      if (kind < 4 || entry < 0) begin
        void'(issue(OP_MOVE, bucket, 28'($urandom_range(1, 28'hFFF_FFFF)) | 28'h800_0000, fresh_frame()));
      end else if (kind < 6) begin
        void'(issue(OP_MOVE, bucket, entry_tag(entry_of(line, entry)), entry_frame(entry_of(line, entry))));
      end else begin
        void'(issue(OP_MOVE, bucket, entry_tag(entry_of(line, entry)), fresh_frame()));
      end
    end
  endtask

  task automatic command_traffic();
    traffic_threads++;
    while (traffic_on) begin
      int pick;
      repeat ($urandom_range(5, 60)) @(posedge clk);
      if (!traffic_on || !rst_n)
        continue;
      if (u_sb.active_count() + cmd_queue.size() >= traffic_limit)
        continue;
      pick = $urandom_range(199);
      if (pick < 6)
        void'(issue(OP_INVALIDATE, buckets[$urandom_range(buckets.size() - 1)], '0, '0));
      else if (pick < 7)
        void'(issue(OP_FLUSH, '0, '0, '0));
      else if (pick < 9)
        void'(issue((pick == 7) ? 0 : $urandom_range(4, 15), buckets[0], '0, '0));
      else
        issue_random_group();
    end
    traffic_threads--;
  endtask

  // one front-end change of a bucket under its lock
  function automatic logic [511:0] front_edit(input logic [511:0] line);
    int          index;
    logic [63:0] word;
    index = $urandom_range(ENTRIES - 1);
    word  = entry_of(line, index);
    if (entry_count(word) == 0) begin
      line[64*index +: 64] = entry_word(28'($urandom_range(1, 28'h7FF_FFFF)), fresh_frame(), 8'($urandom_range(1, 3)));
    end else if (entry_count(word) == 1 && !u_sb.frame_in_flight(entry_frame(word))) begin
      line[64*index +: 64] = '0;
    end else if (entry_count(word) >= 2 && ($urandom_range(1) == 0 || entry_count(word) >= 254)) begin
      line[64*index +: 64] = entry_word(entry_tag(word), entry_frame(word), entry_count(word) - 8'd1);
    end else if (entry_count(word) < 254) begin
      line[64*index +: 64] = entry_word(entry_tag(word), entry_frame(word), entry_count(word) + 8'd1);
    end
    return line;
  endfunction

  task automatic front_change(input logic [23:0] bucket, input int hold);
    int           result;
    logic [511:0] line;
    front_busy[bucket] = 1'b1;
    u_front.claim(bucket, result);
    if (result == 1) begin
      repeat ($urandom_range(1, 6)) @(posedge clk);
      line = front_edit(bucket_line(bucket));
      u_front.write_line(bucket_address(bucket), line);
      front_changes++;
      repeat (hold) @(posedge clk);
      u_front.release_lock(bucket);
    end
    front_busy[bucket] = 1'b0;
  endtask

  task automatic front_traffic();
    traffic_threads++;
    while (front_on) begin
      logic [23:0] bucket;
      int          pick;
      repeat ($urandom_range(20, 120)) @(posedge clk);
      if (!front_on || !rst_n)
        continue;
      pick   = $urandom_range(99);
      bucket = buckets[$urandom_range(buckets.size() - 1)];
      if (pick < 10) begin
        // a release of a bucket the front end does not hold
        u_front.release_lock(24'hF0_0000 | 24'($urandom_range(255)));
      end else if (pick < 20) begin
        int result;
        logic [23:0] other;
        other = 24'hE0_0000 | 24'($urandom_range(255));
        u_front.claim(other, result);
        repeat ($urandom_range(1, 20)) @(posedge clk);
        if (result == 1)
          u_front.release_lock(other);
      end else if (u_sb.bucket_quiet(bucket) && !bucket_waiting(bucket) && bucket_free_for_moves(bucket)) begin
        front_change(bucket, $urandom_range(0, 12));
      end
    end
    traffic_threads--;
  endtask

  task automatic run_traffic(input int cycles, input bit with_front);
    traffic_on = 1'b1;
    front_on   = with_front;
    fork
      command_traffic();
      front_traffic();
    join_none
    repeat (cycles) @(posedge clk);
    traffic_on = 1'b0;
    front_on   = 1'b0;
    while (traffic_threads > 0)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Idle and reset
  // ==========================================================================

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (waited < limit && !(u_sb.idle() && cmd_queue.size() == 0 && u_front.claim_queue.size() == 0)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("not idle after %0d cycles: %0d commands waiting, %0d live slots, %0d queued",
                     limit, u_sb.active_count(), u_sb.live_count(), cmd_queue.size()));
  endtask

  task automatic wait_credits(input int limit);
    logic [31:0] credits;
    int          tries;
    tries = 0;
    do begin
      apb_read(REG_RD_CREDITS, credits);
      tries++;
    end while (credits != LANDING_SLOTS && tries < limit);
    if (credits != LANDING_SLOTS)
      fail($sformatf("RD_CREDITS reads %0d, not %0d, after reset", credits, LANDING_SLOTS));
  endtask

  // drop the bench's own traffic, as the controller and front end reset too
  function automatic void forget_traffic();
    cmd_queue.delete();
    u_front.drop_queues();
    active_tag.delete();
    front_busy.delete();
    for (int id = 0; id < 256; id++)
      id_busy[id] = 1'b0;
  endfunction

  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    forget_traffic();
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int pclk_cycles);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (pclk_cycles) @(posedge pclk);
    #1;
    presetn = 1'b1;
  endtask

  // offers on every port through reset; each must pass in the first ready cycle
  task automatic check_first_cycle(input string label, input longint release_cycle);
    int waited;
    waited = 0;
    while (waited < 400 && (u_sb.cmd_ready_rise < 0 || u_sb.claim_ready_rise < 0 || u_sb.redir_ready_rise < 0)) begin
      @(posedge clk);
      waited++;
    end
    if (u_sb.cmd_ready_rise < 0 || u_sb.claim_ready_rise < 0 || u_sb.redir_ready_rise < 0) begin
      fail($sformatf("%s: ready never rose after reset", label));
      return;
    end
    if (u_sb.cmd_ready_rise != u_sb.claim_ready_rise || u_sb.cmd_ready_rise != u_sb.redir_ready_rise)
      fail($sformatf("%s: ready rose in different cycles: cmd %0d claim %0d redirect %0d", label,
                     u_sb.cmd_ready_rise, u_sb.claim_ready_rise, u_sb.redir_ready_rise));
    $display("%s: ready rose %0d cycles after rst_n rose, in the same cycle on all three ports; outputs stopped within %0d edges of rst_n falling",
             label, u_sb.cmd_ready_rise - release_cycle, u_sb.reset_low_latency);
  endtask

  task automatic offer_through_reset(input logic [23:0] claim_bucket, output int command_id);
    u_front.offer_claim(claim_bucket);
    command_id    = issue(OP_INVALIDATE, claim_bucket, '0, '0);
    lookup_target = {random_frame(), 6'd9};
    lookup_mode   = LOOKUP_TARGET;
    lookup_pct    = 100;
  endtask

  task automatic after_reset_checks(input string label, input logic [23:0] claim_bucket, input int command_id,
                                    input longint release_cycle);
    int grants_before;
    grants_before = u_front.grants;
    check_first_cycle(label, release_cycle);
    repeat (8) @(posedge clk);
    if (u_front.grants == grants_before)
      fail($sformatf("%s: the claim offered through reset was not granted", label));
    u_front.release_lock(claim_bucket);
    lookup_mode = LOOKUP_OFF;
    wait_done(command_id, 4000);
    wait_credits(50);
  endtask

  // DR-6: after a reset no lookup may hit a slot
  task automatic lookups_all_miss(input int count, input logic [27:0] frames [$]);
    int moved_before;
    moved_before = u_sb.moved_answers;
    lookup_mode  = LOOKUP_TARGET;
    for (int index = 0; index < count; index++) begin
      if (frames.size() > 0 && index % 2 == 0)
        lookup_target = {frames[$urandom_range(frames.size() - 1)], 6'($urandom_range(63))};
      else
        lookup_target = {28'($urandom), 6'($urandom_range(63))};
      @(posedge clk);
    end
    lookup_mode = LOOKUP_OFF;
    repeat (10) @(posedge clk);
    if (u_sb.moved_answers != moved_before)
      fail($sformatf("%0d lookups answered moved after reset", u_sb.moved_answers - moved_before));
  endtask

  // ==========================================================================
  // Run 1: sustained copy and lookups every cycle (the peak-power workload)
  // ==========================================================================

  logic [31:0]  case_setup     [0:3];
  logic [547:0] case_buckets   [0:63];
  logic [95:0]  case_commands  [0:255];
  logic [547:0] case_final     [0:63];
  logic [67:0]  case_expected  [0:255];

  task automatic test_workload();
    int     bucket_count;
    int     command_count;
    int     base;
    longint read_start;
    longint read_end;
    longint write_start;
    longint write_end;
    int     reads_in;
    int     writes_in;
    int     offered_in;
    int     accepted_in;
    int     read_rate;
    int     write_rate;
    int     mismatches;

    $readmemh("tests/cases/workload_setup.hex", case_setup);
    $readmemh("tests/cases/workload_buckets.hex", case_buckets);
    $readmemh("tests/cases/workload_commands.hex", case_commands);
    $readmemh("tests/cases/workload_final.hex", case_final);
    $readmemh("tests/cases/workload_completions.hex", case_expected);
    bucket_count  = int'(case_setup[2]);
    command_count = int'(case_setup[3]);
    $display("workload: %0d buckets, %0d MOVEs from tests/cases, bucket base %03h, drain %0d",
             bucket_count, command_count, case_setup[0], case_setup[1]);

    set_bucket_base(case_setup[0][9:0]);
    set_drain(int'(case_setup[1]));
    for (int index = 0; index < bucket_count; index++) begin
      u_dram.poke(case_buckets[index][545:512], case_buckets[index][511:0]);
      u_sb.poke(case_buckets[index][545:512], case_buckets[index][511:0]);
    end
    u_dram.read_latency = 20;
    reader_frames = 1'b0;
    lookup_mode   = LOOKUP_MIXED;
    lookup_pct    = 100;
    for (int index = 0; index < 16; index++)
      recent_frames[index] = case_commands[index * 4][27:0];

    base = u_sb.command_count + cmd_queue.size();
    for (int index = 0; index < command_count; index++) begin
      id_busy[case_commands[index][91:84]] = 1'b1;
      id_done[case_commands[index][91:84]] = 1'b0;
      cmd_queue.push_back(case_commands[index]);
    end
    wait_idle(60000);
    lookup_mode = LOOKUP_OFF;
    repeat (20) @(posedge clk);

    // final buckets and completions against the model's files
    mismatches = 0;
    for (int index = 0; index < bucket_count; index++) begin
      if (u_dram.peek(case_final[index][545:512]) !== case_final[index][511:0]) begin
        mismatches++;
        fail($sformatf("bucket %09h after the workload:%s; model:%s", case_final[index][545:512],
                       bucket_text(u_dram.peek(case_final[index][545:512])), bucket_text(case_final[index][511:0])));
      end
    end
    for (int index = 0; index < command_count; index++) begin
      logic [7:0] id;
      id = case_expected[index][67:60];
      if (!id_done[id] || id_status[id] != int'(case_expected[index][59:56])) begin
        mismatches++;
        fail($sformatf("workload id %0d status %0d, model %0d", id, id_status[id], case_expected[index][59:56]));
      end
    end
    $display("workload: %0d buckets and %0d completions compared with the model, %0d differ",
             bucket_count, command_count, mismatches);

    // steady state: the second group's first transfer to the last one
    read_start  = 64'h7FFF_FFFF_FFFF_FFFF;
    write_start = 64'h7FFF_FFFF_FFFF_FFFF;
    read_end    = 0;
    write_end   = 0;
    for (int index = base + 4; index < base + 8; index++) begin
      if (u_sb.first_read[index] != 0 && u_sb.first_read[index] < read_start)
        read_start = u_sb.first_read[index];
      if (u_sb.first_write[index] != 0 && u_sb.first_write[index] < write_start)
        write_start = u_sb.first_write[index];
    end
    for (int index = base; index < base + command_count; index++) begin
      if (u_sb.last_read[index] > read_end)
        read_end = u_sb.last_read[index];
      if (u_sb.last_write[index] > write_end)
        write_end = u_sb.last_write[index];
    end
    reads_in    = 0;
    writes_in   = 0;
    offered_in  = 0;
    accepted_in = 0;
    foreach (u_sb.copy_read_cycles[index])
      reads_in += (u_sb.copy_read_cycles[index] >= read_start && u_sb.copy_read_cycles[index] <= read_end);
    foreach (u_sb.copy_write_cycles[index])
      writes_in += (u_sb.copy_write_cycles[index] >= write_start && u_sb.copy_write_cycles[index] <= write_end);
    foreach (offered_cycles[index])
      offered_in += (offered_cycles[index] >= read_start && offered_cycles[index] <= write_end);
    foreach (accepted_cycles[index])
      accepted_in += (accepted_cycles[index] >= read_start && accepted_cycles[index] <= write_end);
    if (read_end <= read_start || write_end <= write_start || offered_in == 0) begin
      fail("workload: no steady-state window (no copy traffic seen)");
      read_rate  = 0;
      write_rate = 0;
    end else begin
      read_rate  = int'((100 * longint'(reads_in)) / (read_end - read_start + 1));
      write_rate = int'((100 * longint'(writes_in)) / (write_end - write_start + 1));
    end
    $display("workload: reads %0d in cycles %0d..%0d, writes %0d in cycles %0d..%0d, lookups %0d of %0d offered",
             reads_in, read_start, read_end, writes_in, write_start, write_end, accepted_in, offered_in);
    $display("workload: read window loses %0d cycles (%0d bucket fills), write window loses %0d cycles (%0d bucket writes)",
             count_in(read_gap_cycles, read_start, read_end), count_in(fill_cycles, read_start, read_end),
             count_in(write_gap_cycles, write_start, write_end), count_in(bucket_write_cycles, write_start, write_end));
    $display("FIGURE copy_line_rate_pct %0d", (read_rate < write_rate) ? read_rate : write_rate);
    $display("FIGURE redirect_accept_pct %0d", (offered_in > 0) ? (100 * accepted_in) / offered_in : 0);
    $display("FIGURE redirect_latency_max_cycles %0d", u_sb.latency_max);
    $display("FIGURE workload_start_ns %0d", $rtoi(cycle_zero_time + read_start * period_ns));
    $display("FIGURE workload_end_ns %0d", $rtoi(cycle_zero_time + write_end * period_ns));
  endtask

  // ==========================================================================
  // Runs 2 and 3: random MOVEs, lookups and front-end traffic
  // ==========================================================================

  task automatic test_random(input bit out_of_order);
    logic [9:0] bases [3] = '{10'h2A5, 10'h155, 10'h000};
    set_bucket_base(bases[seed % 3]);
    set_drain(seed % 7);
    make_buckets(32);
    if (out_of_order) begin
      u_dram.out_of_order    = 1;
      u_dram.read_latency    = 12;
      u_dram.latency_spread  = 60;
      u_dram.beat_gap_pct    = 30;
      u_dram.read_ready_pct  = 80;
      u_dram.write_ready_pct = 85;
    end else begin
      u_dram.read_latency    = 20;
      u_dram.write_ready_pct = 90;
    end
    $display("random: seed %0d, %s controller, bucket base %03h, drain %0d", seed,
             out_of_order ? "out-of-order" : "in-order", u_sb.bkt_base, u_sb.drain_time);
    lookup_mode   = LOOKUP_MIXED;
    lookup_pct    = 85;
    traffic_limit = 16;
    run_traffic(20000, 1'b1);
    lookup_mode = LOOKUP_OFF;
    wait_idle(40000);
    $display("random: %0d MOVEs issued, %0d front-end changes, %0d front-end grants and %0d refusals",
             moves_issued, front_changes, u_front.grants, u_front.refusals);
  endtask

  // ==========================================================================
  // Run 4: lock contention (DR-1)
  // ==========================================================================

  task automatic move_and_wait(input logic [23:0] bucket, output int id);
    int entry;
    logic [511:0] line;
    entry = pick_entry(bucket);
    line  = bucket_line(bucket);
    if (entry < 0) begin
      store_bucket(bucket, random_bucket(6));
      line  = bucket_line(bucket);
      entry = pick_entry(bucket);
    end
    id = issue(OP_MOVE, bucket, entry_tag(entry_of(line, entry)), fresh_frame());
    wait_done(id, 20000);
  endtask

  task automatic test_lock();
    int           result;
    int           first;
    int           second;
    int           id;
    int           entry;
    logic [511:0] line;
    logic [23:0]  holder [FRONT_ENTRIES];
    string        table_text;

    set_bucket_base(10'h2A5);
    set_drain(1);
    make_buckets(8);
    for (int index = 0; index < buckets.size(); index++)
      store_bucket(buckets[index], random_bucket(8));

    // claims one cycle apart from the front end
    u_front.claim_pair(24'hA0_0001, 24'hA0_0001, first, second);
    if (first != 1 || second != 0)
      fail($sformatf("front-end claims one cycle apart on one bucket answered %0d and %0d, expected 1 and 0", first, second));
    u_front.claim_pair(24'hA0_0002, 24'hA0_0003, first, second);
    if (first != 1 || second != 1)
      fail($sformatf("claims of two free buckets answered %0d and %0d", first, second));
    u_front.release_lock(24'hA0_0001);
    u_front.release_lock(24'hA0_0002);
    u_front.release_lock(24'hA0_0003);

    // full table: 30 front-end entries, then only the engine
    for (int index = 0; index < FRONT_ENTRIES; index++) begin
      u_front.claim(24'hB0_0000 + 24'(index), result);
      if (result != 1)
        fail($sformatf("front-end claim %0d of %0d refused", index + 1, FRONT_ENTRIES));
    end
    u_front.claim(24'hB0_00FF, result);
    if (result != 0)
      fail("a 31st front-end claim was granted");
    u_front.claim(24'hB0_0003, result);
    if (result != 0)
      fail("a claim of a held bucket was granted");
    move_and_wait(buckets[0], id);
    if (id_status[id] != ST_OK)
      fail($sformatf("MOVE with the front end holding 30 locks completed with status %0d", id_status[id]));
    u_front.release_lock(24'hC0_0000);
    u_front.claim(24'hB0_00FF, result);
    if (result != 0)
      fail("a release of an unheld bucket freed a front-end entry");
    u_front.release_lock(24'hB0_0007);
    u_front.claim(24'hB0_00FF, result);
    if (result != 1)
      fail("claim refused after a release left a front-end entry free");
    $display("lock: 30 front-end entries granted, 31st refused, engine MOVE done with the table full");

    // The bench assumes that a grant takes the lowest free entry, only to
    // choose which entries to free; the checks hold for any choice.
    for (int index = 0; index < FRONT_ENTRIES; index++)
      holder[index] = (index == 7) ? 24'hB0_00FF : 24'hB0_0000 + 24'(index);

    // one free entry: claims one cycle apart get one grant
    for (int index = 0; index < FRONT_ENTRIES; index++) begin
      u_front.release_lock(holder[index]);
      repeat (2) @(posedge clk);
      u_front.claim_pair(24'hD0_0000 + 24'(index), 24'hD1_0000 + 24'(index), first, second);
      if (first != 1 || second != 0)
        fail($sformatf("one free entry after a release of %06h: claims one cycle apart answered %0d and %0d, expected 1 and 0",
                       holder[index], first, second));
      if (first == 1)
        holder[index] = 24'hD0_0000 + 24'(index);
      if (second == 1)
        u_front.release_lock(24'hD1_0000 + 24'(index));
    end

    // two free entries: claims one cycle apart both granted
    for (int index = 1; index < FRONT_ENTRIES; index++) begin
      u_front.release_lock(holder[0]);
      u_front.release_lock(holder[index]);
      repeat (2) @(posedge clk);
      u_front.claim_pair(24'hD2_0000 + 24'(index), 24'hD3_0000 + 24'(index), first, second);
      if (first != 1 || second != 1)
        fail($sformatf("two free entries after releases of %06h and %06h: claims one cycle apart answered %0d and %0d, expected 1 and 1",
                       holder[0], holder[index], first, second));
      holder[0]     = 24'hD2_0000 + 24'(index);
      holder[index] = 24'hD3_0000 + 24'(index);
    end
    $display("lock: each entry freed alone, then with another; claims one cycle apart got one and two grants");

    // a released bucket can be claimed again at once
    for (int index = 0; index < FRONT_ENTRIES; index++) begin
      u_front.release_lock(holder[index]);
      repeat (2) @(posedge clk);
      u_front.claim(holder[index], result);
      if (result != 1)
        fail($sformatf("claim of %06h just released refused", holder[index]));
      u_front.release_lock(holder[index]);
    end

    // front-end claims around the engine's prepare and commit claims
    table_text = "";
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = 0; offset < 16; offset++) begin
        logic [23:0]  bucket;
        int           entry;
        int           index;
        logic [511:0] line;
        bucket = buckets[1 + (offset % 3)];
        entry  = pick_entry(bucket);
        line   = bucket_line(bucket);
        if (entry < 0)
          continue;
        index = u_sb.command_count;
        id    = issue(OP_MOVE, bucket, entry_tag(entry_of(line, entry)), fresh_frame());
        while (u_sb.command_count <= index)
          @(posedge clk);
        if (phase == 1) begin
          while (u_sb.lines_written[index] < LINES && u_sb.state[index] != 1 && u_sb.state[index] < 4)
            @(posedge clk);
        end
        repeat (offset) @(posedge clk);
        front_busy[bucket] = 1'b1;
        u_front.claim(bucket, result);
        if (result == 1) begin
          u_front.write_line(bucket_address(bucket), front_edit(bucket_line(bucket)));
          repeat (10) @(posedge clk);
          u_front.release_lock(bucket);
        end
        front_busy[bucket] = 1'b0;
        table_text = {table_text, (result == 1) ? "G" : "r"};
        wait_done(id, 20000);
      end
      table_text = {table_text, " "};
    end
    $display("lock: front-end claims 0..15 cycles after the MOVE's acceptance, then after its last copy write: %s",
             table_text);

    // MC-5: the prepare's bucket write stalled; the front end is refused
    // until the write is accepted and the engine has released
    u_dram.write_ready_pct = 0;
    entry = pick_entry(buckets[5]);
    line  = bucket_line(buckets[5]);
    id    = issue(OP_MOVE, buckets[5], entry_tag(entry_of(line, entry)), fresh_frame());
    repeat (150) @(posedge clk);
    front_busy[buckets[5]] = 1'b1;
    for (int tries = 0; tries < 4; tries++) begin
      u_front.claim(buckets[5], result);
      if (result != 0)
        fail("front-end claim granted while the engine's prepare write was stalled");
      repeat (20) @(posedge clk);
    end
    u_dram.write_ready_pct = 100;
    result = 0;
    for (int tries = 0; tries < 50 && result != 1; tries++)
      u_front.claim(buckets[5], result);
    if (result != 1)
      fail("front-end claim refused after the stalled prepare write was accepted");
    u_front.release_lock(buckets[5]);
    front_busy[buckets[5]] = 1'b0;
    wait_done(id, 20000);
    $display("lock: claims refused while the prepare write stalled, granted after it");

    // MC-3: the front end claims the commit's bucket in every cycle and
    // releases each grant after 4 cycles; the engine's commit still goes
    // through
    begin
      int     index;
      int     commits_before;
      int     grants_seen;
      int     release_in;
      int     grants_start;
      longint start;
      entry = pick_entry(buckets[6]);
      line  = bucket_line(buckets[6]);
      index = u_sb.command_count + cmd_queue.size();
      id    = issue(OP_MOVE, buckets[6], entry_tag(entry_of(line, entry)), fresh_frame());
      while (u_sb.command_count <= index || u_sb.lines_written[index] < LINES - 8)
        @(posedge clk);
      front_busy[buckets[6]] = 1'b1;
      commits_before = u_sb.commit_writes;
      grants_seen    = u_front.grants;
      grants_start   = u_front.grants;
      release_in     = 0;
      start          = cycle;
      while (u_sb.commit_writes == commits_before && cycle < start + 2000) begin
        if (u_front.claim_queue.size() == 0)
          u_front.offer_claim(buckets[6]);
        if (u_front.grants != grants_seen) begin
          grants_seen = u_front.grants;
          release_in  = 4;
        end
        if (release_in > 0) begin
          release_in--;
          if (release_in == 0)
            u_front.release_queue.push_back(buckets[6]);
        end
        @(posedge clk);
      end
      while (u_front.claim_queue.size() > 0)
        @(posedge clk);
      repeat (6) @(posedge clk);
      u_front.release_lock(buckets[6]);
      front_busy[buckets[6]] = 1'b0;
      if (u_sb.commit_writes == commits_before)
        fail("commit write not seen within 2000 cycles while the front end claimed its bucket in every cycle");
      $display("lock: commit written %0d cycles after the last copy write, the front end claiming its bucket in every cycle (%0d grants)",
               u_sb.commit_cycle[index] - u_sb.last_write[index], u_front.grants - grants_start);
      wait_done(id, 20000);
    end

    // both ports on a few buckets for a while
    traffic_limit = 8;
    buckets = buckets[0:3];
    run_traffic(6000, 1'b1);
    wait_idle(20000);
    $display("lock: %0d claims answered, %0d granted", u_sb.grants_checked, u_sb.grants_ok);
  endtask

  // ==========================================================================
  // Run 5: cache miss, fill, write-through, invalidation (DR-5), FLUSH
  // ==========================================================================

  // change a bucket in DRAM behind the engine, as another agent would
  function automatic void change_behind(input logic [23:0] bucket);
    logic [511:0] line;
    line = bucket_line(bucket);
    for (int index = 0; index < ENTRIES; index++) begin
      logic [63:0] word;
      word = entry_of(line, index);
      if (entry_count(word) != 0 && entry_count(word) < 250)
        line[64*index +: 64] = entry_word(entry_tag(word), entry_frame(word), entry_count(word) + 8'd3);
    end
    store_bucket(bucket, line);
  endfunction

  task automatic test_cache();
    int          id;
    int          fills_before;
    logic [23:0] alias_bucket;
    int          ids [$];

    set_bucket_base(10'h155);
    set_drain(0);
    make_buckets(12);
    u_dram.read_latency = 40;

    // miss and fill, then a hit
    fills_before = u_sb.fills;
    move_and_wait(buckets[0], id);
    if (u_sb.fills == fills_before)
      fail("a MOVE of an uncached bucket read no fill");
    $display("cache: first MOVE of bucket %06h took %0d fills", buckets[0], u_sb.fills - fills_before);
    fills_before = u_sb.fills;
    move_and_wait(buckets[0], id);
    $display("cache: second MOVE of the cached bucket took %0d fills", u_sb.fills - fills_before);
    if (u_sb.fills != fills_before)
      fail("a MOVE of a bucket that the previous MOVE left cached read a fill");

    // INVALIDATE of the bucket, then of another bucket with the same index
    alias_bucket = {buckets[0][23:8] ^ 16'h5A5A, buckets[0][7:0]};
    for (int round = 0; round < 2; round++) begin
      change_behind(buckets[0]);
      id = issue(OP_INVALIDATE, (round == 0) ? buckets[0] : alias_bucket, '0, '0);
      wait_done(id, 4000);
      fills_before = u_sb.fills;
      move_and_wait(buckets[0], id);
      if (u_sb.fills == fills_before)
        fail($sformatf("MOVE after INVALIDATE of %s read no fill", (round == 0) ? "the bucket" : "its index"));
    end

    // FLUSH after moves of four buckets, then changes behind the engine
    ids.delete();
    for (int index = 1; index < 5; index++) begin
      int entry;
      logic [511:0] line;
      entry = pick_entry(buckets[index]);
      line  = bucket_line(buckets[index]);
      ids.push_back(issue(OP_MOVE, buckets[index], entry_tag(entry_of(line, entry)), fresh_frame()));
    end
    id = issue(OP_FLUSH, '0, '0, '0);
    wait_done(id, 20000);
    for (int index = 1; index < 5; index++)
      change_behind(buckets[index]);
    fills_before = u_sb.fills;
    for (int index = 1; index < 5; index++)
      move_and_wait(buckets[index], id);
    if (u_sb.fills - fills_before < 4)
      fail($sformatf("after FLUSH four MOVEs read %0d fills, expected at least 4", u_sb.fills - fills_before));
    $display("cache: INVALIDATE of the bucket and of its index, and FLUSH, each made the next MOVE refill");

    // DR-5: front-end release of a cached bucket while another bucket fills
    for (int offset = 0; offset < 48; offset += 4) begin
      logic [23:0]  cached;
      logic [23:0]  other;
      int           result;
      int           other_id;
      int           cached_id;
      int           entry;
      logic [511:0] line;
      cached = buckets[5];
      other  = buckets[6 + (offset / 4) % 6];
      move_and_wait(cached, id);
      id = issue(OP_INVALIDATE, other, '0, '0);
      wait_done(id, 4000);
      front_busy[cached] = 1'b1;
      u_front.claim(cached, result);
      if (result != 1) begin
        fail("front-end claim of an idle bucket refused");
        front_busy[cached] = 1'b0;
        continue;
      end
      u_front.write_line(bucket_address(cached), front_edit(bucket_line(cached)));
      entry = pick_entry(other);
      line  = bucket_line(other);
      other_id = issue(OP_MOVE, other, entry_tag(entry_of(line, entry)), fresh_frame());
      entry = pick_entry(cached);
      line  = bucket_line(cached);
      cached_id = issue(OP_MOVE, cached, entry_tag(entry_of(line, entry)), fresh_frame());
      fills_before = u_sb.fills;
      while (u_sb.fills == fills_before)
        @(posedge clk);
      repeat (offset) @(posedge clk);
      u_front.release_lock(cached);
      front_busy[cached] = 1'b0;
      wait_done(other_id, 20000);
      wait_done(cached_id, 20000);
      if (u_sb.fills - fills_before < 2)
        fail($sformatf("release %0d cycles into a fill: the released bucket was not read again", offset));
    end
    $display("cache: front-end release at 0..44 cycles into another bucket's fill, 12 cases");
    wait_idle(20000);
  endtask

  // ==========================================================================
  // Run 6: limits
  // ==========================================================================

  task automatic test_limits();
    logic [31:0] value;
    int          live_max;
    int          ids [$];
    int          result;
    int          held_index;
    int          held_id;
    logic [23:0] held_bucket;
    int          first;
    int          second;
    int          entry;
    logic [27:0] tag;

    set_bucket_base(10'h2A5);
    make_buckets(24);
    lookup_mode = LOOKUP_MIXED;
    lookup_pct  = 70;

    // A commit held by the front end: 34 MOVEs take slots 0 to 33 while the
    // long drain keeps every slot, and the front end holds the bucket of the
    // last one from its prepare until all others have completed. Its slot
    // must not drain or post before its commit.
    set_drain(255);
    ids.delete();
    held_bucket = 24'hC5_0000 | 24'($urandom_range(16'hFFFF));
    store_bucket(held_bucket, {448'h0, entry_word(28'h5A5_0001, fresh_frame(), 8'd2)});
    for (int count = 0; count < 100 && ids.size() < 33; count++) begin
      logic [23:0] bucket;
      int          entry;
      logic [511:0] line;
      bucket = buckets[count % buckets.size()];
      entry  = pick_entry(bucket);
      line   = bucket_line(bucket);
      if (entry >= 0 && entry_count(entry_of(line, entry)) < 250)
        ids.push_back(issue(OP_MOVE, bucket, entry_tag(entry_of(line, entry)), fresh_frame()));
    end
    held_index = u_sb.command_count + cmd_queue.size();
    held_id    = issue(OP_MOVE, held_bucket, 28'h5A5_0001, fresh_frame());
    while (u_sb.command_count <= held_index || !u_sb.prepared[held_index])
      @(posedge clk);
    front_busy[held_bucket] = 1'b1;
    result = 0;
    for (int tries = 0; tries < 100 && result != 1; tries++)
      u_front.claim(held_bucket, result);
    if (result != 1)
      fail("front-end claim of a prepared MOVE's bucket refused 100 times");
    apb_read(REG_STATUS, value);
    live_max = int'(value[14:8]);
    foreach (ids[index])
      wait_done(ids[index], 30000);
    repeat (300) @(posedge clk);
    if (id_done[held_id])
      fail($sformatf("id %0d completed while the front end held its bucket %06h", held_id, held_bucket));
    $display("limits: %0d live slots; the last of %0d MOVEs %0s while the front end held its bucket",
             live_max, ids.size() + 1, id_done[held_id] ? "completed" : "waited");
    u_front.release_lock(held_bucket);
    front_busy[held_bucket] = 1'b0;
    wait_done(held_id, 20000);
    wait_idle(20000);

    // every slot busy: a long drain holds slots while more MOVEs wait
    ids.delete();
    live_max = 0;
    for (int count = 0; count < 72; count++) begin
      logic [23:0] bucket;
      int          entry;
      logic [511:0] line;
      bucket = buckets[count % buckets.size()];
      entry  = pick_entry(bucket);
      line   = bucket_line(bucket);
      if (entry >= 0 && entry_count(entry_of(line, entry)) < 250)
        ids.push_back(issue(OP_MOVE, bucket, entry_tag(entry_of(line, entry)), fresh_frame()));
    end
    repeat (20) begin
      repeat (300) @(posedge clk);
      apb_read(REG_STATUS, value);
      if (int'(value[14:8]) > live_max)
        live_max = int'(value[14:8]);
    end
    $display("limits: %0d MOVEs queued with drain 255, STATUS showed up to %0d live slots", ids.size(), live_max);
    if (live_max < 32)
      fail($sformatf("at most %0d slots live with %0d MOVEs waiting", live_max, ids.size()));
    wait_idle(60000);

    // credits exhausted: a slow controller holds every landing slot
    set_drain(2);
    u_dram.read_latency = 400;
    for (int count = 0; count < 6; count++) begin
      logic [23:0] bucket;
      int          entry;
      logic [511:0] line;
      bucket = buckets[count];
      entry  = pick_entry(bucket);
      line   = bucket_line(bucket);
      if (entry >= 0)
        void'(issue(OP_MOVE, bucket, entry_tag(entry_of(line, entry)), fresh_frame()));
    end
    repeat (600) @(posedge clk);
    apb_read(REG_RD_CREDITS, value);
    $display("limits: slow controller holds %0d reads, RD_CREDITS %0d, controller credits %0d",
             u_dram.in_flight, value, u_dram.credits);
    wait_idle(20000);
    $display("limits: at most %0d reads in flight with a 400-cycle controller", u_dram.in_flight_max);

    // long stretches of write back-pressure, drain 0: no completion posts
    // before its commit's bucket write is accepted (MC-1)
    set_drain(0);
    u_dram.read_latency = 20;
    u_dram.credits_min  = LANDING_SLOTS;
    u_dram.write_stall  = 500;
    u_dram.write_run    = 60;
    for (int count = 0; count < 8; count++) begin
      logic [23:0] bucket;
      int          entry;
      logic [511:0] line;
      bucket = buckets[6 + count];
      entry  = pick_entry(bucket);
      line   = bucket_line(bucket);
      if (entry >= 0)
        void'(issue(OP_MOVE, bucket, entry_tag(entry_of(line, entry)), fresh_frame()));
    end
    wait_idle(40000);
    u_dram.write_stall = 0;
    $display("limits: 8 MOVEs under 500-cycle write stalls done, controller credits fell to %0d", u_dram.credits_min);
    if (u_dram.credits_min > 1)
      fail($sformatf("write stalls never used up the copy buffer's read credits (least %0d)", u_dram.credits_min));

    // MC-2: one tag moves A to N1, then N1 to N2 while the first slot
    // drains, with the completion queue full; completions in allocation order
    pause_reader();
    set_drain(8);
    for (int count = 0; count < CPL_DEPTH; count++)
      void'(issue(OP_INVALIDATE, buckets[count], '0, '0));
    entry = pick_entry(buckets[20]);
    tag   = entry_tag(entry_of(bucket_line(buckets[20]), entry));
    result = u_sb.commit_writes;
    first  = issue(OP_MOVE, buckets[20], tag, fresh_frame());
    while (u_sb.commit_writes == result)
      @(posedge clk);
    second = issue(OP_MOVE, buckets[20], tag, fresh_frame());
    repeat (600) @(posedge clk);
    apb_read(REG_STATUS, value);
    $display("limits: second MOVE of tag %07h issued after the first one's commit, queue full, STATUS %08h", tag, value);
    reader_on = 1'b1;
    wait_done(first, 20000);
    wait_done(second, 20000);
    if (id_status[first] != ST_OK || id_status[second] != ST_OK)
      fail($sformatf("MOVE A to N1 then N1 to N2: statuses %0d and %0d, expected 0 and 0", id_status[first], id_status[second]));
    wait_idle(20000);

    // completion queue full: nobody reads for a while
    pause_reader();
    set_drain(2);
    for (int count = 0; count < 4; count++) begin
      logic [23:0] bucket;
      int          entry;
      logic [511:0] line;
      bucket = buckets[14 + count];
      entry  = pick_entry(bucket);
      line   = bucket_line(bucket);
      if (entry >= 0)
        void'(issue(OP_MOVE, bucket, entry_tag(entry_of(line, entry)), fresh_frame()));
    end
    for (int count = 0; count < 12; count++)
      void'(issue(OP_INVALIDATE, buckets[count], '0, '0));
    repeat (3000) @(posedge clk);
    apb_read(REG_CPL_COUNT, value);
    if (value != CPL_DEPTH)
      fail($sformatf("CPL_COUNT reads %0d with more completions waiting, expected %0d", value, CPL_DEPTH));
    apb_read(REG_STATUS, value);
    $display("limits: completion queue full, STATUS %08h", value);
    if (value[0] || value[14:8] == 0)
      fail($sformatf("STATUS %08h while MOVE completions wait to post, expected busy with live slots", value));
    reader_on = 1'b1;
    wait_idle(20000);
  endtask

  // ==========================================================================
  // Run 7: resets in mid-traffic and during APB accesses
  // ==========================================================================

  task automatic reset_in_traffic(input string label, input bit core, input bit apb);
    logic [27:0] moving [$];
    logic [23:0] claim_bucket;
    int          command_id;
    longint      release_cycle;
    traffic_on = 1'b1;
    front_on   = 1'b1;
    fork
      command_traffic();
      front_traffic();
    join_none
    repeat (2500 + $urandom_range(500)) @(posedge clk);
    traffic_on = 1'b0;
    front_on   = 1'b0;
    while (traffic_threads > 0)
      @(posedge clk);
    moving.delete();
    for (int index = 0; index < u_sb.command_count; index++) begin
      if (u_sb.prepared[index] && u_sb.state[index] != 4 && u_sb.state[index] != 5)
        moving.push_back(u_sb.old_frame[index]);
    end
    if (!core) begin
      pause_reader();
      apb_reset(4);
      reader_on = 1'b1;
      repeat (200) @(posedge clk);
      wait_idle(30000);
      $display("%s: APB reset alone in traffic, %0d moves in flight carried on", label, moving.size());
      return;
    end
    pause_reader();
    rst_n = 1'b0;
    forget_traffic();
    if (apb)
      apb_reset(4);
    // the synchroniser and output registers take three edges to stop the ports
    repeat (4) @(posedge clk);
    claim_bucket = 24'hD0_0000 | 24'($urandom_range(255));
    offer_through_reset(claim_bucket, command_id);
    repeat (60) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    release_cycle = cycle;
    reader_on = 1'b1;
    after_reset_checks(label, claim_bucket, command_id, release_cycle);
    expect_read(REG_BKT_BASE, 32'h0, "BKT_BASE after reset");
    expect_read(REG_DRAIN_TIME, 32'h4, "DRAIN_TIME after reset");
    set_bucket_base(10'h2A5);
    set_drain(2);
    lookups_all_miss(300, moving);
    $display("%s: reset with %0d frames moving; 300 lookups after it all missed", label, moving.size());
  endtask

  task automatic test_reset();
    logic [31:0] value;
    int          grants;
    bit          error;
    bit          aborted;
    int          longest;
    string       outcomes;

    outcomes = "";
    set_bucket_base(10'h2A5);
    set_drain(2);
    make_buckets(24);
    lookup_mode   = LOOKUP_MIXED;
    lookup_pct    = 80;
    traffic_limit = 12;

    reset_in_traffic("reset rst_n alone", 1'b1, 1'b0);
    lookup_mode = LOOKUP_MIXED;
    reset_in_traffic("reset presetn alone", 1'b0, 1'b1);
    reset_in_traffic("reset both", 1'b1, 1'b1);
    lookup_mode = LOOKUP_OFF;

    // presetn alone keeps the registers, which live in the core domain
    pause_reader();
    apb_write(REG_BKT_BASE, 32'h123);
    apb_reset(4);
    repeat (3) @(posedge pclk);
    expect_read(REG_BKT_BASE, 32'h123, "BKT_BASE after presetn alone");
    apb_write(REG_BKT_BASE, {22'h0, u_sb.bkt_base});

    // an APB access that overlaps the assertion of rst_n, at each pclk cycle
    longest = u_apb.longest;
    for (int step = 0; step < longest + 2; step++) begin
      for (int kind = 0; kind < 2; kind++) begin
        int          edges_after;
        int          command_id;
        longint      release_cycle;
        fork
          u_apb.access(kind == 1, (kind == 1) ? REG_DRAIN_TIME : REG_ID, 32'h7, value, error, aborted);
          begin
            while (!u_apb.in_access)
              @(posedge pclk);
            repeat (step) @(posedge pclk);
            #2.3;
            rst_n = 1'b0;
            edges_after = 0;
            while (u_apb.in_access) begin
              @(posedge pclk);
              #1;
              edges_after++;
            end
          end
        join
        forget_traffic();
        repeat (4) @(posedge clk);
        offer_through_reset(24'hD1_0000 | 24'(step * 2 + kind), command_id);
        repeat (60) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        release_cycle = cycle;
        // pready sampled at the k-th edge after rst_n fell rose k - 1 cycles after it
        if (edges_after >= 4 && !error)
          fail($sformatf("APB %s whose pready rose %0d pclk cycles after rst_n fell ended without pslverr",
                         (kind == 1) ? "write" : "read", edges_after - 1));
        if (!error && kind == 0 && value != ID_VALUE)
          fail($sformatf("APB read that ended normally across rst_n returned %08h", value));
        outcomes = {outcomes, $sformatf(" %0d:%s", edges_after, error ? "err" : "ok")};
        reader_on = 1'b1;
        after_reset_checks($sformatf("reset in APB cycle %0d", step), 24'hD1_0000 | 24'(step * 2 + kind),
                           command_id, release_cycle);
        pause_reader();
        expect_read(REG_DRAIN_TIME, 32'h4, "DRAIN_TIME after a write that overlapped rst_n");
      end
    end
    $display("reset: rst_n asserted in each of %0d pclk cycles of a read and of a write; pclk edges from rst_n to pready and result:%s",
             longest + 2, outcomes);
    reader_on = 1'b1;
    set_bucket_base(10'h2A5);
    set_drain(2);

    // the lock table is empty after a reset from a random start
    grants = 0;
    for (int index = 0; index < FRONT_ENTRIES + 1; index++) begin
      int result;
      u_front.claim(24'hE5_0000 + 24'(index), result);
      grants += (result == 1);
    end
    for (int index = 0; index < FRONT_ENTRIES + 1; index++)
      u_front.release_lock(24'hE5_0000 + 24'(index));
    if (grants != FRONT_ENTRIES)
      fail($sformatf("%0d of %0d front-end claims granted after reset, expected %0d", grants, FRONT_ENTRIES + 1,
                     FRONT_ENTRIES));
    $display("reset: %0d of %0d front-end claims granted after reset", grants, FRONT_ENTRIES + 1);
    test_mode_reset();
  endtask

  // In test mode the internal reset follows rst_n with no synchroniser:
  // the ports close and open again with rst_n, and the core answers a claim
  // once rst_n is high. Test mode opens every clock gate, so the core is
  // reset normally afterwards.
  task automatic test_mode_reset();
    int          command_id;
    int          answers_before;
    bit          closed;
    bit          opened;
    bit          answered;
    longint      release_cycle;
    pause_reader();
    wait_idle(20000);
    rst_n = 1'b0;
    forget_traffic();
    repeat (8) @(posedge clk);
    test_mode = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;
    opened = cmd_ready && lock_claim_ready && redir_req_ready;
    answers_before = u_front.claims_answered;
    u_front.offer_claim(24'hE6_0001);
    repeat (6) @(posedge clk);
    #0.1;
    answered = u_front.claims_answered > answers_before;
    rst_n = 1'b0;
    forget_traffic();
    repeat (2) @(posedge clk);
    #0.1;
    closed = !cmd_ready && !lock_claim_ready && !redir_req_ready;
    repeat (4) @(posedge clk);
    test_mode = 1'b0;
    $display("reset: test mode: ports %0s two cycles after rst_n rose, claim %0s, ports %0s two cycles after rst_n fell",
             opened ? "open" : "closed", answered ? "answered" : "not answered", closed ? "closed" : "open");
    if (!opened)
      fail($sformatf("test mode: ready cmd %0b claim %0b redirect %0b two cycles after rst_n rose, expected 1",
                     cmd_ready, lock_claim_ready, redir_req_ready));
    if (!answered)
      fail("test mode: a claim offered with rst_n high got no answer");
    if (!closed)
      fail("test mode: a ready was 1 two cycles after rst_n fell");
    repeat (60) @(posedge clk);
    offer_through_reset(24'hE6_0002, command_id);
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    release_cycle = cycle;
    reader_on = 1'b1;
    after_reset_checks("reset after test mode", 24'hE6_0002, command_id, release_cycle);
    set_bucket_base(10'h2A5);
    set_drain(2);
  endtask

  // ==========================================================================
  // Run 8: APB registers and the completion queue
  // ==========================================================================

  task automatic test_apb();
    logic [31:0]  value;
    logic [11:0]  read_only [10] = '{REG_ID, REG_STATUS, REG_RD_CREDITS, REG_CPL_COUNT, REG_CPL_ID, REG_CPL_OLD,
                                     REG_CPL_NEW, REG_MBIST_STATUS, REG_MBIST_FAIL, REG_CPL_TAKE};
    logic [11:0]  unmapped [6] = '{12'h038, 12'h03C, 12'h044, 12'h100, 12'h800, 12'hFFC};
    int           ids [$];
    int           id;
    int           entry;
    logic [511:0] line;

    pause_reader();
    u_apb.longest       = 0;
    u_apb.shortest      = 1000;
    u_apb.fast_longest  = 0;
    u_apb.fast_shortest = 1000;
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_BKT_BASE, 32'h0, "BKT_BASE reset value");
    expect_read(REG_DRAIN_TIME, 32'h4, "DRAIN_TIME reset value");
    expect_read(REG_STATUS, 32'h5, "STATUS when idle");
    expect_read(REG_RD_CREDITS, LANDING_SLOTS, "RD_CREDITS when idle");
    expect_read(REG_CPL_COUNT, 32'h0, "CPL_COUNT empty");
    expect_read(REG_CPL_ID, 32'h0, "CPL_ID empty");
    expect_read(REG_CPL_OLD, 32'h0, "CPL_OLD empty");
    expect_read(REG_CPL_NEW, 32'h0, "CPL_NEW empty");
    expect_read(REG_CPL_TAKE, 32'h0, "CPL_TAKE empty");
    expect_read(REG_CPL_COUNT, 32'h0, "CPL_COUNT after a read of CPL_TAKE with the queue empty");
    expect_read(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS reset value");
    expect_read(REG_MBIST_SEL, 32'h0, "MBIST_SEL reset value");
    expect_read(REG_MBIST_FAIL, 32'h0, "MBIST_FAIL reset value");

    apb_write(REG_BKT_BASE, 32'hFFFF_FFFF);
    expect_read(REG_BKT_BASE, 32'h3FF, "BKT_BASE after all ones");
    apb_write(REG_DRAIN_TIME, 32'hFFFF_FFFF);
    expect_read(REG_DRAIN_TIME, 32'hFF, "DRAIN_TIME after all ones");
    apb_write(REG_MBIST_SEL, 32'hFFFF_FFFF);
    expect_read(REG_MBIST_SEL, 32'hF, "MBIST_SEL after all ones");
    apb_write(REG_MBIST_SEL, 32'h0);
    apb_write(REG_CPL_POP, 32'h1);
    expect_read(REG_CPL_COUNT, 32'h0, "CPL_COUNT after a pop of the empty queue");

    foreach (read_only[index]) begin
      expect_error(1'b1, read_only[index], "read-only register");
    end
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    expect_read(REG_STATUS, 32'h5, "STATUS after a write");
    expect_read(REG_RD_CREDITS, LANDING_SLOTS, "RD_CREDITS after a write");
    foreach (unmapped[index]) begin
      expect_error(1'b0, unmapped[index], "unmapped address");
      expect_error(1'b1, unmapped[index], "unmapped address");
    end
    apb_read(REG_CPL_POP, value);
    apb_read(REG_MBIST_CTRL, value);
    expect_read(REG_BKT_BASE, 32'h3FF, "BKT_BASE after errors");
    $display("apb: 15 registers, %0d read-only writes and %0d unmapped accesses with pslverr; accesses took %0d to %0d pclk cycles, %0d to %0d to the completion registers",
             $size(read_only), 2 * $size(unmapped), u_apb.shortest, u_apb.longest, u_apb.fast_shortest,
             u_apb.fast_longest);
    if (u_apb.shortest != 5 || u_apb.longest != 5)
      fail($sformatf("APB accesses after an idle cycle took %0d to %0d pclk cycles, not 5", u_apb.shortest, u_apb.longest));
    if (u_apb.fast_shortest != 2 || u_apb.fast_longest != 2)
      fail($sformatf("APB accesses to the completion registers took %0d to %0d pclk cycles, not 2", u_apb.fast_shortest,
                     u_apb.fast_longest));

    set_bucket_base(10'h000);
    set_drain(4);
    make_buckets(12);

    // completions in order through CPL_*: ten INVALIDATEs fill the queue
    for (int count = 0; count < 10; count++)
      ids.push_back(issue(OP_INVALIDATE, buckets[count], '0, '0));
    repeat (800) @(posedge clk);
    expect_read(REG_CPL_COUNT, CPL_DEPTH, "CPL_COUNT with ten completions posted");
    for (int count = 0; count < 10; count++) begin
      logic [31:0] head;
      apb_read(REG_CPL_COUNT, value);
      if (value != ((count < 2) ? CPL_DEPTH : 10 - count))
        fail($sformatf("CPL_COUNT reads %0d after %0d pops", value, count));
      apb_read(REG_CPL_ID, head);
      if (head[7:0] != ids[count][7:0] || head[11:8] != 0 || head[31:12] != 0)
        fail($sformatf("CPL_ID reads %08h, expected id %0d status 0", head, ids[count]));
      apb_write(REG_CPL_POP, 32'h1);
      completion_seen(head[7:0], int'(head[11:8]), '0, '0);
      if (count == 0)
        repeat (100) @(posedge clk);

      // A popped entry takes the next completion a few clk cycles after
      // the pop, and CPL_COUNT counts it at most three pclk cycles later.
      repeat (4) @(posedge pclk);
    end
    expect_read(REG_CPL_COUNT, 32'h0, "CPL_COUNT after all pops");

    // a MOVE, a refused MOVE and an unknown op code, read field by field
    entry = pick_entry(buckets[0]);
    line  = bucket_line(buckets[0]);
    id = issue(OP_MOVE, buckets[0], entry_tag(entry_of(line, entry)), fresh_frame());
    repeat (150) @(posedge clk);
    apb_read(REG_STATUS, value);
    if (value[0] || value[14:8] != 1)
      fail($sformatf("STATUS reads %08h during a MOVE, expected busy with one live slot", value));
    void'(issue(OP_MOVE, buckets[1], 28'hFFF_FFFF, fresh_frame()));
    void'(issue(9, buckets[1], '0, '0));
    reader_frames = 1'b1;
    reader_on     = 1'b1;
    wait_idle(20000);
    if (id_status[id] != ST_OK || id_old[id] != entry_frame(entry_of(line, entry)))
      fail($sformatf("MOVE completion status %0d old %07h", id_status[id], id_old[id]));
    expect_read(REG_STATUS, 32'h5, "STATUS idle again");
    expect_read(REG_RD_CREDITS, LANDING_SLOTS, "RD_CREDITS idle again");
    $display("apb: ten completions popped in order, MOVE, TAG_ABSENT and BAD_OP completions read");
  endtask

  // ==========================================================================
  // Runs 9 and 10: memory BIST (DR-7)
  // ==========================================================================

  bit watch_mbist = 1'b0;
  int mbist_ready_cycles = 0;

  // counted between two polls that both read running
  always @(posedge clk) begin
    if (watch_mbist && (cmd_ready || redir_req_ready))
      mbist_ready_cycles++;
  end

  task automatic run_mbist(output logic [31:0] final_status);
    logic [31:0] value;
    int          polls;
    int          result;
    bit          running_seen;
    pause_reader();
    u_sb.expect_redir_ready = 1'b0;
    apb_write(REG_MBIST_CTRL, 32'h1);
    running_seen = 1'b0;
    polls = 0;
    do begin
      int ready_before;
      ready_before = mbist_ready_cycles;
      apb_read(REG_MBIST_STATUS, value);
      polls++;
      // the poll read running after it started, so MBIST ran up to its start
      if (value[0] && running_seen && ready_before != 0)
        fail($sformatf("cmd_ready or redir_req_ready was 1 in %0d cycles while MBIST ran", ready_before));
      mbist_ready_cycles -= ready_before;
      if (value[0] && !running_seen) begin
        running_seen = 1'b1;
        watch_mbist  = 1'b1;
        u_front.claim(24'h77_0077, result);
        if (result != 1)
          fail("front-end claim refused while MBIST runs");
        u_front.release_lock(24'h77_0077);
        apb_read(REG_STATUS, value);
        if (!value[1])
          fail("STATUS bit 1 clear while MBIST runs");
        apb_read(REG_MBIST_STATUS, value);
        mbist_ready_cycles = 0;
      end
    end while (!value[1] && polls < 5000);
    watch_mbist = 1'b0;
    final_status = value;
    if (!running_seen)
      fail("MBIST_STATUS never showed running");
    if (!value[1])
      fail("MBIST did not finish");
    repeat (10) @(posedge clk);
    u_sb.expect_redir_ready = 1'b1;
    reader_on = 1'b1;
  endtask

  task automatic test_mbist();
    logic [31:0]  value;
    int           id;
    int           fills_before;
    int           entry;
    logic [511:0] line;

    set_bucket_base(10'h155);
    set_drain(8);
    make_buckets(6);

    // start refused while a slot is live, and nothing disturbed
    for (int round = 0; round < 2; round++) begin
      int index;
      entry = pick_entry(buckets[round]);
      line  = bucket_line(buckets[round]);
      index = u_sb.command_count + cmd_queue.size();
      id    = issue(OP_MOVE, buckets[round], entry_tag(entry_of(line, entry)), fresh_frame());
      lookup_mode = LOOKUP_MIXED;
      lookup_pct  = 100;
      while (u_sb.command_count <= index || u_sb.lines_written[index] < ((round == 0) ? 10 : LINES))
        @(posedge clk);
      repeat (10) @(posedge clk);
      apb_write(REG_MBIST_CTRL, 32'h1);
      apb_read(REG_MBIST_STATUS, value);
      if (!value[2] || value[0])
        fail($sformatf("MBIST start while busy: MBIST_STATUS %08h, expected start refused and not running", value));
      wait_done(id, 20000);
      lookup_mode = LOOKUP_OFF;
      if (id_status[id] != ST_OK)
        fail($sformatf("MOVE during a refused MBIST start completed with status %0d", id_status[id]));
    end
    $display("mbist: start refused during a copy and during a drain; both MOVEs completed");

    wait_idle(20000);
    move_and_wait(buckets[2], id);
    run_mbist(value);
    $display("mbist: MBIST_STATUS %08h at the end", value);
    if (value[26:16] != 0)
      fail($sformatf("MBIST failed on healthy macros: flags %03h", value[26:16]));
    for (int macro = 0; macro < 11; macro++) begin
      apb_write(REG_MBIST_SEL, macro);
      expect_read(REG_MBIST_FAIL, 32'h0, $sformatf("MBIST_FAIL of macro %0d", macro));
    end

    // every cache line is invalid after MBIST
    change_behind(buckets[2]);
    fills_before = u_sb.fills;
    move_and_wait(buckets[2], id);
    if (u_sb.fills == fills_before)
      fail("MOVE after MBIST of a bucket cached before it read no fill");
    wait_idle(20000);
  endtask

  // macro indices of each master (interface section 7.1)
  function automatic logic [10:0] master_macros(input string master);
    case (master)
      "fakeram_256x128":   return 11'b000_0000_1111;
      "fakeram7_256x32":   return 11'b000_0001_0000;
      "fakeram7_64x28":    return 11'b000_0010_0000;
      "fakeregfile_64x64": return 11'b000_0100_0000;
      "fakeram7_64x256":   return 11'b111_1000_0000;
      default:             return 11'b000_0000_0000;
    endcase
  endfunction

  // a stuck bit fails at its word in the first ascending read; a coupled
  // pair fails at its victim word in the first descending read
  task automatic test_mbist_fault();
    logic [31:0] value;
    logic [31:0] expected;
    string       fault_master;
    string       couple_master;
    int          fault_word;
    int          couple_word;
    logic [10:0] fault_macros;
    logic [10:0] couple_macros;
    fault_master  = "";
    couple_master = "";
    fault_word    = 5;
    couple_word   = 100;
    void'($value$plusargs("sram_fault=%s", fault_master));
    void'($value$plusargs("sram_couple=%s", couple_master));
    void'($value$plusargs("sram_fault_word=%d", fault_word));
    void'($value$plusargs("sram_couple_word=%d", couple_word));
    fault_macros  = master_macros(fault_master);
    couple_macros = master_macros(couple_master);
    if ((fault_macros & couple_macros) != 0)
      fail("bench: +sram_fault and +sram_couple name one master");
    run_mbist(value);
    $display("mbist_fault: stuck bit in %s word %0d, coupled words %0d and %0d in %s, MBIST_STATUS %08h",
             fault_master, fault_word, couple_word, couple_word + 1, couple_master, value);
    if (value[26:16] != (fault_macros | couple_macros))
      fail($sformatf("fail flags %03h, expected %03h", value[26:16], fault_macros | couple_macros));
    for (int macro = 0; macro < 11; macro++) begin
      int words;
      words = (macro <= 4) ? 256 : 64;
      if (fault_macros[macro])
        expected = 32'h8000_0000 | 32'(fault_word % words);
      else if (couple_macros[macro])
        expected = 32'h8000_0000 | 32'(couple_word % words);
      else
        expected = 32'h0;
      apb_write(REG_MBIST_SEL, macro);
      expect_read(REG_MBIST_FAIL, expected, $sformatf("MBIST_FAIL of macro %0d", macro));
      if (expected != 0)
        $display("mbist_fault: MBIST_FAIL of macro %0d reads failed at address %0d as expected", macro, expected[7:0]);
    end
  endtask

  // ==========================================================================
  // Run 11: review cases
  // ==========================================================================

  task automatic front_during_copy(input logic [23:0] bucket, input int kind, input int expected, input string name);
    int           entry;
    int           id;
    int           index;
    int           result;
    logic [511:0] line;
    logic [27:0]  tag;
    logic [27:0]  frame;
    line  = bucket_line(bucket);
    entry = pick_entry(bucket);
    tag   = entry_tag(entry_of(line, entry));
    frame = entry_frame(entry_of(line, entry));
    if (kind == 1) begin
      line[64*entry +: 64] = entry_word(tag, frame, 8'd1);
      store_bucket(bucket, line);
    end
    index = u_sb.command_count;
    id    = issue(OP_MOVE, bucket, tag, fresh_frame());
    while (u_sb.command_count <= index || !u_sb.prepared[index])
      @(posedge clk);
    while (u_sb.lines_written[index] < 20)
      @(posedge clk);
    front_busy[bucket] = 1'b1;
    u_front.claim(bucket, result);
    if (result != 1)
      fail($sformatf("%s: front-end claim during the copy refused", name));
    line  = bucket_line(bucket);
    entry = find_tag(line, tag);
    case (kind)
      0: line[64*entry +: 64] = '0;
      1: line[64*entry +: 64] = entry_word(tag, frame, 8'd1);
      default: line[64*entry +: 64] = entry_word(tag, frame, entry_count(entry_of(line, entry)) + 8'd3);
    endcase
    u_front.write_line(bucket_address(bucket), line);
    u_front.release_lock(bucket);
    front_busy[bucket] = 1'b0;
    wait_done(id, 20000);
    line = bucket_line(bucket);
    if (id_status[id] != expected)
      fail($sformatf("%s: status %0d, expected %0d", name, id_status[id], expected));
    if (kind == 1 && find_tag(line, tag) >= 0)
      fail($sformatf("%s: entry not cleared:%s", name, bucket_text(line)));
    $display("review: %s gives status %0d", name, id_status[id]);
  endtask

  // A group of four MOVEs of one bucket that the engine has not cached;
  // during the copy the front end removes the entry of member "removed" and
  // takes the last host reference of the next member. One prepare write, one
  // commit write, and statuses 4, 5 and 0 at those members' places (MC-9).
  task automatic group_statuses(input logic [23:0] bucket, input int removed);
    int           ids [4];
    int           expected [4];
    int           first_index;
    int           result;
    int           prepares_before;
    int           commits_before;
    logic [511:0] line;
    logic [27:0]  tags [4];
    line = '0;
    for (int index = 0; index < ENTRIES; index++)
      line[64*index +: 64] = entry_word({4'h9, 8'(removed), 16'(index + 1)}, fresh_frame(), 8'd3);
    store_bucket(bucket, line);
    prepares_before = u_sb.prepare_writes;
    commits_before  = u_sb.commit_writes;
    first_index     = u_sb.command_count + cmd_queue.size();
    for (int member = 0; member < 4; member++) begin
      tags[member]     = entry_tag(entry_of(line, member));
      ids[member]      = issue(OP_MOVE, bucket, tags[member], fresh_frame());
      expected[member] = ST_OK;
    end
    expected[removed]           = ST_ENTRY_CHANGED;
    expected[(removed + 1) % 4] = ST_LAST_REF;
    for (int waited = 0; waited < 20000; waited++) begin
      if (u_sb.command_count > first_index + 3 && u_sb.prepared[first_index + 3] &&
          u_sb.lines_written[first_index] >= 20)
        break;
      @(posedge clk);
    end
    if (!u_sb.prepared[first_index + 3])
      fail("group of four: the fourth MOVE was never prepared");
    front_busy[bucket] = 1'b1;
    u_front.claim(bucket, result);
    if (result != 1)
      fail("group of four: front-end claim during the copy refused");
    line = bucket_line(bucket);
    line[64*find_tag(line, tags[removed]) +: 64] = '0;
    line[64*find_tag(line, tags[(removed + 1) % 4]) +: 64] =
      entry_word(tags[(removed + 1) % 4], entry_frame(entry_of(line, find_tag(line, tags[(removed + 1) % 4]))), 8'd1);
    u_front.write_line(bucket_address(bucket), line);
    u_front.release_lock(bucket);
    front_busy[bucket] = 1'b0;
    for (int member = 0; member < 4; member++) begin
      wait_done(ids[member], 20000);
      if (id_status[ids[member]] != expected[member])
        fail($sformatf("group of four, member %0d: status %0d, expected %0d", member, id_status[ids[member]],
                       expected[member]));
    end
    if (u_sb.prepare_writes - prepares_before != 1 || u_sb.commit_writes - commits_before != 1)
      fail($sformatf("group of four: %0d prepare and %0d commit writes, expected 1 and 1",
                     u_sb.prepare_writes - prepares_before, u_sb.commit_writes - commits_before));
    $display("review: group of four, statuses %0d %0d %0d %0d, one prepare and one commit write",
             id_status[ids[0]], id_status[ids[1]], id_status[ids[2]], id_status[ids[3]]);
  endtask

  task automatic test_review();
    int           id;
    int           first;
    int           second;
    int           writes_before;
    int           entry;
    int           other;
    logic [511:0] line;
    logic [511:0] line_before;
    logic [27:0]  tag;
    int           ids [$];

    set_bucket_base(10'h2A5);
    make_buckets(16);
    lookup_mode = LOOKUP_MIXED;
    lookup_pct  = 90;

    // DR-2: duplicate MOVEs of one tag, in one group and in two groups
    set_drain(255);
    line  = bucket_line(buckets[0]);
    entry = pick_entry(buckets[0]);
    tag   = entry_tag(entry_of(line, entry));
    if (entry_count(entry_of(line, entry)) >= 254) begin
      line[64*entry +: 64] = entry_word(tag, entry_frame(entry_of(line, entry)), 8'd3);
      store_bucket(buckets[0], line);
    end
    first  = issue(OP_MOVE, buckets[0], tag, fresh_frame());
    second = issue(OP_MOVE, buckets[0], tag, fresh_frame());
    void'(issue(OP_INVALIDATE, buckets[9], '0, '0));
    id     = issue(OP_MOVE, buckets[0], tag, fresh_frame());
    wait_done(second, 20000);
    wait_done(id, 20000);
    if (id_status[second] != ST_FRAME_BUSY || id_status[id] != ST_FRAME_BUSY)
      fail($sformatf("duplicate MOVEs: statuses %0d (same group) and %0d (next group), expected 2 and 2",
                     id_status[second], id_status[id]));

    // a MOVE onto the moving frame, and a MOVE whose new frame is its old one
    line  = bucket_line(buckets[1]);
    other = pick_entry(buckets[1]);
    id    = issue(OP_MOVE, buckets[1], entry_tag(entry_of(line, other)), u_sb.old_frame[u_sb.by_id[first]]);
    wait_done(id, 20000);
    if (id_status[id] != ST_FRAME_BUSY)
      fail($sformatf("MOVE onto a moving frame: status %0d, expected 2", id_status[id]));
    line  = bucket_line(buckets[2]);
    other = pick_entry(buckets[2]);
    id    = issue(OP_MOVE, buckets[2], entry_tag(entry_of(line, other)), entry_frame(entry_of(line, other)));
    wait_done(id, 20000);
    if (id_status[id] != ST_FRAME_BUSY)
      fail($sformatf("MOVE with new frame equal to old: status %0d, expected 2", id_status[id]));
    wait_done(first, 20000);
    if (id_status[first] != ST_OK)
      fail($sformatf("first of the duplicate MOVEs: status %0d", id_status[first]));
    $display("review: duplicate MOVEs, MOVE onto a moving frame and onto itself refused with status 2");

    // front end during the copy: remove, last referrer (c), count change
    set_drain(2);
    front_during_copy(buckets[3], 0, ST_ENTRY_CHANGED, "entry removed during the copy");
    front_during_copy(buckets[4], 1, ST_LAST_REF, "last referrer removed during the copy");
    front_during_copy(buckets[5], 2, ST_OK, "count raised during the copy");
    for (int removed = 0; removed < 4; removed++)
      group_statuses({16'hC7A0 | 16'(removed), 8'h3F}, removed);

    // (a) count 255: refused, bucket unchanged
    line  = bucket_line(buckets[6]);
    entry = pick_entry(buckets[6]);
    line[64*entry +: 64] = entry_word(entry_tag(entry_of(line, entry)), entry_frame(entry_of(line, entry)), 8'd255);
    store_bucket(buckets[6], line);
    line_before = line;
    writes_before = u_sb.prepare_writes + u_sb.commit_writes;
    id = issue(OP_MOVE, buckets[6], entry_tag(entry_of(line, entry)), fresh_frame());
    wait_done(id, 20000);
    if (id_status[id] != ST_COUNT_FULL || bucket_line(buckets[6]) != line_before ||
        u_sb.prepare_writes + u_sb.commit_writes != writes_before)
      fail($sformatf("count 255: status %0d, bucket %s", id_status[id],
                     (bucket_line(buckets[6]) == line_before) ? "unchanged" : "changed"));
    $display("review: MOVE of a count-255 entry refused with status %0d, bucket unchanged", id_status[id]);

    // (b) reused slots, drain 0: line 9 of the next move's old frame, every cycle
    set_drain(0);
    lookup_mode = LOOKUP_NEXT;
    lookup_pct  = 100;
    next_scan   = u_sb.command_count;
    for (int count = 0; count < 80; count++) begin
      logic [23:0] bucket;
      bucket = buckets[count % buckets.size()];
      line   = bucket_line(bucket);
      entry  = pick_entry(bucket);
      if (entry >= 0 && entry_count(entry_of(line, entry)) < 250)
        void'(issue(OP_MOVE, bucket, entry_tag(entry_of(line, entry)), fresh_frame()));
      if (count % 8 == 7)
        wait_idle(20000);
    end
    wait_idle(20000);
    lookup_mode = LOOKUP_OFF;
    $display("review: %0d MOVEs with lookups of line 9 of the next old frame around its first write, %0d moved answers so far",
             80, u_sb.moved_answers);

    // DR-3: lookups hitting every cycle during back-to-back MOVEs
    lookup_mode = LOOKUP_HOT;
    lookup_pct  = 100;
    ids.delete();
    for (int count = 0; count < 6; count++) begin
      line  = bucket_line(buckets[7 + count]);
      entry = pick_entry(buckets[7 + count]);
      if (entry >= 0)
        ids.push_back(issue(OP_MOVE, buckets[7 + count], entry_tag(entry_of(line, entry)), fresh_frame()));
    end
    wait_idle(20000);
    $display("review: %0d back-to-back MOVEs under lookups that hit every cycle, %0d moved answers so far",
             ids.size(), u_sb.moved_answers);

    // lookups of line 0 across allocation and freeing, drain 0
    set_drain(0);
    lookup_mode = LOOKUP_TARGET;
    for (int count = 0; count < 4; count++) begin
      line  = bucket_line(buckets[count + 13]);
      entry = pick_entry(buckets[count + 13]);
      lookup_target = {entry_frame(entry_of(line, entry)), 6'(count * 21)};
      repeat (20) @(posedge clk);
      id = issue(OP_MOVE, buckets[count + 13], entry_tag(entry_of(line, entry)), fresh_frame());
      wait_done(id, 20000);
      repeat (20) @(posedge clk);
    end
    lookup_mode = LOOKUP_OFF;
    $display("review: lookups of the old frame in every cycle from before allocation to after freeing, 4 MOVEs");
  endtask

  // ==========================================================================
  // Run 12: BKT_BASE change, copy rates and completion reads
  // ==========================================================================

  localparam int IDLE_LIMIT    = 8;
  localparam int STREAM_GROUPS = 68;

  // copy lines from their beat to their write, seen at the ports
  bit           watch_lines           = 1'b0;
  logic [33:0]  tag_address [0:127];
  longint       landed_cycle [logic [33:0]];
  logic [27:0]  old_of_new [logic [27:0]];
  int           line_waits            = 0;
  int           line_wait_max         = 0;
  int           line_wait_least       = 1000;
  int           lines_landed          = 0;
  int           idle_run              = 0;
  int           idle_run_max          = 0;
  longint       idle_run_cycle        = 0;
  int           idle_cycles           = 0;
  logic [33:0]  fill_addresses [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (dram_rd_req_valid && dram_rd_req_ready) begin
        if (dram_rd_req_tag < FILL_TAG)
          tag_address[dram_rd_req_tag[6:0]] = dram_rd_req_addr;
        else
          fill_addresses.push_back(dram_rd_req_addr);
      end

      // a cycle in which the write port takes nothing while copy lines have
      // landed and wait to be written
      if (watch_lines) begin
        if (lines_landed > 0 && !(dram_wr_valid && dram_wr_ready)) begin
          idle_run++;
          idle_cycles++;
          if (idle_run > idle_run_max) begin
            idle_run_max   = idle_run;
            idle_run_cycle = cycle;
          end
        end else begin
          idle_run = 0;
        end
      end

      if (watch_lines && dram_rd_data_valid && dram_rd_data_tag < FILL_TAG) begin
        landed_cycle[tag_address[dram_rd_data_tag[6:0]]] = cycle;
        lines_landed++;
      end
      if (watch_lines && dram_wr_valid && dram_wr_ready && old_of_new.exists(dram_wr_addr[33:6])) begin
        logic [33:0] source;
        int          waited;
        source = {old_of_new[dram_wr_addr[33:6]], dram_wr_addr[5:0]};
        if (landed_cycle.exists(source)) begin
          waited = int'(cycle - landed_cycle[source]);
          line_waits++;
          lines_landed--;
          if (waited < line_wait_least)
            line_wait_least = waited;
          if (waited > line_wait_max)
            line_wait_max = waited;
          landed_cycle.delete(source);
        end
      end
    end
  end

  function automatic void clear_line_waits();
    landed_cycle.delete();
    line_waits      = 0;
    line_wait_max   = 0;
    line_wait_least = 1000;
    lines_landed    = 0;
    idle_run        = 0;
    idle_run_max    = 0;
    idle_run_cycle  = 0;
    idle_cycles     = 0;
  endfunction

  function automatic string percent_text(input longint count, input longint cycles);
    longint hundredths;
    hundredths = (cycles > 0) ? (10000 * count) / cycles : 0;
    return $sformatf("%0d.%02d%%", hundredths / 100, hundredths % 100);
  endfunction

  // longest run of consecutive cycles in a window, and the cycle it ends at
  task automatic longest_run(input longint cycles [$], input longint first, input longint last, output int longest,
                             output longint ending);
    int     run;
    longint previous;
    longest  = 0;
    ending   = 0;
    run      = 0;
    previous = -2;
    foreach (cycles[index]) begin
      if (cycles[index] < first || cycles[index] > last)
        continue;
      run      = (cycles[index] == previous + 1) ? run + 1 : 1;
      previous = cycles[index];
      if (run > longest) begin
        longest = run;
        ending  = previous;
      end
    end
  endtask

  // a bucket of eight entries with count 3 and tags that name the bucket
  function automatic logic [511:0] stream_bucket(input logic [3:0] kind, input int number);
    logic [511:0] line;
    for (int index = 0; index < ENTRIES; index++)
      line[64*index +: 64] = entry_word({kind, 8'(number), 16'(index + 1)}, fresh_frame(), 8'd3);
    return line;
  endfunction

  function automatic int move_entry(input logic [23:0] bucket, input int entry);
    logic [511:0] line;
    logic [27:0]  frame;
    line  = bucket_line(bucket);
    frame = fresh_frame();
    old_of_new[frame] = entry_frame(entry_of(line, entry));
    return issue(OP_MOVE, bucket, entry_tag(entry_of(line, entry)), frame);
  endfunction

  // the window from the first copy write of command "first" to the last
  // copy write of command "last", both scoreboard indices
  task automatic write_window(input int first, input int last, output longint start, output longint finish);
    start  = 64'h7FFF_FFFF_FFFF_FFFF;
    finish = 0;
    for (int index = first; index <= last; index++) begin
      if (u_sb.first_write[index] != 0 && u_sb.first_write[index] < start)
        start = u_sb.first_write[index];
      if (u_sb.last_write[index] > finish)
        finish = u_sb.last_write[index];
    end
  endtask

  // ------------------------------------------------------------------
  // case 3: single MOVEs, a bucket write against the last landed line
  // ------------------------------------------------------------------

  // Forty MOVEs queued at once keep the copy streaming, and their prepare
  // and commit writes take the write port at many points of the frames.
  task automatic repairs_single();
    localparam int MOVES = 40;
    int          first_index;
    int          ids [$];
    longint      start;
    longint      finish;
    int          writes;
    longint      length;
    logic [23:0] bucket;

    reader_frames = 1'b0;
    lookup_target = {28'h2F0_0003, 6'd9};
    lookup_mode   = LOOKUP_TARGET;
    for (int count = 0; count < MOVES; count++) begin
      bucket = {16'hA3A0 + 16'(count), 8'(count * 5 + 2)};
      store_bucket(bucket, stream_bucket(4'hA, count));
    end
    clear_line_waits();
    watch_lines = 1'b1;
    first_index = u_sb.command_count + cmd_queue.size();
    for (int count = 0; count < MOVES; count++) begin
      bucket = {16'hA3A0 + 16'(count), 8'(count * 5 + 2)};
      ids.push_back(move_entry(bucket, 0));
    end
    foreach (ids[index])
      wait_done(ids[index], 40000);
    watch_lines = 1'b0;

    // The window holds 39 frames and about 78 bucket writes, one prepare
    // and one commit for each MOVE; which of the first and last MOVEs'
    // bucket writes fall inside it is allowed for with 4 cycles.
    write_window(first_index + 1, first_index + MOVES - 1, start, finish);
    writes = count_in(u_sb.copy_write_cycles, start, finish);
    length = finish - start + 1;
    $display("repairs: case 3: %0d single MOVEs: %0d copy writes in %0d cycles (%s), %0d bucket writes; write port idle with copy lines landed for %0d cycles, at most %0d in a row (ending at cycle %0d); lines waited %0d to %0d cycles from beat to write",
             MOVES, writes, length, percent_text(writes, length), count_in(bucket_write_cycles, start, finish),
             idle_cycles, idle_run_max, idle_run_cycle, line_wait_least, line_wait_max);
    if (line_waits != LINES * MOVES)
      fail($sformatf("repairs: case 3: %0d line waits measured, expected %0d", line_waits, LINES * MOVES));
    if (66 * longint'(writes) < 64 * (length - 4))
      fail($sformatf("repairs: case 3: copy writes %0d in %0d cycles (%s), less than 64 per 66 cycles", writes, length,
                     percent_text(writes, length)));
    if (idle_run_max > IDLE_LIMIT)
      fail($sformatf("repairs: case 3: the write port took nothing for %0d cycles in a row (to cycle %0d) while copy lines waited, more than %0d",
                     idle_run_max, idle_run_cycle, IDLE_LIMIT));
    wait_idle(20000);
  endtask

  // ------------------------------------------------------------------
  // cases 2 and 4: groups of four, completions read back to back
  // ------------------------------------------------------------------

  bit take_on   = 1'b0;
  bit take_busy = 1'b0;
  int take_count_reads = 0;
  int take_count_max   = 0;
  int take_errors      = 0;
  int take_completions = 0;

  // software's loop: CPL_COUNT, then CPL_ID and CPL_TAKE of each completion
  task automatic take_reader();
    logic [31:0] count;
    logic [31:0] head;
    logic [31:0] old_word;
    bit          error;
    take_busy = 1'b1;
    u_apb.back_to_back = 1'b1;
    while (take_on) begin
      u_apb.read(REG_CPL_COUNT, count, error);
      take_count_reads++;
      if (error) begin
        fail("repairs: case 4: CPL_COUNT read ended with pslverr");
        @(posedge pclk);
        continue;
      end
      if (int'(count) > take_count_max)
        take_count_max = int'(count);
      for (int entry = 0; entry < int'(count[3:0]); entry++) begin
        u_apb.read(REG_CPL_ID, head, error);
        if (error) begin
          fail("repairs: case 4: CPL_ID read ended with pslverr");
          break;
        end
        u_apb.read(REG_CPL_TAKE, old_word, error);
        if (error) begin
          // pop it the old way, so that the copy rate is still measured
          take_errors++;
          if (take_errors == 1)
            fail("repairs: case 4: CPL_TAKE read ended with pslverr; completions are popped through CPL_POP instead");
          u_apb.write(REG_CPL_POP, 32'h1, error);
          completion_taken(head[7:0], int'(head[11:8]), '0, 1'b0);
        end else begin
          completion_taken(head[7:0], int'(head[11:8]), old_word[27:0], 1'b1);
        end
        take_completions++;
      end
    end
    u_apb.back_to_back = 1'b0;
    take_busy = 1'b0;
  endtask

  task automatic repairs_stream();
    logic [23:0] bucket;
    int          id;
    int          first_index;
    longint      start;
    longint      finish;
    int          writes;
    longint      length;
    longint      stream_start;
    longint      stream_end;
    int          gap_longest;
    longint      gap_end;

    for (int group = 0; group < STREAM_GROUPS; group++) begin
      bucket = {16'hB4B0 + 16'(group), 8'(group * 3 + 1)};
      store_bucket(bucket, stream_bucket(4'hB, group));
    end
    id = issue(OP_FLUSH, '0, '0, '0);
    wait_done(id, 20000);
    wait_idle(20000);

    pause_reader();
    u_apb.fast_longest  = 0;
    u_apb.fast_shortest = 1000;
    take_on = 1'b1;
    fork
      take_reader();
    join_none
    lookup_target = {28'h2F0_0004, 6'd9};
    lookup_mode   = LOOKUP_TARGET;
    first_index   = u_sb.command_count + cmd_queue.size();

    // Whether a fill's gap in the beats meets the read-out's bank guess
    // depends on the parity of the read latency, so the first nine groups
    // see 21 cycles and the rest 20.
    u_dram.read_latency = 21;
    fork
      begin
        while (u_sb.command_count <= first_index + 9 * GROUP_LIMIT || u_sb.first_read[first_index + 9 * GROUP_LIMIT] == 0)
          @(posedge clk);
        u_dram.read_latency = 20;
      end
    join_none
    clear_line_waits();
    watch_lines = 1'b1;
    for (int group = 0; group < STREAM_GROUPS; group++) begin
      bucket = {16'hB4B0 + 16'(group), 8'(group * 3 + 1)};
      while (cmd_queue.size() >= 8)
        @(posedge clk);
      for (int member = 0; member < GROUP_LIMIT; member++)
        void'(move_entry(bucket, member));
    end
    wait_idle(200000);
    watch_lines = 1'b0;
    take_on = 1'b0;
    while (take_busy)
      @(posedge pclk);
    reader_on = 1'b1;
    lookup_mode = LOOKUP_OFF;

    // case 2: groups 2 to 8 and 12 to 18, before a full completion queue
    // can hold back allocation
    for (int part = 0; part < 2; part++) begin
      int first_group;
      int last_group;
      first_group = (part == 0) ? 2 : 12;
      last_group  = first_group + 6;
      write_window(first_index + (first_group - 1) * GROUP_LIMIT, first_index + last_group * GROUP_LIMIT - 1, start, finish);
      writes = count_in(u_sb.copy_write_cycles, start, finish);
      length = finish - start + 1;
      longest_run(write_gap_cycles, start, finish, gap_longest, gap_end);
      $display("repairs: case 2: read latency %0d, groups %0d to %0d of four MOVEs: %0d copy writes in %0d cycles (%s), cycles %0d..%0d; %0d cycles without a copy write, %0d of them bucket writes, at most %0d in a row (to cycle %0d); %0d fills",
               (part == 0) ? 21 : 20, first_group, last_group, writes, length, percent_text(writes, length), start, finish,
               count_in(write_gap_cycles, start, finish), count_in(bucket_write_cycles, start, finish), gap_longest,
               gap_end, count_in(fill_cycles, start, finish));
      if (length <= 0 || 100 * longint'(writes) < 99 * length)
        fail($sformatf("repairs: case 2: read latency %0d: copy writes %0d in %0d cycles (%s), less than 99 per 100 cycles",
                       (part == 0) ? 21 : 20, writes, length, percent_text(writes, length)));
    end

    // case 4: cycles 8,000 to 16,000 of the stream
    write_window(first_index, first_index + STREAM_GROUPS * GROUP_LIMIT - 1, stream_start, stream_end);
    start  = stream_start + 8000;
    finish = (stream_start + 16000 < stream_end) ? stream_start + 16000 : stream_end;
    writes = count_in(u_sb.copy_write_cycles, start, finish);
    length = finish - start + 1;
    longest_run(write_gap_cycles, start, finish, gap_longest, gap_end);
    $display("repairs: case 4: %0d MOVEs in %0d groups over cycles %0d..%0d; cycles %0d..%0d of the stream: %0d copy writes in %0d cycles (%s), %0d cycles without a copy write, %0d of them bucket writes, at most %0d in a row (to cycle %0d); %0d completions through CPL_ID and CPL_TAKE, CPL_COUNT read %0d times, at most %0d; completion registers took %0d to %0d pclk cycles back to back; write port idle with copy lines landed for %0d cycles, at most %0d in a row",
             STREAM_GROUPS * GROUP_LIMIT, STREAM_GROUPS, stream_start, stream_end, start - stream_start,
             finish - stream_start, writes, length, percent_text(writes, length), count_in(write_gap_cycles, start, finish),
             count_in(bucket_write_cycles, start, finish), gap_longest, gap_end, take_completions, take_count_reads,
             take_count_max, u_apb.fast_shortest, u_apb.fast_longest, idle_cycles, idle_run_max);
    if (length < 6000)
      fail($sformatf("repairs: case 4: the stream ended %0d cycles after its first write, too soon for the window",
                     stream_end - stream_start));
    else if (100 * longint'(writes) < 99 * length)
      fail($sformatf("repairs: case 4: copy writes %0d in %0d cycles (%s), less than 99 per 100 cycles", writes, length,
                     percent_text(writes, length)));
    if (take_completions != STREAM_GROUPS * GROUP_LIMIT)
      fail($sformatf("repairs: case 4: %0d completions read, expected %0d", take_completions,
                     STREAM_GROUPS * GROUP_LIMIT));
    if (u_apb.fast_shortest != 2 || u_apb.fast_longest != 2)
      fail($sformatf("repairs: case 4: completion registers took %0d to %0d pclk cycles back to back, not 2",
                     u_apb.fast_shortest, u_apb.fast_longest));
  endtask

  // ------------------------------------------------------------------
  // case 1: a BKT_BASE change leaves no bucket of the old table cached
  // ------------------------------------------------------------------

  task automatic wait_status_idle();
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
    end while (!value[0] && polls < 200);
    if (!value[0])
      fail($sformatf("repairs: case 1: STATUS reads %08h after %0d polls, not idle", value, polls));
  endtask

  // MOVE of the entry at "entry" in the table at "base", whose line the
  // bench has just written; returns the check's verdict
  task automatic move_after_base(input string label, input logic [9:0] base, input logic [23:0] bucket,
                                 input int entry, input logic [511:0] line);
    logic [33:0]  address;
    logic [511:0] expected;
    logic [511:0] written;
    logic [27:0]  old;
    logic [27:0]  frame;
    int           id;
    int           fills_before;
    int           filled;
    int           same;
    address = {base, bucket};
    old     = entry_frame(entry_of(line, entry));
    u_dram.poke(address, line);
    u_sb.poke(address, line);
    wait_status_idle();
    set_bucket_base(base);
    fills_before = fill_addresses.size();
    frame = fresh_frame();
    id    = issue(OP_MOVE, bucket, entry_tag(entry_of(line, entry)), frame);
    wait_done(id, 20000);
    filled = 0;
    for (int index = fills_before; index < fill_addresses.size(); index++)
      filled += (fill_addresses[index] == address);
    expected = line;
    expected[64*entry +: 64] = entry_word(entry_tag(entry_of(line, entry)), frame, entry_count(entry_of(line, entry)));
    written = u_dram.peek(address);
    same = 0;
    for (int index = 0; index < LINES; index++)
      same += (u_dram.peek({frame, 6'(index)}) === u_dram.peek({old, 6'(index)}));
    $display("repairs: case 1: %s: %0d fills of %09h; status %0d, old frame %07h (table's %07h); %0d of 64 lines of %07h equal to %07h; bucket after:%s",
             label, filled, address, id_status[id], id_old[id], old, same, frame, old, bucket_text(written));
    if (filled == 0)
      fail($sformatf("repairs: case 1: %s: no fill of bucket line %09h", label, address));
    if (written !== expected)
      fail($sformatf("repairs: case 1: %s: bucket line %09h:%s; expected:%s", label, address, bucket_text(written),
                     bucket_text(expected)));
    if (same != LINES)
      fail($sformatf("repairs: case 1: %s: %0d of 64 lines of the new frame %07h differ from the table's old frame %07h",
                     label, LINES - same, frame, old));
    if (id_status[id] != ST_OK || id_old[id] != old)
      fail($sformatf("repairs: case 1: %s: completion status %0d old frame %07h, expected 0 and %07h", label,
                     id_status[id], id_old[id], old));
  endtask

  task automatic repairs_base();
    logic [23:0]  bucket;
    logic [27:0]  tag;
    logic [511:0] line;
    int           entry;
    bucket = 24'h5C_3A17;
    tag    = 28'hC1A_0005;
    entry  = 2;
    reader_frames = 1'b1;

    // the table at base 0, then another at 155 with the same tag in the
    // same entry, then the first table rewritten while 155 is in use
    line = stream_bucket(4'hC, 0);
    line[64*entry +: 64] = entry_word(tag, fresh_frame(), 8'd5);
    move_after_base("base 000, first MOVE", 10'h000, bucket, entry, line);
    line = stream_bucket(4'hC, 1);
    line[64*entry +: 64] = entry_word(tag, fresh_frame(), 8'd3);
    move_after_base("base 000 to 155", 10'h155, bucket, entry, line);
    line = stream_bucket(4'hC, 2);
    line[64*entry +: 64] = entry_word(tag, fresh_frame(), 8'd7);
    move_after_base("base 155 to 000", 10'h000, bucket, entry, line);
    wait_idle(20000);
  endtask

  // ------------------------------------------------------------------
  // out-of-order return: the copy rate of a sustained copy, printed for
  // the record (the specification sets no rate for this return order)
  // ------------------------------------------------------------------

  localparam int ORDER_GROUPS = 20;

  task automatic repairs_order(input int order, input int spread, input logic [3:0] kind);
    logic [23:0] bucket;
    int          id;
    int          first_index;
    longint      stream_start;
    longint      stream_end;
    longint      start;
    longint      finish;
    int          writes;
    longint      length;

    for (int group = 0; group < ORDER_GROUPS; group++) begin
      bucket = {12'hC4C, kind, 8'(group * 5 + 2)};
      store_bucket(bucket, stream_bucket(kind, group));
    end
    id = issue(OP_FLUSH, '0, '0, '0);
    wait_done(id, 20000);
    wait_idle(20000);

    pause_reader();
    take_on = 1'b1;
    fork
      take_reader();
    join_none
    u_dram.out_of_order   = order;
    u_dram.read_latency   = 20;
    u_dram.latency_spread = spread;
    first_index = u_sb.command_count + cmd_queue.size();
    for (int group = 0; group < ORDER_GROUPS; group++) begin
      bucket = {12'hC4C, kind, 8'(group * 5 + 2)};
      while (cmd_queue.size() >= 8)
        @(posedge clk);
      for (int member = 0; member < GROUP_LIMIT; member++)
        void'(move_entry(bucket, member));
    end
    wait_idle(200000);
    take_on = 1'b0;
    while (take_busy)
      @(posedge pclk);
    reader_on = 1'b1;
    u_dram.out_of_order   = 0;
    u_dram.latency_spread = 0;

    // from cycle 1,500 of the stream to 600 cycles before its end
    write_window(first_index, first_index + ORDER_GROUPS * GROUP_LIMIT - 1, stream_start, stream_end);
    start  = stream_start + 1500;
    finish = stream_end - 600;
    writes = count_in(u_sb.copy_write_cycles, start, finish);
    length = finish - start + 1;
    $display("repairs: out-of-order return, %0s, read latency 20 to %0d: %0d copy writes in %0d cycles (%s), cycles %0d..%0d of a stream of %0d groups of four",
             (order == 2) ? "newest ready beat first" : "any ready beat", 20 + spread, writes, length,
             percent_text(writes, length), start - stream_start, finish - stream_start, ORDER_GROUPS);
    if (length < 2000)
      fail($sformatf("repairs: out-of-order return: the stream took %0d cycles, too few for the window",
                     stream_end - stream_start));
  endtask

  task automatic test_repairs();
    set_bucket_base(10'h000);
    set_drain(4);
    u_dram.read_latency = 20;
    repairs_single();
    repairs_stream();
    repairs_base();
    repairs_order(1, 10, 4'hD);
    repairs_order(2, 40, 4'hE);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int          command_id;
    int          limit_us;
    logic [27:0] no_frames [$];
    logic [31:0] value;
    bit          error;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    frame_counter = int'($urandom_range(20'hFFFFF)) << 2;
    for (int index = 0; index < 16; index++)
      recent_frames[index] = FRAME_FIRST;
    limit_us = 400;
    void'($value$plusargs("timeout_us=%d", limit_us));

    // watchdog
    fork
      begin
        #(limit_us * 1000.0);
        $display("MISMATCH bench: watchdog expired after %0d us in test %s", limit_us, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // reset with a transfer offered on every port (review case e); the ports
    // are judged only once the synchroniser has passed the reset on
    repeat (4) @(posedge clk);
    offer_through_reset(24'h00_00AB, command_id);
    repeat (5) @(posedge pclk);
    presetn = 1'b1;
    u_apb.read(REG_ID, value, error);
    if (!error)
      fail("APB read while the core is in reset ended without pslverr");
    while (cycle < 200)
      @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    after_reset_checks("reset at start", 24'h00_00AB, command_id, cycle);
    lookups_all_miss(64, no_frames);

    case (test_name)
      "workload":    test_workload();
      "random":      test_random($test$plusargs("dram=ooo"));
      "lock":        test_lock();
      "cache":       test_cache();
      "limits":      test_limits();
      "reset":       test_reset();
      "apb":         test_apb();
      "mbist":       test_mbist();
      "mbist_fault": test_mbist_fault();
      "review":      test_review();
      "repairs":     test_repairs();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    // closing checks
    lookup_mode = LOOKUP_OFF;
    traffic_on  = 1'b0;
    front_on    = 1'b0;
    reader_on   = 1'b1;
    wait_idle(40000);
    repeat (200) @(posedge clk);
    pause_reader();
    apb_read(REG_STATUS, value);
    if (value[14:0] != 15'h0005)
      fail($sformatf("STATUS reads %08h at the end, expected idle with the queue empty", value));
    apb_read(REG_RD_CREDITS, value);
    if (value != LANDING_SLOTS || u_dram.credits != LANDING_SLOTS)
      fail($sformatf("credits at the end: RD_CREDITS %0d, controller %0d", value, u_dram.credits));
    u_sb.final_check();

    $display("checked: %0d commands (%0d MOVEs prepared, %0d completions: OK %0d, TAG_ABSENT %0d, FRAME_BUSY %0d, COUNT_FULL %0d, ENTRY_CHANGED %0d, LAST_REF %0d, BAD_OP %0d)",
             u_sb.commands_accepted, u_sb.moves_prepared, u_sb.completions, u_sb.status_seen[0], u_sb.status_seen[1],
             u_sb.status_seen[2], u_sb.status_seen[3], u_sb.status_seen[4], u_sb.status_seen[5], u_sb.status_seen[6]);
    $display("checked: %0d prepare and %0d commit bucket writes, %0d fills, %0d copy reads, %0d copy writes, %0d front-end writes",
             u_sb.prepare_writes, u_sb.commit_writes, u_sb.fills, u_sb.copy_reads, u_sb.copy_writes, u_sb.front_writes);
    $display("checked: %0d lookups, %0d answers (%0d moved), latency max %0d, %0d ready pauses; %0d claims, %0d answers (%0d granted); %0d APB accesses",
             u_sb.lookups, u_sb.answers, u_sb.moved_answers, u_sb.latency_max, u_sb.pauses, u_sb.claims,
             u_sb.grants_checked, u_sb.grants_ok, u_apb.accesses);
    $display("checked: %0d read beats, %0d reads in flight at most, %0d resets; %0d errors",
             u_dram.beats, u_dram.in_flight_max, u_sb.resets, total_errors());
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

// ============================================================================
// rhe_tb_front.sv : front-end model of lock claims, releases, bucket writes
// ============================================================================

module rhe_tb_front (
  input  logic         clk,
  input  logic         rst_n,

  output logic         lock_claim_valid,
  input  logic         lock_claim_ready,
  output logic [23:0]  lock_claim_bucket,
  input  logic         lock_grant_valid,
  input  logic         lock_grant_ok,
  output logic         lock_release_valid,
  output logic [23:0]  lock_release_bucket,

  output logic         front_wr_valid,
  output logic [33:0]  front_wr_addr,
  output logic [511:0] front_wr_data
);

  logic [23:0]  claim_queue   [$];
  logic [23:0]  release_queue [$];
  logic [33:0]  write_addr_queue [$];
  logic [511:0] write_data_queue [$];
  int           answers       [int];
  int           claims_sent   = 0;
  int           claims_answered = 0;
  int           grants        = 0;
  int           refusals      = 0;
  int           releases      = 0;
  int           epoch         = 0;

  initial begin
    lock_claim_valid    = 1'b0;
    lock_claim_bucket   = '0;
    lock_release_valid  = 1'b0;
    lock_release_bucket = '0;
    front_wr_valid      = 1'b0;
    front_wr_addr       = '0;
    front_wr_data       = '0;
  end

  // ==========================================================================
  // Port drivers
  // ==========================================================================

  // a claim stays offered, through reset too, until it is taken
  always @(posedge clk) begin
    if (lock_claim_valid && lock_claim_ready) begin
      void'(claim_queue.pop_front());
      claims_sent++;
    end
    lock_claim_valid  <= claim_queue.size() > 0;
    lock_claim_bucket <= (claim_queue.size() > 0) ? claim_queue[0] : lock_claim_bucket;
  end

  always @(posedge clk) begin
    lock_release_valid <= release_queue.size() > 0;
    if (release_queue.size() > 0) begin
      lock_release_bucket <= release_queue.pop_front();
      releases++;
    end
  end

  always @(posedge clk) begin
    front_wr_valid <= write_addr_queue.size() > 0;
    if (write_addr_queue.size() > 0) begin
      front_wr_addr <= write_addr_queue.pop_front();
      front_wr_data <= write_data_queue.pop_front();
    end
  end

  // answers come in claim order; a reset drops those still owed
  always @(posedge clk) begin
    if (!rst_n) begin
      if (claims_answered < claims_sent) begin
        epoch++;
        claims_answered = claims_sent;
      end
    end else if (lock_grant_valid) begin
      answers[claims_answered] = lock_grant_ok;
      claims_answered++;
      if (lock_grant_ok)
        grants++;
      else
        refusals++;
    end
  end

  // ==========================================================================
  // Tasks for the tests
  // ==========================================================================

  // claim a bucket and wait for the answer: 1 granted, 0 refused, -1 lost in reset
  task automatic claim(input logic [23:0] bucket, output int result);
    int serial;
    int start_epoch;
    serial      = claims_sent + claim_queue.size();
    start_epoch = epoch;
    claim_queue.push_back(bucket);
    while (!answers.exists(serial) && epoch == start_epoch)
      @(posedge clk);
    result = answers.exists(serial) ? answers[serial] : -1;
  endtask

  // two claims in consecutive cycles; both answers
  task automatic claim_pair(input logic [23:0] first, input logic [23:0] second, output int result_first,
                            output int result_second);
    int serial;
    int start_epoch;
    serial      = claims_sent + claim_queue.size();
    start_epoch = epoch;
    claim_queue.push_back(first);
    claim_queue.push_back(second);
    while (!answers.exists(serial + 1) && epoch == start_epoch)
      @(posedge clk);
    result_first  = answers.exists(serial) ? answers[serial] : -1;
    result_second = answers.exists(serial + 1) ? answers[serial + 1] : -1;
  endtask

  // offer a claim without waiting (reset tests)
  function automatic void offer_claim(input logic [23:0] bucket);
    claim_queue.push_back(bucket);
  endfunction

  task automatic release_lock(input logic [23:0] bucket);
    release_queue.push_back(bucket);
    while (release_queue.size() > 0)
      @(posedge clk);
  endtask

  // the controller accepts the front end's write at once
  task automatic write_line(input logic [33:0] address, input logic [511:0] line);
    write_addr_queue.push_back(address);
    write_data_queue.push_back(line);
    while (write_addr_queue.size() > 0)
      @(posedge clk);
    @(posedge clk);
  endtask

  function automatic void drop_queues();
    claim_queue.delete();
    release_queue.delete();
  endfunction

endmodule

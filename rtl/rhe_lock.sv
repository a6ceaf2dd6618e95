// ============================================================================
// rhe_lock.sv : bucket lock table with two claim ports
// ============================================================================

module rhe_lock (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        test_en,

  input  logic        lock_claim_valid,
  output logic        lock_claim_ready,
  input  logic [23:0] lock_claim_bucket,
  output logic        lock_grant_valid,
  output logic        lock_grant_ok,
  input  logic        lock_release_valid,
  input  logic [23:0] lock_release_bucket,

  input  logic        eng_claim_valid,
  input  logic [23:0] eng_claim_bucket,
  output logic        eng_grant_valid,
  output logic        eng_grant_ok,
  input  logic        eng_release_valid,
  input  logic [23:0] eng_release_bucket,
  output logic        eng_lock_held,

  output logic        inval_valid,
  output logic [7:0]  inval_index
);

  localparam int ENTRIES       = 32;
  localparam int FRONT_ENTRIES = 30;

  logic [ENTRIES-1:0] entry_valid;
  logic [23:0]        entry_bucket [ENTRIES];

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        front_claim_valid;
  logic [23:0] front_claim_bucket;
  logic        engine_claim_valid;
  logic [23:0] engine_claim_bucket;
  logic        front_release_valid;
  logic [23:0] front_release_bucket;

  always_ff @(posedge clk) begin
    lock_claim_ready <= !rst_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_claim_valid   <= 1'b0;
      engine_claim_valid  <= 1'b0;
      front_release_valid <= 1'b0;
    end else begin
      front_claim_valid   <= lock_claim_valid && lock_claim_ready;
      engine_claim_valid  <= eng_claim_valid;
      front_release_valid <= lock_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    front_claim_bucket   <= lock_claim_bucket;
    engine_claim_bucket  <= eng_claim_bucket;
    front_release_bucket <= lock_release_bucket;
  end

  // ==========================================================================
  // Compare stage
  // ==========================================================================

  logic        front_resolve_valid;
  logic [23:0] front_resolve_bucket;
  logic        engine_resolve_valid;
  logic [23:0] engine_resolve_bucket;

  logic [ENTRIES-1:0] front_match;
  logic [ENTRIES-1:0] engine_match;
  logic [ENTRIES-1:0] front_match_reg;
  logic [ENTRIES-1:0] engine_match_reg;

  // The claims now in the resolve stage are written at the end of this cycle,
  // after the table compare has read it, so a claim also compares with them.
  logic front_after_front;
  logic front_after_engine;
  logic engine_after_front;
  logic engine_after_engine;
  logic same_cycle;
  logic front_marked;

  // free entries in the compare-time snapshot: none, or exactly one
  logic front_none_free;
  logic front_one_free;
  logic engine_none_free;
  logic engine_one_free;
  logic free_seen;
  logic free_many;
  logic front_one_free_now;

  // engine waiting mark
  logic        mark_valid;
  logic [23:0] mark_bucket;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      front_match[i]  = entry_valid[i] && entry_bucket[i] == front_claim_bucket;
      engine_match[i] = entry_valid[i] && entry_bucket[i] == engine_claim_bucket;
    end
  end

  always_comb begin
    free_seen = 1'b0;
    free_many = 1'b0;
    for (int i = 0; i < FRONT_ENTRIES; i++) begin
      free_many = free_many || (free_seen && !entry_valid[i]);
      free_seen = free_seen || !entry_valid[i];
    end
    front_one_free_now = free_seen && !free_many;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_resolve_valid  <= 1'b0;
      engine_resolve_valid <= 1'b0;
    end else begin
      front_resolve_valid  <= front_claim_valid;
      engine_resolve_valid <= engine_claim_valid;
    end
  end

  always_ff @(posedge clk) begin
    front_resolve_bucket  <= front_claim_bucket;
    engine_resolve_bucket <= engine_claim_bucket;
    front_match_reg       <= front_match;
    engine_match_reg      <= engine_match;
    front_after_front     <= front_claim_bucket == front_resolve_bucket;
    front_after_engine    <= front_claim_bucket == engine_resolve_bucket;
    engine_after_front    <= engine_claim_bucket == front_resolve_bucket;
    engine_after_engine   <= engine_claim_bucket == engine_resolve_bucket;
    same_cycle            <= front_claim_bucket == engine_claim_bucket;
    front_marked          <= mark_valid && mark_bucket == front_claim_bucket;
    front_none_free       <= &entry_valid[FRONT_ENTRIES-1:0];
    front_one_free        <= front_one_free_now;
    engine_none_free      <= &entry_valid[ENTRIES-1:FRONT_ENTRIES];
    engine_one_free       <= ^entry_valid[ENTRIES-1:FRONT_ENTRIES];
  end

  // ==========================================================================
  // Resolve stage
  // ==========================================================================

  // A claim is resolved against the table of its compare cycle and the
  // claims granted in that cycle. A release applied in the compare cycle
  // still counts as held, and an entry it frees is not yet free.
  logic                     front_held;
  logic                     engine_held;
  logic                     front_earlier;
  logic                     engine_earlier;
  logic                     front_waited;
  logic                     front_full;
  logic                     engine_full;
  logic                     front_grant;
  logic                     engine_grant;
  logic [FRONT_ENTRIES-1:0] front_free;
  logic [ENTRIES-1:0]       entry_set;

  assign front_held  = |front_match_reg;
  assign engine_held = |engine_match_reg;

  // granted one cycle earlier and still being written
  assign front_earlier  = (front_after_front && lock_grant_ok) || (front_after_engine && eng_grant_ok);
  assign engine_earlier = (engine_after_front && lock_grant_ok) || (engine_after_engine && eng_grant_ok);

  // the claim granted in the compare cycle took one of the snapshot's entries
  assign front_full  = front_none_free || (front_one_free && lock_grant_ok);
  assign engine_full = engine_none_free || (engine_one_free && eng_grant_ok);

  // The mark compared one cycle ago may have been replaced by the engine
  // claim resolved in that cycle: a refusal marks its bucket, a grant clears.
  always_comb begin
    if (eng_grant_valid && eng_grant_ok) begin
      front_waited = 1'b0;
    end else if (eng_grant_valid) begin
      front_waited = front_after_engine;
    end else begin
      front_waited = front_marked;
    end
  end

  assign front_grant = front_resolve_valid && !front_held && !front_earlier && !front_full && !front_waited;

  // the front end wins a claim of the same bucket in the same cycle
  assign engine_grant = engine_resolve_valid && !engine_held && !engine_earlier && !engine_full
                        && !(same_cycle && front_grant);

  // lowest free front-end entry
  logic free_below;

  always_comb begin
    free_below = 1'b0;
    for (int i = 0; i < FRONT_ENTRIES; i++) begin
      front_free[i] = !entry_valid[i] && !free_below;
      free_below    = free_below || !entry_valid[i];
    end
  end

  always_comb begin
    for (int i = 0; i < FRONT_ENTRIES; i++) begin
      entry_set[i] = front_grant && front_free[i];
    end
    entry_set[FRONT_ENTRIES]     = engine_grant && !entry_valid[FRONT_ENTRIES];
    entry_set[FRONT_ENTRIES + 1] = engine_grant && entry_valid[FRONT_ENTRIES];
  end

  // A refused engine claim marks its bucket, and front-end claims of a
  // marked bucket are refused until an engine claim is granted, so the front
  // end cannot keep a bucket from the engine by claiming it again and again.
  logic mark_clk;

  rhe_icg u_mark_icg (
    .clk         (clk),
    .enable      (engine_resolve_valid && !engine_grant),
    .test_enable (test_en),
    .gated_clk   (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    mark_bucket <= engine_resolve_bucket;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= 1'b0;
    end else if (engine_resolve_valid) begin
      mark_valid <= !engine_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_grant_valid <= 1'b0;
      lock_grant_ok    <= 1'b0;
      eng_grant_valid  <= 1'b0;
      eng_grant_ok     <= 1'b0;
    end else begin
      lock_grant_valid <= front_resolve_valid;
      lock_grant_ok    <= front_grant;
      eng_grant_valid  <= engine_resolve_valid;
      eng_grant_ok     <= engine_grant;
    end
  end

  // ==========================================================================
  // Releases
  // ==========================================================================

  // A front-end release touches only entries 0 to 29 and the engine's only
  // entries 30 and 31, so neither side can drop the other's lock.
  logic [ENTRIES-1:0] entry_clear;

  always_comb begin
    for (int i = 0; i < FRONT_ENTRIES; i++) begin
      entry_clear[i] = front_release_valid && entry_valid[i] && entry_bucket[i] == front_release_bucket;
    end
    for (int i = FRONT_ENTRIES; i < ENTRIES; i++) begin
      entry_clear[i] = eng_release_valid && entry_valid[i] && entry_bucket[i] == eng_release_bucket;
    end
  end

  // every applied release clears the cache valid bit of its bucket
  assign inval_valid = front_release_valid;
  assign inval_index = front_release_bucket[7:0];

  assign eng_lock_held = |entry_valid[ENTRIES-1:FRONT_ENTRIES];

  // ==========================================================================
  // Table entries
  // ==========================================================================

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic        entry_enable;
    logic        valid_bit;
    logic [23:0] bucket;

    assign entry_enable = entry_set[i] || entry_clear[i] || rst;

    rhe_icg u_icg (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      valid_bit <= entry_set[i] && !rst;
      bucket    <= i < FRONT_ENTRIES ? front_resolve_bucket : engine_resolve_bucket;
    end

    assign entry_valid[i]  = valid_bit;
    assign entry_bucket[i] = bucket;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar i = 0; i < ENTRIES; i++) begin : g_unique
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
      bucket_held_once: assert property (@(posedge clk) disable iff (rst)
        !(entry_valid[i] && entry_valid[j] && entry_bucket[i] == entry_bucket[j]));
    end
  end

  front_grant_after_three: assert property (@(posedge clk) disable iff (rst)
    lock_grant_valid == ($past(lock_claim_valid && lock_claim_ready && !rst, 3)
                         && $past(!rst, 2) && $past(!rst, 1)));

  engine_grant_after_three: assert property (@(posedge clk) disable iff (rst)
    eng_grant_valid == ($past(eng_claim_valid && !rst, 3) && $past(!rst, 2) && $past(!rst, 1)));

endmodule

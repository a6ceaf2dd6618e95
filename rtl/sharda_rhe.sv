// ============================================================================
// sharda_rhe.sv : dedup rehoming engine top level
// ============================================================================

module sharda_rhe #(
  parameter int MIG_SLOTS = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [95:0]  cmd_data,

  input  logic         lock_claim_valid,
  output logic         lock_claim_ready,
  input  logic [23:0]  lock_claim_bucket,
  output logic         lock_grant_valid,
  output logic         lock_grant_ok,
  input  logic         lock_release_valid,
  input  logic [23:0]  lock_release_bucket,

  input  logic         redir_req_valid,
  output logic         redir_req_ready,
  input  logic [33:0]  redir_req_addr,
  output logic         redir_rsp_valid,
  output logic [33:0]  redir_rsp_addr,
  output logic         redir_rsp_moved,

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

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Reset and test control
  // ==========================================================================

  logic rst;
  logic rst_next;
  logic test_en;

  rhe_rst_sync u_rst_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .rst_next  (rst_next)
  );

  assign test_en = scan_en | test_mode;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Internal buses
  // ==========================================================================

  // command queue head
  logic         head_valid;
  logic [3:0]   head_op;
  logic [7:0]   head_id;
  logic [23:0]  head_bucket;
  logic [27:0]  head_tag;
  logic [27:0]  head_frame;
  logic         head_pop;
  logic         queue_empty;

  // completion queue
  logic         cpl_bkt_valid;
  logic         cpl_bkt_ready;
  logic [67:0]  cpl_bkt_data;
  logic         cpl_trk_valid;
  logic         cpl_trk_ready;
  logic [67:0]  cpl_trk_data;
  logic [543:0] cpl_entries;
  logic [3:0]   cpl_write_gray;
  logic [3:0]   cpl_read_gray;
  logic         cpl_clear_req;
  logic         cpl_clear_ack;

  // engine lock port
  logic         eng_claim_valid;
  logic [23:0]  eng_claim_bucket;
  logic         eng_grant_valid;
  logic         eng_grant_ok;
  logic         eng_release_valid;
  logic [23:0]  eng_release_bucket;
  logic         eng_lock_held;
  logic         inval_valid;
  logic [7:0]   inval_index;

  // tracker search, allocation and commit
  logic         cam_search_valid;
  logic [27:0]  cam_search_old;
  logic [27:0]  cam_search_new;
  logic         cam_search_hit;
  logic         alloc_valid;
  logic         alloc_ready;
  logic [27:0]  alloc_old;
  logic [27:0]  alloc_new;
  logic [7:0]   alloc_id;
  logic [5:0]   alloc_slot;
  logic         copied_valid;
  logic [5:0]   copied_slot;
  logic         commit_valid;
  logic [5:0]   commit_slot;
  logic [3:0]   commit_status;
  logic [6:0]   live_count;

  // copy requests and progress
  logic         copy_req_valid;
  logic         copy_req_ready;
  logic [5:0]   copy_req_slot;
  logic [27:0]  copy_req_old;
  logic [27:0]  copy_req_new;
  logic         copy_done_valid;
  logic [5:0]   copy_done_slot;
  logic         copy_idle;

  // copy and DRAM ports
  logic         crd_valid;
  logic         crd_ready;
  logic [33:0]  crd_addr;
  logic [6:0]   crd_tag;
  logic         cbeat_valid;
  logic [6:0]   cbeat_tag;
  logic [511:0] cbeat_data;
  logic         cbeat_next_valid;
  logic         cbeat_next_bank;
  logic         cslot_free;
  logic         cwr_valid;
  logic         cwr_ready;
  logic [33:0]  cwr_addr;
  logic [511:0] cwr_data;
  logic [11:0]  cwr_tag;
  logic         wr_done_valid;
  logic [11:0]  wr_done_tag;
  logic [7:0]   rd_credits;

  // bucket fill and write-through
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [33:0]  fill_req_addr;
  logic         fill_valid;
  logic [511:0] fill_data;
  logic         bwr_valid;
  logic         bwr_ready;
  logic [33:0]  bwr_addr;
  logic [511:0] bwr_data;
  logic         bwr_done;
  logic         bkt_idle;

  // registers
  logic [9:0]   bkt_base;
  logic [7:0]   drain_time;

  // memory BIST
  logic         mbist_start;
  logic         mbist_active;
  logic         mbist_done;
  logic [10:0]  mbist_fail;
  logic [3:0]   mbist_sel;
  logic         mbist_sel_failed;
  logic [7:0]   mbist_sel_addr;
  logic [10:0]  bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [255:0] bist_wdata;
  logic [63:0]  bist_wmask;
  logic         bist_expect_even;
  logic         bist_expect_odd;
  logic [10:0]  bist_miss;

  // ==========================================================================
  // Command and completion queues
  // ==========================================================================

  rhe_cmd u_cmd (
    .clk           (clk),
    .rst           (rst),
    .rst_next      (rst_next),
    .test_en       (test_en),
    .mbist_active  (mbist_active | mbist_start),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .head_valid    (head_valid),
    .head_op       (head_op),
    .head_id       (head_id),
    .head_bucket   (head_bucket),
    .head_tag      (head_tag),
    .head_frame    (head_frame),
    .head_pop      (head_pop),
    .queue_empty   (queue_empty),
    .cpl_bkt_valid (cpl_bkt_valid),
    .cpl_bkt_ready (cpl_bkt_ready),
    .cpl_bkt_data  (cpl_bkt_data),
    .cpl_trk_valid (cpl_trk_valid),
    .cpl_trk_ready (cpl_trk_ready),
    .cpl_trk_data  (cpl_trk_data),
    .cpl_entries    (cpl_entries),
    .cpl_write_gray (cpl_write_gray),
    .cpl_read_gray  (cpl_read_gray),
    .cpl_clear_req  (cpl_clear_req),
    .cpl_clear_ack  (cpl_clear_ack)
  );

  // ==========================================================================
  // Lock table
  // ==========================================================================

  rhe_lock u_lock (
    .clk                 (clk),
    .rst                 (rst),
    .rst_next            (rst_next),
    .test_en             (test_en),
    .lock_claim_valid    (lock_claim_valid),
    .lock_claim_ready    (lock_claim_ready),
    .lock_claim_bucket   (lock_claim_bucket),
    .lock_grant_valid    (lock_grant_valid),
    .lock_grant_ok       (lock_grant_ok),
    .lock_release_valid  (lock_release_valid),
    .lock_release_bucket (lock_release_bucket),
    .eng_claim_valid     (eng_claim_valid),
    .eng_claim_bucket    (eng_claim_bucket),
    .eng_grant_valid     (eng_grant_valid),
    .eng_grant_ok        (eng_grant_ok),
    .eng_release_valid   (eng_release_valid),
    .eng_release_bucket  (eng_release_bucket),
    .eng_lock_held       (eng_lock_held),
    .inval_valid         (inval_valid),
    .inval_index         (inval_index)
  );

  // ==========================================================================
  // Bucket cache and MOVE sequencer
  // ==========================================================================

  rhe_bkt u_bkt (
    .clk                (clk),
    .rst                (rst),
    .test_en            (test_en),
    .bkt_base           (bkt_base),
    .head_valid         (head_valid),
    .head_op            (head_op),
    .head_id            (head_id),
    .head_bucket        (head_bucket),
    .head_tag           (head_tag),
    .head_frame         (head_frame),
    .head_pop           (head_pop),
    .cpl_valid          (cpl_bkt_valid),
    .cpl_ready          (cpl_bkt_ready),
    .cpl_data           (cpl_bkt_data),
    .eng_claim_valid    (eng_claim_valid),
    .eng_claim_bucket   (eng_claim_bucket),
    .eng_grant_valid    (eng_grant_valid),
    .eng_grant_ok       (eng_grant_ok),
    .eng_release_valid  (eng_release_valid),
    .eng_release_bucket (eng_release_bucket),
    .inval_valid        (inval_valid),
    .inval_index        (inval_index),
    .cam_search_valid   (cam_search_valid),
    .cam_search_old     (cam_search_old),
    .cam_search_new     (cam_search_new),
    .cam_search_hit     (cam_search_hit),
    .alloc_valid        (alloc_valid),
    .alloc_ready        (alloc_ready),
    .alloc_old          (alloc_old),
    .alloc_new          (alloc_new),
    .alloc_id           (alloc_id),
    .alloc_slot         (alloc_slot),
    .copied_valid       (copied_valid),
    .copied_slot        (copied_slot),
    .commit_valid       (commit_valid),
    .commit_slot        (commit_slot),
    .commit_status      (commit_status),
    .live_count         (live_count),
    .fill_req_valid     (fill_req_valid),
    .fill_req_ready     (fill_req_ready),
    .fill_req_addr      (fill_req_addr),
    .fill_valid         (fill_valid),
    .fill_data          (fill_data),
    .bwr_valid          (bwr_valid),
    .bwr_ready          (bwr_ready),
    .bwr_addr           (bwr_addr),
    .bwr_data           (bwr_data),
    .bwr_done           (bwr_done),
    .bkt_idle           (bkt_idle),
    .mbist_active       (mbist_active),
    .bist_ce            (bist_ce[4:0]),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_wdata         (bist_wdata[127:0]),
    .bist_expect_even   (bist_expect_even),
    .bist_expect_odd    (bist_expect_odd),
    .bist_miss          (bist_miss[4:0])
  );

  // ==========================================================================
  // Migration tracker and redirect pipeline
  // ==========================================================================

  rhe_trk #(
    .MIG_SLOTS (MIG_SLOTS)
  ) u_trk (
    .clk               (clk),
    .rst               (rst),
    .rst_next          (rst_next),
    .test_en           (test_en),
    .drain_time        (drain_time),
    .mbist_active      (mbist_active),
    .redir_req_valid   (redir_req_valid),
    .redir_req_ready   (redir_req_ready),
    .redir_req_addr    (redir_req_addr),
    .redir_rsp_valid   (redir_rsp_valid),
    .redir_rsp_addr    (redir_rsp_addr),
    .redir_rsp_moved   (redir_rsp_moved),
    .cam_search_valid  (cam_search_valid),
    .cam_search_old    (cam_search_old),
    .cam_search_new    (cam_search_new),
    .cam_search_hit    (cam_search_hit),
    .alloc_valid       (alloc_valid),
    .alloc_ready       (alloc_ready),
    .alloc_old         (alloc_old),
    .alloc_new         (alloc_new),
    .alloc_id          (alloc_id),
    .alloc_slot        (alloc_slot),
    .copied_valid      (copied_valid),
    .copied_slot       (copied_slot),
    .commit_valid      (commit_valid),
    .commit_slot       (commit_slot),
    .commit_status     (commit_status),
    .live_count        (live_count),
    .copy_req_valid    (copy_req_valid),
    .copy_req_ready    (copy_req_ready),
    .copy_req_slot     (copy_req_slot),
    .copy_req_old      (copy_req_old),
    .copy_req_new      (copy_req_new),
    .copy_done_valid   (copy_done_valid),
    .copy_done_slot    (copy_done_slot),
    .wr_done_valid     (wr_done_valid),
    .wr_done_tag       (wr_done_tag),
    .cpl_valid         (cpl_trk_valid),
    .cpl_ready         (cpl_trk_ready),
    .cpl_data          (cpl_trk_data),
    .bist_ce           (bist_ce[6:5]),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr[5:0]),
    .bist_wdata        (bist_wdata[63:0]),
    .bist_wmask        (bist_wmask),
    .bist_expect_even  (bist_expect_even),
    .bist_expect_odd   (bist_expect_odd),
    .bist_miss         (bist_miss[6:5])
  );

  // ==========================================================================
  // Copy engine and line buffer
  // ==========================================================================

  rhe_copy u_copy (
    .clk             (clk),
    .rst             (rst),
    .test_en         (test_en),
    .copy_req_valid  (copy_req_valid),
    .copy_req_ready  (copy_req_ready),
    .copy_req_slot   (copy_req_slot),
    .copy_req_old    (copy_req_old),
    .copy_req_new    (copy_req_new),
    .copy_done_valid (copy_done_valid),
    .copy_done_slot  (copy_done_slot),
    .copy_idle       (copy_idle),
    .crd_valid       (crd_valid),
    .crd_ready       (crd_ready),
    .crd_addr        (crd_addr),
    .crd_tag         (crd_tag),
    .cbeat_valid     (cbeat_valid),
    .cbeat_tag       (cbeat_tag),
    .cbeat_data      (cbeat_data),
    .cbeat_next_valid (cbeat_next_valid),
    .cbeat_next_bank (cbeat_next_bank),
    .cslot_free      (cslot_free),
    .cwr_valid       (cwr_valid),
    .cwr_ready       (cwr_ready),
    .cwr_addr        (cwr_addr),
    .cwr_data        (cwr_data),
    .cwr_tag         (cwr_tag),
    .wr_done_valid   (wr_done_valid),
    .wr_done_tag     (wr_done_tag),
    .mbist_active    (mbist_active),
    .bist_ce         (bist_ce[10:7]),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr[5:0]),
    .bist_wdata      (bist_wdata),
    .bist_expect_even (bist_expect_even),
    .bist_expect_odd  (bist_expect_odd),
    .bist_miss        (bist_miss[10:7])
  );

  // ==========================================================================
  // DRAM controller ports
  // ==========================================================================

  rhe_dram u_dram (
    .clk                (clk),
    .rst                (rst),
    .test_en            (test_en),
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
    .crd_valid          (crd_valid),
    .crd_ready          (crd_ready),
    .crd_addr           (crd_addr),
    .crd_tag            (crd_tag),
    .cbeat_valid        (cbeat_valid),
    .cbeat_tag          (cbeat_tag),
    .cbeat_data         (cbeat_data),
    .cbeat_next_valid   (cbeat_next_valid),
    .cbeat_next_bank    (cbeat_next_bank),
    .cslot_free         (cslot_free),
    .cwr_valid          (cwr_valid),
    .cwr_ready          (cwr_ready),
    .cwr_addr           (cwr_addr),
    .cwr_data           (cwr_data),
    .cwr_tag            (cwr_tag),
    .wr_done_valid      (wr_done_valid),
    .wr_done_tag        (wr_done_tag),
    .fill_req_valid     (fill_req_valid),
    .fill_req_ready     (fill_req_ready),
    .fill_req_addr      (fill_req_addr),
    .fill_valid         (fill_valid),
    .fill_data          (fill_data),
    .bwr_valid          (bwr_valid),
    .bwr_ready          (bwr_ready),
    .bwr_addr           (bwr_addr),
    .bwr_data           (bwr_data),
    .bwr_done           (bwr_done),
    .rd_credits         (rd_credits)
  );

  // ==========================================================================
  // APB registers and memory BIST
  // ==========================================================================

  rhe_apb u_apb (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
    .pclk             (pclk),
    .presetn          (presetn),
    .test_mode        (test_mode),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .bkt_base         (bkt_base),
    .drain_time       (drain_time),
    .live_count       (live_count),
    .rd_credits       (rd_credits),
    .eng_lock_held    (eng_lock_held),
    .queue_empty      (queue_empty),
    .bkt_idle         (bkt_idle),
    .copy_idle        (copy_idle),
    .cpl_entries      (cpl_entries),
    .cpl_write_gray   (cpl_write_gray),
    .cpl_read_gray    (cpl_read_gray),
    .cpl_clear_req    (cpl_clear_req),
    .cpl_clear_ack    (cpl_clear_ack),
    .mbist_start      (mbist_start),
    .mbist_active     (mbist_active),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_sel        (mbist_sel),
    .mbist_sel_failed (mbist_sel_failed),
    .mbist_sel_addr   (mbist_sel_addr)
  );

  rhe_mbist u_mbist (
    .clk               (clk),
    .rst               (rst),
    .test_en           (test_en),
    .start             (mbist_start),
    .active            (mbist_active),
    .done              (mbist_done),
    .fail              (mbist_fail),
    .sel               (mbist_sel),
    .sel_failed        (mbist_sel_failed),
    .sel_addr          (mbist_sel_addr),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_wmask        (bist_wmask),
    .bist_expect_even  (bist_expect_even),
    .bist_expect_odd   (bist_expect_odd),
    .bist_miss         (bist_miss)
  );

endmodule

// ============================================================================
// rhe_tb_scoreboard.sv : port checks against the reference model's rules
// ============================================================================
// The scoreboard implements the rules of model/rhe_model.py in SystemVerilog
// and applies them to what it sees at the ports, because the order in which
// the engine, the front end and the drains meet is only known at run time.
// model/test_rhe_model.py covers the same rules: prepare and commit of a
// group (prepare_group, commit_group), the redirect window (redirect_answers),
// the lock table (LockTable) and the read credits (CreditCounter). The
// workload run also compares its final buckets and completions with the files
// that model/gen_cases.py wrote into tests/cases.
//
// DRAM is the reference for bucket contents. Every engine bucket write must
// equal the prepare or commit step applied to the line that DRAM held just
// before it, since the engine holds the lock from its read to its write.
// Refused MOVEs write nothing, so they are evaluated when they reach the head
// of the command order. The stimulus keeps those outcomes unambiguous: the
// front end leaves a bucket alone while a command of it waits, and a MOVE
// names a frame of another move only while that move is surely live. A slot
// is surely live until its commit write plus the drain time, and possibly
// live until its completion has been read through APB. A group's
// copy may start before its one bucket write, so a move is taken as
// allocated from its first copy read, and its prepare is checked at the write.

module rhe_tb_scoreboard
  import rhe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,

  input  logic         cmd_valid,
  input  logic         cmd_ready,
  input  logic [95:0]  cmd_data,

  input  logic         lock_claim_valid,
  input  logic         lock_claim_ready,
  input  logic [23:0]  lock_claim_bucket,
  input  logic         lock_grant_valid,
  input  logic         lock_grant_ok,
  input  logic         lock_release_valid,
  input  logic [23:0]  lock_release_bucket,

  input  logic         redir_req_valid,
  input  logic         redir_req_ready,
  input  logic [33:0]  redir_req_addr,
  input  logic         redir_rsp_valid,
  input  logic [33:0]  redir_rsp_addr,
  input  logic         redir_rsp_moved,

  input  logic         dram_rd_req_valid,
  input  logic         dram_rd_req_ready,
  input  logic [33:0]  dram_rd_req_addr,
  input  logic [7:0]   dram_rd_req_tag,
  input  logic         dram_rd_credit,
  input  logic         dram_wr_valid,
  input  logic         dram_wr_ready,
  input  logic [33:0]  dram_wr_addr,
  input  logic [511:0] dram_wr_data,

  input  logic         front_wr_valid,
  input  logic [33:0]  front_wr_addr,
  input  logic [511:0] front_wr_data
);

  localparam int MAX_COMMANDS   = 4096;
  localparam int ANSWER_TIMEOUT = 12;
  localparam int HIT_PAUSE      = 128;

  // command states
  localparam int QUEUED    = 0;
  localparam int RESOLVED  = 1;
  localparam int LIVE      = 2;
  localparam int COMMITTED = 3;
  localparam int DONE      = 4;
  localparam int ABORTED   = 5;

  // settings, kept equal to the registers by the test
  logic [9:0] bkt_base          = '0;
  int         drain_time        = 4;
  bit         expect_redir_ready = 1'b1;
  bit         verbose            = 1'b0;

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic [511:0] mirror [logic [33:0]];

  logic [95:0]  command       [MAX_COMMANDS];
  int           state         [MAX_COMMANDS];
  int           status        [MAX_COMMANDS];
  bit           prepared      [MAX_COMMANDS];
  bit           early         [MAX_COMMANDS];
  bit           released      [MAX_COMMANDS];
  logic [27:0]  old_frame     [MAX_COMMANDS];
  int           group_head    [MAX_COMMANDS];
  int           group_size    [MAX_COMMANDS];
  int           lines_written [MAX_COMMANDS];
  logic [63:0]  written_mask  [MAX_COMMANDS];
  longint       write_cycle   [MAX_COMMANDS*LINES];
  longint       first_write   [MAX_COMMANDS];
  longint       last_write    [MAX_COMMANDS];
  longint       commit_cycle  [MAX_COMMANDS];
  longint       first_read    [MAX_COMMANDS];
  longint       last_read     [MAX_COMMANDS];
  int           drain_cycles  [MAX_COMMANDS];
  bit           absent_seen   [MAX_COMMANDS];
  longint       gone_cycle    [MAX_COMMANDS];
  int           previous_same_old [MAX_COMMANDS];

  int           last_by_old      [logic [27:0]];
  int           copying_by_new   [logic [27:0]];
  int           live_old_count   [logic [27:0]];
  int           active_by_bucket [logic [23:0]];
  longint       last_engine_write [logic [23:0]];
  int           by_id [256];
  int           commit_wait [$];

  int           command_count = 0;
  int           last_posted_move = -1;
  int           next_prepare  = 0;

  // completions read through APB, waiting for the command's outcome
  int           pending_command [$];
  int           pending_status  [$];
  logic [27:0]  pending_old     [$];
  logic [27:0]  pending_new     [$];
  bit           pending_frames  [$];
  bit           pending_new_read [$];

  // lookups and claims in flight
  longint       lookup_cycle [$];
  logic [33:0]  lookup_addr  [$];
  longint       claim_cycle  [$];
  logic [23:0]  claim_bucket [$];
  longint       front_held   [logic [23:0]];
  longint       last_release [logic [23:0]];
  longint       last_any_release = -100;

  // copy traffic for the workload figures
  longint       copy_read_cycles  [$];
  longint       copy_write_cycles [$];

  // reset and ready tracking
  int           reset_edges       = 0;
  longint       cmd_ready_rise    = -1;
  longint       claim_ready_rise  = -1;
  longint       redir_ready_rise  = -1;
  int           reset_low_latency = 0;
  int           resets            = 0;
  int           hit_run           = 0;
  bit           ready_before      = 1'b0;
  int           pauses            = 0;
  bit           was_out_of_reset  = 1'b0;

  // counts
  int errors            = 0;
  int commands_accepted = 0;
  int moves_prepared    = 0;
  int prepare_writes    = 0;
  int commit_writes     = 0;
  int copy_writes       = 0;
  int copy_reads        = 0;
  int fills             = 0;
  int front_writes      = 0;
  int lookups           = 0;
  int answers           = 0;
  int moved_answers     = 0;
  int latency_max       = 0;
  int claims            = 0;
  int grants_checked    = 0;
  int grants_ok         = 0;
  int completions       = 0;
  int status_seen [8];

  initial begin
    verbose = $test$plusargs("verbose");
    for (int index = 0; index < 256; index++)
      by_id[index] = -1;
    for (int index = 0; index < 8; index++)
      status_seen[index] = 0;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30)
      $display("MISMATCH scoreboard cycle %0d: %s", cycle, text);
  endfunction

  function automatic int op_of(input int index);
    return int'(command[index][95:92]);
  endfunction

  function automatic logic [7:0] id_of(input int index);
    return command[index][91:84];
  endfunction

  function automatic logic [23:0] bucket_of(input int index);
    return command[index][83:60];
  endfunction

  function automatic logic [27:0] tag_of(input int index);
    return command[index][59:32];
  endfunction

  function automatic logic [27:0] new_of(input int index);
    return command[index][27:0];
  endfunction

  function automatic logic [33:0] bucket_line_address(input logic [23:0] bucket);
    return {bkt_base, bucket};
  endfunction

  function automatic logic [511:0] line_of(input logic [33:0] address);
    if (mirror.exists(address))
      return mirror[address];
    return default_line(address);
  endfunction

  function automatic void poke(input logic [33:0] address, input logic [511:0] line);
    mirror[address] = line;
  endfunction

  function automatic bit old_is_live(input logic [27:0] frame);
    return live_old_count.exists(frame) && live_old_count[frame] > 0;
  endfunction

  function automatic bit bucket_active(input logic [23:0] bucket);
    return active_by_bucket.exists(bucket) && active_by_bucket[bucket] > 0;
  endfunction

  function automatic bit frame_in_flight(input logic [27:0] frame);
    if (old_is_live(frame) || copying_by_new.exists(frame))
      return 1'b1;
    for (int index = next_prepare; index < command_count; index++) begin
      if (op_of(index) == OP_MOVE && new_of(index) == frame)
        return 1'b1;
    end
    for (int index = 0; index < command_count; index++) begin
      if (prepared[index] && state[index] != DONE && state[index] != ABORTED &&
          (new_of(index) == frame || old_frame[index] == frame))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // a bucket the front end may change: every waiting command of it has been
  // prepared, so no refusal or prepare can read it later
  function automatic bit bucket_quiet(input logic [23:0] bucket);
    if (!bucket_active(bucket))
      return 1'b1;
    for (int index = 0; index < command_count; index++) begin
      if (bucket_of(index) == bucket && (op_of(index) == OP_MOVE || op_of(index) == OP_INVALIDATE) &&
          (state[index] == QUEUED || state[index] == RESOLVED))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit idle();
    return next_prepare == command_count && pending_command.size() == 0 && active_count() == 0;
  endfunction

  function automatic int active_count();
    int count;
    count = 0;
    foreach (active_by_bucket[bucket])
      count += active_by_bucket[bucket];
    return count;
  endfunction

  function automatic int live_count();
    int count;
    count = 0;
    foreach (live_old_count[frame])
      count += live_old_count[frame];
    return count;
  endfunction

  // a random old frame of a slot the engine holds, for lookups
  function automatic bit pick_live_old(output logic [27:0] frame);
    int seen;
    seen  = 0;
    frame = '0;
    foreach (live_old_count[key]) begin
      if (live_old_count[key] > 0) begin
        seen++;
        if ($urandom_range(seen - 1) == 0)
          frame = key;
      end
    end
    return seen > 0;
  endfunction

  // ==========================================================================
  // Bucket steps (rhe_model.prepare_group and commit_group)
  // ==========================================================================

  // live slots of a frame apart from members of this prepare that copy early
  function automatic bit live_outside(input logic [27:0] frame, input int first, input int count);
    int live;
    live = live_old_count.exists(frame) ? live_old_count[frame] : 0;
    for (int index = first; index < first + count; index++) begin
      if (early[index] && old_frame[index] == frame)
        live--;
    end
    return live > 0;
  endfunction

  function automatic logic [511:0] fold_prepare(input logic [511:0] line, input int first, input int count,
                                                output int outcome [GROUP_LIMIT],
                                                output logic [27:0] old [GROUP_LIMIT]);
    logic [27:0] tentative [$];
    for (int member = 0; member < count; member++) begin
      int          index;
      int          entry;
      logic [27:0] frame;
      logic [7:0]  references;
      bit          busy;
      index = first + member;
      entry = find_tag(line, tag_of(index));
      old[member] = '0;
      if (entry < 0) begin
        outcome[member] = ST_TAG_ABSENT;
        continue;
      end
      frame       = entry_frame(entry_of(line, entry));
      references  = entry_count(entry_of(line, entry));
      old[member] = frame;
      busy = frame == new_of(index) || live_outside(frame, first, count) || live_outside(new_of(index), first, count);
      foreach (tentative[other])
        busy |= tentative[other] == frame || tentative[other] == new_of(index);
      if (busy) begin
        outcome[member] = ST_FRAME_BUSY;
      end else if (references == 8'd255) begin
        outcome[member] = ST_COUNT_FULL;
      end else begin
        outcome[member] = ST_OK;
        line[64*entry +: 64] = entry_word(tag_of(index), frame, references + 8'd1);
        tentative.push_back(frame);
      end
    end
    return line;
  endfunction

  function automatic logic [511:0] fold_commit(input logic [511:0] line, input int head,
                                               output int outcome [GROUP_LIMIT]);
    for (int member = 0; member < group_size[head]; member++) begin
      int         index;
      int         entry;
      logic [7:0] references;
      index = head + member;
      outcome[member] = -1;
      if (!prepared[index] || group_head[index] != head)
        continue;
      entry = find_tag_frame(line, tag_of(index), old_frame[index]);
      if (entry < 0) begin
        outcome[member] = ST_ENTRY_CHANGED;
      end else begin
        references = entry_count(entry_of(line, entry));
        if (references == 8'd1) begin
          outcome[member] = ST_LAST_REF;
          line[64*entry +: 64] = '0;
        end else begin
          outcome[member] = ST_OK;
          line[64*entry +: 64] = entry_word(tag_of(index), new_of(index), references - 8'd1);
        end
      end
    end
    return line;
  endfunction

  // ==========================================================================
  // Command progress
  // ==========================================================================

  function automatic void resolve(input int index, input int outcome, input logic [27:0] old);
    if (early[index]) begin
      fail($sformatf("id %0d was copied, but its prepare gives status %0d", id_of(index), outcome));
      early[index] = 1'b0;
      live_old_count[old_frame[index]]--;
      prepared[index] = 1'b0;
    end
    state[index]     = RESOLVED;
    status[index]    = outcome;
    old_frame[index] = old;
  endfunction

  function automatic void allocate(input int index, input logic [27:0] old, input int head);
    if (early[index]) begin
      if (old != old_frame[index])
        fail($sformatf("id %0d copied frame %07h, but its prepare found frame %07h", id_of(index), old_frame[index], old));
      group_head[index] = head;
      early[index]      = 1'b0;
      moves_prepared++;
      return;
    end
    state[index]      = LIVE;
    status[index]     = -1;
    prepared[index]   = 1'b1;
    old_frame[index]  = old;
    group_head[index] = head;
    drain_cycles[index] = drain_time * DRAIN_UNIT;
    previous_same_old[index] = last_by_old.exists(old) ? last_by_old[old] : -1;
    last_by_old[old] = index;
    if (copying_by_new.exists(new_of(index)))
      fail($sformatf("bench: frame %07h is the new frame of two moves", new_of(index)));
    copying_by_new[new_of(index)] = index;
    live_old_count[old] = live_old_count.exists(old) ? live_old_count[old] + 1 : 1;
    moves_prepared++;
  endfunction

  // the engine passes a FLUSH once every earlier slot is freed, which the
  // bench sees only later, when it reads their completions
  function automatic void pass_flush(input int index);
    for (int earlier = 0; earlier < index; earlier++) begin
      if (prepared[earlier] && !released[earlier] && state[earlier] != DONE && state[earlier] != ABORTED) begin
        live_old_count[old_frame[earlier]]--;
        released[earlier] = 1'b1;
      end
    end
    resolve(index, ST_OK, '0);
  endfunction

  // evaluate commands at the head that write nothing
  function automatic void advance();
    while (next_prepare < command_count) begin
      int          index;
      int          outcome [GROUP_LIMIT];
      logic [27:0] old [GROUP_LIMIT];
      logic [511:0] ignored;
      index = next_prepare;
      if (op_of(index) == OP_FLUSH) begin
        for (int earlier = 0; earlier < index; earlier++) begin
          if (state[earlier] == QUEUED || state[earlier] == LIVE)
            return;
        end
        pass_flush(index);
      end else if (op_of(index) == OP_INVALIDATE) begin
        resolve(index, ST_OK, '0);
      end else if (op_of(index) != OP_MOVE) begin
        resolve(index, ST_BAD_OP, '0);
      end else if (early[index]) begin
        return;
      end else begin
        ignored = fold_prepare(line_of(bucket_line_address(bucket_of(index))), index, 1, outcome, old);
        if (outcome[0] == ST_OK)
          return;
        resolve(index, outcome[0], old[0]);
      end
      group_head[index] = index;
      group_size[index] = 1;
      next_prepare++;
    end
  endfunction

  function automatic void note_absent(input int head);
    logic [511:0] line;
    line = line_of(bucket_line_address(bucket_of(head)));
    for (int member = 0; member < group_size[head]; member++) begin
      int index;
      index = head + member;
      if (prepared[index] && group_head[index] == head &&
          find_tag_frame(line, tag_of(index), old_frame[index]) < 0)
        absent_seen[index] = 1'b1;
    end
  endfunction

  function automatic void bucket_changed(input logic [23:0] bucket);
    foreach (commit_wait[position]) begin
      if (bucket_of(commit_wait[position]) == bucket)
        note_absent(commit_wait[position]);
    end
  endfunction

  // ==========================================================================
  // Engine bucket writes
  // ==========================================================================

  function automatic string head_text();
    if (next_prepare >= command_count)
      return "no command waits";
    return $sformatf("next in order is id %0d (op %0d, bucket %06h, tag %07h, state %0d%s)", id_of(next_prepare),
                     op_of(next_prepare), bucket_of(next_prepare), tag_of(next_prepare), state[next_prepare],
                     early[next_prepare] ? ", copying" : "");
  endfunction

  function automatic void engine_bucket_write(input logic [33:0] address, input logic [511:0] data);
    logic [23:0]  bucket;
    logic [511:0] line_before;
    logic [511:0] expected;
    bit           matched;
    int           outcome [GROUP_LIMIT];
    logic [27:0]  old [GROUP_LIMIT];
    bucket  = address[23:0];
    line_before  = line_of(address);
    matched = 1'b0;

    if (front_held.exists(bucket) && front_held[bucket] + LOCK_CYCLES <= cycle)
      fail($sformatf("engine wrote bucket %06h while the front end held its lock (claim accepted at %0d)",
                     bucket, front_held[bucket]));

    // commit of a group whose members have all copied
    foreach (commit_wait[position]) begin
      int head;
      head = commit_wait[position];
      if (bucket_of(head) != bucket)
        continue;
      expected = fold_commit(line_before, head, outcome);
      if (expected != line_before && expected == data) begin
        for (int member = 0; member < group_size[head]; member++) begin
          if (outcome[member] >= 0 && state[head + member] != DONE) begin
            state[head + member]  = COMMITTED;
            status[head + member] = outcome[member];
          end
          if (outcome[member] >= 0)
            commit_cycle[head + member] = cycle;
        end
        commit_wait.delete(position);
        commit_writes++;
        matched = 1'b1;
        break;
      end
    end

    // prepare of the group at the head, as many members as match
    if (!matched) begin
      advance();
      // a write after a FLUSH shows that the engine passed it
      if (next_prepare < command_count && op_of(next_prepare) == OP_FLUSH) begin
        pass_flush(next_prepare);
        group_head[next_prepare] = next_prepare;
        group_size[next_prepare] = 1;
        next_prepare++;
        advance();
      end
      if (next_prepare < command_count && op_of(next_prepare) == OP_MOVE && bucket_of(next_prepare) == bucket) begin
        int available;
        available = 0;
        while (available < GROUP_LIMIT && next_prepare + available < command_count &&
               op_of(next_prepare + available) == OP_MOVE && bucket_of(next_prepare + available) == bucket)
          available++;
        for (int size = available; size >= 1 && !matched; size--) begin
          expected = fold_prepare(line_before, next_prepare, size, outcome, old);
          if (expected != line_before && expected == data) begin
            int head;
            head = next_prepare;
            for (int member = 0; member < size; member++) begin
              if (outcome[member] == ST_OK)
                allocate(head + member, old[member], head);
              else
                resolve(head + member, outcome[member], old[member]);
              group_head[head + member] = head;
            end
            group_size[head] = size;
            next_prepare += size;
            prepare_writes++;
            matched = 1'b1;
          end
        end
        if (!matched) begin
          expected = fold_prepare(line_before, next_prepare, 1, outcome, old);
          fail($sformatf("bucket %06h write does not follow from DRAM; before:%s; written:%s; prepare of id %0d gives:%s",
                         bucket, bucket_text(line_before), bucket_text(data), id_of(next_prepare), bucket_text(expected)));
        end
      end else begin
        fail($sformatf("bucket %06h written with no prepare or commit of it due; before:%s; written:%s; %s",
                       bucket, bucket_text(line_before), bucket_text(data), head_text()));
      end
    end

    if (verbose)
      $display("scoreboard cycle %0d: bucket %06h written:%s (%s)", cycle, bucket, bucket_text(data),
               matched ? "matched" : "unmatched");
    mirror[address] = data;
    last_engine_write[bucket] = cycle;
    bucket_changed(bucket);
    advance();
  endfunction

  // ==========================================================================
  // Copy traffic
  // ==========================================================================

  // a move whose copy starts before its group's bucket write
  function automatic void allocate_early(input int index, input logic [27:0] old);
    allocate(index, old, index);
    early[index] = 1'b1;
    moves_prepared--;
  endfunction

  function automatic void copy_write(input logic [33:0] address, input logic [511:0] data);
    logic [27:0] frame;
    int          line;
    int          index;
    frame = address[33:6];
    line  = int'(address[5:0]);
    copy_writes++;
    copy_write_cycles.push_back(cycle);
    if (!copying_by_new.exists(frame)) begin
      fail($sformatf("write of line %09h, a frame that no move is copying into", address));
    end else begin
      index = copying_by_new[frame];
      if (written_mask[index][line]) begin
        fail($sformatf("line %0d of frame %07h written twice (id %0d)", line, frame, id_of(index)));
      end else begin
        if (data !== line_of({old_frame[index], address[5:0]}))
          fail($sformatf("line %0d written to frame %07h differs from line %0d of frame %07h (id %0d)",
                         line, frame, line, old_frame[index], id_of(index)));
        written_mask[index][line] = 1'b1;
        write_cycle[index*LINES + line] = cycle;
        if (lines_written[index] == 0)
          first_write[index] = cycle;
        lines_written[index]++;
        if (lines_written[index] == LINES) begin
          int  head;
          bit  whole;
          last_write[index] = cycle;
          copying_by_new.delete(frame);
          head  = group_head[index];
          whole = 1'b1;
          for (int member = 0; member < group_size[head]; member++) begin
            if (prepared[head + member] && group_head[head + member] == head && lines_written[head + member] < LINES)
              whole = 1'b0;
          end
          if (whole) begin
            commit_wait.push_back(head);
            note_absent(head);
          end
        end
      end
    end
    mirror[address] = data;
  endfunction

  function automatic void copy_read(input logic [33:0] address, input logic [7:0] tag);
    logic [27:0] frame;
    int          index;
    frame = address[33:6];
    copy_reads++;
    copy_read_cycles.push_back(cycle);
    if (tag >= FILL_TAG)
      fail($sformatf("copy read of %09h uses tag %0d, not a buffer line", address, tag));
    index = -1;
    if (old_is_live(frame)) begin
      index = last_by_old[frame];
    end else begin
      for (int waiting = next_prepare; waiting < command_count; waiting++) begin
        int entry;
        if (op_of(waiting) != OP_MOVE)
          continue;
        entry = find_tag(line_of(bucket_line_address(bucket_of(waiting))), tag_of(waiting));
        if (entry >= 0 && entry_frame(entry_of(line_of(bucket_line_address(bucket_of(waiting))), entry)) == frame) begin
          index = waiting;
          if (!prepared[waiting])
            allocate_early(waiting, frame);
          break;
        end
      end
    end
    if (index < 0) begin
      fail($sformatf("read of line %09h, a frame that no move copies from", address));
    end else begin
      if (first_read[index] == 0)
        first_read[index] = cycle;
      last_read[index] = cycle;
    end
  endfunction

  // ==========================================================================
  // Redirect answers (rhe_model.redirect_answers)
  // ==========================================================================

  // the drain starts at the commit's bucket write, else after the last line
  function automatic bit surely_live(input int index, input longint at);
    if (state[index] == ABORTED)
      return 1'b0;
    if (lines_written[index] < LINES)
      return 1'b1;
    return at < ((commit_cycle[index] != 0) ? commit_cycle[index] : last_write[index]) + drain_cycles[index];
  endfunction

  // rhe_model.SlotUse.answers_moved: a line written before the lookup, and
  // no line of the slot written in the lookup's own cycle
  function automatic bit answers_moved(input int index, input int line, input longint accepted);
    if (!written_mask[index][line] || write_cycle[index*LINES + line] >= accepted)
      return 1'b0;
    for (int other = 0; other < LINES; other++) begin
      if (written_mask[index][other] && write_cycle[index*LINES + other] == accepted)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_answer(input longint accepted, input logic [33:0] request,
                                       input logic [33:0] answer, input logic moved);
    logic [27:0] frame;
    int          line;
    int          index;
    int          hops;
    int          fixed;
    bit          fixed_moved;
    bit          allowed;
    frame   = request[33:6];
    line    = int'(request[5:0]);
    fixed   = -1;
    allowed = !moved && answer == request;
    index   = last_by_old.exists(frame) ? last_by_old[frame] : -1;
    hops    = 0;
    fixed_moved = 1'b0;
    while (index >= 0 && hops < 32) begin
      if (prepared[index] && !(gone_cycle[index] != 0 && gone_cycle[index] <= accepted)) begin
        bit slot_moved;
        slot_moved = answers_moved(index, line, accepted);
        if (slot_moved && moved && answer == {new_of(index), request[5:0]})
          allowed = 1'b1;
        if (surely_live(index, accepted) && fixed < 0) begin
          fixed       = index;
          fixed_moved = slot_moved;
        end
      end
      index = previous_same_old[index];
      hops++;
    end
    answers++;
    if (moved)
      moved_answers++;
    if (fixed >= 0) begin
      if (moved != fixed_moved || (moved && answer != {new_of(fixed), request[5:0]}) || (!moved && answer != request))
        fail($sformatf("lookup of %09h accepted at %0d answered %09h moved %0b; slot of id %0d gives moved %0b (line written at %0d, first line at %0d)",
                       request, accepted, answer, moved, id_of(fixed), fixed_moved,
                       written_mask[fixed][line] ? write_cycle[fixed*LINES + line] : -1, first_write[fixed]));
    end else if (!allowed) begin
      fail($sformatf("lookup of %09h accepted at %0d answered %09h moved %0b, which no slot allows",
                     request, accepted, answer, moved));
    end
  endfunction

  // ==========================================================================
  // Lock answers (rhe_model.LockTable, with the engine's claims unseen)
  // ==========================================================================

  function automatic bit engine_may_hold(input logic [23:0] bucket, input longint at);
    return bucket_active(bucket) || (last_engine_write.exists(bucket) && last_engine_write[bucket] + 32 >= at);
  endfunction

  function automatic void check_grant(input logic ok);
    longint accepted;
    logic [23:0] bucket;
    bit held;
    bit recent;
    bit recent_any;
    bit must_refuse;
    bit must_grant;
    if (claim_cycle.size() == 0) begin
      fail("lock answer with no claim waiting");
      return;
    end
    accepted = claim_cycle.pop_front();
    bucket   = claim_bucket.pop_front();
    grants_checked++;
    if (cycle != accepted + LOCK_CYCLES)
      fail($sformatf("lock answer for bucket %06h came %0d cycles after its claim, not %0d",
                     bucket, cycle - accepted, LOCK_CYCLES));
    held        = front_held.exists(bucket);
    recent      = last_release.exists(bucket) && last_release[bucket] + LOCK_CYCLES >= accepted;
    recent_any  = last_any_release + LOCK_CYCLES >= accepted;
    must_refuse = (held && !recent) || (front_held.num() >= FRONT_ENTRIES && !recent_any);
    must_grant  = !held && !recent && front_held.num() < FRONT_ENTRIES && !engine_may_hold(bucket, accepted);
    if (ok) begin
      grants_ok++;
      if (must_refuse)
        fail($sformatf("claim of bucket %06h at %0d granted although %s", bucket, accepted,
                       held ? "the front end holds it" : "the front end holds 30 entries"));
      front_held[bucket] = accepted;
    end else if (must_grant) begin
      fail($sformatf("claim of bucket %06h at %0d refused although no one holds it (front end holds %0d)",
                     bucket, accepted, front_held.num()));
    end
  endfunction

  // ==========================================================================
  // Completions (read through APB by the test)
  // ==========================================================================

  function automatic void completion(input logic [7:0] id, input int outcome, input logic [27:0] old,
                                     input logic [27:0] new_frame, input bit frames_read, input bit new_read);
    if (by_id[id] < 0 || state[by_id[id]] == DONE || state[by_id[id]] == ABORTED) begin
      fail($sformatf("completion of id %0d, which no waiting command has", id));
      return;
    end
    pending_command.push_back(by_id[id]);
    pending_status.push_back(outcome);
    pending_old.push_back(old);
    pending_new.push_back(new_frame);
    pending_frames.push_back(frames_read);
    pending_new_read.push_back(new_read);
    settle(1'b0);
  endfunction

  function automatic void settle(input bit final_pass);
    int position;
    advance();
    position = 0;
    while (position < pending_command.size()) begin
      int index;
      index = pending_command[position];
      if (state[index] == QUEUED) begin
        if (final_pass) begin
          fail($sformatf("id %0d completed with status %0d, but its prepare was never seen",
                         id_of(index), pending_status[position]));
          finish_command(index);
          pending_command.delete(position);
          pending_status.delete(position);
          pending_old.delete(position);
          pending_new.delete(position);
          pending_frames.delete(position);
          pending_new_read.delete(position);
        end else begin
          position++;
        end
        continue;
      end
      check_completion(index, pending_status[position], pending_old[position], pending_new[position],
                       pending_frames[position], pending_new_read[position]);
      pending_command.delete(position);
      pending_status.delete(position);
      pending_old.delete(position);
      pending_new.delete(position);
      pending_frames.delete(position);
      pending_new_read.delete(position);
      advance();
    end
  endfunction

  function automatic void check_completion(input int index, input int outcome, input logic [27:0] old,
                                           input logic [27:0] new_frame, input bit frames_read, input bit new_read);
    int expected;
    if (verbose)
      $display("scoreboard cycle %0d: completion id %0d status %0d (state %0d)", cycle, id_of(index), outcome,
               state[index]);
    completions++;
    if (outcome >= 0 && outcome < 8)
      status_seen[outcome]++;
    if (state[index] == LIVE && outcome != ST_ENTRY_CHANGED) begin
      fail($sformatf("id %0d completed with status %0d before its commit write was accepted (%0d lines copied)",
                     id_of(index), outcome, lines_written[index]));
      status[index] = outcome;
    end else if (state[index] == LIVE) begin
      // no commit write matched, so every member must have found its entry gone
      int head;
      head = group_head[index];
      if (lines_written[index] < LINES)
        fail($sformatf("id %0d completed with status %0d after only %0d lines copied",
                       id_of(index), outcome, lines_written[index]));
      else if (!absent_seen[index])
        fail($sformatf("id %0d completed with status %0d and no commit write, but its entry %07h:%07h was never gone",
                       id_of(index), outcome, tag_of(index), old_frame[index]));
      for (int member = 0; member < group_size[head]; member++) begin
        if (prepared[head + member] && group_head[head + member] == head && state[head + member] == LIVE) begin
          state[head + member]  = COMMITTED;
          status[head + member] = ST_ENTRY_CHANGED;
        end
      end
      foreach (commit_wait[position]) begin
        if (commit_wait[position] == head) begin
          commit_wait.delete(position);
          break;
        end
      end
    end
    expected = status[index];
    if (outcome != expected)
      fail($sformatf("id %0d (op %0d, bucket %06h, tag %07h) completed with status %0d, expected %0d",
                     id_of(index), op_of(index), bucket_of(index), tag_of(index), outcome, expected));
    if (frames_read && prepared[index] && (old != old_frame[index] || (new_read && new_frame != new_of(index))))
      fail($sformatf("id %0d completion frames %07h -> %07h, expected %07h -> %07h",
                     id_of(index), old, new_frame, old_frame[index], new_of(index)));
    if (prepared[index]) begin
      if (index < last_posted_move)
        fail($sformatf("id %0d completed after id %0d, which was allocated later", id_of(index), id_of(last_posted_move)));
      else
        last_posted_move = index;
    end
    if (op_of(index) == OP_FLUSH) begin
      for (int earlier = 0; earlier < index; earlier++) begin
        if (state[earlier] != DONE && state[earlier] != ABORTED)
          fail($sformatf("FLUSH id %0d completed before id %0d", id_of(index), id_of(earlier)));
      end
    end
    finish_command(index);
  endfunction

  function automatic void finish_command(input int index);
    if (prepared[index] && state[index] != ABORTED) begin
      if (!released[index])
        live_old_count[old_frame[index]]--;
      if (copying_by_new.exists(new_of(index)) && copying_by_new[new_of(index)] == index)
        copying_by_new.delete(new_of(index));
    end
    if (state[index] != ABORTED)
      active_by_bucket[bucket_of(index)]--;
    state[index]      = DONE;
    gone_cycle[index] = cycle;
  endfunction

  // ==========================================================================
  // Reset: the engine forgets every command, lock and lookup
  // ==========================================================================

  function automatic void abort_all();
    bkt_base   = '0;
    drain_time = 4;
    for (int index = 0; index < command_count; index++) begin
      if (state[index] != DONE && state[index] != ABORTED) begin
        state[index]      = ABORTED;
        gone_cycle[index] = cycle;
      end
    end
    next_prepare = command_count;
    live_old_count.delete();
    copying_by_new.delete();
    active_by_bucket.delete();
    commit_wait.delete();
    pending_command.delete();
    pending_status.delete();
    pending_old.delete();
    pending_new.delete();
    pending_frames.delete();
    pending_new_read.delete();
    front_held.delete();
    claim_cycle.delete();
    claim_bucket.delete();
    lookup_cycle.delete();
    lookup_addr.delete();
  endfunction

  function automatic void final_check();
    settle(1'b1);
    for (int index = 0; index < command_count; index++) begin
      if (state[index] != DONE && state[index] != ABORTED)
        fail($sformatf("id %0d (op %0d, bucket %06h) never completed", id_of(index), op_of(index), bucket_of(index)));
    end
    if (lookup_cycle.size() != 0)
      fail($sformatf("%0d lookups never answered", lookup_cycle.size()));
    if (claim_cycle.size() != 0)
      fail($sformatf("%0d claims never answered", claim_cycle.size()));
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1)
        resets++;
      if (was_out_of_reset && (cmd_ready || lock_claim_ready || redir_req_ready || lock_grant_valid ||
          redir_rsp_valid || dram_rd_req_valid || dram_wr_valid || dram_rd_credit)) begin
        if (reset_edges > reset_low_latency)
          reset_low_latency = reset_edges;
      end
      // the synchroniser, its register and the output register take up to
      // four edges
      if (reset_edges > 4) begin
        if (cmd_ready || lock_claim_ready || redir_req_ready)
          fail($sformatf("ready in reset: cmd %0b claim %0b redirect %0b", cmd_ready, lock_claim_ready, redir_req_ready));
        if (lock_grant_valid || redir_rsp_valid || dram_rd_req_valid || dram_wr_valid || dram_rd_credit)
          fail($sformatf("valid in reset: grant %0b answer %0b read %0b write %0b credit %0b", lock_grant_valid,
                         redir_rsp_valid, dram_rd_req_valid, dram_wr_valid, dram_rd_credit));
        abort_all();
        cmd_ready_rise   = -1;
        claim_ready_rise = -1;
        redir_ready_rise = -1;
      end
    end else begin
      reset_edges      = 0;
      was_out_of_reset = 1'b1;
    end

    // the power-up state before the first reset is not judged
    if (rst_n || (reset_edges <= 4 && was_out_of_reset)) begin

      // ready rise after reset
      if (cmd_ready && cmd_ready_rise < 0)
        cmd_ready_rise = cycle;
      if (lock_claim_ready && claim_ready_rise < 0)
        claim_ready_rise = cycle;
      if (redir_req_ready && redir_ready_rise < 0)
        redir_ready_rise = cycle;
      if (rst_n && claim_ready_rise >= 0 && !lock_claim_ready)
        fail("lock_claim_ready fell outside reset");
      // one cycle of pause is allowed after 128 cycles of lookups that hit
      if (rst_n && redir_ready_rise >= 0 && expect_redir_ready && !redir_req_ready) begin
        if (hit_run < HIT_PAUSE - 4 || !ready_before)
          fail($sformatf("redir_req_ready 0 outside reset and MBIST after %0d cycles of lookups that hit", hit_run));
        else
          pauses++;
      end
      ready_before = redir_req_ready;
      if (redir_req_valid && redir_req_ready && (old_is_live(redir_req_addr[33:6]) || last_by_old.exists(redir_req_addr[33:6])))
        hit_run++;
      else
        hit_run = 0;

      // releases, then answers, then new claims
      if (rst_n && lock_release_valid) begin
        if (front_held.exists(lock_release_bucket))
          front_held.delete(lock_release_bucket);
        last_release[lock_release_bucket] = cycle;
        last_any_release = cycle;
      end
      if (verbose && rst_n && lock_release_valid)
        $display("scoreboard cycle %0d: front-end release %06h", cycle, lock_release_bucket);
      if (verbose && lock_grant_valid && claim_cycle.size() > 0)
        $display("scoreboard cycle %0d: claim %06h answered %0b", cycle, claim_bucket[0], lock_grant_ok);
      if (lock_grant_valid)
        check_grant(lock_grant_ok);
      while (claim_cycle.size() > 0 && claim_cycle[0] + LOCK_CYCLES < cycle) begin
        fail($sformatf("claim of bucket %06h at %0d got no answer", claim_bucket[0], claim_cycle[0]));
        void'(claim_cycle.pop_front());
        void'(claim_bucket.pop_front());
      end
      if (lock_claim_valid && lock_claim_ready) begin
        claims++;
        claim_cycle.push_back(cycle);
        claim_bucket.push_back(lock_claim_bucket);
      end

      // front end and engine writes
      if (front_wr_valid) begin
        front_writes++;
        if (!front_held.exists(front_wr_addr[23:0]))
          fail($sformatf("bench: front end wrote bucket %06h without its lock", front_wr_addr[23:0]));
        mirror[front_wr_addr] = front_wr_data;
        bucket_changed(front_wr_addr[23:0]);
      end
      if (dram_wr_valid && dram_wr_ready) begin
        if (dram_wr_addr[33:24] == bkt_base)
          engine_bucket_write(dram_wr_addr, dram_wr_data);
        else
          copy_write(dram_wr_addr, dram_wr_data);
      end

      // reads
      if (dram_rd_req_valid && dram_rd_req_ready) begin
        if (dram_rd_req_addr[33:24] == bkt_base) begin
          fills++;
          if (verbose)
            $display("scoreboard cycle %0d: fill of bucket %06h", cycle, dram_rd_req_addr[23:0]);
          if (dram_rd_req_tag != FILL_TAG)
            fail($sformatf("bucket fill of %09h uses tag %0d, not %0d", dram_rd_req_addr, dram_rd_req_tag, FILL_TAG));
        end else begin
          copy_read(dram_rd_req_addr, dram_rd_req_tag);
        end
      end

      // redirect answers, then new lookups
      if (redir_rsp_valid) begin
        if (lookup_cycle.size() == 0) begin
          fail("redirect answer with no lookup waiting");
        end else begin
          longint accepted;
          logic [33:0] request;
          accepted = lookup_cycle.pop_front();
          request  = lookup_addr.pop_front();
          if (int'(cycle - accepted) > latency_max)
            latency_max = int'(cycle - accepted);
          if (cycle != accepted + REDIR_CYCLES)
            fail($sformatf("answer to lookup %09h came %0d cycles after acceptance, not %0d",
                           request, cycle - accepted, REDIR_CYCLES));
          check_answer(accepted, request, redir_rsp_addr, redir_rsp_moved);
        end
      end
      while (lookup_cycle.size() > 0 && lookup_cycle[0] + ANSWER_TIMEOUT < cycle) begin
        fail($sformatf("lookup of %09h at %0d got no answer", lookup_addr[0], lookup_cycle[0]));
        void'(lookup_cycle.pop_front());
        void'(lookup_addr.pop_front());
      end
      if (redir_req_valid && redir_req_ready) begin
        lookups++;
        lookup_cycle.push_back(cycle);
        lookup_addr.push_back(redir_req_addr);
      end

      // commands
      if (cmd_valid && cmd_ready) begin
        int index;
        index = command_count;
        if (index >= MAX_COMMANDS) begin
          fail("bench: too many commands");
        end else begin
          command_count++;
          commands_accepted++;
          command[index]       = cmd_data;
          state[index]         = QUEUED;
          status[index]        = -1;
          prepared[index]      = 1'b0;
          early[index]         = 1'b0;
          released[index]      = 1'b0;
          lines_written[index] = 0;
          written_mask[index]  = '0;
          first_write[index]   = 0;
          last_write[index]    = 0;
          commit_cycle[index]  = 0;
          first_read[index]    = 0;
          last_read[index]     = 0;
          absent_seen[index]   = 1'b0;
          gone_cycle[index]    = 0;
          group_head[index]    = index;
          group_size[index]    = 1;
          previous_same_old[index] = -1;
          if (by_id[cmd_data[91:84]] >= 0 && state[by_id[cmd_data[91:84]]] != DONE &&
              state[by_id[cmd_data[91:84]]] != ABORTED)
            fail($sformatf("bench: id %0d reused while in flight", cmd_data[91:84]));
          by_id[cmd_data[91:84]] = index;
          if (verbose)
            $display("scoreboard cycle %0d: command id %0d op %0d bucket %06h tag %07h new %07h", cycle,
                     cmd_data[91:84], cmd_data[95:92], cmd_data[83:60], cmd_data[59:32], cmd_data[27:0]);
          active_by_bucket[cmd_data[83:60]] = active_by_bucket.exists(cmd_data[83:60]) ?
                                              active_by_bucket[cmd_data[83:60]] + 1 : 1;
          advance();
        end
      end
    end
  end

endmodule

// ============================================================================
// rhe_tb_pkg.sv : constants and word helpers of the bench
// ============================================================================

package rhe_tb_pkg;

  // command codes
  localparam int OP_MOVE       = 1;
  localparam int OP_FLUSH      = 2;
  localparam int OP_INVALIDATE = 3;

  // completion status codes
  localparam int ST_OK            = 0;
  localparam int ST_TAG_ABSENT    = 1;
  localparam int ST_FRAME_BUSY    = 2;
  localparam int ST_COUNT_FULL    = 3;
  localparam int ST_ENTRY_CHANGED = 4;
  localparam int ST_LAST_REF      = 5;
  localparam int ST_BAD_OP        = 6;

  // sizes and fixed latencies
  localparam int LINES           = 64;
  localparam int ENTRIES         = 8;
  localparam int GROUP_LIMIT     = 4;
  localparam int FRONT_ENTRIES   = 30;
  localparam int LOCK_CYCLES     = 3;
  localparam int REDIR_CYCLES    = 5;
  localparam int LANDING_SLOTS   = 129;
  localparam int FILL_TAG        = 128;
  localparam int DRAIN_UNIT      = 16;
  localparam int CPL_DEPTH       = 8;

  // register offsets
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_BKT_BASE     = 12'h004;
  localparam logic [11:0] REG_DRAIN_TIME   = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_RD_CREDITS   = 12'h010;
  localparam logic [11:0] REG_CPL_COUNT    = 12'h014;
  localparam logic [11:0] REG_CPL_ID       = 12'h018;
  localparam logic [11:0] REG_CPL_OLD      = 12'h01C;
  localparam logic [11:0] REG_CPL_NEW      = 12'h020;
  localparam logic [11:0] REG_CPL_POP      = 12'h024;
  localparam logic [11:0] REG_MBIST_CTRL   = 12'h028;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h02C;
  localparam logic [11:0] REG_MBIST_SEL    = 12'h030;
  localparam logic [11:0] REG_MBIST_FAIL   = 12'h034;
  localparam logic [11:0] REG_CPL_TAKE     = 12'h040;
  localparam logic [31:0] ID_VALUE         = 32'h5248_4501;

  // the completion registers answer on the APB side, without the handshake
  function automatic bit completion_register(input logic [11:0] address);
    return address == REG_CPL_COUNT || address == REG_CPL_ID || address == REG_CPL_OLD || address == REG_CPL_NEW ||
           address == REG_CPL_POP || address == REG_CPL_TAKE;
  endfunction

  // frames of the bench lie in 0x1000000 to 0x1FFFFFF, so lines 2^30 and up
  localparam logic [27:0] FRAME_FIRST = 28'h100_0000;

  // ==========================================================================
  // Bucket entries
  // ==========================================================================

  function automatic logic [63:0] entry_word(input logic [27:0] tag, input logic [27:0] frame, input logic [7:0] count);
    return {tag, frame, count};
  endfunction

  function automatic logic [63:0] entry_of(input logic [511:0] line, input int index);
    return line[64*index +: 64];
  endfunction

  function automatic logic [27:0] entry_tag(input logic [63:0] word);
    return word[63:36];
  endfunction

  function automatic logic [27:0] entry_frame(input logic [63:0] word);
    return word[35:8];
  endfunction

  function automatic logic [7:0] entry_count(input logic [63:0] word);
    return word[7:0];
  endfunction

  // index of the live entry with this tag, or -1
  function automatic int find_tag(input logic [511:0] line, input logic [27:0] tag);
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_count(entry_of(line, index)) != 0 && entry_tag(entry_of(line, index)) == tag)
        return index;
    end
    return -1;
  endfunction

  // index of the live entry with this tag and frame, or -1
  function automatic int find_tag_frame(input logic [511:0] line, input logic [27:0] tag, input logic [27:0] frame);
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_count(entry_of(line, index)) != 0 && entry_tag(entry_of(line, index)) == tag &&
          entry_frame(entry_of(line, index)) == frame)
        return index;
    end
    return -1;
  endfunction

  function automatic string bucket_text(input logic [511:0] line);
    string text;
    text = "";
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_count(entry_of(line, index)) != 0)
        text = {text, $sformatf(" [%0d] %07h:%07h:%0d", index, entry_tag(entry_of(line, index)),
                                entry_frame(entry_of(line, index)), entry_count(entry_of(line, index)))};
    end
    return (text == "") ? " empty" : text;
  endfunction

  // ==========================================================================
  // Commands and lines
  // ==========================================================================

  function automatic logic [95:0] command_word(input int op, input logic [7:0] id, input logic [23:0] bucket,
                                               input logic [27:0] tag, input logic [27:0] frame);
    return {op[3:0], id, bucket, tag, 4'h0, frame};
  endfunction

  // contents of a line that nobody has written: a mix of its own address
  function automatic logic [511:0] default_line(input logic [33:0] address);
    logic [511:0] line;
    logic [31:0]  word;
    word = address[31:0] ^ {30'h0, address[33:32]} ^ 32'h9E37_79B9;
    for (int index = 0; index < 16; index++) begin
      word = word * 32'h0100_0193 + 32'h7F4A_7C15 + index;
      line[32*index +: 32] = word ^ address[31:0];
    end
    return line;
  endfunction

endpackage

package tb_despina_pkg;

  // register map
  localparam logic [11:0] ADDR_CTRL             = 12'h000;
  localparam logic [11:0] ADDR_STATUS           = 12'h001;
  localparam logic [11:0] ADDR_IRQ_ENABLE       = 12'h002;
  localparam logic [11:0] ADDR_CONFIG           = 12'h003;
  localparam logic [11:0] ADDR_UPDATED_NODES    = 12'h004;
  localparam logic [11:0] ADDR_FRAME_BYTES      = 12'h005;
  localparam logic [11:0] ADDR_PASS1_BEATS      = 12'h006;
  localparam logic [11:0] ADDR_PASS1_CYCLES     = 12'h007;
  localparam logic [11:0] ADDR_SEARCH_CYCLES    = 12'h008;
  localparam logic [11:0] ADDR_DECISION_LATENCY = 12'h009;
  localparam logic [11:0] ADDR_PASS2_BINS       = 12'h00A;
  localparam logic [11:0] ADDR_PASS2_CYCLES     = 12'h00B;
  localparam logic [11:0] ADDR_PROB_CURRENT     = 12'h100;
  localparam logic [11:0] ADDR_PROB_UPDATED     = 12'h300;
  localparam logic [11:0] ADDR_PARETO           = 12'h500;
  localparam logic [11:0] ADDR_COUNTS           = 12'h700;

  // status bits
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ACCESS_ERROR = 2;
  localparam int TOKEN_ERROR = 3;

  // engine phases
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_CLEAR = 1;
  localparam int PHASE_PASS1 = 2;
  localparam int PHASE_SEARCH = 3;
  localparam int PHASE_HEADER = 4;
  localparam int PHASE_PASS2 = 5;
  localparam int PHASE_FLUSH = 6;

  localparam int NODES = 1584;
  localparam int PROB_WORDS = 198;
  localparam int CONTEXTS = 528;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_BYTES = 131072;

  // s_tok_tready and m_bs_tvalid are low from this clk edge after rst_n falls
  localparam int unsigned STREAM_RESET_EDGES = 4;

  int unsigned error_count;
  int unsigned error_limit = 12;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %t: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // A token-15 beat with an out-of-range band or slot_context is called valid by one
  // sentence of the token table and invalid by the next, so it is classed as
  // "maybe" and never decides a check on its own.
  function automatic int beat_validity(logic [63:0] data);
    logic [3:0] token;
    logic [2:0] band;
    logic [2:0] slot_context;
    bit position_bad;
    token = data[3:0];
    band = data[25:23];
    slot_context = data[28:26];
    position_bad = (band > 5) || (band == 0 && slot_context > 2) || (slot_context > 5);
    if (token == 15)
      return position_bad ? 1 : 0;
    if (token >= 12 && token <= 14)
      return 2;
    if (token == 11 && !data[29])
      return 2;
    return position_bad ? 2 : 0;
  endfunction

endpackage

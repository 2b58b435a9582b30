module tb_despina_ec;
  import tb_despina_pkg::*;

  localparam int CORE = 0;
  localparam int CFG = 1;
  localparam int BOTH = 2;

  localparam int AT_PASS1 = 0;
  localparam int AT_SEARCH = 1;
  localparam int AT_HEADER = 2;
  localparam int AT_PASS2 = 3;
  localparam int AT_FLUSH = 4;
  localparam int AT_HELD_BEAT = 5;
  localparam int AT_HELD_WORD = 6;

  localparam int WRITE_MEMORY = 0;
  localparam int WRITE_REGISTER = 1;
  localparam int READ_MEMORY = 2;

  // clocks
  real         period_ns = 0.943;
  int unsigned period_ps;
  logic        clk = 0;
  logic        cfg_clk = 0;
  logic        rst_n = 0;
  logic        cfg_rst_n = 0;
  int unsigned core_cycle = 0;
  int unsigned cfg_edges = 0;
  bit          checking = 0;

  initial begin
    int unsigned high_ps;
    int unsigned low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps) clk = 1;
      #(high_ps * 1ps) clk = 0;
    end
  end

  // register clock, offset from clk
  initial begin
    #1337ps;
    forever #2500ps cfg_clk = ~cfg_clk;
  end

  longint unsigned clk_rise_ps = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    clk_rise_ps = longint'($realtime / 1ps);
  end

  // clk edges already past since rst_n last fell, held at one past STREAM_RESET_EDGES
  int unsigned reset_fall_cycle = 0;
  int unsigned reset_edges;

  always @(negedge rst_n)
    reset_fall_cycle = core_cycle;

  assign reset_edges = core_cycle - reset_fall_cycle > STREAM_RESET_EDGES ? STREAM_RESET_EDGES + 1
                       : core_cycle - reset_fall_cycle;

  always @(posedge cfg_clk)
    cfg_edges <= cfg_edges + 1;

  // design
  logic [63:0] s_tok_tdata;
  logic        s_tok_tvalid;
  logic        s_tok_tlast;
  logic        s_tok_tready;
  logic [63:0] m_bs_tdata;
  logic [7:0]  m_bs_tkeep;
  logic        m_bs_tvalid;
  logic        m_bs_tlast;
  logic        m_bs_tready;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [15:0] scan_out;

  despina_ec dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_tok_tdata  (s_tok_tdata),
    .s_tok_tvalid (s_tok_tvalid),
    .s_tok_tlast  (s_tok_tlast),
    .s_tok_tready (s_tok_tready),
    .m_bs_tdata   (m_bs_tdata),
    .m_bs_tkeep   (m_bs_tkeep),
    .m_bs_tvalid  (m_bs_tvalid),
    .m_bs_tlast   (m_bs_tlast),
    .m_bs_tready  (m_bs_tready),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  tb_register_host host (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .checking   (checking),
    .core_cycle (core_cycle),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  tb_token_source source (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_edges  (reset_edges),
    .checking     (checking),
    .core_cycle   (core_cycle),
    .s_tok_tdata  (s_tok_tdata),
    .s_tok_tvalid (s_tok_tvalid),
    .s_tok_tlast  (s_tok_tlast),
    .s_tok_tready (s_tok_tready)
  );

  tb_bitstream_sink sink (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_edges (reset_edges),
    .checking    (checking),
    .core_cycle  (core_cycle),
    .m_bs_tdata  (m_bs_tdata),
    .m_bs_tkeep  (m_bs_tkeep),
    .m_bs_tvalid (m_bs_tvalid),
    .m_bs_tlast  (m_bs_tlast),
    .m_bs_tready (m_bs_tready)
  );

  // options
  string       case_name = "all_sizes";
  string       case_path;
  string       reset_mode = "";
  int unsigned seed = 1;
  int unsigned watchdog_us = 5000;
  int          irq_mode = 0;
  bit          stalls = 0;
  bit          collide = 0;
  bit          registers = 0;
  bit          counts_check = 0;
  bit          workload = 0;
  bit          phase_access = 0;
  bit          frame_end = 0;
  bit          held_resets = 0;
  bit          start_statistics = 0;
  string       further_cases [$];

  // case data
  logic [31:0] meta [0:1023];
  int          frames;
  int          meta_beats [0:126];
  int          meta_bytes [0:126];
  int          meta_updated [0:126];
  bit          meta_keep [0:126];
  int          meta_bins [0:126];
  bit          meta_token_error [0:126];
  bit          meta_preload [0:126];
  bit          meta_hold [0:126];

  logic [64:0]  stage64 [0:255];
  logic [128:0] stage128 [0:CONTEXTS-1];
  logic [63:0]  pareto_image [0:255];
  logic [63:0]  current_image [0:255];
  bit           current_known [0:255];
  logic [63:0]  current_file [0:255];
  logic [63:0]  updated_file [0:255];
  logic [127:0] counts_final_file [0:CONTEXTS-1];
  int           slot_frame [0:1];
  int           candidates;
  int           groups;

  // +keep_going carries on after a failure, to see more of a faulty run
  bit keep_going = 0;

  function automatic bit stopped();
    return error_count != 0 && !keep_going;
  endfunction

  // status expectations: bits 0 to 3 of STATUS, then the two IRQ_ENABLE bits
  typedef struct {
    int          earlier;
    int          later;
    int unsigned low;
    int unsigned high;
  } expect_t;

  localparam int ENABLE_DONE = 4;
  localparam int ENABLE_ERROR = 5;
  localparam int unsigned OPEN = 32'hffff_ffff;
  localparam int UNKNOWN = 2;

  expect_t     expectation [0:5];
  int unsigned irq_tolerance;
  int unsigned irq_quiet_until = 0;
  int unsigned invalid_events_seen = 0;
  int unsigned frames_done_seen = 0;
  int unsigned core_resets = 0;
  bit          core_in_reset = 0;
  int unsigned core_assert_cycle = 0;
  int unsigned core_release_cycle = 0;
  realtime     core_assert_time = 0;
  realtime     core_release_time = 0;
  int unsigned start_acknowledge_cycle = 0;

  // expectations are 0, 1 or UNKNOWN, because the simulator has no x
  function automatic void expect_change(int which, int value, int unsigned low, int unsigned high);
    expect_t e;
    e = expectation[which];
    e.earlier = (e.high == OPEN || low <= e.high) && e.earlier != e.later ? UNKNOWN : e.later;
    e.later = value;
    e.low = low;
    e.high = high;
    expectation[which] = e;
  endfunction

  function automatic void expect_close(int which, int value, int unsigned high);
    expectation[which].later = value;
    expectation[which].high = high;
  endfunction

  function automatic int expected_over(int which, int unsigned from, int unsigned to);
    expect_t e;
    e = expectation[which];
    if (to < e.low)
      return e.earlier;
    if (e.high != OPEN && from > e.high)
      return e.later;
    if (e.earlier == e.later)
      return e.later;
    return UNKNOWN;
  endfunction

  function automatic int and_of(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    if (a == 1 && b == 1)
      return 1;
    return UNKNOWN;
  endfunction

  function automatic int or_of(int a, int b);
    if (a == 1 || b == 1)
      return 1;
    if (a == 0 && b == 0)
      return 0;
    return UNKNOWN;
  endfunction

  function automatic void check_status(logic [31:0] value, int unsigned from, int unsigned to, string where);
    string names [0:3];
    names = '{"BUSY", "DONE", "ACCESS_ERROR", "TOKEN_ERROR"};
    for (int b = 0; b < 4; b++) begin
      int want;
      want = expected_over(b, from, to);
      if (want != UNKNOWN && value[b] != want)
        fail($sformatf("%s: STATUS.%s reads %0d, expected %0d (STATUS 0x%08h)", where, names[b], value[b], want, value));
    end
    if (value[6:4] == 7)
      fail($sformatf("%s: STATUS.PHASE reads 7", where));
  endfunction

  // frame end and token errors seen at the ports
  always @(posedge clk) begin
    if (sink.frames_done != frames_done_seen) begin
      frames_done_seen = sink.frames_done;
      expect_change(BUSY, 0, sink.last_cycle, sink.last_cycle + 8);
      expect_change(DONE, 1, sink.last_cycle, sink.last_cycle + 8);
    end
    if (source.invalid_events != invalid_events_seen) begin
      int value;
      int unsigned high;
      invalid_events_seen = source.invalid_events;
      value = source.surely_invalid_cycle != OPEN ? 1 : UNKNOWN;
      high = source.surely_invalid_cycle != OPEN ? source.surely_invalid_cycle + 16 : OPEN;
      if (expectation[TOKEN_ERROR].low != source.maybe_invalid_cycle)
        expect_change(TOKEN_ERROR, value, source.maybe_invalid_cycle, high);
      else
        expect_close(TOKEN_ERROR, value, high);
    end
  end

  // interrupt level
  always @(posedge cfg_clk) begin
    if (checking && cfg_rst_n && irq_quiet_until != OPEN && core_cycle > irq_quiet_until) begin
      int unsigned from;
      int want;
      from = core_cycle > irq_tolerance ? core_cycle - irq_tolerance : 0;
      want = or_of(and_of(expected_over(DONE, from, core_cycle), expected_over(ENABLE_DONE, from, core_cycle)),
                   and_of(or_of(expected_over(ACCESS_ERROR, from, core_cycle),
                                expected_over(TOKEN_ERROR, from, core_cycle)),
                          expected_over(ENABLE_ERROR, from, core_cycle)));
      if (want != UNKNOWN && reg_irq !== 1'(want))
        fail($sformatf("reg_irq is %0d, expected %0d (DONE %0d, ACCESS_ERROR %0d, TOKEN_ERROR %0d, IRQ_ENABLE %0d%0d)",
                       reg_irq, want, expected_over(DONE, from, core_cycle),
                       expected_over(ACCESS_ERROR, from, core_cycle), expected_over(TOKEN_ERROR, from, core_cycle),
                       expected_over(ENABLE_ERROR, from, core_cycle), expected_over(ENABLE_DONE, from, core_cycle)));
    end
  end

  // register access helpers
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    host.write(address, data);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    host.read(address, data);
  endtask

  task automatic read_status(output logic [31:0] value, input string where);
    host.read(ADDR_STATUS, value);
    check_status(value, host.request_cycle, host.acknowledge_cycle, where);
  endtask

  task automatic clear_status(input logic [31:0] mask);
    for (int b = 1; b < 4; b++)
      if (mask[b])
        expect_change(b, 0, core_cycle, OPEN);
    host.write(ADDR_STATUS, mask);
    for (int b = 1; b < 4; b++)
      if (mask[b])
        expect_close(b, 0, host.acknowledge_cycle);
  endtask

  task automatic write_irq_enable(input logic [1:0] value);
    expect_change(ENABLE_DONE, value[0], core_cycle, OPEN);
    expect_change(ENABLE_ERROR, value[1], core_cycle, OPEN);
    host.write(ADDR_IRQ_ENABLE, {30'd0, value});
    expect_close(ENABLE_DONE, value[0], host.acknowledge_cycle);
    expect_close(ENABLE_ERROR, value[1], host.acknowledge_cycle);
  endtask

  task automatic write_word(input logic [11:0] base, input int word, input logic [63:0] value);
    host.write(base + 12'(2 * word), value[31:0]);
    host.write(base + 12'(2 * word + 1), value[63:32]);
  endtask

  task automatic read_word(input logic [11:0] base, input int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    host.read(base + 12'(2 * word), low);
    host.read(base + 12'(2 * word + 1), high);
    value = {high, low};
  endtask

  task automatic write_count_word(input int index, input logic [127:0] value);
    for (int lane = 0; lane < 4; lane++)
      host.write(ADDR_COUNTS + 12'(4 * index + lane), value[32 * lane +: 32]);
  endtask

  task automatic read_count_word(input int index, output logic [127:0] value);
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] part;
      host.read(ADDR_COUNTS + 12'(4 * index + lane), part);
      value[32 * lane +: 32] = part;
    end
  endtask

  // case files
  function automatic string frame_file(int frame, string kind);
    return $sformatf("%s/frame%0d_%s.hex", case_path, frame, kind);
  endfunction

  task automatic load64(input string path, input int count);
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    for (int i = 0; i < 256; i++)
      stage64[i] = {1'b1, 64'd0};
    $readmemh(path, stage64);
    for (int i = 0; i < count; i++)
      if (stage64[i][64] !== 0) begin
        fail($sformatf("%s: word %0d missing", path, i));
        return;
      end
  endtask

  task automatic load128(input string path);
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    for (int i = 0; i < CONTEXTS; i++)
      stage128[i] = {1'b1, 128'd0};
    $readmemh(path, stage128);
    for (int i = 0; i < CONTEXTS; i++)
      if (stage128[i][128] !== 0) begin
        fail($sformatf("%s: word %0d missing", path, i));
        return;
      end
  endtask

  task automatic load_meta();
    string path;
    path = {case_path, "/meta.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    for (int i = 0; i < 1024; i++)
      meta[i] = 32'hdead_0bad;
    $readmemh(path, meta);
    frames = meta[0];
    if (frames < 1 || frames > 127) begin
      fail($sformatf("%s: %0d frames", path, frames));
      frames = 0;
      return;
    end
    for (int f = 0; f < frames; f++) begin
      for (int i = 1; i <= 8; i++)
        if (meta[8 * f + i] === 32'hdead_0bad) begin
          fail($sformatf("%s: frame %0d incomplete", path, f));
          frames = 0;
          return;
        end
      meta_beats[f] = meta[8 * f + 1];
      meta_bytes[f] = meta[8 * f + 2];
      meta_updated[f] = meta[8 * f + 3];
      meta_keep[f] = meta[8 * f + 4][0];
      meta_bins[f] = meta[8 * f + 5];
      meta_token_error[f] = meta[8 * f + 6][0];
      meta_preload[f] = meta[8 * f + 7][0];
      meta_hold[f] = meta[8 * f + 8][0];
      if (meta_beats[f] < 1 || meta_beats[f] > MAX_BEATS || meta_bytes[f] < 1 || meta_bytes[f] > MAX_BYTES
          || meta_updated[f] > NODES || meta_bins[f] < NODES) begin
        fail($sformatf("%s: frame %0d out of range (%0d beats, %0d bytes, %0d updated, %0d bins)", path, f,
                       meta_beats[f], meta_bytes[f], meta_updated[f], meta_bins[f]));
        frames = 0;
        return;
      end
    end
  endtask

  task automatic load_tokens(input int frame);
    int target;
    target = frame % 2;
    if (slot_frame[target] == frame)
      return;
    source.load(target, frame_file(frame, "tokens"), meta_beats[frame]);
    slot_frame[target] = frame;
    check_token_errors(frame);
  endtask

  // the case's token_error flag against the beats themselves
  task automatic check_token_errors(input int frame);
    int worst;
    worst = 0;
    for (int i = 0; i < meta_beats[frame]; i++) begin
      int validity;
      logic [67:0] beat;
      beat = source.beat_at(frame % 2, i);
      validity = beat_validity(beat[63:0]);
      if (validity > worst)
        worst = validity;
    end
    if ((worst == 2 && !meta_token_error[frame]) || (worst == 0 && meta_token_error[frame]))
      fail($sformatf("frame %0d: token_error %0d in meta.hex disagrees with the beats", frame,
                     meta_token_error[frame]));
  endtask

  // a further case of a list runs its frames after the first case
  task automatic open_case(input string name);
    case_name = name;
    case_path = {"tests/cases/", name};
    slot_frame = '{-1, -1};
    $display("case %s", name);
    load_meta();
    if (frames != 0)
      load_pareto();
  endtask

  // memories through the register port
  task automatic load_pareto();
    load64({case_path, "/pareto.hex"}, 256);
    for (int w = 0; w < 256; w++) begin
      pareto_image[w] = stage64[w][63:0];
      write_word(ADDR_PARETO, w, pareto_image[w]);
    end
  endtask

  task automatic load_current();
    for (int w = 0; w < PROB_WORDS; w++)
      if (!current_known[w] || current_image[w] !== current_file[w]) begin
        write_word(ADDR_PROB_CURRENT, w, current_file[w]);
        current_image[w] = current_file[w];
        current_known[w] = 1;
      end
  endtask

  task automatic write_counts(input string path);
    load128(path);
    for (int i = 0; i < CONTEXTS; i++)
      write_count_word(i, stage128[i][127:0]);
  endtask

  task automatic compare_updated(input int frame);
    int mismatches;
    mismatches = 0;
    for (int w = 0; w < PROB_WORDS; w++) begin
      logic [63:0] value;
      read_word(ADDR_PROB_UPDATED, w, value);
      if (value !== updated_file[w]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("frame %0d: PROB_UPDATED word %0d reads 0x%016h, expected 0x%016h", frame, w, value,
                         updated_file[w]));
      end
    end
  endtask

  task automatic compare_counts(input int frame);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < CONTEXTS; i++) begin
      logic [127:0] value;
      read_count_word(i, value);
      if (value !== counts_final_file[i]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("frame %0d: count word %0d reads 0x%032h, expected 0x%032h", frame, i, value,
                         counts_final_file[i]));
      end
    end
  endtask

  // frames
  int unsigned collisions;
  logic [11:0] collision_addresses [$];
  logic [31:0] collision_values [$];
  logic [11:0] doubtful_addresses [$];

  // figures of the workload's first frame
  int unsigned figure_pass1_tokens;
  int unsigned figure_pass1_cycles;
  logic [31:0] figure_search_cycles;
  logic [31:0] figure_decision_latency;
  logic [31:0] figure_pass2_bins;
  logic [31:0] figure_pass2_cycles;
  realtime     figure_workload_start;
  realtime     figure_workload_end;
  realtime     figure_search_start;
  realtime     figure_search_end;

  // reset plan of the current frame: one entry list for each attempt
  int          plan_kind [$];
  int          plan_target [$];
  int          plan_attempt [$];

  task automatic prepare_frame(input int frame);
    load_tokens(frame);
    if (frame + 1 < frames)
      load_tokens(frame + 1);
    sink.load(frame_file(frame, "bitstream"), meta_bytes[frame]);
    load64(frame_file(frame, "current"), PROB_WORDS);
    for (int w = 0; w < 256; w++)
      current_file[w] = stage64[w][63:0];
    load64(frame_file(frame, "updated"), PROB_WORDS);
    for (int w = 0; w < 256; w++)
      updated_file[w] = stage64[w][63:0];
    if (counts_check || collide) begin
      load128(frame_file(frame, "counts_final"));
      for (int i = 0; i < CONTEXTS; i++)
        counts_final_file[i] = stage128[i][127:0];
    end
  endtask

  task automatic setup_attempt(input int frame, input int attempt);
    logic [1:0] enable;
    load_current();
    if (meta_keep[frame] && meta_preload[frame])
      write_counts(frame_file(frame, "counts"));
    else if (meta_keep[frame] && attempt > 0) begin
      // an abandoned pass 1 has already counted into the kept words
      if (frame == 0)
        fail("cannot restart frame 0 of a case that keeps counts without preloading them");
      else
        write_counts(frame_file(frame - 1, "counts_final"));
    end
    clear_status(32'h0000_000e);
    enable = irq_mode[1:0];
    if (expectation[ENABLE_DONE].later != enable[0] || expectation[ENABLE_ERROR].later != enable[1])
      write_irq_enable(enable);
  endtask

  task automatic start_frame(input int frame);
    int following;
    following = (frame + 1 < frames && !start_statistics) ? (frame + 1) % 2 : -1;
    source.gaps = stalls;
    sink.stalls = stalls;
    if (start_statistics)
      source.pause = 1;
    source.start(frame % 2, meta_beats[frame], following);
    sink.start();
    collisions = 0;
    collision_addresses.delete();
    collision_values.delete();
    repeat (2) @(posedge clk);
    source.idle_known = 0;
    expect_change(BUSY, 1, core_cycle, OPEN);
    expect_change(DONE, 0, core_cycle, OPEN);
    host.write(ADDR_CTRL, {30'd0, meta_keep[frame], 1'b1});
    start_acknowledge_cycle = host.acknowledge_cycle;
    expect_close(BUSY, 1, host.acknowledge_cycle);
    expect_close(DONE, 0, host.acknowledge_cycle);
  endtask

  function automatic int unsigned frame_limit(input int frame);
    int unsigned cycles;
    cycles = 8 * meta_beats[frame] + 1584 * groups + 4 * meta_bins[frame] + 2 * meta_bytes[frame] + 20000;
    return stalls ? 6 * cycles + 100000 : 2 * cycles;
  endfunction

  // a memory access is only a collision while the engine is sure to stay busy
  function automatic bit collision_window(input int frame);
    if (source.pass == 1)
      return 1;
    if (source.pass == 2 && source.pass2_count == 0)
      return 1;
    if (source.pass == 2 && core_cycle - source.pass2_first_cycle < 2000)
      return 1;
    if (source.pass == 2 && meta_beats[frame] - source.pass2_count >= 200)
      return 1;
    return 0;
  endfunction

  task automatic collide_once(input int frame);
    int choice;
    int memory;
    logic [11:0] address;
    logic [31:0] correct;
    logic [31:0] value;
    bit write;
    bit certain;
    choice = $urandom_range(0, 9);
    memory = $urandom_range(0, 3);
    case (memory)
      0: begin
        address = ADDR_PROB_CURRENT + 12'($urandom_range(0, 2 * PROB_WORDS - 1));
        correct = current_image[(address - ADDR_PROB_CURRENT) / 2][32 * address[0] +: 32];
      end
      1: begin
        address = ADDR_PROB_UPDATED + 12'($urandom_range(0, 2 * PROB_WORDS - 1));
        correct = updated_file[(address - ADDR_PROB_UPDATED) / 2][32 * address[0] +: 32];
      end
      2: begin
        address = ADDR_PARETO + 12'($urandom_range(0, 511));
        correct = pareto_image[(address - ADDR_PARETO) / 2][32 * address[0] +: 32];
      end
      default: begin
        address = ADDR_COUNTS + 12'($urandom_range(0, 4 * CONTEXTS - 1));
        correct = counts_final_file[(address - ADDR_COUNTS) / 4][32 * address[1:0] +: 32];
      end
    endcase
    write = choice >= 5;
    expect_change(ACCESS_ERROR, 1, core_cycle, OPEN);
    if (choice == 0) begin
      host.write(ADDR_CTRL, 32'h0000_0001);
      address = ADDR_CTRL;
    end else if (write) begin
      host.write(address, ~correct);
    end else begin
      host.read(address, value);
    end
    certain = host.request_cycle > start_acknowledge_cycle && !sink.done;
    if (certain) begin
      expect_close(ACCESS_ERROR, 1, host.acknowledge_cycle);
      collisions++;
      if (!write && choice != 0 && value !== 0)
        fail($sformatf("read of 0x%03h while busy returned 0x%08h", address, value));
      if (write) begin
        collision_addresses.push_back(address);
        collision_values.push_back(correct);
      end
    end else begin
      expect_close(ACCESS_ERROR, UNKNOWN, host.acknowledge_cycle);
      if (write)
        doubtful_addresses.push_back(address);
    end
  endtask

  // known phase over the gap between two STATUS reads that agree
  task automatic check_phase_window(input int phase, input int unsigned from, input int unsigned to);
    if (to <= from)
      return;
    if (phase == PHASE_IDLE || phase == PHASE_CLEAR || phase == PHASE_SEARCH || phase == PHASE_FLUSH) begin
      if (source.ready_cycles(from, to) != 0)
        fail($sformatf("s_tok_tready high in phase %0d (cycles %0d to %0d)", phase, from, to));
    end else if (phase == PHASE_PASS1) begin
      if (source.ready_pairs(from, to) != 0)
        fail($sformatf("s_tok_tready high in consecutive cycles in pass 1 (cycles %0d to %0d)", from, to));
    end
  endtask

  task automatic wait_frame(input int frame, output bit abandoned);
    int unsigned resets_at_start;
    int unsigned start_cycle;
    int unsigned limit;
    int previous_phase;
    int unsigned previous_acknowledge;
    int highest_phase;
    int polls;
    logic [31:0] status;
    resets_at_start = core_resets;
    start_cycle = core_cycle;
    limit = frame_limit(frame);
    previous_phase = -1;
    previous_acknowledge = 0;
    highest_phase = 0;
    polls = 0;
    abandoned = 0;
    forever begin
      if (stopped())
        return;
      if (core_resets != resets_at_start) begin
        abandoned = 1;
        wait (!core_in_reset);
        return;
      end
      if (core_cycle - start_cycle > limit) begin
        fail($sformatf("frame %0d did not finish in %0d cycles", frame, limit));
        return;
      end

      // an interrupt stands in for polling
      if (irq_mode[0]) begin
        while (reg_irq !== 1 && core_resets == resets_at_start && core_cycle - start_cycle <= limit)
          @(posedge cfg_clk);
        if (core_resets != resets_at_start || core_cycle - start_cycle > limit)
          continue;
      end

      // statistics restart with the frame
      if (polls == 0) begin
        logic [31:0] updated_nodes;
        logic [31:0] pass2_bins;
        read_register(ADDR_UPDATED_NODES, updated_nodes);
        read_register(ADDR_PASS2_BINS, pass2_bins);
        if (source.pass == 1 && core_resets == resets_at_start && (updated_nodes != 0 || pass2_bins != 0))
          fail($sformatf("frame %0d: UPDATED_NODES %0d and PASS2_BINS %0d in pass 1", frame, updated_nodes,
                         pass2_bins));
      end

      if (collide && collisions < 24 && $urandom_range(0, 7) == 0 && collision_window(frame))
        collide_once(frame);

      read_status(status, $sformatf("frame %0d", frame));
      polls++;
      if (core_resets != resets_at_start)
        continue;
      if (status[6:4] != 0) begin
        if (status[6:4] < highest_phase)
          fail($sformatf("frame %0d: PHASE went back from %0d to %0d", frame, highest_phase, status[6:4]));
        highest_phase = status[6:4];
        if (meta_keep[frame] && status[6:4] == PHASE_CLEAR)
          fail($sformatf("frame %0d: clear phase with KEEP_COUNTS", frame));
      end
      if (previous_phase == status[6:4])
        check_phase_window(previous_phase, previous_acknowledge, host.request_cycle);
      previous_phase = status[6:4];
      previous_acknowledge = host.acknowledge_cycle;
      if (status[DONE] && !status[BUSY]) begin
        source.idle_known = 1;
        if (status[6:4] != PHASE_IDLE)
          fail($sformatf("frame %0d: PHASE %0d after the frame", frame, status[6:4]));
        return;
      end
    end
  endtask

  task automatic finish_frame(input int frame, input bit read_updated);
    logic [31:0] updated_nodes;
    logic [31:0] frame_bytes;
    logic [31:0] pass1_beats;
    logic [31:0] pass1_cycles;
    logic [31:0] search_cycles;
    logic [31:0] decision_latency;
    logic [31:0] pass2_bins;
    logic [31:0] pass2_cycles;
    logic [31:0] status;
    int unsigned bench_pass1_cycles;
    int unsigned search_gap;
    int unsigned search_latency;
    int          pass2_room;

    if (!sink.done)
      fail($sformatf("frame %0d: DONE without the last output word", frame));
    if (source.pass != 3)
      fail($sformatf("frame %0d: DONE with pass-2 beats not taken (%0d of %0d)", frame, source.pass2_count,
                     meta_beats[frame]));

    read_register(ADDR_UPDATED_NODES, updated_nodes);
    read_register(ADDR_FRAME_BYTES, frame_bytes);
    read_register(ADDR_PASS1_BEATS, pass1_beats);
    read_register(ADDR_PASS1_CYCLES, pass1_cycles);
    read_register(ADDR_SEARCH_CYCLES, search_cycles);
    read_register(ADDR_DECISION_LATENCY, decision_latency);
    read_register(ADDR_PASS2_BINS, pass2_bins);
    read_register(ADDR_PASS2_CYCLES, pass2_cycles);

    bench_pass1_cycles = source.pass1_last_cycle - source.pass1_first_cycle + 2;
    search_gap = source.pass2_first_cycle - source.pass1_last_cycle;
    pass2_room = int'(sink.last_cycle) - int'(source.pass1_last_cycle) - int'(search_cycles);
    $display("frame %0d: %0d beats, %0d bytes, %0d updated, pass 1 %0d cycles, search %0d cycles, latency %0d, pass 2 %0d bins in %0d of %0d cycles",
             frame, pass1_beats, frame_bytes, updated_nodes, pass1_cycles, search_cycles, decision_latency,
             pass2_bins, pass2_cycles, pass2_room);

    if (collide)
      $display("frame %0d: %0d accesses while busy", frame, collisions);

    if (updated_nodes != meta_updated[frame])
      fail($sformatf("frame %0d: UPDATED_NODES %0d, expected %0d", frame, updated_nodes, meta_updated[frame]));
    if (frame_bytes != meta_bytes[frame])
      fail($sformatf("frame %0d: FRAME_BYTES %0d, expected %0d", frame, frame_bytes, meta_bytes[frame]));
    if (pass1_beats != meta_beats[frame] || source.pass1_count != meta_beats[frame])
      fail($sformatf("frame %0d: PASS1_BEATS %0d, %0d taken at the port, expected %0d", frame, pass1_beats,
                     source.pass1_count, meta_beats[frame]));
    if (pass1_cycles != bench_pass1_cycles)
      fail($sformatf("frame %0d: PASS1_CYCLES %0d, measured %0d at the port", frame, pass1_cycles,
                     bench_pass1_cycles));
    if (pass1_cycles < 2 * pass1_beats)
      fail($sformatf("frame %0d: %0d beats in %0d cycles of pass 1", frame, pass1_beats, pass1_cycles));

    // a node is read in cycle 0, issued in cycle 2 and written the cycle after decision_valid
    search_latency = 14 + $clog2(candidates) + groups;
    if (search_cycles != 1583 * groups + search_latency + 4)
      fail($sformatf("frame %0d: SEARCH_CYCLES %0d, expected %0d at K = %0d", frame, search_cycles,
                     1583 * groups + search_latency + 4, candidates));
    if (search_gap < search_cycles)
      fail($sformatf("frame %0d: pass 2 took a beat %0d cycles after pass 1, inside a %0d-cycle search", frame,
                     search_gap, search_cycles));
    if (decision_latency != search_latency + 3)
      fail($sformatf("frame %0d: DECISION_LATENCY %0d, expected %0d at K = %0d", frame, decision_latency,
                     search_latency + 3, candidates));
    if (pass2_bins != meta_bins[frame])
      fail($sformatf("frame %0d: PASS2_BINS %0d, expected %0d", frame, pass2_bins, meta_bins[frame]));
    if (pass2_cycles < 2 * pass2_bins)
      fail($sformatf("frame %0d: %0d bins in %0d cycles", frame, pass2_bins, pass2_cycles));

    // The first bin follows the last decision and the last bin precedes the last word.
    if (int'(pass2_cycles) > pass2_room)
      fail($sformatf("frame %0d: PASS2_CYCLES %0d, more than the %0d cycles from the search end to the last word",
                     frame, pass2_cycles, pass2_room));

    // beats back to back and the output never held, so a bin every second cycle
    if (workload && pass2_cycles != 2 * pass2_bins)
      fail($sformatf("frame %0d: PASS2_CYCLES %0d for %0d bins, expected %0d", frame, pass2_cycles, pass2_bins,
                     2 * pass2_bins));

    read_status(status, $sformatf("frame %0d end", frame));
    if (status[TOKEN_ERROR] != meta_token_error[frame])
      fail($sformatf("frame %0d: STATUS.TOKEN_ERROR %0d, expected %0d", frame, status[TOKEN_ERROR],
                     meta_token_error[frame]));
    if (!status[DONE] || status[BUSY] || status[6:4] != 0)
      fail($sformatf("frame %0d: STATUS 0x%08h after the frame", frame, status));
    expect_change(TOKEN_ERROR, status[TOKEN_ERROR], core_cycle, core_cycle);

    if (workload && frame == 0) begin
      figure_pass1_tokens = source.pass1_count;
      figure_pass1_cycles = bench_pass1_cycles;
      figure_search_cycles = search_cycles;
      figure_decision_latency = decision_latency;
      figure_pass2_bins = pass2_bins;
      figure_pass2_cycles = pass2_cycles;
      figure_workload_start = source.pass1_first_time;
      figure_search_start = source.pass1_last_time;
      figure_search_end = source.pass2_first_time;
    end
    if (workload)
      figure_workload_end = sink.last_time;

    if (read_updated)
      compare_updated(frame);
    if (counts_check)
      compare_counts(frame);

    // collision writes left the memories alone
    for (int i = 0; i < collision_addresses.size(); i++) begin
      logic [31:0] value;
      read_register(collision_addresses[i], value);
      if (value !== collision_values[i])
        fail($sformatf("frame %0d: write to 0x%03h while busy took effect (0x%08h, expected 0x%08h)", frame,
                       collision_addresses[i], value, collision_values[i]));
    end
    while (doubtful_addresses.size() != 0)
      repair(doubtful_addresses.pop_front());
  endtask

  // put back a word that a write at the end of a frame may have reached
  task automatic repair(input logic [11:0] address);
    if (address >= ADDR_PROB_CURRENT && address < ADDR_PROB_UPDATED)
      host.write(address, current_image[(address - ADDR_PROB_CURRENT) / 2][32 * address[0] +: 32]);
    else if (address >= ADDR_PARETO && address < ADDR_COUNTS)
      host.write(address, pareto_image[(address - ADDR_PARETO) / 2][32 * address[0] +: 32]);
    else if (address >= ADDR_COUNTS)
      host.write(address, counts_final_file[(address - ADDR_COUNTS) / 4][32 * address[1:0] +: 32]);
  endtask

  task automatic run_frame(input int frame, input bit read_updated);
    int attempt;
    bit abandoned;
    attempt = 0;
    prepare_frame(frame);
    forever begin
      if (stopped())
        return;
      setup_attempt(frame, attempt);
      start_frame(frame);
      fork
        inject_plan(attempt);
      join_none
      holding_output = meta_hold[frame];
      if (meta_hold[frame])
        fork
          hold_until_full(frame);
        join_none
      if (start_statistics)
        statistics_after_start(frame);
      wait_frame(frame, abandoned);
      wait (!holding_output);
      wait (!injecting);
      if (stopped())
        return;
      if (!abandoned) begin
        finish_frame(frame, read_updated);
        return;
      end

      // the engine is idle after a core reset
      begin
        logic [31:0] status;
        read_status(status, $sformatf("frame %0d after a core reset", frame));
        if (status[BUSY] || status[6:4] != PHASE_IDLE)
          fail($sformatf("frame %0d: STATUS 0x%08h after a core reset", frame, status));
      end
      attempt++;
      if (attempt > 16) begin
        fail($sformatf("frame %0d abandoned %0d times", frame, attempt));
        return;
      end
    end
  endtask

  // statistics from START on
  task automatic statistics_after_start(input int frame);
    string names [8];
    logic [31:0] value;
    logic [31:0] status;
    int reads [8];
    string where;
    names = '{"UPDATED_NODES", "FRAME_BYTES", "PASS1_BEATS", "PASS1_CYCLES", "SEARCH_CYCLES", "DECISION_LATENCY",
              "PASS2_BINS", "PASS2_CYCLES"};
    reads = '{0, 0, 0, 0, 0, 0, 0, 0};
    where = $sformatf("frame %0d, START", frame);
    if (meta_keep[frame])
      where = {where, " with KEEP_COUNTS"};

    // no beat offered yet, FRAME_BYTES first so that it falls in the clear
    for (int i = 1; i < 9; i++) begin
      host.read(ADDR_UPDATED_NODES + 12'(i % 8), value);
      if (value !== 0)
        fail($sformatf("%s, no beat offered: %s reads %0d, expected 0", where, names[i % 8], value));
      if (i == 1)
        read_status(status, where);
    end
    if (!status[BUSY] || status[6:4] > PHASE_PASS1 || (meta_keep[frame] && status[6:4] != PHASE_PASS1))
      fail($sformatf("%s, no beat offered: STATUS 0x%08h", where, status));
    if (status[6:4] == PHASE_CLEAR)
      reads[PHASE_CLEAR]++;
    source.pause = 0;

    // The STATUS read that follows gives an upper bound on the phase of the FRAME_BYTES read.
    while (!stopped()) begin
      host.read(ADDR_FRAME_BYTES, value);
      read_status(status, where);
      if (status[6:4] >= PHASE_HEADER || status[6:4] == PHASE_IDLE)
        break;
      reads[status[6:4]]++;
      if (value !== 0)
        fail($sformatf("%s: FRAME_BYTES reads %0d in phase %0d, expected 0", where, value, status[6:4]));
    end
    if (!stopped() && reads[PHASE_SEARCH] == 0)
      fail($sformatf("%s: FRAME_BYTES was not read in the search", where));
    $display("%s: statistics 0 before the first beat, FRAME_BYTES 0 in %0d reads of clear, %0d of pass 1, %0d of search",
             where, reads[PHASE_CLEAR], reads[PHASE_PASS1], reads[PHASE_SEARCH]);
  endtask

  // output held from the end of pass 1 until the coder stops on the full output buffer
  bit holding_output = 0;

  task automatic hold_until_full(input int frame);
    int unsigned resets_at_start;
    int unsigned held_from;
    resets_at_start = core_resets;
    while (source.pass < 2 && !stopped() && core_resets == resets_at_start)
      @(posedge clk);
    sink.pause = 1;
    held_from = core_cycle;

    // no pass-2 beat taken for 2,000 cycles once the header is over
    while (!(source.pass == 2 && source.pass2_count >= 16 && core_cycle - source.pass2_last_cycle >= 2000)
           && source.pass != 3 && !stopped() && core_resets == resets_at_start)
      @(posedge clk);
    if (!stopped() && core_resets == resets_at_start) begin
      if (source.pass != 2)
        fail($sformatf("frame %0d: output held from the end of pass 1, yet pass 2 ended without the coder stopping",
                       frame));
      else if (m_bs_tvalid !== 1)
        fail($sformatf("frame %0d: the coder stopped with no output word offered", frame));
      else
        $display("frame %0d: output held %0d cycles, the coder stopped with %0d of %0d pass-2 beats taken", frame,
                 core_cycle - held_from, source.pass2_count, meta_beats[frame]);
    end
    sink.pause = 0;
    holding_output = 0;
  endtask

  // resets
  bit injecting = 0;
  bit core_alone = 0;

  // In the handshake sweep, reg_ack must stay low from three cfg_clk cycles
  // after rst_n alone falls until rst_n has been high for three cycles.
  localparam realtime ACK_WINDOW = 15ns;
  bit      sweeping = 0;
  bit      ack_rose = 0;
  realtime ack_rise_time = 0;

  // clk edges and pass-1 beats before reg_ack last rose
  int unsigned ack_rise_cycle = 0;
  int unsigned ack_rise_beats = 0;

  always @(posedge reg_ack) begin
    ack_rose = 1;
    ack_rise_time = $realtime;
    ack_rise_cycle = core_cycle;
    ack_rise_beats = source.pass1_count;
    if (sweeping && core_alone && $realtime > core_assert_time + ACK_WINDOW) begin
      if (core_in_reset)
        fail($sformatf("reg_ack rose %0.3f ns after rst_n fell, with rst_n still low",
                       ($realtime - core_assert_time) / 1ns));
      else if ($realtime < core_release_time + ACK_WINDOW)
        fail($sformatf("reg_ack rose %0.3f ns after rst_n fell and %0.3f ns after it rose",
                       ($realtime - core_assert_time) / 1ns, ($realtime - core_release_time) / 1ns));
    end
  end

  task automatic apply_reset(input int kind);
    bit core;
    bit cfg;
    int unsigned assert_cycle;
    longint unsigned now_ps;
    core = kind != CFG;
    cfg = kind != CORE;

    // Keep the pin off a clk edge, so that the bench counts the same edges as
    // the reset synchronizer.
    now_ps = longint'($realtime / 1ps);
    if (now_ps == clk_rise_ps || now_ps == clk_rise_ps + period_ps)
      #1ps;

    assert_cycle = core_cycle;
    if (core) begin
      rst_n = 0;
      core_assert_cycle = core_cycle;
      core_assert_time = $realtime;
      core_alone = !cfg;
      core_resets++;
      core_in_reset = 1;
      source.idle_known = 1;
      for (int b = 0; b < 6; b++)
        expect_change(b, 0, assert_cycle, assert_cycle + 16);
    end
    if (cfg) begin
      cfg_rst_n = 0;
      irq_quiet_until = OPEN;
    end
    fork
      begin
        if (cfg) begin
          #1ps;
          if (reg_ack !== 0)
            fail("reg_ack did not fall with cfg_rst_n");
          if (reg_rdata !== 0)
            fail("reg_rdata did not fall with cfg_rst_n");
        end
      end
      begin
        if (core) begin
          repeat (STREAM_RESET_EDGES)
            @(posedge clk);
          #1ps;
          if (s_tok_tready !== 0)
            fail("s_tok_tready did not fall at the fourth clk edge after rst_n fell");
          if (m_bs_tvalid !== 0)
            fail("m_bs_tvalid did not fall at the fourth clk edge after rst_n fell");
        end
      end
      begin
        if (core) begin
          #(8 * period_ps * 1ps);
          rst_n = 1;
          core_release_cycle = core_cycle;
          core_release_time = $realtime;
          core_in_reset = 0;
        end
      end
      begin
        if (cfg) begin
          #(8 * 5ns);
          if (reg_irq !== 0)
            fail("reg_irq high at the end of a cfg reset");
          cfg_rst_n = 1;
          irq_quiet_until = core_cycle + irq_tolerance;
        end
      end
    join
  endtask

  // a random point inside the target phase of the running frame
  task automatic wait_for_target(input int target, input int frame_beats, output bit reached);
    int unsigned count;
    int unsigned delay;
    int unsigned starts;
    starts = source.start_seen;
    reached = 0;
    case (target)
      AT_PASS1: begin
        count = $urandom_range(0, frame_beats - 1);
        while (source.pass == 1 && source.pass1_count < count && !sink.done)
          @(posedge clk);
        delay = $urandom_range(0, 3);
      end
      AT_SEARCH: begin
        while (source.pass == 1 && !sink.done)
          @(posedge clk);
        delay = $urandom_range(1, 1583 * groups);
      end
      AT_HEADER: begin
        while ((source.pass < 2 || source.pass2_count == 0) && !sink.done)
          @(posedge clk);
        delay = $urandom_range(0, 3000);
      end
      AT_PASS2: begin
        count = $urandom_range(0, frame_beats - 1);
        while ((source.pass < 2 || source.pass2_count <= count) && source.pass != 3 && !sink.done)
          @(posedge clk);
        delay = $urandom_range(0, 3);
      end
      // pass-2 beat 0 waits through the search
      AT_HELD_BEAT: begin
        while ((source.pass != 2 || source.pass2_count != 0 || s_tok_tvalid !== 1 || s_tok_tready !== 0)
               && !sink.done)
          @(posedge clk);
        delay = $urandom_range(1, 1000);
      end
      AT_HELD_WORD: begin
        while (source.pass != 3 && !sink.done)
          @(posedge clk);
        sink.pause = 1;
        while ((m_bs_tvalid !== 1 || m_bs_tready !== 0) && !sink.done)
          @(posedge clk);
        delay = $urandom_range(1, 40);
      end
      default: begin
        while (source.pass != 3 && !sink.done)
          @(posedge clk);
        delay = $urandom_range(0, 60);
      end
    endcase
    while (delay > 0 && !sink.done) begin
      @(posedge clk);
      delay--;
    end
    if (sink.done || source.start_seen != starts) begin
      sink.pause = 0;
      return;
    end
    #(($urandom_range(10, 90) * period_ps / 100) * 1ps);
    reached = 1;
  endtask

  task automatic inject_plan(input int attempt);
    int frame_beats;
    frame_beats = source.beats;
    injecting = 1;
    for (int i = 0; i < plan_attempt.size(); i++)
      if (plan_attempt[i] == attempt) begin
        bit reached;
        wait_for_target(plan_target[i], frame_beats, reached);
        if (!reached)
          break;
        $display("reset %s at target %0d of attempt %0d, cycle %0d", plan_kind[i] == CORE ? "rst_n" :
                 plan_kind[i] == CFG ? "cfg_rst_n" : "both", plan_target[i], attempt, core_cycle);
        if (plan_target[i] == AT_HELD_WORD && m_bs_tvalid !== 1)
          fail("no output word waiting when the reset was applied");
        if (plan_target[i] == AT_HELD_BEAT && (s_tok_tvalid !== 1 || s_tok_tready !== 0))
          fail("no token beat waiting when the reset was applied");

        // The sink takes words again from the edge after the stream outputs fall, so a
        // core reset is also seen with tready high in its first cycle after release.
        fork
          apply_reset(plan_kind[i]);
          begin
            if (plan_target[i] == AT_HELD_WORD) begin
              repeat (STREAM_RESET_EDGES + 1)
                @(posedge clk);
              sink.pause = 0;
            end
          end
        join
        if (plan_kind[i] != CFG)
          break;
      end
    injecting = 0;
  endtask

  // resets in every cycle of a register transfer
  logic [31:0] known_values [int];

  task automatic pick_memory_target(input int number, output logic [11:0] address);
    int word;
    case (number % 4)
      0: address = ADDR_PROB_CURRENT + 12'(2 * $urandom_range(PROB_WORDS, 255) + $urandom_range(0, 1));
      1: address = ADDR_PROB_UPDATED + 12'(2 * $urandom_range(PROB_WORDS, 255) + $urandom_range(0, 1));
      2: address = ADDR_PARETO + 12'(510 + $urandom_range(0, 1));
      default: address = ADDR_COUNTS + 12'($urandom_range(0, 4 * CONTEXTS - 1));
    endcase
  endtask

  task automatic make_known(input logic [11:0] address);
    logic [31:0] value;
    if (known_values.exists(int'(address)))
      return;
    value = $urandom;
    host.write(address, value);
    known_values[int'(address)] = value;
    if (address >= ADDR_PARETO && address < ADDR_COUNTS)
      pareto_image[(address - ADDR_PARETO) / 2][32 * address[0] +: 32] = value;
  endtask

  task automatic note_written(input logic [11:0] address, input logic [31:0] value);
    known_values[int'(address)] = value;
    if (address >= ADDR_PARETO && address < ADDR_COUNTS)
      pareto_image[(address - ADDR_PARETO) / 2][32 * address[0] +: 32] = value;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input string where);
    logic [31:0] value;
    host.read(address, value);
    if (value !== want)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", where, address, value, want));
  endtask

  task automatic sweep_event(input int kind, input int step, input int access, input int number);
    logic [11:0] address;
    logic [11:0] neighbor;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_value;
    logic [31:0] seen;
    logic [31:0] seen_again;
    logic [31:0] status;
    bit completed;
    bit acknowledged_at_reset;
    bit may_clear;
    bit may_keep;
    string where;
    where = $sformatf("%s reset at step %0d of a %s", kind == CORE ? "rst_n" : kind == CFG ? "cfg_rst_n" : "both",
                      step, access == WRITE_MEMORY ? "memory write" : access == WRITE_REGISTER ? "register write"
                      : "memory read");

    // target and its old value
    if (access == WRITE_REGISTER) begin
      address = ADDR_IRQ_ENABLE;
      old_value = {30'd0, expectation[ENABLE_ERROR].later == 1, expectation[ENABLE_DONE].later == 1};
      new_value = (old_value % 3) + 1;
      for (int b = ENABLE_DONE; b <= ENABLE_ERROR; b++)
        expect_change(b, UNKNOWN, core_cycle, OPEN);
    end else begin
      pick_memory_target(number, address);
      neighbor = (address >= ADDR_COUNTS) ? {address[11:2], address[1:0] ^ 2'd1} : address ^ 12'd1;
      make_known(address);
      make_known(neighbor);
      old_value = known_values[int'(address)];
      new_value = (access == WRITE_MEMORY) ? ~old_value ^ 32'($urandom_range(0, 255)) : 0;
    end

    // random start state
    repeat ($urandom_range(0, 3))
      @(posedge cfg_clk);

    acknowledged_at_reset = 0;
    ack_rose = 0;
    if (step < 0) begin
      #(($urandom_range(10, 90) * 50) * 1ps);
      apply_reset(kind);
      host.transfer(access != READ_MEMORY, address, new_value, read_value, completed);
      if (!completed)
        fail($sformatf("%s: access in the first cycle after the reset was dropped", where));
    end else begin
      fork
        host.transfer(access != READ_MEMORY, address, new_value, read_value, completed);
        begin
          if (kind == CORE)
            #((step * period_ps + $urandom_range(10, 90) * period_ps / 100) * 1ps);
          else
            #((step * 5000 + $urandom_range(10, 90) * 50) * 1ps);
          acknowledged_at_reset = host.acknowledged || reg_ack === 1 || !host.active;
          apply_reset(kind);
        end
      join
    end

    // outcome
    where = {where, $sformatf(" (request at cycle %0d, acknowledge %0d, rst_n low %0d to %0d)", host.request_cycle,
                              completed ? host.acknowledge_cycle : 0, core_assert_cycle, core_release_cycle)};
    may_clear = kind != CFG && step >= 0 && acknowledged_at_reset;
    may_keep = !may_clear;

    // outcomes allowed after rst_n alone
    if (kind == CORE && step >= 0 && completed) begin
      where = {where, $sformatf(", reg_ack rose %0.3f ns after rst_n fell", (ack_rise_time - core_assert_time) / 1ns)};
      if (!ack_rose)
        fail($sformatf("%s: transfer completed without reg_ack rising", where));
      may_clear = ack_rise_time <= core_assert_time + ACK_WINDOW;
      may_keep = ack_rise_time >= core_assert_time;
    end

    if (kind == CORE || step < 0 || completed) begin
      if (!completed)
        fail($sformatf("%s: transfer dropped", where));
      case (access)
        WRITE_MEMORY: begin
          expect_read(address, new_value, where);
          note_written(address, new_value);
        end
        WRITE_REGISTER: begin
          host.read(ADDR_IRQ_ENABLE, seen);
          if (!(may_clear && seen[1:0] === 0) && !(may_keep && seen[1:0] === new_value[1:0])) begin
            if (may_clear && may_keep)
              fail($sformatf("%s: IRQ_ENABLE %0d, expected 0 or %0d", where, seen[1:0], new_value[1:0]));
            else if (may_clear)
              fail($sformatf("%s: IRQ_ENABLE %0d after a reset that followed the write", where, seen[1:0]));
            else
              fail($sformatf("%s: IRQ_ENABLE %0d, expected %0d", where, seen[1:0], new_value[1:0]));
          end
        end
        default: begin
          if (read_value !== old_value)
            fail($sformatf("%s: read 0x%08h, expected 0x%08h", where, read_value, old_value));
        end
      endcase
    end else begin
      // the request was dropped, so the access happened whole or not at all
      if (access == READ_MEMORY) begin
        expect_read(address, old_value, where);
      end else begin
        if (kind == BOTH || step % 2 == 0) begin
          host.read(address, seen);
          if (kind == BOTH) begin
            repeat (30)
              @(posedge cfg_clk);
            host.read(address, seen_again);
            if (seen_again !== seen)
              fail($sformatf("%s: 0x%03h changed from 0x%08h to 0x%08h after both resets", where, address, seen,
                             seen_again));
          end
          if (access == WRITE_REGISTER) begin
            if (seen[1:0] !== new_value[1:0] && seen[1:0] !== (kind == BOTH ? 2'd0 : old_value[1:0]))
              fail($sformatf("%s: IRQ_ENABLE %0d after a dropped write", where, seen[1:0]));
          end else if (seen !== new_value && seen !== old_value) begin
            fail($sformatf("%s: 0x%03h reads 0x%08h after a dropped write of 0x%08h over 0x%08h", where, address,
                           seen, new_value, old_value));
          end
        end
        host.write(address, new_value);
        if (access == WRITE_MEMORY)
          note_written(address, new_value);
        expect_read(address, new_value, where);
      end
    end
    if (access != WRITE_REGISTER)
      expect_read(neighbor, known_values[int'(neighbor)], {where, ", other half"});
    else begin
      host.read(ADDR_IRQ_ENABLE, seen);
      expect_change(ENABLE_DONE, seen[0], core_cycle, core_cycle);
      expect_change(ENABLE_ERROR, seen[1], core_cycle, core_cycle);
    end
    read_status(status, where);
    if (status[6:0] != 0)
      fail($sformatf("%s: STATUS 0x%08h", where, status));
  endtask

  task automatic handshake_sweep();
    int unsigned edges;
    int unsigned steps;
    int number;
    logic [31:0] value;
    sweeping = 1;

    // length of one undisturbed transfer
    edges = cfg_edges;
    host.read(ADDR_CONFIG, value);
    edges = cfg_edges - edges;
    $display("a register transfer takes %0d cfg_clk cycles", edges);

    load_tokens(0);
    source.start(0, meta_beats[0], -1);
    number = 0;
    for (int kind = CORE; kind <= BOTH; kind++) begin
      steps = (kind == CORE) ? edges * 5000 / period_ps + 4 : edges + 2;
      for (int step = -1; step < int'(steps); step++)
        for (int access = WRITE_MEMORY; access <= READ_MEMORY; access++) begin
          if (stopped())
            return;
          sweep_event(kind, step, access, number);
          number++;
        end
    end
    $display("%0d resets during register transfers", number);
    sweeping = 0;
  endtask

  task automatic plan_traffic_resets();
    int attempt;
    int targets [5];
    targets = '{AT_PASS1, AT_SEARCH, AT_HEADER, AT_PASS2, AT_FLUSH};
    attempt = 0;
    for (int kind = CORE; kind <= BOTH; kind += 2)
      foreach (targets[t]) begin
        plan_kind.push_back(kind);
        plan_target.push_back(targets[t]);
        plan_attempt.push_back(attempt);
        attempt++;
      end
    foreach (targets[t]) begin
      plan_kind.push_back(CFG);
      plan_target.push_back(targets[t]);
      plan_attempt.push_back(attempt);
    end
  endtask

  // resets while a beat or a word waits at a stream port
  task automatic plan_held_resets();
    int kinds [5];
    int targets [5];
    kinds = '{CORE, CORE, BOTH, BOTH, CFG};
    targets = '{AT_HELD_BEAT, AT_HELD_WORD, AT_HELD_WORD, AT_HELD_BEAT, AT_HELD_BEAT};
    plan_kind.delete();
    plan_target.delete();
    plan_attempt.delete();
    foreach (kinds[i]) begin
      plan_kind.push_back(kinds[i]);
      plan_target.push_back(targets[i]);
      plan_attempt.push_back(i);
    end
    plan_kind.push_back(CFG);
    plan_target.push_back(AT_HELD_WORD);
    plan_attempt.push_back(4);
  endtask

  // register accesses to every memory in each phase of a frame
  localparam int MEMORY_CURRENT = 0;
  localparam int MEMORY_UPDATED = 1;
  localparam int MEMORY_PARETO = 2;
  localparam int MEMORY_COUNTS = 3;

  // an address in the memory and the word it must hold once the frame is over
  task automatic frame_address(input int memory, output logic [11:0] address, output logic [31:0] final_value);
    case (memory)
      MEMORY_CURRENT: begin
        address = ADDR_PROB_CURRENT + 12'($urandom_range(0, 2 * PROB_WORDS - 1));
        final_value = current_image[(address - ADDR_PROB_CURRENT) / 2][32 * address[0] +: 32];
      end
      MEMORY_UPDATED: begin
        address = ADDR_PROB_UPDATED + 12'($urandom_range(0, 2 * PROB_WORDS - 1));
        final_value = updated_file[(address - ADDR_PROB_UPDATED) / 2][32 * address[0] +: 32];
      end
      MEMORY_PARETO: begin
        address = ADDR_PARETO + 12'($urandom_range(0, 511));
        final_value = pareto_image[(address - ADDR_PARETO) / 2][32 * address[0] +: 32];
      end
      default: begin
        address = ADDR_COUNTS + 12'($urandom_range(0, 4 * CONTEXTS - 1));
        final_value = counts_final_file[(address - ADDR_COUNTS) / 4][32 * address[1:0] +: 32];
      end
    endcase
  endtask

  // Each access sits between two STATUS reads that give the same phase. Phases only
  // move forward, so the core carried it out in that phase.
  task automatic access_in_phase(input int phase, input int memory, input bit write);
    logic [11:0] address;
    logic [31:0] final_value;
    logic [31:0] value;
    logic [31:0] opening;
    logic [31:0] closing;
    string where;
    frame_address(memory, address, final_value);
    if (write)
      where = $sformatf("write of 0x%03h in phase %0d", address, phase);
    else
      where = $sformatf("read of 0x%03h in phase %0d", address, phase);
    read_status(opening, where);
    expect_change(ACCESS_ERROR, 1, core_cycle, OPEN);
    if (write)
      host.write(address, ~final_value);
    else
      host.read(address, value);
    expect_close(ACCESS_ERROR, 1, host.acknowledge_cycle);
    read_status(closing, where);
    if (opening[6:4] != phase || closing[6:4] != phase)
      fail($sformatf("%s: PHASE %0d before and %0d after, so the access was not placed in the phase", where,
                     opening[6:4], closing[6:4]));
    if (!closing[ACCESS_ERROR])
      fail($sformatf("%s: ACCESS_ERROR not set", where));
    if (!write && value !== 0)
      fail($sformatf("%s: returned 0x%08h while busy", where, value));
    if (write) begin
      collision_addresses.push_back(address);
      collision_values.push_back(final_value);
    end
    clear_status(32'h0000_0004);
  endtask

  task automatic wait_phase(input int phase);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status, $sformatf("waiting for phase %0d", phase));
      polls++;
      if (status[6:4] > phase || polls > 2000) begin
        fail($sformatf("PHASE %0d while waiting for phase %0d", status[6:4], phase));
        return;
      end
    end while (status[6:4] != phase && !stopped());
  endtask

  task automatic accesses_in_phase(input int phase);
    wait_phase(phase);
    for (int memory = MEMORY_CURRENT; memory <= MEMORY_COUNTS; memory++)
      for (int write = 0; write < 2; write++)
        if (!stopped())
          access_in_phase(phase, memory, write);
  endtask

  // statistics register against a lower and an upper bound
  task automatic read_statistic(input logic [11:0] address, input int unsigned low, input int unsigned high,
                                input string where, output logic [31:0] value);
    host.read(address, value);
    if (value < low || value > high)
      fail($sformatf("%s: register 0x%03h reads %0d, expected %0d to %0d", where, address, value, low, high));
  endtask

  // statistics read before the frame ended, to compare with their final values
  logic [31:0] statistics_seen [logic [11:0]];

  task automatic note_statistic(input logic [11:0] address);
    logic [31:0] value;
    host.read(address, value);
    statistics_seen[address] = value;
  endtask

  task automatic phase_access_frame();
    int frame;
    int beats;
    int unsigned low;
    logic [31:0] value;
    logic [31:0] last_bins;
    logic [31:0] last_bytes;
    logic [31:0] final_value;
    frame = 0;
    beats = meta_beats[frame];
    if (meta_keep[frame])
      fail("+phase_access needs a first frame that clears its counts");
    prepare_frame(frame);
    load128(frame_file(frame, "counts_final"));
    for (int i = 0; i < CONTEXTS; i++)
      counts_final_file[i] = stage128[i][127:0];
    setup_attempt(frame, 0);
    sink.hold_last = 1;
    start_frame(frame);

    // pass 1, read while beats pass, then held with half the beats taken
    while (source.pass1_count < beats / 2 && !stopped()) begin
      low = source.pass1_count;
      host.read(ADDR_PASS1_BEATS, value);
      if (value < low || value > ack_rise_beats)
        fail($sformatf("pass 1 running: PASS1_BEATS reads %0d, %0d beats passed before reg_req rose and %0d %s",
                       value, low, ack_rise_beats, "before reg_ack rose"));
    end
    source.pause = 1;
    repeat (4)
      @(posedge clk);
    accesses_in_phase(PHASE_PASS1);
    read_statistic(ADDR_PASS1_BEATS, source.pass1_count, source.pass1_count, "pass 1 held", value);
    source.pause = 0;

    // search, with pass 2 held after its first beat
    while (source.pass == 1 && !stopped())
      @(posedge clk);
    source.pause = 1;
    accesses_in_phase(PHASE_SEARCH);
    note_statistic(ADDR_PASS1_BEATS);
    note_statistic(ADDR_PASS1_CYCLES);

    // header
    accesses_in_phase(PHASE_HEADER);
    note_statistic(ADDR_UPDATED_NODES);
    note_statistic(ADDR_SEARCH_CYCLES);
    note_statistic(ADDR_DECISION_LATENCY);
    host.read(ADDR_PASS2_BINS, last_bins);
    host.read(ADDR_FRAME_BYTES, last_bytes);

    // pass 2, held, then running
    accesses_in_phase(PHASE_PASS2);
    source.pause = 0;
    while (source.pass == 2 && !stopped()) begin
      read_statistic(ADDR_PASS2_BINS, last_bins, meta_bins[frame], "pass 2 running", last_bins);
      read_statistic(ADDR_FRAME_BYTES, last_bytes, meta_bytes[frame], "pass 2 running", last_bytes);
    end

    // flush, held on the last word
    accesses_in_phase(PHASE_FLUSH);
    note_statistic(ADDR_PASS2_BINS);
    note_statistic(ADDR_PASS2_CYCLES);
    read_statistic(ADDR_FRAME_BYTES, last_bytes, meta_bytes[frame], "flush", last_bytes);
    sink.hold_last = 0;

    // the frame as if nothing had met it
    begin
      bit abandoned;
      wait_frame(frame, abandoned);
    end
    if (stopped())
      return;
    finish_frame(frame, 1);
    foreach (statistics_seen[address]) begin
      host.read(address, final_value);
      if (statistics_seen[address] !== final_value)
        fail($sformatf("statistics register 0x%03h read %0d before its final %0d", address,
                       statistics_seen[address], final_value));
    end
    $display("phase access: 8 accesses in each of pass 1, search, header, pass 2 and flush");
  endtask

  // Pass 2 is held after its first beat for longer than all the frame's bins take, then released. The
  // second frame is released one cycle later than the first.
  task automatic held_pass2_frames();
    int frame;
    int unsigned hold;
    int unsigned target;
    int unsigned release_cycle [0:1];
    int unsigned release_to_last [0:1];
    logic [31:0] pass2_cycles [0:1];
    logic [31:0] status;
    bit abandoned;
    frame = 0;
    hold = 2 * meta_bins[frame] + 256;
    prepare_frame(frame);
    for (int shift = 0; shift < 2 && !stopped(); shift++) begin
      setup_attempt(frame, 0);
      start_frame(frame);
      while (source.pass == 1 && !stopped())
        @(posedge clk);
      source.pause = 1;
      while (source.pass2_count == 0 && !stopped())
        @(posedge clk);
      target = source.pass2_first_cycle + hold + shift;

      // header over before the release
      while (core_cycle + 200 < target)
        @(posedge clk);
      read_status(status, "pass 2 held");
      if (status[6:4] != PHASE_PASS2)
        fail($sformatf("pass 2 held: PHASE %0d, expected %0d", status[6:4], PHASE_PASS2));
      if (core_cycle >= target)
        fail($sformatf("pass 2 held: cycle %0d already past the release at %0d", core_cycle, target));
      while (core_cycle < target)
        @(negedge clk);
      source.pause = 0;
      release_cycle[shift] = core_cycle;

      wait_frame(frame, abandoned);
      if (stopped())
        return;
      finish_frame(frame, 1);
      read_register(ADDR_PASS2_CYCLES, pass2_cycles[shift]);
      release_to_last[shift] = sink.last_cycle - release_cycle[shift];
    end
    if (stopped())
      return;

    // The coder's state changes only when it codes a bin, and after the release the beats come in time and
    // the output is never held. A release one cycle later must move the rest of the frame by one cycle.
    if (pass2_cycles[1] != pass2_cycles[0] + 1)
      fail($sformatf("pass 2 released one cycle later: PASS2_CYCLES %0d, and %0d before", pass2_cycles[1],
                     pass2_cycles[0]));
    if (release_to_last[1] != release_to_last[0])
      fail($sformatf("pass 2 released one cycle later: last word %0d cycles after the release, and %0d before",
                     release_to_last[1], release_to_last[0]));
    $display("held pass 2: PASS2_CYCLES %0d and %0d, last word %0d cycles after the release", pass2_cycles[0],
             pass2_cycles[1], release_to_last[1]);
  endtask

  // register requests that meet the end of a frame
  localparam int END_CLEAR = 0;
  localparam int END_READ = 1;
  localparam int END_START = 2;
  localparam int END_MEMORY = 3;

  function automatic string request_name(input int request);
    case (request)
      END_CLEAR: return "STATUS write clearing DONE";
      END_READ: return "STATUS read";
      END_START: return "START";
      default: return "memory access";
    endcase
  endfunction

  // One frame whose last word waits at the port. It is let through offset clk
  // edges after reg_req rises (before it, for a negative offset). The outcome is 1
  // when the core carried out the request first, and 0 when the word passed first.
  int frame_end_middle [2];

  task automatic frame_end_point(input int request, input int offset, input bit write);
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] seen;
    logic [31:0] status;
    bit passed_before;
    bit passed_after;
    int outcome;
    string where;
    int unsigned limit;
    int unsigned start_cycle;

    // a word of the current probabilities past node 1,583, which the engine never reads
    address = ADDR_PROB_CURRENT + 12'(2 * $urandom_range(PROB_WORDS, 255) + $urandom_range(0, 1));
    old_value = $urandom | 32'h0000_0001;
    if (request == END_MEMORY)
      host.write(address, old_value);

    setup_attempt(0, 0);
    sink.hold_last = 1;
    start_frame(0);
    limit = frame_limit(0);
    start_cycle = core_cycle;
    while ((m_bs_tvalid !== 1 || m_bs_tlast !== 1) && core_cycle - start_cycle < limit)
      @(posedge clk);
    if (m_bs_tvalid !== 1) begin
      fail("frame end: the last word was not offered");
      return;
    end

    // random start phase of cfg_clk against clk
    repeat ($urandom_range(1, 3))
      @(posedge cfg_clk);
    #(($urandom_range(5, 95) * 50) * 1ps);
    if (offset < 0) begin
      sink.hold_last = 0;
      repeat (-offset)
        @(posedge clk);
    end
    fork
      begin
        case (request)
          END_CLEAR: host.write(ADDR_STATUS, 32'h0000_0002);
          END_READ: host.read(ADDR_STATUS, value);
          END_START: host.write(ADDR_CTRL, 32'h0000_0001);
          default: begin
            if (write)
              host.write(address, ~old_value);
            else
              host.read(address, value);
          end
        endcase
      end
      begin
        if (offset >= 0) begin
          repeat (offset)
            @(posedge clk);
          sink.hold_last = 0;
        end
      end
    join
    while (!sink.done && core_cycle - start_cycle < limit)
      @(posedge clk);
    if (!sink.done) begin
      fail("frame end: the last word did not pass");
      return;
    end

    passed_before = sink.last_cycle < host.request_cycle;
    passed_after = sink.last_cycle >= ack_rise_cycle;
    where = request_name(request);
    if (request == END_MEMORY && write)
      where = {where, ", write"};
    else if (request == END_MEMORY)
      where = {where, ", read"};
    where = {where, $sformatf(", with the last word %0d clk edges after reg_req rose (reg_ack at %0d)",
                              int'(sink.last_cycle) - int'(host.request_cycle) + 1,
                              ack_rise_cycle - host.request_cycle)};
    repeat (16)
      @(posedge clk);
    host.read(ADDR_STATUS, status);
    outcome = -1;
    case (request)
      END_CLEAR: begin
        outcome = status[DONE];
        if (status[BUSY] || status[ACCESS_ERROR])
          fail($sformatf("%s: STATUS 0x%08h", where, status));
      end
      END_READ: begin
        if (value[BUSY] == value[DONE])
          fail($sformatf("%s: BUSY and DONE read %0d together (STATUS 0x%08h)", where, value[BUSY], value));
        outcome = value[BUSY];
        if (status[BUSY] || !status[DONE])
          fail($sformatf("%s: STATUS 0x%08h after the frame", where, status));
      end
      END_START: begin
        // a START that was taken begins a frame that waits for its first beat
        outcome = !status[BUSY];
        if (status[BUSY] && (status[DONE] || status[ACCESS_ERROR]))
          fail($sformatf("%s: STATUS 0x%08h after a START that was taken", where, status));
        if (!status[BUSY] && (!status[DONE] || !status[ACCESS_ERROR]))
          fail($sformatf("%s: STATUS 0x%08h after a START that was ignored", where, status));
      end
      default: begin
        outcome = status[ACCESS_ERROR];
        host.read(address, seen);
        if (write && seen !== (outcome ? old_value : ~old_value))
          fail($sformatf("%s: 0x%03h reads 0x%08h with ACCESS_ERROR %0d, after a write of 0x%08h over 0x%08h", where,
                         address, seen, outcome, ~old_value, old_value));
        if (!write && value !== (outcome ? 0 : old_value))
          fail($sformatf("%s: read 0x%08h with ACCESS_ERROR %0d from a word that holds 0x%08h", where, value,
                         outcome, old_value));
        if (status[BUSY] || !status[DONE])
          fail($sformatf("%s: STATUS 0x%08h after the frame", where, status));
        note_written(address, seen);
      end
    endcase
    if (passed_before && outcome != 0)
      fail($sformatf("%s: the word passed before the request, yet the request came first", where));
    if (passed_after && outcome != 1)
      fail($sformatf("%s: the word passed after reg_ack rose, yet it came first", where));
    if (!passed_before && !passed_after && outcome >= 0)
      frame_end_middle[outcome]++;

    // run the frame that a taken START began
    if (request == END_START && status[BUSY]) begin
      bit abandoned;
      expect_change(BUSY, 1, core_cycle, core_cycle);
      expect_change(DONE, 0, core_cycle, core_cycle);
      source.start(0, meta_beats[0], -1);
      sink.start();
      wait_frame(0, abandoned);
      if (!sink.done)
        fail($sformatf("%s: the frame that the START began did not finish", where));
      host.read(ADDR_STATUS, status);
    end
    source.idle_known = 1;
    for (int b = 0; b < 4; b++)
      expect_change(b, status[b], core_cycle, core_cycle);
  endtask

  // The offsets run from before the request to past the rise of reg_ack, in steps of
  // one clk cycle for the STATUS write and two for the others.
  task automatic frame_end_sweeps();
    int span;
    int points;
    logic [31:0] value;
    host.read(ADDR_CONFIG, value);
    span = int'(ack_rise_cycle - host.request_cycle) + 4;
    for (int request = END_CLEAR; request <= END_MEMORY; request++) begin
      frame_end_middle = '{0, 0};
      points = 0;
      for (int offset = -3; offset <= span && !stopped(); offset += (request == END_CLEAR ? 1 : 2)) begin
        frame_end_point(request, offset, points % 2 == 0);
        points++;
      end
      $display("frame end: %s at offsets -3 to %0d, while the request was open %0d times the word and %0d %s",
               request_name(request), span, frame_end_middle[0], frame_end_middle[1], "times the request first");
    end
  endtask

  // register map outside the frames
  task automatic register_checks();
    logic [31:0] value;
    logic [31:0] original;
    logic [31:0] status;
    logic [63:0] word;
    logic [127:0] counts;
    logic [11:0] reserved [6];
    int w;
    int index;
    int lane;

    read_register(ADDR_CTRL, value);
    if (value !== 0)
      fail($sformatf("CTRL reads 0x%08h", value));
    read_register(ADDR_CONFIG, original);
    write_register(ADDR_CONFIG, ~original);
    read_register(ADDR_CONFIG, value);
    if (value !== original)
      fail("CONFIG changed by a write");

    reserved = '{12'h00C, 12'h0A5, 12'h0FF, 12'hF40, 12'hF9C, 12'hFFF};
    foreach (reserved[i]) begin
      write_register(reserved[i], 32'hffff_ffff);
      read_register(reserved[i], value);
      if (value !== 0)
        fail($sformatf("reserved address 0x%03h reads 0x%08h", reserved[i], value));
    end

    for (logic [11:0] a = ADDR_UPDATED_NODES; a <= ADDR_PASS2_CYCLES; a++) begin
      read_register(a, original);
      write_register(a, ~original);
      read_register(a, value);
      if (value !== original)
        fail($sformatf("read-only register 0x%03h changed by a write", a));
    end

    // write one to clear, BUSY read only
    read_status(status, "before the status writes");
    write_register(ADDR_STATUS, 32'h0000_0001);
    read_status(value, "changed writing BUSY");
    if (value !== status)
      fail($sformatf("STATUS 0x%08h changed writing 1 to BUSY, was 0x%08h", value, status));
    write_register(ADDR_STATUS, 32'h0000_0000);
    read_status(value, "changed writing 0 to STATUS");
    if (value !== status)
      fail($sformatf("STATUS 0x%08h changed writing 0, was 0x%08h", value, status));
    clear_status(32'h0000_000e);
    read_status(value, "changed clearing STATUS");
    if (value[3:1] !== 0)
      fail($sformatf("STATUS 0x%08h changed clearing", value));

    write_irq_enable(2'd3);
    read_register(ADDR_IRQ_ENABLE, value);
    if (value[1:0] !== 2'd3)
      fail($sformatf("IRQ_ENABLE reads %0d changed writing 3", value[1:0]));
    write_irq_enable(irq_mode[1:0]);

    // half words and count lanes
    w = $urandom_range(0, PROB_WORDS - 1);
    write_register(ADDR_PROB_CURRENT + 12'(2 * w), 32'h5a5a_c3c3);
    read_word(ADDR_PROB_CURRENT, w, word);
    if (word !== {current_image[w][63:32], 32'h5a5a_c3c3})
      fail($sformatf("PROB_CURRENT word %0d reads 0x%016h changed a low-half write", w, word));
    write_register(ADDR_PROB_CURRENT + 12'(2 * w), current_image[w][31:0]);
    w = $urandom_range(0, 254);
    write_register(ADDR_PARETO + 12'(2 * w + 1), 32'h3c3c_a5a5);
    read_word(ADDR_PARETO, w, word);
    if (word !== {32'h3c3c_a5a5, pareto_image[w][31:0]})
      fail($sformatf("PARETO word %0d reads 0x%016h changed a high-half write", w, word));
    write_register(ADDR_PARETO + 12'(2 * w + 1), pareto_image[w][63:32]);
    index = $urandom_range(0, CONTEXTS - 1);
    lane = $urandom_range(0, 3);
    read_count_word(index, counts);
    write_register(ADDR_COUNTS + 12'(4 * index + lane), 32'h0f0f_1234);
    begin
      logic [127:0] changed;
      logic [127:0] want;
      read_count_word(index, changed);
      want = counts;
      want[32 * lane +: 32] = 32'h0f0f_1234;
      if (changed !== want)
        fail($sformatf("count word %0d reads 0x%032h changed a lane %0d write, expected 0x%032h", index, changed, lane,
                       want));
    end
    write_count_word(index, counts);

    // a few Pareto rows as loaded
    for (int i = 0; i < 4; i++) begin
      w = $urandom_range(0, 255);
      read_word(ADDR_PARETO, w, word);
      if (word !== pareto_image[w])
        fail($sformatf("PARETO word %0d reads 0x%016h, loaded 0x%016h", w, word, pareto_image[w]));
    end
  endtask

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1us);
    fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
    $finish;
  end

  initial begin : scenario
    logic [31:0] value;
    realtime idle_start;
    realtime idle_end;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("case=%s", case_name));
    begin
      string list;
      int from;
      list = case_name;
      from = 0;
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list[i] == ",") begin
          if (from == 0)
            case_name = list.substr(0, i - 1);
          else
            further_cases.push_back(list.substr(from, i - 1));
          from = i + 1;
        end
    end
    void'($value$plusargs("resets=%s", reset_mode));
    void'($value$plusargs("irq=%d", irq_mode));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    stalls = $test$plusargs("stalls");
    collide = $test$plusargs("collide");
    registers = $test$plusargs("registers");
    counts_check = $test$plusargs("counts");
    workload = $test$plusargs("workload");
    phase_access = $test$plusargs("phase_access");
    frame_end = $test$plusargs("frame_end");
    held_resets = $test$plusargs("held_resets");
    start_statistics = $test$plusargs("start_statistics");
    keep_going = $test$plusargs("keep_going");
    if (keep_going)
      error_limit = 200;
    case_path = {"tests/cases/", case_name};
    slot_frame = '{-1, -1};
    for (int w = 0; w < 256; w++)
      current_known[w] = 0;
    for (int b = 0; b < 6; b++)
      expectation[b] = '{earlier: 0, later: 0, low: 0, high: 0};
    if (collide && reset_mode != "")
      fail("+collide and +resets do not mix: a request held over a core reset is carried out when idle");
    if (further_cases.size() != 0 && (reset_mode != "" || workload || phase_access || frame_end))
      fail("a list of cases runs plain frames only");
    if (start_statistics && reset_mode != "")
      fail("+start_statistics and +resets do not mix");

    // both resets from power-up, then the host starts
    #1ns;
    period_ps = int'(period_ns * 1000.0);
    irq_tolerance = (6 * 5000 + period_ps - 1) / period_ps + 4;
    host.ack_limit = 64 + (400 * period_ps + 4999) / 5000;
    #((16 * 5000) * 1ps);
    rst_n = 1;
    #3ns;
    cfg_rst_n = 1;
    repeat (2)
      @(posedge cfg_clk);
    checking = 1;
    $display("case %s, clk period %0d ps, seed %0d", case_name, period_ps, seed);

    load_meta();
    if (frames != 0)
      load_pareto();
    read_register(ADDR_CONFIG, value);
    candidates = value[3:0];
    if (!(candidates inside {4, 5, 6, 7, 8, 11, 12}))
      fail($sformatf("CONFIG.K reads %0d", candidates));
    groups = (32 + candidates - 1) / (candidates == 0 ? 1 : candidates);

    if (!stopped() && frames != 0) begin
      if (reset_mode == "handshake") begin
        handshake_sweep();
        if (meta_keep[0] && !meta_preload[0])
          fail("the frame after the sweep keeps counts that the sweep has written");
        run_frame(0, 1);
      end else if (reset_mode == "traffic") begin
        run_frame(0, 1);
        plan_traffic_resets();
        run_frame(frames > 1 ? 1 : 0, 1);
        if (!stopped() && held_resets) begin
          plan_held_resets();
          run_frame(0, 1);
        end
      end else if (reset_mode != "") begin
        fail($sformatf("unknown +resets=%s", reset_mode));
      end else begin
        // The workload's frames run back to back, so frame 0's PROB_UPDATED is
        // not read. Its header codes every node's flag and delta, so the
        // bitstream comparison covers those words.
        for (int f = 0; f < frames && !stopped(); f++)
          run_frame(f, !(workload && f == 0));
        foreach (further_cases[c]) begin
          if (stopped())
            break;
          open_case(further_cases[c]);
          for (int f = 0; f < frames && !stopped(); f++)
            run_frame(f, 1);
        end
      end
    end

    if (!stopped() && frames != 0 && phase_access) begin
      phase_access_frame();
      held_pass2_frames();
    end
    if (!stopped() && frames != 0 && frame_end)
      frame_end_sweeps();

    if (!stopped() && registers)
      register_checks();

    if (!stopped() && workload) begin
      idle_start = $realtime;
      repeat (21000)
        @(posedge clk);
      idle_end = $realtime;
      $display("FIGURE pass1_tokens %0d", figure_pass1_tokens);
      $display("FIGURE pass1_cycles %0d", figure_pass1_cycles);
      $display("FIGURE search_cycles %0d", figure_search_cycles);
      $display("FIGURE decision_latency %0d", figure_decision_latency);
      $display("FIGURE pass2_bins %0d", figure_pass2_bins);
      $display("FIGURE pass2_cycles %0d", figure_pass2_cycles);
      $display("FIGURE workload_start_ns %0.3f", figure_workload_start / 1ns);
      $display("FIGURE workload_end_ns %0.3f", figure_workload_end / 1ns);
      $display("FIGURE search_start_ns %0.3f", figure_search_start / 1ns);
      $display("FIGURE search_end_ns %0.3f", figure_search_end / 1ns);
      $display("FIGURE idle_start_ns %0.3f", idle_start / 1ns);
      $display("FIGURE idle_end_ns %0.3f", idle_end / 1ns);
    end

    repeat (8)
      @(posedge cfg_clk);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule

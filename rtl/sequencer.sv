module sequencer #(
  parameter int CANDIDATES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        keep_counts,
  output logic        busy,
  output logic [2:0]  phase,
  output logic        done_set,
  input  logic        count_access,
  input  logic        table_access,
  output logic        owner_port,
  output logic        owner_search,
  output logic        owner_encode,
  output logic        gate_count_enable,
  output logic        gate_search_enable,
  output logic        gate_encode_enable,
  output logic        gate_output_enable,
  output logic        gate_table_enable,
  output logic        accept,
  output logic        pass_one,
  input  logic        token_taken,
  output logic        clear,
  input  logic        clear_done,
  input  logic        last_done,
  output logic        search_read,
  output logic [1:0]  search_bank,
  output logic [7:0]  search_word,
  output logic        node_load,
  output logic [1:0]  node_branch,
  output logic        current_ce,
  output logic [7:0]  current_addr,
  input  logic [63:0] current_rdata,
  output logic        updated_ce,
  output logic [7:0]  updated_addr,
  output logic [63:0] updated_wdata,
  output logic        node_valid,
  output logic [10:0] node_index,
  output logic [7:0]  old_prob,
  input  logic        decision_valid,
  input  logic [10:0] decision_index,
  input  logic [7:0]  decision_prob,
  input  logic        decision_update,
  output logic        header_start,
  input  logic        header_done,
  input  logic        pass2_done,
  input  logic        frame_done,
  input  logic        bin_strobe,
  input  logic        byte_counted,
  output logic [31:0] frame_bytes,
  output logic [31:0] updated_nodes,
  output logic [31:0] pass1_beats,
  output logic [31:0] pass1_cycles,
  output logic [31:0] search_cycles,
  output logic [31:0] decision_latency,
  output logic [31:0] pass2_bins,
  output logic [31:0] pass2_cycles
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] PASS1 = 3'd2;
  localparam logic [2:0] SEARCH = 3'd3;
  localparam logic [2:0] HEADER = 3'd4;
  localparam logic [2:0] PASS2 = 3'd5;
  localparam logic [2:0] FLUSH = 3'd6;

  localparam int GROUPS = (32 + CANDIDATES - 1) / CANDIDATES;
  localparam logic [3:0] ISSUE_GAP = 4'(GROUPS - 1);
  localparam logic [10:0] LAST_NODE = 11'd1583;
  localparam logic [7:0] LAST_WORD = 8'd131;
  localparam int STAMPS = 16;

  logic [2:0] phase_next;
  logic       frame_start;
  logic       pass2_seen;
  logic       write_valid;
  logic       write_last;
  logic       search_end;
  logic       encode_next;

  // phase
  assign search_end = write_valid & write_last;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE:
        if (start)
          phase_next = keep_counts ? PASS1 : CLEAR;
      CLEAR:
        if (clear_done)
          phase_next = PASS1;
      PASS1:
        if (last_done)
          phase_next = SEARCH;
      SEARCH:
        if (search_end)
          phase_next = HEADER;
      HEADER:
        if (header_done)
          phase_next = PASS2;
      PASS2:
        if (pass2_done | pass2_seen)
          phase_next = FLUSH;
      FLUSH:
        if (frame_done)
          phase_next = IDLE;
      default:
        phase_next = IDLE;
    endcase
  end

  assign encode_next = (phase_next == HEADER) | (phase_next == PASS2) | (phase_next == FLUSH);

  // memory owners, token routing and gate enables follow the next phase, so they change with it
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      owner_port <= 1'b1;
      owner_search <= 1'b0;
      owner_encode <= 1'b0;
      accept <= 1'b0;
      pass_one <= 1'b0;
      clear <= 1'b0;
      header_start <= 1'b0;
      gate_count_enable <= 1'b0;
      gate_search_enable <= 1'b0;
      gate_encode_enable <= 1'b0;
      gate_output_enable <= 1'b0;
      gate_table_enable <= 1'b0;
      pass2_seen <= 1'b0;
    end else begin
      phase <= phase_next;
      owner_port <= phase_next == IDLE;
      owner_search <= phase_next == SEARCH;
      owner_encode <= encode_next;
      accept <= (phase_next == PASS1) | (phase_next == HEADER) | (phase_next == PASS2);
      pass_one <= phase_next == PASS1;
      clear <= phase_next == CLEAR;
      header_start <= (phase_next == HEADER) & (phase != HEADER);
      gate_count_enable <= (phase_next == CLEAR) | (phase_next == PASS1) | (phase_next == SEARCH)
                           | count_access;
      gate_search_enable <= phase_next == SEARCH;
      gate_encode_enable <= encode_next;
      gate_output_enable <= encode_next;
      gate_table_enable <= (phase_next == SEARCH) | encode_next | table_access;
      // a tlast beat without bins can finish pass 2 while the header is still coded
      if (phase == IDLE)
        pass2_seen <= 1'b0;
      else if (pass2_done)
        pass2_seen <= 1'b1;
    end
  end

  assign busy = !owner_port;
  assign done_set = (phase == FLUSH) & frame_done;

  // node issue, one node every GROUPS cycles
  logic        issue;
  logic        issue_finished;
  logic [3:0]  issue_wait;
  logic [10:0] node;
  logic [1:0]  branch;
  logic [7:0]  word;
  logic [1:0]  bank;

  assign issue = (phase == SEARCH) & !issue_finished & (issue_wait == 4'd0);

  // The enable covers the reset, so that synthesis gates these registers. Yosys
  // gates no register whose reset lies outside its enable.
  logic issue_enable;

  assign issue_enable = rst | frame_start | issue | (issue_wait != 4'd0);

  always_ff @(posedge clk) begin
    if (issue_enable) begin
      if (rst) begin
        issue_finished <= 1'b0;
        issue_wait <= 4'd0;
        node <= 11'd0;
        branch <= 2'd0;
        word <= 8'd0;
        bank <= 2'd0;
      end else if (phase == IDLE && start) begin
        issue_finished <= 1'b0;
        issue_wait <= 4'd0;
        node <= 11'd0;
        branch <= 2'd0;
        word <= 8'd0;
        bank <= 2'd0;
      end else if (issue) begin
        issue_finished <= node == LAST_NODE;
        issue_wait <= ISSUE_GAP;
        node <= node + 11'd1;
        if (branch == 2'd2) begin
          branch <= 2'd0;
          if (word == LAST_WORD) begin
            word <= 8'd0;
            bank <= bank + 2'd1;
          end else begin
            word <= word + 8'd1;
          end
        end else begin
          branch <= branch + 2'd1;
        end
      end else if (issue_wait != 4'd0) begin
        issue_wait <= issue_wait - 4'd1;
      end
    end
  end

  // cycle 0: count word and current word read
  assign search_read = issue;
  assign search_bank = bank;
  assign search_word = word;
  assign current_ce = issue;
  assign current_addr = node[10:3];

  // cycle 1: branch pair and old probability
  logic        first_valid;
  logic [10:0] first_index;
  logic [1:0]  first_branch;
  logic        second_valid;
  logic [10:0] second_index;
  logic [63:0] current_word;
  logic [63:0] held_word [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= issue;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      first_index <= node;
      first_branch <= branch;
    end
  end

  assign node_load = first_valid;
  assign node_branch = first_branch;

  // a stored 0 reads as probability 1
  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      current_word[8*lane +: 8] = (current_rdata[8*lane +: 8] == 8'd0) ? 8'd1 : current_rdata[8*lane +: 8];
  end

  // two words are held so that a word's first decision still finds it after the next word is read
  always_ff @(posedge clk) begin
    if (first_valid) begin
      second_index <= first_index;
      old_prob <= current_word[8*first_index[2:0] +: 8];
    end
    if (first_valid && first_index[2:0] == 3'd0)
      held_word[first_index[3]] <= current_word;
  end

  // cycle 2: node to the search array
  assign node_valid = second_valid;
  assign node_index = second_index;

  // decision merge and write
  logic [7:0]  write_address;
  logic [63:0] updated_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= decision_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid) begin
      write_address <= decision_index[10:3];
      write_last <= decision_index == LAST_NODE;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (decision_valid && decision_index[2:0] == 3'(lane))
        updated_word[8*lane +: 8] <= decision_prob;
      else if (decision_valid && decision_index[2:0] == 3'd0)
        updated_word[8*lane +: 8] <= held_word[decision_index[3]][8*lane +: 8];
    end
  end

  assign updated_ce = write_valid;
  assign updated_addr = write_address;
  assign updated_wdata = updated_word;

  // statistics
  logic        pass1_event;
  logic        pass1_seen;
  logic        search_seen;
  logic        bins_seen;
  logic        span_start;
  logic [31:0] span;
  logic [31:0] span_first;
  logic [10:0] update_count;
  logic [7:0]  stamp_clock;
  logic [7:0]  stamps [STAMPS];
  logic [3:0]  stamp_write;
  logic [3:0]  stamp_read;
  logic        latency_valid;
  logic [7:0]  latency_sample;
  logic [7:0]  latency_max;

  assign frame_start = (phase == IDLE) & start;

  // statistics change only in a frame, so they are gated outside it
  logic statistics_enable;

  assign statistics_enable = rst | frame_start | busy;
  assign pass1_event = token_taken & pass_one;

  // one span counter serves the three measured intervals, which never overlap
  always_comb begin
    span_start = 1'b0;
    span_first = 32'd3;
    if (pass1_event && !pass1_seen) begin
      span_start = 1'b1;
    end
    if (issue && !search_seen) begin
      span_start = 1'b1;
      span_first = 32'd2;
    end
    if (bin_strobe && !bins_seen) begin
      span_start = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (statistics_enable) begin
      if (rst) begin
        pass1_seen <= 1'b0;
        search_seen <= 1'b0;
        bins_seen <= 1'b0;
        span <= 32'd0;
        pass1_beats <= 32'd0;
        pass1_cycles <= 32'd0;
        search_cycles <= 32'd0;
        pass2_bins <= 32'd0;
        pass2_cycles <= 32'd0;
        frame_bytes <= 32'd0;
        update_count <= 11'd0;
      end else if (frame_start) begin
        pass1_seen <= 1'b0;
        search_seen <= 1'b0;
        bins_seen <= 1'b0;
        span <= 32'd0;
        pass1_beats <= 32'd0;
        pass1_cycles <= 32'd0;
        search_cycles <= 32'd0;
        pass2_bins <= 32'd0;
        pass2_cycles <= 32'd0;
        frame_bytes <= 32'd0;
        update_count <= 11'd0;
      end else begin
        if (span_start)
          span <= span_first;
        else if (busy)
          span <= span + 32'd1;
        if (pass1_event) begin
          pass1_seen <= 1'b1;
          pass1_beats <= pass1_beats + 32'd1;
          pass1_cycles <= pass1_seen ? span : 32'd2;
        end
        if (issue)
          search_seen <= 1'b1;
        if (write_valid)
          search_cycles <= span;
        if (bin_strobe) begin
          bins_seen <= 1'b1;
          pass2_bins <= pass2_bins + 32'd1;
          pass2_cycles <= bins_seen ? span : 32'd2;
        end
        if (byte_counted)
          frame_bytes <= frame_bytes + 32'd1;
        if (decision_valid && decision_update)
          update_count <= update_count + 11'd1;
      end
    end
  end

  assign updated_nodes = {21'd0, update_count};

  // decision latency from a queue of count-read stamps, popped at each write
  always_ff @(posedge clk) begin
    if (statistics_enable) begin
      if (rst) begin
        stamp_clock <= 8'd0;
        stamp_write <= 4'd0;
        stamp_read <= 4'd0;
        latency_valid <= 1'b0;
        latency_max <= 8'd0;
      end else if (frame_start) begin
        stamp_clock <= 8'd0;
        stamp_write <= 4'd0;
        stamp_read <= 4'd0;
        latency_valid <= 1'b0;
        latency_max <= 8'd0;
      end else begin
        if (phase == SEARCH)
          stamp_clock <= stamp_clock + 8'd1;
        if (issue)
          stamp_write <= stamp_write + 4'd1;
        if (write_valid)
          stamp_read <= stamp_read + 4'd1;
        latency_valid <= write_valid;
        if (latency_valid && latency_sample > latency_max)
          latency_max <= latency_sample;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      stamps[stamp_write] <= stamp_clock;
    if (write_valid)
      latency_sample <= stamp_clock - stamps[stamp_read];
  end

  assign decision_latency = {24'd0, latency_max};

endmodule

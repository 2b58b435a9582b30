module register_file #(
  parameter int CANDIDATES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         request_synced,
  input  logic [11:0]  hold_addr,
  input  logic         hold_we,
  input  logic [31:0]  hold_wdata,
  output logic         ack_level,
  output logic [31:0]  read_hold,
  output logic         irq_level,
  output logic         active,
  output logic         start,
  output logic         keep_counts,
  input  logic         busy,
  input  logic [2:0]   phase,
  input  logic         done_set,
  input  logic         token_error_set,
  input  logic [31:0]  updated_nodes,
  input  logic [31:0]  frame_bytes,
  input  logic [31:0]  pass1_beats,
  input  logic [31:0]  pass1_cycles,
  input  logic [31:0]  search_cycles,
  input  logic [31:0]  decision_latency,
  input  logic [31:0]  pass2_bins,
  input  logic [31:0]  pass2_cycles,
  output logic         mem_request,
  output logic [2:0]   mem_select,
  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata,
  input  logic [127:0] mem_rdata
);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] DECODE = 4'd1;
  localparam logic [3:0] LOCATE = 4'd2;
  localparam logic [3:0] EXECUTE = 4'd3;
  localparam logic [3:0] MEM_OPEN = 4'd4;
  localparam logic [3:0] MEM_ISSUE = 4'd5;
  localparam logic [3:0] MEM_READ = 4'd6;
  localparam logic [3:0] MEM_CAPTURE = 4'd7;
  localparam logic [3:0] MEM_MERGE = 4'd8;
  localparam logic [3:0] MEM_WRITE = 4'd9;
  localparam logic [3:0] RESPOND = 4'd10;
  localparam logic [3:0] ACKNOWLEDGE = 4'd11;

  localparam logic [2:0] SELECT_CURRENT = 3'd4;
  localparam logic [2:0] SELECT_UPDATED = 3'd5;
  localparam logic [2:0] SELECT_PARETO = 3'd6;

  localparam logic [9:0] COUNT_WORDS = 10'd132;

  logic [3:0]   state;
  logic [4:0]   settle_count;
  logic         settled;
  logic         take_request;

  logic [11:0]  access_addr;
  logic         access_we;
  logic [31:0]  access_wdata;

  logic [7:0]   current_word;
  logic [7:0]   updated_word;
  logic [7:0]   pareto_word;
  logic [9:0]   count_position;
  logic [11:0]  register_match;
  logic         current_match;
  logic         updated_match;
  logic         pareto_match;
  logic         count_match;

  logic [11:0]  register_hit;
  logic         window_hit;
  logic         count_hit;
  logic [1:0]   window_select;
  logic [7:0]   window_word;
  logic [9:0]   count_index;
  logic [1:0]   target_lane;

  logic [1:0]   count_bank;
  logic [7:0]   count_word;
  logic [2:0]   target_select;
  logic [7:0]   target_word;

  logic         execute;
  logic         write_ctrl;
  logic         write_status;
  logic         write_irq_enable;
  logic         start_request;
  logic         start_accept;
  logic         window_refused;
  logic         access_refused;
  logic         window_open;
  logic         word_capture;
  logic [3:0]   lane_merge;

  logic         done;
  logic         access_error;
  logic         token_error;
  logic [1:0]   irq_enable;
  logic [31:0]  status_value;
  logic [31:0]  register_value;
  logic [31:0]  lane_value;

  // settle after a core reset
  // a request is taken 31 cycles after the core reset at the earliest, so that a request whose
  // acknowledge the cfg side caught just before it saw the reset, one that the cfg side holds back
  // to repeat after the reset, or one that a cfg reset asserted with this reset is dropping, has
  // lowered its request level by then and is not served twice
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
      settled <= 1'b0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
      settled <= &settle_count;
    end
  end

  // sequence
  assign take_request = (state == IDLE) && request_synced && settled;

  // work left for the control clock
  assign active = !settled || (state != IDLE) || start;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (take_request)
            state <= DECODE;
        DECODE:
          state <= LOCATE;
        LOCATE:
          state <= EXECUTE;
        EXECUTE:
          if (window_open)
            state <= MEM_OPEN;
          else
            state <= RESPOND;
        MEM_OPEN:
          state <= MEM_ISSUE;
        MEM_ISSUE:
          state <= MEM_READ;
        MEM_READ:
          state <= MEM_CAPTURE;
        MEM_CAPTURE:
          state <= MEM_MERGE;
        MEM_MERGE:
          if (access_we)
            state <= MEM_WRITE;
          else
            state <= RESPOND;
        MEM_WRITE:
          state <= RESPOND;
        RESPOND:
          state <= ACKNOWLEDGE;
        ACKNOWLEDGE:
          if (!request_synced)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      ack_level <= 1'b0;
    else if (state == RESPOND)
      ack_level <= 1'b1;
    else if (!request_synced)
      ack_level <= 1'b0;
  end

  // request capture
  always_ff @(posedge clk) begin
    if (take_request) begin
      access_addr <= hold_addr;
      access_we <= hold_we;
      access_wdata <= hold_wdata;
    end
  end

  // address decode
  assign current_word = 8'((access_addr - 12'h100) >> 1);
  assign updated_word = 8'((access_addr - 12'h300) >> 1);
  assign pareto_word = 8'((access_addr - 12'h500) >> 1);
  assign count_position = 10'((access_addr - 12'h700) >> 2);

  assign current_match = (access_addr >= 12'h100) && (access_addr < 12'h300);
  assign updated_match = (access_addr >= 12'h300) && (access_addr < 12'h500);
  assign pareto_match = (access_addr >= 12'h500) && (access_addr < 12'h700);
  assign count_match = (access_addr >= 12'h700) && (access_addr < 12'hF40);

  always_comb begin
    for (int index = 0; index < 12; index++)
      register_match[index] = access_addr == 12'(index);
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      register_hit <= register_match;
      window_hit <= current_match || updated_match || pareto_match || count_match;
      count_hit <= count_match;
      count_index <= count_position;
      if (current_match) begin
        window_select <= SELECT_CURRENT[1:0];
        window_word <= current_word;
      end else if (updated_match) begin
        window_select <= SELECT_UPDATED[1:0];
        window_word <= updated_word;
      end else begin
        window_select <= SELECT_PARETO[1:0];
        window_word <= pareto_word;
      end
      if (count_match)
        target_lane <= access_addr[1:0];
      else
        target_lane <= {1'b0, access_addr[0]};
    end
  end

  // count bank and word of a context index
  always_comb begin
    if (count_index < COUNT_WORDS) begin
      count_bank = 2'd0;
      count_word = 8'(count_index);
    end else if (count_index < 2 * COUNT_WORDS) begin
      count_bank = 2'd1;
      count_word = 8'(count_index - COUNT_WORDS);
    end else if (count_index < 3 * COUNT_WORDS) begin
      count_bank = 2'd2;
      count_word = 8'(count_index - 2 * COUNT_WORDS);
    end else begin
      count_bank = 2'd3;
      count_word = 8'(count_index - 3 * COUNT_WORDS);
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOCATE) begin
      if (count_hit) begin
        target_select <= {1'b0, count_bank};
        target_word <= count_word;
      end else begin
        // every window target has bit 2 set
        target_select <= {1'b1, window_select};
        target_word <= window_word;
      end
    end
  end

  // register writes
  assign execute = state == EXECUTE;
  assign write_ctrl = execute && access_we && register_hit[0];
  assign write_status = execute && access_we && register_hit[1];
  assign write_irq_enable = execute && access_we && register_hit[2];
  assign start_request = write_ctrl && access_wdata[0];
  assign start_accept = start_request && !busy;
  assign window_refused = execute && window_hit && busy;
  assign window_open = execute && window_hit && !busy;
  assign access_refused = (start_request && busy) || window_refused;

  always_ff @(posedge clk) begin
    if (rst)
      start <= 1'b0;
    else
      start <= start_accept;
  end

  always_ff @(posedge clk) begin
    if (rst)
      keep_counts <= 1'b0;
    else
      keep_counts <= start_accept && access_wdata[1];
  end

  // status, set wins over clear
  always_ff @(posedge clk) begin
    if (rst)
      done <= 1'b0;
    else if (done_set)
      done <= 1'b1;
    else if (start_accept || (write_status && access_wdata[1]))
      done <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      access_error <= 1'b0;
    else if (access_refused)
      access_error <= 1'b1;
    else if (write_status && access_wdata[2])
      access_error <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      token_error <= 1'b0;
    else if (token_error_set)
      token_error <= 1'b1;
    else if (write_status && access_wdata[3])
      token_error <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      irq_enable <= 2'b00;
    else if (write_irq_enable)
      irq_enable <= access_wdata[1:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      irq_level <= 1'b0;
    else
      irq_level <= (done && irq_enable[0]) || ((access_error || token_error) && irq_enable[1]);
  end

  // register read
  assign status_value = {25'd0, phase, token_error, access_error, done, busy};

  assign register_value = ({32{register_hit[1]}} & status_value)
                        | ({32{register_hit[2]}} & {30'd0, irq_enable})
                        | ({32{register_hit[3]}} & 32'(CANDIDATES))
                        | ({32{register_hit[4]}} & updated_nodes)
                        | ({32{register_hit[5]}} & frame_bytes)
                        | ({32{register_hit[6]}} & pass1_beats)
                        | ({32{register_hit[7]}} & pass1_cycles)
                        | ({32{register_hit[8]}} & search_cycles)
                        | ({32{register_hit[9]}} & decision_latency)
                        | ({32{register_hit[10]}} & pass2_bins)
                        | ({32{register_hit[11]}} & pass2_cycles);

  assign lane_value = mem_wdata[32 * target_lane +: 32];

  // read_hold has no reset, because the cfg side may still be capturing it when a core
  // reset arrives just after the acknowledge has crossed
  always_ff @(posedge clk) begin
    if (execute) begin
      if (access_we || window_hit)
        read_hold <= '0;
      else
        read_hold <= register_value;
    end else if (state == MEM_MERGE && !access_we) begin
      read_hold <= lane_value;
    end
  end

  // memory window
  always_ff @(posedge clk) begin
    if (rst)
      mem_request <= 1'b0;
    else if (window_open)
      mem_request <= 1'b1;
    else if (state == RESPOND)
      mem_request <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      mem_select <= '0;
    else if (window_open)
      mem_select <= target_select;
  end

  always_ff @(posedge clk) begin
    if (window_open)
      mem_addr <= target_word;
  end

  // read two cycles after the request, write after the merge
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= (state == MEM_ISSUE) || (state == MEM_MERGE && access_we);
      mem_we <= state == MEM_MERGE && access_we;
    end
  end

  // read data is registered first, then the addressed lane is replaced in place
  assign word_capture = state == MEM_CAPTURE;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      lane_merge[lane] = (state == MEM_MERGE) && access_we && (target_lane == 2'(lane));
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (word_capture)
        mem_wdata[32 * lane +: 32] <= mem_rdata[32 * lane +: 32];
      else if (lane_merge[lane])
        mem_wdata[32 * lane +: 32] <= access_wdata;
    end
  end

endmodule

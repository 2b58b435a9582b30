module search_array #(
  parameter int CANDIDATES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        node_valid,
  input  logic [10:0] node_index,
  input  logic [19:0] branch_zero,
  input  logic [20:0] branch_one,
  input  logic [7:0]  old_prob,
  output logic        decision_valid,
  output logic [10:0] decision_index,
  output logic [7:0]  decision_prob,
  output logic        decision_update
);

  localparam int K = CANDIDATES;
  localparam int GROUPS = (32 + K - 1) / K;
  localparam int TREE_LEVELS = $clog2(K);
  // stages: estimate 10, window start 1, window 1, multiply 1, sum 1, tree, running minimum
  // once a group
  localparam int LATENCY = 14 + TREE_LEVELS + GROUPS;
  localparam int WINDOW_OFFSET = 11;

  // node operands wait in a queue until the first group, the index until the decision
  typedef struct packed {
    logic        upward;
    logic [9:0]  excess_term;
    logic [7:0]  old;
    logic [20:0] branch_one;
    logic [19:0] branch_zero;
  } operands_t;

  operands_t operands_in;
  operands_t operands;
  logic      window_first;
  logic      closing;

  // a stored 0 reads as probability 1; old probabilities above 128 are mirrored
  assign operands_in.old = (old_prob == '0) ? 8'd1 : old_prob;
  assign operands_in.upward = operands_in.old <= 8'd128;
  assign operands_in.excess_term = (operands_in.upward ? 10'd1 : 10'd254) - {1'b0, operands_in.old, 1'b0};
  assign operands_in.branch_one = branch_one;
  assign operands_in.branch_zero = branch_zero;

  node_queue #(
    .WIDTH($bits(operands_t)),
    .DEPTH((WINDOW_OFFSET + GROUPS - 1) / GROUPS)
  ) u_operand_queue (
    .clk(clk),
    .rst(rst),
    .push(node_valid),
    .push_data(operands_in),
    .pop(window_first),
    .head(operands)
  );

  logic [10:0] index_head;

  node_queue #(
    .WIDTH(11),
    .DEPTH((LATENCY - 1 + GROUPS - 1) / GROUPS)
  ) u_index_queue (
    .clk(clk),
    .rst(rst),
    .push(node_valid),
    .push_data(node_index),
    .pop(closing),
    .head(index_head)
  );

  // estimate and window start
  logic       start_valid;
  logic [7:0] window_start;

  ml_estimate u_estimate (
    .clk(clk),
    .rst(rst),
    .node_valid(node_valid),
    .branch_zero(branch_zero),
    .branch_one(branch_one),
    .start_valid(start_valid),
    .window_start(window_start)
  );

  // group sequence
  logic       group_active;
  logic [3:0] group;

  always_ff @(posedge clk) begin
    if (rst)
      group_active <= 1'b0;
    else if (start_valid)
      group_active <= 1'b1;
    else if (group == 4'(GROUPS - 1))
      group_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start_valid)
      group <= '0;
    else if (group_active)
      group <= group + 1'b1;
  end

  logic window_valid;
  logic window_last;

  assign window_valid = group_active;
  assign window_first = group_active && group == '0;
  assign window_last = group_active && group == 4'(GROUPS - 1);

  // candidate bases of the group
  logic       upward;
  logic [7:0] candidate_base;
  logic [8:0] difference_base;
  logic [8:0] offset_base;
  logic [7:0] recentered_base;
  logic [9:0] excess_base;

  // the mirrored bases are kept inverted, so every base steps up by K
  always_ff @(posedge clk) begin
    if (start_valid) begin
      upward <= operands.upward;
      candidate_base <= window_start;
      difference_base <= {1'b0, window_start} - {1'b0, operands.old};
      offset_base <= {1'b0, window_start} + {1'b1, ~operands.old} + 9'(operands.upward);
      recentered_base <= window_start - 8'(operands.upward);
      excess_base <= {2'b0, window_start} + operands.excess_term;
    end else if (group_active) begin
      candidate_base <= candidate_base + 8'(K);
      difference_base <= difference_base + 9'(K);
      offset_base <= offset_base + 9'(K);
      recentered_base <= recentered_base + 8'(K);
      excess_base <= excess_base + 10'(K);
    end
  end

  // cost windows
  logic [K-1:0][11:0] cost_zero;
  logic [K-1:0][11:0] cost_one;

  window_network #(
    .CANDIDATES(K)
  ) u_window (
    .clk(clk),
    .load(start_valid),
    .advance(group_active),
    .window_start(window_start),
    .cost_zero(cost_zero),
    .cost_one(cost_one)
  );

  // old probability costs and node multiples, held for all groups
  logic [11:0] old_zero_cost;
  logic [11:0] old_one_cost;
  logic [11:0] old_zero_lookup;
  logic [11:0] old_one_lookup;
  logic [7:0]  old_held;
  logic [19:0] zero_next;
  logic [21:0] zero_triple_next;
  logic [20:0] one_next;
  logic [22:0] one_triple_next;

  cost_rom #(
    .BANKS(1),
    .BANK(0),
    .ROW_BITS(8)
  ) u_old_zero_cost (
    .row(operands.old),
    .cost(old_zero_lookup)
  );

  cost_rom #(
    .BANKS(1),
    .BANK(0),
    .ROW_BITS(8),
    .MIRRORED(1'b1)
  ) u_old_one_cost (
    .row(operands.old),
    .cost(old_one_lookup)
  );

  always_ff @(posedge clk) begin
    if (window_first) begin
      old_zero_cost <= old_zero_lookup;
      old_one_cost <= old_one_lookup;
      old_held <= operands.old;
    end
  end

  assign zero_next = operands.branch_zero;
  assign zero_triple_next = 22'(operands.branch_zero) + {1'b0, operands.branch_zero, 1'b0};
  assign one_next = operands.branch_one;
  assign one_triple_next = 23'(operands.branch_one) + {1'b0, operands.branch_one, 1'b0};

  // Each lane, and the old probability's lane (copy K), holds its own copy of the node
  // multiples: one register for all lanes drove 12 multipliers, about 150 loads a bit,
  // whose buffering was the block's worst setup path. The synthesis script keeps the
  // copies apart (registers named operand_copies), which it would otherwise merge.
  logic [K:0][19:0] zero_single;
  logic [K:0][21:0] zero_triple;
  logic [K:0][20:0] one_single;
  logic [K:0][22:0] one_triple;

  for (genvar copy = 0; copy <= K; copy++) begin : operand_copies
    logic [19:0] zero_reg;
    logic [21:0] zero_triple_reg;
    logic [20:0] one_reg;
    logic [22:0] one_triple_reg;

    always_ff @(posedge clk) begin
      if (window_first) begin
        zero_reg <= zero_next;
        zero_triple_reg <= zero_triple_next;
        one_reg <= one_next;
        one_triple_reg <= one_triple_next;
      end
    end

    assign zero_single[copy] = zero_reg;
    assign zero_triple[copy] = zero_triple_reg;
    assign one_single[copy] = one_reg;
    assign one_triple[copy] = one_triple_reg;
  end

  // stage flags and group bases down the pipeline
  logic       multiply_valid;
  logic       multiply_first;
  logic       multiply_last;
  logic [3:0] multiply_group;
  logic [7:0] multiply_candidate_base;
  logic [8:0] multiply_difference_base;
  logic       sum_valid;
  logic       sum_first;
  logic       sum_last;
  logic [3:0] sum_group;
  logic [7:0] sum_candidate_base;
  logic [8:0] sum_difference_base;
  logic       reduce_valid;
  logic       reduce_first;
  logic       reduce_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
      sum_valid <= 1'b0;
      reduce_valid <= 1'b0;
    end else begin
      multiply_valid <= window_valid;
      sum_valid <= multiply_valid;
      reduce_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      multiply_first <= window_first;
      multiply_last <= window_last;
      multiply_group <= group;
      multiply_candidate_base <= candidate_base;
      multiply_difference_base <= difference_base;
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_valid) begin
      sum_first <= multiply_first;
      sum_last <= multiply_last;
      sum_group <= multiply_group;
      sum_candidate_base <= multiply_candidate_base;
      sum_difference_base <= multiply_difference_base;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      reduce_first <= sum_first;
      reduce_last <= sum_last;
    end
  end

  // candidate lanes
  logic [K-1:0]       masked;
  logic [K-1:0][33:0] total;
  logic [K-1:0][8:0]  rank;
  logic [K-1:0][7:0]  probability;
  logic [33:0]        old_total;

  for (genvar lane = 0; lane < K; lane++) begin : lanes
    logic [12:0] lane_update_cost;
    logic [8:0]  difference;
    logic        lane_masked;

    update_cost #(
      .LANE(lane)
    ) u_update (
      .clk(clk),
      .window_enable(window_valid),
      .upward(upward),
      .offset_base(offset_base),
      .recentered_base(recentered_base),
      .excess_base(excess_base),
      .cost(lane_update_cost)
    );

    // the old probability has its own lane, and lanes past candidate 31 are empty
    assign difference = sum_difference_base + 9'(lane);
    assign lane_masked = difference == '0 || 32'(sum_group) * K + lane > 31;

    candidate_eval u_eval (
      .clk(clk),
      .multiply_enable(multiply_valid),
      .sum_enable(sum_valid),
      .branch_zero(zero_single[lane]),
      .zero_triple(zero_triple[lane]),
      .branch_one(one_single[lane]),
      .one_triple(one_triple[lane]),
      .cost_zero(cost_zero[lane]),
      .cost_one(cost_one[lane]),
      .update_cost(lane_update_cost),
      .total(total[lane])
    );

    // rank 2d above the old probability and 2d - 1 below it
    always_ff @(posedge clk) begin
      if (sum_valid) begin
        masked[lane] <= lane_masked;
        rank[lane] <= difference[8] ? {~difference[7:0], 1'b1} : {difference[7:0], 1'b0};
        probability[lane] <= sum_candidate_base + 8'(lane);
      end
    end
  end

  // old probability lane, counted in the first group only; cost(252) = 6 for the flag at 0
  candidate_eval u_old_eval (
    .clk(clk),
    .multiply_enable(multiply_valid && multiply_first),
    .sum_enable(sum_valid && sum_first),
    .branch_zero(zero_single[K]),
    .zero_triple(zero_triple[K]),
    .branch_one(one_single[K]),
    .one_triple(one_triple[K]),
    .cost_zero(old_zero_cost),
    .cost_one(old_one_cost),
    .update_cost(13'd6),
    .total(old_total)
  );

  // argmin over the lanes and the groups
  argmin_reduce #(
    .LANES(K)
  ) u_argmin (
    .clk(clk),
    .rst(rst),
    .group_valid(reduce_valid),
    .group_first(reduce_first),
    .group_last(reduce_last),
    .masked(masked),
    .total(total),
    .rank(rank),
    .probability(probability),
    .old_total(old_total),
    .old_probability(old_held),
    .closing(closing),
    .decision_valid(decision_valid),
    .decision_prob(decision_prob),
    .decision_update(decision_update)
  );

  always_ff @(posedge clk) begin
    if (closing)
      decision_index <= index_head;
  end

endmodule

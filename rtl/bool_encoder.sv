module bool_encoder #(
  parameter int RUN_BITS = 32
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic       finish,
  input  logic       bin_valid,
  output logic       bin_ready,
  input  logic [7:0] bin_prob,
  input  logic       bin_bit,
  output logic       byte_valid,
  input  logic       byte_ready,
  output logic [7:0] byte_data,
  output logic       byte_last
);

  localparam int FLUSH_BINS = 32;

  // frame state
  logic       running;
  logic       flushing;
  logic [5:0] flush_left;
  logic       coder_done;

  // coder state, range held less one and count negated
  logic [31:0] low;
  logic [7:0]  range_less;
  logic [4:0]  count_neg;

  // update stage
  logic       update_valid;
  logic [7:0] update_prob;
  logic       update_bit;

  // normalize stage
  logic       normalize_valid;
  logic [7:0] normalize_high;
  logic       normalize_bit;

  // the low update runs one bin slot behind the range, since nothing in the range
  // depends on it. this keeps the 32-bit add and the byte shift in separate cycles.
  logic       add_valid;
  logic [8:0] add_value;
  logic [2:0] add_shift;
  logic       add_emit;
  logic [4:0] add_count;
  logic       take_valid;
  logic [31:0] take_sum;

  // raw byte queue between normalization and carry resolution
  logic [8:0] raw_queue [8];
  logic [2:0] raw_write;
  logic [2:0] raw_read;
  logic [3:0] raw_count;

  // carry resolution
  logic                held_valid;
  logic [7:0]          held_byte;
  logic [RUN_BITS-1:0] ff_count;
  logic                lead_valid;
  logic [7:0]          lead_byte;
  logic [RUN_BITS-1:0] run_count;
  logic [7:0]          run_byte;
  logic                marker_valid;
  logic                drain_final;
  logic                drain_busy;
  logic                drain_one;

  logic room;
  logic internal_bin;
  logic accept;
  logic insert;

  // A bin's byte is pushed four cycles after the bin is taken, and each bin in the
  // normalize, add and take stages may push one before it. A bin is taken only while
  // the waiting bytes and those bins leave a place for its own byte, so that no push
  // lands on a byte that waits at the head. Eight places keep the coder going through
  // short runs of 0xFF bytes.
  logic [3:0] in_flight;

  assign in_flight = {3'b000, normalize_valid} + {3'b000, add_valid} + {3'b000, take_valid};
  assign room = raw_count + in_flight <= 4'd7;
  assign internal_bin = flushing && flush_left != 6'd0;
  assign bin_ready = running && !flushing && !update_valid && room;
  assign accept = bin_valid && bin_ready;
  assign insert = accept || (internal_bin && !update_valid && room);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      flushing <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      flushing <= 1'b0;
    end else begin
      if (finish) begin
        flushing <= 1'b1;
      end
      if (byte_valid && byte_ready && byte_last) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || finish || (internal_bin && insert)) begin
      if (rst || start) begin
        flush_left <= 6'd0;
      end else if (finish) begin
        flush_left <= 6'(FLUSH_BINS);
      end else begin
        flush_left <= flush_left - 6'd1;
      end
    end
  end

  // bin into the update stage
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= start || insert;
    end
  end

  always_ff @(posedge clk) begin
    if (start || insert) begin
      update_prob <= accept ? bin_prob : 8'd128;
      update_bit <= accept && bin_bit;
    end
  end

  // update
  logic [15:0] product;
  logic [7:0]  high;

  assign product = range_less * update_prob;
  assign high = product[15:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      normalize_valid <= 1'b0;
    end else begin
      normalize_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      normalize_high <= high;
      normalize_bit <= update_bit;
    end
  end

  // normalize
  logic [7:0] range_next;
  logic [7:0] range_less_next;
  logic [2:0] shift;
  logic       emit;
  logic [4:0] count_next;

  assign range_next = normalize_bit ? range_less - normalize_high : normalize_high + 8'd1;
  assign range_less_next = normalize_bit ? range_less + ~normalize_high : normalize_high;

  always_comb begin
    shift = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (range_next[i]) begin
        shift = 3'(7 - i);
      end
    end
  end

  assign emit = {2'b00, shift} >= count_neg;
  assign count_next = emit ? count_neg + 5'd8 - {2'b00, shift} : count_neg - {2'b00, shift};

  always_ff @(posedge clk) begin
    if (start || normalize_valid) begin
      range_less <= start ? 8'd254 : (range_less_next << shift) | ((8'd1 << shift) - 8'd1);
      count_neg <= start ? 5'd24 : count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
      take_valid <= 1'b0;
    end else begin
      add_valid <= normalize_valid;
      take_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (normalize_valid) begin
      add_value <= normalize_bit ? {1'b0, normalize_high} + 9'd1 : 9'd0;
      add_shift <= shift;
      add_emit <= emit;
      add_count <= count_neg;
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid) begin
      take_sum <= low + {23'd0, add_value};
    end
  end

  // byte and carry extraction
  logic        carry;
  logic [7:0]  raw_byte;
  logic [31:0] keep_mask;
  logic [31:0] low_kept;

  always_comb begin
    carry = 1'b0;
    raw_byte = 8'd0;
    keep_mask = 32'hffff_ffff;
    for (int offset = 1; offset < 8; offset++) begin
      if (add_count == 5'(offset)) begin
        carry = take_sum[32-offset];
        raw_byte = take_sum[31-offset -: 8];
        keep_mask = (32'd1 << (24 - offset)) - 32'd1;
      end
    end
  end

  assign low_kept = add_emit ? (take_sum & keep_mask) : take_sum;

  always_ff @(posedge clk) begin
    if (start || take_valid) begin
      low <= start ? 32'd0 : low_kept << add_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      coder_done <= 1'b0;
    end else if (flushing && flush_left == 6'd0 && !update_valid && !normalize_valid && !add_valid && !take_valid) begin
      coder_done <= 1'b1;
    end
  end

  // raw byte queue
  logic push;
  logic pop;
  logic head_carry;
  logic [7:0] head_byte;
  logic head_trigger;
  logic drain_ending;
  logic drain_free;
  logic finalize;

  assign push = take_valid && add_emit;
  assign head_carry = raw_queue[raw_read][8];
  assign head_byte = raw_queue[raw_read][7:0];
  assign head_trigger = head_carry || head_byte != 8'hff;

  always_ff @(posedge clk) begin
    if (push) begin
      raw_queue[raw_write] <= {carry, raw_byte};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      raw_write <= 3'd0;
      raw_read <= 3'd0;
      raw_count <= 4'd0;
    end else begin
      if (push) begin
        raw_write <= raw_write + 3'd1;
      end
      if (pop) begin
        raw_read <= raw_read + 3'd1;
      end
      if (push != pop) begin
        raw_count <= push ? raw_count + 4'd1 : raw_count - 4'd1;
      end
    end
  end

  // final byte drain
  logic                load_drain;
  logic                lead_next;
  logic [RUN_BITS-1:0] run_next;
  logic                marker_next;

  assign drain_ending = byte_ready && drain_one;
  assign drain_free = !drain_busy || drain_ending;
  assign pop = raw_count != 4'd0 && (drain_free || !head_trigger);
  assign finalize = coder_done && held_valid && raw_count == 4'd0 && drain_free;
  assign load_drain = (pop && head_trigger) || finalize;

  assign byte_valid = drain_busy;
  assign byte_data = lead_valid ? lead_byte : (run_count != '0 ? run_byte : 8'h00);
  assign byte_last = drain_final && drain_one;

  always_comb begin
    lead_next = lead_valid;
    run_next = run_count;
    marker_next = marker_valid;
    if (load_drain) begin
      lead_next = held_valid;
      run_next = ff_count;
      marker_next = finalize && ff_count == '0 && held_byte[7:5] == 3'b110;
    end else if (byte_ready && drain_busy) begin
      if (lead_valid) begin
        lead_next = 1'b0;
      end else if (run_count != '0) begin
        run_next = run_count - 1'b1;
      end else begin
        marker_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head_trigger) begin
      held_byte <= head_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || load_drain || (byte_ready && drain_busy)) begin
      run_count <= (rst || start) ? '0 : run_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      held_valid <= 1'b0;
    end else if (pop && head_trigger) begin
      held_valid <= 1'b1;
    end else if (finalize) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || pop) begin
      ff_count <= (rst || start || head_trigger) ? '0 : ff_count + 1'b1;
    end
  end

  // registered busy and last-byte flags
  always_ff @(posedge clk) begin
    if (rst || start) begin
      lead_valid <= 1'b0;
      marker_valid <= 1'b0;
      drain_busy <= 1'b0;
      drain_one <= 1'b0;
      drain_final <= 1'b0;
    end else begin
      lead_valid <= lead_next;
      marker_valid <= marker_next;
      drain_busy <= lead_next || run_next != '0 || marker_next;
      if (lead_next) begin
        drain_one <= run_next == '0 && !marker_next;
      end else begin
        drain_one <= run_next == '0 ? marker_next : run_next == RUN_BITS'(1) && !marker_next;
      end
      if (load_drain) begin
        drain_final <= finalize;
      end
    end
  end

  // carry into the held byte and its run
  always_ff @(posedge clk) begin
    if (load_drain) begin
      lead_byte <= held_byte + {7'd0, pop && head_carry};
      run_byte <= (pop && head_carry) ? 8'h00 : 8'hff;
    end
  end

endmodule

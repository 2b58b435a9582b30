`timescale 1ns / 1ps

module bool_encoder_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic       start = 1'b0;
  logic       finish = 1'b0;
  logic       bin_valid = 1'b0;
  logic       bin_ready;
  logic [7:0] bin_prob;
  logic       bin_bit;
  logic       byte_valid;
  logic       byte_ready = 1'b1;
  logic [7:0] byte_data;
  logic       byte_last;

  bool_encoder dut (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .finish     (finish),
    .bin_valid  (bin_valid),
    .bin_ready  (bin_ready),
    .bin_prob   (bin_prob),
    .bin_bit    (bin_bit),
    .byte_valid (byte_valid),
    .byte_ready (byte_ready),
    .byte_data  (byte_data),
    .byte_last  (byte_last)
  );

  // reference coder, written the way the bytes are defined: carries go back into
  // bytes already written
  int unsigned ref_low;
  int unsigned ref_range;
  int          ref_count;
  byte unsigned ref_bytes[$];
  int          carries;

  function automatic void ref_start();
    ref_low = 0;
    ref_range = 255;
    ref_count = -24;
    ref_bytes.delete();
  endfunction

  function automatic void ref_put(input int bit_value, input int prob);
    int unsigned split;
    int unsigned low;
    int unsigned range;
    int shift;
    int count;
    split = 1 + (((ref_range - 1) * prob) >> 8);
    low = ref_low;
    range = split;
    if (bit_value != 0) begin
      low = low + split;
      range = ref_range - split;
    end
    shift = 0;
    while (range < 128) begin
      range = range << 1;
      shift++;
    end
    count = ref_count + shift;
    if (count >= 0) begin
      int offset;
      offset = shift - count;
      if (((low << (offset - 1)) & 32'h8000_0000) != 0) begin
        int x;
        carries++;
        x = ref_bytes.size() - 1;
        while (ref_bytes[x] == 8'hff) begin
          ref_bytes[x] = 8'h00;
          x--;
        end
        ref_bytes[x] = ref_bytes[x] + 8'd1;
      end
      ref_bytes.push_back(8'((low >> (24 - offset)) & 32'hff));
      low = (low << offset) & 32'h00ff_ffff;
      shift = count;
      count = count - 8;
    end
    ref_low = low << shift;
    ref_range = range;
    ref_count = count;
  endfunction

  function automatic void ref_finish();
    for (int i = 0; i < 32; i++) begin
      ref_put(0, 128);
    end
    if ((ref_bytes[ref_bytes.size() - 1] & 8'he0) == 8'hc0) begin
      ref_bytes.push_back(8'h00);
    end
  endfunction

  // bin source: 0 plain random, 1 skewed, 2 mostly ones at small probabilities,
  // 3 steered by the reference state: in turn toward the top of the pending bytes,
  // which builds long 0xff runs, and around fine byte boundaries, which gives carries,
  // 4 about a byte a bin (0 at probability 2 and 1 at 254 in turn) after a few random bins
  int mode;
  int bins_left;
  int errors = 0;
  int out_index;
  int ready_share;
  int stalls;
  int waiting;
  int longest_run;
  int run;
  logic done;
  logic follow = 1'b0;
  logic alternate = 1'b0;
  logic hold = 1'b0;
  int   prefix_left = 0;
  int   taken_held;

  function automatic logic [8:0] next_bin();
    int p;
    int b;
    case (mode)
      0: begin
        p = $urandom_range(255);
        b = $urandom_range(1);
      end
      1: begin
        p = $urandom_range(255);
        b = ($urandom_range(255) >= p) ? 1 : 0;
      end
      3: begin
        longint unsigned unit;
        longint unsigned top;
        longint unsigned mark;
        longint unsigned split;
        longint unsigned low;
        p = $urandom_range(1, 255);
        if ($urandom_range(499) == 0) begin
          follow = !follow;
        end
        low = 64'(ref_low);
        top = low + 64'(ref_range);
        split = 64'(1 + (((ref_range - 1) * p) >> 8));
        if (follow) begin
          mark = (64'd1 << (32 + ref_count)) - 64'd1;
          b = (mark >= low + split) ? 1 : 0;
        end else begin
          unit = 64'd1 << ((16 + ref_count) > 0 ? 16 + ref_count : 0);
          mark = (top / unit) * unit;
          if (mark > low && mark < top) begin
            b = (mark >= low + split) ? 1 : 0;
            if ($urandom_range(19) == 0 && low + split >= mark) begin
              b = 1;
            end
          end else begin
            b = $urandom_range(1);
          end
        end
      end
      4: begin
        if (prefix_left > 0) begin
          prefix_left--;
          return {1'($urandom_range(1)), 8'($urandom_range(1, 255))};
        end
        alternate = !alternate;
        p = alternate ? 254 : 2;
        b = alternate ? 1 : 0;
      end
      default: begin
        if ($urandom_range(99) < 97) begin
          p = $urandom_range(3);
          b = 1;
        end else begin
          p = $urandom_range(255);
          b = $urandom_range(1);
        end
      end
    endcase
    return {1'(b), 8'(p)};
  endfunction

  always @(posedge clk) begin
    if (bin_valid && bin_ready) begin
      ref_put(int'(bin_bit), int'(bin_prob));
      bins_left--;
      waiting = 0;
      if (bins_left == 0) begin
        bin_valid <= 1'b0;
      end else begin
        {bin_bit, bin_prob} <= next_bin();
      end
    end else if (bin_valid) begin
      waiting++;
      if (waiting == 2) begin
        stalls++;
      end
    end
    byte_ready <= !hold && $urandom_range(99) < ready_share;
  end

  always @(posedge clk) begin
    if (byte_valid && byte_ready) begin
      run = byte_data == 8'hff ? run + 1 : 0;
      if (run > longest_run) begin
        longest_run = run;
      end
      if (out_index >= ref_bytes.size() || byte_data != ref_bytes[out_index]) begin
        if (errors < 10) begin
          $display("ERROR: byte %0d is %02x, expected %02x", out_index, byte_data,
                   out_index < ref_bytes.size() ? ref_bytes[out_index] : 8'h00);
        end
        errors++;
      end
      out_index++;
      if (byte_last) begin
        done = 1'b1;
      end
    end
  end

  task automatic run_stream(input int stream_mode, input int bin_total, input int share);
    mode = stream_mode;
    ready_share = share;
    out_index = 0;
    stalls = 0;
    waiting = 0;
    longest_run = 0;
    run = 0;
    done = 1'b0;
    carries = 0;
    ref_start();
    ref_put(0, 128);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    bins_left = bin_total;
    {bin_bit, bin_prob} = next_bin();
    bin_valid = 1'b1;
    wait (bins_left == 0);
    @(negedge clk);
    ref_finish();
    finish = 1'b1;
    @(negedge clk);
    finish = 1'b0;
    fork
      wait (done);
      begin
        repeat (200000) @(posedge clk);
        $display("ERROR: stream did not finish");
        errors++;
      end
    join_any
    disable fork;
    repeat (4) @(posedge clk);
    if (out_index != ref_bytes.size()) begin
      $display("ERROR: %0d bytes out, expected %0d", out_index, ref_bytes.size());
      errors++;
    end
    $display("stream mode %0d: bins %0d, bytes %0d, carries %0d, longest 0xff run %0d, stalls %0d",
             stream_mode, bin_total, out_index, carries, longest_run, stalls);
  endtask

  // byte_ready held at 0 until the coder has stopped taking bins, each of which gives
  // about a byte, then released
  int quiet;
  int held_bins;

  always @(posedge clk) begin
    if (hold && bin_valid) begin
      quiet = (!bin_ready) ? quiet + 1 : 0;
      if (quiet == 64 || bins_left == 0) begin
        taken_held = held_bins - bins_left;
        if (bins_left == 0) begin
          $display("ERROR: every bin taken with byte_ready held at 0");
          errors++;
        end
        if (!byte_valid) begin
          $display("ERROR: coder stopped with no byte offered");
          errors++;
        end
        hold = 1'b0;
      end
    end
  end

  task automatic run_held_stream(input int stream_mode, input int bin_total);
    hold = 1'b1;
    quiet = 0;
    held_bins = bin_total;
    taken_held = 0;
    run_stream(stream_mode, bin_total, 100);
    $display("held stream mode %0d: %0d bins taken with byte_ready at 0", stream_mode, taken_held);
  endtask

  initial begin
    int bin_total;
    if (!$value$plusargs("bins=%d", bin_total)) begin
      bin_total = 400000;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    for (int stream_mode = 0; stream_mode < 4; stream_mode++) begin
      run_stream(stream_mode, bin_total, 100);
      run_stream(stream_mode, bin_total / 4, 30);
    end
    // the random prefix moves the first byte against the bin slots
    for (int i = 0; i < 64; i++) begin
      prefix_left = i % 16;
      run_held_stream(4, 100);
    end
    run_held_stream(3, 4000);
    if (errors == 0) begin
      $display("PASS bool_encoder");
    end else begin
      $display("FAIL bool_encoder: %0d errors", errors);
    end
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module encode_path_tb;

  localparam int MAX_BEATS = 32768;
  localparam int MAX_BYTES = 65536;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic        header_start = 1'b0;
  logic        header_done;
  logic        pass2_done;
  logic        frame_done;
  logic        bin_strobe;
  logic        byte_counted;
  logic        beat_valid = 1'b0;
  logic        beat_ready;
  logic [3:0]  beat_token;
  logic [13:0] beat_extra;
  logic        beat_sign;
  logic        beat_eob_check;
  logic [9:0]  beat_context;
  logic        beat_last;
  logic        current_ce;
  logic [7:0]  current_addr;
  logic [63:0] current_rdata;
  logic        updated_ce;
  logic [7:0]  updated_addr;
  logic [63:0] updated_rdata;
  logic        pareto_ce;
  logic [7:0]  pareto_addr;
  logic [63:0] pareto_rdata;
  logic        buffer_ce;
  logic        buffer_we;
  logic [7:0]  buffer_addr;
  logic [63:0] buffer_wdata;
  logic [63:0] buffer_rdata;
  logic [63:0] m_bs_tdata;
  logic [7:0]  m_bs_tkeep;
  logic        m_bs_tvalid;
  logic        m_bs_tlast;
  logic        m_bs_tready = 1'b1;

  encode_path dut (
    .clk            (clk),
    .out_clk        (clk),
    .rst            (rst),
    .header_start   (header_start),
    .header_done    (header_done),
    .pass2_done     (pass2_done),
    .frame_done     (frame_done),
    .bin_strobe     (bin_strobe),
    .byte_counted   (byte_counted),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_token     (beat_token),
    .beat_extra     (beat_extra),
    .beat_sign      (beat_sign),
    .beat_eob_check (beat_eob_check),
    .beat_context   (beat_context),
    .beat_last      (beat_last),
    .current_ce     (current_ce),
    .current_addr   (current_addr),
    .current_rdata  (current_rdata),
    .updated_ce     (updated_ce),
    .updated_addr   (updated_addr),
    .updated_rdata  (updated_rdata),
    .pareto_ce      (pareto_ce),
    .pareto_addr    (pareto_addr),
    .pareto_rdata   (pareto_rdata),
    .buffer_ce      (buffer_ce),
    .buffer_we      (buffer_we),
    .buffer_addr    (buffer_addr),
    .buffer_wdata   (buffer_wdata),
    .buffer_rdata   (buffer_rdata),
    .m_bs_tdata     (m_bs_tdata),
    .m_bs_tkeep     (m_bs_tkeep),
    .m_bs_tvalid    (m_bs_tvalid),
    .m_bs_tlast     (m_bs_tlast),
    .m_bs_tready    (m_bs_tready)
  );

  // memories: read data only in the cycle after a read, noise otherwise
  logic [63:0] current_mem [256];
  logic [63:0] updated_mem [256];
  logic [63:0] pareto_mem [256];
  logic [63:0] buffer_mem [256];

  always_ff @(posedge clk) begin
    current_rdata <= current_ce ? current_mem[current_addr] : {$urandom, $urandom};
    updated_rdata <= updated_ce ? updated_mem[updated_addr] : {$urandom, $urandom};
    pareto_rdata <= pareto_ce ? pareto_mem[pareto_addr] : {$urandom, $urandom};
    if (buffer_ce && buffer_we) begin
      buffer_mem[buffer_addr] <= buffer_wdata;
    end
    buffer_rdata <= (buffer_ce && !buffer_we) ? buffer_mem[buffer_addr] : {$urandom, $urandom};
  end

  // case data
  logic [31:0] beats [MAX_BEATS];
  logic [7:0]  expected [MAX_BYTES];
  logic [31:0] counts [4];
  string       folder;
  int          beat_count;
  int          byte_count;
  int          header_bins;
  int          token_bins;
  int          frames;
  int          ready_share;
  int          beat_share;
  int          errors = 0;

  // beat source
  int beat_index;
  logic offering = 1'b0;

  always_comb begin
    beat_token = beats[beat_index][3:0];
    beat_extra = beats[beat_index][17:4];
    beat_sign = beats[beat_index][18];
    beat_eob_check = beats[beat_index][19];
    beat_context = beats[beat_index][29:20];
    beat_last = beats[beat_index][30];
  end

  always @(posedge clk) begin
    if (!offering) begin
      beat_index <= 0;
    end else if (beat_valid && beat_ready) begin
      beat_index <= beat_index + 1;
    end
    beat_valid <= offering && beat_index + int'(beat_valid && beat_ready) < beat_count
                  && ($urandom_range(99) < beat_share || (beat_valid && !beat_ready));
    m_bs_tready <= $urandom_range(99) < ready_share;
  end

  // output check
  int   out_index;
  int   words_seen;
  logic seen_last;
  logic held_valid = 1'b0;
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic        held_last;

  always @(posedge clk) begin
    if (!rst) begin
      if (held_valid && !m_bs_tvalid) begin
        $display("ERROR: tvalid dropped before the beat passed");
        errors++;
      end
      if (held_valid && m_bs_tvalid && (m_bs_tdata != held_data || m_bs_tkeep != held_keep || m_bs_tlast != held_last)) begin
        $display("ERROR: output changed while tvalid was held");
        errors++;
      end
      held_valid = m_bs_tvalid && !m_bs_tready;
      held_data = m_bs_tdata;
      held_keep = m_bs_tkeep;
      held_last = m_bs_tlast;
      if (m_bs_tvalid && m_bs_tready) begin
        words_seen++;
        if (seen_last) begin
          $display("ERROR: word after tlast");
          errors++;
        end
        if (!m_bs_tlast && m_bs_tkeep != 8'hff) begin
          $display("ERROR: tkeep %02x on a word without tlast", m_bs_tkeep);
          errors++;
        end
        for (int i = 0; i < 8; i++) begin
          if (m_bs_tkeep[i]) begin
            if (i > 0 && !m_bs_tkeep[i-1]) begin
              $display("ERROR: tkeep %02x has a hole", m_bs_tkeep);
              errors++;
            end
            if (out_index >= byte_count || m_bs_tdata[8*i +: 8] != expected[out_index]) begin
              if (errors < 20) begin
                $display("ERROR: byte %0d is %02x, expected %02x", out_index, m_bs_tdata[8*i +: 8],
                         out_index < byte_count ? expected[out_index] : 8'h00);
              end
              errors++;
            end
            out_index++;
          end else if (m_bs_tdata[8*i +: 8] != 8'h00) begin
            $display("ERROR: unused byte %0d of the last word is %02x", i, m_bs_tdata[8*i +: 8]);
            errors++;
          end
        end
        if (m_bs_tlast) begin
          seen_last = 1'b1;
        end
      end
    end
  end

  // bin rate: with beats offered every cycle and tready held at 1 the coder takes
  // a bin exactly every second cycle from the first header bin to the last token bin
  int   strobes;
  int   last_strobe;
  int   gap_errors;
  int   cycle = 0;
  int   first_strobe;
  int   header_done_strobes;
  int   pass2_done_count;
  int   header_done_count;
  int   frame_done_count;
  int   counted_bytes;
  logic frame_running = 1'b0;

  always @(posedge clk) begin
    if (bin_strobe) begin
      if (strobes == 0) begin
        first_strobe = cycle;
      end else if (cycle - last_strobe != 2) begin
        gap_errors++;
        if (gap_errors <= 5 && beat_share == 100 && ready_share == 100) begin
          $display("ERROR: bin %0d came %0d cycles after the previous one", strobes, cycle - last_strobe);
        end
      end
      strobes++;
      last_strobe = cycle;
    end
    if (header_done) begin
      header_done_count++;
      header_done_strobes = strobes;
    end
    if (pass2_done) begin
      pass2_done_count++;
    end
    if (frame_done) begin
      frame_done_count++;
    end
    if (byte_counted) begin
      counted_bytes++;
    end
    if (!frame_running && !rst && (current_ce || updated_ce || pareto_ce || buffer_ce)) begin
      $display("ERROR: memory enable outside the frame at cycle %0d", cycle);
      errors++;
    end
    cycle++;
  end

  task automatic run_frame();
    out_index = 0;
    words_seen = 0;
    seen_last = 1'b0;
    strobes = 0;
    gap_errors = 0;
    header_done_count = 0;
    pass2_done_count = 0;
    frame_done_count = 0;
    counted_bytes = 0;

    // beats are offered before the header starts and must wait
    offering = 1'b1;
    repeat (5) @(posedge clk);
    if (beat_index != 0) begin
      $display("ERROR: beat taken before the header started");
      errors++;
    end

    @(negedge clk);
    header_start = 1'b1;
    frame_running = 1'b1;
    @(negedge clk);
    header_start = 1'b0;

    fork
      begin
        wait (frame_done);
        @(negedge clk);
      end
      begin
        repeat (40 * (header_bins + token_bins) + 20000) @(posedge clk);
        $display("ERROR: frame timed out (bins %0d, bytes %0d)", strobes, out_index);
        errors++;
      end
    join_any
    disable fork;
    frame_running = 1'b0;
    if (beat_index != beat_count) begin
      $display("ERROR: %0d beats taken, expected %0d", beat_index, beat_count);
      errors++;
    end
    offering = 1'b0;
    repeat (20) @(posedge clk);

    if (strobes != header_bins + token_bins) begin
      $display("ERROR: %0d bins strobed, expected %0d", strobes, header_bins + token_bins);
      errors++;
    end
    if (header_done_count != 1 || header_done_strobes != header_bins) begin
      $display("ERROR: header_done %0d times after %0d bins, expected once after %0d",
               header_done_count, header_done_strobes, header_bins);
      errors++;
    end
    if (pass2_done_count != 1 || frame_done_count != 1) begin
      $display("ERROR: pass2_done %0d times, frame_done %0d times", pass2_done_count, frame_done_count);
      errors++;
    end
    if (out_index != byte_count || !seen_last) begin
      $display("ERROR: %0d bytes out, expected %0d", out_index, byte_count);
      errors++;
    end
    if (counted_bytes != byte_count) begin
      $display("ERROR: byte_counted pulsed %0d times, expected %0d", counted_bytes, byte_count);
      errors++;
    end
    if (beat_share == 100 && ready_share == 100 && gap_errors != 0) begin
      $display("ERROR: %0d bin gaps", gap_errors);
      errors++;
    end
    $display("frame: bins %0d (header %0d), cycles %0d, gaps %0d, bytes %0d, words %0d",
             strobes, header_bins, last_strobe - first_strobe + 2, gap_errors, out_index, words_seen);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 2;
    end
    if (!$value$plusargs("ready=%d", ready_share)) begin
      ready_share = 100;
    end
    if (!$value$plusargs("beats=%d", beat_share)) begin
      beat_share = 100;
    end
    $readmemh({folder, "/current.hex"}, current_mem);
    $readmemh({folder, "/updated.hex"}, updated_mem);
    $readmemh({folder, "/pareto.hex"}, pareto_mem);
    $readmemh({folder, "/counts.hex"}, counts);
    beat_count = int'(counts[0]);
    byte_count = int'(counts[1]);
    header_bins = int'(counts[2]);
    token_bins = int'(counts[3]);
    if (beat_count > MAX_BEATS || byte_count > MAX_BYTES) begin
      $fatal(1, "case too large");
    end
    $readmemh({folder, "/beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, byte_count - 1);

    offering = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);

    for (int frame = 0; frame < frames; frame++) begin
      run_frame();
    end

    if (errors == 0) begin
      $display("PASS %s", folder);
    end else begin
      $display("FAIL %s: %0d errors", folder, errors);
    end
    $finish;
  end

endmodule

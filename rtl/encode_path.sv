module encode_path (
  input  logic        clk,
  input  logic        out_clk,
  input  logic        rst,
  input  logic        header_start,
  output logic        header_done,
  output logic        pass2_done,
  output logic        frame_done,
  output logic        bin_strobe,
  output logic        byte_counted,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [3:0]  beat_token,
  input  logic [13:0] beat_extra,
  input  logic        beat_sign,
  input  logic        beat_eob_check,
  input  logic [9:0]  beat_context,
  input  logic        beat_last,
  output logic        current_ce,
  output logic [7:0]  current_addr,
  input  logic [63:0] current_rdata,
  output logic        updated_ce,
  output logic [7:0]  updated_addr,
  input  logic [63:0] updated_rdata,
  output logic        pareto_ce,
  output logic [7:0]  pareto_addr,
  input  logic [63:0] pareto_rdata,
  output logic        buffer_ce,
  output logic        buffer_we,
  output logic [7:0]  buffer_addr,
  output logic [63:0] buffer_wdata,
  input  logic [63:0] buffer_rdata,
  output logic [63:0] m_bs_tdata,
  output logic [7:0]  m_bs_tkeep,
  output logic        m_bs_tvalid,
  output logic        m_bs_tlast,
  input  logic        m_bs_tready
);

  logic       header_phase;
  logic       token_phase;

  logic       header_read;
  logic [7:0] header_addr;
  logic       header_valid;
  logic       header_ready;
  logic [7:0] header_prob;
  logic       header_bit;
  logic       header_last;

  logic       expand_request;
  logic [7:0] expand_addr;
  logic       expand_valid;
  logic       expand_ready;
  logic [7:0] expand_prob;
  logic       expand_bit;
  logic       expand_last;
  logic       expand_empty_done;

  logic       coder_valid;
  logic       coder_ready;
  logic [7:0] coder_prob;
  logic       coder_bit;

  logic       byte_valid;
  logic       byte_ready;
  logic [7:0] byte_data;
  logic       byte_last;

  header_bins u_header_bins (
    .clk           (clk),
    .rst           (rst),
    .start         (header_start),
    .read_ce       (header_read),
    .read_addr     (header_addr),
    .current_rdata (current_rdata),
    .updated_rdata (updated_rdata),
    .bin_valid     (header_valid),
    .bin_ready     (header_ready),
    .bin_prob      (header_prob),
    .bin_bit       (header_bit),
    .bin_last      (header_last)
  );

  bin_expand u_bin_expand (
    .clk             (clk),
    .rst             (rst),
    .start           (header_start),
    .enable          (token_phase),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_token      (beat_token),
    .beat_extra      (beat_extra),
    .beat_sign       (beat_sign),
    .beat_eob_check  (beat_eob_check),
    .beat_context    (beat_context),
    .beat_last       (beat_last),
    .updated_request (expand_request),
    .updated_addr    (expand_addr),
    .updated_grant   (!header_read),
    .updated_rdata   (updated_rdata),
    .pareto_ce       (pareto_ce),
    .pareto_addr     (pareto_addr),
    .pareto_rdata    (pareto_rdata),
    .bin_valid       (expand_valid),
    .bin_ready       (expand_ready),
    .bin_prob        (expand_prob),
    .bin_bit         (expand_bit),
    .bin_last        (expand_last),
    .empty_done      (expand_empty_done)
  );

  // the header owns the updated memory whenever it reads
  assign current_ce = header_read;
  assign current_addr = header_addr;
  assign updated_ce = header_read || expand_request;
  assign updated_addr = header_read ? header_addr : expand_addr;

  // bin source: header first, then the tokens
  assign coder_valid = header_phase ? header_valid : expand_valid;
  assign coder_prob = header_phase ? header_prob : expand_prob;
  assign coder_bit = header_phase ? header_bit : expand_bit;
  assign header_ready = coder_ready && header_phase;
  assign expand_ready = coder_ready && token_phase;

  logic header_end;
  logic token_end;
  logic coded;

  assign coded = coder_valid && coder_ready;
  assign header_end = header_phase && coded && header_last;
  assign token_end = (token_phase && coded && expand_last) || expand_empty_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_phase <= 1'b0;
      token_phase <= 1'b0;
    end else if (header_start) begin
      header_phase <= 1'b1;
      token_phase <= 1'b0;
    end else begin
      if (header_end) begin
        header_phase <= 1'b0;
        token_phase <= 1'b1;
      end else if (token_end) begin
        token_phase <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_strobe <= 1'b0;
      header_done <= 1'b0;
      pass2_done <= 1'b0;
    end else begin
      bin_strobe <= coded;
      header_done <= header_end;
      pass2_done <= token_end;
    end
  end

  bool_encoder u_bool_encoder (
    .clk        (clk),
    .rst        (rst),
    .start      (header_start),
    .finish     (pass2_done),
    .bin_valid  (coder_valid),
    .bin_ready  (coder_ready),
    .bin_prob   (coder_prob),
    .bin_bit    (coder_bit),
    .byte_valid (byte_valid),
    .byte_ready (byte_ready),
    .byte_data  (byte_data),
    .byte_last  (byte_last)
  );

  stream_output u_stream_output (
    .clk          (out_clk),
    .rst          (rst),
    .start        (header_start),
    .byte_valid   (byte_valid),
    .byte_ready   (byte_ready),
    .byte_data    (byte_data),
    .byte_last    (byte_last),
    .buffer_ce    (buffer_ce),
    .buffer_we    (buffer_we),
    .buffer_addr  (buffer_addr),
    .buffer_wdata (buffer_wdata),
    .buffer_rdata (buffer_rdata),
    .m_bs_tdata   (m_bs_tdata),
    .m_bs_tkeep   (m_bs_tkeep),
    .m_bs_tvalid  (m_bs_tvalid),
    .m_bs_tlast   (m_bs_tlast),
    .m_bs_tready  (m_bs_tready),
    .byte_counted (byte_counted),
    .frame_done   (frame_done)
  );

endmodule

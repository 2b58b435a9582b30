module stream_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        byte_valid,
  output logic        byte_ready,
  input  logic [7:0]  byte_data,
  input  logic        byte_last,
  output logic        buffer_ce,
  output logic        buffer_we,
  output logic [7:0]  buffer_addr,
  output logic [63:0] buffer_wdata,
  input  logic [63:0] buffer_rdata,
  output logic [63:0] m_bs_tdata,
  output logic [7:0]  m_bs_tkeep,
  output logic        m_bs_tvalid,
  output logic        m_bs_tlast,
  input  logic        m_bs_tready,
  output logic        byte_counted,
  output logic        frame_done
);

  // byte packing, first byte in bits 7:0
  logic [55:0] pack_word;
  logic [2:0]  pack_fill;

  // output FIFO in the buffer memory
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] fifo_count;
  logic       fifo_full;
  logic       final_written;
  logic [7:1] final_keep;

  logic closing;
  logic take;
  logic complete;
  logic do_read;

  // a word is written in the cycle of its last byte and always wins the port
  assign fifo_full = fifo_count[8];
  assign closing = pack_fill == 3'd7 || byte_last;
  assign byte_ready = !(fifo_full && closing);
  assign take = byte_valid && byte_ready;
  assign complete = take && closing;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pack_fill <= 3'd0;
    end else if (take) begin
      pack_fill <= complete ? 3'd0 : pack_fill + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      if (take && pack_fill == 3'(i)) begin
        pack_word[8*i +: 8] <= byte_data;
      end
    end
  end

  // unused bytes of the last word go out as zero
  logic [7:0]  fill_keep;
  logic [63:0] assembled;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fill_keep[i] = 3'(i) <= pack_fill;
    end
    assembled = {8'd0, pack_word};
    for (int i = 0; i < 8; i++) begin
      if (3'(i) == pack_fill) begin
        assembled[8*i +: 8] = byte_data;
      end else if (!fill_keep[i]) begin
        assembled[8*i +: 8] = 8'd0;
      end
    end
  end

  // output register, read only when empty
  logic        head_valid;
  logic [63:0] head_data;
  logic [7:1]  head_keep;
  logic        head_last;
  logic        read_pending;
  logic [7:1]  read_keep;
  logic        read_last;
  logic        pass;

  assign do_read = !complete && fifo_count != 9'd0 && !head_valid && !read_pending;

  assign buffer_ce = complete || do_read;
  assign buffer_we = complete;
  assign buffer_addr = complete ? write_pointer : read_pointer;
  assign buffer_wdata = assembled;

  always_ff @(posedge clk) begin
    if (rst || start || complete) begin
      write_pointer <= (rst || start) ? 8'd0 : write_pointer + 8'd1;
      final_written <= !(rst || start) && byte_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || do_read) begin
      read_pointer <= (rst || start) ? 8'd0 : read_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || complete || do_read) begin
      if (rst || start) begin
        fifo_count <= 9'd0;
      end else if (complete) begin
        fifo_count <= fifo_count + 9'd1;
      end else begin
        fifo_count <= fifo_count - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete && byte_last) begin
      final_keep <= fill_keep[7:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= do_read;
    end
  end

  always_ff @(posedge clk) begin
    if (do_read) begin
      read_last <= final_written && fifo_count == 9'd1;
      read_keep <= (final_written && fifo_count == 9'd1) ? final_keep : 7'h7f;
    end
  end

  assign pass = head_valid && m_bs_tready;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      head_valid <= 1'b0;
    end else if (read_pending) begin
      head_valid <= 1'b1;
    end else if (pass) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      head_data <= buffer_rdata;
    end
  end

  // Keep and last are reset so that the stream's control outputs are known before the
  // first word. A word always holds its first byte, so keep bit 0 is a constant.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_keep <= '0;
      head_last <= 1'b0;
    end else if (read_pending) begin
      head_keep <= read_keep;
      head_last <= read_last;
    end
  end

  assign m_bs_tdata = head_data;
  assign m_bs_tkeep = {head_keep, 1'b1};
  assign m_bs_tvalid = head_valid;
  assign m_bs_tlast = head_last;

  // one strobe per byte of the frame, a cycle behind the handshake for timing; the
  // sequencer counts them, since its clock runs from START on
  always_ff @(posedge clk) begin
    if (rst || start) begin
      byte_counted <= 1'b0;
    end else begin
      byte_counted <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= pass && head_last;
    end
  end

endmodule

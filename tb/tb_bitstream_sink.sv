module tb_bitstream_sink
  import tb_despina_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  int unsigned reset_edges,
  input  logic        checking,
  input  int unsigned core_cycle,
  input  logic [63:0] m_bs_tdata,
  input  logic [7:0]  m_bs_tkeep,
  input  logic        m_bs_tvalid,
  input  logic        m_bs_tlast,
  output logic        m_bs_tready
);

  logic [11:0] expected [0:MAX_BYTES-1];
  int          expected_bytes;

  // set by the scenario
  int unsigned start_request;
  bit          stalls;
  bit          pause;
  bit          hold_last;

  // frame state
  int unsigned start_seen;
  bit          expecting;
  bit          done;
  bit          mismatch;
  int          word_index;
  int unsigned words_total;
  int unsigned last_cycle;
  realtime     last_time;
  realtime     first_time;
  int unsigned frames_done;
  int unsigned stall_left;

  // from a core reset until the next start
  bit          after_reset;

  // hold rule
  bit          holding;
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic        held_last;

  initial begin
    m_bs_tready = 0;
    pause = 0;
    hold_last = 0;
    start_request = 0;
    start_seen = 0;
    expecting = 0;
    done = 0;
    holding = 0;
    after_reset = 1;
    stall_left = 0;
    frames_done = 0;
  end

  task automatic load(input string path, input int count);
    if (!file_exists(path)) begin
      fail($sformatf("missing bitstream file %s", path));
      return;
    end
    for (int i = 0; i < MAX_BYTES; i++)
      expected[i] = 12'hfff;
    $readmemh(path, expected);
    for (int i = 0; i < count; i++)
      if (expected[i] > 255) begin
        fail($sformatf("%s: byte %0d missing", path, i));
        return;
      end
    if (count < MAX_BYTES && expected[count] != 12'hfff)
      fail($sformatf("%s holds more than %0d bytes", path, count));
    expected_bytes = count;
  endtask

  // with stalls, a frame may open with a long hold that fills the output buffer
  task automatic start();
    if (stalls)
      stall_left = $urandom_range(30000, 45000);
    start_request++;
  endtask

  always @(negedge rst_n) begin
    after_reset = 1;
    expecting = 0;
  end

  always @(posedge clk) begin
    int words;
    logic [63:0] want_data;
    logic [7:0] want_keep;
    bit want_last;
    bit resetting;

    // A core reset abandons the frame. Words can still pass in the first edges
    // after rst_n falls, and they are not compared.
    resetting = reset_edges < STREAM_RESET_EDGES;
    if (checking && after_reset && m_bs_tvalid && !resetting) begin
      if (!rst_n)
        fail("m_bs_tvalid high with rst_n low, past the fourth clk edge after it fell");
      else
        fail("m_bs_tvalid high after a core reset, before the engine was started");
    end

    // tvalid and data hold until the word passes or the reset drops tvalid
    if (checking && holding && reset_edges != STREAM_RESET_EDGES) begin
      if (!m_bs_tvalid)
        fail("m_bs_tvalid fell before the word was taken");
      else if (m_bs_tdata !== held_data || m_bs_tkeep !== held_keep || m_bs_tlast !== held_last)
        fail("m_bs word changed while tvalid was high and tready low");
    end

    // word taken
    if (checking && m_bs_tvalid && m_bs_tready && !resetting) begin
      if (!expecting || done) begin
        fail($sformatf("output word 0x%016h outside a frame", m_bs_tdata));
      end else begin
        words = (expected_bytes + 7) / 8;
        if (word_index == 0)
          first_time = $realtime;
        want_keep = 0;
        want_data = 0;
        for (int b = 0; b < 8; b++)
          if (word_index * 8 + b < expected_bytes) begin
            want_keep[b] = 1;
            want_data[8 * b +: 8] = expected[word_index * 8 + b][7:0];
          end
        want_last = (word_index == words - 1);
        if (word_index >= words) begin
          fail($sformatf("output word %0d past the %0d expected", word_index, words));
          done = 1;
        end else if (!mismatch && (m_bs_tdata !== want_data || m_bs_tkeep !== want_keep
                                   || m_bs_tlast !== want_last)) begin
          fail($sformatf("output word %0d of %0d: data 0x%016h keep 0x%02h last %0d, expected 0x%016h keep 0x%02h last %0d",
                         word_index, words, m_bs_tdata, m_bs_tkeep, m_bs_tlast, want_data, want_keep, want_last));
          mismatch = 1;
        end
        words_total++;
        if (m_bs_tlast) begin
          done = 1;
          last_cycle = core_cycle;
          last_time = $realtime;
          frames_done++;
          if (word_index != words - 1 && !mismatch)
            fail($sformatf("m_bs_tlast on word %0d of %0d", word_index, words));
        end
        word_index++;
      end
    end

    holding = m_bs_tvalid && !m_bs_tready;
    held_data = m_bs_tdata;
    held_keep = m_bs_tkeep;
    held_last = m_bs_tlast;

    // new frame
    if (start_seen != start_request) begin
      start_seen = start_request;
      after_reset = 0;
      expecting = 1;
      done = 0;
      mismatch = 0;
      word_index = 0;
    end

    // backpressure
    // hold_last keeps the frame's last word waiting, so that the scenario picks the
    // cycle in which it passes
    if (pause || (hold_last && expecting && !done && word_index == (expected_bytes + 7) / 8 - 1)) begin
      m_bs_tready <= 0;
    end else if (stalls) begin
      if (stall_left > 0) begin
        stall_left--;
        m_bs_tready <= 0;
      end else if ($urandom_range(0, 399) == 0) begin
        stall_left = $urandom_range(100, 3000);
        m_bs_tready <= 0;
      end else begin
        m_bs_tready <= ($urandom_range(0, 99) < 70);
      end
    end else begin
      m_bs_tready <= 1;
    end
  end

endmodule

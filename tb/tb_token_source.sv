module tb_token_source
  import tb_despina_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  int unsigned reset_edges,
  input  logic        checking,
  input  int unsigned core_cycle,
  output logic [63:0] s_tok_tdata,
  output logic        s_tok_tvalid,
  output logic        s_tok_tlast,
  input  logic        s_tok_tready
);

  localparam int HISTORY = 65536;

  // two frames of beats, tlast in bit 64
  logic [67:0] slot0 [0:MAX_BEATS-1];
  logic [67:0] slot1 [0:MAX_BEATS-1];

  // set by the scenario
  int unsigned start_request;
  int          request_slot;
  int          request_beats;
  int          request_next_slot = -1;
  bit          gaps;
  bit          pause;
  bit          idle_known = 1;

  // stream state
  int unsigned start_seen;
  int          slot;
  int          beats;
  int          next_slot = -1;
  int          pass;
  int          index;
  int          offer_slot = -1;
  int          offer_index;
  int unsigned gap_left;

  // per-frame record
  int unsigned pass1_count;
  int unsigned pass2_count;
  int unsigned pass1_first_cycle;
  int unsigned pass1_last_cycle;
  int unsigned pass2_first_cycle;
  int unsigned pass2_last_cycle;
  realtime     pass1_first_time;
  realtime     pass1_last_time;
  realtime     pass2_first_time;
  int unsigned maybe_invalid_cycle;
  int unsigned surely_invalid_cycle;
  int unsigned invalid_events;

  // tready seen at every clock edge, for windows where the phase is known
  bit          ready_history [0:HISTORY-1];
  logic        last_ready;

  initial begin
    s_tok_tdata = 0;
    s_tok_tvalid = 0;
    s_tok_tlast = 0;
    last_ready = 0;
    start_request = 0;
    start_seen = 0;
    pause = 0;
    pass = 0;
    gap_left = 0;
    for (int i = 0; i < HISTORY; i++)
      ready_history[i] = 0;
  end

  task automatic load(input int target, input string path, input int count);
    logic [67:0] marker;
    marker = {68{1'b1}};
    if (!file_exists(path)) begin
      fail($sformatf("missing token file %s", path));
      return;
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      if (target == 0)
        slot0[i] = marker;
      else
        slot1[i] = marker;
    end
    if (target == 0)
      $readmemh(path, slot0);
    else
      $readmemh(path, slot1);
    for (int i = 0; i < count; i++) begin
      logic [67:0] beat;
      beat = (target == 0) ? slot0[i] : slot1[i];
      if (beat === marker || beat[67:65] != 0) begin
        fail($sformatf("%s: beat %0d missing or malformed", path, i));
        return;
      end
      if (beat[64] != (i == count - 1)) begin
        fail($sformatf("%s: tlast on beat %0d of %0d", path, i, count));
        return;
      end
    end
    if (count < MAX_BEATS && ((target == 0) ? slot0[count] : slot1[count]) !== marker)
      fail($sformatf("%s holds more than %0d beats", path, count));
  endtask

  function automatic logic [67:0] beat_at(int target, int position);
    return (target == 0) ? slot0[position] : slot1[position];
  endfunction

  // the scenario arms a frame: both passes, then the next frame's first beat
  task automatic start(input int target, input int count, input int following);
    request_slot = target;
    request_beats = count;
    request_next_slot = following;
    start_request++;
  endtask

  function automatic int unsigned ready_cycles(int unsigned from, int unsigned to);
    int unsigned total = 0;
    if (to < from)
      return 0;
    if (to - from >= HISTORY)
      from = to - HISTORY + 1;
    for (int unsigned c = from; c <= to; c++)
      total += ready_history[c % HISTORY];
    return total;
  endfunction

  function automatic int unsigned ready_pairs(int unsigned from, int unsigned to);
    int unsigned total = 0;
    if (to <= from)
      return 0;
    if (to - from >= HISTORY)
      from = to - HISTORY + 1;
    for (int unsigned c = from + 1; c <= to; c++)
      total += ready_history[c % HISTORY] & ready_history[(c - 1) % HISTORY];
    return total;
  endfunction

  always @(posedge clk) begin
    logic accepted;
    logic [67:0] beat;
    int validity;
    bit present;
    bit holding;
    bit withdraw;
    bit resetting;

    accepted = s_tok_tvalid && s_tok_tready;
    ready_history[core_cycle % HISTORY] = s_tok_tready;

    // A beat can still pass in the first edges after rst_n falls, before the
    // synchronized reset reaches the core. It belongs to the abandoned frame.
    resetting = reset_edges < STREAM_RESET_EDGES;

    // port rules
    if (checking) begin
      if (!rst_n && s_tok_tready && !resetting)
        fail("s_tok_tready high with rst_n low, past the fourth clk edge after it fell");
      else if (idle_known && s_tok_tready && !resetting)
        fail("s_tok_tready high while the engine is idle");
      if (pass == 1 && s_tok_tready && last_ready)
        fail("s_tok_tready high in two consecutive cycles of pass 1");
    end
    last_ready = s_tok_tready;

    // accepted beat
    if (accepted) begin
      beat = beat_at(offer_slot, offer_index);
      // the reset clears TOKEN_ERROR, so a beat taken while it takes hold sets nothing
      if ((pass == 1 || pass == 2) && !resetting) begin
        validity = beat_validity(beat[63:0]);
        if (validity != 0 && maybe_invalid_cycle == '1) begin
          maybe_invalid_cycle = core_cycle;
          invalid_events++;
        end
        if (validity == 2 && surely_invalid_cycle == '1) begin
          surely_invalid_cycle = core_cycle;
          invalid_events++;
        end
      end
      if (pass == 1) begin
        if (pass1_count == 0) begin
          pass1_first_cycle = core_cycle;
          pass1_first_time = $realtime;
        end
        pass1_count++;
        pass1_last_cycle = core_cycle;
        pass1_last_time = $realtime;
        index++;
        if (index == beats) begin
          pass = 2;
          index = 0;
        end
      end else if (pass == 2) begin
        if (pass2_count == 0) begin
          pass2_first_cycle = core_cycle;
          pass2_first_time = $realtime;
        end
        pass2_count++;
        pass2_last_cycle = core_cycle;
        index++;
        if (index == beats)
          pass = 3;
      end else begin
        fail("token beat accepted outside the passes");
      end
    end

    // new frame
    holding = s_tok_tvalid && !accepted && offer_slot >= 0;
    withdraw = 0;
    if (start_seen != start_request) begin
      start_seen = start_request;
      slot = request_slot;
      beats = request_beats;
      next_slot = request_next_slot;
      pass = 1;
      index = 0;
      pass1_count = 0;
      pass2_count = 0;
      maybe_invalid_cycle = '1;
      surely_invalid_cycle = '1;
      // a beat left over from an abandoned frame is withdrawn for a cycle
      if (holding && !(offer_slot == slot && offer_index == 0)) begin
        holding = 0;
        withdraw = 1;
      end
    end

    // drive
    if (withdraw) begin
      offer_slot = -1;
      s_tok_tvalid <= 0;
    end else if (!holding) begin
      present = 1;
      // a paused source offers nothing new, but a beat already offered stays
      if (pause) begin
        present = 0;
      end else if (gaps) begin
        if (gap_left > 0) begin
          gap_left--;
          present = 0;
        end else if ($urandom_range(0, 99) < 35) begin
          // Long gaps are more frequent in pass 2. Each starves the coder, which then
          // takes its next bin an odd or even number of cycles after the last.
          present = 0;
          gap_left = ($urandom_range(0, pass == 2 ? 24 : 199) == 0) ? $urandom_range(20, 400) : 0;
        end
      end
      if ((pass == 1 || pass == 2) && present) begin
        offer_slot = slot;
        offer_index = index;
      end else if (pass == 3 && next_slot >= 0 && present) begin
        offer_slot = next_slot;
        offer_index = 0;
      end else begin
        offer_slot = -1;
      end
      if (offer_slot >= 0) begin
        beat = beat_at(offer_slot, offer_index);
        s_tok_tdata <= beat[63:0];
        s_tok_tlast <= beat[64];
        s_tok_tvalid <= 1;
      end else begin
        s_tok_tvalid <= 0;
      end
    end
  end

endmodule

`timescale 1ps/1ps

module count_path_tb;

  localparam int PERIOD = 1000;
  localparam int BEATS = 4000;
  localparam logic [19:0] COUNT_MAX = 20'hfffff;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(PERIOD / 2) clk = !clk;

  // token input
  logic [29:0] s_tok_tdata = '0;
  logic        s_tok_tvalid = 1'b0;
  logic        s_tok_tlast = 1'b0;
  logic        s_tok_tready;
  logic        accept = 1'b0;
  logic        half_rate = 1'b0;
  logic        token_taken;
  logic        token_error;
  logic        beat_valid;
  logic        beat_ready;
  logic [3:0]  beat_token;
  logic [13:0] beat_extra;
  logic        beat_sign;
  logic        beat_eob_check;
  logic [9:0]  beat_context;
  logic [1:0]  beat_size;
  logic [7:0]  beat_word;
  logic        beat_last;

  token_input u_token_input (
    .clk            (clk),
    .rst            (rst),
    .s_tok_tdata    (s_tok_tdata),
    .s_tok_tvalid   (s_tok_tvalid),
    .s_tok_tlast    (s_tok_tlast),
    .s_tok_tready   (s_tok_tready),
    .accept         (accept),
    .half_rate      (half_rate),
    .token_taken    (token_taken),
    .token_error    (token_error),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_token     (beat_token),
    .beat_extra     (beat_extra),
    .beat_sign      (beat_sign),
    .beat_eob_check (beat_eob_check),
    .beat_context   (beat_context),
    .beat_size      (beat_size),
    .beat_word      (beat_word),
    .beat_last      (beat_last)
  );

  // count update and banks
  logic              clear = 1'b0;
  logic              clear_done;
  logic              count_enable = 1'b0;
  logic              last_done;
  logic              search_read = 1'b0;
  logic [1:0]        search_bank = '0;
  logic [7:0]        search_word = '0;
  logic [3:0]        bank_select;
  logic [3:0]        bank_ce;
  logic              bank_we;
  logic [7:0]        bank_addr;
  logic [127:0]      bank_wdata;
  logic [3:0][127:0] bank_rdata;
  logic              node_load = 1'b0;
  logic [1:0]        node_branch = '0;
  logic [19:0]       branch_zero;
  logic [20:0]       branch_one;

  count_update u_count_update (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear),
    .clear_done     (clear_done),
    .count_enable   (count_enable),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_token     (beat_token),
    .beat_eob_check (beat_eob_check),
    .beat_size      (beat_size),
    .beat_word      (beat_word),
    .beat_last      (beat_last),
    .last_done      (last_done),
    .search_read    (search_read),
    .search_bank    (search_bank),
    .search_word    (search_word),
    .bank_select    (bank_select),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (bank_rdata)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bank_rdata[bank])
    );
  end

  node_counts u_node_counts (
    .clk         (clk),
    .load        (node_load),
    .branch      (node_branch),
    .bank_select (bank_select),
    .bank_rdata  (bank_rdata),
    .branch_zero (branch_zero),
    .branch_one  (branch_one)
  );

  // reference counts
  logic [19:0] counts [4][132][5];
  int          errors = 0;

  task automatic fail(input string message);
    if (errors < 20)
      $display("error at %0t: %s", $time, message);
    errors++;
  endtask

  function automatic logic [127:0] bank_word(input int bank, input int word);
    case (bank)
      0: bank_word = g_bank[0].u_bank.u_ram.mem[word];
      1: bank_word = g_bank[1].u_bank.u_ram.mem[word];
      2: bank_word = g_bank[2].u_bank.u_ram.mem[word];
      default: bank_word = g_bank[3].u_bank.u_ram.mem[word];
    endcase
  endfunction

  task automatic set_bank_word(input int bank, input int word, input logic [127:0] value);
    case (bank)
      0: g_bank[0].u_bank.u_ram.mem[word] = value;
      1: g_bank[1].u_bank.u_ram.mem[word] = value;
      2: g_bank[2].u_bank.u_ram.mem[word] = value;
      default: g_bank[3].u_bank.u_ram.mem[word] = value;
    endcase
  endtask

  // beats
  logic [30:0] stream [BEATS];
  logic        beat_invalid [BEATS];
  int          expected_context [BEATS];
  int          invalid_count = 0;

  function automatic logic [29:0] random_beat();
    logic [29:0] data;
    int          band;
    data = 30'($urandom);
    band = $urandom_range(0, 99) < 95 ? $urandom_range(0, 5) : $urandom_range(6, 7);
    data[25:23] = 3'(band);
    if ($urandom_range(0, 99) < 95)
      data[28:26] = 3'(band == 0 ? $urandom_range(0, 2) : $urandom_range(0, 5));
    case ($urandom_range(0, 19))
      0: data[3:0] = 4'(12 + $urandom_range(0, 2));
      1: data[3:0] = 4'd15;
      2, 3: data[3:0] = 4'd11;
      4, 5, 6, 7, 8: data[3:0] = 4'd0;
      9, 10, 11: data[3:0] = 4'd1;
      default: data[3:0] = 4'($urandom_range(2, 10));
    endcase
    if (data[3:0] == 4'd11 && $urandom_range(0, 9) != 0)
      data[29] = 1'b1;
    random_beat = data;
  endfunction

  function automatic bit is_invalid(input logic [29:0] data);
    int token;
    int band;
    int context_value;
    token = int'(data[3:0]);
    band = int'(data[25:23]);
    context_value = int'(data[28:26]);
    is_invalid = token >= 12 && token <= 14 || band > 5 || (band == 0 ? context_value > 2 : context_value > 5)
                 || token == 11 && !data[29];
  endfunction

  function automatic int context_of(input logic [29:0] data);
    int band;
    int position;
    band = int'(data[25:23]);
    position = band == 0 ? int'(data[28:26]) : 3 + (band - 1) * 6 + int'(data[28:26]);
    context_of = int'(data[20:19]) * 132 + (int'(data[21]) * 2 + int'(data[22])) * 33 + position;
  endfunction

  task automatic count_beat(input logic [29:0] data);
    int token;
    int bank;
    int word;
    token = int'(data[3:0]);
    if (is_invalid(data) || token == 15)
      return;
    bank = int'(data[20:19]);
    word = context_of(data) - 132 * bank;
    if (token == 0)
      counts[bank][word][0] = counts[bank][word][0] == COUNT_MAX ? COUNT_MAX : counts[bank][word][0] + 1;
    else if (token == 1)
      counts[bank][word][1] = counts[bank][word][1] == COUNT_MAX ? COUNT_MAX : counts[bank][word][1] + 1;
    else if (token == 11)
      counts[bank][word][3] = counts[bank][word][3] == COUNT_MAX ? COUNT_MAX : counts[bank][word][3] + 1;
    else
      counts[bank][word][2] = counts[bank][word][2] == COUNT_MAX ? COUNT_MAX : counts[bank][word][2] + 1;
    if (data[29])
      counts[bank][word][4] = counts[bank][word][4] == COUNT_MAX ? COUNT_MAX : counts[bank][word][4] + 1;
  endtask

  // port monitor: spacing of accepted beats while tvalid is held
  int  taken = 0;
  int  last_take_cycle = -1;
  int  cycle = 0;
  bit  held = 1'b0;
  int  spacing_errors = 0;
  int  error_pulses = 0;
  int  decoded = 0;
  logic port_fire = 1'b0;
  logic ready_before = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    port_fire <= s_tok_tvalid & s_tok_tready;
    if (token_error)
      error_pulses <= error_pulses + 1;
    if (s_tok_tvalid && s_tok_tready) begin
      if (held && half_rate && last_take_cycle >= 0 && cycle - last_take_cycle != 2)
        spacing_errors <= spacing_errors + 1;
      last_take_cycle <= cycle;
      taken <= taken + 1;
    end
    if (s_tok_tready && !accept && !rst)
      fail("tready without accept");
    if (s_tok_tready && ready_before && half_rate)
      fail("tready high in two cycles running");
    ready_before <= s_tok_tready;
  end

  // decoded beats at the count path
  always @(posedge clk) begin
    if (beat_valid && beat_ready) begin
      if (beat_token != (beat_invalid[decoded] ? 4'd15 : stream[decoded][3:0]))
        fail($sformatf("beat %0d token %0d", decoded, beat_token));
      if (!beat_invalid[decoded] && stream[decoded][3:0] != 4'd15) begin
        if (int'(beat_context) != expected_context[decoded])
          fail($sformatf("beat %0d context %0d, expected %0d", decoded, beat_context, expected_context[decoded]));
        if (int'(beat_word) != expected_context[decoded] - 132 * int'(beat_size))
          fail($sformatf("beat %0d word %0d", decoded, beat_word));
      end
      if (beat_extra != stream[decoded][17:4] || beat_sign != stream[decoded][18]
          || beat_eob_check != stream[decoded][29] || beat_last != stream[decoded][30])
        fail($sformatf("beat %0d fields", decoded));
      decoded <= decoded + 1;
    end
  end

  task automatic send_pass(input int first, input int count, input bit gaps);
    int index;
    index = first;
    held = !gaps;
    while (index < first + count) begin
      @(negedge clk);
      if (port_fire)
        index++;
      if (index < first + count) begin
        s_tok_tvalid = gaps ? $urandom_range(0, 3) != 0 : 1'b1;
        s_tok_tdata = stream[index][29:0];
        s_tok_tlast = stream[index][30];
      end else begin
        s_tok_tvalid = 1'b0;
        s_tok_tlast = 1'b0;
      end
    end
    held = 1'b0;
  endtask

  int clear_cycles;
  int timeout;

  initial begin
    for (int bank = 0; bank < 4; bank++)
      for (int word = 0; word < 256; word++)
        set_bank_word(bank, word, {$urandom, $urandom, $urandom, $urandom});

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // clear sweep
    @(negedge clk);
    clear = 1'b1;
    clear_cycles = 1;
    while (!clear_done) begin
      @(negedge clk);
      clear_cycles++;
    end
    @(negedge clk);
    clear = 1'b0;
    if (clear_cycles != 132)
      fail($sformatf("clear took %0d cycles", clear_cycles));
    for (int bank = 0; bank < 4; bank++)
      for (int word = 0; word < 132; word++)
        if (bank_word(bank, word) != '0)
          fail($sformatf("bank %0d word %0d not cleared", bank, word));

    // counts near saturation in a few contexts
    for (int bank = 0; bank < 4; bank++)
      for (int word = 0; word < 132; word++)
        for (int field = 0; field < 5; field++)
          counts[bank][word][field] = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 132; word += 5) begin
        logic [127:0] value;
        value = '0;
        for (int field = 0; field < 5; field++) begin
          counts[bank][word][field] = COUNT_MAX - 20'($urandom_range(0, 3));
          value[20*field +: 20] = counts[bank][word][field];
        end
        set_bank_word(bank, word, value);
      end
    end

    // the stream, the last beat with tlast
    for (int i = 0; i < BEATS; i++) begin
      logic [29:0] data;
      data = random_beat();
      stream[i] = {i == BEATS - 1, data};
      beat_invalid[i] = is_invalid(data);
      expected_context[i] = context_of(data);
      if (beat_invalid[i])
        invalid_count++;
      count_beat(data);
    end

    // no beat is taken before the pass
    @(negedge clk);
    s_tok_tvalid = 1'b1;
    s_tok_tdata = stream[0][29:0];
    repeat (5) @(negedge clk);
    if (taken != 0)
      fail("beat taken before accept");

    // pass 1: first half with tvalid held, then with gaps
    accept = 1'b1;
    half_rate = 1'b1;
    count_enable = 1'b1;
    send_pass(0, BEATS / 2, 1'b0);
    send_pass(BEATS / 2, BEATS / 2, 1'b1);
    timeout = 0;
    while (!last_done && timeout < 100) begin
      @(negedge clk);
      timeout++;
    end
    if (!last_done)
      fail("no last_done");

    // a beat offered after tlast stays out
    s_tok_tvalid = 1'b1;
    repeat (10) @(negedge clk);
    if (taken != BEATS)
      fail($sformatf("%0d beats taken, expected %0d", taken, BEATS));
    s_tok_tvalid = 1'b0;
    accept = 1'b0;
    half_rate = 1'b0;
    count_enable = 1'b0;
    @(negedge clk);

    if (decoded != BEATS)
      fail($sformatf("%0d beats decoded", decoded));
    if (spacing_errors != 0)
      fail($sformatf("%0d beats not two cycles apart with tvalid held", spacing_errors));
    if (error_pulses != invalid_count)
      fail($sformatf("%0d token errors, expected %0d", error_pulses, invalid_count));

    // bank contents
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 132; word++) begin
        logic [127:0] value;
        value = bank_word(bank, word);
        if (value[127:100] != '0)
          fail($sformatf("bank %0d word %0d upper bits set", bank, word));
        for (int field = 0; field < 5; field++)
          if (value[20*field +: 20] != counts[bank][word][field])
            fail($sformatf("bank %0d word %0d field %0d: %05x, expected %05x", bank, word, field,
                           value[20*field +: 20], counts[bank][word][field]));
      end
    end

    // branch pairs of every node, read as the search does
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 132; word++) begin
        for (int branch = 0; branch < 3; branch++) begin
          logic [19:0] zero_expected;
          logic [20:0] one_expected;
          @(negedge clk);
          search_read = 1'b1;
          search_bank = 2'(bank);
          search_word = 8'(word);
          @(negedge clk);
          search_read = 1'b0;
          node_load = 1'b1;
          node_branch = 2'(branch);
          @(negedge clk);
          node_load = 1'b0;
          case (branch)
            0: begin
              zero_expected = counts[bank][word][3];
              one_expected = counts[bank][word][4] >= counts[bank][word][3]
                             ? 21'(counts[bank][word][4] - counts[bank][word][3]) : 21'd0;
            end
            1: begin
              zero_expected = counts[bank][word][0];
              one_expected = 21'(counts[bank][word][1]) + 21'(counts[bank][word][2]);
            end
            default: begin
              zero_expected = counts[bank][word][1];
              one_expected = 21'(counts[bank][word][2]);
            end
          endcase
          if (branch_zero != zero_expected || branch_one != one_expected)
            fail($sformatf("node of bank %0d word %0d branch %0d: (%0d, %0d), expected (%0d, %0d)", bank, word,
                           branch, branch_zero, branch_one, zero_expected, one_expected));
        end
      end
    end

    $display("beats %0d, invalid %0d, clear %0d cycles", BEATS, invalid_count, clear_cycles);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd100000000);
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule

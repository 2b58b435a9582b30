module despina_ec #(
  parameter int CANDIDATES = 11
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_tok_tdata,
  input  logic        s_tok_tvalid,
  input  logic        s_tok_tlast,
  output logic        s_tok_tready,
  output logic [63:0] m_bs_tdata,
  output logic [7:0]  m_bs_tkeep,
  output logic        m_bs_tvalid,
  output logic        m_bs_tlast,
  input  logic        m_bs_tready,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic rst;
  logic cfg_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst       (cfg_rst)
  );

  // the chains are stitched into the netlist after synthesis
  assign scan_out = 16'd0;

  // clock gates, forced open in reset
  logic gate_count_enable;
  logic gate_search_enable;
  logic gate_encode_enable;
  logic gate_output_enable;
  logic gate_table_enable;
  logic gate_control_enable;
  logic control_wake;
  logic count_clk;
  logic search_clk;
  logic encode_clk;
  logic output_clk;
  logic table_clk;
  logic control_clk;

  clock_gate u_gate_count (
    .clk         (clk),
    .enable      (gate_count_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  clock_gate u_gate_search (
    .clk         (clk),
    .enable      (gate_search_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  clock_gate u_gate_encode (
    .clk         (clk),
    .enable      (gate_encode_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (encode_clk)
  );

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (gate_output_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  clock_gate u_gate_table (
    .clk         (clk),
    .enable      (gate_table_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // register port
  logic         start;
  logic         keep_counts;
  logic         busy;
  logic [2:0]   phase;
  logic         done_set;
  logic         token_error;
  logic [31:0]  updated_nodes;
  logic [31:0]  frame_bytes;
  logic [31:0]  pass1_beats;
  logic [31:0]  pass1_cycles;
  logic [31:0]  search_cycles;
  logic [31:0]  decision_latency;
  logic [31:0]  pass2_bins;
  logic [31:0]  pass2_cycles;
  logic         mem_request;
  logic [2:0]   mem_select;
  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic [127:0] mem_rdata;
  logic         port_ack;
  logic [31:0]  port_rdata;

  register_port #(
    .CANDIDATES (CANDIDATES)
  ) u_register_port (
    .cfg_clk          (cfg_clk),
    .cfg_rst          (cfg_rst),
    .rst_n            (rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (port_ack),
    .reg_rdata        (port_rdata),
    .reg_irq          (reg_irq),
    .scan_en          (scan_en),
    .clk              (clk),
    .control_clk      (control_clk),
    .rst              (rst),
    .control_wake     (control_wake),
    .start            (start),
    .keep_counts      (keep_counts),
    .busy             (busy),
    .phase            (phase),
    .done_set         (done_set),
    .token_error_set  (token_error),
    .updated_nodes    (updated_nodes),
    .frame_bytes      (frame_bytes),
    .pass1_beats      (pass1_beats),
    .pass1_cycles     (pass1_cycles),
    .search_cycles    (search_cycles),
    .decision_latency (decision_latency),
    .pass2_bins       (pass2_bins),
    .pass2_cycles     (pass2_cycles),
    .mem_request      (mem_request),
    .mem_select       (mem_select),
    .mem_ce           (mem_ce),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_rdata        (mem_rdata)
  );

  assign reg_ack = port_ack & cfg_rst_n;
  assign reg_rdata = port_rdata & {32{cfg_rst_n}};

  // control clock: sequencer, register file and token input
  // Its enable is registered on the free clock and wakes on a synchronized register request.
  // The enable register and the two synchronizers on clk are the only flops that see every edge.
  always_ff @(posedge clk) begin
    gate_control_enable <= rst | busy | control_wake;
  end

  clock_gate u_gate_control (
    .clk         (clk),
    .enable      (gate_control_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // token input
  logic        tready;
  logic        accept;
  logic        pass_one;
  logic        token_taken;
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
    .clk            (control_clk),
    .rst            (rst),
    .s_tok_tdata    (s_tok_tdata[29:0]),
    .s_tok_tvalid   (s_tok_tvalid),
    .s_tok_tlast    (s_tok_tlast),
    .s_tok_tready   (tready),
    .accept         (accept),
    .half_rate      (pass_one),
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

  assign s_tok_tready = tready;

  // beats go to the count path in pass 1 and to the encode path from the header on
  logic owner_port;
  logic owner_search;
  logic owner_encode;
  logic count_beat_ready;
  logic encode_beat_ready;

  assign beat_ready = (pass_one & count_beat_ready) | (owner_encode & encode_beat_ready);

  // count path
  logic                clear;
  logic                clear_done;
  logic                last_done;
  logic                search_read;
  logic [1:0]          search_bank;
  logic [7:0]          search_word;
  logic [3:0]          count_select;
  logic [3:0]          count_ce;
  logic                count_we;
  logic [7:0]          count_addr;
  logic [127:0]        count_wdata;
  logic [3:0][127:0]   bank_rdata;
  logic                node_load;
  logic [1:0]          node_branch;
  logic [19:0]         branch_zero;
  logic [20:0]         branch_one;

  count_update u_count_update (
    .clk            (count_clk),
    .rst            (rst),
    .clear          (clear),
    .clear_done     (clear_done),
    .count_enable   (pass_one),
    .beat_valid     (beat_valid & pass_one),
    .beat_ready     (count_beat_ready),
    .beat_token     (beat_token),
    .beat_eob_check (beat_eob_check),
    .beat_size      (beat_size),
    .beat_word      (beat_word),
    .beat_last      (beat_last),
    .last_done      (last_done),
    .search_read    (search_read),
    .search_bank    (search_bank),
    .search_word    (search_word),
    .bank_select    (count_select),
    .bank_ce        (count_ce),
    .bank_we        (count_we),
    .bank_addr      (count_addr),
    .bank_wdata     (count_wdata),
    .bank_rdata     (bank_rdata)
  );

  node_counts u_node_counts (
    .clk         (count_clk),
    .load        (node_load),
    .branch      (node_branch),
    .bank_select (count_select),
    .bank_rdata  (bank_rdata),
    .branch_zero (branch_zero),
    .branch_one  (branch_one)
  );

  // search
  logic        node_valid;
  logic [10:0] node_index;
  logic [7:0]  old_prob;
  logic        decision_valid;
  logic [10:0] decision_index;
  logic [7:0]  decision_prob;
  logic        decision_update;

  search_array #(
    .CANDIDATES (CANDIDATES)
  ) u_search_array (
    .clk             (search_clk),
    .rst             (rst),
    .node_valid      (node_valid),
    .node_index      (node_index),
    .branch_zero     (branch_zero),
    .branch_one      (branch_one),
    .old_prob        (old_prob),
    .decision_valid  (decision_valid),
    .decision_index  (decision_index),
    .decision_prob   (decision_prob),
    .decision_update (decision_update)
  );

  // sequencer
  logic        search_current_ce;
  logic [7:0]  search_current_addr;
  logic        search_updated_ce;
  logic [7:0]  search_updated_addr;
  logic [63:0] search_updated_wdata;
  logic [63:0] current_rdata;
  logic [63:0] updated_rdata;
  logic [63:0] pareto_rdata;
  logic        header_start;
  logic        header_done;
  logic        pass2_done;
  logic        frame_done;
  logic        bin_strobe;
  logic        byte_counted;

  sequencer #(
    .CANDIDATES (CANDIDATES)
  ) u_sequencer (
    .clk                (control_clk),
    .rst                (rst),
    .start              (start),
    .keep_counts        (keep_counts),
    .busy               (busy),
    .phase              (phase),
    .done_set           (done_set),
    .count_access       (mem_request & !mem_select[2]),
    .table_access       (mem_request & mem_select[2]),
    .owner_port         (owner_port),
    .owner_search       (owner_search),
    .owner_encode       (owner_encode),
    .gate_count_enable  (gate_count_enable),
    .gate_search_enable (gate_search_enable),
    .gate_encode_enable (gate_encode_enable),
    .gate_output_enable (gate_output_enable),
    .gate_table_enable  (gate_table_enable),
    .accept             (accept),
    .pass_one           (pass_one),
    .token_taken        (token_taken),
    .clear              (clear),
    .clear_done         (clear_done),
    .last_done          (last_done),
    .search_read        (search_read),
    .search_bank        (search_bank),
    .search_word        (search_word),
    .node_load          (node_load),
    .node_branch        (node_branch),
    .current_ce         (search_current_ce),
    .current_addr       (search_current_addr),
    .current_rdata      (current_rdata),
    .updated_ce         (search_updated_ce),
    .updated_addr       (search_updated_addr),
    .updated_wdata      (search_updated_wdata),
    .node_valid         (node_valid),
    .node_index         (node_index),
    .old_prob           (old_prob),
    .decision_valid     (decision_valid),
    .decision_index     (decision_index),
    .decision_prob      (decision_prob),
    .decision_update    (decision_update),
    .header_start       (header_start),
    .header_done        (header_done),
    .pass2_done         (pass2_done),
    .frame_done         (frame_done),
    .bin_strobe         (bin_strobe),
    .byte_counted       (byte_counted),
    .frame_bytes        (frame_bytes),
    .updated_nodes      (updated_nodes),
    .pass1_beats        (pass1_beats),
    .pass1_cycles       (pass1_cycles),
    .search_cycles      (search_cycles),
    .decision_latency   (decision_latency),
    .pass2_bins         (pass2_bins),
    .pass2_cycles       (pass2_cycles)
  );

  // encode path
  logic        encode_current_ce;
  logic [7:0]  encode_current_addr;
  logic        encode_updated_ce;
  logic [7:0]  encode_updated_addr;
  logic        encode_pareto_ce;
  logic [7:0]  encode_pareto_addr;
  logic        buffer_ce;
  logic        buffer_we;
  logic [7:0]  buffer_addr;
  logic [63:0] buffer_wdata;
  logic [63:0] buffer_rdata;
  logic        bs_tvalid;

  encode_path u_encode_path (
    .clk            (encode_clk),
    .out_clk        (output_clk),
    .rst            (rst),
    .header_start   (header_start),
    .header_done    (header_done),
    .pass2_done     (pass2_done),
    .frame_done     (frame_done),
    .bin_strobe     (bin_strobe),
    .byte_counted   (byte_counted),
    .beat_valid     (beat_valid & owner_encode),
    .beat_ready     (encode_beat_ready),
    .beat_token     (beat_token),
    .beat_extra     (beat_extra),
    .beat_sign      (beat_sign),
    .beat_eob_check (beat_eob_check),
    .beat_context   (beat_context),
    .beat_last      (beat_last),
    .current_ce     (encode_current_ce),
    .current_addr   (encode_current_addr),
    .current_rdata  (current_rdata),
    .updated_ce     (encode_updated_ce),
    .updated_addr   (encode_updated_addr),
    .updated_rdata  (updated_rdata),
    .pareto_ce      (encode_pareto_ce),
    .pareto_addr    (encode_pareto_addr),
    .pareto_rdata   (pareto_rdata),
    .buffer_ce      (buffer_ce),
    .buffer_we      (buffer_we),
    .buffer_addr    (buffer_addr),
    .buffer_wdata   (buffer_wdata),
    .buffer_rdata   (buffer_rdata),
    .m_bs_tdata     (m_bs_tdata),
    .m_bs_tkeep     (m_bs_tkeep),
    .m_bs_tvalid    (bs_tvalid),
    .m_bs_tlast     (m_bs_tlast),
    .m_bs_tready    (m_bs_tready)
  );

  assign m_bs_tvalid = bs_tvalid;

  // count banks: register port in idle, count path otherwise
  logic [3:0] port_bank_ce;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign port_bank_ce[bank] = mem_ce & (mem_select == 3'(bank));
  end

  sram_256x128 u_count_bank0 (
    .clk   (count_clk),
    .ce    (owner_port ? port_bank_ce[0] : count_ce[0]),
    .we    (owner_port ? mem_we : count_we),
    .addr  (owner_port ? mem_addr : count_addr),
    .wdata (owner_port ? mem_wdata : count_wdata),
    .rdata (bank_rdata[0])
  );

  sram_256x128 u_count_bank1 (
    .clk   (count_clk),
    .ce    (owner_port ? port_bank_ce[1] : count_ce[1]),
    .we    (owner_port ? mem_we : count_we),
    .addr  (owner_port ? mem_addr : count_addr),
    .wdata (owner_port ? mem_wdata : count_wdata),
    .rdata (bank_rdata[1])
  );

  sram_256x128 u_count_bank2 (
    .clk   (count_clk),
    .ce    (owner_port ? port_bank_ce[2] : count_ce[2]),
    .we    (owner_port ? mem_we : count_we),
    .addr  (owner_port ? mem_addr : count_addr),
    .wdata (owner_port ? mem_wdata : count_wdata),
    .rdata (bank_rdata[2])
  );

  sram_256x128 u_count_bank3 (
    .clk   (count_clk),
    .ce    (owner_port ? port_bank_ce[3] : count_ce[3]),
    .we    (owner_port ? mem_we : count_we),
    .addr  (owner_port ? mem_addr : count_addr),
    .wdata (owner_port ? mem_wdata : count_wdata),
    .rdata (bank_rdata[3])
  );

  // probability memories
  logic        current_ce;
  logic [7:0]  current_addr;
  logic        updated_ce;
  logic        updated_we;
  logic [7:0]  updated_addr;
  logic [63:0] updated_wdata;
  logic        pareto_ce;
  logic [7:0]  pareto_addr;

  always_comb begin
    current_ce = 1'b0;
    current_addr = mem_addr;
    updated_ce = 1'b0;
    updated_we = 1'b0;
    updated_addr = mem_addr;
    updated_wdata = mem_wdata[63:0];
    pareto_ce = 1'b0;
    pareto_addr = mem_addr;
    if (owner_port) begin
      current_ce = mem_ce & (mem_select == 3'd4);
      updated_ce = mem_ce & (mem_select == 3'd5);
      updated_we = mem_we;
      pareto_ce = mem_ce & (mem_select == 3'd6);
    end else if (owner_search) begin
      current_ce = search_current_ce;
      current_addr = search_current_addr;
      updated_ce = search_updated_ce;
      updated_we = 1'b1;
      updated_addr = search_updated_addr;
      updated_wdata = search_updated_wdata;
    end else if (owner_encode) begin
      current_ce = encode_current_ce;
      current_addr = encode_current_addr;
      updated_ce = encode_updated_ce;
      updated_addr = encode_updated_addr;
      pareto_ce = encode_pareto_ce;
      pareto_addr = encode_pareto_addr;
    end
  end

  sram_256x64 u_prob_current (
    .clk   (table_clk),
    .ce    (current_ce),
    .we    (owner_port & mem_we),
    .addr  (current_addr),
    .wdata (mem_wdata[63:0]),
    .rdata (current_rdata)
  );

  sram_256x64 u_prob_updated (
    .clk   (table_clk),
    .ce    (updated_ce),
    .we    (updated_we),
    .addr  (updated_addr),
    .wdata (updated_wdata),
    .rdata (updated_rdata)
  );

  sram_256x64 u_pareto (
    .clk   (table_clk),
    .ce    (pareto_ce),
    .we    (owner_port & mem_we),
    .addr  (pareto_addr),
    .wdata (mem_wdata[63:0]),
    .rdata (pareto_rdata)
  );

  sram_256x64 u_out_buffer (
    .clk   (output_clk),
    .ce    (buffer_ce),
    .we    (buffer_we),
    .addr  (buffer_addr),
    .wdata (buffer_wdata),
    .rdata (buffer_rdata)
  );

  // register reads of the memories
  always_comb begin
    case (mem_select)
      3'd0: mem_rdata = bank_rdata[0];
      3'd1: mem_rdata = bank_rdata[1];
      3'd2: mem_rdata = bank_rdata[2];
      3'd3: mem_rdata = bank_rdata[3];
      3'd4: mem_rdata = {64'd0, current_rdata};
      3'd5: mem_rdata = {64'd0, updated_rdata};
      3'd6: mem_rdata = {64'd0, pareto_rdata};
      default: mem_rdata = 128'd0;
    endcase
  end

endmodule

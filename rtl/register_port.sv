module register_port #(
  parameter int CANDIDATES = 8
) (
  input  logic         cfg_clk,
  input  logic         cfg_rst,
  input  logic         rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,
  input  logic         scan_en,
  input  logic         clk,
  input  logic         control_clk,
  input  logic         rst,
  output logic         control_wake,
  output logic         start,
  output logic         keep_counts,
  input  logic         busy,
  input  logic [2:0]   phase,
  input  logic         done_set,
  input  logic         token_error_set,
  input  logic [31:0]  updated_nodes,
  input  logic [31:0]  frame_bytes,
  input  logic [31:0]  pass1_beats,
  input  logic [31:0]  pass1_cycles,
  input  logic [31:0]  search_cycles,
  input  logic [31:0]  decision_latency,
  input  logic [31:0]  pass2_bins,
  input  logic [31:0]  pass2_cycles,
  output logic         mem_request,
  output logic [2:0]   mem_select,
  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata,
  input  logic [127:0] mem_rdata
);

  logic        request_level;
  logic [11:0] hold_addr;
  logic        hold_we;
  logic [31:0] hold_wdata;
  logic        request_synced;
  logic        ack_level;
  logic        ack_synced;
  logic [31:0] read_hold;
  logic        irq_level;
  logic        irq_synced;
  logic        core_running;
  logic        core_reset_seen;
  logic        take_request;
  logic        take_ack;
  logic        end_transfer;
  logic        retry_start;
  logic        retry_end;
  logic        config_enable;
  logic        config_clk;
  logic        file_active;

  // handshake on cfg_clk
  // The handshake registers are clocked only while a request, an acknowledge or a retry is
  // under way. The gate's enable is taken straight from the request pin and those registers,
  // not from a register a cycle ahead, so that the port answers in the same cycles as an
  // ungated one: every term that can change one of them is in the enable.
  assign config_enable = cfg_rst || reg_req || request_level || reg_ack || core_reset_seen;

  clock_gate u_gate_config (
    .clk         (cfg_clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  assign take_request = reg_req && !request_level && !reg_ack && !ack_synced && core_running;
  assign take_ack = request_level && ack_synced && core_running;
  assign end_transfer = reg_ack && !reg_req;

  // a request not yet acknowledged when the core reset is seen is raised again after the reset,
  // and acknowledges from before it are discarded because the reset may have cleared the write
  assign retry_start = request_level && !core_running;
  assign retry_end = core_reset_seen && core_running && !ack_synced;

  always_ff @(posedge config_clk) begin
    if (cfg_rst)
      core_reset_seen <= 1'b0;
    else if (retry_start)
      core_reset_seen <= 1'b1;
    else if (retry_end)
      core_reset_seen <= 1'b0;
  end

  always_ff @(posedge config_clk) begin
    if (cfg_rst)
      request_level <= 1'b0;
    else if (take_request || retry_end)
      request_level <= 1'b1;
    else if (take_ack || retry_start)
      request_level <= 1'b0;
  end

  always_ff @(posedge config_clk) begin
    if (cfg_rst)
      reg_ack <= 1'b0;
    else if (take_ack)
      reg_ack <= 1'b1;
    else if (end_transfer)
      reg_ack <= 1'b0;
  end

  // held request, read by the core while the request level is up
  always_ff @(posedge config_clk) begin
    if (take_request) begin
      hold_addr <= reg_addr;
      hold_we <= reg_we;
      hold_wdata <= reg_wdata;
    end
  end

  // read data, zero outside the acknowledge
  always_ff @(posedge config_clk) begin
    if (cfg_rst)
      reg_rdata <= '0;
    else if (take_ack)
      reg_rdata <= read_hold;
    else if (end_transfer)
      reg_rdata <= '0;
  end

  // interrupt
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      reg_irq <= 1'b0;
    else
      reg_irq <= irq_synced;
  end

  assign control_wake = request_synced || file_active;

  // crossings
  sync_cell u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request_level),
    .q   (request_synced)
  );

  sync_cell u_ack_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (ack_level),
    .q   (ack_synced)
  );

  sync_cell u_core_reset_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (rst_n),
    .q   (core_running)
  );

  sync_cell u_irq_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (irq_level),
    .q   (irq_synced)
  );

  // core domain
  register_file #(
    .CANDIDATES (CANDIDATES)
  ) u_register_file (
    .clk              (control_clk),
    .rst              (rst),
    .request_synced   (request_synced),
    .hold_addr        (hold_addr),
    .hold_we          (hold_we),
    .hold_wdata       (hold_wdata),
    .ack_level        (ack_level),
    .read_hold        (read_hold),
    .irq_level        (irq_level),
    .active           (file_active),
    .start            (start),
    .keep_counts      (keep_counts),
    .busy             (busy),
    .phase            (phase),
    .done_set         (done_set),
    .token_error_set  (token_error_set),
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

endmodule

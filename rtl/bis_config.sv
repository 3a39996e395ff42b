// ============================================================================
// bis_config.sv    Configuration and status registers with crossings
// ============================================================================

module bis_config (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] cfg_inject,
  input  logic [15:0] stat_uncorr_log,
  input  logic [15:0] stat_corrected,
  input  logic [15:0] stat_protocol_errors,
  input  logic        stat_init_done,
  input  logic [6:0]  stat_snoop_credit,
  input  logic [5:0]  stat_busy_entries
);

  localparam logic [7:0]  ADDRESS_ID              = 8'h00;
  localparam logic [7:0]  ADDRESS_SCRATCH         = 8'h01;
  localparam logic [7:0]  ADDRESS_INJECT          = 8'h02;
  localparam logic [7:0]  ADDRESS_UNCORR_LOG      = 8'h03;
  localparam logic [7:0]  ADDRESS_CORRECTED       = 8'h04;
  localparam logic [7:0]  ADDRESS_PROTOCOL_ERRORS = 8'h05;
  localparam logic [7:0]  ADDRESS_STATE           = 8'h06;
  localparam logic [7:0]  ADDRESS_REVISION        = 8'h07;
  localparam logic [15:0] BLOCK_ID                = 16'h0B15;
  localparam logic [3:0]  PART                    = 4'h0;

  // Both crossings are toggle handshakes that run without pause. The sender
  // loads its hold register and inverts its request whenever the receiver's
  // acknowledge matches it, and the receiver captures while its synchronized
  // request and its acknowledge differ, so a hold register never changes
  // during a capture.
  //
  // Only the ring domain resets handshake flops. A main reset can be shorter
  // than a ring_clk period and would cut a transfer in flight, so it only
  // clears and blocks cfg_inject. A ring reset outlasts the main domain's
  // response many times over.

  // --------------------------------------------------------------------------
  // Ring-domain registers
  // --------------------------------------------------------------------------

  logic [15:0] scratch;
  logic [13:0] inject;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      scratch <= 16'h0000;
      inject  <= 14'h0000;
    end else if (reg_write) begin
      if (reg_address == ADDRESS_SCRATCH)
        scratch <= reg_write_data;
      if (reg_address == ADDRESS_INJECT)
        inject <= reg_write_data[13:0];
    end
  end

  // CONFIGURED is set by a write to SCRATCH and cleared by the ring reset.
  logic configured;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      configured <= 1'b0;
    else if (reg_write && reg_address == ADDRESS_SCRATCH)
      configured <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // INJECT to the main domain
  // --------------------------------------------------------------------------

  logic        inject_request;
  logic [13:0] inject_hold;
  logic        inject_acknowledge_ring;
  logic        inject_load;
  logic        inject_request_main;
  logic        inject_acknowledge;
  logic        inject_capture;
  logic [13:0] inject_main;

  assign inject_load = ring_rst_n && inject_acknowledge_ring == inject_request;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      inject_request <= 1'b0;
    else
      inject_request <= !inject_acknowledge_ring;
  end

  always_ff @(posedge ring_clk) begin
    if (inject_load)
      inject_hold <= inject;
  end

  bis_sync #(.WIDTH(1)) u_inject_request_sync (
    .clk (clk),
    .d   (inject_request),
    .q   (inject_request_main)
  );

  assign inject_capture = rst_n && inject_request_main != inject_acknowledge;

  always_ff @(posedge clk) begin
    inject_acknowledge <= inject_request_main;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      inject_main <= 14'h0000;
    else if (inject_capture)
      inject_main <= inject_hold;
  end

  bis_sync #(.WIDTH(1)) u_inject_acknowledge_sync (
    .clk (ring_clk),
    .d   (inject_acknowledge),
    .q   (inject_acknowledge_ring)
  );

  assign cfg_inject = {2'b00, inject_main};

  // --------------------------------------------------------------------------
  // Status to the ring domain
  // --------------------------------------------------------------------------

  // Reserved bits do not cross. UNCORR_LOG keeps bits 15:12 and 8:0, and
  // STATE keeps bits 15, 13:8 and 5:0.
  logic        status_request;
  logic [57:0] status_hold;
  logic        status_acknowledge_main;
  logic        status_load;
  logic        status_request_ring;
  logic        status_acknowledge;
  logic        status_capture;
  logic [12:0] uncorr_log;
  logic [15:0] corrected;
  logic [15:0] protocol_errors;
  logic [12:0] state;

  // STATE source, registered ahead of the hold register
  logic [15:0] stat_state_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stat_state_q <= '0;
    else
      stat_state_q <= {stat_init_done, 1'b0, (stat_snoop_credit > 7'd63) ? 6'd63 : stat_snoop_credit[5:0],
                       2'b00, stat_busy_entries};
  end

  assign status_load = status_acknowledge_main == status_request;

  // The request starts from a known value, so the first transfer after a
  // main reset carries a loaded hold register. A transfer cut by a main
  // reset can deliver a mixed word, which the interface allows.
  always_ff @(posedge clk) begin
    if (!rst_n)
      status_request <= 1'b0;
    else
      status_request <= !status_acknowledge_main;
  end

  always_ff @(posedge clk) begin
    if (status_load)
      status_hold <= {stat_uncorr_log[15:12], stat_uncorr_log[8:0],
                      stat_corrected,
                      stat_protocol_errors,
                      stat_state_q[15], stat_state_q[13:8], stat_state_q[5:0]};
  end

  bis_sync #(.WIDTH(1)) u_status_request_sync (
    .clk (ring_clk),
    .d   (status_request),
    .q   (status_request_ring)
  );

  assign status_capture = ring_rst_n && status_request_ring != status_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      status_acknowledge <= 1'b0;
    else
      status_acknowledge <= status_request_ring;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      uncorr_log      <= 13'h0000;
      corrected       <= 16'h0000;
      protocol_errors <= 16'h0000;
      state           <= 13'h0000;
    end else if (status_capture) begin
      {uncorr_log, corrected, protocol_errors, state} <= status_hold;
    end
  end

  bis_sync #(.WIDTH(1)) u_status_acknowledge_sync (
    .clk (clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_main)
  );

  // --------------------------------------------------------------------------
  // Metal revision
  // --------------------------------------------------------------------------

  logic [7:0] revision;

  bis_revision u_revision (
    .revision (revision)
  );

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  always_comb begin
    case (reg_address)
      ADDRESS_ID:              reg_read_data = BLOCK_ID;
      ADDRESS_SCRATCH:         reg_read_data = scratch;
      ADDRESS_INJECT:          reg_read_data = {2'b00, inject};
      ADDRESS_UNCORR_LOG:      reg_read_data = {uncorr_log[12:9], 3'b000, uncorr_log[8:0]};
      ADDRESS_CORRECTED:       reg_read_data = corrected;
      ADDRESS_PROTOCOL_ERRORS: reg_read_data = protocol_errors;
      ADDRESS_STATE:           reg_read_data = {state[12], 1'b0, state[11:6], 2'b00, state[5:0]};
      ADDRESS_REVISION:        reg_read_data = {PART, 3'b000, configured, revision};
      default:                 reg_read_data = 16'h0000;
    endcase
  end

endmodule

// ============================================================================
// bis_ack_ingress.sv    Acknowledgement buffer and credit return
// ============================================================================

module bis_ack_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  input  logic        link_ack_valid,
  input  logic [31:0] link_ack_data,
  input  logic        link_snp_credit,
  output logic        link_ack_credit_q,

  // Head, acted on in the cycle it is valid
  output logic        ack_valid,
  output logic [5:0]  ack_index,
  output logic [3:0]  ack_slice,
  input  logic        ack_error,

  output logic [15:0] protocol_errors_q
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][9:0] buffer_q;
  logic [2:0]            write_pointer_q;
  logic [2:0]            read_pointer_q;
  logic [3:0]            count_q;
  logic                  write;
  logic                  granted_q;
  logic [3:0]            owed_q;
  logic                  grant_initial;
  logic                  credit_pulse;
  logic                  error_q;

  assign write     = link_ack_valid && init_done && count_q != 4'(DEPTH);
  assign ack_valid = count_q != 4'd0;
  assign ack_index = buffer_q[read_pointer_q][5:0];
  assign ack_slice = buffer_q[read_pointer_q][9:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + 3'(write);
      read_pointer_q  <= read_pointer_q + 3'(ack_valid);
      count_q         <= count_q + 4'(write) - 4'(ack_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      buffer_q[write_pointer_q] <= link_ack_data[9:0];
    end
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // The eight initial credits wait for the first snoop credit, so the link
  // layer is known to be out of reset before they are sent.
  assign grant_initial = link_snp_credit && !granted_q;
  assign credit_pulse  = owed_q != 4'd0 && init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_q         <= 1'b0;
      owed_q            <= '0;
      link_ack_credit_q <= 1'b0;
    end else begin
      granted_q         <= granted_q || link_snp_credit;
      owed_q            <= owed_q + (grant_initial ? 4'd8 : 4'd0) + 4'(ack_valid) - 4'(credit_pulse);
      link_ack_credit_q <= credit_pulse;
    end
  end

  // ==========================================================================
  // Protocol errors
  // ==========================================================================

  // Counted a cycle late to keep the count off the tracker's check path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q           <= 1'b0;
      protocol_errors_q <= '0;
    end else begin
      error_q <= ack_error;
      if (error_q && protocol_errors_q != 16'hffff) begin
        protocol_errors_q <= protocol_errors_q + 16'd1;
      end
    end
  end

endmodule

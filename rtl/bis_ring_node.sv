// ============================================================================
// bis_ring_node.sv    Configuration ring node
// ============================================================================

module bis_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------

  logic       data_phase;
  logic       header_valid;
  logic       header_response;
  logic       header_write;
  logic [3:0] header_hops;
  logic       header_local;

  assign header_valid    = ring_in_valid && !data_phase;
  assign header_response = ring_in_data[15];
  assign header_write    = ring_in_data[14];
  assign header_hops     = ring_in_data[13:10];
  assign header_local    = header_valid && !header_response && header_hops == 4'd0;

  // --------------------------------------------------------------------------
  // Outgoing flit
  // --------------------------------------------------------------------------

  logic        act_read;
  logic        act_write;
  logic [15:0] flit_next;

  always_comb begin
    flit_next = ring_in_data;
    if (header_valid && !header_response) begin
      if (header_hops != 4'd0)
        flit_next[13:10] = header_hops - 4'd1;
      else
        flit_next[15] = 1'b1;
    end
    if (data_phase && act_read)
      flit_next = reg_read_data;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= flit_next;
  end

  // --------------------------------------------------------------------------
  // Packet framing and register access
  // --------------------------------------------------------------------------

  // A header is followed by its data flit in the next cycle, and a missing
  // data flit ends the packet. Framing runs through a ring reset, so that the
  // data flit of a packet whose header arrived in reset is dropped instead of
  // being taken as a header.
  logic reset_last;

  always_ff @(posedge ring_clk) begin
    data_phase <= header_valid;
    reset_last <= !ring_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      act_read       <= 1'b0;
      act_write      <= 1'b0;
      reg_write      <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid && !(data_phase && reset_last);
      act_read       <= header_local && !header_write;
      act_write      <= header_local && header_write;
      reg_write      <= data_phase && ring_in_valid && act_write;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_local)
      reg_address <= ring_in_data[7:0];
    if (data_phase && act_write)
      reg_write_data <= ring_in_data;
  end

endmodule

// ============================================================================
// bis_snoop_queue.sv    Snoop queue, link credits and snoop output
// ============================================================================

module bis_snoop_queue (
  input  logic        clk,
  input  logic        rst_n,

  // Recall decided
  input  logic        enqueue_valid,
  input  logic [5:0]  enqueue_index,
  input  logic [41:0] enqueue_line,

  // Response order
  input  logic [7:0]  response_push_seq,
  input  logic [7:0]  response_pop_seq,

  // Mask of the entry at the head
  output logic [5:0]  head_index,
  input  logic [15:0] head_mask,
  output logic        sent,

  input  logic        link_snp_credit,
  output logic        link_snp_valid_q,
  output logic [63:0] link_snp_data_q,
  output logic [6:0]  credit_q
);

  logic [5:0]  write_pointer_q;
  logic [5:0]  read_pointer_q;
  logic [6:0]  stored_q;
  logic [6:0]  stored_next;
  logic        read_valid_q;
  logic        read_enable;
  logic [63:0] read_data;
  logic        head_load;
  logic        head_valid_q;
  logic [7:0]  head_barrier_q;
  logic [5:0]  head_index_q;
  logic [41:0] head_line_q;
  logic [7:0]  barrier_distance;
  logic [7:0]  responses_queued;
  logic        barrier_wait;

  // ==========================================================================
  // Queue SRAM and head register
  // ==========================================================================

  // Word: barrier, index and line. The mask is read from the entry at send.
  assign head_load   = read_valid_q && (!head_valid_q || sent);
  assign read_enable = stored_q != 7'd0 && (!read_valid_q || head_load);

  bis_sram_queue u_snoop_ram (
    .clk   (clk),
    .wen   (enqueue_valid),
    .waddr (write_pointer_q),
    .wdata ({response_push_seq, 8'd0, enqueue_index, enqueue_line}),
    .ren   (read_enable),
    .raddr (read_pointer_q),
    .rdata (read_data)
  );

  always_comb begin
    stored_next = read_enable ? stored_q - 7'd1 : stored_q;
    if (enqueue_valid) begin
      stored_next = read_enable ? stored_q : stored_q + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      stored_q        <= '0;
      read_valid_q    <= 1'b0;
      head_valid_q    <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + 6'(enqueue_valid);
      read_pointer_q  <= read_pointer_q + 6'(read_enable);
      stored_q        <= stored_next;
      read_valid_q    <= read_enable || (read_valid_q && !head_load);
      head_valid_q    <= head_load || (head_valid_q && !sent);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!enqueue_valid || stored_q < 7'd64 || read_enable);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_barrier_q <= read_data[63:56];
      head_index_q   <= read_data[47:42];
      head_line_q    <= read_data[41:0];
    end
  end

  // ==========================================================================
  // Send
  // ==========================================================================

  // A snoop waits until every response queued when its recall was decided
  // has left, so a grant never arrives after the recall that revokes it.
  assign responses_queued = response_push_seq - response_pop_seq;
  assign barrier_distance = head_barrier_q - response_pop_seq;
  assign barrier_wait     = barrier_distance != 8'd0 && barrier_distance <= responses_queued;

  assign head_index = head_index_q;
  assign sent       = head_valid_q && credit_q != 7'd0 && !barrier_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q         <= '0;
      link_snp_valid_q <= 1'b0;
    end else begin
      credit_q         <= credit_q + 7'(link_snp_credit) - 7'(sent);
      link_snp_valid_q <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (sent) begin
      link_snp_data_q <= {head_line_q, head_mask, head_index_q};
    end
  end

endmodule

// ============================================================================
// bis_ingress.sv    Skid registers for lookups, releases and walker
// ============================================================================

module bis_ingress
  import bis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  // Lookup requests
  input  logic        req_valid,
  output logic        req_ready_q,
  input  logic [63:0] req_data,

  // Release lookups from the walker
  input  logic        walker_valid,
  input  logic        walker_more,
  input  logic [41:0] walker_line,
  output logic        walker_take,

  // Head, the P1 candidate
  output logic        head_valid_q,
  output lookup_t     head_q,
  input  logic        head_pop,

  // Buffer releases
  input  logic        rel_valid,
  output logic        rel_ready_q,
  input  logic [63:0] rel_data,
  output logic        rel_pending_q,
  output logic [63:0] rel_q,
  input  logic        rel_take,
  input  logic        rel_done
);

  lookup_t     skid_q;
  logic        skid_valid_q;
  logic        walker_turn_q;
  logic        req_accept;
  logic        push;
  lookup_t     push_lookup;
  logic        head_valid_next;
  logic        skid_valid_next;
  logic        walker_turn_next;
  logic        rel_accept;
  logic        rel_busy_q;
  logic        rel_busy_next;

  // ==========================================================================
  // Lookup queue, two entries
  // ==========================================================================

  // The walker enters its lookups here, in a cycle whose request ready was
  // dropped for it, so a release lookup is ordered by the cycle it enters.
  assign req_accept  = req_valid && req_ready_q;
  assign walker_take = walker_turn_q && walker_valid;
  assign push        = req_accept || walker_take;

  always_comb begin
    push_lookup = '0;
    if (walker_turn_q) begin
      push_lookup.line           = walker_line;
      push_lookup.op             = OP_CPU_WRITE;
      push_lookup.release_lookup = 1'b1;
    end else begin
      push_lookup.line  = req_data[41:0];
      push_lookup.op    = req_data[45:42];
      push_lookup.slice = req_data[49:46];
      push_lookup.txn   = req_data[63:50];
    end
  end

  always_comb begin
    head_valid_next = head_valid_q;
    skid_valid_next = skid_valid_q;
    if (head_pop) begin
      head_valid_next = skid_valid_q || push;
      skid_valid_next = skid_valid_q && push;
    end else if (push) begin
      head_valid_next = 1'b1;
      skid_valid_next = head_valid_q;
    end
  end

  // Walker and port share the queue in turns when both have lookups
  assign walker_turn_next = init_done
                         && !skid_valid_next
                         && (walker_take ? walker_more : walker_valid)
                         && !(walker_turn_q && req_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q  <= 1'b0;
      skid_valid_q  <= 1'b0;
      walker_turn_q <= 1'b0;
      req_ready_q   <= 1'b0;
    end else begin
      head_valid_q  <= head_valid_next;
      skid_valid_q  <= skid_valid_next;
      walker_turn_q <= walker_turn_next;
      req_ready_q   <= init_done && !skid_valid_next && !walker_turn_next;
    end
  end

  // Data moves. The skid register takes every push, since it is only read
  // when the push found the head occupied, and so does not wait for the pop.
  always_ff @(posedge clk) begin
    if (push) begin
      skid_q <= push_lookup;
    end
    if (head_pop || !head_valid_q) begin
      head_q <= skid_valid_q ? skid_q : push_lookup;
    end
  end

  // ==========================================================================
  // Buffer releases
  // ==========================================================================

  // One release at a time, so the port stays closed until the walker finishes
  assign rel_accept    = rel_valid && rel_ready_q;
  assign rel_busy_next = (rel_busy_q || rel_accept) && !rel_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_busy_q    <= 1'b0;
      rel_pending_q <= 1'b0;
      rel_ready_q   <= 1'b0;
    end else begin
      rel_busy_q    <= rel_busy_next;
      rel_pending_q <= (rel_pending_q && !rel_take) || rel_accept;
      rel_ready_q   <= init_done && !rel_busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rel_accept) begin
      rel_q <= rel_data;
    end
  end

endmodule

// ============================================================================
// bis_response.sv    Response merge, slot credits and output buffer
// ============================================================================

module bis_response
  import bis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Pipeline response, one slot reserved at issue
  input  logic        pipe_valid,
  input  logic [39:0] pipe_data,
  input  logic        issue,
  input  logic        credit_return,
  output logic        credit_replay,
  output logic        credit_ingress,
  output logic        credit_owed,

  // Recall completion
  input  logic        completion_valid,
  input  logic [13:0] completion_txn,
  input  logic [15:0] completion_mask,
  input  logic        completion_corrected,
  input  logic        completion_replayed,
  input  logic        completion_urgent,
  input  logic        completion_urgent_q,
  output logic        completion_grant,

  // Release completion
  input  logic        release_valid,
  output logic        release_grant,

  // Response port
  output logic        rsp_valid,
  output logic [39:0] rsp_data,
  input  logic        rsp_ready,

  output logic [7:0]  push_seq_q,
  output logic [7:0]  pop_seq_q
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][39:0] buffer_q;
  logic [3:0]             write_pointer_q;
  logic [3:0]             read_pointer_q;
  logic [4:0]             count_q;
  logic [4:0]             credit_q;
  logic                   extra_free;
  logic                   idle_go;
  logic                   claim_go;
  logic                   turn_go;
  logic                   urgent_go;
  logic                   release_first;
  logic                   release_pick;
  logic                   release_turn_q;
  logic                   waiting;
  logic [2:0]             wait_q;
  logic [2:0]             wait_next;
  logic                   claim_q;
  logic                   claim_hold;
  logic [4:0]             extra_q;
  logic                   other_push;
  logic [39:0]            other_data;
  logic [3:0]             other_pointer;
  logic [1:0]             pushes;
  logic                   pop;
  logic [4:0]             credit_base;
  logic [4:0]             credit_next;
  logic [3:0]             read_pointer_plus;
  logic [39:0]            head_q;
  logic [39:0]            head_after_pop;
  logic [39:0]            head_after_hold;

  // ==========================================================================
  // Pushes
  // ==========================================================================

  // Completions have a write port of their own and normally take a cycle in
  // which the pipeline pushes nothing. Two kinds may push beside a pipeline
  // response: the RECALL_DONE of a line whose request issued in the last
  // cycle, and a completion that has waited WAIT_LIMIT cycles (the claim).
  // Either one holds the replay head and the ingress for that cycle, and the
  // gap reaches the buffer four cycles later and takes the extra entry back.
  // Extra pushes are at least six cycles apart, so a lookup finds at most
  // one extra response ahead of it, or is held once, even from the second
  // entry of the ingress. The request of an owed line issues only when its
  // RECALL_DONE can be the next extra push. Holds are taken from flops, to
  // keep the tracker state off the path to the SRAM read command.
  //
  // Pushes and an issue in one cycle take their slots from the same credit
  // count. A push that does not hold the issue needs two slots: the idle
  // push, and a claim made before the last extra push is repaid, which goes
  // only in a cycle with no pipeline response and leaves the replay head
  // free. One slot serves a claim that holds the issue, and the RECALL_DONE
  // of an issued request, beside which only an owed request may issue, and
  // that one needs three.
  localparam logic [2:0] WAIT_LIMIT = 3'd4;

  assign waiting    = completion_valid || release_valid;
  assign extra_free = pipe_valid ? extra_q == 5'd0 : !extra_q[3];
  assign urgent_go  = completion_valid && completion_urgent && credit_q != 5'd0;
  assign claim_go   = claim_q && extra_free && (claim_hold ? credit_q != 5'd0 : credit_q >= 5'd2);
  assign idle_go    = !pipe_valid && !extra_q[3] && credit_q >= 5'd2;
  assign turn_go    = !completion_urgent && (claim_go || idle_go);
  assign claim_hold = claim_q && extra_q == 5'd0;

  // RELEASE_DONE and RECALL_DONE take turns when both wait
  assign release_first    = release_valid && (!completion_valid || release_turn_q);
  assign release_pick     = release_first && !completion_urgent;
  assign release_grant    = turn_go && release_first;
  assign completion_grant = urgent_go || (turn_go && !release_first && completion_valid);
  assign other_push       = completion_grant || release_grant;

  assign credit_replay  = !claim_hold && !completion_urgent_q && credit_q != 5'd0;
  assign credit_ingress = !claim_hold && !completion_urgent_q && credit_q > 5'd1;
  assign credit_owed    = !claim_q && extra_q[3:0] == 4'd0 && credit_q > 5'd2;

  // The wait count runs while a completion waits and restarts at each push
  // in turn, so an issued request's RECALL_DONE does not restart it.
  always_comb begin
    wait_next = wait_q;
    if (!waiting || turn_go) begin
      wait_next = 3'd0;
    end else if (wait_q != WAIT_LIMIT) begin
      wait_next = wait_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q         <= '0;
      claim_q        <= 1'b0;
      extra_q        <= '0;
      release_turn_q <= 1'b0;
    end else begin
      wait_q         <= wait_next;
      claim_q        <= wait_next == WAIT_LIMIT;
      extra_q        <= {extra_q[3:0], pipe_valid && other_push};
      release_turn_q <= release_valid && !release_grant && (release_turn_q || completion_grant);
    end
  end

  always_comb begin
    if (!release_pick) begin
      other_data = {2'b00, completion_replayed, completion_corrected, 1'b0, 1'b1,
                    completion_mask, STATUS_RECALL_DONE, completion_txn};
    end else begin
      other_data = {6'd0, 16'd0, STATUS_RELEASE_DONE, 14'd0};
    end
  end

  assign other_pointer = write_pointer_q + 4'(pipe_valid);
  assign pushes        = 2'(pipe_valid) + 2'(other_push);

  // The issue arrives late from the same-line check
  assign credit_base = credit_q + 5'(pop) + 5'(credit_return) - 5'(other_push);
  assign credit_next = issue ? credit_base - 5'd1 : credit_base;

  // ==========================================================================
  // Buffer and port
  // ==========================================================================

  assign rsp_valid         = count_q != 5'd0;
  assign rsp_data          = head_q;
  assign pop               = rsp_valid && rsp_ready;
  assign read_pointer_plus = read_pointer_q + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      credit_q        <= 5'(DEPTH);
      push_seq_q      <= '0;
      pop_seq_q       <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + 4'(pushes);
      read_pointer_q  <= pop ? read_pointer_plus : read_pointer_q;
      count_q         <= count_q + 5'(pushes) - 5'(pop);
      credit_q        <= credit_next;
      push_seq_q      <= push_seq_q + 8'(pushes);
      pop_seq_q       <= pop_seq_q + 8'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_valid) begin
      buffer_q[write_pointer_q] <= pipe_data;
    end
    if (other_push) begin
      buffer_q[other_pointer] <= other_data;
    end
  end

  // Head copy, so the port is driven straight from a register. Both next
  // heads are ready before rsp_ready arrives, late in the cycle.
  always_comb begin
    head_after_pop = buffer_q[read_pointer_plus];
    if (pipe_valid && write_pointer_q == read_pointer_plus) begin
      head_after_pop = pipe_data;
    end else if (other_push && other_pointer == read_pointer_plus) begin
      head_after_pop = other_data;
    end
    head_after_hold = head_q;
    if (pipe_valid && write_pointer_q == read_pointer_q) begin
      head_after_hold = pipe_data;
    end else if (other_push && other_pointer == read_pointer_q) begin
      head_after_hold = other_data;
    end
  end

  always_ff @(posedge clk) begin
    head_q <= pop ? head_after_pop : head_after_hold;
  end

endmodule

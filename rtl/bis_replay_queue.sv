// ============================================================================
// bis_replay_queue.sv    Parked requests in arrival order
// ============================================================================

module bis_replay_queue
  import bis_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         park_valid,
  input  replay_word_t park_word,

  // Line of the entry named by the word leaving the SRAM
  output logic [5:0]   line_query_index,
  input  logic [41:0]  line_query,

  output logic         head_valid_q,
  output replay_word_t head_word_q,
  output logic [41:0]  head_line_q,
  input  logic         head_pop,

  output logic [6:0]   count_q
);

  logic [5:0]   write_pointer_q;
  logic [5:0]   read_pointer_q;
  logic [6:0]   stored_q;
  logic [6:0]   stored_next;
  logic [6:0]   count_next;
  logic         read_valid_q;
  logic         head_load;
  logic         read_enable;
  logic [63:0]  read_data;
  replay_word_t read_word;

  assign read_word        = replay_word_t'(read_data[28:0]);
  assign line_query_index = read_word.index;

  // Prefetch: SRAM word, then head register with the entry's line
  assign head_load   = read_valid_q && (!head_valid_q || head_pop);
  assign read_enable = stored_q != 7'd0 && (!read_valid_q || head_load);

  // Parks arrive late from the same-line check
  always_comb begin
    stored_next = read_enable ? stored_q - 7'd1 : stored_q;
    count_next  = head_pop ? count_q - 7'd1 : count_q;
    if (park_valid) begin
      stored_next = read_enable ? stored_q : stored_q + 7'd1;
      count_next  = head_pop ? count_q : count_q + 7'd1;
    end
  end

  bis_sram_queue u_replay_ram (
    .clk   (clk),
    .wen   (park_valid),
    .waddr (write_pointer_q),
    .wdata ({35'd0, park_word}),
    .ren   (read_enable),
    .raddr (read_pointer_q),
    .rdata (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      stored_q        <= '0;
      read_valid_q    <= 1'b0;
      head_valid_q    <= 1'b0;
      count_q         <= '0;
    end else begin
      write_pointer_q <= park_valid ? write_pointer_q + 6'd1 : write_pointer_q;
      read_pointer_q  <= read_pointer_q + 6'(read_enable);
      stored_q        <= stored_next;
      read_valid_q    <= read_enable || (read_valid_q && !head_load);
      head_valid_q    <= head_load || (head_valid_q && !head_pop);
      count_q         <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!park_valid || count_q < 7'd64 || head_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_word_q <= read_word;
      head_line_q <= line_query;
    end
  end

endmodule

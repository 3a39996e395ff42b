// ============================================================================
// bis_pkg.sv    Shared codes, words and SEC-DED functions
// ============================================================================

package bis_pkg;

  // ==========================================================================
  // Opcodes and status codes
  // ==========================================================================

  localparam logic [3:0] OP_GPU_READ          = 4'd0;
  localparam logic [3:0] OP_GPU_WRITE         = 4'd1;
  localparam logic [3:0] OP_GPU_EVICT         = 4'd2;
  localparam logic [3:0] OP_CPU_READ          = 4'd3;
  localparam logic [3:0] OP_CPU_WRITE         = 4'd4;

  localparam logic [3:0] STATUS_OK            = 4'd0;
  localparam logic [3:0] STATUS_RECALL_DONE   = 4'd1;
  localparam logic [3:0] STATUS_RELEASE_DONE  = 4'd2;
  localparam logic [3:0] STATUS_UNCORRECTABLE = 4'd3;
  localparam logic [3:0] STATUS_BAD_OPCODE    = 4'd4;

  localparam logic [2:0] STATE_VALID          = 3'd1;

  // ==========================================================================
  // Pipeline words
  // ==========================================================================

  // Lookup in flight
  typedef struct packed {
    logic [41:0] line;
    logic [3:0]  op;
    logic [3:0]  slice;
    logic [13:0] txn;
    logic        release_lookup;
    logic        replayed;
    logic [5:0]  index;
  } lookup_t;

  // Replay queue word (29 bits)
  typedef struct packed {
    logic        release_lookup;
    logic [13:0] txn;
    logic [3:0]  slice;
    logic [3:0]  op;
    logic [5:0]  index;
  } replay_word_t;

  // ==========================================================================
  // SEC-DED (64,57)
  // ==========================================================================

  // Data bit j sits at Hamming position DATA_POSITION[j]. Word bits 62:57
  // hold the six position checks and bit 63 the overall parity.
  function automatic logic [56:0][5:0] data_positions();
    logic [56:0][5:0] result;
    int unsigned      bit_index;
    result    = '0;
    bit_index = 0;
    for (int unsigned position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        result[bit_index] = 6'(position);
        bit_index         = bit_index + 1;
      end
    end
    return result;
  endfunction

  localparam logic [56:0][5:0] DATA_POSITION = data_positions();

  // Check bits
  function automatic logic [6:0] secded_check(input logic [56:0] data);
    logic [6:0] check;
    check = '0;
    for (int j = 0; j < 57; j++) begin
      for (int i = 0; i < 6; i++) begin
        if (DATA_POSITION[j][i]) begin
          check[i] = check[i] ^ data[j];
        end
      end
    end
    check[6] = ^{check[5:0], data};
    return check;
  endfunction

  // Whole codeword
  function automatic logic [63:0] secded_encode(input logic [56:0] data);
    return {secded_check(data), data};
  endfunction

  // Single-error flip vector
  function automatic logic [63:0] secded_flip(input logic [5:0] syndrome, input logic parity_error);
    logic [63:0] flip;
    for (int j = 0; j < 57; j++) begin
      flip[j] = parity_error && (syndrome == DATA_POSITION[j]);
    end
    for (int i = 0; i < 6; i++) begin
      flip[57 + i] = parity_error && (syndrome == 6'(1 << i));
    end
    flip[63] = parity_error && (syndrome == 6'd0);
    return flip;
  endfunction

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [4:0] count_ones16(input logic [15:0] value);
    logic [4:0] count;
    count = '0;
    for (int i = 0; i < 16; i++) begin
      count = count + 5'(value[i]);
    end
    return count;
  endfunction

endpackage

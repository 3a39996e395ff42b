// ============================================================================
// bis_dir_write.sv    Bank write queues, initial clear and SRAM commands
// ============================================================================

module bis_dir_write (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Write command from the decision
  input  logic                  write_valid,
  input  logic                  write_bank,
  input  logic [7:0]            write_address,
  input  logic [7:0]            write_enable,
  input  logic [7:0][63:0]      write_data,

  // Read command from issue
  input  logic [1:0]            read_bank,
  input  logic [7:0]            read_address,

  output logic [1:0]            bank_blocked,
  output logic                  init_done_q,

  // Directory SRAM pins, per bank and way
  output logic [1:0][7:0]       sram_ce,
  output logic [1:0][7:0]       sram_we,
  output logic [1:0][7:0]       sram_address,
  output logic [1:0][7:0][63:0] sram_wdata
);

  logic       init_active_q;
  logic [7:0] init_address_q;
  logic       init_write;

  assign init_write = init_active_q && rst_n;

  // ==========================================================================
  // Initial clear
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active_q  <= 1'b1;
      init_address_q <= 8'd0;
      init_done_q    <= 1'b0;
    end else if (init_active_q) begin
      init_address_q <= init_address_q + 8'd1;
      if (init_address_q == 8'hff) begin
        init_active_q <= 1'b0;
        init_done_q   <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Write queues, two commands per bank
  // ==========================================================================

  // A read takes the bank and a due write waits one edge. Reads are refused
  // while a write of the bank is past its due edge, so every write lands
  // within two edges of its arrival.
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic [1:0]            slot_valid_q;
    logic [1:0]            slot_late_q;
    logic [7:0]            slot_address [2];
    logic [7:0]            slot_enable [2];
    logic [7:0][63:0]      slot_data [2];
    logic                  write_pointer_q;
    logic                  read_pointer_q;
    logic                  load;
    logic                  write_go;
    logic [1:0]            slot_load;
    logic [7:0]            go_enable;
    logic [7:0]            bank_ce;
    logic [7:0]            bank_we;
    logic [7:0]            bank_address;
    logic [7:0][63:0]      bank_wdata;

    assign load      = write_valid && write_bank == 1'(b);
    assign slot_load = {load && write_pointer_q, load && !write_pointer_q};
    assign write_go  = !read_bank[b] && slot_valid_q[read_pointer_q];
    assign go_enable = write_go ? slot_enable[read_pointer_q] : 8'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid_q    <= '0;
        slot_late_q     <= '0;
        write_pointer_q <= 1'b0;
        read_pointer_q  <= 1'b0;
      end else begin
        for (int s = 0; s < 2; s++) begin
          if (slot_load[s]) begin
            slot_valid_q[s] <= 1'b1;
            slot_late_q[s]  <= 1'b0;
          end else if (write_go && read_pointer_q == 1'(s)) begin
            slot_valid_q[s] <= 1'b0;
            slot_late_q[s]  <= 1'b0;
          end else if (slot_valid_q[s]) begin
            slot_late_q[s]  <= 1'b1;
          end
        end
        if (load) begin
          write_pointer_q <= !write_pointer_q;
        end
        if (write_go) begin
          read_pointer_q <= !read_pointer_q;
        end
      end
    end

    // Slot payload on gated clocks
    for (genvar s = 0; s < 2; s++) begin : gen_slot
      logic             slot_clock;
      logic [7:0]       address_q;
      logic [7:0]       enable_q;
      logic [7:0][63:0] data_q;

      bis_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_load[s]),
        .test_enable (scan_en),
        .gclk        (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        address_q <= write_address;
        enable_q  <= write_enable;
        data_q    <= write_data;
      end

      assign slot_address[s] = address_q;
      assign slot_enable[s]  = enable_q;
      assign slot_data[s]    = data_q;
    end

    assign bank_blocked[b] = |(slot_valid_q & slot_late_q);

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!load || !slot_valid_q[write_pointer_q] || (write_go && read_pointer_q == write_pointer_q));
      end
    end

    // SRAM commands
    always_comb begin
      for (int w = 0; w < 8; w++) begin
        bank_ce[w]    = init_write || read_bank[b] || go_enable[w];
        bank_we[w]    = init_write || go_enable[w];
        bank_wdata[w] = init_active_q ? 64'd0 : slot_data[read_pointer_q][w];
      end
      if (init_active_q) begin
        bank_address = init_address_q;
      end else if (read_bank[b]) begin
        bank_address = read_address;
      end else begin
        bank_address = slot_address[read_pointer_q];
      end
    end

    assign sram_ce[b]      = bank_ce;
    assign sram_we[b]      = bank_we;
    assign sram_address[b] = bank_address;
    assign sram_wdata[b]   = bank_wdata;
  end

endmodule

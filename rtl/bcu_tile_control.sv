module bcu_tile_control (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        bc_reset,
  input  logic        bc_valid,
  input  logic [1:0]  bc_cmd,
  input  logic [7:0]  bc_addr,
  input  logic [31:0] bc_data,
  input  logic        st_stall,
  output logic        stall_q,

  output logic        running,
  output logic [3:0]  source_count,
  output logic [2:0]  slot_cycles,
  output logic [5:0]  target_count,
  output logic [15:0] block_count,

  output logic        constant_valid,
  output logic [5:0]  constant_index,

  input  logic        fetch_read_valid_0,
  input  logic [7:0]  fetch_read_address_0,
  input  logic        fetch_read_valid_1,
  input  logic [7:0]  fetch_read_address_1,
  output logic        bank_enable_0,
  output logic        bank_write_0,
  output logic [7:0]  bank_address_0,
  output logic        bank_enable_1,
  output logic        bank_write_1,
  output logic [7:0]  bank_address_1,
  output logic [31:0] bank_write_data,

  input  logic        buffer_write_valid,
  input  logic        buffer_write_half,
  input  logic        input_block_start,
  input  logic        input_half,
  input  logic        mac_block_start,
  input  logic        mac_block_end,
  input  logic        mac_half,
  input  logic        mac_release,
  output logic [1:0]  half_ready,
  output logic [1:0]  half_free,

  input  logic        operation_finish
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_LOAD = 2'd1;
  localparam logic [1:0] STATE_RUN = 2'd2;

  localparam logic [1:0] COMMAND_BANK_0 = 2'd0;
  localparam logic [1:0] COMMAND_BANK_1 = 2'd1;
  localparam logic [1:0] COMMAND_START = 2'd3;

  localparam logic [7:0] SOURCE_BASE = 8'd180;
  localparam logic [5:0] SOURCE_WORDS = 6'd44;

  logic        command_valid;
  logic [1:0]  command_code;
  logic [7:0]  command_address;
  logic [31:0] command_data;

  logic [1:0]  state;
  logic [5:0]  load_index;
  logic        load_read;
  logic        command_taken;
  logic        bank_command_0;
  logic        bank_command_1;
  logic [6:0]  block_writes;
  logic [6:0]  write_count [2];
  logic [1:0]  half_loading;
  logic [1:0]  half_computing;

  // free-running side
  // a command is held until the gated clock has ticked once with it, so a
  // stall that overlaps its arrival does not drop it
  always_ff @(posedge clk) begin
    if (bc_reset) begin
      stall_q <= 1'b0;
      command_valid <= 1'b0;
    end
    else begin
      stall_q <= st_stall;
      if (bc_valid) begin
        command_valid <= 1'b1;
      end
      else if (!stall_q) begin
        command_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bc_valid) begin
      command_code <= bc_cmd;
      command_address <= bc_addr;
      command_data <= bc_data;
    end
  end

  // operation state
  assign command_taken = command_valid && state == STATE_IDLE;
  assign load_read = state == STATE_LOAD;
  assign running = state == STATE_RUN;

  always_ff @(posedge gated_clk) begin
    if (bc_reset) begin
      state <= STATE_IDLE;
      load_index <= 6'd0;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          load_index <= 6'd0;
          if (command_taken && command_code == COMMAND_START) begin
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          load_index <= load_index + 6'd1;
          if (load_index == SOURCE_WORDS - 6'd1) begin
            state <= STATE_RUN;
          end
        end
        default: begin
          if (operation_finish) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (command_taken && command_code == COMMAND_START) begin
      source_count <= command_data[3:0];
      slot_cycles <= 3'((command_data[3:0] + 4'd2) >> 1);
      target_count <= command_data[13:8];
      block_count <= command_data[31:16];
      block_writes <= 7'({command_data[3:0], 3'd0} + 8'd8);
    end
  end

  // source constant load
  always_ff @(posedge gated_clk) begin
    if (bc_reset) begin
      constant_valid <= 1'b0;
    end
    else begin
      constant_valid <= load_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    constant_index <= load_index;
  end

  // bank ports
  assign bank_command_0 = command_taken && command_code == COMMAND_BANK_0;
  assign bank_command_1 = command_taken && command_code == COMMAND_BANK_1;
  assign bank_write_data = command_data;

  always_comb begin
    bank_enable_0 = 1'b0;
    bank_write_0 = 1'b0;
    bank_address_0 = fetch_read_address_0;
    if (bank_command_0) begin
      bank_enable_0 = 1'b1;
      bank_write_0 = 1'b1;
      bank_address_0 = command_address;
    end
    else if (load_read) begin
      bank_enable_0 = 1'b1;
      bank_address_0 = SOURCE_BASE + {2'd0, load_index};
    end
    else if (running) begin
      bank_enable_0 = fetch_read_valid_0;
    end
  end

  always_comb begin
    bank_enable_1 = 1'b0;
    bank_write_1 = 1'b0;
    bank_address_1 = fetch_read_address_1;
    if (bank_command_1) begin
      bank_enable_1 = 1'b1;
      bank_write_1 = 1'b1;
      bank_address_1 = command_address;
    end
    else if (running) begin
      bank_enable_1 = fetch_read_valid_1;
    end
  end

  // residue buffer halves
  // a half opens to the next block's input while the lanes still read it,
  // because that input reaches the buffer only after their last read
  always_ff @(posedge gated_clk) begin
    if (bc_reset || !running) begin
      half_loading <= 2'b00;
      half_ready <= 2'b00;
      half_computing <= 2'b00;
      write_count[0] <= 7'd0;
      write_count[1] <= 7'd0;
    end
    else begin
      for (int half = 0; half < 2; half++) begin
        if (input_block_start && input_half == half[0]) begin
          half_loading[half] <= 1'b1;
        end
        if (buffer_write_valid && buffer_write_half == half[0]) begin
          if (write_count[half] == block_writes - 7'd1) begin
            write_count[half] <= 7'd0;
            half_loading[half] <= 1'b0;
            half_ready[half] <= 1'b1;
          end
          else begin
            write_count[half] <= write_count[half] + 7'd1;
          end
        end
        if (mac_block_start && mac_half == half[0]) begin
          half_ready[half] <= 1'b0;
          half_computing[half] <= 1'b1;
        end
        if (mac_block_end && mac_half == half[0]) begin
          half_computing[half] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_free[half] = !half_loading[half] && !half_ready[half] && (!half_computing[half] || (mac_release && mac_half == half[0]));
    end
  end

  // checks start after the first reset
  bit checks_armed = 1'b0;

  always_ff @(posedge gated_clk) begin
    if (bc_reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (checks_armed && !bc_reset && running) begin
      write_while_computing: assert (!(buffer_write_valid && half_computing[buffer_write_half]))
        else $error("residue buffer half written before the lanes finished reading it");
    end
  end

  // commands arrive only while the tile is idle
  always_ff @(posedge gated_clk) begin
    if (checks_armed && !bc_reset && command_valid) begin
      command_while_busy: assert (state == STATE_IDLE)
        else $error("bc_ command while the tile is busy");
    end
  end
endmodule

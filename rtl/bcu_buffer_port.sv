module bcu_buffer_port #(
  parameter bit LANE = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  source_count,

  input  logic        result_valid,
  input  logic [1:0]  result_kind,
  input  logic [2:0]  result_index,
  input  logic [2:0]  result_slot,
  input  logic        result_parity,
  input  logic [27:0] result_value,

  input  logic        direct_valid,
  input  logic        direct_lane,
  input  logic        direct_half,
  input  logic [2:0]  direct_slot,
  input  logic [27:0] direct_data,

  input  logic        read_valid,
  input  logic        read_half,
  input  logic [7:0]  read_word,
  output logic [27:0] read_data,

  output logic        write_valid,
  output logic        write_half,
  output logic [7:0]  write_word,
  output logic [27:0] write_data,

  output logic [1:0]  chip_enable,
  output logic [1:0]  write_enable,
  output logic [1:0][7:0] address,
  output logic [31:0] macro_write_data,
  input  logic [1:0][31:0] macro_read_data
);

  localparam logic [1:0] KIND_INPUT = 2'd1;
  localparam logic [1:0] KIND_ALPHA = 2'd2;

  logic y_write;
  logic alpha_write;
  logic lane_direct;
  logic read_half_q;

  // y_i goes to lane i mod 2 at word 8 (i / 2) + c, alpha to lane k mod 2
  assign y_write = result_valid && result_kind == KIND_INPUT && result_index[0] == LANE;
  assign alpha_write = result_valid && result_kind == KIND_ALPHA && source_count[0] == LANE;
  assign lane_direct = direct_valid && direct_lane == LANE;

  always_comb begin
    write_valid = y_write || alpha_write || lane_direct;
    write_half = result_parity;
    write_word = {3'd0, result_index[2:1], result_slot};
    write_data = result_value;
    if (alpha_write) begin
      write_word = {2'd0, source_count[3:1], result_slot};
    end
    if (lane_direct) begin
      write_half = direct_half;
      write_word = {5'd0, direct_slot};
      write_data = direct_data;
    end
  end

  // macro pins, one half loading while the other is read
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      chip_enable[half] = (write_valid && write_half == half[0]) || (read_valid && read_half == half[0]);
      write_enable[half] = write_valid && write_half == half[0];
      address[half] = write_enable[half] ? write_word : read_word;
    end
  end

  assign macro_write_data = {4'd0, write_data};

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_half_q <= read_half;
    end
  end

  assign read_data = read_half_q ? macro_read_data[1][27:0] : macro_read_data[0][27:0];

  // checks start after the first reset
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      read_meets_write: assert (!(write_valid && read_valid && write_half == read_half))
        else $error("residue buffer half written and read in one cycle");
    end
  end
endmodule

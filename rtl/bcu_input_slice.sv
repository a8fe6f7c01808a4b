module bcu_input_slice (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] sp_data,
  input  logic        accepted,
  output logic [31:0] in_data,
  output logic        in_valid,
  input  logic        in_ready
);

  localparam int BODY_DEPTH = 3;

  logic [31:0] pin_data;
  logic [31:0] delayed_data;
  (* keep *) logic delayed_valid;
  logic        head_load;
  logic        head_from_body;
  logic        body_write;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [31:0] body [BODY_DEPTH];
  logic [31:0] head_data;

  // register under the pins, then one more stage to match the valid tree
  always_ff @(posedge clk) begin
    pin_data     <= sp_data;
    delayed_data <= pin_data;
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= accepted;
    end
  end

  // queue toward the tile
  bcu_queue_control #(
    .BODY_DEPTH (BODY_DEPTH)
  ) u_control (
    .clk            (clk),
    .reset          (reset),
    .push           (delayed_valid),
    .ready          (in_ready),
    .head_valid     (in_valid),
    .head_load      (head_load),
    .head_from_body (head_from_body),
    .body_write     (body_write),
    .write_pointer  (write_pointer),
    .read_pointer   (read_pointer),
    .fill           ()
  );

  always_ff @(posedge clk) begin
    if (body_write) begin
      body[write_pointer] <= delayed_data;
    end
    if (head_load) begin
      head_data <= head_from_body ? body[read_pointer] : delayed_data;
    end
  end

  assign in_data = head_data;

endmodule

module bcu_output_slice (
  input  logic        clk,
  input  logic        reset,
  input  logic        out_valid,
  input  logic [31:0] out_data,
  input  logic        ntt_ready,
  output logic [31:0] ntt_data,
  output logic        head_valid,
  output logic        st_stall
);

  localparam int BODY_DEPTH = 2;
  localparam int CAPACITY   = BODY_DEPTH + 1;

  logic        head_load;
  logic        head_from_body;
  logic        body_write;
  logic [0:0]  write_pointer;
  logic [0:0]  read_pointer;
  logic [2:0]  fill;
  logic [31:0] body [BODY_DEPTH];
  logic [31:0] head_data;
  logic        take;
  logic [2:0]  demand;
  logic        stall_next;

  bcu_queue_control #(
    .BODY_DEPTH (BODY_DEPTH)
  ) u_control (
    .clk            (clk),
    .reset          (reset),
    .push           (out_valid),
    .ready          (ntt_ready),
    .head_valid     (head_valid),
    .head_load      (head_load),
    .head_from_body (head_from_body),
    .body_write     (body_write),
    .write_pointer  (write_pointer),
    .read_pointer   (read_pointer),
    .fill           (fill)
  );

  always_ff @(posedge clk) begin
    if (body_write) begin
      body[write_pointer] <= out_data;
    end
    if (head_load) begin
      head_data <= head_from_body ? body[read_pointer] : out_data;
    end
  end

  assign ntt_data = head_data;

  // the tile registers st_stall once more, so after a rise it can still
  // deliver two residues. the stall is kept low only while the queue has room
  // for this edge's residue and two more, counting the beat that ntt_ready
  // takes now.
  assign take       = head_valid && ntt_ready;
  assign demand     = fill + {2'b00, out_valid} + {2'b00, !st_stall} + 3'd1;
  assign stall_next = take ? (demand > 3'(CAPACITY + 1)) : (demand > 3'(CAPACITY));

  always_ff @(posedge clk) begin
    if (reset) begin
      st_stall <= 1'b0;
    end else begin
      st_stall <= stall_next;
    end
  end

  // checks start after the first reset
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // slice share of the latency budget
  always_ff @(posedge clk) begin
    if (checks_armed && !reset && out_valid && (fill == 3'd0 || (fill == 3'd1 && take))) begin
      assert (head_load && !head_from_body)
        else $error("residue into an empty output slice missed the head register");
    end
  end

endmodule

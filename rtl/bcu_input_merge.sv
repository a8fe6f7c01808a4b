module bcu_input_merge (
  input  logic       clk,
  input  logic       reset,
  input  logic       core_alive,
  input  logic       sp_valid,
  output logic       sp_ready,
  input  logic [7:0] in_ready,
  input  logic       input_none,
  input  logic       input_last,
  output logic       accepted,
  output logic       common_valid
);

  localparam int DEPTH = 4;

  logic       transfer;
  logic       ready_held;
  (* keep *) logic delayed_valid;
  logic       common_take;
  logic [2:0] common_fill;
  logic [3:0] demand;
  logic       room;
  logic       open_next;

  assign transfer = sp_valid && sp_ready;

  // Each half of the strip is gathered on its own side and joined at the middle. Kept
  // apart, synthesis would chain the halves and the placer would route the west tiles'
  // bits out to the east and back.
  (* keep *) logic west_ready;
  (* keep *) logic east_ready;
  logic            all_ready;

  assign west_ready = &in_ready[3:0];
  assign east_ready = &in_ready[7:4];
  assign all_ready  = west_ready && east_ready;

  // sp_valid register at the pin
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
    end else begin
      accepted <= transfer;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= accepted;
    end
  end

  // copy of the slices' queue state, which the lockstep tiles keep equal
  bcu_queue_control #(
    .BODY_DEPTH (DEPTH - 1)
  ) u_common (
    .clk            (clk),
    .reset          (reset),
    .push           (delayed_valid),
    .ready          (all_ready),
    .head_valid     (common_valid),
    .head_load      (),
    .head_from_body (),
    .body_write     (),
    .write_pointer  (),
    .read_pointer   (),
    .fill           (common_fill)
  );

  // room for every beat that can still arrive, assuming one at this edge
  assign common_take = common_valid && all_ready;
  assign demand      = {3'b000, ready_held} + {3'b000, accepted} + {3'b000, delayed_valid}
                     + {1'b0, common_fill} + 4'd1;
  assign room        = common_take ? (demand <= 4'(DEPTH + 1)) : (demand <= 4'(DEPTH));

  // close exactly at the last beat of the operation
  assign open_next = !input_none && !(input_last && transfer);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_held <= 1'b0;
    end else begin
      ready_held <= room && open_next;
    end
  end

  assign sp_ready = ready_held && core_alive;

endmodule

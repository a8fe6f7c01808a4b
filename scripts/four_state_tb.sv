`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF_PERIOD = 0.5;
  localparam real PORT_HALF_PERIOD = 2.5;
  localparam real PORT_PHASE = 0.3;

  // minimum reset lengths, rst_n for 8 reg_clk cycles since that is longer than 32 clk cycles
  localparam real PORT_RESET_LOW = 20.2;
  localparam real CORE_RESET_LOW = 40.2;

  logic         clk;
  logic         rst_n;
  logic [255:0] sp_data;
  logic         sp_valid;
  logic         sp_ready;
  logic [255:0] ntt_data;
  logic         ntt_valid;
  logic         ntt_ready;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  int    cycles;
  int    samples;
  int    unknown_samples;
  int    scan_out_samples;
  int    ntt_data_samples;
  int    reg_rdata_samples;
  int    accesses;
  bit    checking;
  string read_values;

  bcu_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .sp_data   (sp_data),
    .sp_valid  (sp_valid),
    .sp_ready  (sp_ready),
    .ntt_data  (ntt_data),
    .ntt_valid (ntt_valid),
    .ntt_ready (ntt_ready),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clocks from time zero
  initial begin
    clk = 1'b0;
    forever #(CORE_HALF_PERIOD) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(PORT_PHASE);
    forever #(PORT_HALF_PERIOD) reg_clk = ~reg_clk;
  end

  // idle inputs, data and unused fields left unknown
  initial begin
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    sp_data   = 'x;
    sp_valid  = 1'b0;
    ntt_ready = 1'b1;
    reg_req   = 1'b0;
    reg_write = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
    scan_en   = 1'b0;
    scan_in   = 'x;
  end

  // both resets at their minimum length
  initial begin
    #(PORT_RESET_LOW) reg_rst_n = 1'b1;
  end

  initial begin
    #(CORE_RESET_LOW) rst_n = 1'b1;
    checking = 1'b1;
  end

  function automatic int unknown_bits(input logic [255:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic report_unknown(input string name, input string value);
    if (unknown_samples < 10) begin
      $display("unknown %s = %s at %0.1f ns", name, value, $realtime);
    end
  endtask

  // sample in the middle of every core cycle once the resets are released
  // Scan and data outputs are only counted, because flops without reset may drive them.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ((^{sp_ready, ntt_valid, reg_ack, reg_err}) === 1'bx) begin
        if ((^sp_ready) === 1'bx) report_unknown("sp_ready", $sformatf("%b", sp_ready));
        if ((^ntt_valid) === 1'bx) report_unknown("ntt_valid", $sformatf("%b", ntt_valid));
        if ((^reg_ack) === 1'bx) report_unknown("reg_ack", $sformatf("%b", reg_ack));
        if ((^reg_err) === 1'bx) report_unknown("reg_err", $sformatf("%b", reg_err));
        unknown_samples++;
      end
      if ((^scan_out) === 1'bx) scan_out_samples++;
      if ((^ntt_data) === 1'bx) ntt_data_samples++;
      if ((^reg_rdata) === 1'bx) reg_rdata_samples++;
    end
  end

  task automatic read_register(input logic [15:0] address);
    int waited = 0;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr  = address;
    reg_req   = 1'b1;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack === 1'b1) begin
      accesses++;
      read_values = {read_values, $sformatf(" %04h:%h/%b", address, reg_rdata, reg_err)};
    end
    reg_req   = 1'b0;
    reg_write = 1'bx;
    reg_addr  = 'x;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  // two reads through the port crossing, then idle to the end
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 300;
    end
    #(CORE_RESET_LOW);
    repeat (20) @(posedge clk);
    read_register(16'h0000);
    read_register(16'h0004);
    wait (samples >= cycles);
    $display("summary samples %0d unknown %0d accesses %0d", samples, unknown_samples, accesses);
    $display("observed scan_out %0d %0d 10 ntt_data %0d %0d 256 reg_rdata %0d %0d 32",
             scan_out_samples, unknown_bits(scan_out, 10), ntt_data_samples, unknown_bits(ntt_data, 256),
             reg_rdata_samples, unknown_bits(reg_rdata, 32));
    $display("final sp_ready %b ntt_valid %b reg_ack %b reg_err %b scan_out %b reads%s",
             sp_ready, ntt_valid, reg_ack, reg_err, scan_out, read_values);
    $finish;
  end

endmodule

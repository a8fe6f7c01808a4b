module bcu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_OPERATION = 16'h0001;
  localparam logic [15:0] ADDR_BLOCKS = 16'h0002;
  localparam logic [15:0] ADDR_CONTROL = 16'h0003;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_ERROR = 16'h0005;
  localparam logic [15:0] ADDR_TILE_CONFIG = 16'h0100;
  localparam logic [15:0] ADDR_BANK0 = 16'h0200;
  localparam logic [15:0] ADDR_BANK1 = 16'h0300;

  localparam logic [31:0] ID_VALUE = 32'h4243_5501;
  localparam logic [31:0] OPERATION_RESET = 32'h0000_0101;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] WRITE_BUSY = 32'h1;
  localparam logic [31:0] START_BUSY = 32'h2;
  localparam logic [31:0] BAD_ACCESS = 32'h4;
  localparam logic [31:0] BAD_VALUE = 32'h8;

  localparam int CASE_BEATS = 4096;
  localparam int CASE_WRITES = 1024;
  localparam int MAX_BLOCKS = 64;
  localparam int REG_EDGE_LIMIT = 400;
  localparam int LATENCY_LIMIT = 100;
  localparam int ERROR_LIMIT = 200;

  localparam int PATTERN_VALID = 0;
  localparam int PATTERN_READY = 1;
  localparam int PATTERN_HIGH = 0;
  localparam int PATTERN_RANDOM = 1;
  localparam int PATTERN_RUNS = 2;
  localparam int PATTERN_LOW = 3;

  localparam int ANSWER_BEFORE = 0;
  localparam int ANSWER_AFTER = 1;
  localparam int ANSWER_REFUSED = 2;

  string test_name = "workload";
  string case_name = "";
  string loaded_name = "";
  bit long_pass = 1'b0;
  int seed = 1;
  real clk_period = 1.0;
  real reg_half = 2.5;
  real reg_period = 5.0;
  real reg_phase = 1.0;
  real watchdog_ns = 1.0e6;
  bit clocks_on = 1'b0;
  bit checks_on = 1'b0;
  bit port_checks_on = 1'b0;
  bit finished = 1'b0;
  int errors = 0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [255:0] sp_data = '0;
  logic sp_valid = 1'b0;
  logic sp_ready;
  logic [255:0] ntt_data;
  logic ntt_valid;
  logic ntt_ready = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_err;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  bcu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sp_data(sp_data),
    .sp_valid(sp_valid),
    .sp_ready(sp_ready),
    .ntt_data(ntt_data),
    .ntt_valid(ntt_valid),
    .ntt_ready(ntt_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reporting
  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // the simulation ends with this time step, so the caller must not go on
  task automatic fatal(input string message);
    fail(message);
    finish_run();
    forever #1000;
  endtask

  // random numbers
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * (real'(random32()) / 4294967296.0);
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int word = 0; word < 8; word++) beat[32*word +: 32] = random32();
    return beat;
  endfunction

  // clocks
  always begin
    wait (clocks_on);
    #(clk_period / 2.0);
    clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #(reg_phase);
    forever begin
      reg_clk = 1'b1;
      #(reg_half);
      reg_clk = 1'b0;
      #(reg_half);
    end
  end

  initial begin
    #1;
    #(watchdog_ns - 1.0);
    fatal($sformatf("watchdog: test %s did not finish within %0.0f ns", test_name, watchdog_ns));
  end

  always @(posedge clk) begin
    if (errors > ERROR_LIMIT) fatal("too many errors");
  end

  // case files
  logic [31:0] case_meta [0:8];
  logic [47:0] case_writes [0:CASE_WRITES-1];
  logic [255:0] case_in [0:CASE_BEATS-1];
  logic [255:0] case_out [0:CASE_BEATS-1];
  int case_k = 1;
  int case_nt = 1;
  int case_blocks = 1;
  int case_write_count = 0;
  logic [31:0] case_operation = '0;
  logic [31:0] case_block_count = '0;

  function automatic int slot_cycles(input int k);
    return (k + 2) / 2;
  endfunction

  function automatic int mac_bound(input int k, input int nt);
    return 8 * nt * slot_cycles(k);
  endfunction

  function automatic int input_bound(input int k);
    return 8 * (k + 1);
  endfunction

  function automatic int reducer_bound(input int k, input int nt);
    return (k == 1) ? 8 * nt : 8 * (nt + k + 1);
  endfunction

  function automatic int period_bound(input int k, input int nt);
    int bound;
    bound = mac_bound(k, nt);
    if (input_bound(k) > bound) bound = input_bound(k);
    if (reducer_bound(k, nt) > bound) bound = reducer_bound(k, nt);
    return bound;
  endfunction

  function automatic bit residues_clean(input logic [255:0] beat);
    for (int word = 0; word < 8; word++) begin
      if (beat[32*word+28 +: 4] !== 4'h0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_file(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) fatal($sformatf("cannot open %s", path));
    $fclose(descriptor);
  endtask

  task automatic load_case(input string name);
    string base;
    int in_count;
    int out_count;
    base = {"tests/cases/", name};
    loaded_name = name;
    check_file({base, ".meta.hex"});
    check_file({base, ".regs.hex"});
    check_file({base, ".in.hex"});
    check_file({base, ".out.hex"});
    for (int i = 0; i < 9; i++) case_meta[i] = '1;
    for (int i = 0; i < CASE_WRITES; i++) case_writes[i] = '1;
    for (int i = 0; i < CASE_BEATS; i++) begin
      case_in[i] = '1;
      case_out[i] = '1;
    end
    $readmemh({base, ".meta.hex"}, case_meta);
    $readmemh({base, ".regs.hex"}, case_writes);
    $readmemh({base, ".in.hex"}, case_in);
    $readmemh({base, ".out.hex"}, case_out);

    // header against the interface's rules
    if (case_meta[7] === '1 || case_meta[8] !== '1) fatal($sformatf("%s.meta.hex must hold exactly 8 words", name));
    case_k = int'(case_meta[0]);
    case_nt = int'(case_meta[1]);
    case_blocks = int'(case_meta[2]);
    case_write_count = int'(case_meta[3]);
    in_count = int'(case_meta[5]);
    out_count = int'(case_meta[6]);
    if (case_k < 1 || case_k > 8 || case_nt < 1 || case_nt > 36) fatal($sformatf("%s: k %0d or n_t %0d out of range", name, case_k, case_nt));
    if (case_blocks < 1 || case_blocks > MAX_BLOCKS) fatal($sformatf("%s: %0d blocks, the bench holds at most %0d", name, case_blocks, MAX_BLOCKS));
    if (case_meta[4] != 0) fatal($sformatf("%s sets ROUND, which the base revision does not implement", name));
    if (in_count != case_blocks * 8 * (case_k + 1)) fatal($sformatf("%s: %0d input beats, expected %0d", name, in_count, case_blocks * 8 * (case_k + 1)));
    if (out_count != case_blocks * 8 * case_nt) fatal($sformatf("%s: %0d output beats, expected %0d", name, out_count, case_blocks * 8 * case_nt));
    if (in_count >= CASE_BEATS || out_count >= CASE_BEATS) fatal($sformatf("%s: too many beats for the bench", name));
    if (int'(case_meta[7]) != period_bound(case_k, case_nt)) fatal($sformatf("%s: period bound %0d, the interface gives %0d", name, case_meta[7], period_bound(case_k, case_nt)));
    if (case_write_count < 3 || case_write_count >= CASE_WRITES) fatal($sformatf("%s: %0d register writes", name, case_write_count));

    // every line present, and nothing beyond
    if (case_writes[case_write_count-1] === '1 || case_writes[case_write_count] !== '1) fatal($sformatf("%s.regs.hex does not hold %0d writes", name, case_write_count));
    if (case_in[in_count-1] === '1 || case_in[in_count] !== '1) fatal($sformatf("%s.in.hex does not hold %0d beats", name, in_count));
    if (case_out[out_count-1] === '1 || case_out[out_count] !== '1) fatal($sformatf("%s.out.hex does not hold %0d beats", name, out_count));
    for (int i = 0; i < in_count; i++) begin
      if (!residues_clean(case_in[i])) fatal($sformatf("%s input beat %0d has a residue with bits 31:28 set", name, i));
    end
    for (int i = 0; i < out_count; i++) begin
      if (!residues_clean(case_out[i])) fatal($sformatf("%s output beat %0d has a residue with bits 31:28 set", name, i));
    end

    // operation registers in the write list
    case_operation = '0;
    case_block_count = '0;
    for (int i = 0; i < case_write_count; i++) begin
      if (case_writes[i][47:32] == ADDR_OPERATION) case_operation = case_writes[i][31:0];
      if (case_writes[i][47:32] == ADDR_BLOCKS) case_block_count = case_writes[i][31:0];
    end
    if (case_operation != {18'h0, 6'(case_nt), 4'h0, 4'(case_k)}) fatal($sformatf("%s: OPERATION write %08h does not match k %0d, n_t %0d", name, case_operation, case_k, case_nt));
    if (case_block_count != 32'(case_blocks)) fatal($sformatf("%s: BLOCKS write %08h does not match %0d blocks", name, case_block_count, case_blocks));
    $display("case %s: k %0d, n_t %0d, %0d blocks, %0d writes, %0d input and %0d output beats, period bound %0d",
             name, case_k, case_nt, case_blocks, case_write_count, in_count, out_count, period_bound(case_k, case_nt));
  endtask

  // bus stimulus patterns
  int pattern_mode [0:1] = '{PATTERN_HIGH, PATTERN_HIGH};
  int pattern_percent [0:1] = '{100, 100};
  int pattern_low_min [0:1] = '{1, 1};
  int pattern_low_max [0:1] = '{1, 1};
  int pattern_high_min [0:1] = '{1, 1};
  int pattern_high_max [0:1] = '{1, 1};
  int pattern_left [0:1] = '{0, 0};
  bit pattern_level [0:1] = '{1'b0, 1'b0};

  task automatic set_pattern(input int id, input int mode, input int percent, input int low_min, input int low_max, input int high_min, input int high_max);
    pattern_mode[id] = mode;
    pattern_percent[id] = percent;
    pattern_low_min[id] = low_min;
    pattern_low_max[id] = low_max;
    pattern_high_min[id] = high_min;
    pattern_high_max[id] = high_max;
    pattern_left[id] = 0;
  endtask

  task automatic buses_free();
    set_pattern(PATTERN_VALID, PATTERN_HIGH, 100, 1, 1, 1, 1);
    set_pattern(PATTERN_READY, PATTERN_HIGH, 100, 1, 1, 1, 1);
  endtask

  function automatic bit pattern_next(input int id);
    case (pattern_mode[id])
      PATTERN_HIGH: return 1'b1;
      PATTERN_LOW: return 1'b0;
      PATTERN_RANDOM: return random_below(100) < pattern_percent[id];
      default: begin
        if (pattern_left[id] <= 0) begin
          pattern_level[id] = !pattern_level[id];
          if (pattern_level[id]) begin
            pattern_left[id] = random_range(pattern_high_min[id], pattern_high_max[id]);
          end else begin
            pattern_left[id] = random_range(pattern_low_min[id], pattern_low_max[id]);
          end
        end
        pattern_left[id]--;
        return pattern_level[id];
      end
    endcase
  endfunction

  // operation scoreboard
  bit op_armed = 1'b0;
  bit op_open = 1'b0;
  bit hold_last = 1'b0;
  int op_k = 1;
  int op_nt = 1;
  int op_blocks = 1;
  int in_ptr = 0;
  int out_ptr = 0;
  int in_total = 0;
  int out_total = 0;
  int drive_index = -1;
  int unsigned cycle = 0;
  int unsigned first_in_cycle = 0;
  int unsigned block_in_cycle = 0;
  int unsigned last_out_cycle = 0;
  int unsigned block_first [0:MAX_BLOCKS-1] = '{default: 0};
  real first_in_time = 0.0;
  real last_out_time = 0.0;
  int stall_run = 0;
  int stall_input = 0;
  int burst_left = 0;
  int bursts_checked = 0;

  // clk edge sample
  real clk_rise_time = 0.0;
  logic s_rst_n = 1'b1;
  logic s_sp_valid = 1'b0;
  logic s_sp_ready = 1'b0;
  logic s_ntt_valid = 1'b0;
  logic s_ntt_ready = 1'b0;
  logic [255:0] s_ntt_data = '0;
  bit s_op_armed = 1'b0;
  bit s_op_open = 1'b0;
  logic p_rst_n = 1'b1;
  logic p_ntt_valid = 1'b0;
  logic p_ntt_ready = 1'b0;
  logic [255:0] p_ntt_data = '0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    s_rst_n = rst_n;
    s_sp_valid = sp_valid;
    s_sp_ready = sp_ready;
    s_ntt_valid = ntt_valid;
    s_ntt_ready = ntt_ready;
    s_ntt_data = ntt_data;
    s_op_armed = op_armed;
    s_op_open = op_open;
  end

  task automatic check_output_beat();
    logic [255:0] expected;
    int block;
    int target;
    int word_count;
    int first_word;
    expected = case_out[out_ptr];
    if (s_ntt_data === expected) return;
    word_count = 0;
    first_word = 0;
    for (int word = 7; word >= 0; word--) begin
      if (s_ntt_data[32*word +: 32] !== expected[32*word +: 32]) begin
        word_count++;
        first_word = word;
      end
    end
    block = out_ptr / (8 * op_nt);
    target = (out_ptr % (8 * op_nt)) / 8;
    fail($sformatf("output beat %0d (block %0d, target %0d, beat %0d): word %0d is %08h, expected %08h (%0d of 8 words differ)",
                   out_ptr, block, target, out_ptr % 8, first_word, s_ntt_data[32*first_word +: 32], expected[32*first_word +: 32], word_count));
  endtask

  task automatic bus_step();
    bit input_due;
    bit output_due;
    cycle++;
    if (checks_on) begin
      input_due = s_op_armed && in_ptr < in_total;
      output_due = s_op_armed && out_ptr < out_total;
      if ($isunknown({s_sp_ready, s_ntt_valid})) fail("sp_ready or ntt_valid unknown after reset");
      if (!s_rst_n && s_sp_ready) fail("sp_ready high at a clk edge while rst_n is low");
      if (!s_rst_n && s_ntt_valid) fail("ntt_valid high at a clk edge while rst_n is low");
      if (s_rst_n && s_sp_ready && !input_due && !(s_op_armed && s_op_open)) fail($sformatf("sp_ready high with no input beat due (operation %s, %0d of %0d beats taken)", s_op_armed ? "running" : "not started or reset", in_ptr, in_total));
      if (s_rst_n && s_ntt_valid && !output_due) fail($sformatf("ntt_valid high with no output beat due (operation %s, %0d of %0d beats taken)", s_op_armed ? "running" : "not started or reset", out_ptr, out_total));
      if (p_rst_n && s_rst_n && p_ntt_valid && !p_ntt_ready && !(s_ntt_valid && s_ntt_data === p_ntt_data)) begin
        fail($sformatf("output beat %0d: ntt_valid or ntt_data changed before the beat was taken", out_ptr));
      end

      // input transfer
      if (s_sp_valid && s_sp_ready && s_rst_n && input_due) begin
        if (drive_index != in_ptr) begin
          fail($sformatf("input transfer of a beat that was not offered in order (offered %0d, next %0d)", drive_index, in_ptr));
        end else begin
          if (in_ptr == 0) begin
            first_in_cycle = cycle;
            first_in_time = clk_rise_time;
          end
          in_ptr++;
          if (in_ptr == 8 * (op_k + 1)) block_in_cycle = cycle;
        end
      end

      // once ntt_ready returns after a long stall, beats whose input was in before the stall leave one a cycle
      if (burst_left > 0) begin
        if (s_ntt_ready && s_rst_n && output_due && !s_ntt_valid) begin
          fail($sformatf("output beat %0d: ntt_valid low with ntt_ready high right after a long stall", out_ptr));
          burst_left = 0;
        end else if (!s_ntt_ready || !output_due) begin
          burst_left = 0;
        end else begin
          burst_left--;
          if (burst_left == 0) bursts_checked++;
        end
      end
      if (s_rst_n && s_ntt_valid && !s_ntt_ready) begin
        if (stall_run == 0) stall_input = in_ptr;
        stall_run++;
      end else if (s_ntt_valid && s_ntt_ready) begin
        if (stall_run >= 200 && out_total - out_ptr > 3 &&
            stall_input >= 8 * (op_k + 1) * ((out_ptr + 2) / (8 * op_nt) + 1)) burst_left = 2;
        stall_run = 0;
      end else begin
        stall_run = 0;
      end

      // output transfer
      if (s_ntt_valid && s_ntt_ready && s_rst_n && output_due) begin
        check_output_beat();
        if (out_ptr % (8 * op_nt) == 0) block_first[out_ptr / (8 * op_nt)] = cycle;
        out_ptr++;
        last_out_cycle = cycle;
        last_out_time = clk_rise_time;
      end
    end
    p_rst_n = s_rst_n;
    p_ntt_valid = s_ntt_valid;
    p_ntt_ready = s_ntt_ready;
    p_ntt_data = s_ntt_data;

    // next beat offered
    if (in_ptr < in_total && pattern_next(PATTERN_VALID)) begin
      sp_valid = 1'b1;
      sp_data = case_in[in_ptr];
      drive_index = in_ptr;
    end else if (in_ptr >= in_total && !op_open && random_below(4) != 0) begin
      sp_valid = 1'b1;
      sp_data = random_beat();
      drive_index = -1;
    end else begin
      sp_valid = 1'b0;
      sp_data = random_beat();
      drive_index = -1;
    end
    scan_in = 10'(random32());
    if (hold_last && out_ptr == out_total - 1) begin
      ntt_ready = 1'b0;
    end else begin
      ntt_ready = pattern_next(PATTERN_READY);
    end
  endtask

  always begin
    @(posedge clk);
    #(clk_period * random_real(0.05, 0.45));
    bus_step();
  end

  // register port edge sample
  int unsigned reg_edge_index = 0;
  int unsigned core_rise_index = 0;
  real core_window_end = -1.0e9;
  real reg_edge_time [0:3] = '{0.0, 0.0, 0.0, 0.0};
  real reg_rise_time = 0.0;
  logic r_ack = 1'b0;
  logic r_err = 1'b0;
  logic [31:0] r_rdata = '0;
  logic r_rst = 1'b1;
  logic r_req = 1'b0;
  logic q_ack = 1'b0;
  logic q_err = 1'b0;
  logic [31:0] q_rdata = '0;
  logic q_rst = 1'b1;
  logic q_req = 1'b0;
  bit request_open = 1'b0;
  int port_power_edges = 0;

  always @(posedge reg_clk) begin
    reg_edge_index++;
    reg_edge_time[reg_edge_index % 4] = $realtime;
    if (reg_edge_index == core_rise_index + 3) core_window_end = $realtime;
    reg_rise_time = $realtime;
    r_ack = reg_ack;
    r_err = reg_err;
    r_rdata = reg_rdata;
    r_rst = reg_rst_n;
    r_req = reg_req;
    if (port_checks_on) begin
      if ($isunknown({r_ack, r_err})) fail("reg_ack or reg_err unknown after reset");
      if (!r_rst && (r_ack || r_err || r_rdata != 0)) begin
        if (q_rst) begin
          fail($sformatf("reg_ack %0d, reg_err %0d, reg_rdata %08h in the first reg_clk cycle after reg_rst_n fell (0 while reg_rst_n is low)", r_ack, r_err, r_rdata));
        end else begin
          fail($sformatf("reg_ack %0d, reg_err %0d, reg_rdata %08h while reg_rst_n is low", r_ack, r_err, r_rdata));
        end
      end
      if (r_rst && !r_ack && (r_err || r_rdata != 0)) fail($sformatf("reg_err %0d, reg_rdata %08h while reg_ack is low", r_err, r_rdata));
      if (r_ack && !q_ack) begin
        if (!q_rst) begin
          fail("reg_ack rose while reg_rst_n was low");
        end else if (!request_open) begin
          fail("reg_ack rose with no request open (a second or unrequested acknowledge)");
        end
        request_open = 1'b0;
      end
      if (!r_ack && q_ack && q_req && q_rst && r_rst) fail("reg_ack fell while reg_req was high");
      if (r_ack && q_ack && r_rst && q_rst && (r_rdata !== q_rdata || r_err !== q_err)) fail("reg_rdata or reg_err changed while reg_ack was high");
    end
    if (r_req && !q_req) request_open = 1'b1;
    if (!r_req) request_open = 1'b0;
    q_ack = r_ack;
    q_err = r_err;
    q_rdata = r_rdata;
    q_rst = r_rst;
    q_req = r_req;
  end

  // safe moments for asynchronous reset edges
  function automatic bit clear_of_edges();
    real now;
    now = $realtime;
    if (now - clk_rise_time < 0.03 || clk_rise_time + clk_period - now < 0.03) return 1'b0;
    if (now - reg_rise_time < 0.03 || reg_rise_time + reg_period - now < 0.03) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_safe();
    while (!clear_of_edges()) #0.011;
  endtask

  function automatic real core_reset_min();
    return (32.0 * clk_period > 8.0 * reg_period) ? 32.0 * clk_period : 8.0 * reg_period;
  endfunction

  function automatic real port_reset_min();
    return 4.0 * reg_period;
  endfunction

  // Assertions stay off from power-up until the first core reset of the
  // minimum length has ended. The tiles' own checks arm at the first edge
  // with bc_reset high, and that flop's value at power-up is arbitrary.
  bit assertions_on = 1'b0;

  initial $assertoff;

  // resets
  real core_fall_time = -1.0e9;
  real core_rise_time = -1.0e9;
  int unsigned core_fall_index = 0;
  bit port_abandon = 1'b0;
  int port_resets_acknowledged = 0;

  task automatic core_reset(input real low_time);
    real fall;
    wait_safe();
    rst_n = 1'b0;
    fall = $realtime;
    core_fall_time = fall;
    core_rise_time = 1.0e9;
    core_window_end = 1.0e9;
    core_rise_index = '1 - 8;
    core_fall_index = reg_edge_index;
    op_armed = 1'b0;
    op_open = 1'b0;
    checks_on = 1'b1;
    #(low_time);
    wait_safe();
    rst_n = 1'b1;
    core_rise_time = $realtime;
    core_rise_index = reg_edge_index;
    if (core_rise_time - fall < core_reset_min() - 0.001) begin
      fail("bench: core reset shorter than its minimum");
    end else if (!assertions_on) begin
      assertions_on = 1'b1;
      $asserton;
    end
  endtask

  task automatic port_reset(input real low_time);
    wait_safe();
    reg_rst_n = 1'b0;
    if (reg_ack) port_resets_acknowledged++;
    if (reg_req) port_abandon = 1'b1;
    reg_req = 1'b0;
    #(low_time);
    wait_safe();
    reg_rst_n = 1'b1;
  endtask

  task automatic forget_reset();
    core_fall_time = 1.0e12;
    core_rise_time = -1.0e9;
    core_window_end = -1.0e9;
  endtask

  task automatic wait_core_out();
    real ready_time;
    ready_time = core_rise_time + 30.0;
    if ($realtime < ready_time) #(ready_time - $realtime);
  endtask

  // register requester
  bit reg_fast = 1'b0;
  real last_raise_time = 0.0;
  real last_ack_time = 0.0;
  int unsigned last_ack_index = 0;

  bit reg_late = 1'b0;

  function automatic real reg_input_delay();
    if (reg_late && random_below(2) == 0) return 2.25;
    return random_real(0.02, 2.25);
  endfunction

  task automatic reg_scramble();
    reg_write = random_below(2) == 1;
    reg_addr = 16'(random32());
    reg_wdata = random32();
  endtask

  function automatic bit ack_seen();
    return reg_fast ? reg_ack : r_ack;
  endfunction

  // raises one request and waits for its answer; answered is 0 when reg_rst_n abandoned it
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input bit immediate, input bit arms,
                            output logic [31:0] rdata, output bit err, output bit answered);
    int edges;
    rdata = '0;
    err = 1'b0;
    answered = 1'b0;
    reg_fast = random_below(2) == 1;

    // previous acknowledge gone, port out of reset
    edges = 0;
    if (!(immediate && reg_rst_n && !reg_ack && !r_ack)) begin
      forever begin
        @(posedge reg_clk);
        #0.01;
        if (!ack_seen() && reg_rst_n) begin
          #(reg_input_delay() - 0.01);
          if (reg_rst_n) break;
        end
        edges++;
        if (edges > REG_EDGE_LIMIT) fatal($sformatf("reg_ack did not fall within %0d reg_clk cycles", REG_EDGE_LIMIT));
      end
    end

    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    port_abandon = 1'b0;
    last_raise_time = $realtime;
    if (arms) begin
      in_ptr = 0;
      out_ptr = 0;
      op_armed = 1'b1;
    end

    edges = 0;
    forever begin
      @(posedge reg_clk);
      #0.01;
      if (port_abandon) begin
        reg_scramble();
        return;
      end
      if (ack_seen()) break;
      edges++;
      if (edges > REG_EDGE_LIMIT) fatal($sformatf("no reg_ack within %0d reg_clk cycles for a %s of %04h", REG_EDGE_LIMIT, write ? "write" : "read", addr));
    end
    rdata = reg_fast ? reg_rdata : r_rdata;
    err = reg_fast ? reg_err : r_err;
    last_ack_index = reg_fast ? reg_edge_index : reg_edge_index - 1;
    last_ack_time = reg_edge_time[last_ack_index % 4];
    answered = 1'b1;
    #(reg_input_delay() - 0.01);
    if (reg_req) begin
      reg_req = 1'b0;
      reg_scramble();
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata, output bit err);
    bit answered;
    reg_access(1'b0, addr, random32(), 1'b0, 1'b0, rdata, err, answered);
  endtask

  task automatic reg_write_value(input logic [15:0] addr, input logic [31:0] wdata, output bit err);
    logic [31:0] rdata;
    bit answered;
    reg_access(1'b1, addr, wdata, 1'b0, 1'b0, rdata, err, answered);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input string label);
    logic [31:0] rdata;
    bit err;
    reg_read(addr, rdata, err);
    if (err) fail($sformatf("%s: read of %04h refused (reg_err)", label, addr));
    else if (rdata !== value) fail($sformatf("%s: read of %04h gave %08h, expected %08h", label, addr, rdata, value));
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input bit refused, input string label);
    bit err;
    reg_write_value(addr, value, err);
    if (err !== refused) fail($sformatf("%s: write of %08h to %04h gave reg_err %0d, expected %0d", label, value, addr, err, refused));
  endtask

  task automatic expect_refused_read(input logic [15:0] addr, input string label);
    logic [31:0] rdata;
    bit err;
    reg_read(addr, rdata, err);
    if (!err || rdata !== '0) fail($sformatf("%s: read of %04h gave reg_err %0d, rdata %08h, expected reg_err 1 and 0", label, addr, err, rdata));
  endtask

  task automatic read_status(output logic [31:0] status);
    bit err;
    reg_read(ADDR_STATUS, status, err);
    if (err) fail("STATUS read refused");
    if (status[31:2] != 0 || status[1:0] == 2'b11) fail($sformatf("STATUS read %08h (BUSY and DONE never both set, reserved bits 0)", status));
  endtask

  task automatic expect_status(input logic [31:0] value, input string label);
    logic [31:0] status;
    read_status(status);
    if (status !== value) fail($sformatf("%s: STATUS %08h, expected %08h", label, status, value));
  endtask

  task automatic check_reset_values(input string label);
    expect_read(ADDR_ID, ID_VALUE, label);
    expect_read(ADDR_OPERATION, OPERATION_RESET, label);
    expect_read(ADDR_BLOCKS, 32'h1, label);
    expect_read(ADDR_CONTROL, 32'h0, label);
    expect_read(ADDR_STATUS, 32'h0, label);
    expect_read(ADDR_ERROR, 32'h0, label);
  endtask

  // answer of the last access against the last core reset
  bit answer_late = 1'b0;

  task automatic check_reset_answer(input string label, input bit is_read, input logic [31:0] before_value, input logic [31:0] after_value,
                                    input logic [31:0] rdata, input bit err, output int kind);
    int unsigned edges;
    bit may_refuse;
    bit must_refuse;
    bit after_state;
    may_refuse = 1'b0;
    must_refuse = 1'b0;
    after_state = 1'b0;
    answer_late = last_raise_time >= core_window_end;
    if (core_fall_time > last_ack_time) begin
      after_state = 1'b0;
    end else if (last_raise_time >= core_window_end) begin
      after_state = 1'b1;
    end else if (last_raise_time >= core_rise_time) begin
      after_state = 1'b1;
      may_refuse = 1'b1;
    end else if (last_raise_time >= core_fall_time) begin
      must_refuse = 1'b1;
    end else begin
      edges = last_ack_index - core_fall_index;
      if (edges > 3) must_refuse = 1'b1;
    end

    if (must_refuse || (may_refuse && err)) begin
      kind = ANSWER_REFUSED;
      if (!err || rdata !== '0) begin
        fail($sformatf("%s: request raised at %0.3f ns, rst_n low %0.3f to %0.3f ns, answered at %0.3f ns with reg_err %0d, rdata %08h; expected reg_err 1 and rdata 0",
                       label, last_raise_time, core_fall_time, core_rise_time, last_ack_time, err, rdata));
      end
      if (last_ack_time <= core_rise_time) begin
        fail($sformatf("%s: refused request answered at %0.3f ns, before rst_n rose at %0.3f ns", label, last_ack_time, core_rise_time));
      end
    end else begin
      kind = after_state ? ANSWER_AFTER : ANSWER_BEFORE;
      if (err) begin
        fail($sformatf("%s: request raised at %0.3f ns, rst_n low %0.3f to %0.3f ns, answered at %0.3f ns (%0d reg_clk edges after the fall) with reg_err; expected a normal answer",
                       label, last_raise_time, core_fall_time, core_rise_time, last_ack_time, last_ack_index - core_fall_index));
      end else if (is_read && rdata !== (after_state ? after_value : before_value)) begin
        fail($sformatf("%s: request raised at %0.3f ns, rst_n low %0.3f to %0.3f ns, answered at %0.3f ns with %08h, expected %08h",
                       label, last_raise_time, core_fall_time, core_rise_time, last_ack_time, rdata, after_state ? after_value : before_value));
      end
    end
  endtask

  // case programming and operations
  task automatic program_case();
    bit err;
    for (int i = 0; i < case_write_count; i++) begin
      reg_write_value(case_writes[i][47:32], case_writes[i][31:0], err);
      if (err) fail($sformatf("case write %0d to %04h refused", i, case_writes[i][47:32]));
    end
  endtask

  task automatic program_operation();
    bit err;
    for (int i = 0; i < case_write_count; i++) begin
      if (case_writes[i][47:32] < ADDR_BANK0) begin
        reg_write_value(case_writes[i][47:32], case_writes[i][31:0], err);
        if (err) fail($sformatf("case write %0d to %04h refused", i, case_writes[i][47:32]));
      end
    end
  endtask

  task automatic prepare_op(input int blocks);
    op_k = case_k;
    op_nt = case_nt;
    op_blocks = blocks;
    in_total = blocks * 8 * (case_k + 1);
    out_total = blocks * 8 * case_nt;
    in_ptr = 0;
    out_ptr = 0;
    op_open = 1'b0;
    for (int i = 0; i < MAX_BLOCKS; i++) block_first[i] = 0;
  endtask

  task automatic start_op(input int blocks, input string label);
    logic [31:0] rdata;
    bit err;
    bit answered;
    prepare_op(blocks);
    reg_access(1'b1, ADDR_CONTROL, 32'h1, 1'b0, 1'b1, rdata, err, answered);
    if (err) fail($sformatf("%s: START refused", label));
  endtask

  function automatic int op_cycle_estimate();
    return op_blocks * (period_bound(op_k, op_nt) + 24) + 200;
  endfunction

  task automatic wait_outputs(input int limit, input string label);
    int unsigned start;
    start = cycle;
    while (out_ptr < out_total) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fatal($sformatf("%s: %0d of %0d output beats (%0d of %0d input beats) after %0d cycles", label, out_ptr, out_total, in_ptr, in_total, limit));
      end
    end
  endtask

  task automatic wait_beats(input int count, input int limit, input string label);
    int unsigned start;
    start = cycle;
    while (out_ptr < count) begin
      @(posedge clk);
      if (cycle - start > limit) fatal($sformatf("%s: %0d of %0d output beats after %0d cycles", label, out_ptr, count, limit));
    end
  endtask

  task automatic wait_done(input int slowdown, input string label);
    wait_outputs(slowdown * op_cycle_estimate(), label);
    repeat (16) @(posedge clk);
    expect_status(STATUS_DONE, {label, ", after the last output beat"});
  endtask

  // one block with the case's OPERATION and BLOCKS at its reset value
  task automatic single_block_op(input string label);
    bit err;
    reg_write_value(ADDR_OPERATION, case_operation, err);
    if (err) fail($sformatf("%s: OPERATION write refused", label));
    buses_free();
    start_op(1, label);
    wait_done(4, label);
  endtask

  task automatic power_up();
    fork
      core_reset(core_reset_min());
      port_reset(port_reset_min());
      begin
        repeat (2) @(posedge reg_clk);
        port_checks_on = 1'b1;
      end
    join
    wait_core_out();
  endtask

  // steady-state period and latency
  task automatic check_timing(input bit print_poly);
    int bound;
    bit mac_binds;
    int period;
    int shortest;
    int longest;
    int latency;
    int fill;
    bound = period_bound(op_k, op_nt);
    mac_binds = (mac_bound(op_k, op_nt) > input_bound(op_k) && mac_bound(op_k, op_nt) > reducer_bound(op_k, op_nt)) ||
                (op_k == 1 && op_nt >= 2);
    if (op_blocks < 3) fatal("period: at least three blocks are needed");
    shortest = 1 << 30;
    longest = 0;
    for (int b = 1; b < op_blocks; b++) begin
      $display("block %0d: first output beat at cycle %0d, %0d cycles after block %0d", b, block_first[b], int'(block_first[b] - block_first[b-1]), b - 1);
    end
    for (int b = 2; b < op_blocks; b++) begin
      period = int'(block_first[b] - block_first[b-1]);
      if (period < shortest) shortest = period;
      if (period > longest) longest = period;
      if (mac_binds && period != bound) begin
        fail($sformatf("block %0d began %0d cycles after block %0d, the MAC bound 8 n_t S is %0d", b, period, b - 1, bound));
      end
      if (!mac_binds && (period < bound || period > bound + 24)) begin
        fail($sformatf("block %0d began %0d cycles after block %0d, expected %0d to %0d", b, period, b - 1, bound, bound + 24));
      end
    end
    latency = int'(block_first[0] - block_in_cycle);
    $display("period: k %0d, n_t %0d, bounds MAC %0d, input %0d, reducer %0d; blocks 1 to %0d: %0d to %0d cycles, block 0 to 1: %0d cycles",
             op_k, op_nt, mac_bound(op_k, op_nt), input_bound(op_k), reducer_bound(op_k, op_nt), op_blocks - 1, shortest, longest,
             int'(block_first[1] - block_first[0]));
    $display("latency: first output beat %0d cycles after the last input beat of block 0", latency);
    if (latency > LATENCY_LIMIT) fail($sformatf("first output beat %0d cycles after the last input beat of block 0, limit %0d", latency, LATENCY_LIMIT));
    if (print_poly) begin
      period = int'(block_first[op_blocks-1] - block_first[1]) / (op_blocks - 2);
      fill = int'(last_out_cycle - first_in_cycle) - op_blocks * period;
      $display("poly: period %0d cycles, fill %0d cycles over %0d blocks", period, fill, op_blocks);
      $display("FIGURE poly_cycles %0d", 1024 * period + fill);
      $display("FIGURE stream_start_ns %0d", int'(first_in_time));
      $display("FIGURE stream_end_ns %0d", int'(last_out_time));
    end
  endtask

  // high words of the Barrett factors, which hold bit 32 of floor(2^60 / m) and so are always 1
  function automatic bit factor_high_word(input logic [15:0] addr);
    int word;
    word = int'(addr[7:0]);
    if (addr[15:8] == 8'h02) return (word >= 205 && word <= 219 && word % 2 == 1) || word == 222;
    if (addr[15:8] == 8'h03) return word >= 181 && word <= 251 && word % 2 == 1;
    return 1'b0;
  endfunction

  function automatic bit bank_address(input logic [15:0] addr);
    return addr >= ADDR_BANK0 && addr <= ADDR_BANK1 + 16'hFF;
  endfunction

  // every word of both banks written once, all values distinct apart from the factor high words
  task automatic check_banks_distinct();
    int bank_writes;
    int repeats;
    bank_writes = 0;
    repeats = 0;
    for (int i = 0; i < case_write_count; i++) begin
      if (bank_address(case_writes[i][47:32])) begin
        bank_writes++;
        if (factor_high_word(case_writes[i][47:32]) && case_writes[i][31:0] != 32'h1) repeats++;
        for (int j = 0; j < i; j++) begin
          if (bank_address(case_writes[j][47:32]) && case_writes[j][47:32] == case_writes[i][47:32]) repeats++;
          if (bank_address(case_writes[j][47:32]) && !factor_high_word(case_writes[i][47:32]) && !factor_high_word(case_writes[j][47:32]) &&
              case_writes[j][31:0] == case_writes[i][31:0]) repeats++;
        end
      end
    end
    $display("banks: %0d words written, %0d repeated addresses or values", bank_writes, repeats);
    if (bank_writes != 512 || repeats != 0) fail($sformatf("case %s must write all 512 bank words, distinct apart from the factor high words", loaded_name));
  endtask

  // the first targets of a case, run with a smaller n_t on the same banks
  task automatic narrow_case(input int nt);
    int out_count;
    if (nt < 1 || nt > case_nt) fatal($sformatf("cannot narrow case %s from %0d to %0d targets", loaded_name, case_nt, nt));
    out_count = case_blocks * 8 * nt;
    for (int b = 0; b < case_blocks; b++) begin
      for (int beat = 0; beat < 8 * nt; beat++) case_out[b * 8 * nt + beat] = case_out[b * 8 * case_nt + beat];
    end
    for (int i = out_count; i < CASE_BEATS; i++) case_out[i] = '1;
    case_nt = nt;
    case_operation = {18'h0, 6'(nt), 4'h0, 4'(case_k)};
    for (int i = 0; i < case_write_count; i++) begin
      if (case_writes[i][47:32] == ADDR_OPERATION) case_writes[i][31:0] = case_operation;
    end
    $display("case %s narrowed to n_t %0d: %0d output beats, period bound %0d", loaded_name, nt, out_count, period_bound(case_k, nt));
  endtask

  // test: sustained streams with period check, then a stalled pass, for each
  // entry of the case list (name, or name:n_t for its first n_t targets)
  task automatic test_stream(input bit print_poly, input bit stalled_pass);
    string names [$];
    int targets [$];
    string loaded;
    string entry;
    int start;
    int colon;
    int nt;

    start = 0;
    for (int i = 0; i <= case_name.len(); i++) begin
      if (i == case_name.len() || case_name[i] == ",") begin
        entry = case_name.substr(start, i - 1);
        colon = -1;
        for (int j = 0; j < entry.len(); j++) if (entry[j] == ":") colon = j;
        if (colon < 0) begin
          names.push_back(entry);
          targets.push_back(0);
        end else begin
          names.push_back(entry.substr(0, colon - 1));
          targets.push_back(entry.substr(colon + 1, entry.len() - 1).atoi());
        end
        start = i + 1;
      end
    end

    power_up();
    loaded = "";
    foreach (names[phase]) begin
      load_case(names[phase]);
      if (names[phase] == "full") check_banks_distinct();
      nt = targets[phase];
      if (nt != 0) narrow_case(nt);
      if (names[phase] == loaded) program_operation();
      else program_case();
      loaded = names[phase];
      buses_free();
      start_op(case_blocks, "sustained");
      wait_done(4, "sustained");
      check_timing(print_poly && phase == 0);
      if (stalled_pass) begin
        set_pattern(PATTERN_VALID, PATTERN_RANDOM, 70, 1, 1, 1, 1);
        set_pattern(PATTERN_READY, PATTERN_RUNS, 100, 1, 40, 1, 60);
        start_op(case_blocks, "stalled");
        wait_done(10, "stalled");
      end
    end
    if (long_pass) test_long();
  endtask

  // operations longer than the case, fed with the case's blocks and then
  // ended by a core reset. Each block count has one high bit set, so that
  // a wrong bit in a block counter shows within the first blocks.
  task automatic test_long();
    logic [31:0] rdata;
    logic [31:0] blocks_value;
    bit err;
    bit answered;
    string label;
    int count;
    count = 0;
    for (int position = 4; position <= 16; position++) begin
      blocks_value = (position == 16) ? 32'h0000_FFFF : (32'h1 << position) | 32'h1;
      if (blocks_value <= 32'(case_blocks)) continue;
      count++;
      label = $sformatf("operation of %0d blocks", blocks_value);
      program_operation();
      expect_write(ADDR_BLOCKS, blocks_value, 1'b0, label);
      if (position % 2 == 0) begin
        buses_free();
      end else begin
        set_pattern(PATTERN_VALID, PATTERN_RANDOM, 80, 1, 1, 1, 1);
        set_pattern(PATTERN_READY, PATTERN_RANDOM, 80, 1, 1, 1, 1);
      end
      prepare_op(case_blocks);
      op_open = 1'b1;
      reg_access(1'b1, ADDR_CONTROL, 32'h1, 1'b0, 1'b1, rdata, err, answered);
      if (err) fail($sformatf("%s: START refused", label));
      wait_outputs(4 * op_cycle_estimate(), label);
      repeat (100) @(posedge clk);
      expect_status(STATUS_BUSY, {label, " after the case's blocks"});
      core_reset(core_reset_min());
      wait_core_out();
      expect_read(ADDR_BLOCKS, 32'h1, {label, ", BLOCKS after the reset"});
      expect_status(32'h0, {label, ", STATUS after the reset"});
    end
    $display("long operations: %0d block counts up to 65535, the first %0d blocks checked in each", count, case_blocks);

    program_operation();
    buses_free();
    start_op(case_blocks, "operation after the long ones");
    wait_done(4, "operation after the long ones");
  endtask

  // test: back-pressure on both buses
  task automatic test_backpressure();
    string label;
    power_up();
    load_case(case_name);
    program_case();
    for (int pass = 0; pass < 6; pass++) begin
      case (pass)
        0: begin
          label = "random ready and gaps";
          set_pattern(PATTERN_VALID, PATTERN_RANDOM, 60, 1, 1, 1, 1);
          set_pattern(PATTERN_READY, PATTERN_RANDOM, 50, 1, 1, 1, 1);
        end
        1: begin
          label = "long ready stalls";
          set_pattern(PATTERN_VALID, PATTERN_RUNS, 100, 1, 60, 1, 30);
          set_pattern(PATTERN_READY, PATTERN_RUNS, 100, 100, 400, 1, 40);
        end
        2: begin
          label = "single-cycle ready pulses";
          set_pattern(PATTERN_VALID, PATTERN_RUNS, 100, 1, 2, 1, 1);
          set_pattern(PATTERN_READY, PATTERN_RUNS, 100, 1, 3, 1, 1);
        end
        3: begin
          label = "single-cycle ready drops";
          set_pattern(PATTERN_VALID, PATTERN_RANDOM, 90, 1, 1, 1, 1);
          set_pattern(PATTERN_READY, PATTERN_RUNS, 100, 1, 1, 1, 8);
        end
        4: begin
          label = "alternating ready";
          set_pattern(PATTERN_VALID, PATTERN_RUNS, 100, 1, 1, 1, 1);
          set_pattern(PATTERN_READY, PATTERN_RUNS, 100, 1, 1, 1, 1);
        end
        default: begin
          label = "mixed stalls";
          set_pattern(PATTERN_VALID, PATTERN_RUNS, 100, 1, 300, 1, 50);
          set_pattern(PATTERN_READY, PATTERN_RUNS, 100, 1, 250, 1, 120);
        end
      endcase
      start_op(case_blocks, label);
      wait_done(40, label);
      $display("back-pressure pass %0d (%s): %0d output beats checked", pass, label, out_ptr);
    end
    $display("back-pressure: %0d releases after a stall of 200 cycles or more drained at full rate", bursts_checked);
    if (bursts_checked == 0) fail("no stall long enough to check the drain rate");
  endtask

  // test: register map
  task automatic test_registers();
    logic [31:0] rdata;
    logic [31:0] status;
    bit err;
    bit done_seen;
    logic [15:0] unmapped [0:11];
    logic [15:0] write_only [0:9];
    logic [31:0] bad_operation [0:6];
    power_up();

    // reset values and ID
    check_reset_values("after reset");

    // write-only spaces read as 0
    write_only = '{ADDR_CONTROL, ADDR_TILE_CONFIG, 16'h0101, 16'h010F, ADDR_BANK0, 16'h02FF, ADDR_BANK1, 16'h03FF,
                   16'h0200 + 16'(random_below(256)), 16'h0300 + 16'(random_below(256))};
    for (int i = 0; i < 10; i++) expect_read(write_only[i], 32'h0, "write-only space");
    expect_read(ADDR_ERROR, 32'h0, "ERROR after reads of write-only spaces");

    // unmapped addresses
    unmapped = '{16'h0006, 16'h0007, 16'h000F, 16'h00FF, 16'h0110, 16'h01FF, 16'h0400, 16'h04FF, 16'h1000, 16'h8000, 16'hFFFF,
                 16'h0500 + 16'(random_below(16'hFA00))};
    for (int i = 0; i < 12; i++) begin
      expect_refused_read(unmapped[i], "unmapped read");
      expect_read(ADDR_ERROR, BAD_ACCESS, "ERROR after an unmapped read");
      expect_read(ADDR_ERROR, BAD_ACCESS, "ERROR read again");
      expect_write(ADDR_ERROR, BAD_ACCESS, 1'b0, "ERROR clear");
      expect_write(unmapped[i], random32(), 1'b1, "unmapped write");
      expect_read(ADDR_ERROR, BAD_ACCESS, "ERROR after an unmapped write");
      expect_write(ADDR_ERROR, BAD_ACCESS, 1'b0, "ERROR clear");
      expect_read(ADDR_ERROR, 32'h0, "ERROR after clear");
    end

    // ID and STATUS are read-only
    expect_write(ADDR_ID, 32'h1234_5678, 1'b1, "write to ID");
    expect_read(ADDR_ERROR, BAD_ACCESS, "ERROR after a write to ID");
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_write(ADDR_ERROR, 32'hF, 1'b0, "ERROR clear");
    expect_write(ADDR_STATUS, 32'h3, 1'b1, "write to STATUS");
    expect_read(ADDR_ERROR, BAD_ACCESS, "ERROR after a write to STATUS");
    expect_status(32'h0, "STATUS after a write");
    expect_write(ADDR_ERROR, 32'hF, 1'b0, "ERROR clear");

    // OPERATION and BLOCKS values
    expect_write(ADDR_OPERATION, 32'h0000_2408, 1'b0, "OPERATION k 8, n_t 36");
    expect_read(ADDR_OPERATION, 32'h0000_2408, "OPERATION");
    expect_write(ADDR_OPERATION, 32'hABCD_E2F5, 1'b0, "OPERATION with reserved bits");
    expect_read(ADDR_OPERATION, 32'h0000_2205, "OPERATION reserved bits ignored");
    bad_operation = '{32'h0000_0100, 32'h0000_0109, 32'h0000_010F, 32'h0000_0001, 32'h0000_2501, 32'h0000_3F08, 32'h0000_0000};
    for (int i = 0; i < 7; i++) begin
      expect_write(ADDR_OPERATION, bad_operation[i], 1'b1, "OPERATION out of range");
      expect_read(ADDR_OPERATION, 32'h0000_2205, "OPERATION after a refused write");
      expect_read(ADDR_ERROR, BAD_VALUE, "ERROR after a bad OPERATION");
      expect_write(ADDR_ERROR, BAD_VALUE, 1'b0, "ERROR clear");
    end
    expect_write(ADDR_BLOCKS, 32'h0000_FFFF, 1'b0, "BLOCKS 65535");
    expect_read(ADDR_BLOCKS, 32'h0000_FFFF, "BLOCKS");
    expect_write(ADDR_BLOCKS, 32'h1234_0001, 1'b0, "BLOCKS with reserved bits");
    expect_read(ADDR_BLOCKS, 32'h0000_0001, "BLOCKS reserved bits ignored");
    expect_write(ADDR_BLOCKS, 32'h0000_0000, 1'b1, "BLOCKS 0");
    expect_write(ADDR_BLOCKS, 32'hFFFF_0000, 1'b1, "BLOCKS 0 with reserved bits");
    expect_read(ADDR_BLOCKS, 32'h0000_0001, "BLOCKS after refused writes");
    expect_read(ADDR_ERROR, BAD_VALUE, "ERROR after a bad BLOCKS");

    // ERROR is write-1-to-clear and not cleared by reads
    expect_refused_read(16'h0042, "unmapped read");
    expect_read(ADDR_ERROR, BAD_ACCESS | BAD_VALUE, "ERROR with two bits");
    expect_read(ADDR_ERROR, BAD_ACCESS | BAD_VALUE, "ERROR read twice");
    expect_write(ADDR_ERROR, 32'h0, 1'b0, "ERROR write 0");
    expect_write(ADDR_ERROR, 32'hFFFF_FFF0, 1'b0, "ERROR write to reserved bits");
    expect_read(ADDR_ERROR, BAD_ACCESS | BAD_VALUE, "ERROR after writes of 0");
    expect_write(ADDR_ERROR, BAD_VALUE, 1'b0, "ERROR clear one bit");
    expect_read(ADDR_ERROR, BAD_ACCESS, "ERROR after clearing BAD_VALUE");
    expect_write(ADDR_ERROR, BAD_ACCESS, 1'b0, "ERROR clear");
    expect_read(ADDR_ERROR, 32'h0, "ERROR after clear");

    // CONTROL 0 starts nothing, configuration space takes writes while idle
    expect_write(ADDR_CONTROL, 32'h0, 1'b0, "CONTROL 0");
    expect_write(ADDR_CONTROL, 32'hFFFF_FFFE, 1'b0, "CONTROL 0 with reserved bits");
    repeat (20) @(posedge clk);
    expect_status(32'h0, "STATUS after CONTROL 0");
    expect_write(16'h0105, random32(), 1'b0, "reserved configuration word");

    // an operation with data waiting before START
    load_case("small");
    program_case();
    expect_read(ADDR_ERROR, 32'h0, "ERROR after programming");
    set_pattern(PATTERN_VALID, PATTERN_HIGH, 100, 1, 1, 1, 1);
    set_pattern(PATTERN_READY, PATTERN_LOW, 0, 1, 1, 1, 1);
    prepare_op(case_blocks);
    repeat (40) @(posedge clk);
    start_op(case_blocks, "START with data waiting");
    expect_status(STATUS_BUSY, "STATUS after START");

    // out of range and busy at once
    expect_write(ADDR_OPERATION, 32'h0000_2509, 1'b1, "OPERATION k 9, n_t 37 while busy");
    expect_read(ADDR_ERROR, WRITE_BUSY | BAD_VALUE, "ERROR after a bad OPERATION while busy");
    expect_write(ADDR_ERROR, WRITE_BUSY | BAD_VALUE, 1'b0, "ERROR clear while busy");
    expect_write(ADDR_BLOCKS, 32'h0000_0000, 1'b1, "BLOCKS 0 while busy");
    expect_read(ADDR_ERROR, WRITE_BUSY | BAD_VALUE, "ERROR after BLOCKS 0 while busy");
    expect_write(ADDR_ERROR, WRITE_BUSY | BAD_VALUE, 1'b0, "ERROR clear while busy");
    expect_read(ADDR_OPERATION, case_operation, "OPERATION after a bad write while busy");
    expect_read(ADDR_BLOCKS, case_block_count, "BLOCKS after a bad write while busy");
    expect_read(ADDR_ERROR, 32'h0, "ERROR after the clears");

    // refused writes while busy
    expect_write(ADDR_BANK0, 32'h0FFF_FFFF, 1'b1, "BANK0 word 0 while busy");
    expect_write(ADDR_BANK1 + 16'd144, 32'h0ABC_DEF1, 1'b1, "BANK1 word 144 while busy");
    expect_write(ADDR_BANK0 + 16'd180, 32'h0000_0001, 1'b1, "BANK0 word 180 while busy");
    expect_write(ADDR_TILE_CONFIG, 32'h0000_0001, 1'b1, "TILE_CONFIG while busy");
    expect_write(16'h0107, 32'h0000_0001, 1'b1, "configuration space while busy");
    expect_write(ADDR_OPERATION, 32'h0000_0101, 1'b1, "OPERATION while busy");
    expect_write(ADDR_BLOCKS, 32'h0000_0002, 1'b1, "BLOCKS while busy");
    expect_read(ADDR_ERROR, WRITE_BUSY, "ERROR after writes while busy");
    expect_read(ADDR_OPERATION, case_operation, "OPERATION after a refused write");
    expect_read(ADDR_BLOCKS, case_block_count, "BLOCKS after a refused write");
    expect_write(ADDR_CONTROL, 32'h1, 1'b1, "START while busy");
    expect_read(ADDR_ERROR, WRITE_BUSY | START_BUSY, "ERROR after START while busy");
    expect_write(ADDR_ERROR, WRITE_BUSY, 1'b0, "ERROR clear while busy");
    expect_read(ADDR_ERROR, START_BUSY, "ERROR after a clear while busy");
    expect_write(ADDR_CONTROL, 32'h0, 1'b0, "CONTROL 0 while busy");
    expect_refused_read(16'h0123, "unmapped read while busy");
    expect_read(ADDR_ERROR, START_BUSY | BAD_ACCESS, "ERROR after an unmapped read while busy");
    expect_status(STATUS_BUSY, "STATUS while stalled");

    // let it run, holding the last beat
    hold_last = 1'b1;
    set_pattern(PATTERN_READY, PATTERN_RANDOM, 70, 1, 1, 1, 1);
    wait_beats(out_total - 1, 20 * op_cycle_estimate(), "until the last beat");
    for (int c = 0; c < 200 && !s_ntt_valid; c++) @(posedge clk);
    if (!s_ntt_valid) fail("the last output beat was not offered");
    repeat (10) @(posedge clk);
    expect_status(STATUS_BUSY, "STATUS with the last beat waiting");
    hold_last = 1'b0;
    set_pattern(PATTERN_READY, PATTERN_HIGH, 100, 1, 1, 1, 1);
    wait_done(20, "refused writes");

    // STATUS never both, DONE cleared by the next START
    expect_write(ADDR_ERROR, 32'hF, 1'b0, "ERROR clear");
    set_pattern(PATTERN_READY, PATTERN_LOW, 0, 1, 1, 1, 1);
    start_op(case_blocks, "second run on the same banks");
    expect_status(STATUS_BUSY, "STATUS after the second START");
    set_pattern(PATTERN_READY, PATTERN_HIGH, 100, 1, 1, 1, 1);
    done_seen = 1'b0;
    for (int i = 0; i < 400 && out_ptr < out_total; i++) begin
      read_status(status);
      if (done_seen && status != STATUS_DONE) fail($sformatf("STATUS %08h after DONE was seen", status));
      if (status == STATUS_DONE) begin
        done_seen = 1'b1;
        if (out_ptr < out_total) fail("DONE before the last output beat was taken");
      end
    end
    wait_done(20, "second run");
    for (int i = 0; i < 4; i++) expect_status(STATUS_DONE, "STATUS read again");
    expect_read(ADDR_ERROR, 32'h0, "ERROR after the second run");

    // the base revision ignores ROUND
    expect_write(ADDR_TILE_CONFIG, 32'hFFFF_FFFF, 1'b0, "TILE_CONFIG with ROUND and reserved bits");
    set_pattern(PATTERN_READY, PATTERN_RANDOM, 80, 1, 1, 1, 1);
    start_op(case_blocks, "ROUND set");
    wait_done(20, "ROUND set");
    expect_write(ADDR_TILE_CONFIG, 32'h0, 1'b0, "TILE_CONFIG");

    // back-to-back reads of different registers
    for (int i = 0; i < 30; i++) begin
      case (random_below(3))
        0: expect_read(ADDR_ID, ID_VALUE, "back-to-back ID");
        1: expect_read(ADDR_OPERATION, case_operation, "back-to-back OPERATION");
        default: expect_read(ADDR_BLOCKS, case_block_count, "back-to-back BLOCKS");
      endcase
    end

    slow_clock_reads();
  endtask

  // back-to-back reads with clk as slow as reg_clk
  task automatic slow_clock_reads();
    real saved_clk_period;
    real saved_reg_half;
    logic [31:0] operation_value;
    logic [31:0] blocks_value;
    int address;
    int previous;
    saved_clk_period = clk_period;
    saved_reg_half = reg_half;

    // scan shift rates, reg_clk a little off 10 ns so that its phase sweeps clk
    @(posedge clk);
    clk_period = 10.0;
    reg_half = 5.0 + 0.0011 * real'(1 + random_below(4));
    reg_period = 2.0 * reg_half;
    repeat (4) @(posedge reg_clk);
    reg_late = 1'b1;

    operation_value = case_operation;
    blocks_value = case_block_count;
    previous = 0;
    for (int i = 0; i < 320; i++) begin
      if (random_below(8) == 0) begin
        if (random_below(2) == 0) begin
          operation_value = {18'h0, 6'(random_range(1, 36)), 4'h0, 4'(random_range(1, 8))};
          expect_write(ADDR_OPERATION, operation_value, 1'b0, "slow clk OPERATION write");
        end else begin
          blocks_value = 32'(random_range(1, 65535));
          expect_write(ADDR_BLOCKS, blocks_value, 1'b0, "slow clk BLOCKS write");
        end
        previous = 3;
      end

      // never the same register twice in a row
      address = previous == 3 ? random_below(3) : (previous + random_range(1, 2)) % 3;
      case (address)
        0: expect_read(ADDR_ID, ID_VALUE, "slow clk ID");
        1: expect_read(ADDR_OPERATION, operation_value, "slow clk OPERATION");
        default: expect_read(ADDR_BLOCKS, blocks_value, "slow clk BLOCKS");
      endcase
      previous = address;
    end
    expect_read(ADDR_ERROR, 32'h0, "ERROR after the slow clk reads");

    reg_late = 1'b0;
    @(posedge clk);
    clk_period = saved_clk_period;
    reg_half = saved_reg_half;
    reg_period = 2.0 * reg_half;
    repeat (4) @(posedge reg_clk);
    expect_read(ADDR_ID, ID_VALUE, "ID with clk restored");
  endtask

  // test: core reset across register accesses
  task automatic test_regreset();
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] operation_value;
    logic [31:0] blocks_value;
    bit err;
    bit answered;
    int kind;
    int counts [0:2];
    int late;
    int tries;
    real offset;
    real start_offset;
    int steps;

    power_up();
    load_case("k1_nt1");
    program_case();
    buses_free();

    // back-to-back reads with distinct values
    operation_value = 32'h0000_2407;
    blocks_value = 32'h0000_5A3C;
    expect_write(ADDR_OPERATION, operation_value, 1'b0, "OPERATION");
    expect_write(ADDR_BLOCKS, blocks_value, 1'b0, "BLOCKS");
    for (int i = 0; i < 60; i++) begin
      case (random_below(3))
        0: expect_read(ADDR_ID, ID_VALUE, "back-to-back ID");
        1: expect_read(ADDR_OPERATION, operation_value, "back-to-back OPERATION");
        default: expect_read(ADDR_BLOCKS, blocks_value, "back-to-back BLOCKS");
      endcase
    end

    // rst_n swept over a read
    counts = '{0, 0, 0};
    start_offset = -(core_reset_min() + 14.0);
    steps = int'((70.0 - start_offset) / clk_period);
    for (int i = 0; i < steps; i++) begin
      offset = start_offset + clk_period * (real'(i) + random_real(0.0, 0.9));
      value = 32'h0000_0100 + 32'(i);
      expect_write(ADDR_BLOCKS, value, 1'b0, "BLOCKS before the reset");
      fork
        begin
          if (offset < 0.0) #(-offset);
          reg_access(1'b0, ADDR_BLOCKS, random32(), 1'b0, 1'b0, rdata, err, answered);
        end
        begin
          if (offset > 0.0) #(offset);
          core_reset(core_reset_min());
        end
      join
      check_reset_answer($sformatf("read %0d", i), 1'b1, value, 32'h1, rdata, err, kind);
      counts[kind]++;
      wait_core_out();
      expect_read(ADDR_STATUS, 32'h0, "STATUS after the reset");
      expect_read(ADDR_ERROR, 32'h0, "ERROR after the reset");
      expect_read(ADDR_BLOCKS, 32'h1, "BLOCKS after the reset");
    end
    $display("reset over a read: %0d answered before, %0d after, %0d refused", counts[0], counts[1], counts[2]);

    // rst_n swept over a START; the reset values select one block of k1_nt1
    counts = '{0, 0, 0};
    expect_read(ADDR_OPERATION, OPERATION_RESET, "OPERATION");
    for (int i = 0; i < steps; i++) begin
      offset = start_offset + clk_period * (real'(i) + random_real(0.0, 0.9));
      prepare_op(1);
      fork
        begin
          if (offset < 0.0) #(-offset);
          reg_access(1'b1, ADDR_CONTROL, 32'h1, 1'b0, 1'b1, rdata, err, answered);
        end
        begin
          if (offset > 0.0) #(offset);
          core_reset(core_reset_min());
        end
      join
      check_reset_answer($sformatf("START %0d", i), 1'b0, 32'h0, 32'h0, rdata, err, kind);
      counts[kind]++;
      if (kind == ANSWER_AFTER) begin
        wait_done(4, "START after the reset");
      end else begin
        if (kind == ANSWER_REFUSED && core_fall_time < last_raise_time && (in_ptr != 0 || out_ptr != 0)) begin
          fail($sformatf("START %0d refused after the reset, yet %0d input beats were taken", i, in_ptr));
        end
        op_armed = 1'b0;
        wait_core_out();
        repeat (20) @(posedge clk);
        expect_status(32'h0, "STATUS after a START and a reset");
        start_op(1, "START after the reset");
        wait_done(4, "START after the reset");
      end
    end
    $display("reset over a START: %0d answered before, %0d after, %0d refused", counts[0], counts[1], counts[2]);

    // an access raised in the first reg_clk cycles after rst_n rises, inside and beyond the three-edge window
    counts = '{0, 0, 0};
    late = 0;
    tries = 48;
    for (int i = 0; i < tries; i++) begin
      core_reset(core_reset_min());
      #(random_real(0.02, 4.5 * reg_period));
      case (i % 4)
        0: begin
          reg_access(1'b0, ADDR_ID, random32(), 1'b1, 1'b0, rdata, err, answered);
          check_reset_answer("ID after a reset", 1'b1, ID_VALUE, ID_VALUE, rdata, err, kind);
        end
        1: begin
          reg_access(1'b1, ADDR_BLOCKS, 32'h0000_0033, 1'b1, 1'b0, rdata, err, answered);
          check_reset_answer("BLOCKS write after a reset", 1'b0, 32'h0, 32'h0, rdata, err, kind);
          wait_core_out();
          expect_read(ADDR_BLOCKS, kind == ANSWER_REFUSED ? 32'h1 : 32'h33, "BLOCKS after a write raised at the reset's end");
        end
        2: begin
          reg_access(1'b0, ADDR_OPERATION, random32(), 1'b1, 1'b0, rdata, err, answered);
          check_reset_answer("OPERATION after a reset", 1'b1, OPERATION_RESET, OPERATION_RESET, rdata, err, kind);
        end
        default: begin
          prepare_op(1);
          reg_access(1'b1, ADDR_CONTROL, 32'h1, 1'b1, 1'b1, rdata, err, answered);
          check_reset_answer("START after a reset", 1'b0, 32'h0, 32'h0, rdata, err, kind);
          if (kind == ANSWER_REFUSED) begin
            if (in_ptr != 0) fail("refused START took input beats");
            op_armed = 1'b0;
            wait_core_out();
            expect_status(32'h0, "STATUS after a refused START");
          end else begin
            wait_done(4, "START raised at the reset's end");
          end
        end
      endcase
      counts[kind]++;
      if (answer_late) late++;
      wait_core_out();
      expect_read(ADDR_ERROR, 32'h0, "ERROR after an access at the reset's end");
    end
    $display("access at the end of a reset: %0d normal, %0d refused, %0d raised after the window", counts[1], counts[2], late);
    if (late == 0 || late == tries) fail("the accesses after a reset did not fall on both sides of the three-edge window");

    // back-to-back reads with a reset somewhere in the stream
    for (int round = 0; round < 6; round++) begin
      expect_write(ADDR_OPERATION, operation_value, 1'b0, "OPERATION");
      expect_write(ADDR_BLOCKS, blocks_value, 1'b0, "BLOCKS");
      forget_reset();
      offset = random_real(5.0, 600.0);
      fork
        begin
          for (int i = 0; i < 24; i++) begin
            case (random_below(3))
              0: begin
                reg_access(1'b0, ADDR_ID, random32(), 1'b0, 1'b0, rdata, err, answered);
                check_reset_answer("stream ID", 1'b1, ID_VALUE, ID_VALUE, rdata, err, kind);
              end
              1: begin
                reg_access(1'b0, ADDR_OPERATION, random32(), 1'b0, 1'b0, rdata, err, answered);
                check_reset_answer("stream OPERATION", 1'b1, operation_value, OPERATION_RESET, rdata, err, kind);
              end
              default: begin
                reg_access(1'b0, ADDR_BLOCKS, random32(), 1'b0, 1'b0, rdata, err, answered);
                check_reset_answer("stream BLOCKS", 1'b1, blocks_value, 32'h1, rdata, err, kind);
              end
            endcase
          end
        end
        begin
          #(offset);
          core_reset(core_reset_min());
        end
      join
      wait_core_out();
      expect_read(ADDR_ERROR, 32'h0, "ERROR after a stream with a reset");
    end
  endtask

  // test: resets in traffic
  task automatic test_resets();
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] blocks_after;
    bit err;
    bit answered;
    int kind;
    real offset;
    int wait_cycles;
    int abandoned;
    int answered_count;

    // power-up from an arbitrary state: both resets at their minimum, an access as soon as the port leaves reset
    fork
      core_reset(core_reset_min());
      begin
        port_reset(port_reset_min());
        reg_access(1'b0, ADDR_ID, random32(), 1'b1, 1'b0, rdata, err, answered);
        check_reset_answer("ID raised while the core is in reset", 1'b1, ID_VALUE, ID_VALUE, rdata, err, kind);
      end
      begin
        repeat (2) @(posedge reg_clk);
        port_checks_on = 1'b1;
      end
    join
    wait_core_out();
    check_reset_values("after power-up");
    load_case("small");
    program_case();

    // core reset alone at random points of an operation
    for (int i = 0; i < 8; i++) begin
      program_operation();
      case (i % 4)
        0: buses_free();
        1: begin
          set_pattern(PATTERN_VALID, PATTERN_RANDOM, 50, 1, 1, 1, 1);
          set_pattern(PATTERN_READY, PATTERN_RANDOM, 50, 1, 1, 1, 1);
        end
        2: begin
          set_pattern(PATTERN_VALID, PATTERN_HIGH, 100, 1, 1, 1, 1);
          set_pattern(PATTERN_READY, PATTERN_LOW, 0, 1, 1, 1, 1);
        end
        default: begin
          set_pattern(PATTERN_VALID, PATTERN_RUNS, 100, 1, 20, 1, 20);
          set_pattern(PATTERN_READY, PATTERN_RUNS, 100, 1, 60, 1, 10);
        end
      endcase
      start_op(case_blocks, "operation before a core reset");
      wait_cycles = random_range(4, op_cycle_estimate());
      for (int c = 0; c < wait_cycles && out_ptr < out_total; c++) @(posedge clk);
      #(random_real(0.0, clk_period));
      core_reset((i % 2 == 0) ? core_reset_min() : core_reset_min() + random_real(0.0, 40.0));
      reg_access(1'b1, ADDR_BLOCKS, 32'h0000_0003, 1'b1, 1'b0, rdata, err, answered);
      check_reset_answer("BLOCKS write at the end of a core reset", 1'b0, 32'h0, 32'h0, rdata, err, kind);
      blocks_after = (kind == ANSWER_REFUSED) ? 32'h1 : 32'h3;
      wait_core_out();
      expect_read(ADDR_OPERATION, OPERATION_RESET, "OPERATION after a core reset");
      expect_read(ADDR_BLOCKS, blocks_after, "BLOCKS after a core reset");
      expect_read(ADDR_STATUS, 32'h0, "STATUS after a core reset");
      expect_read(ADDR_ERROR, 32'h0, "ERROR after a core reset");
      set_pattern(PATTERN_VALID, PATTERN_RANDOM, 80, 1, 1, 1, 1);
      set_pattern(PATTERN_READY, PATTERN_RANDOM, 80, 1, 1, 1, 1);
      program_operation();
      start_op(case_blocks, "operation after a core reset");
      wait_done(10, "operation after a core reset");
    end

    // register port reset alone, swept over accesses, while operations run
    set_pattern(PATTERN_VALID, PATTERN_RANDOM, 60, 1, 1, 1, 1);
    set_pattern(PATTERN_READY, PATTERN_RANDOM, 40, 1, 1, 1, 1);
    start_op(case_blocks, "operation under port resets");
    abandoned = 0;
    answered_count = 0;
    for (int i = 0; i < 64; i++) begin
      if (out_ptr == out_total) begin
        wait_done(10, "operation under port resets");
        start_op(case_blocks, "operation under port resets");
      end
      offset = -8.0 + 1.1 * real'(i) + random_real(0.0, 1.0);
      fork
        begin
          if (offset < 0.0) #(-offset);
          case (i % 3)
            0: begin
              reg_access(1'b0, ADDR_OPERATION, random32(), 1'b0, 1'b0, rdata, err, answered);
              if (answered && (err || rdata !== case_operation)) fail($sformatf("OPERATION read before a port reset gave %08h, reg_err %0d", rdata, err));
            end
            1: begin
              reg_access(1'b0, ADDR_ID, random32(), 1'b0, 1'b0, rdata, err, answered);
              if (answered && (err || rdata !== ID_VALUE)) fail($sformatf("ID read before a port reset gave %08h, reg_err %0d", rdata, err));
            end
            default: begin
              reg_access(1'b1, ADDR_ERROR, 32'h0, 1'b0, 1'b0, rdata, err, answered);
              if (answered && err) fail("ERROR write before a port reset refused");
            end
          endcase
        end
        begin
          if (offset > 0.0) #(offset);
          port_reset(port_reset_min());
        end
      join
      if (answered) answered_count++;
      else abandoned++;
      reg_access(1'b0, ADDR_BLOCKS, random32(), 1'b1, 1'b0, rdata, err, answered);
      if (err || rdata !== case_block_count) fail($sformatf("BLOCKS read at the end of a port reset gave %08h, reg_err %0d, expected %08h", rdata, err, case_block_count));
      expect_read(ADDR_OPERATION, case_operation, "OPERATION after a port reset");
    end
    wait_done(10, "operation under port resets");
    expect_read(ADDR_ERROR, 32'h0, "ERROR after port resets");
    $display("port reset over an access: %0d answered, %0d abandoned, %0d with reg_ack high", answered_count, abandoned, port_resets_acknowledged);

    // register port reset over a START while idle
    buses_free();
    for (int i = 0; i < 12; i++) begin
      offset = 2.0 * real'(i) + random_real(0.0, 2.0);
      prepare_op(case_blocks);
      fork
        reg_access(1'b1, ADDR_CONTROL, 32'h1, 1'b0, 1'b1, rdata, err, answered);
        begin
          #(offset);
          port_reset(port_reset_min());
        end
      join
      read_status(status);
      if (answered && err) fail("START before a port reset refused");
      if (status != STATUS_BUSY) begin
        if (answered) fail($sformatf("START answered before a port reset, yet STATUS is %08h", status));
        if (in_ptr != 0) fail("START abandoned and not carried out, yet input beats were taken");
        op_armed = 1'b0;
      end else begin
        wait_done(10, "START across a port reset");
      end
    end

    // both resets together in traffic
    for (int i = 0; i < 4; i++) begin
      set_pattern(PATTERN_VALID, PATTERN_RANDOM, 70, 1, 1, 1, 1);
      set_pattern(PATTERN_READY, PATTERN_RANDOM, 70, 1, 1, 1, 1);
      program_operation();
      start_op(case_blocks, "operation before both resets");
      wait_cycles = random_range(4, op_cycle_estimate());
      for (int c = 0; c < wait_cycles && out_ptr < out_total; c++) @(posedge clk);
      #(random_real(0.0, clk_period));
      fork
        core_reset(core_reset_min());
        port_reset((i % 2 == 0) ? port_reset_min() : core_reset_min());
      join
      reg_access(1'b0, ADDR_ID, random32(), 1'b1, 1'b0, rdata, err, answered);
      check_reset_answer("ID at the end of both resets", 1'b1, ID_VALUE, ID_VALUE, rdata, err, kind);
      wait_core_out();
      check_reset_values("after both resets");
    end

    // both resets swept over a read
    abandoned = 0;
    answered_count = 0;
    for (int i = 0; i < 40; i++) begin
      offset = -4.0 + 1.3 * real'(i) + random_real(0.0, 1.2);
      expect_write(ADDR_BLOCKS, 32'h0000_0200 + 32'(i), 1'b0, "BLOCKS before both resets");
      fork
        begin
          if (offset < 0.0) #(-offset);
          reg_access(1'b0, ADDR_BLOCKS, random32(), 1'b0, 1'b0, rdata, err, answered);
        end
        begin
          if (offset > 0.0) #(offset);
          fork
            core_reset(core_reset_min());
            port_reset(port_reset_min());
          join
        end
      join
      if (answered) begin
        answered_count++;
        check_reset_answer("BLOCKS read over both resets", 1'b1, 32'h0000_0200 + 32'(i), 32'h1, rdata, err, kind);
      end else begin
        abandoned++;
      end
      wait_core_out();
      check_reset_values("after both resets over a read");
      single_block_op("one block after both resets");
    end
    $display("both resets over a read: %0d answered, %0d abandoned", answered_count, abandoned);

    // the unit works after all this
    program_operation();
    buses_free();
    start_op(case_blocks, "final operation");
    wait_done(4, "final operation");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    long_pass = $test$plusargs("long");
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int i = 0; i < 8; i++) void'(random32());

    // register clock slightly above 5 ns, at a phase that drifts against clk
    reg_half = 2.5 + 0.001 * real'(1 + seed % 9);
    reg_period = 2.0 * reg_half;
    reg_phase = 0.137 + 0.001 * real'(random_below(4600));
    if (case_name == "") begin
      if (test_name == "workload") case_name = "workload";
      else if (test_name == "near") case_name = "near";
      else if (test_name == "period") case_name = "full";
      else case_name = "small";
    end
    if (test_name == "regreset") watchdog_ns = 250000.0;
    else if (test_name == "resets") watchdog_ns = 200000.0;
    else if (test_name == "backpressure" || test_name == "registers") watchdog_ns = 150000.0;
    else watchdog_ns = 100000.0;
    $display("test %s, case %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns at phase %0.3f ns", test_name, case_name, seed, clk_period, reg_period, reg_phase);
    clocks_on = 1'b1;

    if (test_name == "workload") test_stream(1'b1, 1'b0);
    else if (test_name == "period") test_stream(1'b0, 1'b1);
    else if (test_name == "near") test_stream(1'b0, 1'b1);
    else if (test_name == "backpressure") test_backpressure();
    else if (test_name == "registers") test_registers();
    else if (test_name == "regreset") test_regreset();
    else if (test_name == "resets") test_resets();
    else fail($sformatf("unknown test %s", test_name));

    // quiet buses at the end
    repeat (50) @(posedge clk);
    $display("test %s finished at %0.0f ns, %0d clk cycles", test_name, $realtime, cycle);
    finish_run();
  end

endmodule

`timescale 1ns/1ps

// Capture through the root clock gate, stitched netlist
module spd_engine_capture_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_FLOPS = CHAINS * MAX_LENGTH;
  localparam int MAX_REGISTERS = 512;
  localparam int REPORT_LIMIT = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [31:0] s_axis_tdata = 32'd0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  spd_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  // Root gate pins
  wire core_gate_enable = dut.\u_core_gate.u_icg .ENA;
  wire core_gate_clock = dut.\u_core_gate.u_icg .GCLK;

  logic counting = 1'b0;
  int core_edges = 0;

  always @(posedge core_gate_clock) begin
    if (counting) begin
      core_edges++;
    end
  end

  // Chain and flop tables
  int length [CHAINS];
  int total_inversions [CHAINS];
  int longest = 0;
  int flop_count = 0;
  int flop_chain [MAX_FLOPS];
  int flop_position [MAX_FLOPS];
  int flop_inversions [MAX_FLOPS];
  bit flop_core [MAX_FLOPS];
  string flop_register [MAX_FLOPS];
  int flop_bit [MAX_FLOPS];
  int flop_reset [MAX_FLOPS];
  int flop_idle [MAX_FLOPS];
  int flop_at [CHAINS][MAX_LENGTH];

  // Values by flop
  logic load_value [MAX_FLOPS];
  logic held_value [MAX_FLOPS];
  logic unload_value [MAX_FLOPS];

  // Register lists
  int reset_count = 0;
  string reset_register [MAX_REGISTERS];
  logic [63:0] reset_value [MAX_REGISTERS];
  int reset_found [MAX_REGISTERS];
  int idle_count = 0;
  string idle_register [MAX_REGISTERS];
  logic [63:0] idle_value [MAX_REGISTERS];
  int idle_found [MAX_REGISTERS];

  task automatic add_reset(input string register, input logic [63:0] value);
    reset_register[reset_count] = register;
    reset_value[reset_count] = value;
    reset_found[reset_count] = 0;
    reset_count++;
  endtask

  task automatic add_idle(input string register, input logic [63:0] value);
    idle_register[idle_count] = register;
    idle_value[idle_count] = value;
    idle_found[idle_count] = 0;
    idle_count++;
  endtask

  // Values after a capture with rst at 1 and rst_n at 0
  task automatic list_reset_values();
    string lane;

    // Always-on flops
    add_reset("rst", 1);
    add_reset("u_frontend.phase", 0);
    add_reset("u_frontend.s_axis_tready", 0);
    add_reset("u_frontend.head_valid", 0);
    add_reset("u_frontend.skid_valid", 0);
    add_reset("u_events.events_room", 1);
    add_reset("u_events.events_idle", 1);
    add_reset("u_events.resp_busy", 0);
    add_reset("u_events.m_axis_tvalid", 0);

    // Front end control
    add_reset("u_frontend.clear_active", 1);
    add_reset("u_frontend.clear_row", 0);
    add_reset("u_frontend.in_frame", 0);
    add_reset("u_frontend.frame_cov", 0);
    add_reset("u_frontend.beat", 0);
    add_reset("u_frontend.generating", 0);
    add_reset("u_frontend.dropping", 0);
    add_reset("u_frontend.in_packet", 0);
    add_reset("u_frontend.packet_count", 0);
    add_reset("u_frontend.cov_read_pending", 0);
    add_reset("u_frontend.cov_count", 0);
    add_reset("u_frontend.next_cov", 0);
    add_reset("u_frontend.flush_active", 0);
    add_reset("u_frontend.flush_second", 0);
    add_reset("u_frontend.cov_flush_active", 0);
    add_reset("u_frontend.cov_flush_index", 0);
    add_reset("u_frontend.cov_phase", 0);
    add_reset("u_frontend.cov_settle", 0);
    add_reset("u_frontend.frames_started", 0);
    add_reset("u_frontend.cov_read_valid", 0);

    // These have no reset, but rst blocks every step, and a cycle without a step clears them
    add_reset("u_frontend.current_enable_even", 0);
    add_reset("u_frontend.current_enable_odd", 0);
    add_reset("u_frontend.current_history_even", 0);
    add_reset("u_frontend.current_history_odd", 0);
    add_reset("u_frontend.ahead_enable_odd", 0);
    add_reset("u_frontend.ahead_history_odd", 0);

    // Register file
    add_reset("u_frontend.cov_period", 0);
    add_reset("u_frontend.whiten_shift", 10);
    add_reset("u_frontend.mean_shift", 4);
    add_reset("u_frontend.cov_shift", 4);
    add_reset("u_frontend.lockout", 4);
    for (int w = 0; w < 16; w++) begin
      add_reset($sformatf("u_frontend.gen_words[%0d].enable_word", w), 0);
      add_reset($sformatf("u_frontend.gen_words[%0d].history_word", w), 0);
    end

    // Lanes
    for (int l = 0; l < 2; l++) begin
      lane = $sformatf("gen_lane[%0d].u_lane.", l);
      add_reset({lane, "lane_whiten_shift"}, 10);
      add_reset({lane, "lane_mean_shift"}, 4);
      add_reset({lane, "lane_cov_shift"}, 4);
      add_reset({lane, "lane_lockout"}, 4);
      add_reset({lane, "tail_select"}, 0);
      add_reset({lane, "valid_1"}, 0);
      add_reset({lane, "valid_2"}, 0);
      add_reset({lane, "valid_3"}, 0);
      add_reset({lane, "valid_4"}, 0);
      add_reset({lane, "valid_5"}, 0);
      add_reset({lane, "token_valid"}, 0);
      add_reset({lane, "enable_1"}, 0);
      add_reset({lane, "enable_2"}, 0);
      add_reset({lane, "enable_3"}, 0);
      add_reset({lane, "enable_4"}, 0);
      add_reset({lane, "enable_5"}, 0);
      add_reset({lane, "coef_capture"}, 0);
      add_reset({lane, "queue_write"}, 0);
      add_reset({lane, "queue_read"}, 0);
      add_reset({lane, "queue_count"}, 0);
      add_reset({lane, "queue_select"}, 0);
      add_reset({lane, "write_valid"}, 0);
      add_reset({lane, "u_covariance.read_valid_1"}, 0);
      add_reset({lane, "u_covariance.capture_valid_2"}, 0);
      add_reset({lane, "u_covariance.update_valid_3"}, 0);
      add_reset({lane, "u_covariance.write_valid_4"}, 0);
      add_reset({lane, "u_covariance.config_capture"}, 0);
      add_reset({lane, "u_covariance.resp_valid"}, 0);
    end

    // Event unit
    add_reset("u_events.decide_slot", 0);
    add_reset("u_events.frame_open", 0);
    add_reset("u_events.next_slot", 1);
    add_reset("u_events.next_parity", 0);
    add_reset("u_events.lock_ready", 0);
    add_reset("u_events.lock_near", 0);
    add_reset("u_events.lock_pointer[0]", 0);
    add_reset("u_events.lock_pointer[1]", 1);
    add_reset("u_events.queue_write_pointer", 0);
    add_reset("u_events.queue_read_pointer", 0);
    add_reset("u_events.queue_count", 0);
    add_reset("u_events.response_active", 0);
    add_reset("u_events.response_beat", 0);
  endtask

  // Every term of core_enable held at its idle value
  task automatic list_idle_values();
    string lane;

    add_idle("rst", 0);
    add_idle("u_events.events_idle", 1);
    add_idle("u_events.resp_busy", 0);
    add_idle("u_events.m_axis_tvalid", 0);

    // Front end busy
    add_idle("u_frontend.clear_active", 0);
    add_idle("u_frontend.head_valid", 0);
    add_idle("u_frontend.skid_valid", 0);
    add_idle("u_frontend.in_frame", 0);
    add_idle("u_frontend.generating", 0);
    add_idle("u_frontend.dropping", 0);
    add_idle("u_frontend.in_packet", 0);
    add_idle("u_frontend.flush_active", 0);
    add_idle("u_frontend.cov_flush_active", 0);
    add_idle("u_frontend.cov_settle", 0);
    add_idle("u_frontend.cov_read_pending", 0);
    add_idle("u_frontend.cov_read_valid", 0);

    // Configuration equal to the lane copies
    add_idle("u_frontend.whiten_shift", 10);
    add_idle("u_frontend.mean_shift", 4);
    add_idle("u_frontend.cov_shift", 4);
    add_idle("u_frontend.lockout", 4);

    // Lane activity
    for (int l = 0; l < 2; l++) begin
      lane = $sformatf("gen_lane[%0d].u_lane.", l);
      add_idle({lane, "lane_whiten_shift"}, 10);
      add_idle({lane, "lane_mean_shift"}, 4);
      add_idle({lane, "lane_cov_shift"}, 4);
      add_idle({lane, "lane_lockout"}, 4);
      add_idle({lane, "tail_select"}, 0);
      add_idle({lane, "valid_1"}, 0);
      add_idle({lane, "valid_2"}, 0);
      add_idle({lane, "valid_3"}, 0);
      add_idle({lane, "valid_4"}, 0);
      add_idle({lane, "valid_5"}, 0);
      add_idle({lane, "token_valid"}, 0);
      add_idle({lane, "queue_count"}, 0);
      add_idle({lane, "write_valid"}, 0);
      add_idle({lane, "coef_capture"}, 0);
      add_idle({lane, "u_covariance.read_valid_1"}, 0);
      add_idle({lane, "u_covariance.capture_valid_2"}, 0);
      add_idle({lane, "u_covariance.update_valid_3"}, 0);
      add_idle({lane, "u_covariance.write_valid_4"}, 0);
      add_idle({lane, "u_covariance.config_capture"}, 0);
      add_idle({lane, "u_covariance.resp_valid"}, 0);
    end
  endtask

  logic [31:0] noise = 32'h2545_f491;

  function automatic logic [31:0] next_noise(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Random background. The scan_in stream keeps each random bit for RUN cycles, because a
  // change on every cycle toggles the arithmetic under the chains and makes the simulation
  // several times slower. Every flop inverts, so the loaded values alternate along a run.
  localparam int RUN = 16;

  task automatic fill_noise();
    int flop;

    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < length[c]; p++) begin
        if (p % RUN == 0) begin
          noise = next_noise(noise);
        end
        flop = flop_at[c][p];
        load_value[flop] = noise[0] ^ flop_inversions[flop][0];
      end
    end
  endtask

  // One shift of the longest chain's length, from a falling edge to a falling edge. It
  // loads load_value and, with unload set, reads the last capture into unload_value.
  // Flop p holds the bit driven in cycle longest - 1 - p, and after a capture it leaves
  // scan_out in cycle length - 1 - p.
  task automatic shift(input bit unload);
    int flop;
    int position;

    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = longest - 1 - cycle;
        scan_in[chain] = 1'b0;
        if (position < length[chain]) begin
          flop = flop_at[chain][position];
          scan_in[chain] = load_value[flop] ^ flop_inversions[flop][0];
        end
      end
      #(PERIOD_NS / 4.0);
      if (unload) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          position = length[chain] - 1 - cycle;
          if (position >= 0) begin
            flop = flop_at[chain][position];
            unload_value[flop] = scan_out[chain] ^ total_inversions[chain][0] ^ flop_inversions[flop][0];
          end
        end
      end
      @(negedge clk);
    end
  endtask

  // One functional edge with scan_en at 0
  task automatic capture(input logic reset_pin, output logic enable, output int edges);
    for (int f = 0; f < flop_count; f++) begin
      held_value[f] = load_value[f];
    end
    scan_en = 1'b0;
    rst_n = reset_pin;
    #(PERIOD_NS / 4.0);
    enable = core_gate_enable;
    core_edges = 0;
    counting = 1'b1;
    @(negedge clk);
    counting = 1'b0;
    edges = core_edges;
    scan_en = 1'b1;
    rst_n = 1'b1;
  endtask

  int failures = 0;

  function automatic void report_mismatch(input string pattern, input int flop, input logic expected);
    $display("CAPTURE %s mismatch chain %0d position %0d %s bit %0d: captured %b, expected %b",
             pattern, flop_chain[flop], flop_position[flop], flop_register[flop], flop_bit[flop],
             unload_value[flop], expected);
  endfunction

  initial begin : check
    string chains_path;
    string flops_path;
    int file;
    int index;
    int chain;
    int position;
    int inversions;
    string clock_class;
    string register;
    int bit_index;
    logic reset_enable;
    logic hold_enable;
    int reset_edges;
    int hold_edges;
    int core_checked;
    int core_mismatched;
    int always_checked;
    int always_mismatched;
    int unchecked;
    int changed;
    logic expected;

    if (!$value$plusargs("chains=%s", chains_path) || !$value$plusargs("flops=%s", flops_path)) begin
      $display("CAPTURE error: +chains=FILE and +flops=FILE are needed");
      $display("CAPTURE FAIL");
      $finish;
    end

    // Chain table
    file = $fopen(chains_path, "r");
    if (file == 0) begin
      $display("CAPTURE error: cannot open %s", chains_path);
      $display("CAPTURE FAIL");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %d %d", index, length[c], total_inversions[c]) != 3 || index != c
          || length[c] > MAX_LENGTH) begin
        $display("CAPTURE error: %s has no usable line for chain %0d", chains_path, c);
        $display("CAPTURE FAIL");
        $finish;
      end
      longest = (length[c] > longest) ? length[c] : longest;
      for (int p = 0; p < MAX_LENGTH; p++) begin
        flop_at[c][p] = -1;
      end
    end
    $fclose(file);

    // Flop table: chain, position, inversions from scan_in, clock class, register, bit
    file = $fopen(flops_path, "r");
    if (file == 0) begin
      $display("CAPTURE error: cannot open %s", flops_path);
      $display("CAPTURE FAIL");
      $finish;
    end
    while ($fscanf(file, "%d %d %d %s %s %d", chain, position, inversions, clock_class, register, bit_index) == 6) begin
      if (chain < 0 || chain >= CHAINS || position < 0 || position >= length[chain]
          || flop_at[chain][position] != -1 || flop_count >= MAX_FLOPS) begin
        $display("CAPTURE error: %s line %0d, chain %0d position %0d, does not fit the chain table",
                 flops_path, flop_count + 1, chain, position);
        $display("CAPTURE FAIL");
        $finish;
      end
      flop_chain[flop_count] = chain;
      flop_position[flop_count] = position;
      flop_inversions[flop_count] = inversions;
      flop_core[flop_count] = (clock_class == "core");
      flop_register[flop_count] = register;
      flop_bit[flop_count] = bit_index;
      flop_at[chain][position] = flop_count;
      flop_count++;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < length[c]; p++) begin
        if (flop_at[c][p] == -1) begin
          $display("CAPTURE error: no flop at chain %0d position %0d in %s", c, p, flops_path);
          $display("CAPTURE FAIL");
          $finish;
        end
      end
    end

    // Flops by register name
    list_reset_values();
    list_idle_values();
    for (int f = 0; f < flop_count; f++) begin
      flop_reset[f] = -1;
      flop_idle[f] = -1;
      for (int r = 0; r < reset_count; r++) begin
        if (flop_register[f] == reset_register[r]) begin
          flop_reset[f] = r;
          reset_found[r]++;
        end
      end
      for (int r = 0; r < idle_count; r++) begin
        if (flop_register[f] == idle_register[r]) begin
          flop_idle[f] = r;
          idle_found[r]++;
        end
      end
    end
    for (int r = 0; r < reset_count; r++) begin
      if (reset_found[r] == 0) begin
        $display("CAPTURE error: no flop of register %s in the chains", reset_register[r]);
        failures++;
      end
    end
    for (int r = 0; r < idle_count; r++) begin
      if (idle_found[r] == 0) begin
        $display("CAPTURE error: no flop of register %s in the chains", idle_register[r]);
        failures++;
      end
    end

    @(negedge clk);

    // Reset pattern
    fill_noise();
    for (int f = 0; f < flop_count; f++) begin
      if (flop_register[f] == "rst") begin
        load_value[f] = 1'b1;
      end
    end
    shift(1'b0);
    capture(1'b0, reset_enable, reset_edges);

    // Hold pattern, shifted in while the reset pattern leaves
    fill_noise();
    for (int f = 0; f < flop_count; f++) begin
      if (flop_idle[f] >= 0) begin
        load_value[f] = idle_value[flop_idle[f]][flop_bit[f]];
      end
    end
    shift(1'b1);

    core_checked = 0;
    core_mismatched = 0;
    always_checked = 0;
    always_mismatched = 0;
    unchecked = 0;
    changed = 0;
    for (int f = 0; f < flop_count; f++) begin
      if (flop_reset[f] < 0) begin
        unchecked++;
        changed += (unload_value[f] !== held_value[f]);
      end else begin
        expected = reset_value[flop_reset[f]][flop_bit[f]];
        if (flop_core[f]) begin
          core_checked++;
        end else begin
          always_checked++;
        end
        if (unload_value[f] !== expected) begin
          if (flop_core[f]) begin
            core_mismatched++;
          end else begin
            always_mismatched++;
          end
          if (core_mismatched + always_mismatched <= REPORT_LIMIT) begin
            report_mismatch("reset", f, expected);
          end
        end
      end
    end
    $display("CAPTURE reset enable %b edges %0d core_checked %0d core_mismatched %0d always_checked %0d always_mismatched %0d unchecked %0d changed %0d",
             reset_enable, reset_edges, core_checked, core_mismatched, always_checked, always_mismatched,
             unchecked, changed);
    if (reset_enable !== 1'b1 || reset_edges != 1 || core_mismatched != 0 || always_mismatched != 0
        || core_checked == 0 || always_checked == 0) begin
      failures++;
    end

    // Hold capture and the last shift
    capture(1'b1, hold_enable, hold_edges);
    for (int f = 0; f < flop_count; f++) begin
      load_value[f] = flop_inversions[f][0];
    end
    shift(1'b1);

    core_checked = 0;
    core_mismatched = 0;
    unchecked = 0;
    changed = 0;
    for (int f = 0; f < flop_count; f++) begin
      if (flop_core[f]) begin
        core_checked++;
        if (unload_value[f] !== held_value[f]) begin
          core_mismatched++;
          if (core_mismatched <= REPORT_LIMIT) begin
            report_mismatch("hold", f, held_value[f]);
          end
        end
      end else begin
        unchecked++;
        changed += (unload_value[f] !== held_value[f]);
      end
    end
    $display("CAPTURE hold enable %b edges %0d core_checked %0d core_mismatched %0d always_checked 0 always_mismatched 0 unchecked %0d changed %0d",
             hold_enable, hold_edges, core_checked, core_mismatched, unchecked, changed);
    if (hold_enable !== 1'b0 || hold_edges != 0 || core_mismatched != 0 || core_checked == 0) begin
      failures++;
    end

    if (failures == 0) begin
      $display("CAPTURE PASS");
    end else begin
      $display("CAPTURE FAIL");
    end
    $finish;
  end

endmodule

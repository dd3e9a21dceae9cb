`timescale 1ns/1ps

// Reset testbench for a beat left waiting on m_axis. Each case stalls m_axis until an event or
// a covariance response beat waits there, then holds rst_n low for one edge, or for two in the
// control case. The waiting beat and the events queued behind it must never leave, and
// m_axis_tvalid must stay 0 up to the end of the clear. The frames or the read sent after the
// clear must give exactly their own output.
module spd_engine_reset_tb;

  localparam real PERIOD_NS = 0.909;
  localparam int CLEAR_EDGES = 258;
  localparam int FIRST_RESET_CYCLES = 8;
  localparam int STALL_MIN = 20;
  localparam int STALL_MAX = 200;
  localparam int BEAT_WAIT_LIMIT = 2000;
  localparam int RESPONSE_WAIT_LIMIT = 1000;
  localparam int QUIET_CYCLES = 100;
  localparam int DRAIN_LIMIT = 4000;
  localparam longint CYCLE_LIMIT = 200000;
  localparam int ERROR_LINES = 12;

  // Configuration opcodes and registers
  localparam logic [3:0] OPCODE_REGISTER = 4'd1;
  localparam logic [3:0] OPCODE_COEFFICIENT = 4'd2;
  localparam logic [3:0] OPCODE_COVARIANCE = 4'd3;
  localparam logic [7:0] ADDRESS_COV_N = 8'h10;
  localparam logic [7:0] ADDRESS_SHIFTS = 8'h11;
  localparam logic [7:0] ADDRESS_LOCKOUT = 8'h12;
  localparam logic [31:0] SHIFTS = 32'h0004_0400;
  localparam int CH_EN_WORDS = 16;
  localparam int CHANNELS = 512;
  localparam int FRAME_BEATS = 256;

  // Input pattern and the output it gives. Frame 0 has 500 on channels 4i and frame 1 on
  // channels 4i+1, so with w[c][4] = 1 and WSHIFT 0 frame 1 gives e = 500^2 >> 3 on every
  // channel 4i. A covariance frame of frame 0's pattern gives C(c, c) = C(c, c+4) =
  // (500^2 << 8) >> CSHIFT on those channels.
  localparam logic [11:0] SPIKE = 12'd500;
  localparam logic [27:0] SPIKE_ENERGY = 28'd31250;
  localparam int EVENT_STEP = 4;
  localparam int READ_CHANNEL = 448;
  localparam logic [31:0] READ_TERM = 32'd4000000;

  typedef struct packed {
    int          run;
    longint      cycle;
    bit          stale;
    logic [63:0] data;
    logic        user;
    logic        last;
  } beat_t;

  // Ports of the design
  logic clk = 1'b0;
  logic rst_n = 1'b0;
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
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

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

  // Monitor state. The bound gate monitors read clk, rst_n and cycle here. A run is the
  // traffic between two first edges with rst_n low, and every m_axis beat is kept with its run.
  longint cycle = 0;
  bit armed = 1'b0;
  bit previous_low = 1'b0;
  int run = 0;
  bit clearing = 1'b0;
  int high_edges = 0;
  int valid_edges = 0;
  int ready_edges = 0;
  longint edges_since_reset = 0;
  longint first_accept_edge = 0;
  int clears_checked = 0;
  longint samples_accepted = 0;
  int reads_accepted = 0;
  int responses_done = 0;
  bit in_packet = 1'b0;
  longint response_beats = 0;
  longint quiet_cycles = 0;
  longint last_accept_cycle = 0;
  beat_t output_beats [$];

  // Beat on m_axis at the last first edge with rst_n low
  bit edge_waiting = 1'b0;
  beat_t edge_beat = '0;

  // Results
  int error_count = 0;
  int case_first_error = 0;
  int cases_passed = 0;
  int cases_run = 0;
  string stall_summary = "";
  string case_name = "setup";

  // Expected output of the runs before and after the reset under test
  beat_t expected_before [$];
  beat_t expected_after [$];

  // Clock
  initial begin : clock_generator
    real high_ns;
    high_ns = $floor(PERIOD_NS * 500.0 + 0.5) / 1000.0;
    forever begin
      #(PERIOD_NS - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  function automatic string describe(input beat_t beat);
    if (beat.user == 1'b0) begin
      return $sformatf("event frame %0d channel %0d energy %0d", beat.data[63:48], beat.data[40:32], beat.data[27:0]);
    end
    return $sformatf("covariance response word %h, tlast %b", beat.data, beat.last);
  endfunction

  function automatic bit same_beat(input beat_t a, input beat_t b);
    return a.data === b.data && a.user === b.user && a.last === b.last;
  endfunction

  task automatic report_error(input string text);
    error_count++;
    if (error_count - case_first_error <= ERROR_LINES) begin
      $display("ERROR cycle %0d, case %s: %s", cycle, case_name, text);
    end else if (error_count - case_first_error == ERROR_LINES + 1) begin
      $display("NOTE case %s: further errors counted but not shown", case_name);
    end
  endtask

  task automatic end_run();
    $display("RESET cycles %0d clears %0d cases %0d of %0d passed, stalls%s, errors %0d",
             cycle, clears_checked, cases_passed, cases_run, stall_summary, error_count);
    if (error_count == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  endtask

  // Monitor at the rising edge
  always @(posedge clk) begin : monitor
    bit low;
    bit first_low;
    bit s_fire;
    bit m_fire;
    beat_t beat;
    int channel;
    longint needed;
    string origin;

    cycle++;
    low = (rst_n === 1'b0);
    first_low = low && !previous_low;
    s_fire = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
    m_fire = (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b1);
    beat = '{run: run, cycle: cycle, stale: 1'b0, data: m_axis_tdata, user: m_axis_tuser, last: m_axis_tlast};

    if (armed) begin
      // Handshake outputs in reset and clear. At the first edge with rst_n low they still show
      // the cycle before it.
      if (low && !first_low && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        report_error($sformatf("s_axis_tready=%b m_axis_tvalid=%b with rst_n low", s_axis_tready, m_axis_tvalid));
      end
      if (!low && clearing) begin
        high_edges++;
        if (m_axis_tvalid !== 1'b0) begin
          valid_edges++;
          if (valid_edges == 1) begin
            report_error($sformatf("m_axis_tvalid=%b at edge %0d with rst_n at 1, inside the clear (%s)",
                                   m_axis_tvalid, high_edges, describe(beat)));
          end
        end
        if (high_edges < CLEAR_EDGES && s_axis_tready !== 1'b0) begin
          ready_edges++;
          if (ready_edges == 1) begin
            report_error($sformatf("s_axis_tready=%b at edge %0d with rst_n at 1, before the end of the clear",
                                   s_axis_tready, high_edges));
          end
        end
        if (high_edges == CLEAR_EDGES) begin
          clearing = 1'b0;
          clears_checked++;
          if (s_axis_tready !== 1'b1) begin
            report_error($sformatf("s_axis_tready=%b at edge %0d with rst_n at 1, where the clear ends",
                                   s_axis_tready, CLEAR_EDGES));
          end
          if (valid_edges + ready_edges > 1) begin
            $display("NOTE clear after cycle %0d: m_axis_tvalid 1 at %0d and s_axis_tready 1 at %0d of its %0d edges",
                     cycle - CLEAR_EDGES, valid_edges, ready_edges, CLEAR_EDGES);
          end
        end
      end

      // m_axis beats. An event needs its completing beat, and a response a read, accepted in
      // the same run before it.
      if (m_fire) begin
        origin = "";
        if (edge_waiting && same_beat(beat, edge_beat)) begin
          origin = ", as the beat that waited at the reset edge did";
        end
        if (m_axis_tuser === 1'b0) begin
          channel = int'(m_axis_tdata[40:32]);
          needed = longint'(m_axis_tdata[63:48]) * FRAME_BEATS + (channel + 6 > 511 ? 511 : channel + 6) / 2 + 1;
          beat.stale = (samples_accepted < needed);
          if (beat.stale) begin
            report_error($sformatf("%s left with %0d sample beats accepted since the reset, before its completing beat, so it comes from before the reset%s",
                                   describe(beat), samples_accepted, origin));
          end
        end else begin
          response_beats++;
          beat.stale = (reads_accepted <= responses_done);
          if (beat.stale) begin
            report_error($sformatf("%s left with no covariance read accepted since the reset, so it comes from before the reset%s",
                                   describe(beat), origin));
          end
          if (m_axis_tlast === 1'b1) begin
            responses_done++;
          end
        end
        output_beats.push_back(beat);
      end

      // s_axis beats. A handshake at the first edge with rst_n low is discarded.
      if (s_fire && low && !first_low) begin
        report_error("s_axis handshake with rst_n low");
      end
      if (!low) begin
        edges_since_reset++;
      end
      if (s_fire && !low) begin
        if (first_accept_edge == 0) begin
          first_accept_edge = edges_since_reset;
        end
        last_accept_cycle = cycle;
        if (in_packet) begin
          in_packet = (s_axis_tlast !== 1'b1);
        end else if (s_axis_tuser === 1'b1) begin
          in_packet = (s_axis_tlast !== 1'b1);
          if (s_axis_tlast === 1'b1 && s_axis_tdata[31:28] == OPCODE_COVARIANCE) begin
            reads_accepted++;
          end
        end else begin
          samples_accepted++;
        end
      end
    end

    // Reset takes effect at this edge
    if (first_low) begin
      edge_waiting = armed && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      edge_beat = beat;
      run++;
      samples_accepted = 0;
      reads_accepted = 0;
      responses_done = 0;
      in_packet = 1'b0;
      first_accept_edge = 0;
      armed = 1'b1;
    end
    if (low) begin
      clearing = 1'b1;
      high_edges = 0;
      valid_edges = 0;
      ready_edges = 0;
      edges_since_reset = 0;
    end
    previous_low = low;
    quiet_cycles = (m_axis_tvalid === 1'b1) ? 0 : quiet_cycles + 1;

    if (cycle > CYCLE_LIMIT) begin
      report_error($sformatf("watchdog: run exceeds %0d cycles", CYCLE_LIMIT));
      end_run();
    end
  end

  // Stimulus
  task automatic drive_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 32'd0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Drive at a falling edge and return at the falling edge after the handshake. s_axis_tready
  // comes from a register, so its value at the falling edge is the one the next rising edge
  // samples.
  task automatic send_beat(input logic [31:0] data, input logic user, input logic last);
    int waited;
    bit taken;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    waited = 0;
    do begin
      taken = (s_axis_tready === 1'b1);
      @(negedge clk);
      waited++;
      if (waited > BEAT_WAIT_LIMIT) begin
        report_error($sformatf("s_axis beat %h held for %0d cycles", data, BEAT_WAIT_LIMIT));
        end_run();
      end
    end while (!taken);
    drive_idle();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_and_clear(input int cycles);
    int waited;
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 2 * CLEAR_EDGES) begin
        report_error($sformatf("s_axis_tready did not rise within %0d cycles after reset", 2 * CLEAR_EDGES));
        end_run();
      end
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    send_beat({OPCODE_REGISTER, 20'd0, address}, 1'b1, 1'b0);
    send_beat(value, 1'b1, 1'b1);
  endtask

  // w[c][4] = 1, the other coefficients and the scale 0
  task automatic write_coefficient_row(input int channel);
    logic [127:0] row;
    row = 128'd1 << 48;
    send_beat({OPCODE_COEFFICIENT, 19'd0, 9'(channel)}, 1'b1, 1'b0);
    for (int i = 0; i < 4; i++) begin
      send_beat(row[32*i +: 32], 1'b1, i == 3);
    end
  endtask

  task automatic write_registers();
    write_register(ADDRESS_SHIFTS, SHIFTS);
    write_register(ADDRESS_LOCKOUT, 32'd0);
  endtask

  task automatic enable_all_channels();
    for (int w = 0; w < CH_EN_WORDS; w++) begin
      write_register(8'(w), 32'hffff_ffff);
    end
  endtask

  task automatic read_covariance(input int channel);
    send_beat({OPCODE_COVARIANCE, 19'd0, 9'(channel)}, 1'b1, 1'b1);
  endtask

  // Frame p has SPIKE on channels c with c mod 4 = p
  task automatic send_frame(input int pattern);
    logic [11:0] even;
    logic [11:0] odd;
    for (int b = 0; b < FRAME_BEATS; b++) begin
      even = ((2 * b) % 4 == pattern) ? SPIKE : 12'd0;
      odd = ((2 * b + 1) % 4 == pattern) ? SPIKE : 12'd0;
      send_beat({4'd0, odd, 4'd0, even}, 1'b0, b == FRAME_BEATS - 1);
    end
  endtask

  task automatic drain_output();
    int waited;
    waited = 0;
    while (quiet_cycles < QUIET_CYCLES || cycle - last_accept_cycle < QUIET_CYCLES || m_axis_tready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        report_error($sformatf("m_axis not quiet within %0d cycles", DRAIN_LIMIT));
        return;
      end
    end
  endtask

  // Expected output
  function automatic beat_t event_beat(input int channel);
    return '{run: 0, cycle: 0, stale: 1'b0, data: {16'd1, 7'd0, 9'(channel), 4'd0, SPIKE_ENERGY}, user: 1'b0, last: 1'b1};
  endfunction

  function automatic beat_t response_beat(input logic [63:0] data, input bit last);
    return '{run: 0, cycle: 0, stale: 1'b0, data: data, user: 1'b1, last: last};
  endfunction

  task automatic expect_events(inout beat_t list [$]);
    list.delete();
    for (int c = 0; c < CHANNELS; c += EVENT_STEP) begin
      list.push_back(event_beat(c));
    end
  endtask

  // Compare the beats of one run with a list. The run before the reset is cut, so it is
  // compared as a prefix. Beats left over from an earlier run have been reported already.
  task automatic compare_run(input string what, input int run_number, ref beat_t list [$], input bit prefix,
                             output int received, output int stale);
    received = 0;
    stale = 0;
    foreach (output_beats[i]) begin
      if (output_beats[i].run != run_number) begin
        continue;
      end
      if (output_beats[i].stale) begin
        stale++;
        continue;
      end
      if (received >= list.size()) begin
        report_error($sformatf("%s: extra m_axis beat %0d at cycle %0d (%s), %0d expected",
                               what, received, output_beats[i].cycle, describe(output_beats[i]), list.size()));
      end else if (!same_beat(output_beats[i], list[received])) begin
        report_error($sformatf("%s: m_axis beat %0d at cycle %0d is %s, expected %s",
                               what, received, output_beats[i].cycle, describe(output_beats[i]),
                               describe(list[received])));
      end
      received++;
    end
    if (!prefix && received < list.size()) begin
      report_error($sformatf("%s: %0d of %0d m_axis beats received, first missing %s",
                             what, received, list.size(), describe(list[received])));
    end
  endtask

  // One case: (a) events queued, output open after the reset edge, (b) the same with the output
  // stalled through the clear, (c) a response cut after its first beat, (d) as (a) with two
  // cycles of reset
  task automatic run_case(input byte letter);
    bit response;
    int reset_cycles;
    int stall;
    int hold;
    int first_run;
    int received_before;
    int received_after;
    int stale_before;
    int stale_after;
    longint responses_start;
    longint waited;
    bit waiting;
    beat_t waiting_beat;
    string waiting_text;
    string reset_text;
    string verdict;

    case_name = string'(letter);
    case_first_error = error_count;
    response = (letter == "c");
    reset_cycles = (letter == "d") ? 2 : 1;
    stall = int'($urandom_range(STALL_MAX, STALL_MIN));
    hold = int'($urandom_range(STALL_MAX, STALL_MIN));

    // Reset, clear and configuration
    m_axis_tready = 1'b1;
    reset_and_clear(FIRST_RESET_CYCLES);
    first_run = run;
    write_registers();
    if (response) begin
      write_register(ADDRESS_COV_N, 32'd1);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      write_coefficient_row(c);
    end
    enable_all_channels();

    // Traffic up to the stall
    if (response) begin
      expected_before.delete();
      expected_before.push_back(response_beat({32'd0, READ_TERM}, 1'b0));
      expected_before.push_back(response_beat(64'd0, 1'b0));
      expected_before.push_back(response_beat({32'd0, READ_TERM}, 1'b0));
      expected_before.push_back(response_beat(64'd0, 1'b1));
      send_frame(0);
      responses_start = response_beats;
      read_covariance(READ_CHANNEL);
      waited = 0;
      while (response_beats == responses_start) begin
        @(negedge clk);
        waited++;
        if (waited > RESPONSE_WAIT_LIMIT) begin
          report_error($sformatf("no response beat within %0d cycles of the covariance read", RESPONSE_WAIT_LIMIT));
          break;
        end
      end
    end else begin
      expect_events(expected_before);
      send_frame(0);
      send_frame(1);
    end
    m_axis_tready = 1'b0;
    wait_cycles(stall);

    // Reset under test. m_axis_tready is 0 at its first edge, so the beat on m_axis waits.
    rst_n = 1'b0;
    @(negedge clk);
    m_axis_tready = (letter != "b");
    if (reset_cycles > 1) begin
      wait_cycles(reset_cycles - 1);
    end
    rst_n = 1'b1;
    waiting = edge_waiting;
    waiting_beat = edge_beat;
    if (letter == "b") begin
      fork
        begin
          wait_cycles(CLEAR_EDGES + hold);
          m_axis_tready = 1'b1;
        end
      join_none
    end

    // Traffic after the reset, offered from the first cycle of the clear. Coefficient rows
    // keep their contents through reset.
    if (response) begin
      expected_after.delete();
      for (int i = 0; i < 4; i++) begin
        expected_after.push_back(response_beat(64'd0, i == 3));
      end
      read_covariance(READ_CHANNEL);
    end else begin
      expect_events(expected_after);
      write_registers();
      enable_all_channels();
      send_frame(0);
      send_frame(1);
    end
    drain_output();

    // Results
    compare_run("before the reset", first_run, expected_before, 1'b1, received_before, stale_before);
    compare_run("after the reset", first_run + 1, expected_after, 1'b0, received_after, stale_after);
    if (!waiting) begin
      report_error("no beat waited on m_axis at the first edge with rst_n low");
      waiting_text = "nothing";
    end else begin
      waiting_text = describe(waiting_beat);
      if (received_before >= expected_before.size() || !same_beat(waiting_beat, expected_before[received_before])) begin
        report_error($sformatf("the beat waiting at the reset edge is %s, not the next expected beat of its run", waiting_text));
      end
    end
    if (first_accept_edge != CLEAR_EDGES) begin
      report_error($sformatf("the first s_axis beat after the reset, offered from its first cycle, was accepted at edge %0d with rst_n at 1, not at edge %0d",
                             first_accept_edge, CLEAR_EDGES));
    end
    if (response && received_before != 1) begin
      report_error($sformatf("%0d response beats left before the reset, 1 planned", received_before));
    end
    cases_run++;
    stall_summary = {stall_summary, $sformatf(" %s %0d", case_name, stall)};
    if (letter == "b") begin
      stall_summary = {stall_summary, $sformatf(" (%0d after the clear)", hold)};
    end
    verdict = "FAIL";
    if (error_count == case_first_error) begin
      cases_passed++;
      verdict = "PASS";
    end
    reset_text = $sformatf("reset %0d cycle", reset_cycles);
    if (reset_cycles > 1) begin
      reset_text = {reset_text, "s"};
    end
    if (letter == "b") begin
      reset_text = {reset_text, $sformatf(", m_axis_tready 0 until %0d cycles after the clear", hold)};
    end
    $display("CASE %s %s: stall %0d cycles, %s, waiting at the edge: %s; before the reset %0d of %0d beats, after it %0d of %0d and %0d from before it; %0d errors",
             case_name, verdict, stall, reset_text, waiting_text, received_before, expected_before.size(),
             received_after, expected_after.size(), stale_after, error_count - case_first_error);
  endtask

  initial begin : driver
    int unsigned seed;
    string cases;

    seed = 1;
    cases = "abcd";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    void'($urandom(seed));
    $display("RUN seed %0d, cases %s", seed, cases);

    @(negedge clk);
    for (int i = 0; i < cases.len(); i++) begin
      if (!(cases.getc(i) inside {"a", "b", "c", "d"})) begin
        report_error($sformatf("+cases=%s: no case %s", cases, string'(cases.getc(i))));
        end_run();
      end
      run_case(cases.getc(i));
    end
    end_run();
  end

endmodule

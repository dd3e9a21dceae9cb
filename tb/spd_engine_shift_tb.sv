`timescale 1ns/1ps

// Scan shift testbench of the RTL. The engine is reset, configured and given one frame, and
// after an idle gap scan_en is held at 1 for a shift at 100 MHz with random inputs, so every
// gated register is clocked with whatever its logic presents. The RTL assertions and the bound
// monitors must stay quiet, and after a reset at the end of the shift they must hold again for
// one more frame. Verilator stops the run at the first assertion that fails.
module spd_engine_shift_tb;

  localparam real FUNC_PERIOD_NS = 0.909;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int SHIFT_CYCLES = 600;
  localparam int IDLE_MIN = 300;
  localparam int IDLE_MAX = 1500;
  localparam int RESET_CYCLES = 8;
  localparam int BEAT_WAIT_LIMIT = 2000;
  localparam int READY_RISE_LIMIT = 1000;
  localparam int QUIET_CYCLES = 200;

  // Configuration opcodes and registers
  localparam logic [3:0] OPCODE_REGISTER = 4'd1;
  localparam logic [3:0] OPCODE_COEFFICIENT = 4'd2;
  localparam int CH_EN_WORDS = 16;
  localparam int SETUP_BEATS = 512 * 5 + CH_EN_WORDS * 2;
  localparam int FRAME_BEATS = 256;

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

  // State shared with the bound gate monitors, which read clk, rst_n and cycle here
  real period_ns = FUNC_PERIOD_NS;
  longint cycle = 0;
  bit shifting = 1'b0;
  int error_count = 0;
  longint shift_edges = 0;
  longint shift_core_edges = 0;
  longint accepted_beats = 0;
  longint quiet_cycles = 0;

  // Clock, functional or shift period
  initial begin : clock_generator
    real high_ns;
    forever begin
      high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Counters at the rising edge
  always @(posedge clk) begin
    cycle++;
    if (shifting) begin
      shift_edges++;
    end else begin
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        accepted_beats++;
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
      end
    end
  end

  // Scan shift must clock the core behind the root gate at every edge
  always @(posedge dut.core_clk) begin
    if (shifting) begin
      shift_core_edges++;
    end
  end

  task automatic report_error(input string text);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic end_run();
    $display("SHIFT cycles %0d shift_edges %0d core_edges %0d beats %0d errors %0d",
             cycle, shift_edges, shift_core_edges, accepted_beats, error_count);
    if (error_count == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL");
    end
    $finish;
  endtask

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

  task automatic reset_and_clear();
    int waited;
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > READY_RISE_LIMIT) begin
        report_error($sformatf("s_axis_tready did not rise within %0d cycles after reset", READY_RISE_LIMIT));
        end_run();
      end
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    send_beat({OPCODE_REGISTER, 20'd0, address}, 1'b1, 1'b0);
    send_beat(value, 1'b1, 1'b1);
  endtask

  // Random coefficients, and a scale from 1.0 to 4.0
  task automatic write_coefficient_row(input int channel);
    logic [127:0] row;
    for (int i = 0; i < 4; i++) begin
      row[32*i +: 32] = $urandom;
    end
    row[111:96] = 16'(256 + $urandom_range(768));
    row[127:112] = 16'd0;
    send_beat({OPCODE_COEFFICIENT, 19'd0, 9'(channel)}, 1'b1, 1'b0);
    for (int i = 0; i < 4; i++) begin
      send_beat(row[32*i +: 32], 1'b1, i == 3);
    end
  endtask

  task automatic enable_all_channels();
    for (int w = 0; w < CH_EN_WORDS; w++) begin
      write_register(8'(w), 32'hffff_ffff);
    end
  endtask

  task automatic send_frame();
    logic [11:0] even;
    logic [11:0] odd;
    for (int b = 0; b < FRAME_BEATS; b++) begin
      even = 12'($urandom);
      odd = 12'($urandom);
      send_beat({4'd0, odd, 4'd0, even}, 1'b0, b == FRAME_BEATS - 1);
    end
  endtask

  task automatic drain_output();
    int waited;
    waited = 0;
    while (quiet_cycles < QUIET_CYCLES) begin
      @(negedge clk);
      waited++;
      if (waited > BEAT_WAIT_LIMIT) begin
        report_error($sformatf("m_axis still busy %0d cycles after the frame", BEAT_WAIT_LIMIT));
        end_run();
      end
    end
  endtask

  // Shift with random inputs. rst_n falls two cycles before scan_en to set the reset register
  // first, because otherwise the first functional edge would check the state that the shift left.
  task automatic shift();
    period_ns = SHIFT_PERIOD_NS;
    scan_en = 1'b1;
    shifting = 1'b1;
    $display("NOTE scan_en rises at %0t, cycle %0d", $time, cycle);
    for (int n = 0; n < SHIFT_CYCLES; n++) begin
      @(negedge clk);
      scan_in = 8'($urandom);
      s_axis_tvalid = 1'($urandom);
      s_axis_tdata = $urandom;
      s_axis_tuser = 1'($urandom);
      s_axis_tlast = 1'($urandom);
      m_axis_tready = 1'($urandom);
    end
    drive_idle();
    scan_in = 8'd0;
    rst_n = 1'b0;
    wait_cycles(2);
    scan_en = 1'b0;
    shifting = 1'b0;
    period_ns = FUNC_PERIOD_NS;
    m_axis_tready = 1'b1;
  endtask

  initial begin : driver
    int unsigned seed;
    int idle;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    idle = int'($urandom_range(IDLE_MAX, IDLE_MIN));
    $display("RUN seed %0d, idle %0d cycles, shift %0d cycles at %0.1f ns", seed, idle, SHIFT_CYCLES, SHIFT_PERIOD_NS);

    // Functional run before the shift
    m_axis_tready = 1'b1;
    @(negedge clk);
    reset_and_clear();
    for (int c = 0; c < 512; c++) begin
      write_coefficient_row(c);
    end
    enable_all_channels();
    send_frame();
    wait_cycles(idle);
    if (accepted_beats != SETUP_BEATS + FRAME_BEATS) begin
      report_error($sformatf("%0d s_axis beats accepted before the shift, %0d sent",
                             accepted_beats, SETUP_BEATS + FRAME_BEATS));
    end

    shift();
    if (shift_core_edges != SHIFT_CYCLES + 2) begin
      report_error($sformatf("core clock gave %0d edges in %0d shift cycles", shift_core_edges, SHIFT_CYCLES + 2));
    end

    // Functional run after the shift, from the reset that began in it
    reset_and_clear();
    enable_all_channels();
    send_frame();
    drain_output();
    if (accepted_beats != SETUP_BEATS + CH_EN_WORDS * 2 + 2 * FRAME_BEATS) begin
      report_error($sformatf("%0d s_axis beats accepted outside the shift, %0d sent",
                             accepted_beats, SETUP_BEATS + CH_EN_WORDS * 2 + 2 * FRAME_BEATS));
    end
    end_run();
  end

endmodule

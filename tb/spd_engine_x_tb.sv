`timescale 1ns/1ps

// Four-state reset testbench of the engine
module spd_engine_x_tb;

  localparam real PERIOD_NS = 0.909;
  localparam int STIM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 32768;
  localparam int RESET_CYCLES = 4;
  localparam int READY_LIMIT = 4000;
  localparam int DRAIN_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  // Case file kinds
  localparam logic [3:0] KIND_BEAT = 4'd0;
  localparam logic [3:0] KIND_RESET = 4'd1;
  localparam logic [3:0] KIND_IDLE = 4'd2;
  localparam logic [3:0] KIND_DRAIN = 4'd3;
  localparam logic [3:0] KIND_END = 4'd15;

  // Input stream states
  localparam int STREAM_BETWEEN = 0;
  localparam int STREAM_FRAME = 1;
  localparam int STREAM_PACKET = 2;
  localparam int STREAM_TAIL = 3;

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
  logic m_axis_tready = 1'b1;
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

  always #(PERIOD_NS / 2.0) clk = !clk;

  logic [63:0] stim [STIM_DEPTH];
  logic [71:0] expect_word [EXPECT_DEPTH];
  string case_path;
  int frame_limit = 1;

  // Monitor state
  bit checking = 1'b0;
  bit comparing = 1'b1;
  longint cycle = 0;
  longint checked_cycles = 0;
  int unknown_count = 0;
  int beat_count = 0;
  int matched_count = 0;
  int mismatch_count = 0;
  int expect_index = 0;
  int quiet_cycles = 0;
  int error_count = 0;

  // Use a reduction XOR, which is X when any bit is X or Z. Icarus returns 1 for
  // $isunknown of a concatenation whatever its bits.
  function automatic bit unknown_control();
    if ((^{s_axis_tready, m_axis_tvalid, scan_out}) === 1'bx) begin
      return 1'b1;
    end
    if (m_axis_tvalid === 1'b1) begin
      return (^{m_axis_tuser, m_axis_tlast, m_axis_tdata}) === 1'bx;
    end
    return 1'b0;
  endfunction

  // Unknown check at the falling edge
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked_cycles++;
      if (unknown_control()) begin
        unknown_count++;
        if (unknown_count <= REPORT_LIMIT) begin
          $display("XCHECK unknown at cycle %0d: rst_n=%b s_axis_tready=%b m_axis_tvalid=%b tuser=%b tlast=%b tdata=%h scan_out=%b",
                   cycle, rst_n, s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata, scan_out);
        end
      end
    end
  end

  // Output prefix compare
  always @(posedge clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beat_count++;
      quiet_cycles = 0;
      while (expect_index < EXPECT_DEPTH && expect_word[expect_index][71:68] == KIND_RESET && beat_count == 1) begin
        expect_index++;
      end
      if (comparing && expect_index < EXPECT_DEPTH && expect_word[expect_index][71:68] == KIND_BEAT) begin
        if (expect_word[expect_index][65:0] === {m_axis_tlast, m_axis_tuser, m_axis_tdata}) begin
          matched_count++;
        end else begin
          mismatch_count++;
          if (mismatch_count <= REPORT_LIMIT) begin
            $display("XCHECK beat %0d differs: tdata=%h tuser=%b tlast=%b, expected entry %0d %h",
                     beat_count, m_axis_tdata, m_axis_tuser, m_axis_tlast, expect_index, expect_word[expect_index][65:0]);
          end
        end
        expect_index++;
      end
    end else begin
      quiet_cycles++;
    end
  end

  task automatic idle_cycles(input longint count);
    s_axis_tvalid = 1'b0;
    repeat (count) @(negedge clk);
  endtask

  // One s_axis beat
  task automatic offer_beat(input logic [63:0] word);
    s_axis_tdata = word[31:0];
    s_axis_tuser = word[32];
    s_axis_tlast = word[33];
    s_axis_tvalid = 1'b1;
    for (int waited = 0; s_axis_tready !== 1'b1; waited++) begin
      if (waited > READY_LIMIT) begin
        $display("XCHECK error: beat %h held for %0d cycles", word, READY_LIMIT);
        error_count++;
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic apply_reset(input longint hold, input bit first);
    s_axis_tvalid = 1'b0;
    rst_n = 1'b0;
    // The checks start once rst_n has been sampled low on two edges
    repeat (2) @(negedge clk);
    checking = 1'b1;
    if (!first) begin
      comparing = 1'b0;
    end
    repeat ((hold > RESET_CYCLES ? hold : RESET_CYCLES) - 2) @(negedge clk);
    rst_n = 1'b1;
    for (int waited = 0; s_axis_tready !== 1'b1; waited++) begin
      if (waited > READY_LIMIT) begin
        $display("XCHECK error: s_axis_tready did not rise within %0d cycles of reset", READY_LIMIT);
        error_count++;
        return;
      end
      @(negedge clk);
    end
  endtask

  initial begin : driver
    int state;
    int beat;
    int frames;
    logic [3:0] kind;
    logic [63:0] word;

    if (!$value$plusargs("case=%s", case_path)) begin
      $display("XCHECK error: no +case=PATH given (the case file name without .stim)");
      $display("XCHECK FAIL");
      $finish;
    end
    void'($value$plusargs("frames=%d", frame_limit));
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = {12'd0, KIND_END, 48'd0};
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_word[i] = {KIND_END, 68'd0};
    end
    $readmemh({case_path, ".stim"}, stim);
    $readmemh({case_path, ".exp"}, expect_word);
    if (stim[0][51:48] != KIND_RESET) begin
      $display("XCHECK error: %s.stim does not start with a reset command", case_path);
      $display("XCHECK FAIL");
      $finish;
    end

    @(negedge clk);
    state = STREAM_BETWEEN;
    beat = 0;
    frames = 0;
    for (int i = 0; i < STIM_DEPTH && frames < frame_limit && error_count == 0; i++) begin
      word = stim[i];
      kind = word[51:48];
      case (kind)
        KIND_BEAT: begin
          idle_cycles(longint'(word[47:40]));
          offer_beat(word);
          if (state == STREAM_BETWEEN) begin
            state = word[32] ? STREAM_PACKET : STREAM_FRAME;
            beat = 0;
          end
          case (state)
            STREAM_FRAME: begin
              if (!word[32]) begin
                beat++;
                if (word[33] || beat == 256) begin
                  frames++;
                  state = word[33] ? STREAM_BETWEEN : STREAM_TAIL;
                end
              end
            end
            default: begin
              if (word[33]) begin
                state = STREAM_BETWEEN;
              end
            end
          endcase
        end
        KIND_RESET: begin
          apply_reset(longint'(word[31:0]), i == 0);
          state = STREAM_BETWEEN;
        end
        KIND_IDLE: idle_cycles(longint'(word[31:0]));
        KIND_DRAIN: begin
          s_axis_tvalid = 1'b0;
          @(negedge clk);
          for (int waited = 0; quiet_cycles < int'(word[31:0]); waited++) begin
            if (waited > READY_LIMIT) begin
              $display("XCHECK error: m_axis not quiet for %0d cycles within %0d", word[31:0], READY_LIMIT);
              error_count++;
              break;
            end
            @(negedge clk);
          end
        end
        KIND_END: break;
        default: begin
          $display("XCHECK error: stimulus entry %0d has kind %0d", i, kind);
          error_count++;
        end
      endcase
    end
    idle_cycles(DRAIN_CYCLES);

    if (frames < frame_limit) begin
      $display("XCHECK error: %0d of %0d frames driven", frames, frame_limit);
      error_count++;
    end
    $display("XCHECK cycles %0d frames %0d unknown %0d beats %0d matched %0d differed %0d errors %0d",
             checked_cycles, frames, unknown_count, beat_count, matched_count, mismatch_count, error_count);
    if (unknown_count == 0 && mismatch_count == 0 && error_count == 0 && beat_count > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

// Top-level testbench of the spike-detection engine
module spd_engine_tb;

  // Sizes of the case files
  localparam int STIM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 32768;
  localparam int SEGMENT_LIMIT = 64;

  // Stimulus and expected-output kinds
  localparam int KIND_BEAT = 0;
  localparam int KIND_RESET = 1;
  localparam int KIND_IDLE = 2;
  localparam int KIND_DRAIN = 3;
  localparam int KIND_END = 15;
  localparam logic [3:0] KIND_MISSING = 4'd14;

  // m_axis_tready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_BACKPRESSURE = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_RESET = 3;
  localparam int READY_RANDOM = 4;

  // Power windows
  localparam int WINDOW_NONE = 0;
  localparam int WINDOW_LOAD = 1;
  localparam int WINDOW_IDLE = 2;

  // Input stream parser states
  localparam int PARSE_BETWEEN = 0;
  localparam int PARSE_FRAME = 1;
  localparam int PARSE_PACKET = 2;
  localparam int PARSE_TAIL = 3;

  // Parser results
  localparam int BEAT_SAMPLE = 1;
  localparam int BEAT_DROPPED = 2;
  localparam int BEAT_PACKET = 3;

  // Timing limits
  localparam int FRAME_CYCLES_LIMIT = 256;
  localparam int COV_FRAME_CYCLES_LIMIT = 512;
  localparam int EVENT_LATENCY_LIMIT = 21;
  localparam int CLEAR_CYCLES = 256;

  // Bench limits
  localparam int ERROR_LIMIT = 10;
  localparam int PROGRESS_LIMIT = 6000;
  localparam int RESET_STALL_BEATS = 320;
  localparam int RESET_STALL_GIVE_UP = 300;
  localparam int RESET_EDGE_WAIT = 300;
  localparam int READY_RISE_LIMIT = 4000;
  localparam int SETTLED_CYCLES = 400;
  localparam int QUIET_CYCLES = 64;
  localparam int FINAL_QUIET_CYCLES = 400;
  localparam int IDLE_SETTLE_CYCLES = 128;

  typedef struct {
    int state;
    int beat;
    int packet_length;
    logic [31:0] header;
    logic [31:0] payload;
  } parse_t;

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

  // Run settings
  string test_name;
  string cases_dir;
  real period_ns = 0.909;
  int unsigned seed = 0;
  int ready_mode = READY_ALWAYS;
  int window_mode = WINDOW_NONE;
  bit figure_frame = 1'b0;
  bit figure_cov = 1'b0;
  bit figure_latency = 1'b0;
  bit hold_idle_data = 1'b0;

  // Case files
  logic [63:0] stim [STIM_DEPTH];
  logic [71:0] expect_word [EXPECT_DEPTH];
  bit stall_before_reset [STIM_DEPTH];
  int stim_count = 0;
  int stim_resets = 0;
  int expect_markers = 0;
  int segment_total = 0;
  int segment_first [SEGMENT_LIMIT] = '{default: 0};
  int segment_length [SEGMENT_LIMIT] = '{default: 0};
  int segment_received [SEGMENT_LIMIT] = '{default: 0};
  int segment_after_reset_offset = 0;
  longint cycle_limit = 100000;

  // Shared state. The driver writes at falling edges and the monitor at rising edges. Every
  // variable is initialised in its declaration, because Verilator folds a constant that a
  // process assigned itself into later reads across its waits, even where another process
  // wrote in between.
  bit started = 1'b0;
  bit finished = 1'b0;
  longint cycle = 0;
  longint progress_cycle = 0;
  longint last_low_edge = -1000000;
  bit previous_low = 1'b0;
  bit judging = 1'b0;
  int reset_number = 0;
  int resets_seen = 0;
  int current_segment = 0;
  longint accept_count = 0;
  longint m_beat_count = 0;
  int error_count = 0;
  int mismatch_count = 0;
  string driver_state = "starting";
  bit stall_output = 1'b0;
  bit ready_force_open = 1'b0;
  bit back_to_back_clean = 1'b0;
  int reset_edge_handshakes = 0;
  int reset_edge_offers = 0;
  int quiet_cycles = 0;
  bit ready_rise_pending = 1'b0;
  real last_edge_time = 0.0;
  real last_accept_time = 0.0;
  longint last_accept_cycle = 0;

  // Previous-edge view of m_axis
  bit previous_m_valid = 1'b0;
  bit previous_m_ready = 1'b0;
  logic [63:0] previous_m_data = 64'd0;
  logic previous_m_user = 1'b0;
  logic previous_m_last = 1'b0;

  // Accepted input stream
  parse_t accepted_parse = '{state: PARSE_BETWEEN, beat: 0, packet_length: 0, header: 32'd0, payload: 32'd0};
  int frames_started = 0;
  int frame_number = 0;
  bit frame_is_cov = 1'b0;
  bit frame_complete = 1'b0;
  bit frame_follows_frame = 1'b0;
  bit last_frame_short = 1'b0;
  longint frame_first_cycle = 0;
  int cov_period = 0;
  int cov_counter = 0;
  int cov_frames = 0;
  int frames_total = 0;
  int packets_register = 0;
  int packets_coefficient = 0;
  int packets_cov_read = 0;
  int packets_dropped = 0;
  int beats_dropped = 0;
  longint beat_cycle [int];

  // Covariance read tracking
  int cov_reads_accepted = 0;
  int cov_responses_sent = 0;
  int cov_response_offered = 0;
  int beats_after_read = 0;
  int beats_after_read_limit = 2;
  int cov_reads_followed = 0;

  // Figures
  int frame_cycles_max = 0;
  int frame_pairs = 0;
  int cov_frame_cycles_max = 0;
  int cov_frame_pairs = 0;
  int event_latency_max = 0;
  int event_latency_count = 0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;
  bit window_started = 1'b0;

  // Ready pattern state
  int ready_phase_kind = 0;
  int ready_phase_left = 0;
  int ready_probability = 50;
  longint ready_low_cycles = 0;
  longint input_held_cycles = 0;

  // Idle data pattern
  logic [31:0] noise_state = 32'd1;

  // Clock from +period_ns
  initial begin : clock_generator
    real high_ns;
    real low_ns;
    clk = 1'b0;
    period_ns = 0.909;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        $display("ERROR +period_ns=%f is not a positive period", period_ns);
        $display("BENCH FAIL");
        $finish;
      end
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Error reporting
  task automatic end_run();
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic report_error(input string text);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count >= ERROR_LIMIT) begin
      $display("NOTE %0d errors, run stopped", error_count);
      end_run();
    end
  endtask

  task automatic fatal_error(input string text);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, text);
    end_run();
  endtask

  function automatic string describe_output(input logic [63:0] data, input logic user, input logic last);
    if (user == 1'b0) begin
      return $sformatf("event frame %0d channel %0d energy %0d", data[63:48], data[40:32], data[27:0]);
    end
    return $sformatf("covariance response word, tlast %b", last);
  endfunction

  // Scenario settings
  task automatic select_scenario();
    case (test_name)
      "workload", "quarter": begin
        figure_frame = 1'b1;
        figure_cov = 1'b1;
        figure_latency = 1'b1;
        window_mode = WINDOW_LOAD;
        hold_idle_data = 1'b1;
      end
      "idle": begin
        window_mode = WINDOW_IDLE;
        hold_idle_data = 1'b1;
      end
      "backpressure": ready_mode = READY_BACKPRESSURE;
      "config": ready_mode = READY_STALLS;
      "malformed": ready_mode = READY_ALWAYS;
      "reset": ready_mode = READY_RESET;
      "edges": begin
        figure_frame = 1'b1;
        figure_latency = 1'b1;
      end
      "pause": figure_latency = 1'b1;
      "covariance": begin
        figure_frame = 1'b1;
        figure_cov = 1'b1;
        figure_latency = 1'b1;
      end
      "random": ready_mode = READY_RANDOM;
      default: fatal_error($sformatf("+test=%s names no scenario of this bench", test_name));
    endcase
  endtask

  // Input stream parser
  function automatic int parse_beat(inout parse_t parse, input logic user, input logic last,
                                    output int beat_index, output bit frame_start,
                                    output bit frame_end, output bit packet_end);
    int result;
    beat_index = -1;
    frame_start = 1'b0;
    frame_end = 1'b0;
    packet_end = 1'b0;
    result = BEAT_DROPPED;
    case (parse.state)
      PARSE_BETWEEN: begin
        if (user == 1'b0) begin
          frame_start = 1'b1;
          parse.beat = 0;
          parse.state = PARSE_FRAME;
        end else begin
          parse.packet_length = 0;
          parse.state = PARSE_PACKET;
        end
      end
      default: ;
    endcase
    case (parse.state)
      PARSE_FRAME: begin
        if (user == 1'b0) begin
          result = BEAT_SAMPLE;
          beat_index = parse.beat;
          if (last || parse.beat == 255) begin
            frame_end = 1'b1;
            parse.state = last ? PARSE_BETWEEN : PARSE_TAIL;
          end
          parse.beat++;
        end
      end
      PARSE_PACKET: begin
        result = BEAT_PACKET;
        parse.packet_length++;
        if (last) begin
          packet_end = 1'b1;
          parse.state = PARSE_BETWEEN;
        end
      end
      PARSE_TAIL: begin
        if (last) begin
          parse.state = PARSE_BETWEEN;
        end
      end
      default: ;
    endcase
    return result;
  endfunction

  // Case files and their consistency
  task automatic load_cases();
    string stim_path;
    string expect_path;
    int file;
    int segment;
    bit in_frame;
    parse_t parse;
    int beat_index;
    bit frame_start;
    bit frame_end;
    bit packet_end;
    int kind;
    int result;
    int last_reset;
    int frame_start_index;
    longint cycle_estimate;

    stim_path = {cases_dir, "/", test_name, ".stim"};
    expect_path = {cases_dir, "/", test_name, ".exp"};
    file = $fopen(stim_path, "r");
    if (file == 0) begin
      fatal_error($sformatf("cannot open %s", stim_path));
    end
    $fclose(file);
    file = $fopen(expect_path, "r");
    if (file == 0) begin
      fatal_error($sformatf("cannot open %s", expect_path));
    end
    $fclose(file);

    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = {12'd0, KIND_MISSING, 48'd0};
      stall_before_reset[i] = 1'b0;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_word[i] = {KIND_MISSING, 68'd0};
    end
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expect_word);

    // Stimulus scan
    stim_count = -1;
    stim_resets = 0;
    cycle_estimate = 0;
    parse.state = PARSE_BETWEEN;
    parse.beat = 0;
    parse.packet_length = 0;
    last_reset = -1;
    frame_start_index = 0;
    for (int i = 0; i < STIM_DEPTH && stim_count < 0; i++) begin
      kind = int'(stim[i][51:48]);
      case (kind)
        KIND_BEAT: begin
          cycle_estimate += 1 + longint'(stim[i][47:40]);
          result = parse_beat(parse, stim[i][32], stim[i][33], beat_index, frame_start, frame_end, packet_end);
          if (frame_start) begin
            frame_start_index = i;
          end
        end
        KIND_RESET: begin
          // Stall the output from the start of the cut frame, so its events queue up
          if (i > 0 && parse.state != PARSE_BETWEEN && parse.state != PARSE_PACKET && test_name == "reset") begin
            for (int j = i - 1; j > last_reset && j >= frame_start_index && j >= i - RESET_STALL_BEATS; j--) begin
              stall_before_reset[j] = 1'b1;
            end
          end
          if (i > 0 && stim[i - 1][51:48] != KIND_BEAT && test_name == "reset") begin
            $display("NOTE stimulus entry %0d: reset after a command, no stall planned", i);
          end
          cycle_estimate += longint'(stim[i][31:0]) + CLEAR_CYCLES + RESET_EDGE_WAIT + 64;
          parse.state = PARSE_BETWEEN;
          last_reset = i;
          stim_resets++;
        end
        KIND_IDLE: cycle_estimate += longint'(stim[i][31:0]);
        KIND_DRAIN: cycle_estimate += longint'(stim[i][31:0]) + 2000;
        KIND_END: stim_count = i;
        default: fatal_error($sformatf("stimulus entry %0d has kind %0d (word %h)", i, kind, stim[i]));
      endcase
    end
    if (stim_count < 0) begin
      fatal_error($sformatf("stimulus has no end command within %0d entries", STIM_DEPTH));
    end
    if (stim[0][51:48] != KIND_RESET) begin
      fatal_error("stimulus does not start with a reset command");
    end

    // Expected list segments
    segment = 0;
    expect_markers = 0;
    segment_first[0] = 0;
    segment_length[0] = 0;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      kind = int'(expect_word[i][71:68]);
      if (kind == KIND_END) begin
        break;
      end
      if (i == EXPECT_DEPTH - 1) begin
        fatal_error($sformatf("expected list has no end marker within %0d entries", EXPECT_DEPTH));
      end
      case (kind)
        KIND_BEAT: segment_length[segment]++;
        KIND_RESET: begin
          expect_markers++;
          segment++;
          if (segment >= SEGMENT_LIMIT) begin
            fatal_error("expected list has too many reset markers");
          end
          segment_first[segment] = i + 1;
          segment_length[segment] = 0;
        end
        default: fatal_error($sformatf("expected entry %0d has kind %0d (word %h)", i, kind, expect_word[i]));
      endcase
    end
    segment_total = segment + 1;

    // One marker a reset command, or none for the first reset
    if (expect_markers == stim_resets) begin
      segment_after_reset_offset = 1;
      if (segment_length[0] != 0) begin
        fatal_error($sformatf("expected list holds %0d beats before the first reset", segment_length[0]));
      end
    end else if (expect_markers == stim_resets - 1) begin
      segment_after_reset_offset = 0;
    end else begin
      fatal_error($sformatf("stimulus has %0d resets but the expected list has %0d reset markers",
                            stim_resets, expect_markers));
    end

    cycle_limit = 4 * cycle_estimate + 40000;
    $display("CASES %s: %0d stimulus entries, %0d resets, %0d expected beats in %0d segments, watchdog at %0d cycles",
             test_name, stim_count, stim_resets,
             segment_first[segment_total - 1] + segment_length[segment_total - 1] - (segment_total - 1),
             segment_total, cycle_limit);
  endtask

  // Output beat compare
  task automatic compare_output(input logic [63:0] data, input logic user, input logic last);
    int index;
    logic [71:0] expected;
    if (current_segment >= segment_total) begin
      report_error($sformatf("m_axis beat after the last expected segment: got tdata=%h tuser=%b tlast=%b (%s)",
                             data, user, last, describe_output(data, user, last)));
      return;
    end
    if (segment_received[current_segment] >= segment_length[current_segment]) begin
      report_error($sformatf("extra m_axis beat %0d in segment %0d (%0d expected): got tdata=%h tuser=%b tlast=%b (%s)",
                             segment_received[current_segment], current_segment,
                             segment_length[current_segment], data, user, last,
                             describe_output(data, user, last)));
      mismatch_count++;
      return;
    end
    index = segment_first[current_segment] + segment_received[current_segment];
    expected = expect_word[index];
    if (expected[63:0] !== data || expected[64] !== user || expected[65] !== last) begin
      mismatch_count++;
      report_error($sformatf("m_axis beat %0d of segment %0d (expected entry %0d): expected tdata=%h tuser=%b tlast=%b (%s), got tdata=%h tuser=%b tlast=%b (%s)",
                             segment_received[current_segment], current_segment, index,
                             expected[63:0], expected[64], expected[65],
                             describe_output(expected[63:0], expected[64], expected[65]),
                             data, user, last, describe_output(data, user, last)));
    end
    segment_received[current_segment]++;
  endtask

  // Frame and packet tracking

  // Time a frame only when it follows a complete frame with nothing between. Otherwise its
  // first beat can be accepted while a packet before it waits for the idle engine, or while
  // a short frame's padding runs.
  task automatic start_frame();
    bit follows;
    follows = frames_started > 0 && frame_complete && back_to_back_clean;
    if (follows && frame_follows_frame) begin
      int cycles;
      cycles = int'(cycle - frame_first_cycle);
      if (frame_is_cov) begin
        cov_frame_pairs++;
        if (cycles > cov_frame_cycles_max) begin
          cov_frame_cycles_max = cycles;
        end
        if (ready_mode == READY_ALWAYS && cycles > COV_FRAME_CYCLES_LIMIT) begin
          report_error($sformatf("cov_frame_cycles: covariance frame %0d took %0d cycles from its first beat to the next frame's, above the specification's %0d",
                                 frame_number, cycles, COV_FRAME_CYCLES_LIMIT));
        end
      end else begin
        frame_pairs++;
        if (cycles > frame_cycles_max) begin
          frame_cycles_max = cycles;
        end
        if (ready_mode == READY_ALWAYS && cycles > FRAME_CYCLES_LIMIT) begin
          report_error($sformatf("frame_cycles: frame %0d took %0d cycles from its first beat to the next frame's, above the specification's %0d",
                                 frame_number, cycles, FRAME_CYCLES_LIMIT));
        end
      end
    end
    frame_number = frames_started;
    frames_started++;
    frames_total++;
    frame_is_cov = (cov_period != 0) && (cov_counter == cov_period - 1);
    if (frame_is_cov) begin
      cov_counter = 0;
      cov_frames++;
    end else begin
      cov_counter++;
    end
    frame_complete = 1'b0;
    frame_follows_frame = follows;
    frame_first_cycle = cycle;
    back_to_back_clean = 1'b1;
    if (window_mode == WINDOW_LOAD && !window_started) begin
      window_started = 1'b1;
      window_start_ns = $realtime;
    end
  endtask

  task automatic finish_packet(input int length, input logic [31:0] header, input logic [31:0] payload);
    int opcode;
    opcode = int'(header[31:28]);
    if (opcode == 1 && length == 2) begin
      packets_register++;
      if (header[7:0] == 8'h10) begin
        cov_period = int'(payload[7:0]);
        cov_counter = 0;
      end
    end else if (opcode == 2 && length == 5) begin
      packets_coefficient++;
    end else if (opcode == 3 && length == 1) begin
      packets_cov_read++;
      // The input buffer holds two beats, or one ahead of a covariance frame
      cov_reads_accepted++;
      beats_after_read = 0;
      beats_after_read_limit = (cov_period != 0 && cov_counter == cov_period - 1) ? 1 : 2;
    end else begin
      packets_dropped++;
    end
  endtask

  task automatic accept_beat(input logic [31:0] data, input logic user, input logic last);
    int result;
    int beat_index;
    bit frame_start;
    bit frame_end;
    bit packet_end;
    int was_state;
    was_state = accepted_parse.state;
    result = parse_beat(accepted_parse, user, last, beat_index, frame_start, frame_end, packet_end);
    if (frame_start) begin
      start_frame();
    end
    case (result)
      BEAT_SAMPLE: begin
        beat_cycle[(frame_number % 65536) * 256 + beat_index] = cycle;
        if (frame_end) begin
          frame_complete = (beat_index == 255) && last;
          last_frame_short = (beat_index < 255);
          if (window_mode == WINDOW_LOAD) begin
            window_end_ns = $realtime;
          end
        end
      end
      BEAT_PACKET: begin
        back_to_back_clean = 1'b0;
        if (accepted_parse.packet_length == 1) begin
          accepted_parse.header = data;
        end else if (accepted_parse.packet_length == 2) begin
          accepted_parse.payload = data;
        end
        if (packet_end) begin
          finish_packet(accepted_parse.packet_length, accepted_parse.header, accepted_parse.payload);
        end
      end
      default: begin
        back_to_back_clean = 1'b0;
        beats_dropped++;
      end
    endcase
    if (was_state == PARSE_TAIL) begin
      back_to_back_clean = 1'b0;
    end
  endtask

  task automatic clear_stream_state();
    accepted_parse.state = PARSE_BETWEEN;
    accepted_parse.beat = 0;
    accepted_parse.packet_length = 0;
    frames_started = 0;
    frame_number = 0;
    frame_is_cov = 1'b0;
    frame_complete = 1'b0;
    frame_follows_frame = 1'b0;
    last_frame_short = 1'b0;
    cov_period = 0;
    cov_counter = 0;
    back_to_back_clean = 1'b0;
    beat_cycle.delete();
    cov_reads_accepted = 0;
    cov_responses_sent = 0;
    cov_response_offered = 0;
    beats_after_read = 0;
  endtask

  // Event latency
  task automatic measure_event(input logic [63:0] data);
    int channel;
    int frame;
    int sample;
    int key;
    int latency;
    channel = int'(data[40:32]);
    frame = int'(data[63:48]);
    sample = (channel + 6 > 511) ? 511 : channel + 6;
    key = frame * 256 + sample / 2;
    if (!beat_cycle.exists(key)) begin
      report_error($sformatf("event frame %0d channel %0d: its completing beat %0d (sample %0d) had not been accepted when it left",
                             frame, channel, sample / 2, sample));
      return;
    end
    latency = int'(cycle - beat_cycle[key]);
    event_latency_count++;
    if (latency > event_latency_max) begin
      event_latency_max = latency;
    end
    if (latency > EVENT_LATENCY_LIMIT) begin
      report_error($sformatf("event_latency_cycles: event frame %0d channel %0d left %0d cycles after its completing beat %0d, above the specification's %0d",
                             frame, channel, latency, sample / 2, EVENT_LATENCY_LIMIT));
    end
  endtask

  // Monitor at the rising edge
  always @(posedge clk) begin : monitor
    bit low;
    bit first_low;
    bit s_fire;
    bit m_fire;
    longint since_low;
    int settle_cycles;
    if (started && !finished) begin
      cycle++;
      last_edge_time = $realtime;
      low = (rst_n == 1'b0);
      first_low = low && !previous_low;
      since_low = cycle - last_low_edge;
      s_fire = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
      m_fire = (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b1);

      if (judging) begin
        // Unknown values
        if ($isunknown(s_axis_tready)) begin
          report_error($sformatf("s_axis_tready is %b", s_axis_tready));
        end
        if ($isunknown(m_axis_tvalid)) begin
          report_error($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
        end
        if (m_axis_tvalid === 1'b1 && ($isunknown(m_axis_tdata) || $isunknown(m_axis_tuser) || $isunknown(m_axis_tlast))) begin
          report_error($sformatf("m_axis beat with unknown bits: tdata=%h tuser=%b tlast=%b",
                                 m_axis_tdata, m_axis_tuser, m_axis_tlast));
        end

        // No handshake in reset and clear
        if (since_low >= 1 && since_low <= CLEAR_CYCLES) begin
          if (s_axis_tready !== 1'b0) begin
            report_error($sformatf("s_axis_tready=%b %0d cycles after an edge with rst_n low (must be 0 while rst_n is low and for %0d cycles after)%s",
                                   s_axis_tready, since_low, CLEAR_CYCLES,
                                   (since_low == 1 && previous_low) ? ", it must drop at the edge that samples rst_n low" : ""));
          end
          if (m_axis_tvalid !== 1'b0) begin
            report_error($sformatf("m_axis_tvalid=%b %0d cycles after an edge with rst_n low (must be 0 while rst_n is low and for %0d cycles after)",
                                   m_axis_tvalid, since_low, CLEAR_CYCLES));
          end
        end
        if (ready_rise_pending && !low && s_axis_tready === 1'b1) begin
          ready_rise_pending = 1'b0;
          $display("RESET %0d: s_axis_tready rose %0d cycles after the last edge with rst_n low", resets_seen, since_low);
        end

        // m_axis beat held while stalled
        if (previous_m_valid && !previous_m_ready && !previous_low) begin
          if (m_axis_tvalid !== 1'b1) begin
            report_error($sformatf("m_axis_tvalid dropped without a handshake; the beat was tdata=%h tuser=%b tlast=%b",
                                   previous_m_data, previous_m_user, previous_m_last));
          end else if (m_axis_tdata !== previous_m_data || m_axis_tuser !== previous_m_user || m_axis_tlast !== previous_m_last) begin
            report_error($sformatf("m_axis beat changed while stalled: was tdata=%h tuser=%b tlast=%b, now tdata=%h tuser=%b tlast=%b",
                                   previous_m_data, previous_m_user, previous_m_last,
                                   m_axis_tdata, m_axis_tuser, m_axis_tlast));
          end
        end

        // Covariance responses in read order
        if (m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1) begin
          cov_response_offered = cov_responses_sent + 1;
        end

        // s_axis beat
        if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1 && !low) begin
          input_held_cycles++;
        end
        if (s_fire) begin
          if (first_low) begin
            reset_edge_handshakes++;
            $display("RESET %0d: beat tdata=%h tuser=%b tlast=%b met s_axis_tready at the edge that samples rst_n low; it must be discarded",
                     reset_number, s_axis_tdata, s_axis_tuser, s_axis_tlast);
          end else if (low) begin
            report_error("s_axis handshake while rst_n is low");
          end else begin
            // A frame's first beat after a covariance read waits in the input buffer until
            // the row has been read, so no further beat may be taken before the response
            if (cov_response_offered < cov_reads_accepted) begin
              beats_after_read++;
              if (beats_after_read == beats_after_read_limit) begin
                cov_reads_followed++;
              end
              if (beats_after_read == beats_after_read_limit + 1) begin
                report_error($sformatf("s_axis beat %0d after covariance read %0d accepted before its response was offered on m_axis (at most %0d)",
                                       beats_after_read, cov_reads_accepted, beats_after_read_limit));
              end
            end
            accept_beat(s_axis_tdata, s_axis_tuser, s_axis_tlast);
            accept_count++;
            last_accept_time = $realtime;
            last_accept_cycle = cycle;
            progress_cycle = cycle;
          end
        end

        // m_axis beat
        if (m_fire) begin
          m_beat_count++;
          progress_cycle = cycle;
          if (m_axis_tuser === 1'b1 && m_axis_tlast === 1'b1) begin
            cov_responses_sent++;
          end
          compare_output(m_axis_tdata, m_axis_tuser, m_axis_tlast);
          if (figure_latency && m_axis_tuser === 1'b0) begin
            measure_event(m_axis_tdata);
          end
        end
        if (m_axis_tvalid === 1'b1) begin
          quiet_cycles = 0;
        end else begin
          quiet_cycles++;
        end
      end

      // Reset takes effect at this edge
      if (first_low) begin
        // A short frame's padding keeps the engine busy up to 255 cycles after its last beat
        settle_cycles = last_frame_short ? SETTLED_CYCLES : QUIET_CYCLES;
        if (judging && current_segment < segment_total) begin
          // With input and output quiet this long, every beat of the segment is due
          if (quiet_cycles >= settle_cycles && cycle - last_accept_cycle >= settle_cycles) begin
            if (segment_received[current_segment] != segment_length[current_segment]) begin
              report_error($sformatf("reset %0d after %0d quiet cycles: %0d of %0d expected beats of segment %0d received",
                                     reset_number, quiet_cycles, segment_received[current_segment],
                                     segment_length[current_segment], current_segment));
            end else begin
              $display("RESET %0d: all %0d expected beats of segment %0d received before the reset",
                       reset_number, segment_length[current_segment], current_segment);
            end
          end else begin
            $display("RESET %0d: %0d of %0d expected beats of segment %0d received before the reset, compared as a prefix",
                     reset_number, segment_received[current_segment], segment_length[current_segment], current_segment);
          end
        end
        current_segment = reset_number + segment_after_reset_offset;
        resets_seen = reset_number;
        clear_stream_state();
        judging = 1'b1;
        ready_rise_pending = 1'b1;
        quiet_cycles = 0;
      end
      if (low) begin
        last_low_edge = cycle;
      end
      previous_low = low;
      previous_m_valid = (m_axis_tvalid === 1'b1);
      previous_m_ready = (m_axis_tready === 1'b1);
      previous_m_data = m_axis_tdata;
      previous_m_user = m_axis_tuser;
      previous_m_last = m_axis_tlast;

      // Watchdogs
      if (cycle - progress_cycle > PROGRESS_LIMIT) begin
        fatal_error($sformatf("watchdog: no progress for %0d cycles while %s", PROGRESS_LIMIT, driver_state));
      end
      if (cycle > cycle_limit) begin
        fatal_error($sformatf("watchdog: run exceeds %0d cycles while %s", cycle_limit, driver_state));
      end
    end
  end

  // Handshake outputs change only at rising edges
  always @(s_axis_tready or m_axis_tvalid) begin
    if (started && judging && !finished && clk === 1'b0) begin
      report_error($sformatf("s_axis_tready or m_axis_tvalid changed while clk is low (combinational path from an input): s_axis_tready=%b m_axis_tvalid=%b",
                             s_axis_tready, m_axis_tvalid));
    end
  end

  // m_axis_tready pattern, seeded per run
  function automatic bit draw_percent(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  always @(negedge clk) begin : ready_driver
    if (started && !finished) begin
      if (ready_force_open) begin
        m_axis_tready = 1'b1;
      end else begin
        case (ready_mode)
          READY_BACKPRESSURE: begin
            // Stalled, random and open phases
            if (ready_phase_left == 0) begin
              ready_phase_kind = (ready_phase_kind + 1) % 3;
              case (ready_phase_kind)
                0: ready_phase_left = 300 + int'($urandom % 900);
                1: ready_phase_left = 200 + int'($urandom % 600);
                default: ready_phase_left = 100 + int'($urandom % 400);
              endcase
              ready_probability = 20 + int'($urandom % 60);
            end
            ready_phase_left--;
            case (ready_phase_kind)
              0: m_axis_tready = 1'b0;
              1: m_axis_tready = draw_percent(ready_probability);
              default: m_axis_tready = 1'b1;
            endcase
          end
          READY_STALLS: begin
            if (ready_phase_left == 0) begin
              ready_phase_kind = (ready_phase_kind + 1) % 2;
              if (ready_phase_kind == 0) begin
                ready_phase_left = 40 + int'($urandom % 260);
              end else begin
                ready_phase_left = 100 + int'($urandom % 300);
              end
              ready_probability = 30 + int'($urandom % 60);
            end
            ready_phase_left--;
            m_axis_tready = (ready_phase_kind == 0) ? 1'b0 : draw_percent(ready_probability);
          end
          READY_RESET: m_axis_tready = !stall_output;
          READY_RANDOM: begin
            if (ready_phase_left == 0) begin
              ready_phase_left = 50 + int'($urandom % 200);
              ready_probability = 10 + int'($urandom % 91);
            end
            ready_phase_left--;
            m_axis_tready = draw_percent(ready_probability);
          end
          default: m_axis_tready = 1'b1;
        endcase
      end
      if (m_axis_tready == 1'b0) begin
        ready_low_cycles++;
      end
    end
  end

  // Stimulus driver
  function automatic logic [31:0] next_noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  task automatic drive_idle_inputs();
    s_axis_tvalid = 1'b0;
    if (!hold_idle_data) begin
      logic [31:0] noise;
      noise = next_noise();
      s_axis_tdata = noise;
      s_axis_tuser = noise[7];
      s_axis_tlast = noise[13];
    end
  endtask

  task automatic wait_cycles(input longint count, input bit refresh);
    for (longint n = 0; n < count; n++) begin
      @(negedge clk);
      drive_idle_inputs();
      if (refresh) begin
        progress_cycle = cycle;
      end
    end
  endtask

  task automatic drive_beat(input int index, output bit skipped);
    int idle;
    longint target;
    longint waited;
    skipped = 1'b0;
    idle = int'(stim[index][47:40]);
    if (idle > 0) begin
      back_to_back_clean = 1'b0;
      driver_state = $sformatf("waiting %0d idle cycles before stimulus entry %0d", idle, index);
      drive_idle_inputs();
      wait_cycles(idle, 1'b1);
    end
    stall_output = stall_before_reset[index];
    s_axis_tdata = stim[index][31:0];
    s_axis_tuser = stim[index][32];
    s_axis_tlast = stim[index][33];
    s_axis_tvalid = 1'b1;
    target = accept_count + 1;
    waited = 0;
    driver_state = $sformatf("offering stimulus entry %0d (tdata=%h tuser=%b tlast=%b), s_axis_tready=%b",
                             index, stim[index][31:0], stim[index][32], stim[index][33], s_axis_tready);
    do begin
      @(negedge clk);
      waited++;
      // The output stall before a mid-frame reset can hold the input for good
      if (accept_count < target && stall_output && waited >= RESET_STALL_GIVE_UP) begin
        $display("NOTE stimulus entry %0d: input held %0d cycles behind the stalled output, going on to the reset",
                 index, waited);
        skipped = 1'b1;
        s_axis_tvalid = 1'b0;
        return;
      end
    end while (accept_count < target);
  endtask

  task automatic apply_reset(input int index, input int number);
    longint hold;
    longint waited;
    bit offered;
    hold = longint'(stim[index][31:0]);
    if (hold < 1) begin
      hold = 1;
    end
    back_to_back_clean = 1'b0;
    reset_number = number;
    offered = 1'b0;
    if (number == 0) begin
      // Power-up reset
      drive_idle_inputs();
      rst_n = 1'b0;
      driver_state = "holding the first reset";
      wait_cycles(hold, 1'b1);
    end else begin
      // Offer a beat at the edge that samples rst_n low
      drive_idle_inputs();
      driver_state = $sformatf("waiting for s_axis_tready to offer a beat with reset %0d", number);
      waited = 0;
      while (s_axis_tready !== 1'b1 && waited < RESET_EDGE_WAIT) begin
        @(negedge clk);
        drive_idle_inputs();
        progress_cycle = cycle;
        waited++;
      end
      if (s_axis_tready === 1'b1) begin
        offered = 1'b1;
        reset_edge_offers++;
        s_axis_tdata = 32'h07ff_07ff;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b1;
        s_axis_tvalid = 1'b1;
      end else begin
        $display("NOTE reset %0d: s_axis_tready stayed 0 for %0d cycles, reset applied with no beat offered", number, waited);
      end
      rst_n = 1'b0;
      driver_state = $sformatf("holding reset %0d", number);
      wait_cycles(hold, 1'b1);
    end
    rst_n = 1'b1;
    stall_output = 1'b0;
    driver_state = $sformatf("after reset %0d", number);
  endtask

  task automatic wait_ready_after_reset(input int index);
    longint waited;
    waited = 0;
    driver_state = $sformatf("waiting for s_axis_tready after the reset at stimulus entry %0d", index);
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
      drive_idle_inputs();
      waited++;
      if (waited > READY_RISE_LIMIT) begin
        fatal_error($sformatf("s_axis_tready did not rise within %0d cycles after reset", READY_RISE_LIMIT));
      end
    end
  endtask

  task automatic drain_output(input longint quiet, input int index);
    driver_state = $sformatf("draining m_axis (%0d quiet cycles) at stimulus entry %0d", quiet, index);
    back_to_back_clean = 1'b0;
    drive_idle_inputs();
    @(negedge clk);
    while (quiet_cycles < quiet) begin
      @(negedge clk);
      drive_idle_inputs();
    end
  endtask

  task automatic final_drain();
    longint waited;
    int expected;
    drive_idle_inputs();
    ready_force_open = 1'b1;
    driver_state = "waiting for the last expected m_axis beats";
    expected = segment_length[current_segment];
    waited = 0;
    while (segment_received[current_segment] < expected
           && (quiet_cycles < SETTLED_CYCLES || cycle - last_accept_cycle < SETTLED_CYCLES)) begin
      @(negedge clk);
      drive_idle_inputs();
      progress_cycle = cycle;
      waited++;
    end
    driver_state = "watching for extra m_axis beats";
    wait_cycles(FINAL_QUIET_CYCLES, 1'b1);
    if (segment_received[current_segment] < expected) begin
      int index;
      index = segment_first[current_segment] + segment_received[current_segment];
      report_error($sformatf("missing m_axis beats: %0d of %0d expected in segment %0d arrived; first missing (entry %0d) tdata=%h tuser=%b tlast=%b (%s)",
                             segment_received[current_segment], expected, current_segment, index,
                             expect_word[index][63:0], expect_word[index][64], expect_word[index][65],
                             describe_output(expect_word[index][63:0], expect_word[index][64], expect_word[index][65])));
    end else begin
      $display("CHECK m_axis: %0d beats received, as many as expected and none extra, %0d differed from the expected beat",
               m_beat_count, mismatch_count);
    end
  endtask

  task automatic check_limit(input string name, input int longest, input int count, input string what, input int limit);
    if (count == 0) begin
      return;
    end
    if (longest > limit) begin
      report_error($sformatf("%s: longest %0d cycles over %0d %s, above the specification's %0d",
                             name, longest, count, what, limit));
    end else begin
      $display("CHECK %s: longest %0d cycles over %0d %s, within the specification's %0d",
               name, longest, count, what, limit);
    end
  endtask

  task automatic print_figures();
    if (figure_frame) begin
      if (frame_pairs == 0) begin
        report_error("frame_cycles: no ordinary frame was followed back to back by another frame");
      end else begin
        $display("FIGURE frame_cycles %0d", frame_cycles_max);
      end
    end
    if (figure_cov) begin
      if (cov_frame_pairs == 0) begin
        report_error("cov_frame_cycles: no covariance frame was followed back to back by another frame");
      end else begin
        $display("FIGURE cov_frame_cycles %0d", cov_frame_cycles_max);
      end
    end
    if (figure_latency) begin
      if (event_latency_count == 0) begin
        report_error("event_latency_cycles: the run gave no event");
      end else begin
        $display("FIGURE event_latency_cycles %0d", event_latency_max);
      end
    end

    // Timing limits, with m_axis_tready held at 1
    if (ready_mode == READY_ALWAYS) begin
      check_limit("frame_cycles", frame_cycles_max, frame_pairs, "back-to-back ordinary frames", FRAME_CYCLES_LIMIT);
      check_limit("cov_frame_cycles", cov_frame_cycles_max, cov_frame_pairs, "back-to-back covariance frames", COV_FRAME_CYCLES_LIMIT);
      if (figure_latency) begin
        check_limit("event_latency_cycles", event_latency_max, event_latency_count, "events", EVENT_LATENCY_LIMIT);
      end
    end
    if (window_mode != WINDOW_NONE) begin
      if (window_end_ns <= window_start_ns) begin
        report_error($sformatf("power window is empty: %f ns to %f ns", window_start_ns, window_end_ns));
      end else begin
        $display("FIGURE load_start_ns %0d", longint'($ceil(window_start_ns)));
        $display("FIGURE load_end_ns %0d", longint'($floor(window_end_ns)));
      end
    end
    $display("STATS frames %0d (%0d covariance), back-to-back pairs %0d ordinary and %0d covariance, events timed %0d",
             frames_total, cov_frames, frame_pairs, cov_frame_pairs, event_latency_count);
    $display("STATS packets: %0d register writes, %0d coefficient writes, %0d covariance reads, %0d dropped; %0d beats dropped",
             packets_register, packets_coefficient, packets_cov_read, packets_dropped, beats_dropped);
    $display("STATS %0d cycles, %0d beats accepted, s_axis beat held in %0d cycles, %0d m_axis beats, m_axis_tready low in %0d cycles",
             cycle, accept_count, input_held_cycles, m_beat_count, ready_low_cycles);
  endtask

  initial begin : driver
    int kind;
    int resets_applied;
    bit skipped;
    bit skip_to_reset;

    finished = 1'b0;
    started = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      fatal_error("no +test=NAME given");
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    seed = 32'h2545_f491;
    for (int i = 0; i < test_name.len(); i++) begin
      seed = seed * 31 + int'(test_name.getc(i));
    end
    if ($value$plusargs("seed=%d", seed)) begin
      $display("NOTE seed %0d from +seed", seed);
    end
    void'($urandom(seed));
    noise_state = seed | 32'd1;
    select_scenario();
    load_cases();
    $display("RUN %s: period %f ns, seed %0d, m_axis_tready pattern %0d", test_name, period_ns, seed, ready_mode);
    started = 1'b1;

    resets_applied = 0;
    skip_to_reset = 1'b0;
    for (int i = 0; i < stim_count; i++) begin
      kind = int'(stim[i][51:48]);
      if (skip_to_reset && kind != KIND_RESET) begin
        continue;
      end
      skip_to_reset = 1'b0;
      progress_cycle = cycle;
      case (kind)
        KIND_BEAT: begin
          drive_beat(i, skipped);
          if (skipped) begin
            skip_to_reset = 1'b1;
          end
        end
        KIND_RESET: begin
          apply_reset(i, resets_applied);
          resets_applied++;
          // Offer the next beat during the clear sequence, to meet the first ready cycle
          if (!(i + 1 < stim_count && stim[i + 1][51:48] == KIND_BEAT && stim[i + 1][47:40] == 8'd0)) begin
            wait_ready_after_reset(i);
          end
        end
        KIND_IDLE: begin
          back_to_back_clean = 1'b0;
          driver_state = $sformatf("idle command at stimulus entry %0d", i);
          drive_idle_inputs();
          wait_cycles(longint'(stim[i][31:0]), 1'b1);
        end
        KIND_DRAIN: drain_output(longint'(stim[i][31:0]), i);
        default: fatal_error($sformatf("stimulus entry %0d has kind %0d", i, kind));
      endcase
    end

    // End of stimulus
    drive_idle_inputs();
    if (window_mode == WINDOW_IDLE) begin
      window_start_ns = last_accept_time + IDLE_SETTLE_CYCLES * period_ns;
      window_end_ns = last_edge_time;
    end
    final_drain();
    if (test_name == "reset") begin
      if (reset_edge_handshakes == 0) begin
        report_error("no reset met an s_axis handshake at its first edge, so the discarded-beat check did not run");
      end else begin
        $display("CHECK reset: %0d beats met s_axis_tready at the edge that sampled rst_n low, none appeared in the output",
                 reset_edge_handshakes);
      end
    end
    $display("CHECK covariance reads: %0d reads, %0d with the input buffer full before the response, no beat taken beyond it",
             packets_cov_read, cov_reads_followed);
    print_figures();
    end_run();
  end

endmodule

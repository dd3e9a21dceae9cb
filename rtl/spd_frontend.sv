// Front end of the engine. It buffers the s_axis stream, decodes configuration packets
// into the register file and into memory requests, and turns each frame into steps that
// hand channel slots to the lanes. After reset it also runs the clear sequence.
module spd_frontend #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                core_clk,
  input  logic                rst,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [31:0]         s_axis_tdata,
  input  logic                s_axis_tuser,
  input  logic                s_axis_tlast,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,

  input  logic                events_room,
  input  logic                events_idle,
  input  logic                resp_busy,
  input  logic                resp_load,
  input  logic [LANES-1:0]    lanes_busy,
  output logic                busy,

  output logic [3:0]          whiten_shift,
  output logic [3:0]          mean_shift,
  output logic [3:0]          cov_shift,
  output logic [3:0]          lockout,
  output logic                clear_valid,
  output logic [7:0]          clear_row,

  output logic [107:0]        window_main,
  output logic [95:0]         window_tail,

  output logic [LANES-1:0]    slot_valid,
  output logic [LANES*9-1:0]  slot_channel,
  output logic [LANES-1:0]    slot_enable,
  output logic [LANES-1:0]    slot_history_valid,
  output logic [LANES*16-1:0] slot_frame,
  output logic [LANES-1:0]    tail_next,
  output logic                tail_second_next,

  output logic [LANES-1:0]    cov_slot_valid,
  output logic [LANES*9-1:0]  cov_slot_channel,
  output logic [LANES-1:0]    cov_slot_tail,

  output logic [LANES-1:0]    prefetch_valid,
  output logic [LANES*9-1:0]  prefetch_channel,

  output logic [LANES-1:0]    coef_write_valid,
  output logic [7:0]          coef_write_row,
  output logic [111:0]        coef_write_data,
  output logic [LANES-1:0]    cov_read_valid,
  output logic [7:0]          cov_read_row
);

  localparam int LANE_BITS = $clog2(LANES);

  localparam logic [3:0] OPCODE_REGISTER = 4'd1;
  localparam logic [3:0] OPCODE_COEF = 4'd2;
  localparam logic [3:0] OPCODE_COV_READ = 4'd3;

  // Input buffer
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_user;
  logic        head_last;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_user;
  logic        skid_last;
  logic        accept;
  logic        consume;

  // Control state
  logic        phase;
  logic        cov_phase;
  logic [2:0]  cov_settle;
  logic        cov_free;
  logic        clear_active;
  logic        in_frame;
  logic        frame_cov;
  logic [7:0]  beat;
  logic        generating;
  logic        dropping;
  logic        in_packet;
  logic [3:0]  packet_opcode;
  logic [8:0]  packet_operand;
  logic [2:0]  packet_count;
  logic        cov_read_pending;
  logic [15:0] frames_started;
  logic [15:0] frame_number;
  logic [15:0] flush_frame;
  logic [7:0]  cov_count;
  logic        next_cov;
  logic        flush_active;
  logic        flush_second;
  logic        cov_flush_active;
  logic [1:0]  cov_flush_index;

  // Registers
  logic [511:0] channel_enable;
  logic [511:0] history_valid;
  logic [7:0]   cov_period;

  // Lookahead enables and history bits
  logic        current_enable_even;
  logic        current_enable_odd;
  logic        ahead_enable_even;
  logic        ahead_enable_odd;
  logic        current_history_even;
  logic        current_history_odd;
  logic        ahead_history_even;
  logic        ahead_history_odd;
  logic [1:0]  cov_enable_even;
  logic [1:0]  cov_enable_odd;

  // Engine idle for a header
  logic        request_pending;
  logic        engine_idle;
  logic        cov_pace;
  logic        cov_parity;

  always_comb begin
    cov_free = !cov_flush_active & (cov_settle == 3'd0);
    cov_pace = in_frame ? frame_cov : next_cov;
    cov_parity = in_frame ? frame_cov : (next_cov & !cov_free);
    engine_idle = events_idle & !resp_busy & !(|lanes_busy) & !in_frame & !generating
                  & !flush_active & !cov_flush_active & !cov_read_pending & !request_pending;
  end

  // Beat decisions
  logic head_sample;
  logic header_take;
  logic payload_take;
  logic drop_take;
  logic main_step;
  logic step_real;
  logic step_generated;

  always_comb begin
    head_sample = 1'b0;
    header_take = 1'b0;
    payload_take = 1'b0;
    drop_take = 1'b0;
    step_generated = 1'b0;
    if (!rst && !clear_active) begin
      if (generating) begin
        step_generated = events_room & (!frame_cov | (phase == cov_phase));
      end else if (head_valid) begin
        if (in_packet) begin
          payload_take = 1'b1;
        end else if (dropping) begin
          drop_take = 1'b1;
        end else if (in_frame) begin
          if (head_user) begin
            drop_take = 1'b1;
          end else begin
            head_sample = events_room & (!frame_cov | (phase == cov_phase));
          end
        end else if (head_user) begin
          header_take = engine_idle;
        end else begin
          head_sample = events_room & !cov_read_pending
                        & (!next_cov | cov_free | (phase == cov_phase));
        end
      end
    end
    consume = head_sample | header_take | payload_take | drop_take;
    step_real = head_sample;
    main_step = step_real | step_generated;
    accept = s_axis_tvalid & s_axis_tready;
  end

  // Head and skid registers
  logic head_load;
  logic skid_load;
  logic head_valid_next;
  logic skid_valid_next;
  logic head_from_skid;

  always_comb begin
    head_from_skid = consume & skid_valid;
    if (consume) begin
      head_load = skid_valid | accept;
      head_valid_next = skid_valid | accept;
      skid_load = skid_valid & accept;
      skid_valid_next = skid_valid & accept;
    end else begin
      head_load = !head_valid & accept;
      head_valid_next = head_valid | accept;
      skid_load = head_valid & accept;
      skid_valid_next = skid_valid | (head_valid & accept);
    end
  end

  logic head_clock;
  logic skid_clock;

  spd_clkgate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_from_skid) begin
      head_data <= skid_data;
      head_user <= skid_user;
      head_last <= skid_last;
    end else begin
      head_data <= s_axis_tdata;
      head_user <= s_axis_tuser;
      head_last <= s_axis_tlast;
    end
  end

  spd_clkgate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= s_axis_tdata;
    skid_user <= s_axis_tuser;
    skid_last <= s_axis_tlast;
  end

  // Step and packet outcomes
  logic       frame_start;
  logic       frame_end;
  logic       short_end;
  logic       long_end;
  logic       commit;
  logic [3:0] commit_opcode;
  logic [8:0] commit_operand;
  logic [2:0] commit_length;
  logic       commit_register;
  logic       commit_coef;
  logic       commit_cov_read;

  always_comb begin
    frame_start = main_step & (beat == 8'd0);
    frame_end = main_step & (beat == 8'd255);
    short_end = step_real & head_last & (beat != 8'd255);
    long_end = step_real & !head_last & (beat == 8'd255);
    commit = (header_take | payload_take) & head_last;
    if (header_take) begin
      commit_opcode = head_data[31:28];
      commit_operand = head_data[8:0];
      commit_length = 3'd1;
    end else begin
      commit_opcode = packet_opcode;
      commit_operand = packet_operand;
      commit_length = (packet_count == 3'd7) ? 3'd7 : packet_count + 3'd1;
    end
    commit_register = commit & (commit_opcode == OPCODE_REGISTER) & (commit_length == 3'd2);
    commit_coef = commit & (commit_opcode == OPCODE_COEF) & (commit_length == 3'd5);
    commit_cov_read = commit & (commit_opcode == OPCODE_COV_READ) & (commit_length == 3'd1);
  end

  // Flush steps
  logic flush_fire;
  logic cov_flush_fire;

  assign flush_fire = flush_active & !rst;
  assign cov_flush_fire = cov_flush_active & (phase == cov_phase) & !rst;

  // Control registers
  logic       control_clock;
  logic       generating_next;
  logic       clear_active_next;
  logic       period_write;
  logic [7:0] cov_period_next;
  logic [7:0] cov_count_next;
  logic       flush_active_next;
  logic       flush_second_next;

  always_comb begin
    generating_next = generating;
    if (frame_end) begin
      generating_next = 1'b0;
    end else if (short_end) begin
      generating_next = 1'b1;
    end
    clear_active_next = clear_active & !(clear_row == 8'd255 && !rst);
    if (rst) begin
      generating_next = 1'b0;
      clear_active_next = 1'b1;
    end
  end

  // Register next_cov from the next count and period, to keep its compare out of the step
  // decisions that fan out to both lanes
  always_comb begin
    period_write = commit_register & (commit_operand[7:0] == 8'h10);
    cov_period_next = period_write ? head_data[7:0] : cov_period;
    cov_count_next = cov_count;
    if (frame_start) begin
      cov_count_next = next_cov ? 8'd0 : cov_count + 8'd1;
    end
    if (period_write) begin
      cov_count_next = '0;
    end
  end

  // Next flush state
  always_comb begin
    flush_active_next = flush_active;
    flush_second_next = flush_second;
    if (frame_end) begin
      flush_active_next = 1'b1;
      flush_second_next = 1'b0;
    end
    if (flush_fire) begin
      flush_second_next = 1'b1;
      if (flush_second) begin
        flush_active_next = 1'b0;
      end
    end
  end

  // Front end work in hand, which also keeps the core clock running
  assign busy = clear_active | head_valid | skid_valid | in_frame | generating | dropping | in_packet
                | flush_active | cov_flush_active | (cov_settle != 3'd0) | cov_read_pending
                | request_pending | resp_load;

  spd_clkgate u_control_gate (
    .clk       (core_clk),
    .enable    (rst | busy),
    .scan_en   (scan_en),
    .gated_clk (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_row <= '0;
      in_frame <= 1'b0;
      frame_cov <= 1'b0;
      beat <= '0;
      generating <= 1'b0;
      dropping <= 1'b0;
      in_packet <= 1'b0;
      packet_count <= '0;
      cov_read_pending <= 1'b0;
      cov_count <= '0;
      next_cov <= 1'b0;
      flush_active <= 1'b0;
      flush_second <= 1'b0;
      cov_flush_active <= 1'b0;
      cov_flush_index <= '0;
      cov_phase <= 1'b0;
      cov_settle <= '0;
    end else begin
      // Clear sequence
      if (clear_active) begin
        clear_row <= clear_row + 8'd1;
      end
      clear_active <= clear_active_next;

      // Frame steps
      generating <= generating_next;
      if (main_step) begin
        beat <= beat + 8'd1;
      end
      if (frame_start && next_cov && cov_free) begin
        cov_phase <= phase;
      end
      if ((|cov_slot_valid) || cov_flush_active) begin
        cov_settle <= 3'd5;
      end else if (cov_settle != 3'd0) begin
        cov_settle <= cov_settle - 3'd1;
      end
      if (frame_start) begin
        in_frame <= 1'b1;
        frame_cov <= next_cov;
      end
      cov_count <= cov_count_next;
      next_cov <= (cov_period_next != 8'd0) && (cov_count_next == cov_period_next - 8'd1);
      if (frame_end) begin
        in_frame <= 1'b0;
        cov_flush_active <= frame_cov;
        cov_flush_index <= '0;
      end
      if (long_end) begin
        dropping <= 1'b1;
      end else if (drop_take && dropping && head_last) begin
        dropping <= 1'b0;
      end

      // Flush steps
      flush_active <= flush_active_next;
      flush_second <= flush_second_next;
      if (cov_flush_fire) begin
        cov_flush_index <= cov_flush_index + 2'd1;
        if (cov_flush_index == 2'd3) begin
          cov_flush_active <= 1'b0;
        end
      end

      // Packets
      if (header_take) begin
        in_packet <= !head_last;
        packet_opcode <= head_data[31:28];
        packet_operand <= head_data[8:0];
        packet_count <= 3'd1;
      end else if (payload_take) begin
        in_packet <= !head_last;
        packet_count <= commit_length;
      end
      if (commit_cov_read) begin
        cov_read_pending <= 1'b1;
      end else if (resp_load) begin
        cov_read_pending <= 1'b0;
      end
    end
  end

  // Frame counters get their own gate, because the control clock runs in nearly every
  // cycle of a frame
  logic frame_count_clock;

  spd_clkgate u_frame_count_gate (
    .clk       (core_clk),
    .enable    (rst | frame_start | frame_end),
    .scan_en   (scan_en),
    .gated_clk (frame_count_clock)
  );

  always_ff @(posedge frame_count_clock) begin
    if (rst) begin
      frames_started <= '0;
    end else begin
      if (frame_start) begin
        frame_number <= frames_started;
        frames_started <= frames_started + 16'd1;
      end
      if (frame_end) begin
        flush_frame <= frame_number;
      end
    end
  end

  // Payload words 0..2 (word 3 is the last beat)
  logic [31:0] payload [3];
  logic        payload_clock;

  spd_clkgate u_payload_gate (
    .clk       (core_clk),
    .enable    (payload_take & (packet_count != 3'd0) & (packet_count <= 3'd3)),
    .scan_en   (scan_en),
    .gated_clk (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    payload[2'(packet_count - 3'd1)] <= head_data;
  end

  // Register file
  logic config_clock;

  spd_clkgate u_config_gate (
    .clk       (core_clk),
    .enable    (rst | commit_register),
    .scan_en   (scan_en),
    .gated_clk (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (rst) begin
      cov_period <= '0;
      whiten_shift <= 4'd10;
      mean_shift <= 4'd4;
      cov_shift <= 4'd4;
      lockout <= 4'd4;
    end else begin
      case (commit_operand[7:0])
        8'h10: cov_period <= head_data[7:0];
        8'h11: begin
          whiten_shift <= head_data[3:0];
          mean_shift <= head_data[11:8];
          cov_shift <= head_data[19:16];
        end
        8'h12: lockout <= head_data[3:0];
        default: ;
      endcase
    end
  end

  // CH_EN and history-valid words
  logic [511:0] history_set;
  logic [31:0]  register_data;

  // Hold the write data at zero outside a register write. Taken from head_data directly,
  // the D pins of the 512 CH_EN flops and the rising terms would follow every sample beat.
  assign register_data = commit_register ? head_data : '0;

  for (genvar w = 0; w < 16; w++) begin : gen_words
    logic        word_write;
    logic [31:0] rising;
    logic [31:0] enable_word;
    logic [31:0] history_word;
    logic        enable_clock;
    logic        history_clock;

    assign word_write = commit_register & (commit_operand[7:0] == 8'(w));
    assign rising = register_data & ~enable_word;

    spd_clkgate u_enable_gate (
      .clk       (core_clk),
      .enable    (rst | word_write),
      .scan_en   (scan_en),
      .gated_clk (enable_clock)
    );

    always_ff @(posedge enable_clock) begin
      if (rst) begin
        enable_word <= '0;
      end else begin
        enable_word <= register_data;
      end
    end

    spd_clkgate u_history_gate (
      .clk       (core_clk),
      .enable    (rst | word_write | (|history_set[32*w +: 32])),
      .scan_en   (scan_en),
      .gated_clk (history_clock)
    );

    // Rising CH_EN bit clears history valid
    always_ff @(posedge history_clock) begin
      if (rst) begin
        history_word <= '0;
      end else if (word_write) begin
        history_word <= history_word & ~rising;
      end else begin
        history_word <= history_word | history_set[32*w +: 32];
      end
    end

    assign channel_enable[32*w +: 32] = enable_word;
    assign history_valid[32*w +: 32] = history_word;
  end

  // Slots of this cycle
  logic       main_even_valid;
  logic       main_odd_valid;
  logic [8:0] main_even_channel;
  logic [8:0] main_odd_channel;
  logic       flush_even_valid;
  logic       flush_odd_valid;
  logic [8:0] flush_even_channel;
  logic [8:0] flush_odd_channel;
  logic       prefetch_even_valid;
  logic       prefetch_odd_valid;
  logic       prefetch_flush_valid;
  logic [8:0] prefetch_even_channel;
  logic [8:0] prefetch_odd_channel;
  logic       cov_even_valid;
  logic       cov_odd_valid;
  logic [8:0] cov_even_channel;
  logic [8:0] cov_odd_channel;
  logic       cov_flush_even_valid;
  logic       cov_flush_odd_valid;
  logic [8:0] cov_flush_even_channel;
  logic [8:0] cov_flush_odd_channel;

  always_comb begin
    main_even_valid = main_step & (beat != 8'd0);
    main_odd_valid = main_step & (beat >= 8'd2);
    main_even_channel = {beat - 8'd1, 1'b0};
    main_odd_channel = {beat - 8'd2, 1'b1};

    flush_even_valid = flush_fire & !flush_second;
    flush_odd_valid = flush_fire;
    flush_even_channel = 9'd510;
    flush_odd_channel = flush_second ? 9'd511 : 9'd509;

    prefetch_even_valid = main_step & ahead_enable_even;
    prefetch_even_channel = {beat, 1'b0};
    prefetch_odd_valid = main_step & (beat != 8'd0) & ahead_enable_odd;
    prefetch_odd_channel = {beat - 8'd1, 1'b1};
    prefetch_flush_valid = flush_fire & !flush_second & channel_enable[511];

    cov_even_valid = main_step & frame_cov & (beat >= 8'd3) & cov_enable_even[1];
    cov_odd_valid = main_step & frame_cov & (beat >= 8'd4) & cov_enable_odd[1];
    cov_even_channel = {beat - 8'd3, 1'b0};
    cov_odd_channel = {beat - 8'd4, 1'b1};

    // Covariance flush step s = 0..3 gives channels 506 + 2s and 505 + 2s
    cov_flush_even_channel = {6'h3f, cov_flush_index + 2'd1, 1'b0};
    cov_flush_odd_channel = {6'h3f, cov_flush_index, 1'b1};
    cov_flush_even_valid = cov_flush_fire & (cov_flush_index != 2'd3)
                           & channel_enable[cov_flush_even_channel];
    cov_flush_odd_valid = cov_flush_fire & channel_enable[cov_flush_odd_channel];
  end

  // Lane routing
  logic       even_enable;
  logic       odd_enable;
  logic       even_history;
  logic       odd_history;
  logic       flush_even_enable;
  logic       flush_odd_enable;
  logic       flush_even_history;
  logic       flush_odd_history;

  always_comb begin
    even_enable = current_enable_even;
    odd_enable = current_enable_odd;
    even_history = current_history_even;
    odd_history = current_history_odd;
    flush_even_enable = channel_enable[510];
    flush_even_history = history_valid[510];
    flush_odd_enable = flush_second ? channel_enable[511] : channel_enable[509];
    flush_odd_history = flush_second ? history_valid[511] : history_valid[509];
  end

  logic [LANES-1:0] slot_tail;

  always_comb begin
    slot_valid = '0;
    slot_channel = '0;
    slot_enable = '0;
    slot_history_valid = '0;
    slot_tail = '0;
    slot_frame = '0;
    cov_slot_valid = '0;
    cov_slot_channel = '0;
    cov_slot_tail = '0;
    prefetch_valid = '0;
    prefetch_channel = '0;
    history_set = '0;
    for (int l = 0; l < LANES; l++) begin
      if (main_even_valid && 32'(main_even_channel) % LANES == l) begin
        slot_valid[l] = 1'b1;
        slot_channel[9*l +: 9] = main_even_channel;
        slot_enable[l] = even_enable;
        slot_history_valid[l] = even_history;
        slot_frame[16*l +: 16] = frame_number;
      end
      if (main_odd_valid && 32'(main_odd_channel) % LANES == l) begin
        slot_valid[l] = 1'b1;
        slot_channel[9*l +: 9] = main_odd_channel;
        slot_enable[l] = odd_enable;
        slot_history_valid[l] = odd_history;
        slot_frame[16*l +: 16] = frame_number;
      end
      if (flush_even_valid && 32'(flush_even_channel) % LANES == l) begin
        slot_valid[l] = 1'b1;
        slot_channel[9*l +: 9] = flush_even_channel;
        slot_enable[l] = flush_even_enable;
        slot_history_valid[l] = flush_even_history;
        slot_tail[l] = 1'b1;
        slot_frame[16*l +: 16] = flush_frame;
      end
      if (flush_odd_valid && 32'(flush_odd_channel) % LANES == l) begin
        slot_valid[l] = 1'b1;
        slot_channel[9*l +: 9] = flush_odd_channel;
        slot_enable[l] = flush_odd_enable;
        slot_history_valid[l] = flush_odd_history;
        slot_tail[l] = 1'b1;
        slot_frame[16*l +: 16] = flush_frame;
      end
      if (prefetch_even_valid && 32'(prefetch_even_channel) % LANES == l) begin
        prefetch_valid[l] = 1'b1;
        prefetch_channel[9*l +: 9] = prefetch_even_channel;
      end
      if (prefetch_odd_valid && 32'(prefetch_odd_channel) % LANES == l) begin
        prefetch_valid[l] = 1'b1;
        prefetch_channel[9*l +: 9] = prefetch_odd_channel;
      end
      if (prefetch_flush_valid && 511 % LANES == l) begin
        prefetch_valid[l] = 1'b1;
        prefetch_channel[9*l +: 9] = 9'd511;
      end
      if (cov_even_valid && 32'(cov_even_channel) % LANES == l) begin
        cov_slot_valid[l] = 1'b1;
        cov_slot_channel[9*l +: 9] = cov_even_channel;
      end
      if (cov_odd_valid && 32'(cov_odd_channel) % LANES == l) begin
        cov_slot_valid[l] = 1'b1;
        cov_slot_channel[9*l +: 9] = cov_odd_channel;
      end
      if (cov_flush_even_valid && 32'(cov_flush_even_channel) % LANES == l) begin
        cov_slot_valid[l] = 1'b1;
        cov_slot_channel[9*l +: 9] = cov_flush_even_channel;
        cov_slot_tail[l] = 1'b1;
      end
      if (cov_flush_odd_valid && 32'(cov_flush_odd_channel) % LANES == l) begin
        cov_slot_valid[l] = 1'b1;
        cov_slot_channel[9*l +: 9] = cov_flush_odd_channel;
        cov_slot_tail[l] = 1'b1;
      end
    end
    if (main_even_valid && even_enable) begin
      history_set[main_even_channel] = 1'b1;
    end
    if (main_odd_valid && odd_enable) begin
      history_set[main_odd_channel] = 1'b1;
    end
    if (flush_even_valid && flush_even_enable) begin
      history_set[flush_even_channel] = 1'b1;
    end
    if (flush_odd_valid && flush_odd_enable) begin
      history_set[flush_odd_channel] = 1'b1;
    end
  end

  // Next-cycle tail selects
  always_comb begin
    tail_second_next = flush_second_next;
    for (int l = 0; l < LANES; l++) begin
      if (flush_second_next) begin
        tail_next[l] = flush_active_next & (511 % LANES == l);
      end else begin
        tail_next[l] = flush_active_next & (510 % LANES == l || 509 % LANES == l);
      end
    end
  end

  // Look up the enable and history bits two steps ahead, so no slot waits for a 512-bit
  // select. Between frames the lookahead follows channel 0 through a register write, so a
  // frame can start in the next cycle.
  logic lookahead_clock;
  logic channel_0_enable_next;
  logic channel_0_history_next;

  always_comb begin
    channel_0_enable_next = channel_enable[0];
    channel_0_history_next = history_valid[0];
    if (commit_register && commit_operand[7:0] == 8'h00) begin
      channel_0_enable_next = head_data[0];
      channel_0_history_next = history_valid[0] & !(head_data[0] & !channel_enable[0]);
    end
  end

  spd_clkgate u_lookahead_gate (
    .clk       (core_clk),
    .enable    (rst | main_step | clear_active | commit),
    .scan_en   (scan_en),
    .gated_clk (lookahead_clock)
  );

  always_ff @(posedge lookahead_clock) begin
    if (main_step) begin
      current_enable_even <= (beat != 8'd255) & ahead_enable_even;
      current_enable_odd <= (beat != 8'd255) & ahead_enable_odd;
      current_history_even <= (beat != 8'd255) & ahead_history_even;
      current_history_odd <= (beat != 8'd255) & ahead_history_odd;
      ahead_enable_even <= channel_enable[{beat + 8'd1, 1'b0}];
      ahead_enable_odd <= (beat != 8'd255) & channel_enable[{beat, 1'b1}];
      ahead_history_even <= history_valid[{beat + 8'd1, 1'b0}];
      ahead_history_odd <= (beat != 8'd255) & history_valid[{beat, 1'b1}];
      cov_enable_even <= {cov_enable_even[0], current_enable_even};
      cov_enable_odd <= {cov_enable_odd[0], current_enable_odd};
    end else begin
      current_enable_even <= 1'b0;
      current_enable_odd <= 1'b0;
      current_history_even <= 1'b0;
      current_history_odd <= 1'b0;
      ahead_enable_even <= channel_0_enable_next;
      ahead_enable_odd <= 1'b0;
      ahead_history_even <= channel_0_history_next;
      ahead_history_odd <= 1'b0;
    end
  end

  // Five-beat window. The oldest sample is not kept because no lane uses it, and beats
  // before 0 read as zero, so the window needs no clearing between frames.
  logic [83:0]  window;
  logic [23:0]  beat_samples;
  logic [107:0] window_full;
  logic         window_use;
  logic         window_clock;
  logic         tail_clock;

  always_comb begin
    beat_samples = step_generated ? 24'd0 : {head_data[27:16], head_data[11:0]};
    window_full[107:84] = beat_samples;
    window_full[83:60] = (beat >= 8'd1) ? window[83:60] : 24'd0;
    window_full[59:36] = (beat >= 8'd2) ? window[59:36] : 24'd0;
    window_full[35:12] = (beat >= 8'd3) ? window[35:12] : 24'd0;
    window_full[11:0] = (beat >= 8'd4) ? window[11:0] : 12'd0;
  end

  // Hold the window bus at zero in a step from which no lane captures. Its 108 wires
  // cross the die, and at quarter load they would otherwise switch on every beat.
  always_comb begin
    window_use = |(slot_valid & slot_enable & ~slot_tail) | |(cov_slot_valid & ~cov_slot_tail);
    window_main = window_use ? window_full : '0;
  end

  spd_clkgate u_window_gate (
    .clk       (core_clk),
    .enable    (main_step),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window <= {beat_samples, window[83:24]};
  end

  // Tail register, samples 504..511
  spd_clkgate u_tail_gate (
    .clk       (core_clk),
    .enable    (frame_end),
    .scan_en   (scan_en),
    .gated_clk (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    window_tail <= window_full[107:12];
  end

  // Write a coefficient row in the cycle of the packet's last beat, so a frame that starts
  // in the next cycle already fetches it
  logic [LANES-1:0] commit_lane;
  logic             request_clock;
  logic             request_data_clock;

  always_comb begin
    commit_lane = '0;
    commit_lane[32'(commit_operand) % LANES] = 1'b1;
    coef_write_valid = commit_coef ? commit_lane : '0;
    coef_write_row = 8'(commit_operand >> LANE_BITS);
    coef_write_data = {head_data[15:0], payload[2], payload[1], payload[0]};
    request_pending = |cov_read_valid;
  end

  // Covariance read request

  spd_clkgate u_request_gate (
    .clk       (core_clk),
    .enable    (rst | commit | request_pending),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (rst) begin
      cov_read_valid <= '0;
    end else begin
      cov_read_valid <= commit_cov_read ? commit_lane : '0;
    end
  end

  spd_clkgate u_request_data_gate (
    .clk       (core_clk),
    .enable    (commit_cov_read),
    .scan_en   (scan_en),
    .gated_clk (request_data_clock)
  );

  always_ff @(posedge request_data_clock) begin
    cov_read_row <= 8'(commit_operand >> LANE_BITS);
  end

  // Clear sequence output
  assign clear_valid = clear_active & !rst;

  // Handshake registers. tready falls at the first edge that samples the rst_n pin low. In
  // a covariance frame it rises only every other cycle and with the buffer empty, so the
  // steps keep one parity (cov_phase) and COV reads never meet COV writes.
  logic occupancy_low;

  always_ff @(posedge clk) begin
    phase <= !rst & !phase;
  end

  assign occupancy_low = !(head_valid_next & skid_valid_next);

  always_ff @(posedge clk) begin
    s_axis_tready <= rst_n & !rst & !clear_active_next & occupancy_low & !generating_next
                     & (!cov_pace | !head_valid_next) & (!cov_parity | (phase == cov_phase));
  end

  logic buffer_clock;

  spd_clkgate u_buffer_gate (
    .clk       (clk),
    .enable    (rst | head_valid | skid_valid | accept),
    .scan_en   (scan_en),
    .gated_clk (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // Flush steps never meet the next frame's first steps on one lane, and covariance flush
  // steps never meet the next covariance frame's steps
  // Not checked in scan shift, which loads arbitrary state
  always_ff @(posedge clk) begin
    if (!rst && !scan_en) begin
      assert (next_cov == ((cov_period != 8'd0) && (cov_count == cov_period - 8'd1)));
      for (int l = 0; l < LANES; l++) begin
        assert (32'(main_even_valid && 32'(main_even_channel) % LANES == l)
                + 32'(main_odd_valid && 32'(main_odd_channel) % LANES == l)
                + 32'(flush_even_valid && 32'(flush_even_channel) % LANES == l)
                + 32'(flush_odd_valid && 32'(flush_odd_channel) % LANES == l) <= 1);
        assert (32'(prefetch_even_valid && 32'(prefetch_even_channel) % LANES == l)
                + 32'(prefetch_odd_valid && 32'(prefetch_odd_channel) % LANES == l)
                + 32'(prefetch_flush_valid && 511 % LANES == l) <= 1);
        assert (32'(cov_even_valid && 32'(cov_even_channel) % LANES == l)
                + 32'(cov_odd_valid && 32'(cov_odd_channel) % LANES == l)
                + 32'(cov_flush_even_valid && 32'(cov_flush_even_channel) % LANES == l)
                + 32'(cov_flush_odd_valid && 32'(cov_flush_odd_channel) % LANES == l) <= 1);
      end
    end
  end

endmodule

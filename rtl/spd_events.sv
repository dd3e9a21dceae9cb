// Event unit of the engine. Each channel token is compared with its three lower
// neighbours on arrival and kept in an eight-slot channel window, where the local maximum
// and the lockout decide the channel's event. The lockout of each channel then goes back to
// its lane, and events leave through a queue, behind any covariance response being sent.
module spd_events #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                core_clk,
  input  logic                rst,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [LANES-1:0]    lane_token_valid,
  input  logic [LANES*9-1:0]  lane_token_channel,
  input  logic [LANES-1:0]    lane_token_enable,
  input  logic [LANES-1:0]    lane_token_crossing,
  input  logic [LANES-1:0]    lane_token_locked,
  input  logic [LANES*28-1:0] lane_token_energy,
  input  logic [LANES*16-1:0] lane_token_frame,

  output logic [LANES-1:0]    lock_valid,
  output logic [LANES*9-1:0]  lock_channel,
  output logic [LANES-1:0]    lock_hit,

  input  logic                resp_load,
  input  logic [255:0]        resp_data,

  output logic                events_room,
  output logic                events_idle,
  output logic                resp_busy,

  output logic [63:0]         m_axis_tdata,
  output logic                m_axis_tuser,
  output logic                m_axis_tlast,
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready
);

  localparam int CHANNEL_LAST = 511;
  localparam int SLOTS = 8;
  localparam int RING = 16;
  localparam int DEPTH = 16;
  localparam int RECORD_BITS = 53;

  // Queue reserve. events_room is loaded from the count after edge n and admits a beat at
  // edge n+1. Events missing from that count are decided from tokens sampled at edge n or
  // later, and a token is sampled at most TOKEN_LATENCY edges after its beat, so they come
  // from the beats accepted at edges n-TOKEN_LATENCY .. n+1. We count one beat more, as slack
  // for a retiming register in the lanes. W beats complete at most 2W+3 channels and decide
  // at most 2W+6, since token 511 also decides 509..511. Events of one frame are at least
  // four channels apart, so 30 decided channels give at most 8 events. A window across a
  // frame end decides fewer channels and gives at most 7.
  localparam int TOKEN_LATENCY = 9;
  localparam int WINDOW_BEATS = TOKEN_LATENCY + 3;
  localparam int WINDOW_DECISIONS = 2 * WINDOW_BEATS + 6;
  localparam int RESERVE = (WINDOW_DECISIONS + 3) / 4;

  // Token fields by lane
  logic [8:0]  token_channel [LANES];
  logic [27:0] token_energy [LANES];
  logic [15:0] token_frame [LANES];
  logic        token_cross [LANES];
  logic        token_any;
  logic        token_first;
  logic        token_third;
  logic        token_last;

  // Channel window
  logic [8:0]  window_channel [SLOTS];
  logic        window_cross [SLOTS];
  logic        window_locked [SLOTS];
  logic [2:0]  window_loses_to_lower [SLOTS];
  logic [2:0]  window_lower_loses [SLOTS];
  logic [2:0]  window_upper_inside [SLOTS];
  logic [27:0] window_energy [SLOTS];
  logic [15:0] frame_current;

  // Arrival comparisons
  logic [SLOTS-1:0] next_slot;
  logic [SLOTS-1:0] next_slot_next;
  logic        next_parity;
  logic        next_parity_next;
  logic [27:0] recent_energy [1:3];
  logic        recent_cross [1:3];
  logic [2:0]  token_loses_to_lower [LANES];
  logic [2:0]  token_lower_loses [LANES];
  logic [2:0]  token_upper_inside [LANES];

  // Window writes
  logic [SLOTS-1:0] slot_write;
  logic [SLOTS-1:0] slot_energy_write;
  logic [8:0]  slot_channel_next [SLOTS];
  logic        slot_cross_next [SLOTS];
  logic        slot_locked_next [SLOTS];
  logic [2:0]  slot_loses_to_lower_next [SLOTS];
  logic [2:0]  slot_lower_loses_next [SLOTS];
  logic [2:0]  slot_upper_inside_next [SLOTS];
  logic [27:0] slot_energy_next [SLOTS];

  // Decisions
  logic [SLOTS-1:0] decide_slot;
  logic [SLOTS-1:0] decide_slot_next;
  logic        frame_open;
  logic        frame_open_next;
  logic [SLOTS-1:0] event_slot;
  logic        event_any;
  logic [27:0] event_energy;
  logic [8:0]  event_channel;
  logic [RECORD_BITS-1:0] event_record;

  // Lockout responses
  logic [RING-1:0] lock_ready;
  logic [RING-1:0] lock_near;
  logic [RING-1:0] ready_now;
  logic [RING-1:0] near_now;
  logic [RING-1:0] ready_effective;
  logic [RING-1:0] near_pattern [SLOTS];
  logic [RING-1:0] lock_issue;
  logic [RING-1:0] lock_ready_next;
  logic [RING-1:0] lock_near_next;
  logic [8:0]  lock_pointer [LANES];
  logic [8:0]  lock_pointer_next [LANES];

  // Event queue
  logic [RECORD_BITS-1:0] queue_record [DEPTH];
  logic [3:0]  queue_write_pointer;
  logic [3:0]  queue_read_pointer;
  logic [4:0]  queue_count;
  logic [4:0]  queue_count_next;
  logic [RECORD_BITS-1:0] queue_head;
  logic        queue_push;
  logic        queue_pop;

  // Covariance response
  logic [255:0] response_row;
  logic        response_active;
  logic        response_active_next;
  logic [1:0]  response_beat;
  logic [63:0] response_word;

  // Output register
  logic        output_free;
  logic        output_load;
  logic        output_take_response;
  logic [63:0] output_data_next;
  logic        output_user_next;
  logic        output_last_next;
  logic        output_valid_next;

  // Token fields
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      token_channel[l] = lane_token_channel[9*l +: 9];
      token_energy[l] = lane_token_energy[28*l +: 28];
      token_frame[l] = lane_token_frame[16*l +: 16];
      token_cross[l] = lane_token_crossing[l] & lane_token_enable[l];
    end
  end

  always_comb begin
    token_any = |lane_token_valid;
    token_first = lane_token_valid[0] & (token_channel[0] == 9'd0);
    token_third = lane_token_valid[3 % LANES] & (token_channel[3 % LANES] == 9'd3);
    token_last = lane_token_valid[LANES-1] & (token_channel[LANES-1] == 9'(CHANNEL_LAST));
  end

  // Read channels c-1..c-3 of the next token through a registered one-hot select, so only
  // the last 2:1 choice waits for the lane inputs
  always_comb begin
    for (int k = 1; k <= 3; k++) begin
      recent_energy[k] = '0;
      recent_cross[k] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        recent_energy[k] = recent_energy[k] | ({28{next_slot[(s + k) % SLOTS]}} & window_energy[s]);
        recent_cross[k] = recent_cross[k] | (next_slot[(s + k) % SLOTS] & window_cross[s]);
      end
    end
  end

  // Compare each token with channels c-1..c-3, ties going to the lower channel. A token
  // whose parity differs from the expected one is the upper of a pair, and its c-1 arrives
  // on the lane below in the same cycle. We compare both cases and choose last, off the
  // comparator inputs.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] lower_wins;
      logic [2:0] lower_inside;
      logic       upper;
      logic       pair_cross;
      upper = token_channel[l][0] ^ next_parity;
      pair_cross = token_cross[(l + LANES - 1) % LANES];
      lower_wins[0] = token_energy[(l + LANES - 1) % LANES] >= token_energy[l];
      for (int k = 1; k <= 3; k++) begin
        lower_wins[k] = recent_energy[k] >= token_energy[l];
      end
      for (int k = 1; k <= 3; k++) begin
        lower_inside[k-1] = token_channel[l] >= 9'(k);
        token_upper_inside[l][k-1] = token_channel[l] <= 9'(CHANNEL_LAST - k);
      end
      if (upper) begin
        token_loses_to_lower[l] = lower_inside & {recent_cross[2] & lower_wins[2], recent_cross[1] & lower_wins[1], pair_cross & lower_wins[0]};
        token_lower_loses[l] = {3{token_cross[l]}} & ~lower_wins[2:0];
      end else begin
        token_loses_to_lower[l] = lower_inside & {recent_cross[3] & lower_wins[3], recent_cross[2] & lower_wins[2], recent_cross[1] & lower_wins[1]};
        token_lower_loses[l] = {3{token_cross[l]}} & ~lower_wins[3:1];
      end
    end
  end

  // Window writes. Slot s holds the channels with c mod 8 = s, all from lane s mod LANES.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_write[s] = lane_token_valid[s % LANES] & (token_channel[s % LANES][2:0] == 3'(s));
      slot_energy_write[s] = slot_write[s] & token_cross[s % LANES];
      slot_channel_next[s] = token_channel[s % LANES];
      slot_cross_next[s] = token_cross[s % LANES];
      slot_locked_next[s] = lane_token_locked[s % LANES];
      slot_loses_to_lower_next[s] = token_loses_to_lower[s % LANES];
      slot_lower_loses_next[s] = token_lower_loses[s % LANES];
      slot_upper_inside_next[s] = token_upper_inside[s % LANES];
      slot_energy_next[s] = token_energy[s % LANES];
    end
  end

  // Window slots
  for (genvar s = 0; s < SLOTS; s++) begin : gen_window
    logic        flags_clock;
    logic        energy_clock;
    logic [8:0]  channel;
    logic        crossing;
    logic        locked;
    logic [2:0]  loses_to_lower;
    logic [2:0]  lower_loses;
    logic [2:0]  upper_inside;
    logic [27:0] energy;

    spd_clkgate u_flags_gate (
      .clk       (core_clk),
      .enable    (slot_write[s]),
      .scan_en   (scan_en),
      .gated_clk (flags_clock)
    );

    spd_clkgate u_energy_gate (
      .clk       (core_clk),
      .enable    (slot_energy_write[s]),
      .scan_en   (scan_en),
      .gated_clk (energy_clock)
    );

    always_ff @(posedge flags_clock) begin
      channel <= slot_channel_next[s];
      crossing <= slot_cross_next[s];
      locked <= slot_locked_next[s];
      loses_to_lower <= slot_loses_to_lower_next[s];
      lower_loses <= slot_lower_loses_next[s];
      upper_inside <= slot_upper_inside_next[s];
    end

    always_ff @(posedge energy_clock) begin
      energy <= slot_energy_next[s];
    end

    assign window_channel[s] = channel;
    assign window_cross[s] = crossing;
    assign window_locked[s] = locked;
    assign window_loses_to_lower[s] = loses_to_lower;
    assign window_lower_loses[s] = lower_loses;
    assign window_upper_inside[s] = upper_inside;
    assign window_energy[s] = energy;
  end

  // Take the frame number with channel 3, whose token starts the frame's decisions.
  // Channel 0 can arrive together with channel 511 of the frame before.
  logic frame_clock;

  spd_clkgate u_frame_gate (
    .clk       (core_clk),
    .enable    (token_third),
    .scan_en   (scan_en),
    .gated_clk (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    frame_current <= token_frame[3 % LANES];
  end

  // Decision strobes
  always_comb begin
    decide_slot_next = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_token_valid[l] && token_channel[l] >= 9'd3) begin
        decide_slot_next[3'(token_channel[l][2:0] - 3'd3)] = 1'b1;
      end
    end
    if (token_last) begin
      decide_slot_next[(CHANNEL_LAST - 2) % SLOTS] = 1'b1;
      decide_slot_next[(CHANNEL_LAST - 1) % SLOTS] = 1'b1;
      decide_slot_next[CHANNEL_LAST % SLOTS] = 1'b1;
    end
    frame_open_next = frame_open;
    if (token_any) begin
      frame_open_next = token_first | !token_last;
    end
    next_slot_next = next_slot;
    next_parity_next = next_parity;
    for (int l = 0; l < LANES; l++) begin
      if (lane_token_valid[l]) begin
        next_slot_next = {next_slot_next[SLOTS-2:0], next_slot_next[SLOTS-1]};
        next_parity_next = !next_parity_next;
      end
    end
  end

  logic arrival_clock;

  spd_clkgate u_arrival_gate (
    .clk       (core_clk),
    .enable    (rst | token_any | (|decide_slot)),
    .scan_en   (scan_en),
    .gated_clk (arrival_clock)
  );

  always_ff @(posedge arrival_clock) begin
    if (rst) begin
      decide_slot <= '0;
      frame_open <= 1'b0;
      next_slot <= SLOTS'(1);
      next_parity <= 1'b0;
    end else begin
      decide_slot <= decide_slot_next;
      frame_open <= frame_open_next;
      next_slot <= next_slot_next;
      next_parity <= next_parity_next;
    end
  end

  // Local maximum. Neighbours outside 0..511 are masked with flags taken at arrival,
  // because those slots hold the other frame's channels.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic beaten;
      beaten = |window_loses_to_lower[i];
      for (int k = 1; k <= 3; k++) begin
        if (window_upper_inside[i][k-1] && window_lower_loses[(i + k) % SLOTS][k-1]) begin
          beaten = 1'b1;
        end
      end
      event_slot[i] = decide_slot[i] & window_cross[i] & !window_locked[i] & !beaten;
    end
  end

  // Event record. There is at most one event a cycle, since the channels decided together
  // are within three of each other.
  always_comb begin
    event_any = |event_slot;
    event_energy = '0;
    event_channel = '0;
    for (int i = 0; i < SLOTS; i++) begin
      event_energy = event_energy | ({28{event_slot[i]}} & window_energy[i]);
      event_channel = event_channel | ({9{event_slot[i]}} & window_channel[i]);
    end
    event_record = {frame_current, event_channel, event_energy};
  end

  // Lockout ring by channel[3:0]. A channel is ready once c+3 is decided, and near when an
  // event of its frame lies within three channels.
  always_comb begin
    ready_now = '0;
    near_now = '0;
    for (int i = 0; i < SLOTS; i++) begin
      near_pattern[i] = '0;
      for (int k = -3; k <= 3; k++) begin
        logic in_frame;
        logic [3:0] near_index;
        if (k < 0) begin
          in_frame = window_channel[i] >= 9'(-k);
        end else begin
          in_frame = window_channel[i] <= 9'(CHANNEL_LAST - k);
        end
        near_index = window_channel[i][3:0] + 4'(k);
        for (int j = 0; j < RING; j++) begin
          if (in_frame && near_index == 4'(j)) begin
            near_pattern[i][j] = 1'b1;
          end
        end
      end
      for (int j = 0; j < RING; j++) begin
        if (decide_slot[i] && window_channel[i] >= 9'd3 && window_channel[i][3:0] - 4'd3 == 4'(j)) begin
          ready_now[j] = 1'b1;
        end
        if (decide_slot[i] && window_channel[i] == 9'(CHANNEL_LAST) && j > (CHANNEL_LAST - 3) % RING) begin
          ready_now[j] = 1'b1;
        end
      end
      near_now = near_now | ({RING{event_slot[i]}} & near_pattern[i]);
    end
  end

  // Lockout responses, one a lane a cycle in channel order. This cycle's hit is selected
  // per slot, so the pointer select runs in parallel with the decision.
  always_comb begin
    ready_effective = lock_ready | ready_now;
    lock_issue = '0;
    for (int l = 0; l < LANES; l++) begin
      logic [SLOTS-1:0] near_slot;
      for (int i = 0; i < SLOTS; i++) begin
        near_slot[i] = near_pattern[i][lock_pointer[l][3:0]];
      end
      lock_valid[l] = ready_effective[lock_pointer[l][3:0]];
      lock_hit[l] = lock_near[lock_pointer[l][3:0]] | (|(event_slot & near_slot));
      lock_channel[9*l +: 9] = lock_pointer[l];
      lock_pointer_next[l] = lock_pointer[l];
      if (lock_valid[l]) begin
        lock_pointer_next[l] = lock_pointer[l] + 9'(LANES);
      end
      for (int j = 0; j < RING; j++) begin
        if (lock_valid[l] && lock_pointer[l][3:0] == 4'(j)) begin
          lock_issue[j] = 1'b1;
        end
      end
    end
    lock_ready_next = ready_effective & ~lock_issue;
    lock_near_next = (lock_near | near_now) & ~lock_issue;
  end

  logic lock_clock;

  spd_clkgate u_lock_gate (
    .clk       (core_clk),
    .enable    (rst | (|decide_slot) | (|lock_ready)),
    .scan_en   (scan_en),
    .gated_clk (lock_clock)
  );

  always_ff @(posedge lock_clock) begin
    if (rst) begin
      lock_ready <= '0;
      lock_near <= '0;
      for (int l = 0; l < LANES; l++) begin
        lock_pointer[l] <= 9'(l);
      end
    end else begin
      lock_ready <= lock_ready_next;
      lock_near <= lock_near_next;
      for (int l = 0; l < LANES; l++) begin
        lock_pointer[l] <= lock_pointer_next[l];
      end
    end
  end

  // Event queue entries
  for (genvar e = 0; e < DEPTH; e++) begin : gen_queue
    logic                   entry_clock;
    logic [RECORD_BITS-1:0] entry;

    spd_clkgate u_entry_gate (
      .clk       (core_clk),
      .enable    (queue_push && queue_write_pointer == 4'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= event_record;
    end

    assign queue_record[e] = entry;
  end

  // Output register source. A waiting response goes first, and m_axis_tready reaches only
  // the load enable, not the data select.
  always_comb begin
    queue_push = event_any;
    queue_head = queue_record[queue_read_pointer];
    response_word = response_row[64*response_beat +: 64];
    output_free = !m_axis_tvalid | m_axis_tready;
    output_take_response = output_free & response_active;
    queue_pop = output_free & !response_active & (queue_count != 5'd0);
    output_load = output_take_response | queue_pop;
    queue_count_next = queue_count + 5'(queue_push) - 5'(queue_pop);
    if (response_active) begin
      output_data_next = response_word;
      output_user_next = 1'b1;
      output_last_next = response_beat == 2'd3;
    end else begin
      output_data_next = {queue_head[52:37], 7'd0, queue_head[36:28], 4'd0, queue_head[27:0]};
      output_user_next = 1'b0;
      output_last_next = 1'b1;
    end
    response_active_next = response_active;
    if (resp_load) begin
      response_active_next = 1'b1;
    end else if (output_take_response && response_beat == 2'd3) begin
      response_active_next = 1'b0;
    end
    output_valid_next = rst_n & !rst & (output_load | (m_axis_tvalid & !m_axis_tready));
  end

  // Queue pointers
  logic queue_clock;

  spd_clkgate u_queue_gate (
    .clk       (core_clk),
    .enable    (rst | queue_push | queue_pop),
    .scan_en   (scan_en),
    .gated_clk (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (rst) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      queue_write_pointer <= queue_write_pointer + 4'(queue_push);
      queue_read_pointer <= queue_read_pointer + 4'(queue_pop);
      queue_count <= queue_count_next;
    end
  end

  // Covariance response buffer
  logic response_row_clock;

  spd_clkgate u_response_row_gate (
    .clk       (core_clk),
    .enable    (resp_load),
    .scan_en   (scan_en),
    .gated_clk (response_row_clock)
  );

  always_ff @(posedge response_row_clock) begin
    response_row <= resp_data;
  end

  logic response_clock;

  spd_clkgate u_response_gate (
    .clk       (core_clk),
    .enable    (rst | resp_load | response_active),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (rst) begin
      response_active <= 1'b0;
      response_beat <= '0;
    end else begin
      response_active <= response_active_next;
      if (resp_load) begin
        response_beat <= '0;
      end else if (output_take_response) begin
        response_beat <= response_beat + 2'd1;
      end
    end
  end

  // m_axis register
  logic output_clock;

  spd_clkgate u_output_gate (
    .clk       (core_clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    m_axis_tdata <= output_data_next;
    m_axis_tuser <= output_user_next;
    m_axis_tlast <= output_last_next;
  end

  // tvalid falls at the first edge that samples the rst_n pin low, and stays low while the
  // reset register clears the queue and the response
  always_ff @(posedge clk) begin
    m_axis_tvalid <= output_valid_next;
  end

  // Status, from the state and this cycle's strobes but not from m_axis_tready, to keep the
  // port's input delay off them. A pop is therefore counted one cycle late, which is safe.
  always_ff @(posedge clk) begin
    if (rst) begin
      events_room <= 1'b1;
      events_idle <= 1'b1;
      resp_busy <= 1'b0;
    end else begin
      events_room <= queue_count + 5'(queue_push) <= 5'(DEPTH - RESERVE);
      events_idle <= !frame_open_next
                     & (decide_slot_next == '0)
                     & (lock_ready_next == '0)
                     & (queue_count == 5'd0)
                     & !queue_push
                     & !m_axis_tvalid
                     & !response_active
                     & !resp_load;
      resp_busy <= resp_load | response_active | (m_axis_tvalid & m_axis_tuser);
    end
  end

endmodule

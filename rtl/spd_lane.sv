// One lane of the engine, which processes the channels c with c mod LANES equal to its
// index, one a cycle. Each channel is whitened with its coefficient row, and its history row
// from the last frame gives x(t-1), x(t-2), the running mean and the lockout count for the
// energy and the threshold. The token goes to the event unit, and the new history row is
// written to the other bank once the event unit returns the channel's lockout.
module spd_lane #(
  parameter int LANES = 2,
  parameter int LANE = 0,
  parameter int HIST_TAIL = 13
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [3:0]   whiten_shift,
  input  logic [3:0]   mean_shift,
  input  logic [3:0]   cov_shift,
  input  logic [3:0]   lockout,
  input  logic         clear_valid,
  input  logic [7:0]   clear_row,

  input  logic [95:0]  window_main,
  input  logic [95:0]  window_tail,

  input  logic         slot_valid,
  input  logic [8:0]   slot_channel,
  input  logic         slot_enable,
  input  logic         slot_history_valid,
  input  logic [15:0]  slot_frame,
  input  logic         tail_next,
  input  logic         tail_second_next,

  input  logic         cov_slot_valid,
  input  logic [8:0]   cov_slot_channel,
  input  logic         cov_slot_tail,

  input  logic         prefetch_valid,
  input  logic [8:0]   prefetch_channel,

  input  logic         coef_write_valid,
  input  logic [7:0]   coef_write_row,
  input  logic [111:0] coef_write_data,

  input  logic         cov_read_valid,
  input  logic [7:0]   cov_read_row,

  output logic         token_valid,
  output logic [8:0]   token_channel,
  output logic         token_enable,
  output logic         token_crossing,
  output logic         token_locked,
  output logic [27:0]  token_energy,
  output logic [15:0]  token_frame,

  input  logic         lock_valid,
  input  logic [8:0]   lock_channel,
  input  logic         lock_hit,

  output logic         resp_valid,
  output logic [255:0] resp_data,
  output logic         busy,
  output logic         active
);

  localparam int ROW_SHIFT = $clog2(LANES);
  localparam int ROWS = 512 / LANES;
  localparam int TAIL_FIRST = ROWS - HIST_TAIL;
  localparam int QUEUE_DEPTH = 8;

  // Lane copies of the configuration. The front end's registers sit across the die, so we
  // copy the shift amounts here to keep that wire delay out of the adder tree and the update
  // paths. The copy lags by one cycle, which no slot sees because a register write completes
  // only while the engine is idle.
  logic [3:0] lane_whiten_shift;
  logic [3:0] lane_mean_shift;
  logic [3:0] lane_cov_shift;
  logic [3:0] lane_lockout;
  logic       config_change;
  logic       config_clock;

  always_comb begin
    config_change = {whiten_shift, mean_shift, cov_shift, lockout}
                    != {lane_whiten_shift, lane_mean_shift, lane_cov_shift, lane_lockout};
  end

  spd_clkgate u_config_gate (
    .clk       (clk),
    .enable    (rst | config_change),
    .scan_en   (scan_en),
    .gated_clk (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (rst) begin
      lane_whiten_shift <= 4'd10;
      lane_mean_shift <= 4'd4;
      lane_cov_shift <= 4'd4;
      lane_lockout <= 4'd4;
    end else begin
      lane_whiten_shift <= whiten_shift;
      lane_mean_shift <= mean_shift;
      lane_cov_shift <= cov_shift;
      lane_lockout <= lockout;
    end
  end

  // Register the tail select here from the front end's next-cycle values. It drives all 96
  // window bits, and taken from the slot it would put the step decode across the die in
  // front of those loads.
  localparam logic [2:0] FIRST_OFFSET = (510 % LANES == LANE) ? 3'd2 : 3'd1;

  logic       tail_select;
  logic       tail_second;
  logic [2:0] tail_offset;
  logic       tail_select_clock;

  spd_clkgate u_tail_select_gate (
    .clk       (clk),
    .enable    (rst | tail_next | tail_select),
    .scan_en   (scan_en),
    .gated_clk (tail_select_clock)
  );

  always_ff @(posedge tail_select_clock) begin
    if (rst) begin
      tail_select <= 1'b0;
    end else begin
      tail_select <= tail_next;
    end
    tail_second <= tail_second_next;
  end

  // Tail window offset, the slot's channel less 508
  assign tail_offset = tail_second ? 3'd3 : FIRST_OFFSET;

  // Window source
  logic [95:0] main_slice;
  logic [95:0] tail_slice;
  logic [95:0] window_next;

  always_comb begin
    main_slice = window_main;
    for (int k = 0; k < 8; k++) begin
      if (32'(tail_offset) + 32'(k) <= 7) begin
        tail_slice[12*k +: 12] = window_tail[12*(32'(tail_offset) + 32'(k)) +: 12];
      end else begin
        tail_slice[12*k +: 12] = '0;
      end
    end
    window_next = tail_select ? tail_slice : main_slice;
  end

  // Pipeline control
  logic        valid_1, valid_2, valid_3, valid_4, valid_5;
  logic        enable_1, enable_2, enable_3, enable_4, enable_5;
  logic        history_valid_1, history_valid_2;
  logic [8:0]  channel_1, channel_2, channel_3, channel_4, channel_5;
  logic [15:0] frame_1, frame_2, frame_3, frame_4, frame_5;
  logic        control_clock;
  logic        pipe_busy;

  assign pipe_busy = valid_1 | valid_2 | valid_3 | valid_4 | valid_5 | token_valid;

  spd_clkgate u_control_gate (
    .clk       (clk),
    .enable    (rst | slot_valid | pipe_busy),
    .scan_en   (scan_en),
    .gated_clk (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      token_valid <= 1'b0;
      enable_1 <= 1'b0;
      enable_2 <= 1'b0;
      enable_3 <= 1'b0;
      enable_4 <= 1'b0;
      enable_5 <= 1'b0;
    end else begin
      valid_1 <= slot_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      token_valid <= valid_5;
      enable_1 <= slot_valid & slot_enable;
      enable_2 <= enable_1;
      enable_3 <= enable_2;
      enable_4 <= enable_3;
      enable_5 <= enable_4;
    end
    token_enable <= enable_5;
    history_valid_1 <= slot_history_valid;
    history_valid_2 <= history_valid_1;
    channel_1 <= slot_channel;
    channel_2 <= channel_1;
    channel_3 <= channel_2;
    channel_4 <= channel_3;
    channel_5 <= channel_4;
    token_channel <= channel_5;
    frame_1 <= slot_frame;
    frame_2 <= frame_1;
    frame_3 <= frame_2;
    frame_4 <= frame_3;
    frame_5 <= frame_4;
    token_frame <= frame_5;
  end

  // Window register
  logic [95:0] window;
  logic        window_clock;

  spd_clkgate u_window_gate (
    .clk       (clk),
    .enable    (slot_valid & slot_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window <= window_next;
  end

  // COEF read and capture
  logic [111:0] coef_read;
  logic [111:0] coef_row;
  logic         coef_capture;
  logic         coef_clock;

  always_ff @(posedge clk) begin
    coef_capture <= !rst & prefetch_valid;
  end

  spd_sram_coef u_coef (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (prefetch_valid | coef_write_valid),
    .write_enable (coef_write_valid),
    .address      (coef_write_valid ? coef_write_row : 8'(prefetch_channel >> ROW_SHIFT)),
    .write_data   (coef_write_data),
    .read_data    (coef_read)
  );

  spd_clkgate u_coef_gate (
    .clk       (clk),
    .enable    (coef_capture),
    .scan_en   (scan_en),
    .gated_clk (coef_clock)
  );

  always_ff @(posedge coef_clock) begin
    coef_row <= coef_read;
  end

  // Stage 1: whitening products
  logic signed [23:0] product [8];
  logic [15:0]        scale_1;
  logic               stage_1_clock;

  spd_clkgate u_stage_1_gate (
    .clk       (clk),
    .enable    (enable_1),
    .scan_en   (scan_en),
    .gated_clk (stage_1_clock)
  );

  always_ff @(posedge stage_1_clock) begin
    for (int k = 0; k < 8; k++) begin
      product[k] <= $signed(coef_row[12*k +: 12]) * $signed(window[12*k +: 12]);
    end
    scale_1 <= coef_row[111:96];
  end

  // History read
  logic [7:0] row_1;
  logic       tail_1;
  logic       history_read_1;
  logic       read_bank_1;

  always_comb begin
    row_1 = 8'(channel_1 >> ROW_SHIFT);
    tail_1 = 32'(row_1) >= TAIL_FIRST;
    read_bank_1 = frame_1[0];
    history_read_1 = enable_1 & history_valid_1 & !tail_1;
  end

  logic [7:0] row_2;
  logic       tail_2;
  logic       read_bank_2;
  logic       row_2_clock;

  spd_clkgate u_row_2_gate (
    .clk       (clk),
    .enable    (enable_1),
    .scan_en   (scan_en),
    .gated_clk (row_2_clock)
  );

  always_ff @(posedge row_2_clock) begin
    row_2 <= row_1;
    tail_2 <= tail_1;
    read_bank_2 <= read_bank_1;
  end

  // Stage 2: history and adder tree
  logic [63:0]        hist_a_read;
  logic [63:0]        hist_b_read;
  logic [63:0]        tail_row [HIST_TAIL];
  logic [63:0]        history_next;
  logic [63:0]        history;
  logic signed [27:0] round_term;
  logic signed [27:0] sum_next;
  logic signed [27:0] sum;
  logic [15:0]        scale_2;
  logic               stage_2_clock;

  always_comb begin
    if (!history_valid_2) begin
      history_next = {lane_lockout, 60'd0};
    end else if (tail_2) begin
      history_next = tail_row[32'(row_2) - TAIL_FIRST];
    end else if (read_bank_2) begin
      history_next = hist_b_read;
    end else begin
      history_next = hist_a_read;
    end
  end

  always_comb begin
    if (lane_whiten_shift == 4'd0) begin
      round_term = '0;
    end else begin
      round_term = 28'sd1 <<< (lane_whiten_shift - 4'd1);
    end
    sum_next = round_term;
    for (int k = 0; k < 8; k++) begin
      sum_next = sum_next + 28'(product[k]);
    end
  end

  spd_clkgate u_stage_2_gate (
    .clk       (clk),
    .enable    (enable_2),
    .scan_en   (scan_en),
    .gated_clk (stage_2_clock)
  );

  always_ff @(posedge stage_2_clock) begin
    history <= history_next;
    sum <= sum_next;
    scale_2 <= scale_1;
  end

  // Stage 3: saturation and threshold
  logic signed [27:0] shifted;
  logic signed [15:0] whitened_next;
  logic [27:0]        history_mean;
  logic [14:0]        mean_mask;
  logic signed [15:0] whitened_3;
  logic signed [15:0] x1_3;
  logic signed [15:0] x2_3;
  logic [27:0]        mean_3;
  logic [27:0]        mean_high_3;
  logic [14:0]        mean_low_3;
  logic [3:0]         lock_3;
  logic [35:0]        threshold_low_3;
  logic [35:0]        threshold_high_3;
  logic               stage_3_clock;

  always_comb begin
    shifted = sum >>> lane_whiten_shift;
    if (shifted > 28'sd32767) begin
      whitened_next = 16'sh7fff;
    end else if (shifted < -28'sd32768) begin
      whitened_next = 16'sh8000;
    end else begin
      whitened_next = shifted[15:0];
    end
    history_mean = history[59:32];
    mean_mask = 15'((32'd1 << lane_mean_shift) - 32'd1);
  end

  spd_clkgate u_stage_3_gate (
    .clk       (clk),
    .enable    (enable_3),
    .scan_en   (scan_en),
    .gated_clk (stage_3_clock)
  );

  always_ff @(posedge stage_3_clock) begin
    whitened_3 <= whitened_next;
    x1_3 <= history[15:0];
    x2_3 <= history[31:16];
    mean_3 <= history_mean;
    mean_high_3 <= history_mean >> lane_mean_shift;
    mean_low_3 <= history_mean[14:0] & mean_mask;
    lock_3 <= history[63:60];
    threshold_low_3 <= history_mean * scale_2[7:0];
    threshold_high_3 <= history_mean * scale_2[15:8];
  end

  // Stage 4: energy products
  logic signed [31:0] square_4;
  logic signed [31:0] cross_4;
  logic [36:0]        threshold_4;
  logic signed [15:0] whitened_4;
  logic signed [15:0] x1_4;
  logic [27:0]        mean_4;
  logic [27:0]        mean_high_4;
  logic [14:0]        mean_low_4;
  logic [3:0]         lock_4;
  logic               stage_4_clock;

  spd_clkgate u_stage_4_gate (
    .clk       (clk),
    .enable    (enable_4),
    .scan_en   (scan_en),
    .gated_clk (stage_4_clock)
  );

  always_ff @(posedge stage_4_clock) begin
    square_4 <= x1_3 * x1_3;
    cross_4 <= whitened_3 * x2_3;
    threshold_4 <= 37'(threshold_low_3 >> 8) + 37'(threshold_high_3) + 37'd1;
    whitened_4 <= whitened_3;
    x1_4 <= x1_3;
    mean_4 <= mean_3;
    mean_high_4 <= mean_high_3;
    mean_low_4 <= mean_low_3;
    lock_4 <= lock_3;
  end

  // Stage 5: energy and crossing. We test psi >= 8 (thr + 1), which is the same as e > thr.
  logic signed [32:0] psi;
  logic signed [41:0] margin;
  logic [27:0]        energy_next;
  logic signed [15:0] whitened_5;
  logic signed [15:0] x1_5;
  logic [27:0]        mean_5;
  logic [27:0]        mean_high_5;
  logic [14:0]        mean_low_5;
  logic [3:0]         lock_5;
  logic               stage_5_clock;

  always_comb begin
    psi = 33'(square_4) - 33'(cross_4);
    margin = 42'(square_4) - 42'(cross_4) - $signed({2'b00, threshold_4, 3'b000});
    if (psi > 33'sd0) begin
      energy_next = psi[30:3];
    end else begin
      energy_next = '0;
    end
  end

  spd_clkgate u_stage_5_gate (
    .clk       (clk),
    .enable    (enable_5),
    .scan_en   (scan_en),
    .gated_clk (stage_5_clock)
  );

  // Flags on the control clock, so a disabled channel's token carries zeros
  always_ff @(posedge control_clock) begin
    token_crossing <= enable_5 & (margin >= 42'sd0);
    token_locked <= enable_5 & (lock_4 != 4'd0);
  end

  always_ff @(posedge stage_5_clock) begin
    token_energy <= energy_next;
    whitened_5 <= whitened_4;
    x1_5 <= x1_4;
    mean_5 <= mean_4;
    mean_high_5 <= mean_high_4;
    mean_low_5 <= mean_low_4;
    lock_5 <= lock_4;
  end

  // Stage 6: running mean, split as in the covariance update
  logic [27:0] mean_next;
  logic [27:0] energy_high;
  logic [14:0] energy_low;

  always_comb begin
    energy_high = token_energy >> lane_mean_shift;
    energy_low = token_energy[14:0] & mean_mask;
    mean_next = mean_5 + ~mean_high_5 + energy_high + 28'(mean_low_5 <= energy_low);
  end

  // Write-back queue
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [2:0] queue_select;
  logic [2:0] read_next;
  logic       next_enabled;
  logic [3:0] queue_count;
  logic       queue_push;
  logic       queue_clock;

  assign queue_push = token_valid;

  spd_clkgate u_queue_gate (
    .clk       (clk),
    .enable    (rst | queue_push | lock_valid),
    .scan_en   (scan_en),
    .gated_clk (queue_clock)
  );

  // Entry enable bits
  logic [QUEUE_DEPTH-1:0] entry_enable;

  // Head field select. It moves only onto enabled entries, because a mux driven by
  // queue_read itself would switch on every token at any CH_EN.
  always_comb begin
    read_next = queue_read + 3'(lock_valid);
    if (queue_push && queue_write == read_next) begin
      next_enabled = token_enable;
    end else begin
      next_enabled = entry_enable[read_next];
    end
  end

  always_ff @(posedge queue_clock) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      queue_select <= '0;
    end else begin
      queue_write <= queue_write + 3'(queue_push);
      queue_read <= read_next;
      queue_count <= queue_count + 4'(queue_push) - 4'(lock_valid);
      if (next_enabled) begin
        queue_select <= read_next;
      end
    end
    if (queue_push) begin
      entry_enable[queue_write] <= token_enable;
    end
  end

  logic [7:0]  entry_row [QUEUE_DEPTH];
  logic        entry_bank [QUEUE_DEPTH];
  logic [63:0] entry_data [QUEUE_DEPTH];

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_queue
    logic        entry_clock;
    logic [7:0]  row;
    logic        bank;
    logic [63:0] data;

    spd_clkgate u_entry_gate (
      .clk       (clk),
      .enable    (queue_push && token_enable && queue_write == 3'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    // Fields of the new row
    always_ff @(posedge entry_clock) begin
      row <= 8'(token_channel >> ROW_SHIFT);
      bank <= !token_frame[0];
      data <= {lock_5, mean_next, x1_5, whitened_5};
    end

    assign entry_row[e] = row;
    assign entry_bank[e] = bank;
    assign entry_data[e] = data;
  end

  // Write register
  logic        head_enable;
  logic [7:0]  head_row;
  logic        head_bank;
  logic [63:0] head_data;
  logic [3:0]  lock_next;
  logic        write_valid;
  logic [7:0]  write_row;
  logic        write_bank;
  logic        write_tail;
  logic [63:0] write_data;
  logic        write_clock;

  always_comb begin
    head_enable = entry_enable[queue_read];
    head_row = entry_row[queue_select];
    head_bank = entry_bank[queue_select];
    head_data = entry_data[queue_select];
    if (lock_hit) begin
      lock_next = lane_lockout;
    end else if (head_data[63:60] == 4'd0) begin
      lock_next = 4'd0;
    end else begin
      lock_next = head_data[63:60] - 4'd1;
    end
  end

  spd_clkgate u_write_gate (
    .clk       (clk),
    .enable    (rst | (lock_valid & head_enable) | write_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= lock_valid & head_enable;
    end
    write_row <= head_row;
    write_bank <= head_bank;
    write_tail <= 32'(head_row) >= TAIL_FIRST;
    write_data <= {lock_next, head_data[59:0]};
  end

  // History tail store
  for (genvar t = 0; t < HIST_TAIL; t++) begin : gen_tail
    logic        tail_clock;
    logic [63:0] data;

    spd_clkgate u_tail_gate (
      .clk       (clk),
      .enable    (write_valid && write_tail && 32'(write_row) == TAIL_FIRST + t),
      .scan_en   (scan_en),
      .gated_clk (tail_clock)
    );

    always_ff @(posedge tail_clock) begin
      data <= write_data;
    end

    assign tail_row[t] = data;
  end

  // HIST bank ports
  logic       bank_write [2];
  logic       bank_read [2];
  logic       bank_enable [2];
  logic [7:0] bank_address [2];
  logic [63:0] bank_read_data [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = write_valid & !write_tail & (write_bank == 1'(b));
      bank_read[b] = history_read_1 & (read_bank_1 == 1'(b));
      bank_enable[b] = clear_valid | bank_write[b] | bank_read[b];
      if (clear_valid) begin
        bank_address[b] = clear_row;
      end else if (bank_write[b]) begin
        bank_address[b] = write_row;
      end else begin
        bank_address[b] = row_1;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : gen_hist
    spd_sram_hist u_hist (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (bank_enable[b]),
      .write_enable (clear_valid | bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (clear_valid ? 64'd0 : write_data),
      .read_data    (bank_read_data[b])
    );
  end

  assign hist_a_read = bank_read_data[0];
  assign hist_b_read = bank_read_data[1];

  // Covariance unit
  logic cov_busy;

  spd_covariance #(
    .LANES (LANES)
  ) u_covariance (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cov_shift    (lane_cov_shift),
    .clear_valid  (clear_valid),
    .clear_row    (clear_row),
    .window_main  (window_main),
    .window_tail  (window_tail),
    .slot_valid   (cov_slot_valid),
    .slot_channel (cov_slot_channel),
    .slot_tail    (cov_slot_tail),
    .read_valid   (cov_read_valid),
    .read_row     (cov_read_row),
    .resp_valid   (resp_valid),
    .resp_data    (resp_data),
    .busy         (cov_busy)
  );

  assign busy = pipe_busy | (queue_count != 4'd0) | write_valid | coef_capture | cov_busy;

  // Registers that still change after the front end and the pipeline go quiet
  assign active = busy | config_change | tail_select;

  // A read and a write never meet on one bank, and lockout responses come in token order.
  // A disabled channel's entry keeps no row to compare.
  // Not checked in scan shift, which loads arbitrary state
  always_ff @(posedge clk) begin
    if (!rst && !scan_en) begin
      assert (!(bank_write[0] && bank_read[0]) && !(bank_write[1] && bank_read[1]));
      assert (!lock_valid || (queue_count != 4'd0 && (!head_enable || 8'(lock_channel >> ROW_SHIFT) == head_row)));
      assert (!(queue_count == 4'(QUEUE_DEPTH) && queue_push && !lock_valid));

      // Tail slots only for channels 509..511
      assert (!slot_valid || tail_select == (slot_channel >= 9'd509));
      assert (!(slot_valid && tail_select) || tail_offset == slot_channel[2:0] - 3'd4);
    end
  end

endmodule

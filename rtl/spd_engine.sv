// Top level of the 512-channel spike-detection engine. The front end turns the s_axis
// stream into channel slots, each lane processes one channel a cycle, and the event unit
// decides events with their lockout and drives m_axis. A clock gate at the root stops
// everything but the input buffer and the handshake flags while the engine has no work.
`ifndef SPD_LANES
`define SPD_LANES 2
`endif

module spd_engine #(
  parameter int LANES = `SPD_LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // History tail store depth. The last 13 rows of a lane can still wait for their
  // write-back when the next frame reads its first bank row, so they are kept in flops
  // (specification, section History tail store).
  localparam int HIST_TAIL = 13;

  // Reset register, ungated clock
  logic rst;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  assign scan_out = '0;

  // Front end to lanes
  logic [3:0]          whiten_shift;
  logic [3:0]          mean_shift;
  logic [3:0]          cov_shift;
  logic [3:0]          lockout;
  logic                clear_valid;
  logic [7:0]          clear_row;
  logic [107:0]        window_main;
  logic [95:0]         window_tail;
  logic [LANES-1:0]    slot_valid;
  logic [LANES*9-1:0]  slot_channel;
  logic [LANES-1:0]    slot_enable;
  logic [LANES-1:0]    slot_history_valid;
  logic [LANES*16-1:0] slot_frame;
  logic [LANES-1:0]    tail_next;
  logic                tail_second_next;
  logic [LANES-1:0]    cov_slot_valid;
  logic [LANES*9-1:0]  cov_slot_channel;
  logic [LANES-1:0]    cov_slot_tail;
  logic [LANES-1:0]    prefetch_valid;
  logic [LANES*9-1:0]  prefetch_channel;
  logic [LANES-1:0]    coef_write_valid;
  logic [7:0]          coef_write_row;
  logic [111:0]        coef_write_data;
  logic [LANES-1:0]    cov_read_valid;
  logic [7:0]          cov_read_row;
  logic [LANES-1:0]    lanes_busy;

  // Lanes to event unit
  logic [LANES-1:0]    lane_token_valid;
  logic [LANES*9-1:0]  lane_token_channel;
  logic [LANES-1:0]    lane_token_enable;
  logic [LANES-1:0]    lane_token_crossing;
  logic [LANES-1:0]    lane_token_locked;
  logic [LANES*28-1:0] lane_token_energy;
  logic [LANES*16-1:0] lane_token_frame;
  logic [LANES-1:0]    lock_valid;
  logic [LANES*9-1:0]  lock_channel;
  logic [LANES-1:0]    lock_hit;
  logic [LANES-1:0]    lane_resp_valid;
  logic [255:0]        lane_resp_data [LANES];
  logic                resp_load;
  logic [255:0]        resp_data;

  // Event unit to front end
  logic events_room;
  logic events_idle;
  logic resp_busy;

  // Core clock. Everything but the input buffer, the handshake and status flags and the
  // reset register stops when the engine has no work. The enable comes straight from
  // registers, so a beat taken at one edge opens the core clock for the next.
  logic             core_enable;
  logic             core_clk;
  logic             frontend_busy;
  logic [LANES-1:0] lanes_active;

  assign core_enable = rst | frontend_busy | (|lanes_active) | !events_idle | resp_busy | m_axis_tvalid;

  spd_clkgate u_core_gate (
    .clk       (clk),
    .enable    (core_enable),
    .scan_en   (scan_en),
    .gated_clk (core_clk)
  );

  spd_frontend #(
    .LANES (LANES)
  ) u_frontend (
    .clk                (clk),
    .core_clk           (core_clk),
    .rst                (rst),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .events_room        (events_room),
    .events_idle        (events_idle),
    .resp_busy          (resp_busy),
    .resp_load          (resp_load),
    .lanes_busy         (lanes_busy),
    .busy               (frontend_busy),
    .whiten_shift       (whiten_shift),
    .mean_shift         (mean_shift),
    .cov_shift          (cov_shift),
    .lockout            (lockout),
    .clear_valid        (clear_valid),
    .clear_row          (clear_row),
    .window_main        (window_main),
    .window_tail        (window_tail),
    .slot_valid         (slot_valid),
    .slot_channel       (slot_channel),
    .slot_enable        (slot_enable),
    .slot_history_valid (slot_history_valid),
    .slot_frame         (slot_frame),
    .tail_next          (tail_next),
    .tail_second_next   (tail_second_next),
    .cov_slot_valid     (cov_slot_valid),
    .cov_slot_channel   (cov_slot_channel),
    .cov_slot_tail      (cov_slot_tail),
    .prefetch_valid     (prefetch_valid),
    .prefetch_channel   (prefetch_channel),
    .coef_write_valid   (coef_write_valid),
    .coef_write_row     (coef_write_row),
    .coef_write_data    (coef_write_data),
    .cov_read_valid     (cov_read_valid),
    .cov_read_row       (cov_read_row)
  );

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    // Even lanes take window samples 2b-6 .. 2b+1, odd lanes 2b-7 .. 2b
    localparam int WINDOW_BASE = 12 * (1 - l % 2);

    spd_lane #(
      .LANES     (LANES),
      .LANE      (l),
      .HIST_TAIL (HIST_TAIL)
    ) u_lane (
      .clk                (core_clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .whiten_shift       (whiten_shift),
      .mean_shift         (mean_shift),
      .cov_shift          (cov_shift),
      .lockout            (lockout),
      .clear_valid        (clear_valid),
      .clear_row          (clear_row),
      .window_main        (window_main[WINDOW_BASE +: 96]),
      .window_tail        (window_tail),
      .slot_valid         (slot_valid[l]),
      .slot_channel       (slot_channel[9*l +: 9]),
      .slot_enable        (slot_enable[l]),
      .slot_history_valid (slot_history_valid[l]),
      .slot_frame         (slot_frame[16*l +: 16]),
      .tail_next          (tail_next[l]),
      .tail_second_next   (tail_second_next),
      .cov_slot_valid     (cov_slot_valid[l]),
      .cov_slot_channel   (cov_slot_channel[9*l +: 9]),
      .cov_slot_tail      (cov_slot_tail[l]),
      .prefetch_valid     (prefetch_valid[l]),
      .prefetch_channel   (prefetch_channel[9*l +: 9]),
      .coef_write_valid   (coef_write_valid[l]),
      .coef_write_row     (coef_write_row),
      .coef_write_data    (coef_write_data),
      .cov_read_valid     (cov_read_valid[l]),
      .cov_read_row       (cov_read_row),
      .token_valid        (lane_token_valid[l]),
      .token_channel      (lane_token_channel[9*l +: 9]),
      .token_enable       (lane_token_enable[l]),
      .token_crossing     (lane_token_crossing[l]),
      .token_locked       (lane_token_locked[l]),
      .token_energy       (lane_token_energy[28*l +: 28]),
      .token_frame        (lane_token_frame[16*l +: 16]),
      .lock_valid         (lock_valid[l]),
      .lock_channel       (lock_channel[9*l +: 9]),
      .lock_hit           (lock_hit[l]),
      .resp_valid         (lane_resp_valid[l]),
      .resp_data          (lane_resp_data[l]),
      .busy               (lanes_busy[l]),
      .active             (lanes_active[l])
    );
  end

  // Covariance response select
  always_comb begin
    resp_load = |lane_resp_valid;
    resp_data = '0;
    for (int l = 0; l < LANES; l++) begin
      resp_data = resp_data | ({256{lane_resp_valid[l]}} & lane_resp_data[l]);
    end
  end

  spd_events #(
    .LANES (LANES)
  ) u_events (
    .clk                 (clk),
    .core_clk            (core_clk),
    .rst                 (rst),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .lane_token_valid    (lane_token_valid),
    .lane_token_channel  (lane_token_channel),
    .lane_token_enable   (lane_token_enable),
    .lane_token_crossing (lane_token_crossing),
    .lane_token_locked   (lane_token_locked),
    .lane_token_energy   (lane_token_energy),
    .lane_token_frame    (lane_token_frame),
    .lock_valid          (lock_valid),
    .lock_channel        (lock_channel),
    .lock_hit            (lock_hit),
    .resp_load           (resp_load),
    .resp_data           (resp_data),
    .events_room         (events_room),
    .events_idle         (events_idle),
    .resp_busy           (resp_busy),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready)
  );

endmodule

// Lane assertions for RTL simulation
module spd_engine_lane_monitor (
  input logic        clk,
  input logic        rst,
  input logic [15:0] config_source,
  input logic [15:0] config_copy,
  input logic        slot_valid,
  input logic [7:0]  slot_row,
  input logic        slot_enable,
  input logic [1:0]  bank_write,
  input logic        tail_write,
  input logic [7:0]  write_row
);

  string       where;
  logic [15:0] source_before = '0;
  bit          running = 1'b0;
  bit          row_enabled [256] = '{default: 1'b0};
  longint      cycles_checked = 0;
  longint      writes_checked = 0;

  initial begin
    where = $sformatf("%m");
  end

  // Checks at the falling edge
  always @(negedge clk) begin

    // Lane copies equal the front end's registers from the first cycle after reset, and lag
    // a register write by at most one cycle
    if (rst === 1'b0 && config_copy !== config_source && !(running && config_copy === source_before)) begin
      $fatal(1, "copy %h of WSHIFT, MSHIFT, CSHIFT, LOCKOUT differs from the front end's %h%s",
             config_copy, config_source, running ? "" : " in the first cycle after reset");
    end
    source_before = config_source;
    running = (rst === 1'b0);
    cycles_checked += longint'(running);

    // History writes only to rows of channels that were enabled in their last slot. A row's
    // write-back always comes before its next slot, a frame later.
    if (slot_valid === 1'b1) begin
      row_enabled[slot_row] = (slot_enable === 1'b1);
    end
    if (rst === 1'b0 && (|bank_write || tail_write)) begin
      writes_checked++;
      if (!row_enabled[write_row]) begin
        $fatal(1, "history row %0d written (HIST banks %b, tail store %b), but its channel was disabled in its last slot",
               write_row, bank_write, tail_write);
      end
    end
  end

  final begin
    $display("CHECK %s: configuration copies in %0d cycles out of reset, %0d history writes, all of enabled channels",
             where, cycles_checked, writes_checked);
  end

endmodule

// Bound in the RTL only, since the netlists keep no lane hierarchy
bind spd_lane spd_engine_lane_monitor lane_monitor (
  .clk           (clk),
  .rst           (rst),
  .config_source ({whiten_shift, mean_shift, cov_shift, lockout}),
  .config_copy   ({lane_whiten_shift, lane_mean_shift, lane_cov_shift, lane_lockout}),
  .slot_valid    (slot_valid),
  .slot_row      (8'(slot_channel >> ROW_SHIFT)),
  .slot_enable   (slot_enable),
  .bank_write    ({bank_write[1], bank_write[0]}),
  .tail_write    (write_valid & write_tail),
  .write_row     (write_row)
);

// Covariance unit of one lane. In a covariance frame each enabled channel c of the lane
// loads its operand register with samples c..c+7, forms the eight products s[c] s[c+k], and
// updates its row of eight 32-bit terms in COV by a read-modify-write. A covariance read
// packet reads one row between frames and hands it to the event unit.
module spd_covariance #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [3:0]   cov_shift,
  input  logic         clear_valid,
  input  logic [7:0]   clear_row,

  input  logic [95:0]  window_main,
  input  logic [95:0]  window_tail,
  input  logic         slot_valid,
  input  logic [8:0]   slot_channel,
  input  logic         slot_tail,

  input  logic         read_valid,
  input  logic [7:0]   read_row,

  output logic         resp_valid,
  output logic [255:0] resp_data,
  output logic         busy
);

  localparam int ROW_SHIFT = $clog2(LANES);

  // Operand source
  logic [95:0] main_slice;
  logic [95:0] tail_slice;
  logic [95:0] operand_next;
  logic [7:0]  slot_row;

  always_comb begin
    main_slice = window_main;
    for (int k = 0; k < 8; k++) begin
      if (32'(slot_channel[2:0]) + 32'(k) <= 7) begin
        tail_slice[12*k +: 12] = window_tail[12*(32'(slot_channel[2:0]) + 32'(k)) +: 12];
      end else begin
        tail_slice[12*k +: 12] = '0;
      end
    end
    operand_next = slot_tail ? tail_slice : main_slice;
    slot_row = 8'(slot_channel >> ROW_SHIFT);
  end

  // Stage control
  logic       read_valid_1;
  logic       capture_valid_2;
  logic       update_valid_3;
  logic       write_valid_4;
  logic [7:0] read_row_1;
  logic [7:0] capture_row_2;
  logic [7:0] update_row_3;
  logic [7:0] write_row_4;
  logic       config_capture;
  logic       control_clock;

  spd_clkgate u_control_gate (
    .clk       (clk),
    .enable    (rst | slot_valid | read_valid | busy),
    .scan_en   (scan_en),
    .gated_clk (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      read_valid_1 <= 1'b0;
      capture_valid_2 <= 1'b0;
      update_valid_3 <= 1'b0;
      write_valid_4 <= 1'b0;
      config_capture <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      read_valid_1 <= slot_valid;
      capture_valid_2 <= read_valid_1;
      update_valid_3 <= capture_valid_2;
      write_valid_4 <= update_valid_3;
      config_capture <= read_valid;
      resp_valid <= config_capture;
    end
    read_row_1 <= slot_row;
    capture_row_2 <= read_row_1;
    update_row_3 <= capture_row_2;
    write_row_4 <= update_row_3;
  end

  assign busy = read_valid_1 | capture_valid_2 | update_valid_3 | write_valid_4
                | config_capture | resp_valid;

  // Operand register
  logic [95:0] operand;
  logic        operand_clock;

  spd_clkgate u_operand_gate (
    .clk       (clk),
    .enable    (slot_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand <= operand_next;
  end

  // Products s[c] s[c+k]
  logic signed [23:0] product [8];
  logic               product_clock;

  spd_clkgate u_product_gate (
    .clk       (clk),
    .enable    (read_valid_1),
    .scan_en   (scan_en),
    .gated_clk (product_clock)
  );

  always_ff @(posedge product_clock) begin
    for (int k = 0; k < 8; k++) begin
      product[k] <= $signed(operand[11:0]) * $signed(operand[12*k +: 12]);
    end
  end

  // Split the target into P >>> s and its low s bits here, so the update stage holds
  // only the terms that depend on the COV row
  logic [14:0]        shift_mask;
  logic signed [31:0] target [8];
  logic signed [31:0] target_high [8];
  logic [14:0]        target_low [8];
  logic               target_clock;

  assign shift_mask = 15'((32'd1 << cov_shift) - 32'd1);

  spd_clkgate u_target_gate (
    .clk       (clk),
    .enable    (capture_valid_2),
    .scan_en   (scan_en),
    .gated_clk (target_clock)
  );

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      target[k] = {product[k], 8'd0};
    end
  end

  always_ff @(posedge target_clock) begin
    for (int k = 0; k < 8; k++) begin
      target_high[k] <= target[k] >>> cov_shift;
      target_low[k] <= target[k][14:0] & shift_mask;
    end
  end

  // COV row capture
  logic [255:0] cov_read;
  logic [255:0] row;
  logic         row_clock;

  spd_clkgate u_row_gate (
    .clk       (clk),
    .enable    (capture_valid_2 | config_capture),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row <= cov_read;
  end

  assign resp_data = row;

  // We form C' = C + ((P - C) >>> s) as C + ~(C >>> s) + (P >>> s) + carry, with the carry
  // set when the low s bits of C do not exceed those of P. The result is the same, and the
  // path after the captured row is one carry-save level and one adder.
  logic [255:0] row_next;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic signed [31:0] term;
      logic signed [31:0] term_high;
      logic [14:0]        term_low;
      logic               carry;
      term = row[32*k +: 32];
      term_high = term >>> cov_shift;
      term_low = term[14:0] & shift_mask;
      carry = term_low <= target_low[k];
      row_next[32*k +: 32] = term + ~term_high + target_high[k] + 32'(carry);
    end
  end

  logic [255:0] write_data;
  logic         write_clock;

  spd_clkgate u_write_gate (
    .clk       (clk),
    .enable    (update_valid_3),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= row_next;
  end

  // COV port
  logic       port_enable;
  logic       port_write;
  logic [7:0] port_address;

  always_comb begin
    port_enable = clear_valid | write_valid_4 | read_valid_1 | read_valid;
    port_write = clear_valid | write_valid_4;
    if (clear_valid) begin
      port_address = clear_row;
    end else if (write_valid_4) begin
      port_address = write_row_4;
    end else if (read_valid_1) begin
      port_address = read_row_1;
    end else begin
      port_address = read_row;
    end
  end

  spd_sram_cov u_cov (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (port_enable),
    .write_enable (port_write),
    .address      (port_address),
    .write_data   (clear_valid ? 256'd0 : write_data),
    .read_data    (cov_read)
  );

  // Slot reads and write-backs fall on cycles of opposite parity, so the single port
  // never sees two accesses in one cycle
  // Not checked in scan shift, which loads arbitrary state
  always_ff @(posedge clk) begin
    if (!rst && !scan_en) begin
      assert (32'(clear_valid) + 32'(write_valid_4) + 32'(read_valid_1) + 32'(read_valid) <= 1);
    end
  end

endmodule

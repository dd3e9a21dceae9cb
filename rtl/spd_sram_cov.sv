// COV memory of one lane
module spd_sram_cov (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              chip_enable,
  input  logic              write_enable,
  input  logic [7:0]        address,
  input  logic [255:0]      write_data,
  output logic [255:0]      read_data
);

  // Gate the macro clock with the chip enable, because the clock pin draws power at every
  // edge, enabled or not
  logic macro_clock;

  spd_clkgate u_macro_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clock)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clock),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

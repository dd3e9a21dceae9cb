`timescale 1ns/1ps

// Scan flush testbench of the stitched netlist
module spd_engine_scan_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam int HISTORY_DEPTH = 65536;
  localparam int REPORT_LIMIT = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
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
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  // Chain table
  int length [CHAINS];
  int inversions [CHAINS];
  int compared [CHAINS];
  int mismatched [CHAINS];
  logic [CHAINS-1:0] driven [HISTORY_DEPTH];
  logic [31:0] noise = 32'h1234_5679;

  function automatic logic [31:0] next_noise(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin : flush
    string table_path;
    int file;
    int index;
    int longest;
    int cycles;
    int failures;
    logic expected;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("SCAN error: no +chains=FILE given");
      $display("SCAN FAIL");
      $finish;
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $display("SCAN error: cannot open %s", table_path);
      $display("SCAN FAIL");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d", index, length[chain], inversions[chain]) != 3 || index != chain) begin
        $display("SCAN error: %s has no line for chain %0d", table_path, chain);
        $display("SCAN FAIL");
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      compared[chain] = 0;
      mismatched[chain] = 0;
    end
    $fclose(file);
    cycles = longest + PATTERN_BITS;
    if (cycles > HISTORY_DEPTH) begin
      $display("SCAN error: chains of %0d flops exceed the bench's history", longest);
      $display("SCAN FAIL");
      $finish;
    end

    // Drive at the falling edge and sample a quarter period later. The bit driven in
    // cycle m leaves chain i in cycle m + length, inverted once for each inverting stage.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      noise = next_noise(noise);
      driven[cycle] = noise[CHAINS-1:0];
      scan_in = noise[CHAINS-1:0];
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
          expected = driven[cycle - length[chain]][chain] ^ inversions[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatched[chain]++;
            if (mismatched[chain] <= REPORT_LIMIT) begin
              $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d inversions %0d compared %0d mismatched %0d",
               chain, length[chain], inversions[chain], compared[chain], mismatched[chain]);
      if (mismatched[chain] != 0 || compared[chain] != PATTERN_BITS) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule

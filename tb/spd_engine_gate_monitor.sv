`timescale 1ns/1ps

// Clock gate assertions for RTL simulation

// Bench top with the free-running clk, rst_n and cycle
`ifndef SPD_BENCH
`define SPD_BENCH spd_engine_tb
`endif

package spd_engine_gate_totals;
  int     instances = 0;
  int     gates_stopped = 0;
  longint edges = 0;
  longint most_stopped = 0;
  bit     reported = 1'b0;
endpackage

module spd_engine_gate_monitor (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic gated_clk
);

  import spd_engine_gate_totals::*;

  bit     armed = 1'b0;
  bit     asked = 1'b0;
  longint cycles_checked = 0;
  longint stopped_cycles = 0;

  initial begin
    instances++;
  end

  // Checks just after each edge of the bench clock
  always @(posedge `SPD_BENCH.clk) begin

    // Take the enable as it stood before the edge. While the input clock is stopped low,
    // the ICG latch stays open and already shows the next cycle's enable.
    asked = (enable === 1'b1) || (scan_en === 1'b1);
    #1ps;

    // A gate that asks for an edge must get one, or the root gate closed under it
    if (armed) begin
      cycles_checked++;
      if (asked) begin
        if (gated_clk !== 1'b1) begin
          $fatal(1, "cycle %0d: enable or scan_en asked for a clock edge, but gated_clk stayed %b with the input clock at %b",
                 `SPD_BENCH.cycle, gated_clk, clk);
        end
        edges++;
      end
      if (clk !== 1'b1) begin
        gates_stopped += int'(stopped_cycles == 0);
        stopped_cycles++;
        if (stopped_cycles > most_stopped) begin
          most_stopped = stopped_cycles;
        end
      end
    end

    // Registers hold power-up values until the first reset has reached them
    if (`SPD_BENCH.rst_n === 1'b0) begin
      armed = 1'b1;
    end
  end

  final begin
    if (!reported) begin
      reported = 1'b1;
      $display("CHECK clock gates: %0d gates over %0d cycles from the first reset, %0d clock edges asked for and all delivered; the input clock of %0d gates was stopped, in up to %0d cycles each",
               instances, cycles_checked, edges, gates_stopped, most_stopped);
    end
  end

endmodule

// Bound in the RTL only, as the lane monitors are
bind spd_clkgate spd_engine_gate_monitor gate_monitor (
  .clk       (clk),
  .enable    (enable),
  .scan_en   (scan_en),
  .gated_clk (gated_clk)
);

// Macro clock monitor
`timescale 1ns/1ps

package lp_clock_pkg;
  bit streaming = 0;
endpackage

// Mark the stream's start, the first valid output, at a falling edge so that
// no monitor on core_clk sees the flag change at its own edge
module lp_stream_flag (
  input logic core_clk,
  input logic out_valid
);

  always @(negedge core_clk)
    if (out_valid === 1'b1)
      lp_clock_pkg::streaming = 1;

endmodule

// Count one macro clock's cycles, accesses and edges at the macro pin
module lp_clock_monitor #(
  parameter string PORT = "",
  parameter bit GATED = 1'b1
) (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic macro_clk
);

  longint cycles = 0;
  longint accesses = 0;
  longint unknown = 0;
  longint edges = 0;
  longint extra = 0;
  longint missed = 0;
  longint scan_cycles = 0;
  longint scan_edges = 0;
  longint scan_missed = 0;
  longint unknown_edges = 0;
  longint stream_cycles = 0;
  longint stream_accesses = 0;

  // State of the last ungated edge and of the macro edges since
  realtime edge_time = -1.0;
  bit edge_pending = 0;
  bit edge_access = 0;
  bit edge_scan = 0;
  int edges_since = 0;
  realtime macro_edge_time = -1.0;

  // Take the enable and scan_en as the gate's latch holds them
  always @(posedge clk) begin
    if (edge_pending)
      settle();
    cycles++;
    if (lp_clock_pkg::streaming) begin
      stream_cycles++;
      stream_accesses += enable === 1'b1 && scan_en === 1'b0;
    end
    edge_time = $realtime;
    edge_pending = 1;
    edge_scan = scan_en !== 1'b0;
    edge_access = !edge_scan && enable === 1'b1;
    if (edge_scan)
      scan_cycles++;
    else if (enable === 1'b1)
      accesses++;
    else if (enable !== 1'b0)
      unknown++;
  end

  // Count edges that reach 1 at the macro pin
  always @(posedge macro_clk) begin
    if (macro_clk === 1'b1) begin
      edges_since++;
      macro_edge_time = $realtime;
    end else begin
      unknown_edges++;
    end
  end

  // Match the macro's edges to the ungated edge half a cycle on, when both
  // have settled whatever the order of same-time events
  always @(negedge clk)
    if (edge_pending)
      settle();

  function automatic void settle();
    bit matched;
    matched = edges_since == 1 && macro_edge_time == edge_time;
    edge_pending = 0;
    if (edge_scan) begin
      scan_edges += edges_since;
      if (!matched)
        scan_missed++;
    end else begin
      edges += edges_since;
      if (!GATED || edge_access) begin
        if (!matched)
          missed++;
        extra += matched ? 0 : edges_since;
      end else begin
        extra += edges_since;
      end
    end
    edges_since = 0;
  endfunction

  // Report one line for the check's script
  final begin
    if (edge_pending)
      settle();
    edges += edges_since;
    extra += edges_since;
    $display("LP_CLOCK %m port=%s gated=%0d cycles=%0d accesses=%0d unknown=%0d edges=%0d extra=%0d missed=%0d scan_cycles=%0d scan_edges=%0d scan_missed=%0d unknown_edges=%0d stream_cycles=%0d stream_accesses=%0d",
             PORT, GATED, cycles, accesses, unknown, edges, extra, missed, scan_cycles,
             scan_edges, scan_missed, unknown_edges, stream_cycles, stream_accesses);
  end

endmodule

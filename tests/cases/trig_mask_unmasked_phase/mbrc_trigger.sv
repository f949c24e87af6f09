// Trigger capture and distribution, phase loaded by masked triggers
module mbrc_trigger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        aligned,
  input  logic        kill,
  input  logic        trig_valid,
  input  logic        trig_mask,
  input  logic [15:0] trig_phase,
  input  logic        taken,
  output logic        pending,
  output logic [15:0] phase
);

  logic        port_valid_q;
  logic [15:0] port_phase_q;
  logic        streaming_q;
  logic        armed_q;
  logic [15:0] armed_phase_q;
  logic        fresh_q;
  logic        drop;
  logic        consumed;

  logic        port_seen_q;
  logic        armed_seen_q;

  // Capture the ports at edge 0, masked triggers as none for the pending flag only
  always_ff @(posedge clk) begin
    port_valid_q <= trig_valid & ~trig_mask;
    port_seen_q <= trig_valid;
    port_phase_q <= trig_phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming_q <= 1'b0;
    end else begin
      streaming_q <= enable & aligned;
    end
  end

  assign drop = kill | ~streaming_q;

  // Keep only triggers taken while streaming, edge 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else begin
      armed_q <= port_valid_q & ~drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_seen_q <= 1'b0;
    end else begin
      armed_seen_q <= port_seen_q & ~drop;
    end
  end

  always_ff @(posedge clk) begin
    if (port_seen_q) begin
      armed_phase_q <= port_phase_q;
    end
  end

  // A take reported by pipe 0 refers to the pending value before the last
  // edge, so it must not clear a trigger loaded at that edge
  assign consumed = taken & ~fresh_q;

  // Hold the pending trigger from edge 2 until pipe 0 takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      fresh_q <= 1'b0;
    end else begin
      pending <= ~drop & (armed_q | (pending & ~consumed));
      fresh_q <= armed_q;
    end
  end

  // Replace the phase with the newest trigger, masked or not
  always_ff @(posedge clk) begin
    if (armed_seen_q) begin
      phase <= armed_phase_q;
    end
  end

endmodule

// Macro reads that bring nothing new
`timescale 1ns/1ps

// Coefficient RAM of a pipe. A read for a band is redundant when the band's
// last read had the same address and no reset, command, release or scan
// shift came since. A read without an entry or a command is redundant too.
module lp2_coefficient_reads (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       command,
  input logic       entry_a,
  input logic       entry_b,
  input logic       release_a,
  input logic       enable,
  input logic       write,
  input logic [5:0] address
);

  longint reads = 0;
  longint stream_reads = 0;
  longint redundant = 0;
  longint unknown = 0;
  realtime first_redundant = -1.0;
  string first_reason = "-";
  bit armed = 0;
  bit [1:0] last_valid = '0;
  logic [5:0] last_address [2];

  // Values before the edge, as the RAM takes them
  always @(posedge clk) begin
    bit read;
    int band;
    string reason;
    if (rst_n === 1'b0)
      armed = 1;
    if (!armed || rst_n !== 1'b1 || scan_en !== 1'b0 || command !== 1'b0 || release_a === 1'b1)
      last_valid = '0;
    if (armed && rst_n === 1'b1 && scan_en === 1'b0) begin
      if ($isunknown({enable, write, entry_a, entry_b, command}))
        unknown++;
      read = enable === 1'b1 && write === 1'b0 && command === 1'b0;
      band = entry_b === 1'b1 ? 1 : entry_a === 1'b1 ? 0 : -1;
      reason = "";
      if (read) begin
        reads++;
        stream_reads += lp_clock_pkg::streaming;
        if (band < 0)
          reason = $sformatf("read of %0d without an entry", address);
        else if (last_valid[band] && last_address[band] == address)
          reason = $sformatf("band %s read %0d again", band ? "B" : "A", address);
        if (band >= 0) begin
          last_valid[band] = 1;
          last_address[band] = address;
        end
      end
      if (reason != "") begin
        if (redundant == 0) begin
          first_redundant = $realtime;
          first_reason = reason;
        end
        redundant++;
      end
    end
  end

  final
    $display("LP2_READS %m kind=coefficient reads=%0d stream_reads=%0d redundant=%0d unknown=%0d first=%0.3f reason=%s",
             reads, stream_reads, redundant, unknown, first_redundant, first_reason);

endmodule

// Delay RAM of a band. A read is redundant when it repeats the last read's
// address with no write to that address and no reset, release or scan shift since.
module lp2_delay_reads (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       word_valid,
  input logic       word_first,
  input logic       ce,
  input logic       we,
  input logic [6:0] addr
);

  longint reads = 0;
  longint stream_reads = 0;
  longint redundant = 0;
  longint unknown = 0;
  realtime first_redundant = -1.0;
  string first_reason = "-";
  bit armed = 0;
  bit last_valid = 0;
  logic [6:0] last_address;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      armed = 1;
    if (!armed || rst_n !== 1'b1 || scan_en !== 1'b0 || (word_valid === 1'b1 && word_first === 1'b1))
      last_valid = 0;
    if (armed && rst_n === 1'b1 && scan_en === 1'b0) begin
      if ($isunknown({ce, we}))
        unknown++;
      if (ce === 1'b1 && we !== 1'b0 && addr == last_address)
        last_valid = 0;
      if (ce === 1'b1 && we === 1'b0) begin
        reads++;
        stream_reads += lp_clock_pkg::streaming;
        if (last_valid && last_address == addr) begin
          if (redundant == 0) begin
            first_redundant = $realtime;
            first_reason = $sformatf("read %0d again", addr);
          end
          redundant++;
        end
        last_valid = 1;
        last_address = addr;
      end
    end
  end

  final
    $display("LP2_READS %m kind=delay reads=%0d stream_reads=%0d redundant=%0d unknown=%0d first=%0.3f reason=%s",
             reads, stream_reads, redundant, unknown, first_redundant, first_reason);

endmodule

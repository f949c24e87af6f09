// Mantova-BRC elastic buffer records
`timescale 1ns/1ps

package mbrc_tb_buffer_pkg;

  localparam int LANES = 4;
  localparam int ENTRIES = 32;

  // monitors found, by lane
  bit [LANES-1:0] lanes_found = '0;
  bit armed = 0;

  // entry state since the last write
  bit written [LANES][ENTRIES];
  bit [40:0] stored [LANES][ENTRIES];
  int reads_since_write [LANES][ENTRIES];
  realtime write_time [LANES][ENTRIES];

  // reads grouped by core edge, oldest first
  realtime edge_time [$];
  bit [3:0] edge_lanes [$];
  bit [3:0] edge_markers [$];
  bit [4*40-1:0] edge_data [$];

  // the word that each lane's read of this edge must return
  bit [40:0] expected [LANES];
  bit expected_known [LANES];

  // totals
  longint reads = 0;
  longint writes = 0;
  int most_reads = 0;

  // failures waiting for the testbench to report them
  string problems [$];

  // The lane is the digit after u_elastic in the instance path, which RTL and netlists keep.
  function automatic int add_monitor(string path);
    for (int i = 0; i + 9 < path.len(); i++)
      if (path.substr(i, i + 8) == "u_elastic" && path[i + 9] >= "0" && path[i + 9] <= "3") begin
        int lane;
        lane = path[i + 9] - "0";
        if (lanes_found[lane])
          problems.push_back($sformatf("two buffer monitors for lane %0d, the second at %s",
                                       lane, path));
        lanes_found[lane] = 1;
        return lane;
      end
    problems.push_back($sformatf("a buffer monitor at %s names no elastic buffer", path));
    return -1;
  endfunction

  // Start recording once the first reset acts, so that no state from before it is judged.
  function automatic void arm();
    for (int lane = 0; lane < LANES; lane++)
      for (int entry = 0; entry < ENTRIES; entry++) begin
        written[lane][entry] = 0;
        stored[lane][entry] = '0;
        reads_since_write[lane][entry] = 0;
        write_time[lane][entry] = 0;
      end
    for (int lane = 0; lane < LANES; lane++)
      expected_known[lane] = 0;
    edge_time.delete();
    edge_lanes.delete();
    edge_markers.delete();
    edge_data.delete();
    reads = 0;
    writes = 0;
    most_reads = 0;
    armed = 1;
  endfunction

  function automatic void record_write(int lane, bit [4:0] address, bit [45:0] data,
                                       bit [45:0] mask, realtime at);
    if (!armed || lane < 0)
      return;
    stored[lane][address] = (data[40:0] & mask[40:0]) | (stored[lane][address] & ~mask[40:0]);
    written[lane][address] = 1;
    reads_since_write[lane][address] = 0;
    write_time[lane][address] = at;
    writes++;
  endfunction

  // Count a read at its edge, before a later write can change the entry.
  function automatic void count_read(int lane, bit [4:0] address, realtime at);
    int count;
    if (!armed || lane < 0)
      return;
    reads++;
    expected[lane] = stored[lane][address];
    expected_known[lane] = written[lane][address];
    if (!written[lane][address])
      problems.push_back($sformatf("lane %0d buffer entry %0d read at %0.3f ns, with no word written to it",
                                   lane, address, at));
    count = ++reads_since_write[lane][address];
    if (count > most_reads)
      most_reads = count;
    if (count == 3)
      problems.push_back($sformatf("lane %0d buffer entry %0d read a third time at %0.3f ns since its write at %0.3f ns",
                                   lane, address, at, write_time[lane][address]));
  endfunction

  // Add the word read to the record of its edge.
  function automatic void record_read(int lane, bit [4:0] address, bit [45:0] data,
                                      realtime at);
    int last;
    bit [3:0] lanes;
    bit [3:0] markers;
    bit [4*40-1:0] words;
    if (!armed || lane < 0)
      return;
    if (expected_known[lane] && data[40:0] !== expected[lane])
      problems.push_back($sformatf("lane %0d buffer entry %0d read at %0.3f ns gave 0x%011h, its word is 0x%011h",
                                   lane, address, at, data[40:0], expected[lane]));
    if (edge_time.size() == 0 || edge_time[$] != at) begin
      edge_time.push_back(at);
      edge_lanes.push_back('0);
      edge_markers.push_back('0);
      edge_data.push_back('0);
    end
    last = edge_time.size() - 1;
    lanes = edge_lanes[last];
    markers = edge_markers[last];
    words = edge_data[last];
    lanes[lane] = 1;
    markers[lane] = data[40];
    words[40 * lane +: 40] = data[39:0];
    edge_lanes[last] = lanes;
    edge_markers[last] = markers;
    edge_data[last] = words;
  endfunction

endpackage

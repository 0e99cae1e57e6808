// Expected transfers of one test and their check at the four copy lanes.
module bfr_tb_scoreboard (
  input  logic         clk_core,
  input  logic         checks_on,
  input  longint       core_edges,
  input  logic [3:0]   out_valid,
  input  logic [3:0]   out_ready,
  input  logic [319:0] out_copy0,
  input  logic [319:0] out_copy1,
  input  logic [319:0] out_copy2,
  input  logic [319:0] out_copy3
);

  timeunit 1ns;
  timeprecision 1ps;

  // CASE LIMITS (as in the case generator)
  localparam int MAX_PHASES    = 32;
  localparam int MAX_WRITES    = 4096;
  localparam int MAX_READS     = 512;
  localparam int MAX_DESCS     = 4096;
  localparam int MAX_SEGMENTS  = 8192;
  localparam int MAX_PATTERNS  = 4096;
  localparam int MAX_TRANSFERS = 8192;

  // CASE DATA
  logic [31:0]  sizes     [0:6];
  logic [127:0] phases    [0:MAX_PHASES-1];
  logic [47:0]  writes    [0:MAX_WRITES-1];
  logic [47:0]  reads     [0:MAX_READS-1];
  logic [191:0] descs     [0:MAX_DESCS-1];
  logic [23:0]  segments  [0:MAX_SEGMENTS-1];
  logic [31:0]  patterns  [0:MAX_PATTERNS-1];
  logic [319:0] transfers [0:MAX_TRANSFERS-1];

  // RUN STATE
  int     epoch;
  bit     accepted          [0:MAX_DESCS-1];
  int     accepted_epoch    [0:MAX_DESCS-1];
  longint accept_edge       [0:MAX_DESCS-1];
  longint first_edge        [0:MAX_DESCS-1];
  int     seg_next          [0:MAX_SEGMENTS-1];
  longint seg_first_edge    [0:MAX_SEGMENTS-1];
  longint seg_last_edge     [0:MAX_SEGMENTS-1];
  int     seg_max_gap       [0:MAX_SEGMENTS-1];
  int     outstanding;
  int     lane_outstanding  [0:3];
  longint copies_total;
  longint transfers_total;
  longint copies_at_edge    [0:65535];

  // EXPECTED COUNTERS SINCE THE LAST CORE RESET
  logic [31:0] exp_drop      [0:3];
  logic [31:0] exp_desc_count;
  logic [31:0] exp_invalid   [0:3];
  logic [31:0] exp_zero_copy [0:3];

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // LOADING
  function automatic void load(string folder);
    foreach (sizes[i]) sizes[i] = '1;
    $readmemh({folder, "/sizes.hex"}, sizes);
    if (sizes[0] === '1 || sizes[0] == 0) begin
      fail({"no case data in ", folder});
      return;
    end
    if (sizes[0] > MAX_PHASES || sizes[1] > MAX_WRITES || sizes[2] > MAX_READS || sizes[3] > MAX_DESCS
        || sizes[4] > MAX_SEGMENTS || sizes[5] > MAX_PATTERNS || sizes[6] > MAX_TRANSFERS) begin
      fail({"case too large for the bench: ", folder});
      return;
    end
    $readmemh({folder, "/phases.hex"}, phases);
    if (sizes[1] != 0) $readmemh({folder, "/writes.hex"}, writes);
    if (sizes[2] != 0) $readmemh({folder, "/reads.hex"}, reads);
    if (sizes[3] != 0) $readmemh({folder, "/descs.hex"}, descs);
    if (sizes[4] != 0) $readmemh({folder, "/segments.hex"}, segments);
    if (sizes[5] != 0) $readmemh({folder, "/patterns.hex"}, patterns);
    if (sizes[6] != 0) $readmemh({folder, "/transfers.hex"}, transfers);
    $display("case %s: %0d phases, %0d writes, %0d reads, %0d descriptors, %0d segments, %0d transfers",
             folder, sizes[0], sizes[1], sizes[2], sizes[3], sizes[4], sizes[6]);
    clear();
  endfunction

  function automatic void clear();
    foreach (accepted[i]) begin
      accepted[i] = 1'b0;
      first_edge[i] = -1;
    end
    foreach (seg_next[i]) begin
      seg_next[i] = 0;
      seg_first_edge[i] = -1;
      seg_max_gap[i] = 0;
    end
    epoch = 0;
    copies_total = 0;
    transfers_total = 0;
    core_reset();
  endfunction

  // A core reset loses the transfers in flight and clears the counters.
  function automatic void core_reset();
    epoch++;
    outstanding = 0;
    foreach (lane_outstanding[p]) lane_outstanding[p] = 0;
    foreach (exp_drop[i]) exp_drop[i] = '0;
    exp_desc_count = '0;
    foreach (exp_invalid[p]) begin
      exp_invalid[p] = '0;
      exp_zero_copy[p] = '0;
    end
  endfunction

  // FIELD ACCESS
  function automatic logic [63:0] desc_word(int index);
    return descs[index][191:128];
  endfunction

  function automatic int desc_first_segment(int index);
    return int'(descs[index][127:112]);
  endfunction

  function automatic int desc_segments(int index);
    return int'(descs[index][111:104]);
  endfunction

  function automatic int pattern_count(int segment);
    return int'(patterns[segments[segment][15:0]][11:0]);
  endfunction

  // ACCEPTED DESCRIPTOR
  function automatic void accept(int index, longint edge_number);
    logic [3:0] cause;
    if (index < 0 || index >= int'(sizes[3])) begin
      fail($sformatf("descriptor %0d accepted but not in the case", index));
      return;
    end
    if (accepted[index]) begin
      fail($sformatf("descriptor %0d accepted twice", index));
      return;
    end
    accepted[index] = 1'b1;
    accepted_epoch[index] = epoch;
    accept_edge[index] = edge_number;
    exp_desc_count++;
    cause = descs[index][103:100];
    if (cause != 0) begin
      exp_drop[cause - 1]++;
    end
    for (int p = 0; p < 4; p++) begin
      exp_invalid[p] += 32'(descs[index][48 + 12 * p +: 12]);
      exp_zero_copy[p] += 32'(descs[index][12 * p +: 12]);
    end
    for (int j = desc_first_segment(index); j < desc_first_segment(index) + desc_segments(index); j++) begin
      outstanding += pattern_count(j) - seg_next[j];
      lane_outstanding[segments[j][17:16]] += pattern_count(j) - seg_next[j];
    end
  endfunction

  // A descriptor made up by the bench to fail its checks, counted under cause 1 to 4 and never forwarded.
  function automatic void accept_dropped(int cause);
    exp_desc_count++;
    exp_drop[cause - 1]++;
  endfunction

  // TRANSFER CHECK
  function automatic void check(int lane, logic [319:0] word, longint edge_number);
    int index;
    int segment;
    int position;
    logic [319:0] expected;
    index = int'(word[23:12]);
    if (word[9:8] != 2'(lane)) begin
      fail($sformatf("lane %0d carries set %0d", lane, word[11:8]));
      return;
    end
    if (index >= int'(sizes[3]) || !accepted[index]) begin
      fail($sformatf("lane %0d transfer of descriptor %0d, which was not accepted: %h", lane, index, word));
      return;
    end
    if (accepted_epoch[index] != epoch) begin
      fail($sformatf("lane %0d transfer of descriptor %0d from before a core reset", lane, index));
      return;
    end
    segment = -1;
    for (int j = desc_first_segment(index); j < desc_first_segment(index) + desc_segments(index); j++) begin
      if (segments[j][19:16] == word[11:8]) segment = j;
    end
    if (segment < 0) begin
      fail($sformatf("lane %0d transfer for set %0d, which descriptor %0d does not have", lane, word[11:8], index));
      return;
    end
    position = seg_next[segment];
    if (position >= pattern_count(segment)) begin
      fail($sformatf("lane %0d extra transfer for descriptor %0d set %0d: %h", lane, index, word[11:8], word));
      return;
    end
    expected = transfers[int'(patterns[segments[segment][15:0]][31:12]) + position];
    expected[31:12] = desc_word(index)[47:28];
    if (word !== expected) begin
      fail($sformatf("lane %0d descriptor %0d set %0d transfer %0d\n  seen     %h\n  expected %h",
                     lane, index, word[11:8], position, word, expected));
    end
    if (position > 0 && int'(edge_number - seg_last_edge[segment]) > seg_max_gap[segment]) begin
      seg_max_gap[segment] = int'(edge_number - seg_last_edge[segment]);
    end
    if (position == 0) seg_first_edge[segment] = edge_number;
    seg_last_edge[segment] = edge_number;
    if (first_edge[index] < 0) first_edge[index] = edge_number;
    seg_next[segment] = position + 1;
    outstanding--;
    lane_outstanding[lane]--;
    transfers_total++;
    if (!word[0]) copies_total++;
  endfunction

  // Lanes are read once reset has held for its minimum length, since a netlist starts from any state.
  always @(posedge clk_core) begin
    if (checks_on) begin
      if (out_valid[0] && out_ready[0]) check(0, out_copy0, core_edges);
      if (out_valid[1] && out_ready[1]) check(1, out_copy1, core_edges);
      if (out_valid[2] && out_ready[2]) check(2, out_copy2, core_edges);
      if (out_valid[3] && out_ready[3]) check(3, out_copy3, core_edges);
    end
    copies_at_edge[16'(core_edges)] = copies_total;
  end

  // Accepted descriptors whose segment on the lane has not finished.
  function automatic int waiting_on_lane(int lane);
    int count;
    count = 0;
    for (int i = 0; i < int'(sizes[3]); i++) begin
      if (accepted[i] && accepted_epoch[i] == epoch) begin
        for (int j = desc_first_segment(i); j < desc_first_segment(i) + desc_segments(i); j++) begin
          if (segments[j][17:16] == 2'(lane) && seg_next[j] != pattern_count(j)) begin
            count++;
            break;
          end
        end
      end
    end
    return count;
  endfunction

  // COMPLETION
  function automatic int missing_report(int limit);
    int shown;
    shown = 0;
    for (int i = 0; i < int'(sizes[3]); i++) begin
      if (accepted[i] && accepted_epoch[i] == epoch) begin
        for (int j = desc_first_segment(i); j < desc_first_segment(i) + desc_segments(i); j++) begin
          if (seg_next[j] != pattern_count(j) && shown < limit) begin
            $display("  descriptor %0d set %0d: %0d of %0d transfers seen", i, segments[j][19:16], seg_next[j],
                     pattern_count(j));
            shown++;
          end
        end
      end
    end
    return shown;
  endfunction

endmodule

// Segmenter: picks a partition head in turn among those with a credit and reads its set's bit string.
module bfr_segmenter
  import bfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // PARTITION HEADS
  input  logic [3:0]       head_valid,
  input  logic [3:0][8:0]  head_addr,
  input  logic [3:0][19:0] head_ptr,
  input  logic [3:0][1:0]  head_bank,
  output logic             issue,
  output logic [3:0]       issue_part,

  // STORE READ
  input  logic        store_busy,   // table cycle on the store
  output logic [8:0]  read_addr,
  output logic [19:0] read_ptr,
  output logic [3:0]  read_set,
  output logic [3:0]  read_part,

  // CREDITS
  input  logic [3:0] seg_credit,
  output logic       credits_home
);

  localparam int CREDITS     = NUM_SLOTS + INPUT_ENTRIES;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [CREDIT_BITS-1:0] credit_q [4];
  logic [CREDIT_BITS-1:0] credit_next [4];
  logic [3:0]             credit_avail_q;
  logic [3:0]             home;
  logic [3:0]             ready;
  logic [3:0]             turn_q;       // one-hot partition that has the first pick
  logic [3:0]             grant;
  logic [3:0][3:0]        from_turn;    // grant when the turn is at each partition
  logic [3:0][8:0]        read_addrs;
  logic [3:0][19:0]       read_ptrs;
  logic [3:0][3:0]        read_sets;

  // TURN
  // Round robin from the partition after the last one served, so that no head with a credit waits more
  // than three cycles. Each grant is a flat function of the eight flags, to keep it shallow ahead of the
  // store address. A grant that a store table cycle holds keeps the first pick for the next cycle, so that
  // no head offered later overtakes it and a descriptor's first head loses that one cycle alone.
  assign ready = head_valid & credit_avail_q;

  for (genvar t = 0; t < 4; t++) begin : g_turn
    logic [3:0] rotated;
    logic [3:0] first;

    assign rotated      = 4'({ready, ready} >> t);
    assign first        = rotated & (~rotated + 4'd1);
    assign from_turn[t] = turn_q[t] ? 4'({first, first} >> (4 - t)) : 4'd0;
  end

  assign grant = from_turn[0] | from_turn[1] | from_turn[2] | from_turn[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= 4'b0001;
    end else if (issue) begin
      turn_q <= {grant[2:0], grant[3]};
    end else if (ready != 4'd0) begin
      turn_q <= grant;
    end
  end

  // ISSUE
  assign issue      = (ready != 4'd0) & ~store_busy;
  assign issue_part = issue ? grant : 4'd0;

  for (genvar p = 0; p < 4; p++) begin : g_read
    assign read_addrs[p] = grant[p] ? head_addr[p] : 9'd0;
    assign read_ptrs[p]  = grant[p] ? head_ptr[p] : 20'd0;
    assign read_sets[p]  = grant[p] ? {head_bank[p], 2'(p)} : 4'd0;
  end

  assign read_addr = read_addrs[0] | read_addrs[1] | read_addrs[2] | read_addrs[3];
  assign read_ptr  = read_ptrs[0] | read_ptrs[1] | read_ptrs[2] | read_ptrs[3];
  assign read_set  = read_sets[0] | read_sets[1] | read_sets[2] | read_sets[3];

  assign read_part = grant;

  // CREDIT COUNTERS
  // The nonzero flag is kept as its own register to keep the count compare out of the issue path.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_next[p] = credit_q[p] + CREDIT_BITS'(seg_credit[p]) - CREDIT_BITS'(issue_part[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        credit_q[p]       <= CREDIT_BITS'(CREDITS);
        credit_avail_q[p] <= 1'b1;
      end else begin
        credit_q[p]       <= credit_next[p];
        credit_avail_q[p] <= (credit_next[p] != '0);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      home[p] = (credit_q[p] == CREDIT_BITS'(CREDITS));
    end
  end

  assign credits_home = &home;

endmodule

// Descriptor ingress: descriptor checks, the descriptor queue and one working head per partition.
module bfr_ingress
  import bfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ready_rst_n,    // copy of the core reset, asserted with the pin

  // INGRESS PORT
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [DESC_BITS-1:0] in_desc,
  input  logic                 close,        // BIST pending or running

  // HEADS TO SEGMENTER
  output logic [3:0]       head_valid,
  output logic [3:0][8:0]  head_addr,     // store entry of the head's current set
  output logic [3:0][19:0] head_ptr,
  output logic [3:0][1:0]  head_bank,     // bank of the head's current set
  input  logic [3:0]       issue_part,    // one-hot partition served at this edge
  output logic             idle,

  // COUNTERS
  output logic [31:0] drop_ttl,
  output logic [31:0] drop_bsl,
  output logic [31:0] drop_rsvd,
  output logic [31:0] drop_empty,
  output logic [31:0] desc_count
);

  localparam int ENTRIES    = DESC_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  typedef struct packed {
    logic [15:0] spv;
    logic [19:0] ptr;
    logic [8:0]  bsa;
  } queued_t;

  descriptor_t in_fields;
  queued_t     in_entry;
  logic [15:0] in_spv;
  logic [3:0]  next_drop;
  logic        ttl_bad;
  logic        bsl_bad;
  logic        rsvd_bad;
  logic        spv_empty;
  logic        push;
  logic        checks_ok;        // the descriptor passes the TTL, BSL and reserved checks
  logic        keep;
  logic        wanted;           // some partition must wait, if the descriptor passes its checks
  logic        release_oldest;

  logic                  in_ready_q;
  logic                  accepted_q;
  logic [3:0]            drop_q;
  queued_t               entry_q [ENTRIES];
  logic [INDEX_BITS-1:0] write_q;
  logic [INDEX_BITS-1:0] oldest_q;
  logic [INDEX_BITS:0]   count_q;
  logic [INDEX_BITS:0]   count_next;
  logic [INDEX_BITS:0]   count_kept;
  logic [INDEX_BITS:0]   count_same;
  logic [INDEX_BITS:0]   count_wanted;
  logic [INDEX_BITS:0]   count_bound;
  logic [INDEX_BITS-1:0] write_next;
  logic [INDEX_BITS-1:0] write_moved;
  logic [INDEX_BITS-1:0] write_wanted;

  logic [3:0] wants;               // the partition must wait for the descriptor, if it passes its checks
  logic [3:0] waiting_at_oldest;   // the oldest entry still holds sets of the partition
  logic [3:0] head_busy;           // head or next register holds a descriptor

  // Present sets below each of the partition's four sets, as a tree of nibble counts.
  function automatic logic [15:0] below_counts(input logic [15:0] spv, input int part);
    logic [2:0]  nibble [4];
    logic [1:0]  partial [4];
    logic [15:0] below;
    for (int b = 0; b < 4; b++) begin
      nibble[b]  = 3'(spv[4 * b]) + 3'(spv[4 * b + 1]) + 3'(spv[4 * b + 2]) + 3'(spv[4 * b + 3]);
      partial[b] = 2'd0;
      for (int s = 0; s < part; s++) begin
        partial[b] = partial[b] + 2'(spv[4 * b + s]);
      end
    end
    below[3:0]   = 4'(partial[0]);
    below[7:4]   = 4'(nibble[0]) + 4'(partial[1]);
    below[11:8]  = (4'(nibble[0]) + 4'(nibble[1])) + 4'(partial[2]);
    below[15:12] = (4'(nibble[0]) + 4'(nibble[1])) + (4'(nibble[2]) + 4'(partial[3]));
    return below;
  endfunction

  // Store entry of the set in one-hot bank, from the counts below each set.
  function automatic logic [8:0] set_entry(input logic [15:0] below, input logic [8:0] bsa, input logic [3:0] bank);
    logic [3:0] offset;
    offset = (bank[0] ? below[3:0] : 4'd0) | (bank[1] ? below[7:4] : 4'd0) |
             (bank[2] ? below[11:8] : 4'd0) | (bank[3] ? below[15:12] : 4'd0);
    return bsa + 9'(offset);
  endfunction

  function automatic logic [3:0] lowest(input logic [3:0] sets);
    return sets & (~sets + 4'd1);
  endfunction

  // The partition holds the descriptor's lowest present set: the set is in the lowest nibble with a present
  // set, and no set of a lower partition is present in that nibble.
  function automatic logic first_in_part(input logic [15:0] spv, input int part);
    logic found;
    logic lower_empty;
    logic below_clear;
    found       = 1'b0;
    lower_empty = 1'b1;
    for (int b = 0; b < 4; b++) begin
      below_clear = 1'b1;
      for (int s = 0; s < part; s++) begin
        below_clear = below_clear & ~spv[4 * b + s];
      end
      found       = found | (lower_empty & below_clear & spv[4 * b + part]);
      lower_empty = lower_empty & (spv[4 * b +: 4] == 4'd0);
    end
    return found;
  endfunction

  // DESCRIPTOR CHECKS
  assign in_fields = descriptor_t'(in_desc);
  assign ttl_bad   = (in_fields.ttl[7:1] == 7'd0);
  assign bsl_bad   = (in_fields.bsl != 4'(BSL_256));
  assign rsvd_bad  = (in_fields.reserved != 7'd0);
  assign spv_empty = (in_fields.spv == 16'd0);

  assign next_drop[0] = ttl_bad;
  assign next_drop[1] = ~ttl_bad & bsl_bad;
  assign next_drop[2] = ~ttl_bad & ~bsl_bad & rsvd_bad;
  assign next_drop[3] = ~ttl_bad & ~bsl_bad & ~rsvd_bad & spv_empty;

  assign push      = in_valid & in_ready;
  // An empty descriptor has no set in any partition, so it is kept nowhere without the 16-bit empty check,
  // which stays off the queue flags' paths.
  assign checks_ok = ~(ttl_bad | bsl_bad | rsvd_bad);
  assign keep      = push & checks_ok;
  assign in_entry = {in_fields.spv, in_fields.ptr, in_fields.bsa};
  assign in_spv   = in_fields.spv;

  // PARTITION HEADS
  // Each partition prefetches the oldest queued descriptor that still has sets of its partition into its
  // next register, so a head that frees loads through a two-way select. The search, found round the ring
  // from the oldest entry, depends on registered state only. A head that frees with nothing prefetched or
  // queued takes the descriptor accepted at that edge, so an idle engine works on it in the next cycle.
  for (genvar p = 0; p < 4; p++) begin : g_part
    logic [ENTRIES-1:0] waiting_q;
    logic [ENTRIES-1:0] waiting_kept;     // next flags if the descriptor passes its checks
    logic [ENTRIES-1:0] waiting_dropped;  // next flags if it fails them
    logic [ENTRIES-1:0] waiting_next;
    logic [ENTRIES-1:0] upper;
    logic [ENTRIES-1:0] search;
    logic [ENTRIES-1:0] pick;
    queued_t            source;
    logic               next_valid_q;
    queued_t            next_q;
    logic               head_valid_q;
    logic [3:0]         head_sets_q;      // banks of the partition's sets not yet issued, current one included
    logic [15:0]        head_spv_q;
    logic [8:0]         head_bsa_q;
    logic [19:0]        head_ptr_q;
    logic [8:0]         head_addr_q;
    logic               head_addr_ok_q;   // head_addr_q holds the current set's entry
    logic [15:0]        head_below_q;     // present sets below each of the partition's sets
    logic               head_below_ok_q;

    logic [3:0]  in_sets;
    logic [3:0]  current;
    logic        last;
    logic        free;
    logic        fetch;
    logic        from_next;
    logic        bypass;
    logic        free_empty;              // the head frees with nothing prefetched or queued
    logic        load_valid;
    queued_t     load;
    logic [3:0]  load_sets;
    logic        load_first;              // the partition holds the descriptor's lowest present set
    logic [3:0]  next_sets;
    logic [8:0]  current_entry;
    logic [8:0]  next_entry;

    assign in_sets   = {in_spv[12 + p], in_spv[8 + p], in_spv[4 + p], in_spv[p]};
    assign current   = lowest(head_sets_q);
    assign last      = ((head_sets_q & ~current) == 4'd0);
    assign free      = ~head_valid_q | (issue_part[p] & last);
    assign fetch     = ~next_valid_q & (waiting_q != '0);
    assign from_next = free & next_valid_q;
    assign free_empty = free & ~next_valid_q & (waiting_q == '0);
    assign bypass     = free_empty & keep & (in_sets != 4'd0);

    assign wants[p]             = push & (in_sets != 4'd0) & ~free_empty;
    assign waiting_at_oldest[p] = waiting_q[oldest_q];
    assign head_busy[p]         = head_valid_q | next_valid_q;

    // PREFETCH
    assign upper  = waiting_q & ({ENTRIES{1'b1}} << oldest_q);
    assign search = (upper != '0) ? upper : waiting_q;
    assign pick   = search & (~search + ENTRIES'(1));

    always_comb begin
      source = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        source = source | (pick[e] ? entry_q[e] : '0);
      end
    end

    // The entry at the write pointer takes the wait decision when the descriptor passes its checks and stays
    // clear when it fails them; both next values are formed ahead of the checks, which select last.
    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (fetch && pick[e]) begin
          waiting_dropped[e] = 1'b0;
        end else begin
          waiting_dropped[e] = waiting_q[e];
        end
        if (push && write_q == INDEX_BITS'(e)) begin
          waiting_kept[e] = wants[p];
        end else begin
          waiting_kept[e] = waiting_dropped[e];
        end
      end
    end

    bfr_late_select #(.WIDTH(ENTRIES)) u_waiting_select (
      .select    (checks_ok),
      .data_high (waiting_kept),
      .data_low  (waiting_dropped),
      .data_out  (waiting_next)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting_q <= '0;
      end else begin
        waiting_q <= waiting_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_valid_q <= 1'b0;
      end else if (fetch) begin
        next_valid_q <= 1'b1;
      end else if (from_next) begin
        next_valid_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (fetch) begin
        next_q <= source;
      end
    end

    // HEAD
    // A loaded head's first store entry is bsa when its partition holds the descriptor's lowest present
    // set. The counts of present sets below the partition's sets are formed from the head's own registers
    // in the cycle after it loads, and any other entry from them, so no count lies on the input, queue or
    // issue paths. A head is offered to the segmenter only while its entry is formed.
    assign load          = next_valid_q ? next_q : in_entry;
    assign load_valid    = from_next | bypass;
    assign load_sets     = {load.spv[12 + p], load.spv[8 + p], load.spv[4 + p], load.spv[p]};
    assign load_first    = next_valid_q ? first_in_part(next_q.spv, p) : first_in_part(in_spv, p);
    assign next_sets     = head_sets_q & ~current;
    assign current_entry = set_entry(head_below_q, head_bsa_q, current);
    assign next_entry    = set_entry(head_below_q, head_bsa_q, lowest(next_sets));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_q    <= 1'b0;
        head_addr_ok_q  <= 1'b0;
        head_below_ok_q <= 1'b0;
      end else if (free) begin
        head_valid_q    <= load_valid;
        head_addr_ok_q  <= load_first;
        head_below_ok_q <= 1'b0;
      end else begin
        head_below_ok_q <= 1'b1;
        if (issue_part[p]) begin
          head_addr_ok_q <= head_below_ok_q;
        end else if (head_below_ok_q) begin
          head_addr_ok_q <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!head_below_ok_q) begin
        head_below_q <= below_counts(head_spv_q, p);
      end
    end

    always_ff @(posedge clk) begin
      if (free) begin
        head_sets_q <= load_sets;
        head_spv_q  <= load.spv;
        head_bsa_q  <= load.bsa;
        head_ptr_q  <= load.ptr;
        head_addr_q <= load.bsa;
      end else if (issue_part[p]) begin
        head_sets_q <= next_sets;
        head_addr_q <= next_entry;
      end else if (!head_addr_ok_q) begin
        head_addr_q <= current_entry;
      end
    end

    assign head_valid[p] = head_valid_q & head_addr_ok_q;
    assign head_addr[p]  = head_addr_q;
    assign head_ptr[p]   = head_ptr_q;
    assign head_bank[p]  = {current[3] | current[2], current[3] | current[1]};
  end

  // DESCRIPTOR QUEUE
  // Every accepted descriptor is written at the write pointer, its waiting flags included, and the
  // descriptor checks reach the flags' data alone. The entry at the write pointer is free with its flags
  // clear unless the queue is full. The pointer moves on, and the entry is kept, only when some partition
  // must wait for a descriptor that passes its checks. Kept entries lie in order from the oldest, count_q
  // of them, and are released in order once every partition has prefetched its sets. The pointer's and
  // the count's next values are formed for both outcomes of the wait decision and of the checks, which
  // select last.
  assign wanted         = (wants != 4'd0);
  assign release_oldest = (count_q != '0) & (waiting_at_oldest == 4'd0);

  // The free entry at the write pointer takes the input descriptor in every cycle, accepted or not, so the
  // entries' enables stay off in_valid. Only a full queue has no free entry.
  always_ff @(posedge clk) begin
    if (!count_q[INDEX_BITS]) begin
      entry_q[write_q] <= in_entry;
    end
  end

  assign write_moved = write_q + INDEX_BITS'(1);

  bfr_late_select #(.WIDTH(INDEX_BITS)) u_write_wanted_select (
    .select    (wanted),
    .data_high (write_moved),
    .data_low  (write_q),
    .data_out  (write_wanted)
  );

  bfr_late_select #(.WIDTH(INDEX_BITS)) u_write_select (
    .select    (checks_ok),
    .data_high (write_wanted),
    .data_low  (write_q),
    .data_out  (write_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q  <= '0;
      oldest_q <= '0;
      count_q  <= '0;
    end else begin
      write_q <= write_next;
      if (release_oldest) begin
        oldest_q <= oldest_q + INDEX_BITS'(1);
      end
      count_q <= count_next;
    end
  end

  // READY
  // Ready is registered, so it looks one edge ahead at the queue occupancy.
  // Both sums are formed ahead of the wait decision and the checks.
  assign count_kept   = count_q + (INDEX_BITS + 1)'(1) - (INDEX_BITS + 1)'(release_oldest);
  assign count_same   = count_q - (INDEX_BITS + 1)'(release_oldest);

  bfr_late_select #(.WIDTH(INDEX_BITS + 1)) u_count_wanted_select (
    .select    (wanted),
    .data_high (count_kept),
    .data_low  (count_same),
    .data_out  (count_wanted)
  );

  bfr_late_select #(.WIDTH(INDEX_BITS + 1)) u_count_select (
    .select    (checks_ok),
    .data_high (count_wanted),
    .data_low  (count_same),
    .data_out  (count_next)
  );

  // Ready counts every accepted descriptor as taking a place, which keeps the descriptor checks and the
  // heads off its input path; a place left unused at a full queue costs one cycle of ready.
  assign count_bound = count_q + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(release_oldest);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= ~close & (count_bound < (INDEX_BITS + 1)'(ENTRIES));
    end
  end

  // COUNTERS
  // Accepts and drops are registered before they are counted, so the 32-bit increments are off the input
  // paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q <= 1'b0;
      drop_q     <= 4'd0;
    end else begin
      accepted_q <= push;
      drop_q     <= push ? next_drop : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_ttl   <= 32'd0;
      drop_bsl   <= 32'd0;
      drop_rsvd  <= 32'd0;
      drop_empty <= 32'd0;
      desc_count <= 32'd0;
    end else begin
      if (drop_q[0]) begin
        drop_ttl <= drop_ttl + 32'd1;
      end
      if (drop_q[1]) begin
        drop_bsl <= drop_bsl + 32'd1;
      end
      if (drop_q[2]) begin
        drop_rsvd <= drop_rsvd + 32'd1;
      end
      if (drop_q[3]) begin
        drop_empty <= drop_empty + 32'd1;
      end
      if (accepted_q) begin
        desc_count <= desc_count + 32'd1;
      end
    end
  end

  assign in_ready = in_ready_q & ready_rst_n;
  assign idle     = (count_q == '0) & (head_busy == 4'd0);

endmodule

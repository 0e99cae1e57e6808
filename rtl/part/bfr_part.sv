// Forwarding partition: segment slots, the five-stage lookup loop over four set banks, and the table port.
module bfr_part #(
  parameter int NUM_SLOTS = bfr_pkg::NUM_SLOTS
) (
  input  logic                                 clk_core,
  input  logic                                 rst_core_n,

  // SEGMENTS
  input  logic                                 seg_valid,
  input  logic [bfr_pkg::SEG_BITS-1:0]         seg_data,
  output logic                                 seg_credit,

  // COPIES
  output logic                                 cp_valid,
  output logic [bfr_pkg::COPY_BITS-1:0]        cp_data,
  input  logic                                 cp_stall,

  // TABLES
  input  logic                                 cfg_req,
  input  logic                                 cfg_we,
  input  logic [11:0]                          cfg_addr,
  input  logic [31:0]                          cfg_wdata,
  output logic                                 cfg_ack,
  output logic [31:0]                          cfg_rdata,

  // BIST
  input  logic                                 bist_en,
  input  logic                                 bist_valid,
  input  logic                                 bist_we,
  input  logic [7:0]                           bist_addr,
  input  logic                                 bist_data,
  input  logic                                 bist_clear,
  output logic [7:0]                           bist_fail,

  // SCAN
  input  logic                                 scan_en,
  input  logic                                 test_mode,
  input  logic [bfr_pkg::PART_SCAN_CHAINS-1:0] scan_in,
  output logic [bfr_pkg::PART_SCAN_CHAINS-1:0] scan_out
);

  import bfr_pkg::copy_t;

  // RESET REGISTER
  // The reset port drives this one register, whose copy resets every other register an edge later. The tree
  // to them then has a whole cycle, and the partition leaves reset one edge after the top's logic.
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // Zero detect of a 256-bit string as two levels of 16-bit groups
  function automatic logic any_set(input logic [255:0] bits);
    logic [15:0] group_set;
    for (int g = 0; g < 16; g++) begin
      group_set[g] = |bits[16*g +: 16];
    end
    return |group_set;
  endfunction

  // INPUT REGISTERS
  logic       stall_q;
  logic       bist_valid_q;
  logic       bist_we_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_clear_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stall_q      <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_we_q    <= 1'b0;
      bist_addr_q  <= '0;
      bist_data_q  <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      stall_q      <= cp_stall;
      bist_valid_q <= bist_valid;
      bist_we_q    <= bist_we;
      bist_addr_q  <= bist_addr;
      bist_data_q  <= bist_data;
      bist_clear_q <= bist_clear;
    end
  end

  // Scan chains are stitched by the flow after synthesis.
  assign scan_out = '0;

  // SLOTS
  logic [NUM_SLOTS-1:0][255:0] slot_residual;
  logic [NUM_SLOTS-1:0][7:0]   slot_lowest;
  logic [NUM_SLOTS-1:0]        slot_found;
  logic [NUM_SLOTS-1:0][19:0]  slot_ptr;
  logic [NUM_SLOTS-1:0][3:0]   slot_set;
  logic [NUM_SLOTS-1:0]        slot_busy;
  logic [NUM_SLOTS-1:0]        slot_first;
  logic [NUM_SLOTS-1:0]        slot_in_flight;
  logic                        iteration_issue;
  logic [NUM_SLOTS-1:0]        grant;
  logic                        writeback;
  logic [NUM_SLOTS-1:0]        c4_slot;
  logic [255:0]                new_residual;
  logic                        residual_left;

  bfr_slots #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_slots (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .seg_valid          (seg_valid),
    .seg_data           (seg_data),
    .issue              (iteration_issue),
    .issue_slot         (grant),
    .writeback          (writeback),
    .writeback_slot     (c4_slot),
    .writeback_residual (new_residual),
    .writeback_busy     (residual_left),
    .residual           (slot_residual),
    .lowest             (slot_lowest),
    .found              (slot_found),
    .ptr                (slot_ptr),
    .set                (slot_set),
    .busy               (slot_busy),
    .first              (slot_first),
    .in_flight          (slot_in_flight)
  );

  // TABLE PORT
  logic              table_waiting;
  logic              table_issue;
  logic              table_done;
  logic              table_write;
  logic              table_map;
  logic [1:0]        table_map_bank;
  logic [5:0]        table_map_index;
  logic [27:0]       table_map_wdata;
  logic              table_mask;
  logic [1:0]        table_mask_bank;
  logic [5:0]        table_mask_nbr;
  logic [255:0]      table_mask_wdata;
  logic [3:0][27:0]  map_data;
  logic [3:0][255:0] mask_data;
  logic [31:0]       invalid_count;
  logic [31:0]       zero_copy_count;

  bfr_table_port u_table (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .waiting         (table_waiting),
    .issue           (table_issue),
    .done            (table_done),
    .write           (table_write),
    .map_access      (table_map),
    .map_bank        (table_map_bank),
    .map_index       (table_map_index),
    .map_wdata       (table_map_wdata),
    .mask_access     (table_mask),
    .mask_bank       (table_mask_bank),
    .mask_nbr        (table_mask_nbr),
    .mask_wdata      (table_mask_wdata),
    .map_data        (map_data),
    .mask_data       (mask_data),
    .invalid_count   (invalid_count),
    .zero_copy_count (zero_copy_count)
  );

  // C0: SLOT SELECT
  // A waiting table operation takes the issue cycle, and nothing issues while stalled.
  logic       grant_valid;
  logic [1:0] issue_bank;
  logic       issue_found;
  logic [7:0] issue_k;

  bfr_issue_select #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_select (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .first_request (slot_busy & slot_first & ~slot_in_flight),
    .ready_request (slot_busy & ~slot_in_flight),
    .advance       (iteration_issue),
    .grant         (grant),
    .grant_valid   (grant_valid)
  );

  assign table_issue     = table_waiting & ~stall_q;
  assign iteration_issue = grant_valid & ~table_waiting & ~stall_q;

  always_comb begin
    issue_k     = '0;
    issue_found = 1'b0;
    issue_bank  = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      issue_k     = issue_k | (slot_lowest[s] & {8{grant[s]}});
      issue_found = issue_found | (slot_found[s] & grant[s]);
      issue_bank  = issue_bank | (slot_set[s][3:2] & {2{grant[s]}});
    end
  end

  // STAGE DATA REGISTERS
  // The unreset data of C1 to C4 hold through a stall behind one clock gate, which keeps a hold mux off
  // the k search in C0.
  logic stage_clk;

  bfr_clock_gate u_stage_gate (
    .clk       (clk_core),
    .enable    (~stall_q),
    .test_mode (test_mode),
    .gated_clk (stage_clk)
  );

  // C1: MAP ADDRESS
  logic                 c1_iteration;
  logic                 c1_table;
  logic [NUM_SLOTS-1:0] c1_slot;
  logic [7:0]           c1_k;
  logic                 c1_empty;      // residual had no bit
  logic [3:0]           c1_lookup;     // per bank
  logic [3:0]           c1_map_table;  // per bank
  logic [5:0]           map_addr;
  logic [3:0]           map_ce;
  logic                 map_we;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      c1_iteration <= 1'b0;
      c1_table     <= 1'b0;
      c1_slot      <= '0;
      c1_lookup    <= '0;
      c1_map_table <= '0;
    end else if (!stall_q) begin
      c1_iteration <= iteration_issue;
      c1_table     <= table_issue;
      c1_slot      <= grant & {NUM_SLOTS{iteration_issue}};
      for (int b = 0; b < 4; b++) begin
        c1_lookup[b]    <= iteration_issue & issue_found & (issue_bank == 2'(b));
        c1_map_table[b] <= table_issue & table_map & (table_map_bank == 2'(b));
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    c1_k     <= issue_k;
    c1_empty <= ~issue_found;
  end

  assign map_addr = c1_table ? table_map_index : c1_k[7:2];
  assign map_ce   = (c1_lookup | c1_map_table) & {4{~stall_q}};
  assign map_we   = c1_table & table_write;

  // C2: FIELD SELECT AND MASK ADDRESS
  logic                 c2_iteration;
  logic                 c2_table;
  logic [NUM_SLOTS-1:0] c2_slot;
  logic [7:0]           c2_k;
  logic                 c2_empty;
  logic [3:0]           c2_lookup;
  logic [3:0]           c2_field_select;  // one-hot k[1:0]
  logic [3:0]           c2_mask_table;
  logic [3:0]           c2_map_read;
  logic [3:0]           field_valid;
  logic [3:0][5:0]      field_nbr;
  logic [5:0]           mask_table_addr;
  logic [3:0]           map_capture;
  logic [3:0]           mask_lookup;
  logic [3:0]           mask_table;
  logic                 mask_we;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      c2_iteration    <= 1'b0;
      c2_table        <= 1'b0;
      c2_slot         <= '0;
      c2_lookup       <= '0;
      c2_field_select <= '0;
      c2_mask_table   <= '0;
      c2_map_read     <= '0;
    end else if (!stall_q) begin
      c2_iteration <= c1_iteration;
      c2_table     <= c1_table;
      c2_slot      <= c1_slot;
      c2_lookup    <= c1_lookup;
      c2_map_read  <= c1_map_table & {4{~table_write}};
      for (int b = 0; b < 4; b++) begin
        c2_field_select[b] <= c1_iteration & (c1_k[1:0] == 2'(b));
        c2_mask_table[b]   <= c1_table & table_mask & (table_mask_bank == 2'(b));
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    c2_k     <= c1_k;
    c2_empty <= c1_empty;
  end

  assign map_capture     = c2_map_read & {4{~stall_q}};
  assign mask_lookup     = c2_lookup & {4{~stall_q}};
  assign mask_table      = c2_mask_table & {4{~stall_q}};
  assign mask_we         = c2_table & table_write;
  assign mask_table_addr = table_mask_nbr & {6{c2_table}};

  // C3: MASK CAPTURE
  logic                 c3_iteration;
  logic                 c3_table;
  logic [NUM_SLOTS-1:0] c3_slot;
  logic [7:0]           c3_k;
  logic                 c3_empty;
  logic                 c3_field_valid;
  logic [5:0]           c3_nbr;
  logic [3:0]           c3_fetch;        // per bank, mask read into the capture register
  logic [3:0]           mask_capture;
  logic [5:0]           lookup_nbr;

  always_comb begin
    lookup_nbr = '0;
    for (int b = 0; b < 4; b++) begin
      lookup_nbr = lookup_nbr | (field_nbr[b] & {6{c2_lookup[b]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      c3_iteration   <= 1'b0;
      c3_table       <= 1'b0;
      c3_slot        <= '0;
      c3_field_valid <= 1'b0;
      c3_fetch       <= '0;
    end else if (!stall_q) begin
      c3_iteration   <= c2_iteration;
      c3_table       <= c2_table;
      c3_slot        <= c2_slot;
      c3_field_valid <= |(c2_lookup & field_valid);
      c3_fetch       <= (c2_lookup & field_valid) | (c2_mask_table & {4{~table_write}});
    end
  end

  always_ff @(posedge stage_clk) begin
    c3_k     <= c2_k;
    c3_empty <= c2_empty;
    c3_nbr   <= lookup_nbr;
  end

  assign mask_capture = c3_fetch & {4{~stall_q}};

  // BANKS
  logic [3:0] map_fail;
  logic [3:0] mask_fail;

  bfr_bank u_bank0 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .map_ce          (map_ce[0]),
    .map_we          (map_we),
    .map_addr        (map_addr),
    .map_wdata       (table_map_wdata),
    .map_capture     (map_capture[0]),
    .field_select    (c2_field_select),
    .mask_lookup     (mask_lookup[0]),
    .mask_table      (mask_table[0]),
    .mask_we         (mask_we),
    .mask_table_addr (mask_table_addr),
    .mask_wdata      (table_mask_wdata),
    .field_valid     (field_valid[0]),
    .field_nbr       (field_nbr[0]),
    .mask_capture    (mask_capture[0]),
    .map_data        (map_data[0]),
    .mask_data       (mask_data[0]),
    .bist_en         (bist_en),
    .bist_valid      (bist_valid_q),
    .bist_we         (bist_we_q),
    .bist_addr       (bist_addr_q),
    .bist_data       (bist_data_q),
    .bist_clear      (bist_clear_q),
    .map_fail        (map_fail[0]),
    .mask_fail       (mask_fail[0])
  );

  bfr_bank u_bank1 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .map_ce          (map_ce[1]),
    .map_we          (map_we),
    .map_addr        (map_addr),
    .map_wdata       (table_map_wdata),
    .map_capture     (map_capture[1]),
    .field_select    (c2_field_select),
    .mask_lookup     (mask_lookup[1]),
    .mask_table      (mask_table[1]),
    .mask_we         (mask_we),
    .mask_table_addr (mask_table_addr),
    .mask_wdata      (table_mask_wdata),
    .field_valid     (field_valid[1]),
    .field_nbr       (field_nbr[1]),
    .mask_capture    (mask_capture[1]),
    .map_data        (map_data[1]),
    .mask_data       (mask_data[1]),
    .bist_en         (bist_en),
    .bist_valid      (bist_valid_q),
    .bist_we         (bist_we_q),
    .bist_addr       (bist_addr_q),
    .bist_data       (bist_data_q),
    .bist_clear      (bist_clear_q),
    .map_fail        (map_fail[1]),
    .mask_fail       (mask_fail[1])
  );

  bfr_bank u_bank2 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .map_ce          (map_ce[2]),
    .map_we          (map_we),
    .map_addr        (map_addr),
    .map_wdata       (table_map_wdata),
    .map_capture     (map_capture[2]),
    .field_select    (c2_field_select),
    .mask_lookup     (mask_lookup[2]),
    .mask_table      (mask_table[2]),
    .mask_we         (mask_we),
    .mask_table_addr (mask_table_addr),
    .mask_wdata      (table_mask_wdata),
    .field_valid     (field_valid[2]),
    .field_nbr       (field_nbr[2]),
    .mask_capture    (mask_capture[2]),
    .map_data        (map_data[2]),
    .mask_data       (mask_data[2]),
    .bist_en         (bist_en),
    .bist_valid      (bist_valid_q),
    .bist_we         (bist_we_q),
    .bist_addr       (bist_addr_q),
    .bist_data       (bist_data_q),
    .bist_clear      (bist_clear_q),
    .map_fail        (map_fail[2]),
    .mask_fail       (mask_fail[2])
  );

  bfr_bank u_bank3 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .map_ce          (map_ce[3]),
    .map_we          (map_we),
    .map_addr        (map_addr),
    .map_wdata       (table_map_wdata),
    .map_capture     (map_capture[3]),
    .field_select    (c2_field_select),
    .mask_lookup     (mask_lookup[3]),
    .mask_table      (mask_table[3]),
    .mask_we         (mask_we),
    .mask_table_addr (mask_table_addr),
    .mask_wdata      (table_mask_wdata),
    .field_valid     (field_valid[3]),
    .field_nbr       (field_nbr[3]),
    .mask_capture    (mask_capture[3]),
    .map_data        (map_data[3]),
    .mask_data       (mask_data[3]),
    .bist_en         (bist_en),
    .bist_valid      (bist_valid_q),
    .bist_we         (bist_we_q),
    .bist_addr       (bist_addr_q),
    .bist_data       (bist_data_q),
    .bist_clear      (bist_clear_q),
    .map_fail        (map_fail[3]),
    .mask_fail       (mask_fail[3])
  );

  // BIST FAIL FLAGS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= {map_fail, mask_fail};
    end
  end

  // C4: COPY AND RESIDUAL UPDATE
  logic         c4_iteration;
  logic         c4_table;
  logic [15:0]  c4_k_high;       // one-hot k[7:4]
  logic [15:0]  c4_k_low;        // one-hot k[3:0]
  logic         c4_empty;
  logic         c4_field_valid;
  logic [5:0]   c4_nbr;
  logic [255:0] c3_residual;
  logic [255:0] c4_residual;
  logic [19:0]  ptr;
  logic [3:0]   set;
  logic [255:0] mask;
  logic [255:0] k_bit;
  logic [255:0] copy_bits;
  logic         copy_any;
  logic         iteration_done;
  logic         send;
  logic         copy_clk;
  copy_t        copy;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      c4_iteration   <= 1'b0;
      c4_table       <= 1'b0;
      c4_slot        <= '0;
    end else if (!stall_q) begin
      c4_iteration   <= c3_iteration;
      c4_table       <= c3_table;
      c4_slot        <= c3_slot;
    end
  end

  always_ff @(posedge stage_clk) begin
    c4_empty       <= c3_empty;
    c4_field_valid <= c3_field_valid;
    c4_nbr         <= c3_nbr;
    for (int n = 0; n < 16; n++) begin
      c4_k_high[n] <= (c3_k[7:4] == 4'(n));
      c4_k_low[n]  <= (c3_k[3:0] == 4'(n));
    end
  end

  // C4 residual register
  // The issuing slot's residual is selected in C3 and registered, so C4 starts from a flop and not from
  // a slot mux. It is the residual that C0 searched, because a slot in flight is written only by its own
  // write-back.
  always_comb begin
    c3_residual = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      c3_residual = c3_residual | (slot_residual[s] & {256{c3_slot[s]}});
    end
  end

  // The register is split into 32-bit slices, each with its own clock gate and its own copy of the bank
  // select, so that a select flop drives only its slice of the bank mux. The copies sit in separate
  // gated domains and are therefore not merged in synthesis. C3 fetches no bank for an invalid field.
  for (genvar q = 0; q < 8; q++) begin : g_residual_slice
    logic        slice_clk;
    logic [31:0] residual_q;
    logic [3:0]  select_q;   // per bank
    logic [31:0] slice_mask;

    bfr_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (c3_iteration & ~stall_q),
      .test_mode (test_mode),
      .gated_clk (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      residual_q <= c3_residual[32*q +: 32];
      select_q   <= c3_fetch;
    end

    assign c4_residual[32*q +: 32] = residual_q;

    always_comb begin
      slice_mask = '0;
      for (int b = 0; b < 4; b++) begin
        slice_mask = slice_mask | (mask_data[b][32*q +: 32] & {32{select_q[b]}});
      end
    end

    assign mask[32*q +: 32] = slice_mask;
  end

  // Segment fields
  always_comb begin
    ptr = '0;
    set = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      ptr = ptr | (slot_ptr[s] & {20{c4_slot[s]}});
      set = set | (slot_set[s] & {4{c4_slot[s]}});
    end
  end

  // Bit k from the two registered one-hot halves of k
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      k_bit[i] = c4_k_high[i / 16] & c4_k_low[i % 16];
    end
  end

  assign copy_bits     = c4_residual & mask;
  assign new_residual  = c4_residual & ~(mask | k_bit);
  assign copy_any      = any_set(copy_bits);
  assign residual_left = any_set(new_residual);

  assign iteration_done = c4_iteration & ~stall_q;
  assign writeback      = iteration_done;
  assign send           = copy_any | ~residual_left;
  assign table_done     = c4_table & ~stall_q;

  // COPY REGISTER
  // A null transfer closes a segment whose last iteration found no copy, and carries zero bits and nbr.
  assign copy.bits      = copy_bits;
  assign copy.ptr       = ptr;
  assign copy.set       = set;
  assign copy.nbr       = c4_nbr & {6{copy_any}};
  assign copy.last      = ~residual_left;
  assign copy.null_copy = ~copy_any;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cp_valid   <= 1'b0;
      seg_credit <= 1'b0;
    end else begin
      cp_valid   <= iteration_done & send;
      seg_credit <= iteration_done & ~residual_left;
    end
  end

  bfr_clock_gate u_copy_gate (
    .clk       (clk_core),
    .enable    (iteration_done),
    .test_mode (test_mode),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    cp_data <= copy;
  end

  // LOOP COUNTERS
  // An iteration without a copy counts as INVALID or ZERO_COPY, except the one iteration of an empty segment.
  // The event is registered first, so the late copy_any decision stays out of the incrementers.
  logic invalid_event_q;
  logic zero_copy_event_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      invalid_event_q   <= 1'b0;
      zero_copy_event_q <= 1'b0;
    end else begin
      invalid_event_q   <= iteration_done & ~c4_empty & ~copy_any & ~c4_field_valid;
      zero_copy_event_q <= iteration_done & ~c4_empty & ~copy_any & c4_field_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      invalid_count   <= '0;
      zero_copy_count <= '0;
    end else begin
      if (invalid_event_q) begin
        invalid_count <= invalid_count + 32'd1;
      end
      if (zero_copy_event_q) begin
        zero_copy_count <= zero_copy_count + 32'd1;
      end
    end
  end
endmodule

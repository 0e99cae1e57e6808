// Descriptor ingress: two-entry queue with the working head, descriptor checks and ingress counters.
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

  // HEAD TO SEGMENTER
  output logic        head_ok,      // valid head that passed the checks
  output logic [15:0] head_remain,
  output logic [19:0] head_ptr,
  output logic [8:0]  head_addr,
  input  logic        issue,
  input  logic [15:0] issue_set,    // one-hot set taken by this issue
  input  logic        issue_last,
  output logic        idle,

  // COUNTERS
  output logic [31:0] drop_ttl,
  output logic [31:0] drop_bsl,
  output logic [31:0] drop_rsvd,
  output logic [31:0] drop_empty,
  output logic [31:0] desc_count
);

  logic        in_ready_q;
  logic        head_valid_q;
  logic [15:0] head_remain_q;
  logic [19:0] head_ptr_q;
  logic [8:0]  head_addr_q;
  logic [3:0]  head_drop_q;         // first failing check: ttl, bsl, reserved, empty
  logic        tail_valid_q;
  logic        accepted_q;
  descriptor_t tail_desc_q;

  descriptor_t next_desc;
  logic [3:0]  next_drop;
  logic        ttl_bad;
  logic        bsl_bad;
  logic        rsvd_bad;
  logic        spv_empty;
  logic        push;
  logic        pop;
  logic        dropped;
  logic        head_free;
  logic [1:0]  count;
  logic [1:0]  count_next;

  assign push      = in_valid & in_ready;
  assign dropped   = |head_drop_q;
  assign pop       = head_valid_q & (dropped | (issue & issue_last));
  assign head_free = ~head_valid_q | pop;

  // DESCRIPTOR CHECKS
  assign next_desc = tail_valid_q ? tail_desc_q : descriptor_t'(in_desc);
  assign ttl_bad   = (next_desc.ttl[7:1] == 7'd0);
  assign bsl_bad   = (next_desc.bsl != 4'(BSL_256));
  assign rsvd_bad  = (next_desc.reserved != 7'd0);
  assign spv_empty = (next_desc.spv == 16'd0);

  assign next_drop[0] = ttl_bad;
  assign next_drop[1] = ~ttl_bad & bsl_bad;
  assign next_drop[2] = ~ttl_bad & ~bsl_bad & rsvd_bad;
  assign next_drop[3] = ~ttl_bad & ~bsl_bad & ~rsvd_bad & spv_empty;

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_drop_q  <= 4'd0;
    end else if (head_free) begin
      head_valid_q <= tail_valid_q | push;
      head_drop_q  <= next_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_remain_q <= next_desc.spv;
      head_ptr_q    <= next_desc.ptr;
      head_addr_q   <= next_desc.bsa;
    end else if (issue) begin
      head_remain_q <= head_remain_q & ~issue_set;
      head_addr_q   <= head_addr_q + 9'd1;
    end
  end

  // TAIL REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid_q <= 1'b0;
    end else if (head_free) begin
      tail_valid_q <= tail_valid_q & push;
    end else if (push) begin
      tail_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      tail_desc_q <= descriptor_t'(in_desc);
    end
  end

  // READY
  // Ready is registered, so it looks one edge ahead at the queue occupancy.
  assign count      = 2'(head_valid_q) + 2'(tail_valid_q);
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= ~close & (count_next < 2'd2);
    end
  end

  // COUNTERS
  // The accept is registered before it is counted, so the 32-bit increment is off the in_valid input path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q <= 1'b0;
    end else begin
      accepted_q <= push;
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
      if (head_valid_q && head_drop_q[0]) begin
        drop_ttl <= drop_ttl + 32'd1;
      end
      if (head_valid_q && head_drop_q[1]) begin
        drop_bsl <= drop_bsl + 32'd1;
      end
      if (head_valid_q && head_drop_q[2]) begin
        drop_rsvd <= drop_rsvd + 32'd1;
      end
      if (head_valid_q && head_drop_q[3]) begin
        drop_empty <= drop_empty + 32'd1;
      end
      if (accepted_q) begin
        desc_count <= desc_count + 32'd1;
      end
    end
  end

  assign in_ready    = in_ready_q & ready_rst_n;
  assign head_ok     = head_valid_q & ~dropped;
  assign head_remain = head_remain_q;
  assign head_ptr    = head_ptr_q;
  assign head_addr   = head_addr_q;
  assign idle        = ~head_valid_q & ~tail_valid_q;

endmodule

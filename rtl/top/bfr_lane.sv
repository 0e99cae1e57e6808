// Copy lane: adjacency lookup, output register and skid queue for one partition.
module bfr_lane
  import bfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // PARTITION COPIES
  input  logic                 cp_valid,
  input  logic [COPY_BITS-1:0] cp_data,
  output logic                 cp_stall,

  // EGRESS PORT
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [LANE_BITS-1:0] out_copy,

  // ADJACENCY TABLE ACCESS
  input  logic        table_req,
  input  logic        table_we,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata,
  output logic        table_ack,
  output logic [31:0] table_rdata,

  // BIST COMMAND BUS
  input  logic       bist_en,
  input  logic       bist_valid,
  input  logic       bist_we,
  input  logic [7:0] bist_addr,
  input  logic       bist_data,
  input  logic       bist_clear,
  output logic       bist_fail,

  output logic idle
);

  localparam int DEPTH    = 7;
  localparam int STALL_AT = 4;

  typedef enum logic [2:0] {
    TABLE_IDLE,
    TABLE_HOLD1,
    TABLE_HOLD2,
    TABLE_ACCESS,
    TABLE_CAPTURE
  } table_state_t;

  copy_t copy_in;
  copy_t stage_q;
  logic  stage_valid_q;
  logic  stage_clk;

  logic                 out_valid_q;
  logic [LANE_BITS-1:0] out_q;
  logic                 out_load;
  logic                 out_clk;
  logic [LANE_BITS-1:0] lane_word;
  logic [31:0]          adjacency;

  logic [LANE_BITS-1:0] queue [DEPTH];
  logic [DEPTH-1:0]     queue_clk;
  logic [DEPTH-1:0]     write_select_q;   // one-hot
  logic [DEPTH-1:0]     read_select_q;    // one-hot
  logic [LANE_BITS-1:0] head_word;
  logic [2:0]           count_q;
  logic                 queue_empty;

  logic [1:0]            load_next;    // by out_ready value
  logic [1:0]            valid_next;
  logic [1:0][2:0]       count_next;
  logic [1:0]            stall_next;
  logic [1:0][DEPTH-1:0] write_next;
  logic [1:0][DEPTH-1:0] read_next;
  logic [2:0]            count_d;
  logic                  stall_d;
  logic                  valid_d;
  logic [DEPTH-1:0]      write_select_d;
  logic [DEPTH-1:0]      read_select_d;

  table_state_t table_state_q;
  logic         table_we_q;
  logic [7:0]   table_addr_q;
  logic [31:0]  table_wdata_q;
  logic         table_hold;
  logic         table_access;
  logic         table_ack_q;
  logic         cp_stall_q;
  logic         idle_q;

  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;
  logic        capture_load;
  logic [31:0] capture_q;

  assign copy_in = copy_t'(cp_data);

  // ADJACENCY MACRO
  // The address comes straight from the partition's copy register, so only the table and collar muxes sit on it.
  assign table_access = (table_state_q == TABLE_ACCESS);

  bfr_collar #(
    .WIDTH     (32),
    .ADDR_BITS (8)
  ) u_collar (
    .clk          (clk),
    .rst_n        (rst_n),
    .func_ce      (table_access | (cp_valid & ~copy_in.null_copy)),
    .func_we      (table_access & table_we_q),
    .func_addr    (table_access ? table_addr_q : {copy_in.set[3:2], copy_in.nbr}),
    .func_wdata   (table_wdata_q),
    .bist_en      (bist_en),
    .bist_valid   (bist_valid),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_select  (1'b1),
    .capture_data (capture_q),
    .capture_load (capture_load),
    .mem_ce       (mem_ce),
    .mem_we       (mem_we),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .fail         (bist_fail)
  );

  bfr_sram_256x32 u_adj (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // ADJACENCY CAPTURE
  always_ff @(posedge clk) begin
    if (capture_load || table_state_q == TABLE_CAPTURE) begin
      capture_q <= mem_rdata;
    end
  end

  // LANE STAGE
  bfr_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (cp_valid),
    .test_mode (test_mode),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_q <= copy_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= cp_valid;
    end
  end

  assign adjacency = stage_q.null_copy ? 32'd0 : mem_rdata;
  assign lane_word = {adjacency, stage_q};

  // OUTPUT REGISTER AND SKID QUEUE
  // The output register is the queue head, so the stage goes straight to it whenever the queue is empty.
  assign queue_empty = (count_q == 3'd0);
  assign table_hold  = table_req | (table_state_q == TABLE_HOLD1) | (table_state_q == TABLE_HOLD2);

  // out_ready arrives late in the cycle, so every next state that it reaches is formed from registers for both
  // of its values, reset included, and out_ready only selects one in front of each register and the output gate.
  // Synthesis maps each select module on its own (flow/synth.tcl), since yosys and ABC restructure through any
  // select inside the lane, kept wires included, and would move out_ready back into the count and pointer logic.
  genvar ready;
  generate
    for (ready = 0; ready < 2; ready++) begin : g_ready
      logic       take;
      logic       push;
      logic       pop;
      logic [2:0] count;

      assign take  = ~out_valid_q | 1'(ready);
      assign push  = stage_valid_q & ~(take & queue_empty);
      assign pop   = take & ~queue_empty;
      assign count = count_q + 3'(push) - 3'(pop);

      assign load_next[ready]  = take & (~queue_empty | stage_valid_q);
      assign valid_next[ready] = rst_n & (take ? ~queue_empty | stage_valid_q : out_valid_q);
      assign count_next[ready] = rst_n ? count : 3'd0;
      assign stall_next[ready] = rst_n & ((count >= 3'(STALL_AT)) | table_hold);
      assign write_next[ready] = !rst_n ? DEPTH'(1) :
                                 push   ? {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]} : write_select_q;
      assign read_next[ready]  = !rst_n ? DEPTH'(1) :
                                 pop    ? {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]} : read_select_q;
    end
  endgenerate

  bfr_late_select #(.WIDTH(1)) u_load_select (
    .select    (out_ready),
    .data_high (load_next[1]),
    .data_low  (load_next[0]),
    .data_out  (out_load)
  );

  bfr_late_select #(.WIDTH(1)) u_valid_select (
    .select    (out_ready),
    .data_high (valid_next[1]),
    .data_low  (valid_next[0]),
    .data_out  (valid_d)
  );

  bfr_late_select #(.WIDTH(3)) u_count_select (
    .select    (out_ready),
    .data_high (count_next[1]),
    .data_low  (count_next[0]),
    .data_out  (count_d)
  );

  bfr_late_select #(.WIDTH(1)) u_stall_select (
    .select    (out_ready),
    .data_high (stall_next[1]),
    .data_low  (stall_next[0]),
    .data_out  (stall_d)
  );

  bfr_late_select #(.WIDTH(DEPTH)) u_write_select (
    .select    (out_ready),
    .data_high (write_next[1]),
    .data_low  (write_next[0]),
    .data_out  (write_select_d)
  );

  bfr_late_select #(.WIDTH(DEPTH)) u_read_select (
    .select    (out_ready),
    .data_high (read_next[1]),
    .data_low  (read_next[0]),
    .data_out  (read_select_d)
  );

  bfr_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= queue_empty ? lane_word : head_word;
  end

  always_ff @(posedge clk) begin
    out_valid_q <= valid_d;
  end

  // The entry at the write pointer loads every copy in the lane stage, queued or not, so that its clock gate's
  // enable comes from registers alone and not from out_ready. A copy that goes straight to the output register
  // leaves the pointer where it is, so the entry it loaded is written again before it is ever read.
  genvar e;
  generate
    for (e = 0; e < DEPTH; e++) begin : g_entry
      bfr_clock_gate u_gate (
        .clk       (clk),
        .enable    (stage_valid_q & write_select_q[e]),
        .test_mode (test_mode),
        .gated_clk (queue_clk[e])
      );

      logic [LANE_BITS-1:0] entry_q;

      always_ff @(posedge queue_clk[e]) begin
        entry_q <= lane_word;
      end

      assign queue[e] = entry_q;
    end
  endgenerate

  always_comb begin
    head_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_word = head_word | ({LANE_BITS{read_select_q[i]}} & queue[i]);
    end
  end

  always_ff @(posedge clk) begin
    write_select_q <= write_select_d;
    read_select_q  <= read_select_d;
    count_q        <= count_d;
  end

  // TABLE ACCESS
  // An access holds the stall until the partition can send no more copies. The two copies it may still load after
  // the stall edge use the macro at the next two edges, so the access takes the third.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_state_q <= TABLE_IDLE;
      table_ack_q   <= 1'b0;
    end else begin
      case (table_state_q)
        TABLE_IDLE: begin
          if (table_req) begin
            table_state_q <= TABLE_HOLD1;
          end
        end
        TABLE_HOLD1: begin
          table_state_q <= TABLE_HOLD2;
        end
        TABLE_HOLD2: begin
          table_state_q <= TABLE_ACCESS;
        end
        TABLE_ACCESS: begin
          table_state_q <= TABLE_CAPTURE;
        end
        default: begin
          table_state_q <= TABLE_IDLE;
        end
      endcase
      table_ack_q <= (table_state_q == TABLE_CAPTURE);
    end
  end

  always_ff @(posedge clk) begin
    if (table_req) begin
      table_we_q    <= table_we;
      table_addr_q  <= table_addr;
      table_wdata_q <= table_wdata;
    end
  end

  // COPY STALL
  // The stall rises when the queue reaches four entries. After that edge at most three more copies enter the queue
  // (the lane stage and the two the partition may still send), so seven entries never overflow, and releasing at
  // three leaves enough queued copies to cover the four edges until the first new copy reaches the output register.
  // Its next state is formed with the queue's, above.
  always_ff @(posedge clk) begin
    cp_stall_q <= stall_d;
  end

  // DRAIN STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= ~cp_valid & ~stage_valid_q & ~out_valid_q & queue_empty;
    end
  end

  assign cp_stall    = cp_stall_q;
  assign out_valid   = out_valid_q;
  assign out_copy    = out_q;
  assign table_ack   = table_ack_q;
  assign table_rdata = capture_q;
  assign idle        = idle_q;

endmodule

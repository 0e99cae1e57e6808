// Register block of the core: address decode, status registers and table access sequencing.
module bfr_reg_core (
  input  logic clk,
  input  logic rst_n,

  // FROM AND TO THE REGISTER PORT
  input  logic        request,        // register-domain level
  input  logic        request_we,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        done,
  output logic [31:0] rdata,

  // STATUS
  input  logic [31:0]     drop_ttl,
  input  logic [31:0]     drop_bsl,
  input  logic [31:0]     drop_rsvd,
  input  logic [31:0]     drop_empty,
  input  logic [31:0]     desc_count,
  input  logic            bist_busy,
  input  logic            bist_done,
  input  logic [31:0]     bist_cycles,
  input  logic [1:0]      store_fail,
  input  logic [3:0]      lane_fail,
  input  logic [3:0][7:0] part_fail,
  output logic            bist_start,
  output logic            tables_idle,    // no table access outstanding

  // STORE TABLE
  output logic        store_req,
  output logic        store_we,
  output logic [8:0]  store_entry,
  output logic [2:0]  store_word,
  output logic [31:0] store_wdata,
  input  logic        store_ack,
  input  logic [31:0] store_rdata,

  // ADJACENCY TABLES
  output logic [3:0]  adj_req,
  output logic        adj_we,
  output logic [7:0]  adj_addr,
  output logic [31:0] adj_wdata,
  input  logic [3:0]  adj_ack,
  input  logic [31:0] adj_rdata,

  // PARTITION TABLES
  output logic [3:0]       cfg_req,
  output logic             cfg_we,
  output logic [11:0]      cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4246_5231;

  typedef enum logic [1:0] {
    IDLE,
    EXEC,
    WAIT,
    DONE
  } state_t;

  state_t      state_q;
  logic        request_sync;
  logic        we_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        done_q;
  logic [31:0] rdata_q;
  logic        start_q;

  logic       store_req_q;
  logic [3:0] adj_req_q;
  logic [3:0] cfg_req_q;
  logic       store_open_q;               // issued, not yet answered
  logic [3:0] adj_open_q;
  logic [3:0] cfg_open_q;

  logic        space_regs;
  logic        space_store;
  logic        space_adj;
  logic        space_part;
  logic        space_table;
  logic        space_counter;
  logic [31:0] register_value;
  logic [31:0] table_value;
  logic        table_ack;
  logic        table_open;
  logic        table_ready;
  logic        issue;
  logic [3:0]  lane_select;
  logic [3:0]  part_select;

  bfr_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // ADDRESS DECODE
  assign space_regs  = (addr_q[15:4] == 12'h000);
  assign space_store = (addr_q[15:12] == 4'h1);
  assign space_adj   = (addr_q[15:10] == 6'b001000);
  assign space_part  = (addr_q[15:14] == 2'b01) & (~addr_q[11] | (addr_q[11:8] == 4'h8) | (addr_q[11:1] == 11'h480));
  assign space_table = space_store | space_adj | space_part;

  // The counters live in the partitions but are no table, so a BIST run does not hold them.
  assign space_counter = space_part & (addr_q[11:1] == 11'h480);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lane_select[p] = (addr_q[9:8] == 2'(p));
      part_select[p] = (addr_q[13:12] == 2'(p));
    end
  end

  // REGISTER READ
  always_comb begin
    register_value = 32'd0;
    if (space_regs) begin
      case (addr_q[3:0])
        4'h0: register_value = ID_VALUE;
        4'h2: register_value = {29'd0, (|store_fail) | (|lane_fail) | (|part_fail), bist_done, bist_busy};
        4'h3: register_value = part_fail;
        4'h4: register_value = {26'd0, lane_fail, store_fail};
        4'h5: register_value = bist_cycles;
        4'h8: register_value = drop_ttl;
        4'h9: register_value = drop_bsl;
        4'hA: register_value = drop_rsvd;
        4'hB: register_value = drop_empty;
        4'hC: register_value = desc_count;
        default: register_value = 32'd0;
      endcase
    end
  end

  // TABLE READ
  always_comb begin
    table_value = 32'd0;
    if (space_store) begin
      table_value = store_rdata;
    end else if (space_adj) begin
      table_value = adj_rdata;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (part_select[p]) begin
          table_value = cfg_rdata[p];
        end
      end
    end
  end

  // TABLE HANDSHAKE
  // Only a register-port reset can drop the request before done. The core then leaves the access, which still
  // completes in its table, and issues nothing to that table until it has answered, since each table takes one
  // access at a time and its answer must not be taken for a later access.
  assign table_ack  = (space_store & store_ack)
                    | (space_adj & |(adj_ack & lane_select))
                    | (space_part & |(cfg_ack & part_select));
  assign table_open = (space_store & store_open_q)
                    | (space_adj & |(adj_open_q & lane_select))
                    | (space_part & |(cfg_open_q & part_select));

  assign table_ready = (~bist_busy | space_counter) & ~table_open;
  assign issue       = (state_q == EXEC) & space_table & request_sync & table_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_open_q <= 1'b0;
      adj_open_q   <= 4'd0;
      cfg_open_q   <= 4'd0;
    end else begin
      store_open_q <= (store_open_q & ~store_ack) | (issue & space_store);
      adj_open_q   <= (adj_open_q & ~adj_ack) | ({4{issue & space_adj}} & lane_select);
      cfg_open_q   <= (cfg_open_q & ~cfg_ack) | ({4{issue & space_part}} & part_select);
    end
  end

  assign tables_idle = ~store_open_q & ~(|adj_open_q) & ~(|cfg_open_q);

  // ACCESS SEQUENCER
  // The read data are not reset: a done level caught by the register domain just before a core reset must still
  // find its data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      done_q      <= 1'b0;
      start_q     <= 1'b0;
      store_req_q <= 1'b0;
      adj_req_q   <= 4'd0;
      cfg_req_q   <= 4'd0;
    end else begin
      start_q     <= 1'b0;
      store_req_q <= 1'b0;
      adj_req_q   <= 4'd0;
      cfg_req_q   <= 4'd0;
      case (state_q)
        IDLE: begin
          if (request_sync) begin
            state_q <= EXEC;
          end
        end

        EXEC: begin
          if (!space_table) begin
            state_q <= DONE;
            done_q  <= 1'b1;
            rdata_q <= we_q ? 32'd0 : register_value;
            start_q <= we_q & (addr_q == 16'h0001) & wdata_q[0] & ~bist_busy;
          end else if (!request_sync) begin
            state_q <= IDLE;
          end else if (table_ready) begin
            state_q     <= WAIT;
            store_req_q <= space_store;
            adj_req_q   <= {4{space_adj}} & lane_select;
            cfg_req_q   <= {4{space_part}} & part_select;
          end
        end

        WAIT: begin
          if (table_ack) begin
            state_q <= DONE;
            done_q  <= 1'b1;
            rdata_q <= we_q ? 32'd0 : table_value;
          end else if (!request_sync) begin
            state_q <= IDLE;
          end
        end

        default: begin
          if (!request_sync) begin
            state_q <= IDLE;
            done_q  <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE && request_sync) begin
      we_q    <= request_we;
      addr_q  <= request_addr;
      wdata_q <= request_wdata;
    end
  end

  assign done        = done_q;
  assign rdata       = rdata_q;
  assign bist_start  = start_q;

  assign store_req   = store_req_q;
  assign store_we    = we_q;
  assign store_entry = addr_q[11:3];
  assign store_word  = addr_q[2:0];
  assign store_wdata = wdata_q;

  assign adj_req     = adj_req_q;
  assign adj_we      = we_q;
  assign adj_addr    = addr_q[7:0];
  assign adj_wdata   = wdata_q;

  assign cfg_req     = cfg_req_q;
  assign cfg_we      = we_q;
  assign cfg_addr    = addr_q[11:0];
  assign cfg_wdata   = wdata_q;

endmodule

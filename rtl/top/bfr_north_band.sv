// North band pipeline between the west strip and the lanes of the east strip.
module bfr_north_band (
  input  logic clk,
  input  logic rst_n,

  // WEST STRIP SIDE
  input  logic        bist_valid_in,
  input  logic        bist_we_in,
  input  logic [7:0]  bist_addr_in,
  input  logic        bist_data_in,
  input  logic        bist_clear_in,
  input  logic [3:0]  table_req_in,
  input  logic        table_we_in,
  input  logic [7:0]  table_addr_in,
  input  logic [31:0] table_wdata_in,
  output logic [3:0]  table_ack_out,
  output logic [31:0] table_rdata_out,
  output logic        lanes_idle,
  output logic [3:0]  lanes_fail,

  // LANE SIDE
  output logic             bist_valid,
  output logic             bist_we,
  output logic [7:0]       bist_addr,
  output logic             bist_data,
  output logic             bist_clear,
  output logic [3:0]       table_req,
  output logic             table_we,
  output logic [7:0]       table_addr,
  output logic [31:0]      table_wdata,
  input  logic [3:0]       table_ack,
  input  logic [3:0][31:0] table_rdata,
  input  logic [3:0]       lane_idle,
  input  logic [3:0]       lane_fail
);

  logic [1:0]  lane_q;              // lane of the latest table request
  logic [31:0] rdata_select;

  // EASTBOUND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;
      table_req  <= 4'd0;
    end else begin
      bist_valid <= bist_valid_in;
      bist_clear <= bist_clear_in;
      table_req  <= table_req_in;
    end
  end

  always_ff @(posedge clk) begin
    bist_we     <= bist_we_in;
    bist_addr   <= bist_addr_in;
    bist_data   <= bist_data_in;
    table_we    <= table_we_in;
    table_addr  <= table_addr_in;
    table_wdata <= table_wdata_in;
  end

  // WESTBOUND
  // Each lane acknowledges on its own line, so a lane that answers a dropped access late is not taken for
  // another. The read data come from the lane of the latest request, the only one that the core reads.
  always_ff @(posedge clk) begin
    if (|table_req_in) begin
      lane_q <= {table_req_in[3] | table_req_in[2], table_req_in[3] | table_req_in[1]};
    end
  end

  assign rdata_select = table_rdata[lane_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ack_out <= 4'd0;
      lanes_idle    <= 1'b0;
      lanes_fail    <= 4'd0;
    end else begin
      table_ack_out <= table_ack;
      lanes_idle    <= &lane_idle;
      lanes_fail    <= lane_fail;
    end
  end

  always_ff @(posedge clk) begin
    table_rdata_out <= rdata_select;
  end

endmodule

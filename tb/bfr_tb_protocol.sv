// Port protocol checks of the forwarding engine.
module bfr_tb_protocol (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         checks_on,
  input  logic         in_ready,
  input  logic [3:0]   out_valid,
  input  logic [3:0]   out_ready,
  input  logic [319:0] out_copy0,
  input  logic [319:0] out_copy1,
  input  logic [319:0] out_copy2,
  input  logic [319:0] out_copy3,
  input  logic         reg_req,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // CORE DOMAIN
  logic [319:0] copy [0:3];
  logic [319:0] last_copy [0:3];
  logic [3:0]   last_valid;
  logic [3:0]   last_ready;
  logic         last_rst_core_n;

  assign copy[0] = out_copy0;
  assign copy[1] = out_copy1;
  assign copy[2] = out_copy2;
  assign copy[3] = out_copy3;

  initial begin
    last_valid = '0;
    last_ready = '0;
    last_rst_core_n = 1'b0;
  end

  always @(posedge clk_core) begin
    if (checks_on) begin
      // no descriptor is taken at an edge that finds the core reset asserted
      if (!rst_core_n) begin
        assert (in_ready == 1'b0) else fail("in_ready high at a clk_core edge while rst_core_n is low");
      end

      // outputs that the previous edge loaded under reset
      if (!last_rst_core_n) begin
        assert (in_ready == 1'b0) else fail("in_ready high during core reset");
        assert (out_valid == 4'b0) else fail($sformatf("out_valid %b during core reset", out_valid));
      end

      // a raised copy holds until it is taken
      for (int p = 0; p < 4; p++) begin
        if (last_rst_core_n && rst_core_n && last_valid[p] && !last_ready[p]) begin
          assert (out_valid[p]) else fail($sformatf("lane %0d out_valid fell before its transfer", p));
          assert (copy[p] == last_copy[p]) else fail($sformatf("lane %0d out_copy changed before its transfer", p));
        end
      end

      // no unknown output once reset has acted
      if (last_rst_core_n) begin
        assert (!$isunknown(in_ready)) else fail("in_ready unknown");
        assert (!$isunknown(out_valid)) else fail("out_valid unknown");
        for (int p = 0; p < 4; p++) begin
          if (out_valid[p] === 1'b1) begin
            assert (!$isunknown(copy[p])) else fail($sformatf("lane %0d out_copy unknown while valid", p));
          end
        end
      end
    end
    last_valid <= out_valid;
    last_ready <= out_ready;
    last_rst_core_n <= rst_core_n;
    for (int p = 0; p < 4; p++) last_copy[p] <= copy[p];
  end

  // REGISTER DOMAIN
  logic last_ack;
  logic last_req;
  logic last_rst_reg_n;

  initial begin
    last_ack = 1'b0;
    last_req = 1'b0;
    last_rst_reg_n = 1'b0;
  end

  always @(posedge clk_reg) begin
    if (checks_on) begin
      if (!last_rst_reg_n) begin
        assert (reg_ack == 1'b0) else fail("reg_ack high during register-port reset");
        assert (reg_rdata == 32'b0) else fail("reg_rdata not zero during register-port reset");
      end else begin
        assert (!$isunknown(reg_ack)) else fail("reg_ack unknown");
        if (reg_ack === 1'b1) begin
          assert (!$isunknown(reg_rdata)) else fail("reg_rdata unknown while reg_ack is high");
        end
      end
      if (reg_ack && !last_ack) begin
        assert (last_req) else fail("reg_ack rose without a request");
      end
      if (!reg_ack && last_ack && rst_reg_n && last_rst_reg_n) begin
        assert (!last_req) else fail("reg_ack fell while reg_req was still high");
      end
    end
    last_ack <= reg_ack;
    last_req <= reg_req;
    last_rst_reg_n <= rst_reg_n;
  end

endmodule

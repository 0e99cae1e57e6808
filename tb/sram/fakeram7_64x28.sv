// Behavioural model of the fakeram7_64x28 macro, with an optional stuck-at or coupling fault.
module fakeram7_64x28 (
  output reg  [27:0] rd_out,
  input  wire [5:0] addr_in,
  input  wire        we_in,
  input  wire [27:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  localparam int DEPTH          = 64;
  localparam int WIDTH          = 28;
  localparam int FAULT_ADDR     = 3;
  localparam int VICTIM_ADDR    = FAULT_ADDR + 7;
  localparam int LINKED_ADDR    = VICTIM_ADDR + DEPTH / 4;
  localparam int AGGRESSOR_ADDR = FAULT_ADDR + DEPTH / 2;

  reg [27:0] mem [0:DEPTH-1];
  reg         faulty;
  reg         linked;      // linked coupling fault instead of the stuck-at cell
  reg         idempotent;  // idempotent coupling fault instead of the stuck-at cell
  int         fault_bit;

  // FAULT SELECTION
  // +sram_fault=PATH makes cell (3, bit N) of the instance whose path ends in PATH read as 0, and
  // +sram_fault=* does so in every instance. N is +sram_fault_bit, 5 by default. Escapes and spaces in the path
  // are skipped, and the path is matched one instance name at a time.
  // With +sram_fault_kind=linked every cell works, but a write that takes bit N from 0 to 1 at FAULT_ADDR or at
  // LINKED_ADDR inverts bit N at VICTIM_ADDR, which lies between them. The two couplings cancel only when one
  // element writes both aggressors before it reads the victim, which no sweep in a single direction does.
  // With +sram_fault_kind=idempotent a write that takes bit N from 0 to 1 at AGGRESSOR_ADDR sets bit N at
  // FAULT_ADDR, which lies below it. Element 3, down(r0,w1), is the only March C- element that raises the aggressor
  // while the victim still holds 0 and reads the victim afterwards, so March C- finds the fault there alone. Swept
  // upwards, element 3 writes the victim to 1 before it reaches the aggressor, and the fault goes unseen.
  initial begin : fault_select
    string target;
    string kind;
    faulty = 1'b0;
    linked = 1'b0;
    idempotent = 1'b0;
    if (!$value$plusargs("sram_fault_kind=%s", kind)) begin
      kind = "stuck";
    end
    if (kind != "stuck" && kind != "linked" && kind != "idempotent") begin
      $error("SRAM model: unknown +sram_fault_kind=%s", kind);
    end
    if (!$value$plusargs("sram_fault_bit=%d", fault_bit)) begin
      fault_bit = 5;
    end
    if ($value$plusargs("sram_fault=%s", target)) begin
      faulty = target == "*" || sram_fault_pkg::path_ends_with($sformatf("%m"), {target, ".fault_select"});
      linked = faulty && kind == "linked";
      idempotent = faulty && kind == "idempotent";
      if (faulty && (fault_bit < 0 || fault_bit >= WIDTH)) begin
        $error("SRAM model: +sram_fault_bit=%0d is outside the %0d-bit word of %m", fault_bit, WIDTH);
        faulty = 1'b0;
        linked = 1'b0;
        idempotent = 1'b0;
      end
      if (faulty) begin
        faulty = sram_fault_pkg::plant();
      end
      if (linked) begin
        $display("SRAM model: linked coupling fault in %m, addresses %0d and %0d invert address %0d at bit %0d",
                 FAULT_ADDR, LINKED_ADDR, VICTIM_ADDR, fault_bit);
      end else if (idempotent) begin
        $display("SRAM model: idempotent coupling fault in %m, a rise at address %0d sets address %0d at bit %0d",
                 AGGRESSOR_ADDR, FAULT_ADDR, fault_bit);
      end else if (faulty) begin
        $display("SRAM model: stuck-at-0 fault in %m at address %0d bit %0d", FAULT_ADDR, fault_bit);
      end
    end
  end

  // ACCESS
  // A read returns the stored word; a write cycle returns the old word. The output holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (faulty && !linked && !idempotent && addr_in == $bits(addr_in)'(FAULT_ADDR)) begin
        rd_out[fault_bit] <= 1'b0;
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (linked && (addr_in == $bits(addr_in)'(FAULT_ADDR) || addr_in == $bits(addr_in)'(LINKED_ADDR))
            && mem[addr_in][fault_bit] === 1'b0 && wd_in[fault_bit] === 1'b1) begin
          mem[VICTIM_ADDR][fault_bit] <= ~mem[VICTIM_ADDR][fault_bit];
        end
        if (idempotent && addr_in == $bits(addr_in)'(AGGRESSOR_ADDR)
            && mem[addr_in][fault_bit] === 1'b0 && wd_in[fault_bit] === 1'b1) begin
          mem[FAULT_ADDR][fault_bit] <= 1'b1;
        end
      end
    end
  end

endmodule

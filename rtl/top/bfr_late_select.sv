// Two-way select that synthesis maps on its own, so that a late select input stays last.
(* keep_hierarchy *)
module bfr_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] data_high,   // taken while select is high
  input  logic [WIDTH-1:0] data_low,
  output logic [WIDTH-1:0] data_out
);

  assign data_out = select ? data_high : data_low;

endmodule

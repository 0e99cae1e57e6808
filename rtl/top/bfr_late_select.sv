// Two-way select of kit cells, which synthesis maps around and never into, so a late select stays last.
module bfr_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] data_high,   // taken while select is high
  input  logic [WIDTH-1:0] data_low,
  output logic [WIDTH-1:0] data_out
);

  logic select_n;

  INVx1_ASAP7_75t_L u_invert (
    .A (select),
    .Y (select_n)
  );

  genvar i;
  generate
    for (i = 0; i < WIDTH; i++) begin : g_bit
      AO22x1_ASAP7_75t_L u_select (
        .A1 (select),
        .A2 (data_high[i]),
        .B1 (select_n),
        .B2 (data_low[i]),
        .Y  (data_out[i])
      );
    end
  endgenerate

endmodule

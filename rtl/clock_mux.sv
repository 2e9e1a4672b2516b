// Scan clock selection with a kit multiplexer
module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk
);

  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (clk_func),
    .A1 (clk_scan),
    .S  (select_scan),
    .X  (clk)
  );

endmodule

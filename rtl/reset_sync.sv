// Reset synchronizer, asserted at once and released after two edges
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic bypass,
  output logic rst_sync_n
);

  logic clear_n;
  logic stage_1;
  logic stage_2;

  // scan mode keeps the flops out of reset as well as the output
  assign clear_n = rst_n || bypass;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  assign rst_sync_n = stage_2 || bypass;

endmodule

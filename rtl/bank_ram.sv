// Reorder bank: SRAM with a write port, a read port and the read capture register
module bank_ram
  import pastel_pkg::*;
(
  input  logic              clk_write,
  input  logic              clk_read,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [ENTRY_W-1:0] wr_data,
  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [ENTRY_W-1:0] rd_data
);

  logic [ENTRY_W-1:0] dout0_unused;
  logic [ENTRY_W-1:0] sram_dout1;
  logic              read_pending;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk_write),
    .csb0   (!wr_en),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (dout0_unused),
    .clk1   (clk_read),
    .csb1   (!rd_en),
    .addr1  (rd_addr),
    .dout1  (sram_dout1)
  );

  // The SRAM drives dout1 after the falling edge and holds it only until just after
  // the next rising edge, so the capture loads only in the cycle that follows a read.
  always_ff @(posedge clk_read) begin
    read_pending <= rd_en;
  end

  always_ff @(posedge clk_read) begin
    if (read_pending) begin
      rd_data <= sram_dout1;
    end
  end

endmodule

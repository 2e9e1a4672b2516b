// Two-entry register slice at the stream.
// The output register drives the stream, and a second register catches the beat that
// arrives in the cycle in which st_tready falls. in_ready comes from that second
// register alone, so st_tready reaches only the slice's own enables.
module packer_slice #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_last,
  output logic             in_ready,
  output logic [WIDTH-1:0] st_tdata,
  output logic             st_tvalid,
  output logic             st_tlast,
  input  logic             st_tready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             spare_last;
  logic             out_load;
  logic             spare_load;

  assign in_ready = !spare_valid;
  assign out_load = !st_tvalid || st_tready;
  assign spare_load = in_valid && !spare_valid && st_tvalid && !st_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_tvalid <= 1'b0;
      st_tlast <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_load) begin
        st_tvalid <= spare_valid || in_valid;
      end
      if (out_load && (spare_valid || in_valid)) begin
        st_tlast <= spare_valid ? spare_last : in_last;
      end
      if (spare_valid) begin
        spare_valid <= !st_tready;
      end else begin
        spare_valid <= spare_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && (spare_valid || in_valid)) begin
      st_tdata <= spare_valid ? spare_data : in_data;
    end
    if (spare_load) begin
      spare_data <= in_data;
      spare_last <= in_last;
    end
  end

endmodule

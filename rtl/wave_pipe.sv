// Two register stages of the waveform pass-through bus
module wave_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic [127:0] out_data,
  output logic         out_valid
);

  logic [127:0] stage_1_data;
  logic [127:0] stage_2_data;
  logic         stage_1_valid;
  logic         stage_2_valid;

  // data
  always_ff @(posedge clk) begin
    stage_1_data <= in_data;
    stage_2_data <= stage_1_data;
  end

  // valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1_valid <= 1'b0;
      stage_2_valid <= 1'b0;
    end else begin
      stage_1_valid <= in_valid;
      stage_2_valid <= stage_1_valid;
    end
  end

  assign out_data = stage_2_data;
  assign out_valid = stage_2_valid;

endmodule

// Rising edges of a clock at which a level was high, since the level last rose, held at 31

// The count adds the level that the edge samples rather than 1, so that an edge in the step
// where the level rises is not counted, as a flop of that clock would not see the level yet.
module edge_count (
  input  logic       clock,
  input  logic       level,
  output logic [4:0] count = '0
);

  always_ff @(posedge clock or negedge level) begin
    if (!level) begin
      count <= '0;
    end else if (count != '1) begin
      count <= count + 5'(level);
    end
  end

endmodule

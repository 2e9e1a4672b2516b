// One lane turns a squeezed entry into a point word. The range is scaled to 2 mm units,
// a gain is interpolated between two neighbouring GAIN entries picked by the upper bits
// of that range, and the intensity times the gain, shifted and saturated, gives the
// reflectivity. All eight stages move at an edge with advance high and hold otherwise.
module point_lane
  import pastel_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         in_valid,
  input  logic [31:0]  in_entry,
  input  logic [15:0]  cfg_range_scale,
  input  logic [3:0]   cfg_gain_shift,
  input  logic [511:0] cfg_gain,
  output logic         out_valid,
  output logic [31:0]  out_word,
  output logic         busy
);

  // point fields that ride along every stage
  typedef struct packed {
    logic [FLAGS_W-1:0]  flags;
    logic [RETURN_W-1:0] return_index;
    logic                invalid;
  } tag_t;

  // stage valids, one bit a stage
  logic [7:0] valid;
  logic [7:0] load;

  assign load = {8{advance}} & {valid[6:0], in_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[6:0], in_valid};
    end
  end

  assign out_valid = valid[7];
  assign busy = in_valid || (|valid);

  // entry fields
  logic [RANGE_W-1:0]     in_range;
  logic [INTENSITY_W-1:0] in_intensity;
  tag_t                   in_tag;

  assign in_range = in_entry[ENTRY_RANGE_LSB +: RANGE_W];
  assign in_intensity = in_entry[ENTRY_INTENSITY_LSB +: INTENSITY_W];
  assign in_tag.flags = in_entry[ENTRY_FLAGS_LSB +: FLAGS_W];
  assign in_tag.return_index = in_entry[ENTRY_RETURN_LSB +: RETURN_W];
  assign in_tag.invalid = in_entry[ENTRY_INVALID_BIT];

  // stage 1: range times scale, in two halves of the scale
  // The low 8 bits of the lower product never carry into bit 16 of the sum, so they are dropped.
  logic [16:0] low_product;
  logic [7:0]  unused_low_product;
  logic [24:0] high_product;

  assign {low_product, unused_low_product} = in_range * cfg_range_scale[7:0];
  assign high_product = in_range * cfg_range_scale[15:8];

  logic [16:0]            s1_low;
  logic [24:0]            s1_high;
  logic [INTENSITY_W-1:0] s1_intensity;
  tag_t                   s1_tag;

  always_ff @(posedge clk) begin
    if (load[0]) begin
      s1_low <= low_product;
      s1_high <= high_product;
      s1_intensity <= in_intensity;
      s1_tag <= in_tag;
    end
  end

  // stage 2: sum and saturation to 16 bits
  logic [17:0] scaled;
  logic [7:0]  unused_scaled;
  logic [15:0] range_2mm;

  assign {scaled, unused_scaled} = {9'd0, s1_low} + {1'b0, s1_high};
  assign range_2mm = (scaled[17:16] != 2'd0) ? 16'hFFFF : scaled[15:0];

  logic [15:0]            s2_range;
  logic [INTENSITY_W-1:0] s2_intensity;
  tag_t                   s2_tag;

  always_ff @(posedge clk) begin
    if (load[1]) begin
      s2_range <= range_2mm;
      s2_intensity <= s1_intensity;
      s2_tag <= s1_tag;
    end
  end

  // stage 3: gain table reads
  // We read GAIN[i] and GAIN[i+1] together. At each index bit, from the lowest, one of the
  // two is the odd entry of a pair and the other comes from the even half, which is read the
  // same way. That takes 36 two-input muxes a bit where two separate 32:1 reads take 62.
  // Index 31 has no neighbour and takes GAIN[31] twice.
  logic [GAIN_W-1:0] table_entry [GAIN_ENTRIES];

  for (genvar e = 0; e < GAIN_ENTRIES; e++) begin : g_table
    assign table_entry[e] = cfg_gain[GAIN_W*e +: GAIN_W];
  end

  logic [4:0]        index;
  logic [GAIN_W-1:0] odd_2;
  logic [GAIN_W-1:0] odd_4;
  logic [GAIN_W-1:0] odd_8;
  logic [GAIN_W-1:0] odd_16;
  logic [GAIN_W-1:0] near_16;
  logic [GAIN_W-1:0] near_8;
  logic [GAIN_W-1:0] next_8;
  logic [GAIN_W-1:0] near_4;
  logic [GAIN_W-1:0] next_4;
  logic [GAIN_W-1:0] near_2;
  logic [GAIN_W-1:0] next_2;
  logic [GAIN_W-1:0] g0;
  logic [GAIN_W-1:0] g1;

  assign index = s2_range[15:11];

  assign odd_16 = table_entry[{index[4:1], 1'b1}];
  assign odd_8 = table_entry[{index[4:2], 2'b10}];
  assign odd_4 = table_entry[{index[4:3], 3'b100}];
  assign odd_2 = table_entry[{index[4], 4'b1000}];
  assign near_16 = table_entry[{index[4], 4'b0000}];

  assign near_8 = index[3] ? odd_2 : near_16;
  assign next_8 = index[3] ? table_entry[16] : odd_2;
  assign near_4 = index[2] ? odd_4 : near_8;
  assign next_4 = index[2] ? next_8 : odd_4;
  assign near_2 = index[1] ? odd_8 : near_4;
  assign next_2 = index[1] ? next_4 : odd_8;
  assign g0 = index[0] ? odd_16 : near_2;
  assign g1 = !index[0] ? odd_16 : (&index[4:1]) ? odd_16 : next_2;

  logic [GAIN_W-1:0]      s3_g0;
  logic [GAIN_W-1:0]      s3_g1;
  logic [15:0]            s3_range;
  logic [INTENSITY_W-1:0] s3_intensity;
  tag_t                   s3_tag;

  always_ff @(posedge clk) begin
    if (load[2]) begin
      s3_g0 <= g0;
      s3_g1 <= g1;
      s3_range <= s2_range;
      s3_intensity <= s2_intensity;
      s3_tag <= s2_tag;
    end
  end

  // stage 4: signed gain step
  logic signed [16:0] step;

  assign step = $signed({1'b0, s3_g1}) - $signed({1'b0, s3_g0});

  logic signed [16:0]     s4_step;
  logic [GAIN_W-1:0]      s4_g0;
  logic [15:0]            s4_range;
  logic [INTENSITY_W-1:0] s4_intensity;
  tag_t                   s4_tag;

  always_ff @(posedge clk) begin
    if (load[3]) begin
      s4_step <= step;
      s4_g0 <= s3_g0;
      s4_range <= s3_range;
      s4_intensity <= s3_intensity;
      s4_tag <= s3_tag;
    end
  end

  // stage 5: step times fraction, in two halves of the fraction
  // The low 6 bits of the lower product only reach the sum below bit 11, so they are dropped.
  // The gain fits in 16 bits, so the sums are kept modulo 2^21 and the gain modulo 2^16.
  logic [10:0]        fraction;
  logic signed [17:0] low_step;
  logic [5:0]         unused_low_step;
  logic signed [20:0] high_step;

  assign fraction = s4_range[10:0];
  assign {low_step, unused_low_step} = s4_step * $signed({1'b0, fraction[5:0]});
  assign high_step = s4_step * $signed({1'b0, fraction[10:6]});

  logic signed [17:0]     s5_low;
  logic signed [20:0]     s5_high;
  logic [GAIN_W-1:0]      s5_g0;
  logic [15:0]            s5_range;
  logic [INTENSITY_W-1:0] s5_intensity;
  tag_t                   s5_tag;

  always_ff @(posedge clk) begin
    if (load[4]) begin
      s5_low <= low_step;
      s5_high <= high_step;
      s5_g0 <= s4_g0;
      s5_range <= s4_range;
      s5_intensity <= s4_intensity;
      s5_tag <= s4_tag;
    end
  end

  // stage 6: interpolated gain, floor of the step product over 2048
  logic [15:0]       step_sum;
  logic [4:0]        unused_step_sum;
  logic [GAIN_W-1:0] gain;

  assign {step_sum, unused_step_sum} = 21'(s5_low) + s5_high;
  assign gain = s5_g0 + step_sum;

  logic [GAIN_W-1:0]      s6_gain;
  logic [15:0]            s6_range;
  logic [INTENSITY_W-1:0] s6_intensity;
  tag_t                   s6_tag;

  always_ff @(posedge clk) begin
    if (load[5]) begin
      s6_gain <= gain;
      s6_range <= s5_range;
      s6_intensity <= s5_intensity;
      s6_tag <= s5_tag;
    end
  end

  // stage 7: intensity times gain
  logic [23:0] product;

  assign product = s6_intensity * s6_gain;

  logic [23:0] s7_product;
  logic [15:0] s7_range;
  tag_t        s7_tag;

  always_ff @(posedge clk) begin
    if (load[6]) begin
      s7_product <= product;
      s7_range <= s6_range;
      s7_tag <= s6_tag;
    end
  end

  // stage 8: shift and saturation to 8 bits
  logic [23:0] shifted;
  logic [7:0]  reflectivity;

  assign shifted = s7_product >> cfg_gain_shift;
  assign reflectivity = (shifted[23:8] != 16'd0) ? 8'hFF : shifted[7:0];

  always_ff @(posedge clk) begin
    if (load[7]) begin
      out_word <= {s7_range, reflectivity, s7_tag.flags, s7_tag.return_index, s7_tag.invalid, 1'b0};
    end
  end

endmodule

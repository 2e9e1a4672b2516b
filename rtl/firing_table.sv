// Firing capture, holding register and the ten slot descriptors
module firing_table
  import pastel_pkg::*;
(
  input  logic               clk,
  input  logic               gclk,
  input  logic               rst_n,
  input  logic               fire_valid,
  input  logic [SEQ_W-1:0]   fire_seq,
  input  logic [63:0]        fire_time,
  input  logic [15:0]        fire_azimuth,
  output logic               capture_valid,
  output logic [SEQ_W-1:0]   capture_seq,
  input  logic               hold_load,
  output logic [SEQ_W-1:0]   hold_seq,
  input  logic               store_valid,
  input  logic [SLOT_W-1:0]  store_slot,
  input  logic [SLOT_W-1:0]  desc_slot,
  output logic [63:0]        desc_time,
  output logic [15:0]        desc_azimuth
);

  logic               capture_valid_q;
  logic [SEQ_W-1:0]   capture_seq_q;
  logic [63:0]        capture_time_q;
  logic [15:0]        capture_azimuth_q;
  logic [SEQ_W-1:0]   hold_seq_q;
  logic [63:0]        hold_time_q;
  logic [15:0]        hold_azimuth_q;
  logic [63:0]        slot_time_q [SLOTS];
  logic [15:0]        slot_azimuth_q [SLOTS];

  // Capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= fire_valid;
    end
  end

  // The pins are taken every cycle: an enable from fire_valid would cut into the input budget
  always_ff @(posedge clk) begin
    capture_seq_q <= fire_seq;
    capture_time_q <= fire_time;
    capture_azimuth_q <= fire_azimuth;
  end

  // Holding register, which also stages every descriptor on its way to storage
  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_seq_q <= capture_seq_q;
      hold_time_q <= capture_time_q;
      hold_azimuth_q <= capture_azimuth_q;
    end
  end

  // Descriptor storage
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge gclk) begin
      if (store_valid && store_slot == SLOT_W'(s)) begin
        slot_time_q[s] <= hold_time_q;
        slot_azimuth_q[s] <= hold_azimuth_q;
      end
    end
  end

  // Read by slot
  always_comb begin
    desc_time = '0;
    desc_azimuth = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (desc_slot == SLOT_W'(s)) begin
        desc_time = slot_time_q[s];
        desc_azimuth = slot_azimuth_q[s];
      end
    end
  end

  assign capture_valid = capture_valid_q;
  assign capture_seq = capture_seq_q;
  assign hold_seq = hold_seq_q;

endmodule

// Written maps: one bit per port, slot and row, set by the ingress writers and cleared by the commit
module written_map
  import pastel_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [PORTS-1:0]          set_valid,
  input  logic [PORTS*SLOT_W-1:0]   set_slot,
  input  logic [PORTS*ROW_W-1:0]    set_row,
  input  logic [PORTS-1:0]          close_valid,
  input  logic [PORTS*SLOT_W-1:0]   close_slot,
  input  logic                      clear_valid,
  input  logic [SLOT_W-1:0]         clear_slot,
  input  logic [SLOT_W-1:0]         rd_slot,
  output logic [ROW_BITS-1:0]       rd_map,
  output logic [SLOTS-1:0]          slot_recorded
);

  logic [ROWS-1:0] map_bits [PORTS][SLOTS];
  logic [SLOTS-1:0] set_hits [PORTS];
  logic [SLOTS-1:0] close_hits [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [ROWS-1:0] row_bit;

    assign row_bit = ROWS'(1) << set_row[ROW_W*p +: ROW_W];

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic            set_hit;
      logic            clear_hit;
      logic [ROWS-1:0] bits_q;

      assign set_hit = set_valid[p] && set_slot[SLOT_W*p +: SLOT_W] == SLOT_W'(s);
      assign clear_hit = clear_valid && clear_slot == SLOT_W'(s);

      // A clear and a set of one slot never meet, because the slot is out of the window while cleared
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bits_q <= '0;
        end else if (set_hit || clear_hit) begin
          bits_q <= clear_hit ? '0 : (bits_q | row_bit);
        end
      end

      assign map_bits[p][s] = bits_q;
      assign set_hits[p][s] = set_hit;
      assign close_hits[p][s] = close_valid[p] && close_slot[SLOT_W*p +: SLOT_W] == SLOT_W'(s);
    end
  end

  // Slots with a return written or a close taken, which the commit scheduler reads as evidence of a firing
  for (genvar s = 0; s < SLOTS; s++) begin : g_recorded
    logic record_any;
    logic clear_hit;

    always_comb begin
      record_any = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        record_any = record_any | set_hits[p][s] | close_hits[p][s];
      end
    end

    assign clear_hit = clear_valid && clear_slot == SLOT_W'(s);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_recorded[s] <= 1'b0;
      end else if (record_any || clear_hit) begin
        slot_recorded[s] <= !clear_hit;
      end
    end
  end

  // Read of one slot
  always_comb begin
    rd_map = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (rd_slot == SLOT_W'(s)) begin
        for (int p = 0; p < PORTS; p++) begin
          rd_map[ROWS*p +: ROWS] = map_bits[p][s];
        end
      end
    end
  end

endmodule

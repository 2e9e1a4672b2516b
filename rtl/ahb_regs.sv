// AHB-Lite register slave.
// A transfer is taken in its address phase and completed in the data phase that
// follows: reads without wait states, writes to the configuration registers once no
// update holds them, and anything unsupported with the two-cycle ERROR response.
// hresetn does not clear the configuration registers, which the core may be copying:
// they take their reset values when the handshake says that no update is open, and
// read as their reset values until then.
module ahb_regs
  import pastel_pkg::*;
(
  input  logic                           hclk,
  input  logic                           hresetn_int,

  // bus
  input  logic                           ahb_hsel,
  input  logic [11:0]                    ahb_haddr,
  input  logic [1:0]                     ahb_htrans,
  input  logic                           ahb_hwrite,
  input  logic [2:0]                     ahb_hsize,
  input  logic [31:0]                    ahb_hwdata,
  input  logic                           ahb_hready,
  output logic                           ahb_hreadyout,
  output logic [31:0]                    ahb_hrdata,
  output logic                           ahb_hresp,

  // configuration registers
  output logic                           cfg_written,
  output logic [TIMEOUT_W-1:0]           reg_timeout,
  output logic [FLUSH_W-1:0]             reg_flush_cycles,
  output logic [15:0]                    reg_range_scale,
  output logic [3:0]                     reg_gain_shift,
  output logic [GAIN_ENTRIES*GAIN_W-1:0] reg_gain,
  input  logic                           cfg_hold,
  input  logic                           cfg_defaults_due,
  input  logic                           cfg_load_defaults,
  input  logic                           cfg_pending,

  // status copies
  input  logic [STATUS_W-1:0]            status_late_count,
  input  logic [STATUS_W-1:0]            status_fire_drop_count,
  input  logic [STATUS_W-1:0]            status_invalid_count,
  input  logic [STATUS_W-1:0]            status_timeout_count,
  input  logic [STATUS_W-1:0]            status_forced_count,
  input  logic [STATUS_W-1:0]            status_block_count,
  input  logic [STATUS_W-1:0]            status_payload_count
);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_LANES = 10'h001;
  localparam logic [9:0] ADDR_TIMEOUT = 10'h004;
  localparam logic [9:0] ADDR_FLUSH_CYCLES = 10'h005;
  localparam logic [9:0] ADDR_RANGE_SCALE = 10'h006;
  localparam logic [9:0] ADDR_GAIN_SHIFT = 10'h007;
  localparam logic [9:0] ADDR_CFG_STATUS = 10'h008;
  localparam logic [9:0] ADDR_LATE_COUNT = 10'h010;
  localparam logic [9:0] ADDR_FIRE_DROP_COUNT = 10'h011;
  localparam logic [9:0] ADDR_INVALID_COUNT = 10'h012;
  localparam logic [9:0] ADDR_TIMEOUT_COUNT = 10'h013;
  localparam logic [9:0] ADDR_FORCED_COUNT = 10'h014;
  localparam logic [9:0] ADDR_BLOCK_COUNT = 10'h015;
  localparam logic [9:0] ADDR_PAYLOAD_COUNT = 10'h016;
  localparam logic [9:0] ADDR_GAIN = 10'h020;

  // address phase
  logic       take;
  logic [9:0] word;
  logic       word_gain;
  logic       word_config;
  logic       word_readable;
  logic       supported;

  // SEQ and NONSEQ are alike here, and no register is wider than 20 bits
  logic [12:0] bus_unused;

  assign bus_unused = {ahb_htrans[0], ahb_hwdata[31:TIMEOUT_W]};

  // sampled only at an edge with ahb_hready high
  assign take = ahb_hsel && ahb_htrans[1];
  assign word = ahb_haddr[11:2];
  assign word_gain = word[9:5] == ADDR_GAIN[9:5];
  assign word_config = word_gain || (word >= ADDR_TIMEOUT && word <= ADDR_GAIN_SHIFT);

  always_comb begin
    case (word)
      ADDR_ID,
      ADDR_LANES,
      ADDR_CFG_STATUS,
      ADDR_LATE_COUNT,
      ADDR_FIRE_DROP_COUNT,
      ADDR_INVALID_COUNT,
      ADDR_TIMEOUT_COUNT,
      ADDR_FORCED_COUNT,
      ADDR_BLOCK_COUNT,
      ADDR_PAYLOAD_COUNT: word_readable = 1'b1;
      default: word_readable = word_config;
    endcase
  end

  assign supported = word_readable && ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;

  // data phase state
  logic       data_valid;
  logic       data_write;
  logic       data_config;
  logic [5:0] data_word;
  logic       error_first;
  logic       error_second;
  logic       write_wait;

  always_ff @(posedge hclk or negedge hresetn_int) begin
    if (!hresetn_int) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_config <= 1'b0;
      data_word <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else if (error_first) begin
      error_first <= 1'b0;
      error_second <= 1'b1;
    end else if (ahb_hready) begin
      data_valid <= take && supported;
      data_write <= ahb_hwrite;
      data_config <= word_config;
      data_word <= word[5:0];
      error_first <= take && !supported;
      error_second <= 1'b0;
    end
  end

  // responses
  // A configuration write waits while an update still needs the registers as they are.
  assign write_wait = data_valid && data_write && data_config && cfg_hold;
  assign ahb_hreadyout = !error_first && !write_wait;
  assign ahb_hresp = error_first || error_second;
  assign cfg_written = data_valid && data_write && data_config && !cfg_hold;

  // configuration registers
  always_ff @(posedge hclk) begin
    if (cfg_load_defaults) begin
      reg_timeout <= TIMEOUT_DEFAULT;
      reg_flush_cycles <= FLUSH_DEFAULT;
      reg_range_scale <= RANGE_SCALE_DEFAULT;
      reg_gain_shift <= GAIN_SHIFT_DEFAULT;
    end else if (cfg_written) begin
      case (data_word)
        ADDR_TIMEOUT[5:0]: reg_timeout <= ahb_hwdata[TIMEOUT_W-1:0];
        ADDR_FLUSH_CYCLES[5:0]: reg_flush_cycles <= ahb_hwdata[FLUSH_W-1:0];
        ADDR_RANGE_SCALE[5:0]: reg_range_scale <= ahb_hwdata[15:0];
        ADDR_GAIN_SHIFT[5:0]: reg_gain_shift <= ahb_hwdata[3:0];
        default: ;
      endcase
    end
  end

  for (genvar i = 0; i < GAIN_ENTRIES; i++) begin : g_gain
    always_ff @(posedge hclk) begin
      if (cfg_load_defaults) begin
        reg_gain[GAIN_W*i +: GAIN_W] <= GAIN_DEFAULT;
      end else if (cfg_written && data_word[5] && data_word[4:0] == 5'(i)) begin
        reg_gain[GAIN_W*i +: GAIN_W] <= ahb_hwdata[GAIN_W-1:0];
      end
    end
  end

  // read data
  always_comb begin
    ahb_hrdata = '0;
    if (data_word[5]) begin
      ahb_hrdata[GAIN_W-1:0] = cfg_defaults_due ? GAIN_DEFAULT : reg_gain[GAIN_W*data_word[4:0] +: GAIN_W];
    end else if (cfg_defaults_due && data_config) begin
      case (data_word)
        ADDR_TIMEOUT[5:0]: ahb_hrdata[TIMEOUT_W-1:0] = TIMEOUT_DEFAULT;
        ADDR_FLUSH_CYCLES[5:0]: ahb_hrdata[FLUSH_W-1:0] = FLUSH_DEFAULT;
        ADDR_RANGE_SCALE[5:0]: ahb_hrdata[15:0] = RANGE_SCALE_DEFAULT;
        ADDR_GAIN_SHIFT[5:0]: ahb_hrdata[3:0] = GAIN_SHIFT_DEFAULT;
        default: ;
      endcase
    end else begin
      case (data_word)
        ADDR_ID[5:0]: ahb_hrdata = ID_VALUE;
        ADDR_LANES[5:0]: ahb_hrdata = 32'(LANES);
        ADDR_TIMEOUT[5:0]: ahb_hrdata[TIMEOUT_W-1:0] = reg_timeout;
        ADDR_FLUSH_CYCLES[5:0]: ahb_hrdata[FLUSH_W-1:0] = reg_flush_cycles;
        ADDR_RANGE_SCALE[5:0]: ahb_hrdata[15:0] = reg_range_scale;
        ADDR_GAIN_SHIFT[5:0]: ahb_hrdata[3:0] = reg_gain_shift;
        ADDR_CFG_STATUS[5:0]: ahb_hrdata[0] = cfg_pending;
        ADDR_LATE_COUNT[5:0]: ahb_hrdata[STATUS_W-1:0] = status_late_count;
        ADDR_FIRE_DROP_COUNT[5:0]: ahb_hrdata[STATUS_W-1:0] = status_fire_drop_count;
        ADDR_INVALID_COUNT[5:0]: ahb_hrdata[STATUS_W-1:0] = status_invalid_count;
        ADDR_TIMEOUT_COUNT[5:0]: ahb_hrdata[STATUS_W-1:0] = status_timeout_count;
        ADDR_FORCED_COUNT[5:0]: ahb_hrdata[STATUS_W-1:0] = status_forced_count;
        ADDR_BLOCK_COUNT[5:0]: ahb_hrdata[STATUS_W-1:0] = status_block_count;
        ADDR_PAYLOAD_COUNT[5:0]: ahb_hrdata[STATUS_W-1:0] = status_payload_count;
        default: ;
      endcase
    end
  end

endmodule

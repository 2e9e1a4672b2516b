// Scan shift through every chain of a gate-level netlist of pastel_ppf
`timescale 1ns / 1ps

module scan_shift_tb;
  import pastel_pkg::*;

  localparam int CHAINS = 24;
  localparam int PATTERN_BITS = 256;
  localparam int PREFIX_BITS = 8;
  localparam logic [PREFIX_BITS-1:0] PREFIX = 8'b1011_0010;
  localparam int FLUSH_MARGIN = 16;
  localparam realtime PERIOD = 40ns;

  // ports
  logic [PORTS*RECORD_W-1:0] rcv_data = '0;
  logic [PORTS-1:0]          rcv_valid = '0;
  wire  [PORTS-1:0]          rcv_ready;
  logic                      fire_valid = 1'b0;
  logic [SEQ_W-1:0]          fire_seq = '0;
  logic [63:0]               fire_time = '0;
  logic [15:0]               fire_azimuth = '0;
  wire  [255:0]              st_tdata;
  wire                       st_tvalid;
  wire                       st_tlast;
  logic                      st_tready = 1'b0;
  logic                      ahb_hsel = 1'b0;
  logic [11:0]               ahb_haddr = '0;
  logic [1:0]                ahb_htrans = '0;
  logic                      ahb_hwrite = 1'b0;
  logic [2:0]                ahb_hsize = '0;
  logic [31:0]               ahb_hwdata = '0;
  logic                      ahb_hready = 1'b1;
  wire                       ahb_hreadyout;
  wire  [31:0]               ahb_hrdata;
  wire                       ahb_hresp;
  logic [127:0]              wave_in_data = '0;
  logic                      wave_in_valid = 1'b0;
  wire  [127:0]              wave_out_data;
  wire                       wave_out_valid;
  logic                      scan_mode = 1'b1;
  logic                      scan_en = 1'b1;
  logic [CHAINS-1:0]         scan_in = '0;
  wire  [CHAINS-1:0]         scan_out;
  logic                      core_clk = 1'b0;
  logic                      rx_clk = 1'b0;
  logic                      hclk = 1'b0;
  logic                      scan_clk = 1'b0;

  // Every reset pin stays asserted, because scan_mode must hold them off in shift; a flip-flop that it does
  // not hold shows as a stuck bit.
  logic                      core_rst_n = 1'b0;
  logic                      rx_rst_n = 1'b0;
  logic                      hresetn = 1'b0;

  pastel_ppf dut (.*);

  // chain lengths
  int length [CHAINS];
  int longest;
  int flip_flops;

  task automatic read_chains(output bit ok);
    string path;
    int file;
    int chain;
    int count;
    ok = 1'b0;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("scan shift: no +chains=FILE");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("scan shift: cannot open %s", path);
      return;
    end
    for (int expected = 0; expected < CHAINS; expected++) begin
      if ($fscanf(file, "%d %d\n", chain, count) != 2 || chain != expected || count < 1) begin
        $error("scan shift: %s has no length of chain %0d on line %0d", path, expected, expected + 1);
        $fclose(file);
        return;
      end
      length[expected] = count;
    end
    if (!$feof(file)) begin
      $error("scan shift: %s holds more than %0d chains", path, CHAINS);
      $fclose(file);
      return;
    end
    $fclose(file);
    ok = 1'b1;
  endtask

  // The fill is 0 and each pattern opens with the prefix, whose first 1 shows where the pattern came out. The
  // rest comes from a 16-bit LFSR with a seed of its own for each chain, so that two chains crossed over differ.
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  function automatic logic [PATTERN_BITS-1:0] pattern_of(int chain);
    logic [15:0] state = {chain[7:0] + 8'd1, 8'hA5};
    logic [PATTERN_BITS-1:0] bits;
    for (int index = 0; index < PATTERN_BITS; index++) begin
      if (index < PREFIX_BITS) begin
        bits[index] = PREFIX[PREFIX_BITS - 1 - index];
      end else begin
        bits[index] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
    return bits;
  endfunction

  int flush;

  function automatic logic stream_bit(int chain, int shift);
    if (shift < flush || shift >= flush + PATTERN_BITS) return 1'b0;
    return pattern[chain][shift - flush];
  endfunction

  // shift and compare
  int differ [CHAINS];
  int first_differ [CHAINS];
  logic first_read [CHAINS];
  int arrival [CHAINS];

  initial begin
    bit ok;
    int shifts;
    int failed;
    string bits;
    string came;

    read_chains(ok);
    if (!ok) $finish;
    longest = 0;
    flip_flops = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      flip_flops += length[chain];
      pattern[chain] = pattern_of(chain);
      differ[chain] = 0;
      first_differ[chain] = -1;
      arrival[chain] = -1;
    end

    // Every chain is filled from its X start before the pattern goes in, and then read from the first bit of
    // the fill that the flush left in it to the last bit of the pattern.
    flush = longest + FLUSH_MARGIN;
    shifts = flush + longest + PATTERN_BITS;
    for (int shift = 0; shift < shifts; shift++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= flush && shift < flush + length[chain] + PATTERN_BITS) begin
          if (scan_out[chain] !== stream_bit(chain, shift - length[chain])) begin
            if (differ[chain] == 0) begin
              first_differ[chain] = shift - flush;
              first_read[chain] = scan_out[chain];
            end
            differ[chain]++;
          end
        end
        if (shift >= flush && arrival[chain] < 0 && scan_out[chain] === 1'b1) arrival[chain] = shift - flush;
        scan_in[chain] = stream_bit(chain, shift);
      end
      #(PERIOD / 4) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
    end

    // verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (differ[chain] == 0) begin
        $display("scan shift: chain %0d, %0d flip-flops: pass", chain, length[chain]);
      end else begin
        failed++;
        bits = $sformatf("%0d of %0d bits differ, the first at bit %0d (read %b, expected %b)", differ[chain],
                         length[chain] + PATTERN_BITS, first_differ[chain], first_read[chain],
                         stream_bit(chain, flush + first_differ[chain] - length[chain]));
        came = arrival[chain] < 0 ? "no" : $sformatf("%0d", arrival[chain]);
        $error("scan shift: chain %0d, %0d flip-flops: FAIL, %s; the pattern came out after %s shifts", chain,
               length[chain], bits, came);
      end
    end
    if (failed == 0) begin
      $display("scan shift: pass, %0d chains of %0d flip-flops in all, %0d shifts", CHAINS, flip_flops, shifts);
    end else begin
      $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule

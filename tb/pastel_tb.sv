// Self-checking top-level testbench of pastel_ppf
`timescale 1ns / 1ps

module pastel_tb;
  import pastel_pkg::*;

  localparam int MAX_COMMANDS = 1 << 16;
  localparam int MAX_EXPECTED = 1 << 19;
  localparam int RING = 4096;
  localparam int AHB_RING = 512;
  localparam int MAX_FIRES = 1 << 14;
  localparam int MAX_FAILURES = 20;
  localparam int FIRST_BLOCK_WORD = BEAT_WORDS;
  localparam int EFFECTIVE_LANES = LANES < 8 ? LANES : 8;
  // the core runs on for at most 3 rx_clk and 4 core_clk cycles after core_rst_n falls
  localparam int CORE_ENTRY_CYCLES = 10;
  // minimum reset lengths in core_clk cycles: 2 hclk and 16 rx_clk cycles, rounded up
  localparam int AHB_RESET_CORE_CYCLES = 5;
  localparam int RX_RESET_CORE_CYCLES = 22;
  localparam int RESET_ALL_STAGGER = 6;
  // a core reset this old is seen on the hclk side, and an update it cut short is dropped
  localparam int CORE_RESET_SEEN_CYCLES = 24;
  localparam int SCAN_ENTRY_CYCLES = 40;
  // in scan mode rcv_ready must be high two scan_clk cycles after the resets lost their effect
  localparam int SCAN_READY_EDGES = 2;
  localparam logic [31:0] BLOCK_TAG = 32'hB10C_0000;
  localparam logic [31:0] END_TAG = 32'hE0F0_E0F0;

  // command codes, as tests/cases/generate.py writes them
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_FIRE = 8'h01;
  localparam logic [7:0] OP_REC = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h03;
  localparam logic [7:0] OP_READ = 8'h04;
  localparam logic [7:0] OP_AHB_SYNC = 8'h05;
  localparam logic [7:0] OP_TREADY = 8'h06;
  localparam logic [7:0] OP_SYNC_BLOCKS = 8'h07;
  localparam logic [7:0] OP_SYNC_STARTED = 8'h08;
  localparam logic [7:0] OP_SYNC_FLUSH = 8'h09;
  localparam logic [7:0] OP_SYNC_QUEUES = 8'h0A;
  localparam logic [7:0] OP_RESET_CORE = 8'h0B;
  localparam logic [7:0] OP_RESET_RX = 8'h0C;
  localparam logic [7:0] OP_RESET_AHB = 8'h0D;
  localparam logic [7:0] OP_RESET_ALL = 8'h0E;
  localparam logic [7:0] OP_LENIENT = 8'h0F;
  localparam logic [7:0] OP_RATE_CHECK = 8'h10;
  localparam logic [7:0] OP_CHECK_PORTS = 8'h11;
  localparam logic [7:0] OP_WAVE = 8'h12;
  localparam logic [7:0] OP_EXPECT_SEEN = 8'h13;
  localparam logic [7:0] OP_LANES = 8'h14;
  localparam logic [7:0] OP_LABEL = 8'h15;
  localparam logic [7:0] OP_BOUNDS = 8'h16;
  localparam logic [7:0] OP_SCAN = 8'h17;
  localparam logic [7:0] OP_EXPECT_STATUS = 8'h18;
  localparam logic [7:0] OP_FIRE_REPEAT = 8'h19;
  localparam logic [7:0] OP_REC_REPEAT = 8'h1A;

  // things a run can be required to have seen
  localparam int SEEN_STRADDLE = 0;
  localparam int SEEN_OFFSET_PADDING = 1;
  localparam int SEEN_FLUSH = 2;
  localparam int SEEN_BLOCK_STALL = 3;
  localparam int SEEN_PORT_BACKPRESSURE = 4;
  localparam int SEEN_AHB_WAIT = 5;
  localparam int SEEN_AHB_ERROR = 6;
  localparam int SEEN_FORCED = 7;
  localparam int SEEN_TIMED_OUT = 8;
  localparam int SEEN_MISSING = 9;
  localparam int SEEN_WAVE_VALID = 10;
  localparam int SEEN_SCAN = 13;
  localparam int SEEN_RESET_WRITES = 14;

  // expected block flags
  localparam int FLAG_MEASURE_ROW = 0;
  localparam int FLAG_MEASURE_FULL = 1;
  localparam int FLAG_TIMED_LOW = 2;
  localparam int FLAG_TIMED_HIGH = 3;
  localparam int FLAG_SUSTAIN_ROW = 4;
  localparam int FLAG_SUSTAIN_FULL = 5;

  // clocks
  real core_period;
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 9.259;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end
  initial forever #6.25 rx_clk = ~rx_clk;
  initial forever #10 hclk = ~hclk;
  initial forever #20 scan_clk = ~scan_clk;

  // design ports
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [575:0] rcv_data = '0;
  logic [11:0] rcv_valid = '0;
  wire [11:0] rcv_ready;
  logic fire_valid = 1'b0;
  logic [11:0] fire_seq = '0;
  logic [63:0] fire_time = '0;
  logic [15:0] fire_azimuth = '0;
  wire [255:0] st_tdata;
  wire st_tvalid;
  wire st_tlast;
  logic st_tready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  logic [127:0] wave_in_data = '0;
  logic wave_in_valid = 1'b0;
  wire [127:0] wave_out_data;
  wire wave_out_valid;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  // The bus HREADY comes from the slave in the data phase: this one, or another that the bench
  // stands in for with its own wait states.
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  pastel_ppf dut (
    .rcv_data(rcv_data),
    .rcv_valid(rcv_valid),
    .rcv_ready(rcv_ready),
    .fire_valid(fire_valid),
    .fire_seq(fire_seq),
    .fire_time(fire_time),
    .fire_azimuth(fire_azimuth),
    .st_tdata(st_tdata),
    .st_tvalid(st_tvalid),
    .st_tlast(st_tlast),
    .st_tready(st_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .wave_in_data(wave_in_data),
    .wave_in_valid(wave_in_valid),
    .wave_out_data(wave_out_data),
    .wave_out_valid(wave_out_valid),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_clk(scan_clk)
  );

  // failures

  int failures = 0;
  longint core_cycle = 0;
  longint hclk_cycle = 0;
  bit run_over = 1'b0;

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_FAILURES) $display("BENCH FAIL cycle %0d: %s", core_cycle, text);
  endfunction

  // control outputs known at every edge once the resets have acted (the four-state simulator can see X)
  always @(posedge core_clk)
    if (judging && !scan_active && $isunknown({st_tvalid, st_tlast, wave_out_valid}))
      fail($sformatf("a control output is unknown: st_tvalid %b st_tlast %b wave_out_valid %b",
                     st_tvalid, st_tlast, wave_out_valid));

  always @(posedge rx_clk)
    if (judging && !scan_active && $isunknown(rcv_ready))
      fail($sformatf("rcv_ready %h is unknown", rcv_ready));

  always @(posedge hclk)
    if (judging && !scan_active && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b are unknown", ahb_hreadyout, ahb_hresp));

  // random values for idle buses, the same in every simulator
  logic [63:0] noise_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 7;
    noise_state ^= noise_state << 17;
    return noise_state;
  endfunction

  // case files

  logic [127:0] commands [MAX_COMMANDS];
  logic [31:0] expected [MAX_EXPECTED];
  string test;

  // bench state shared by the processes
  bit judging = 1'b0;
  bit ended = 1'b0;
  bit core_started = 1'b0;
  bit lenient = 1'b0;
  logic [15:0] late_bound = '0;
  logic [15:0] drop_bound = '0;
  longint watchdog = 64'd3_000_000;
  logic [15:0] seen = '0;
  logic [15:0] seen_required = '0;
  int stall_threshold = 0;
  logic [11:0] rate_mask = '0;
  logic [7:0] tready_duty = 8'd255;
  logic [1:0] wave_mode = 2'd1;
  int lanes_expected = -1;
  longint fire_cycle [MAX_FIRES];
  int fire_count = 0;

  // receiver ports

  logic [55:0] ring [PORTS][RING];
  int ring_head [PORTS];
  int ring_tail [PORTS];
  int burst_left [PORTS];
  logic [47:0] burst_record [PORTS];
  int gap_left [PORTS];
  bit gap_loaded [PORTS];
  bit rx_drop = 1'b0;
  longint accepted [PORTS];
  logic [11:0] ready_after_edge = '0;
  int rx_edges_since_core_fall = 0;
  int rx_edges_since_release = 0;
  logic [11:0] ready_rose = '0;
  int rx_edges_since_rx_rise = 0;
  int core_edges_since_release = 0;
  realtime rx_side_time = 0.0;
  realtime core_side_time = 0.0;
  int rx_edges_after_left = 0;
  bit scan_active = 1'b0;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      ring_head[port] = 0;
      ring_tail[port] = 0;
      burst_left[port] = 0;
      burst_record[port] = '0;
      gap_left[port] = 0;
      gap_loaded[port] = 1'b0;
      accepted[port] = 0;
    end
  end

  function automatic bit ring_empty(int port);
    return ring_head[port] == ring_tail[port];
  endfunction

  function automatic bit ring_full(int port);
    return ((ring_tail[port] + 1) % RING) == ring_head[port];
  endfunction

  function automatic void push_record(int port, logic [7:0] gap, logic [47:0] record);
    if (ring_full(port)) begin
      fail($sformatf("bench queue of port %0d overflows", port));
      return;
    end
    if (burst_left[port] > 0) begin
      fail($sformatf("a record of port %0d is queued ahead of the rest of a burst", port));
      return;
    end
    ring[port][ring_tail[port]] = {gap, record};
    ring_tail[port] = (ring_tail[port] + 1) % RING;
  endfunction

  // a burst goes into the queue a record at a time, as fast as the port can take it
  function automatic void feed_burst(int port);
    if (burst_left[port] > 0 && !ring_full(port)) begin
      ring[port][ring_tail[port]] = {8'd0, burst_record[port]};
      ring_tail[port] = (ring_tail[port] + 1) % RING;
      burst_left[port]--;
    end
  endfunction

  function automatic void drop_queue(int port);
    ring_head[port] = ring_tail[port];
    burst_left[port] = 0;
    gap_loaded[port] = 1'b0;
  endfunction

  // records are taken at the rising edge, offered from the falling edge
  always @(posedge rx_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (rcv_valid[port] && rcv_ready[port] === 1'b1 && !ring_empty(port)) begin
        ring_head[port] = (ring_head[port] + 1) % RING;
        gap_loaded[port] = 1'b0;
        accepted[port]++;
      end else if (rcv_valid[port] && judging && core_rst_n && rx_rst_n) begin
        seen[SEEN_PORT_BACKPRESSURE] = 1'b1;
        if (rate_mask[port]) fail($sformatf("port %0d refuses a record with its FIFO drained", port));
      end
      // the receiver drops what it offers once the core reset has stopped the port
      if (!core_rst_n && rcv_ready[port] === 1'b0) drop_queue(port);
    end
    if (core_rst_n && rx_rst_n) rx_edges_since_release++;
    else rx_edges_since_release = 0;
    if (!core_rst_n) rx_edges_since_core_fall++;
    else rx_edges_since_core_fall = 0;
    // edges after both sides of the FIFOs have left reset, counting only those strictly later
    if (rx_rst_n) rx_edges_since_rx_rise++;
    else rx_edges_since_rx_rise = 0;
    if (rx_edges_since_rx_rise == 2) rx_side_time = $realtime;
    if (!(core_rst_n && rx_rst_n)) rx_edges_after_left = 0;
    else if (core_edges_since_release >= 3 && $realtime > core_side_time && $realtime > rx_side_time)
      rx_edges_after_left++;
    #0.1 ready_after_edge = rcv_ready;
  end

  always @(negedge rx_clk) begin
    logic [63:0] junk;
    for (int port = 0; port < PORTS; port++) begin
      if (rx_drop) drop_queue(port);
      feed_burst(port);
      if (!ring_empty(port) && !gap_loaded[port]) begin
        gap_left[port] = int'(ring[port][ring_head[port]][55:48]);
        gap_loaded[port] = 1'b1;
      end
      if (!ring_empty(port) && gap_left[port] == 0) begin
        rcv_valid[port] <= 1'b1;
        rcv_data[48 * port +: 48] <= ring[port][ring_head[port]][47:0];
      end else begin
        if (gap_left[port] > 0) gap_left[port]--;
        junk = noise();
        rcv_valid[port] <= 1'b0;
        rcv_data[48 * port +: 48] <= junk[47:0];
      end
    end
    rx_drop = 1'b0;
  end

  // rcv_ready is registered, so it changes at rx_clk edges or with rx_rst_n only
  always @(negedge rx_clk) begin
    if (judging && !scan_mode) begin
      if (rx_rst_n && rcv_ready !== ready_after_edge)
        fail($sformatf("rcv_ready changed between rx_clk edges: %h then %h", ready_after_edge, rcv_ready));
      if (!rx_rst_n && rcv_ready !== '0)
        fail($sformatf("rcv_ready %h while rx_rst_n is low", rcv_ready));
      if (!core_rst_n && rx_edges_since_core_fall >= 3 && rcv_ready !== '0)
        fail($sformatf("rcv_ready %h three rx_clk edges after core_rst_n fell", rcv_ready));
      if (rx_edges_since_release >= 1 && rx_edges_since_release <= 3 && rcv_ready !== '0)
        fail($sformatf("rcv_ready %h at rx_clk edge %0d after the resets ended", rcv_ready,
                       rx_edges_since_release));
      if (rx_edges_since_release >= 4 && rx_edges_since_release <= 8) ready_rose |= rcv_ready;
      if (rx_edges_since_release == 8 && ready_rose !== '1)
        fail($sformatf("rcv_ready %h has not risen 8 rx_clk edges after the resets ended", ready_rose));
      if (rx_edges_since_release == 0) ready_rose = '0;
      if (rx_edges_after_left >= 1 && rx_edges_after_left <= 3 && rcv_ready !== '0)
        fail($sformatf("rcv_ready %h at rx_clk edge %0d after both sides of the FIFOs left reset", rcv_ready,
                       rx_edges_after_left));
      if (rx_edges_after_left == 4 && rcv_ready !== '1)
        fail($sformatf("rcv_ready %h at the fourth rx_clk edge after both sides of the FIFOs left reset",
                       rcv_ready));
    end
  end

  always @(negedge rx_rst_n) begin
    #0.5;
    if (judging && scan_active && rcv_ready !== '1)
      fail($sformatf("rcv_ready %h falls with rx_rst_n in scan mode", rcv_ready));
    else if (judging && !scan_mode && rcv_ready !== '0)
      fail($sformatf("rcv_ready %h just after rx_rst_n fell", rcv_ready));
  end

  // firing port

  task automatic fire(logic [11:0] seq, logic [15:0] azimuth, logic [63:0] time_stamp);
    fire_seq = seq;
    fire_azimuth = azimuth;
    fire_time = time_stamp;
    fire_valid = 1'b1;
    if (fire_count < MAX_FIRES) fire_cycle[fire_count] = core_cycle + 1;
    fire_count++;
    @(negedge core_clk);
    fire_valid = 1'b0;
    {fire_seq, fire_azimuth} = noise();
    fire_time = noise();
  endtask

  // AHB-Lite master

  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic error;
    logic expect_wait;
    logic unselected;
    logic busy;
    logic [7:0] other_waits;
    logic either;
  } transfer_t;

  transfer_t ahb_queue [AHB_RING];
  int ahb_head = 0;
  int ahb_tail = 0;
  bit address_active = 1'b0;
  // hclk edges since core_rst_n fell, and how many whole hclk cycles after the fall the address phase of
  // the data phase now began
  int core_fall_edges = 0;
  int data_after_fall = -1;
  logic [8:1] reset_write_offsets = '0;
  transfer_t address_phase;
  bit data_active = 1'b0;
  transfer_t data_phase;
  int data_waits = 0;
  longint update_window_until = 0;
  int reset_request = 0;
  int reset_length = 0;
  bit follow_active = 1'b0;
  transfer_t follow_transfer;
  logic [15:0] flush_register = 16'd512;
  longint flush_stable_from = 0;

  function automatic bit ahb_idle();
    return ahb_head == ahb_tail && !address_active && !data_active && reset_request == 0;
  endfunction

  function automatic bit register_writable(logic [11:0] address);
    return address == 12'h010 || address == 12'h014 || address == 12'h018 || address == 12'h01C
           || (address >= 12'h080 && address <= 12'h0FC && address[1:0] == 2'b00);
  endfunction

  function automatic void queue_transfer(transfer_t transfer);
    if (((ahb_tail + 1) % AHB_RING) == ahb_head) begin
      fail("AHB queue overflows");
      return;
    end
    ahb_queue[ahb_tail] = transfer;
    ahb_tail = (ahb_tail + 1) % AHB_RING;
  endfunction

  function automatic string after_fall();
    if (data_after_fall < 0) return "";
    return $sformatf(", its address phase %0d hclk cycles after core_rst_n fell", data_after_fall);
  endfunction

  function automatic void finish_transfer(transfer_t transfer, int waits);
    if (!transfer.write && !transfer.error) begin
      // a counter copy that may not have arrived yet reads as 0 or as the value, nothing between
      if (transfer.either) begin
        if ($isunknown(ahb_hrdata) || (ahb_hrdata != transfer.low && ahb_hrdata != transfer.high))
          fail($sformatf("read of 0x%03h gives 0x%08h, expected 0x%08h or 0x%08h", transfer.address,
                         ahb_hrdata, transfer.low, transfer.high));
      end else if ($isunknown(ahb_hrdata) || ahb_hrdata < transfer.low || ahb_hrdata > transfer.high) begin
        fail($sformatf("read of 0x%03h gives 0x%08h, expected 0x%08h to 0x%08h", transfer.address,
                       ahb_hrdata, transfer.low, transfer.high));
      end
    end
    if (transfer.write && transfer.expect_wait && waits == 0)
      fail($sformatf("write of 0x%03h during an update got no wait state", transfer.address));
    if (waits > 0 && !transfer.error) seen[SEEN_AHB_WAIT] = 1'b1;
    if (transfer.write && !transfer.error && transfer.size == 3'd2 && register_writable(transfer.address)) begin
      update_window_until = hclk_cycle + 20;
      if (transfer.address == 12'h014) begin
        flush_register = transfer.data[15:0];
        flush_stable_from = core_cycle + 200;
      end
    end
  endfunction

  task automatic drive_address(transfer_t transfer);
    ahb_hsel <= !transfer.unselected;
    ahb_htrans <= transfer.busy ? 2'b01 : 2'b10;
    ahb_haddr <= transfer.address;
    ahb_hwrite <= transfer.write;
    ahb_hsize <= transfer.size;
  endtask

  task automatic drive_idle();
    logic [63:0] junk;
    junk = noise();
    ahb_hsel <= junk[0];
    ahb_htrans <= 2'b00;
    ahb_haddr <= junk[12:1];
    ahb_hwrite <= junk[13];
    ahb_hsize <= 3'd2;
  endtask

  function automatic void default_registers();
    flush_register = 16'd512;
    flush_stable_from = core_cycle + 200;
    update_window_until = hclk_cycle + 20;
  endfunction

  // responses are sampled at the rising edge
  always @(posedge hclk) begin
    logic bus_ready;
    bus_ready = ahb_hready;
    hclk_cycle++;
    if (!core_rst_n && !scan_active) core_fall_edges++;
    else core_fall_edges = 0;
    if (judging && hresetn && !scan_active) begin
      if (data_active && !data_phase.unselected && !data_phase.busy) begin
        if (data_phase.error) begin
          if (data_waits == 0) begin
            if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1)
              fail($sformatf("transfer to 0x%03h size %0d: first ERROR cycle shows hreadyout %b hresp %b",
                             data_phase.address, data_phase.size, ahb_hreadyout, ahb_hresp));
            data_waits = 1;
            if (ahb_hreadyout === 1'b1) data_active = 1'b0;
          end else begin
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
              fail($sformatf("transfer to 0x%03h: second ERROR cycle shows hreadyout %b hresp %b",
                             data_phase.address, ahb_hreadyout, ahb_hresp));
            seen[SEEN_AHB_ERROR] = 1'b1;
            data_active = 1'b0;
          end
        end else begin
          if (ahb_hresp !== 1'b0)
            fail($sformatf("transfer to 0x%03h gives hresp %b", data_phase.address, ahb_hresp));
          if (ahb_hreadyout === 1'b1) begin
            finish_transfer(data_phase, data_waits);
            data_active = 1'b0;
          end else begin
            if (!data_phase.write)
              fail($sformatf("read of 0x%03h gets a wait state", data_phase.address));
            else if (!register_writable(data_phase.address))
              fail($sformatf("write to read-only register 0x%03h gets a wait state", data_phase.address));
            else if (!core_rst_n && core_low_cycles >= CORE_RESET_SEEN_CYCLES)
              fail($sformatf("write of 0x%03h waits while the core is in reset%s", data_phase.address,
                             after_fall()));
            else if (data_waits == 0 && hclk_cycle > update_window_until + 1)
              fail($sformatf("write of 0x%03h gets a wait state with no update on its way%s",
                             data_phase.address, after_fall()));
            data_waits++;
            if (data_waits > 40) begin
              fail($sformatf("write of 0x%03h waits for more than 40 cycles", data_phase.address));
              data_active = 1'b0;
            end
          end
        end
      end else if (data_active && data_phase.unselected) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b while another slave has the data phase", ahb_hreadyout,
                         ahb_hresp));
        if (bus_ready === 1'b1) data_active = 1'b0;
        else data_waits++;
      end else begin
        data_active = 1'b0;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("idle bus shows hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
      if (address_active && bus_ready === 1'b1 && !data_active) begin
        data_phase = address_phase;
        data_active = 1'b1;
        data_waits = 0;
        address_active = 1'b0;
        data_after_fall = core_fall_edges - 1;
        if (data_after_fall >= 0 && data_phase.write && !data_phase.unselected && !data_phase.busy
            && data_phase.size == 3'd2 && register_writable(data_phase.address)) begin
          $display("write of 0x%03h has its address phase %0d hclk cycles after core_rst_n fell",
                   data_phase.address, data_after_fall);
          if (data_after_fall >= 1 && data_after_fall <= 8) reset_write_offsets[data_after_fall] = 1'b1;
          if (reset_write_offsets == '1) seen[SEEN_RESET_WRITES] = 1'b1;
        end
      end
    end else begin
      address_active = 1'b0;
      data_active = 1'b0;
    end
  end

  // requests and write data are driven from the falling edge
  always @(negedge hclk) begin
    logic [63:0] junk;
    if (reset_request == 1) begin
      hresetn <= 1'b0;
      drive_idle();
      default_registers();
      repeat (reset_length) @(negedge hclk);
      hresetn <= 1'b1;
      default_registers();
      if (follow_active) begin
        address_phase = follow_transfer;
        address_active = 1'b1;
        follow_active = 1'b0;
      end
      reset_request = 0;
    end else if (reset_request == 2) begin
      hresetn <= 1'b0;
      default_registers();
    end else if (reset_request == 3) begin
      hresetn <= 1'b1;
      default_registers();
      reset_request = 0;
    end
    if (hresetn && !address_active && ahb_head != ahb_tail && reset_request == 0) begin
      address_phase = ahb_queue[ahb_head];
      ahb_head = (ahb_head + 1) % AHB_RING;
      address_active = 1'b1;
    end
    if (address_active) drive_address(address_phase);
    else drive_idle();
    other_phase <= data_active && data_phase.unselected;
    other_ready <= !(data_active && data_phase.unselected && data_waits < int'(data_phase.other_waits));
    junk = noise();
    if (data_active && data_phase.write) ahb_hwdata <= data_phase.data;
    else ahb_hwdata <= junk[31:0];
  end

  // stream, ready and pass-through inputs change at the falling edge

  always @(negedge core_clk) begin
    logic [63:0] junk;
    junk = noise();
    if (tready_duty == 8'd255) st_tready <= 1'b1;
    else if (tready_duty == 8'd0) st_tready <= 1'b0;
    else st_tready <= junk[7:0] < tready_duty;
    if (wave_mode != 2'd0 && !scan_active) begin
      wave_in_data <= {noise(), junk};
      wave_in_valid <= wave_mode == 2'd1 ? junk[40] : 1'b0;
    end
  end

  // stream parser

  bit payload_open = 1'b0;
  int payload_position = 0;
  logic [31:0] payload_crc = 32'hFFFF_FFFF;
  longint payload_number = 0;
  longint payloads_started = 0;
  int offset_reported = 0;
  bit offset_pending = 1'b0;
  bit padding = 1'b0;
  logic [15:0] last_late = '0;
  logic [15:0] last_drop = '0;
  bit status_armed = 1'b0;
  logic [95:0] status_expected = '0;
  int status_checked = 0;
  longint block_number = 0;
  int strict_started = 0;
  int strict_done = 0;
  int expected_pointer = 0;
  longint beat_number = 0;
  longint last_beat_cycle = 0;
  longint last_block_word_cycle = -1000;
  longint ready_low_cycles = 0;
  int stall_run = 0;
  int longest_block_stall = 0;

  longint marker_cycle = 0;
  longint ready_low_at_last_beat = 0;
  bit core_reset_seen = 1'b0;
  int core_low_cycles = 0;
  int core_high_cycles = 0;

  // current block
  bit block_active = 1'b0;
  bit block_strict = 1'b0;
  int block_position = 0;
  int block_length = 0;
  int block_base = 0;
  logic [31:0] block_flags = '0;
  logic [31:0] block_words [HEADER_WORDS];
  logic [575:0] block_bitmap = '0;
  int point_index [576];
  int choice_offset [576];
  int block_end = 0;
  int point_count = 0;
  longint measure_first_cycle = -1;
  longint measure_last_cycle = 0;
  longint measure_first_beat = 0;
  longint measure_last_beat = 0;
  longint measure_ready_low = 0;

  // figures
  int row_commit_max = -1;
  int full_commit_max = -1;
  longint sustain_first [2];
  longint sustain_last [2];
  int sustain_blocks [2];
  int sustain_points [2];

  initial begin
    for (int kind = 0; kind < 2; kind++) begin
      sustain_first[kind] = 0;
      sustain_last[kind] = 0;
      sustain_blocks[kind] = 0;
      sustain_points[kind] = 0;
    end
  end

  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [31:0] word);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (crc[0] ^ word[bit_index]) crc = (crc >> 1) ^ 32'hEDB8_8320;
      else crc = crc >> 1;
    end
    return crc;
  endfunction

  function automatic int bitmap_index(int port, int row);
    return port * ROWS + row;
  endfunction

  function automatic logic [31:0] expect_word(int index);
    if (index < 0 || index >= MAX_EXPECTED) return END_TAG;
    return expected[index];
  endfunction

  function automatic void parser_reset();
    if (block_active && block_strict)
      fail($sformatf("block seq %0d is cut off by a core reset", block_words[3][11:0]));
    payload_open = 1'b0;
    payload_number = 0;
    block_number = 0;
    block_active = 1'b0;
    padding = 1'b0;
    offset_pending = 1'b0;
    last_late = '0;
    last_drop = '0;
  endfunction

  function automatic void start_block();
    block_active = 1'b1;
    block_strict = !lenient;
    block_position = 0;
    block_length = HEADER_WORDS;
    block_bitmap = '0;
    point_count = 0;
    measure_first_cycle = -1;
    if (block_strict) begin
      block_base = expected_pointer;
      if (expect_word(block_base) == END_TAG) begin
        fail("a block arrives after every expected block");
        block_strict = 1'b0;
      end else if (expect_word(block_base)[31:16] != BLOCK_TAG[31:16]) begin
        fail($sformatf("expected-block file is out of step at word %0d", block_base));
        block_strict = 1'b0;
      end else begin
        block_flags = expect_word(block_base);
        strict_started++;
        for (int kind = 0; kind < 2; kind++) begin
          if (block_flags[FLAG_SUSTAIN_ROW + kind]) begin
            if (sustain_blocks[kind] == 0) sustain_first[kind] = core_cycle;
            sustain_last[kind] = core_cycle;
            sustain_blocks[kind]++;
          end
        end
      end
    end
  endfunction

  function automatic void check_header();
    logic [31:0] count_word;
    logic [7:0] status;
    int count;
    logic [575:0] required;
    logic [575:0] possible;
    int possible_index;
    longint delay;
    int fire_index;
    for (int word = 0; word < 18; word++) block_bitmap[32 * word +: 32] = block_words[5 + word];
    count_word = block_words[4];
    status = count_word[31:24];
    count = int'(count_word[9:0]);
    if (count_word[23:10] != 0 || status[7:3] != 0)
      fail($sformatf("block seq %0d has reserved bits set in word 4: 0x%08h", block_words[3][11:0], count_word));
    if (block_words[3][15:12] != 0)
      fail($sformatf("block seq %0d has reserved bits set in word 3: 0x%08h", block_words[3][11:0],
                     block_words[3]));
    if (count != $countones(block_bitmap))
      fail($sformatf("block seq %0d counts %0d points and its bitmap %0d", block_words[3][11:0], count,
                     $countones(block_bitmap)));
    if (block_words[23] != block_number[31:0])
      fail($sformatf("block seq %0d has block count %0d, expected %0d", block_words[3][11:0], block_words[23],
                     block_number));
    if (status[0] && (block_words[1] != 0 || block_words[2] != 0 || block_words[3][31:16] != 0))
      fail($sformatf("block seq %0d without descriptor carries a timestamp or azimuth", block_words[3][11:0]));
    block_length = HEADER_WORDS + count;
    if (block_strict) begin
      if (status[0]) seen[SEEN_MISSING] = 1'b1;
      if (status[1]) seen[SEEN_TIMED_OUT] = 1'b1;
      if (status[2]) seen[SEEN_FORCED] = 1'b1;
      if (block_words[3][11:0] != expect_word(block_base + 1)[11:0])
        fail($sformatf("block seq %0d arrives, expected seq %0d", block_words[3][11:0],
                       expect_word(block_base + 1)[11:0]));
      if (!expect_word(block_base + 1)[16 + status[2:0]])
        fail($sformatf("block seq %0d has status %0d, allowed set 0x%02h", block_words[3][11:0], status,
                       expect_word(block_base + 1)[23:16]));
      if (block_words[1] != expect_word(block_base + 2) || block_words[2] != expect_word(block_base + 3))
        fail($sformatf("block seq %0d has timestamp 0x%08h%08h, expected 0x%08h%08h", block_words[3][11:0],
                       block_words[2], block_words[1], expect_word(block_base + 3), expect_word(block_base + 2)));
      if (block_words[3][31:16] != expect_word(block_base + 4)[15:0])
        fail($sformatf("block seq %0d has azimuth 0x%04h, expected 0x%04h", block_words[3][11:0],
                       block_words[3][31:16], expect_word(block_base + 4)[15:0]));
      for (int word = 0; word < 18; word++) begin
        required[32 * word +: 32] = expect_word(block_base + 8 + word);
        possible[32 * word +: 32] = expect_word(block_base + 26 + word);
      end
      if ((block_bitmap & required) != required)
        fail($sformatf("block seq %0d lacks %0d expected points", block_words[3][11:0],
                       $countones(required & ~block_bitmap)));
      if ((block_bitmap & ~possible) != '0)
        fail($sformatf("block seq %0d has %0d unexpected points, the first at bit %0d", block_words[3][11:0],
                       $countones(block_bitmap & ~possible), first_bit(block_bitmap & ~possible)));
      possible_index = 0;
      point_count = 0;
      for (int row = 0; row < ROWS; row++) begin
        for (int port = 0; port < PORTS; port++) begin
          if (block_bitmap[bitmap_index(port, row)]) begin
            point_index[point_count] = possible[bitmap_index(port, row)] ? possible_index : -1;
            point_count++;
          end
          if (possible[bitmap_index(port, row)]) possible_index++;
        end
      end
      if (possible_index != int'(expect_word(block_base + 44)))
        fail($sformatf("expected-block file has %0d points for seq %0d, its bitmap %0d",
                       expect_word(block_base + 44), block_words[3][11:0], possible_index));
      block_end = expected_end(block_base);
      // timeouts are measured from the firing to the block marker
      fire_index = int'(expect_word(block_base + 5));
      if (block_flags[FLAG_TIMED_LOW] && fire_index >= 0 && fire_index < MAX_FIRES && fire_index < fire_count) begin
        delay = marker_cycle - fire_cycle[fire_index];
        if (delay < longint'(expect_word(block_base + 6)))
          fail($sformatf("block seq %0d timed out %0d cycles after its firing, TIMEOUT is %0d",
                         block_words[3][11:0], delay, expect_word(block_base + 6)));
        if (block_flags[FLAG_TIMED_HIGH] && delay > longint'(expect_word(block_base + 7)))
          fail($sformatf("block seq %0d timed out only %0d cycles after its firing, TIMEOUT is %0d",
                         block_words[3][11:0], delay, expect_word(block_base + 6)));
      end
    end
  endfunction

  function automatic int first_bit(logic [575:0] value);
    for (int index = 0; index < 576; index++)
      if (value[index]) return index;
    return -1;
  endfunction

  function automatic void end_block();
    int commit;
    longint beats;
    int kind;
    block_active = 1'b0;
    block_number++;
    if (!block_strict) return;
    strict_done++;
    expected_pointer = block_end;
    for (int kind = 0; kind < 2; kind++)
      if (block_flags[FLAG_SUSTAIN_ROW + kind]) sustain_points[kind] += point_count;
    if (block_flags[FLAG_MEASURE_ROW] || block_flags[FLAG_MEASURE_FULL]) begin
      if (measure_first_cycle < 0) begin
        fail("a measured block has no points");
      end else begin
        beats = measure_last_beat - measure_first_beat + 1;
        commit = int'(measure_last_cycle - measure_first_cycle + 1) - int'((8 * beats - point_count) / 8);
        if (ready_low_cycles != measure_ready_low)
          fail("st_tready fell while a block was measured");
        if (block_flags[FLAG_MEASURE_ROW] && commit > row_commit_max) row_commit_max = commit;
        if (block_flags[FLAG_MEASURE_FULL] && commit > full_commit_max) full_commit_max = commit;
        $display("block seq %0d of %0d points commits in %0d cycles", block_words[3][11:0], point_count, commit);
      end
    end
  endfunction

  // Each possible point has a count and then that many words it may take, so the offsets are found by
  // walking the block's entry.
  function automatic int expected_end(int base);
    int offset = base + 45;
    int count = int'(expect_word(base + 44));
    for (int choice = 0; choice < count && choice < 576; choice++) begin
      choice_offset[choice] = offset;
      if (expect_word(offset) < 1 || expect_word(offset) > 8) begin
        fail($sformatf("expected-block file is out of step at word %0d", offset));
        return base + 45;
      end
      offset += 1 + int'(expect_word(offset));
    end
    return offset;
  endfunction

  function automatic bit point_allowed(int choice, logic [31:0] word);
    for (int other = 0; other < int'(expect_word(choice_offset[choice])); other++)
      if (word == expect_word(choice_offset[choice] + 1 + other)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void block_word(logic [31:0] word);
    int index;
    int choice;
    string alternatives;
    last_block_word_cycle = core_cycle;
    if (block_position < HEADER_WORDS) begin
      block_words[block_position] = word;
      if (block_position == 0) marker_cycle = core_cycle;
      if (block_position == HEADER_WORDS - 1) check_header();
    end else begin
      index = block_position - HEADER_WORDS;
      if (block_strict) begin
        if (measure_first_cycle < 0) begin
          measure_first_cycle = core_cycle;
          measure_first_beat = beat_number;
          measure_ready_low = ready_low_cycles;
        end
        measure_last_cycle = core_cycle;
        measure_last_beat = beat_number;
        choice = point_index[index];
        if (choice >= 0 && !point_allowed(choice, word)) begin
          alternatives = "";
          for (int other = 1; other < int'(expect_word(choice_offset[choice])); other++)
            alternatives = {alternatives, $sformatf(" or 0x%08h", expect_word(choice_offset[choice] + 1 + other))};
          fail($sformatf("block seq %0d point %0d is 0x%08h, expected 0x%08h%s", block_words[3][11:0], index,
                         word, expect_word(choice_offset[choice] + 1), alternatives));
        end
      end else if (word[1] || word[0]) begin
        fail($sformatf("point word 0x%08h has bits 1:0 set", word));
      end
    end
    block_position++;
    if (block_position == block_length) end_block();
  endfunction

  function automatic void payload_word(int position, logic [31:0] word);
    case (position)
      0: if (word != payload_number[31:0])
        fail($sformatf("payload count %0d, expected %0d", word, payload_number));
      1: begin
        if (word[31:16] != 0) fail($sformatf("payload offset word 0x%08h has bits 31:16 set", word));
        offset_reported = int'(word[15:0]);
        offset_pending = block_active;
        if (!block_active && offset_reported != FIRST_BLOCK_WORD)
          fail($sformatf("payload offset %0d, expected %0d", offset_reported, FIRST_BLOCK_WORD));
      end
      2: begin
        if (word[15:0] < last_late || word[31:16] < last_drop)
          fail($sformatf("payload status 0x%08h goes back from late %0d drops %0d", word, last_late, last_drop));
        if (!lenient && (word[15:0] > late_bound || word[31:16] > drop_bound))
          fail($sformatf("payload status 0x%08h is beyond late %0d drops %0d", word, late_bound, drop_bound));
        last_late = word[15:0];
        last_drop = word[31:16];
        if (status_armed && (word[15:0] < status_expected[95:80] || word[15:0] > status_expected[79:64]
                             || word[31:16] < status_expected[63:48] || word[31:16] > status_expected[47:32]))
          fail($sformatf("payload %0d has LATE_COUNT %0d and FIRE_DROP_COUNT %0d, expected %0d to %0d and %0d to %0d",
                         payload_number, word[15:0], word[31:16], status_expected[95:80], status_expected[79:64],
                         status_expected[63:48], status_expected[47:32]));
      end
      3: begin
        if (word != 0) fail($sformatf("payload word 3 is 0x%08h with no invalid point sent", word));
        if (status_armed && (word[15:0] < status_expected[31:16] || word[15:0] > status_expected[15:0]))
          fail($sformatf("payload %0d has INVALID_COUNT %0d, expected %0d to %0d", payload_number, word[15:0],
                         status_expected[31:16], status_expected[15:0]));
        if (status_armed) status_checked++;
        status_armed = 1'b0;
      end
      default: if (word != 0) fail($sformatf("payload header word %0d is 0x%08h", position, word));
    endcase
  endfunction

  function automatic void stream_word(logic [31:0] word);
    if (payload_position < FIRST_BLOCK_WORD) begin
      payload_word(payload_position, word);
    end else if (payload_position < PAYLOAD_WORDS - 1) begin
      if (padding) begin
        if (word != PAD_WORD) fail($sformatf("padding word %0d is 0x%08h", payload_position, word));
      end else if (block_active) begin
        block_word(word);
        if (!block_active && offset_pending) begin
          if (offset_reported != payload_position + 1)
            fail($sformatf("payload offset %0d, but the block from the previous payload ends before word %0d",
                           offset_reported, payload_position + 1));
          offset_pending = 1'b0;
        end
      end else if (word == BLOCK_MARKER) begin
        start_block();
        block_word(word);
      end else if (word == PAD_WORD) begin
        padding = 1'b1;
        seen[SEEN_FLUSH] = 1'b1;
        if (payload_position == offset_reported && payload_position != FIRST_BLOCK_WORD)
          seen[SEEN_OFFSET_PADDING] = 1'b1;
      end else begin
        fail($sformatf("word %0d of a payload is 0x%08h, neither a block marker nor padding", payload_position,
                       word));
        padding = 1'b1;
      end
      if (payload_position == PAYLOAD_WORDS - 2 && block_active) seen[SEEN_STRADDLE] = 1'b1;
    end else begin
      if (word != ~payload_crc)
        fail($sformatf("payload %0d has CRC 0x%08h, expected 0x%08h", payload_number, word, ~payload_crc));
    end
    if (payload_position < PAYLOAD_WORDS - 1) payload_crc = crc_word(payload_crc, word);
    payload_position++;
  endfunction

  function automatic void stream_beat(logic [255:0] data, logic last);
    bit padding_before;
    if (!payload_open) begin
      payload_open = 1'b1;
      payload_position = 0;
      payload_crc = 32'hFFFF_FFFF;
      padding = 1'b0;
      payloads_started++;
    end
    padding_before = padding;
    for (int word = 0; word < BEAT_WORDS; word++) stream_word(data[32 * word +: 32]);
    // a flush comes only after FLUSH_CYCLES with nothing to send
    if (padding && !padding_before && !lenient && core_cycle > flush_stable_from
        && ready_low_cycles == ready_low_at_last_beat && core_cycle - last_beat_cycle < longint'(flush_register) - 4)
      fail($sformatf("payload padded %0d cycles after the previous beat, FLUSH_CYCLES is %0d",
                     core_cycle - last_beat_cycle, flush_register));
    if (last !== (payload_position == PAYLOAD_WORDS))
      fail($sformatf("st_tlast is %b on beat %0d of a payload", last, payload_position / BEAT_WORDS - 1));
    if (payload_position == PAYLOAD_WORDS) begin
      payload_open = 1'b0;
      payload_number++;
      if (offset_pending) fail("payload ends with its offset unchecked");
    end
    beat_number++;
    last_beat_cycle = core_cycle;
    ready_low_at_last_beat = ready_low_cycles;
  endfunction

  // pass-through bus: two core_clk cycles, valid held low across a core reset
  logic [127:0] wave_data_1 = '0;
  logic [127:0] wave_data_2 = '0;
  logic wave_valid_1 = 1'b0;
  logic wave_valid_2 = 1'b0;
  int wave_samples = 0;

  function automatic void check_wave();
    if (judging && wave_samples >= 2) begin
      if (wave_out_data !== wave_data_2) fail("wave_out_data is not wave_in_data of two cycles before");
      if (!core_rst_n) begin
        if (core_low_cycles >= CORE_ENTRY_CYCLES && wave_out_valid !== 1'b0)
          fail("wave_out_valid is set during a core reset");
        else if (core_low_cycles < CORE_ENTRY_CYCLES && wave_out_valid !== 1'b0 && wave_out_valid !== wave_valid_2)
          fail("wave_out_valid is neither 0 nor its input of two cycles before");
      end else if (core_high_cycles <= 4) begin
        if (wave_out_valid !== 1'b0) fail($sformatf("wave_out_valid is set at edge %0d after the core reset",
                                                   core_high_cycles));
      end else if (wave_out_valid !== wave_valid_2) begin
        fail("wave_out_valid is not wave_in_valid of two cycles before");
      end
      if (wave_out_valid === 1'b1) seen[SEEN_WAVE_VALID] = 1'b1;
    end
    wave_data_2 = wave_data_1;
    wave_valid_2 = wave_valid_1;
    wave_data_1 = wave_in_data;
    wave_valid_1 = wave_in_valid;
    if (wave_samples < 2) wave_samples++;
  endfunction

  // scan mode
  // The clocks come from scan_clk, so the pass-through bus is driven and checked at its edges.
  int scan_edges = 0;
  int scan_samples = 0;
  logic [127:0] scan_data_1 = '0;
  logic [127:0] scan_data_2 = '0;
  logic scan_valid_1 = 1'b0;
  logic scan_valid_2 = 1'b0;

  always @(posedge scan_clk) begin
    if (scan_active) begin
      scan_edges++;
      if (scan_samples >= 2) begin
        if (wave_out_data !== scan_data_2)
          fail($sformatf("wave_out_data in scan mode is not wave_in_data of two scan_clk cycles before"));
        if (wave_out_valid !== scan_valid_2)
          fail($sformatf("wave_out_valid is %b in scan mode at scan_clk edge %0d, its input two cycles before %b",
                         wave_out_valid, scan_edges, scan_valid_2));
      end
      if (scan_edges > SCAN_READY_EDGES && rcv_ready !== '1)
        fail($sformatf("rcv_ready is %h in scan mode at scan_clk edge %0d", rcv_ready, scan_edges));
      if (st_tvalid !== 1'b0) fail($sformatf("st_tvalid is %b in scan mode with nothing to send", st_tvalid));
      if (hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("idle bus in scan mode shows hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      scan_data_2 = scan_data_1;
      scan_valid_2 = scan_valid_1;
      scan_data_1 = wave_in_data;
      scan_valid_1 = wave_in_valid;
      if (scan_samples < 2) scan_samples++;
    end
  end

  always @(negedge scan_clk) begin
    logic [63:0] junk;
    if (scan_active) begin
      junk = noise();
      wave_in_data <= {noise(), junk};
      wave_in_valid <= scan_edges < 3 ? 1'b1 : junk[40];
    end
  end

  // stream checks at every rising edge
  bit waiting_beat = 1'b0;
  logic [255:0] waiting_data;
  logic waiting_last;

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n && rx_rst_n) begin
      core_edges_since_release++;
      if (core_edges_since_release == 3) core_side_time = $realtime;
    end else begin
      core_edges_since_release = 0;
    end
    if (scan_active) begin
      core_low_cycles = 0;
      core_high_cycles = 0;
    end else if (!core_rst_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
    end else begin
      core_high_cycles++;
      core_low_cycles = 0;
      core_reset_seen = 1'b0;
      if (judging) core_started = 1'b1;
    end
    if (st_tready !== 1'b1) ready_low_cycles++;
    if (scan_active) wave_samples = 0;
    else check_wave();
    if (judging && !scan_active) begin
      // the core still runs for a few cycles after core_rst_n falls
      if (!core_rst_n && core_low_cycles >= CORE_ENTRY_CYCLES) begin
        if (st_tvalid !== 1'b0) fail($sformatf("st_tvalid is %b during a core reset", st_tvalid));
        if (!core_reset_seen) parser_reset();
        core_reset_seen = 1'b1;
        waiting_beat = 1'b0;
      end else if (core_started) begin
        if (waiting_beat && core_rst_n) begin
          if (st_tvalid !== 1'b1) fail("st_tvalid falls before its beat is taken");
          else if (st_tdata !== waiting_data || st_tlast !== waiting_last)
            fail("st_tdata or st_tlast changes while st_tready is low");
        end
        if ($isunknown(st_tvalid)) fail("st_tvalid is unknown");
        if (st_tvalid === 1'b1 && st_tready === 1'b1) begin
          if ($isunknown(st_tdata) || $isunknown(st_tlast)) fail("a beat carries unknown bits");
          stream_beat(st_tdata, st_tlast);
          stall_run = 0;
        end else if (st_tvalid === 1'b1 && block_active) begin
          stall_run++;
          if (stall_run > longest_block_stall) longest_block_stall = stall_run;
        end
        waiting_beat = st_tvalid === 1'b1 && st_tready !== 1'b1;
        waiting_data = st_tdata;
        waiting_last = st_tlast;
      end
      if (!scan_mode && scan_out !== '0) fail($sformatf("scan_out is %h in functional mode", scan_out));
    end
  end

  // watchdog
  always @(posedge core_clk) begin
    if (!run_over && core_cycle > watchdog) begin
      fail($sformatf("watchdog: the run has not ended after %0d cycles", core_cycle));
      finish_run();
    end
  end

  function automatic void finish_run();
    real rate;
    int points;
    string names [2] = '{"row", "full"};
    if (run_over) return;
    run_over = 1'b1;
    if (!ended) fail("the run stopped before its last command");
    if (expect_word(expected_pointer) != END_TAG)
      fail($sformatf("%0d expected blocks never arrived, the next is seq %0d", count_left(),
                     expect_word(expected_pointer + 1)[11:0]));
    if (block_active) fail("the run ends inside a block");
    if (status_armed) fail("no payload came to show the expected counters");
    if (stall_threshold > 0 && longest_block_stall >= stall_threshold) seen[SEEN_BLOCK_STALL] = 1'b1;
    if ((seen & seen_required) != seen_required)
      fail($sformatf("the run did not see all it must: 0x%04h of 0x%04h", seen & seen_required, seen_required));
    if (row_commit_max >= 0) $display("FIGURE row_slot_cycles %0d", row_commit_max);
    if (full_commit_max >= 0) $display("FIGURE full_slot_cycles %0d", full_commit_max);
    if (row_commit_max >= 0 || full_commit_max >= 0) $display("FIGURE lanes %0d", LANES);
    if (row_commit_max > ROWS)
      fail($sformatf("a block of %0d points a row commits in %0d cycles, more than one row a cycle",
                     EFFECTIVE_LANES, row_commit_max));
    if (full_commit_max > (PORTS * ROWS + EFFECTIVE_LANES - 1) / EFFECTIVE_LANES)
      fail($sformatf("a block of 576 points commits in %0d cycles, more than %0d", full_commit_max,
                     (PORTS * ROWS + EFFECTIVE_LANES - 1) / EFFECTIVE_LANES));
    for (int kind = 0; kind < 2; kind++) begin
      if (sustain_blocks[kind] > 1) begin
        rate = real'(sustain_last[kind] - sustain_first[kind]) / real'(sustain_blocks[kind] - 1);
        points = sustain_points[kind] / sustain_blocks[kind];
        $display("sustained rate %0.1f cycles a block over %0d back-to-back %s blocks of %0d points",
                 rate, sustain_blocks[kind], names[kind], points);
        $display("FIGURE sustained_%s_cycles %0d", names[kind], int'(rate));
      end
    end
    $display("run %s: %0d blocks, %0d payloads, %0d core_clk cycles", test, strict_done, payloads_started,
             core_cycle);
    if (status_checked > 0) $display("%0d payload headers checked against the model's counters", status_checked);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  endfunction

  function automatic int count_left();
    int pointer = expected_pointer;
    int count = 0;
    while (expect_word(pointer) != END_TAG && expect_word(pointer)[31:16] == BLOCK_TAG[31:16] && count < 100000) begin
      pointer = expected_end(pointer);
      count++;
    end
    return count;
  endfunction

  // commands

  task automatic run_commands();
    logic [127:0] command;
    logic [7:0] op;
    int delay;
    int limit;
    int waited;
    transfer_t transfer;
    for (int index = 0; index < MAX_COMMANDS && !run_over; index++) begin
      command = commands[index];
      if ($isunknown(command)) begin
        fail($sformatf("command %0d of tests/cases/%s is unreadable", index, test));
        return;
      end
      op = command[127:120];
      delay = int'(command[119:100]);
      repeat (delay) @(negedge core_clk);
      limit = int'(command[63:32]);
      waited = 0;
      case (op)
        OP_END: begin
          ended = 1'b1;
          return;
        end
        OP_FIRE: fire(command[91:80], command[79:64], command[63:0]);
        OP_REC: push_record(int'(command[99:96]), command[95:88], command[47:0]);
        OP_FIRE_REPEAT:
          for (int count = 0; count < int'(command[31:0]) && !run_over; count++) begin
            logic [63:0] junk;
            junk = noise();
            fire(command[91:80], junk[15:0], noise());
          end
        OP_REC_REPEAT: begin
          if (burst_left[command[99:96]] > 0)
            fail($sformatf("command %0d starts a burst on port %0d before the last has been queued", index,
                           command[99:96]));
          burst_record[command[99:96]] = command[47:0];
          burst_left[command[99:96]] = int'(command[63:48]);
        end
        OP_EXPECT_STATUS: begin
          if (payload_open || status_armed)
            fail($sformatf("command %0d expects the counters of the next payload while one is open", index));
          status_expected = command[95:0];
          status_armed = 1'b1;
        end
        OP_WRITE, OP_READ: begin
          transfer.write = op == OP_WRITE;
          transfer.address = command[91:80];
          transfer.size = command[79:77];
          transfer.data = command[63:32];
          transfer.low = command[63:32];
          transfer.high = command[31:0];
          transfer.error = command[97];
          transfer.expect_wait = op == OP_WRITE && command[98];
          transfer.unselected = op == OP_WRITE && command[96];
          transfer.busy = op == OP_WRITE && command[95];
          transfer.other_waits = op == OP_WRITE ? command[71:64] : 8'd0;
          transfer.either = op == OP_READ && command[98];
          queue_transfer(transfer);
          if (!command[99]) wait_ahb(index);
        end
        OP_AHB_SYNC: wait_ahb(index);
        OP_TREADY: tready_duty = command[7:0];
        OP_SYNC_BLOCKS: begin
          while (strict_done < int'(command[31:0]) && waited <= limit && !run_over) begin
            @(negedge core_clk);
            waited++;
          end
          if (waited > limit) abort($sformatf("command %0d waits for block %0d in vain", index, command[31:0]));
        end
        OP_SYNC_STARTED: begin
          while (strict_started < int'(command[31:0]) && waited <= limit && !run_over) begin
            @(negedge core_clk);
            waited++;
          end
          if (waited > limit) abort($sformatf("command %0d waits for block %0d to start in vain", index,
                                              command[31:0]));
        end
        OP_SYNC_FLUSH: begin
          while ((payload_open || st_tvalid !== 1'b0) && waited <= limit && !run_over) begin
            @(negedge core_clk);
            waited++;
          end
          if (waited > limit) abort($sformatf("command %0d waits for a payload to close in vain", index));
        end
        OP_SYNC_QUEUES: begin
          while (!queues_empty(command[11:0]) && waited <= limit && !run_over) begin
            @(negedge core_clk);
            waited++;
          end
          if (waited > limit) abort($sformatf("command %0d waits for the ports to take their records", index));
        end
        OP_RESET_CORE: begin
          // bits 17:16 choose a whole pulse, the assertion alone or the release alone
          if (command[17:16] != 2'd2) core_rst_n = 1'b0;
          if (command[17:16] == 2'd0) repeat (int'(command[15:0])) @(negedge core_clk);
          if (command[17:16] != 2'd1) begin
            core_rst_n = 1'b1;
            lenient = 1'b0;
            update_window_until = hclk_cycle + 45;
          end
        end
        OP_RESET_RX: begin
          rx_rst_n = 1'b0;
          rx_drop = 1'b1;
          for (int port = 0; port < PORTS; port++) drop_queue(port);
          repeat (int'(command[15:0])) @(negedge core_clk);
          @(negedge rx_clk);
          rx_rst_n = 1'b1;
          @(negedge core_clk);
        end
        OP_RESET_AHB: begin
          wait_ahb(index);
          follow_transfer.write = command[65:64] == 2'd2;
          follow_transfer.address = command[91:80];
          follow_transfer.size = 3'd2;
          follow_transfer.data = command[63:32];
          follow_transfer.low = command[63:32];
          follow_transfer.high = command[31:0];
          follow_transfer.error = 1'b0;
          follow_transfer.expect_wait = 1'b0;
          follow_transfer.unselected = 1'b0;
          follow_transfer.busy = 1'b0;
          follow_transfer.other_waits = 8'd0;
          follow_transfer.either = command[76];
          follow_active = command[65:64] != 2'd0;
          reset_length = int'(command[75:68]);
          reset_request = 1;
          while (reset_request != 0) @(negedge hclk);
          @(negedge core_clk);
          wait_ahb(index);
        end
        OP_RESET_ALL: reset_all(int'(command[15:0]), int'(command[17:16]));
        OP_SCAN: scan_test(int'(command[15:0]));
        OP_LENIENT: lenient = command[0];
        OP_RATE_CHECK: rate_mask = command[11:0];
        OP_CHECK_PORTS: begin
          for (int port = 0; port < PORTS; port++) begin
            if (command[port]) begin
              if (command[12] && (ring_empty(port) || rcv_ready[port] !== 1'b0))
                fail($sformatf("port %0d should refuse records behind one ahead of the window", port));
              if (!command[12] && !ring_empty(port))
                fail($sformatf("port %0d still holds %0d records", port,
                               (ring_tail[port] - ring_head[port] + RING) % RING));
            end
          end
        end
        OP_WAVE: wave_mode = command[1:0];
        OP_EXPECT_SEEN: begin
          seen_required = command[15:0];
          stall_threshold = int'(command[63:32]);
        end
        OP_LANES: begin
          if (int'(command[7:0]) != LANES)
            fail($sformatf("tests/cases was generated for %0d lanes, the design has %0d: run make cases",
                           command[7:0], LANES));
        end
        OP_LABEL: $display("phase %0d at cycle %0d", command[15:0], core_cycle);
        OP_BOUNDS: begin
          late_bound = command[15:0];
          drop_bound = command[31:16];
          watchdog = longint'(command[63:32]);
        end
        default: begin
          fail($sformatf("command %0d has unknown code 0x%02h", index, op));
          return;
        end
      endcase
    end
  endtask

  function automatic bit queues_empty(logic [11:0] mask);
    for (int port = 0; port < PORTS; port++)
      if (mask[port] && (!ring_empty(port) || burst_left[port] > 0 || rcv_valid[port])) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_ahb(int index);
    int waited = 0;
    while (!ahb_idle() && waited < 20000 && !run_over) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 20000) abort($sformatf("command %0d: the AHB transfers never finish", index));
    @(negedge core_clk);
  endtask

  // All three resets fall together. Each is released at its own minimum length, except the one
  // named last, which is released six cycles after the core reset would have been.
  task automatic reset_all(int length, int last);
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    rx_drop = 1'b1;
    for (int port = 0; port < PORTS; port++) drop_queue(port);
    reset_request = 2;
    for (int cycle = 1; cycle <= length + RESET_ALL_STAGGER; cycle++) begin
      @(negedge core_clk);
      if (cycle == AHB_RESET_CORE_CYCLES && last != 2) reset_request = 3;
      if (cycle == RX_RESET_CORE_CYCLES && last != 1) release_rx();
      if (cycle == length && last != 0) core_rst_n = 1'b1;
      if (cycle == length + RESET_ALL_STAGGER) begin
        if (last == 0) core_rst_n = 1'b1;
        if (last == 1) release_rx();
        if (last == 2) reset_request = 3;
      end
    end
    repeat (2) @(negedge core_clk);
    lenient = 1'b0;
    update_window_until = hclk_cycle + 45;
  endtask

  // Both resets are asserted in functional mode and held while scan_mode rises, so that only the
  // synchronizer bypass lets the core run again. They are then released and asserted in scan
  // mode, where they must have no effect. The way back is under all three resets, which the
  // next command releases.
  task automatic scan_test(int cycles);
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    rx_drop = 1'b1;
    for (int port = 0; port < PORTS; port++) drop_queue(port);
    repeat (SCAN_ENTRY_CYCLES) @(negedge core_clk);

    // capture mode, entered while scan_clk is low
    @(negedge scan_clk);
    scan_edges = 0;
    scan_samples = 0;
    scan_active = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b0;
    wave_in_data = {noise(), noise()};
    wave_in_valid = 1'b1;
    repeat (cycles) @(negedge scan_clk);

    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    repeat (cycles) @(negedge scan_clk);

    core_rst_n = 1'b0;
    repeat (2) @(negedge scan_clk);
    rx_rst_n = 1'b0;
    rx_drop = 1'b1;
    repeat (cycles) @(negedge scan_clk);
    if (scan_edges >= 3 * cycles && scan_samples == 2) seen[SEEN_SCAN] = 1'b1;

    // functional mode again, under all three resets
    reset_request = 2;
    repeat (2) @(negedge scan_clk);
    scan_mode = 1'b0;
    scan_active = 1'b0;
    wave_samples = 0;
    rx_edges_after_left = 0;
    @(negedge core_clk);
  endtask

  task automatic release_rx();
    fork
      begin
        @(negedge rx_clk);
        rx_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic abort(string text);
    fail(text);
    finish_run();
  endtask

  initial begin
    for (int index = 0; index < MAX_COMMANDS; index++) commands[index] = '0;
    for (int index = 0; index < MAX_EXPECTED; index++) expected[index] = '0;
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    $readmemh({"tests/cases/", test, "/commands.hex"}, commands);
    $readmemh({"tests/cases/", test, "/blocks.hex"}, expected);
    if (commands[0][127:120] !== OP_RESET_ALL)
      abort($sformatf("tests/cases/%s/commands.hex is missing or does not begin with a reset", test));
    if (expected[0][31:16] !== BLOCK_TAG[31:16] && expected[0] !== END_TAG)
      abort($sformatf("tests/cases/%s/blocks.hex is missing or unreadable", test));
    // outputs are judged once the resets, asserted from time 0, have acted
    repeat (CORE_ENTRY_CYCLES + 2) @(negedge core_clk);
    judging = 1'b1;
    run_commands();
    repeat (20) @(negedge core_clk);
    finish_run();
  end

endmodule

// Checkers that the counter proofs bind into the RTL

// Yosys's own frontend reads this file, because slang takes $global_clock only under a global
// clocking block. The global clock ticks at every solver step, so with multiclock on the checks
// see every edge of every clock and every change of an asynchronous reset.

// Between two steps without a reset: at 0xFFFF the count stays there, below it the count never
// falls, and it never grows by more than the limit of the step before unless it goes to 0xFFFF.
module saturation_props (
  input logic        rst_n,
  input logic [15:0] count,
  input logic [15:0] limit
);

  logic        started = 1'b0;
  logic        rst_before;
  logic [15:0] count_before;
  logic [15:0] limit_before;

  always @($global_clock) begin
    started <= 1'b1;
    rst_before <= rst_n;
    count_before <= count;
    limit_before <= limit;
  end

  always @* begin
    if (started && rst_before && rst_n) begin
      if (count_before == 16'hffff) begin
        held: assert (count == 16'hffff);
      end else begin
        rises: assert (count >= count_before);
        step: assert (count == 16'hffff || count - count_before <= limit_before);
      end
    end
  end

endmodule

// Between two steps without a reset, a rising edge of the counter's clock takes the count to
// min(0xFFFF, count + increment) of the step before, and between edges the count stays put
module next_count_props (
  input logic        rst_n,
  input logic        clock,
  input logic [15:0] count,
  input logic [15:0] increment
);

  logic        started = 1'b0;
  logic        rst_before;
  logic        clock_before;
  logic [15:0] count_before;
  logic [15:0] increment_before;
  logic [16:0] sum;
  logic [15:0] expected;

  always @($global_clock) begin
    started <= 1'b1;
    rst_before <= rst_n;
    clock_before <= clock;
    count_before <= count;
    increment_before <= increment;
  end

  assign sum = {1'b0, count_before} + {1'b0, increment_before};

  always @* begin
    if (!clock_before && clock) begin
      expected = sum[16] ? 16'hffff : sum[15:0];
    end else begin
      expected = count_before;
    end
    if (started && rst_before && rst_n) begin
      counts: assert (count == expected);
    end
  end

endmodule

// From a reset in the first step on, the value never passes its limit
module bound_props (
  input logic        rst_n,
  input logic [15:0] value,
  input logic [15:0] limit
);

  logic started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
    bound: assert (value <= limit);
  end

endmodule

// The core reset is asserted in the first step, so the base case starts from the reset state
module reset_start (
  input logic rst_n
);

  logic started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

endmodule

// The flag is set exactly when every bit of the count is one
module full_flag_props (
  input logic [15:0] count,
  input logic        full
);

  always @* begin
    flag: assert (full == &count);
  end

endmodule

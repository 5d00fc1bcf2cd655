// Signal power over one symbol grid period: sum of I^2 + Q^2, saturating at 17 bits
module rbb_power_estimate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        symbol_mark,
  input  logic [5:0]  sample_i,
  input  logic [5:0]  sample_q,
  input  logic        window_last,
  output logic [16:0] window_estimate,
  output logic [16:0] earlier_estimate
);

  // Squares
  logic        square_valid;
  logic        square_mark;
  logic [10:0] square_i;
  logic [10:0] square_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_mark <= symbol_mark;
    square_i <= 11'($signed(sample_i) * $signed(sample_i));
    square_q <= 11'($signed(sample_q) * $signed(sample_q));
  end

  // Sample power
  logic        power_valid;
  logic        power_mark;
  logic [11:0] power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    power_mark <= square_mark;
    power <= {1'b0, square_i} + {1'b0, square_q};
  end

  // Symbol sum
  // The sum only grows, so a sticky carry flag stands for saturation and keeps the
  // clamp out of the add loop. The first mark after reset only starts the sum, so
  // every latched value covers a whole grid period.
  logic [16:0] sum;
  logic        overflow;
  logic [17:0] sum_next;
  logic        started;
  logic [16:0] estimate;
  logic [16:0] estimate_next;

  assign sum_next = {1'b0, sum} + {6'd0, power};
  assign estimate_next = (power_mark && started) ? (overflow ? 17'h1FFFF : sum) : estimate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= '0;
      overflow <= 1'b0;
      started <= 1'b0;
      estimate <= '0;
    end else if (power_valid && power_mark) begin
      sum <= {5'd0, power};
      overflow <= 1'b0;
      started <= 1'b1;
      estimate <= estimate_next;
    end else if (power_valid) begin
      sum <= sum_next[16:0];
      overflow <= overflow || sum_next[17];
    end
  end

  // Window snapshot
  // window_last marks the late window's last sample in this stage. The symbol that the
  // next sample's mark closes is complete at that last sample, so we take the estimate
  // as the next sample leaves it, whatever bubbles lie between. The snapshot before is
  // kept for a window that ends again on a repeated sample one sample later.
  logic window_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_armed <= 1'b0;
      window_estimate <= '0;
      earlier_estimate <= '0;
    end else if (power_valid) begin
      window_armed <= window_last;
      if (window_armed) begin
        window_estimate <= estimate_next;
        earlier_estimate <= window_estimate;
      end
    end
  end

endmodule

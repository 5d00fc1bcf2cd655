// One correlator lane: complex ternary accumulator, 23 bits per rail, one adder for both rails
//
// The two rail registers rotate through the adder: a step adds the chip term to the first
// register and writes it to the second while the second moves to the first. Two steps, I then
// Q, leave I in the first register and Q in the second again. The chip term is registered
// before the add, and the add is split at bit 13, the upper part following the lower part one
// cycle later with its carry, so a sum is complete two cycles after its step. The clock is
// the gated clock of a group of four lanes, so the registers that hold a sum or a result take
// their own step enables, and the pipeline registers between them load on every group clock.
module rbb_lane (
  input  logic        clk,
  input  logic        enable,
  input  logic        start,
  input  logic        negative,
  input  logic        nonzero,
  input  logic [15:0] value,
  input  logic        stream,
  input  logic        capture,
  output logic [12:0] low_sum_i,
  output logic [12:0] low_sum_q,
  output logic [31:0] result
);

  logic        add_low;
  logic        add_high;
  logic [15:0] term;
  logic        carry;
  logic        restart;
  logic [3:0]  term_high;
  logic        restart_high;
  logic        carry_high;
  logic [12:0] low_i;
  logic [12:0] low_q;
  logic [9:0]  high_i;
  logic [9:0]  high_q;
  logic [13:0] low_sum;
  logic [9:0]  high_sum;

  always_ff @(posedge clk) begin
    add_low <= enable;
    add_high <= add_low;
  end

  // Chip -1 adds the ones' complement plus a carry in. The term is read only in the cycle
  // after a step, so loading it on the other group clocks is harmless.
  always_ff @(posedge clk) begin
    term <= nonzero ? value ^ {16{negative}} : 16'd0;
    carry <= nonzero && negative;
    restart <= start;
  end

  // Lower part, which holds a whole early, prompt or late sum a cycle before the upper part lands
  assign low_sum = {1'b0, restart ? 13'd0 : low_i} + {1'b0, term[12:0]} + 14'(carry);

  always_ff @(posedge clk) begin
    if (add_low) begin
      low_i <= low_q;
      low_q <= low_sum[12:0];
    end
  end

  always_ff @(posedge clk) begin
    carry_high <= low_sum[13];
    term_high <= {term[15], term[15:13]};
    restart_high <= restart;
  end

  // Upper part, one cycle behind
  assign high_sum = (restart_high ? 10'd0 : high_i) + {{6{term_high[3]}}, term_high} + 10'(carry_high);

  always_ff @(posedge clk) begin
    if (add_high) begin
      high_i <= high_q;
      high_q <= high_sum;
    end
  end

  // Result register, {Q, I} of bits 22..7, taken as the upper Q part lands. A search takes it
  // on the capture pulse, because the next pass's first step has then already entered the
  // lower part. In tracking it follows every step, since the lane rests after its last chip.
  always_ff @(posedge clk) begin
    if (stream ? add_high : capture)
      result <= {high_sum, low_q[12:7], high_q, low_i[12:7]};
  end

  assign low_sum_i = low_i;
  assign low_sum_q = low_q;

endmodule

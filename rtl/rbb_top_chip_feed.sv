// STS chip feed. Words of 32 chips from the security block are buffered two
// deep, and chip m is broadcast once the top sample time reaches
// sts_base + 8m - 32. A chip that is due while the buffer is empty is sent
// as soon as its word arrives and the underrun is remembered for the frame.
module rbb_top_chip_feed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] sample_time,
  input  logic        ports_open,

  input  logic        start,
  input  logic [31:0] first_due,
  input  logic [11:0] chip_count,
  input  logic        stop,
  output logic        underrun,

  input  logic [31:0] sts_chips,
  input  logic        sts_valid,
  output logic        sts_ready,

  output logic        chip_valid,
  output logic        chip_value
);

  // Port registers and word buffer
  logic        active;
  logic        beat;
  logic [31:0] beat_word;
  logic [31:0] buffer_word [0:1];
  logic        buffer_write_pointer;
  logic        buffer_read_pointer;
  logic [1:0]  buffer_count;
  logic        buffer_pop;
  logic [7:0]  words_needed;
  logic [7:0]  words_taken;

  always_ff @(posedge clk) begin
    beat_word <= sts_chips;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat      <= 1'b0;
      sts_ready <= 1'b0;
    end else begin
      beat      <= sts_valid && sts_ready;
      sts_ready <= ports_open && active && !stop &&
                   ({1'b0, words_taken} + {8'd0, beat} + {8'd0, sts_ready} + 9'd1 <= {1'b0, words_needed}) &&
                   ({1'b0, buffer_count} + {2'd0, beat} + {2'd0, sts_ready} + 3'd1 <= 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (beat)
      buffer_word[buffer_write_pointer] <= beat_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || stop) begin
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer  <= 1'b0;
      buffer_count         <= '0;
      words_taken          <= '0;
    end else begin
      if (beat) begin
        buffer_write_pointer <= !buffer_write_pointer;
        words_taken          <= words_taken + 8'd1;
      end
      if (buffer_pop)
        buffer_read_pointer <= !buffer_read_pointer;
      buffer_count <= buffer_count + {1'b0, beat} - {1'b0, buffer_pop};
    end
  end

  // Due test, two cycles behind the due index
  logic [31:0] due_index;
  logic [31:0] due_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] due_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  hold_off;
  logic        chip_due;

  rbb_top_add_pipe #(
    .WIDTH (32)
  ) u_due (
    .clk       (clk),
    .operand_a (sample_time),
    .operand_b (~due_index),
    .carry_in  (1'b1),
    .sum       (due_difference)
  );

  assign chip_due = hold_off == 2'd0 && !due_difference[31];

  // Next due index in two steps from a register, ready long before the hold-off ends
  logic [15:0] due_low_next;
  logic        due_low_carry;

  always_ff @(posedge clk) begin
    {due_low_carry, due_low_next} <= {1'b0, due_index[18:3]} + 17'd1;
    due_next <= {due_index[31:19] + {12'd0, due_low_carry}, due_low_next, due_index[2:0]};
  end

  // Chip broadcast
  logic [11:0] chips_sent;
  logic [4:0]  chip_bit;
  logic        last_chip;
  logic        send_chip;

  assign last_chip  = chips_sent == chip_count - 12'd1;
  assign send_chip  = active && chip_due && buffer_count != 2'd0;
  assign buffer_pop = send_chip && (chip_bit == 5'd31 || last_chip);

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      active       <= 1'b0;
      underrun     <= 1'b0;
      due_index    <= '0;
      hold_off     <= '0;
      chips_sent   <= '0;
      chip_bit     <= '0;
      words_needed <= '0;
      chip_valid   <= 1'b0;
      chip_value   <= 1'b0;
    end else if (start) begin
      active       <= chip_count != 12'd0;
      underrun     <= 1'b0;
      due_index    <= first_due;
      hold_off     <= 2'd3;
      chips_sent   <= '0;
      chip_bit     <= '0;
      words_needed <= 8'(({1'b0, chip_count} + 13'd31) >> 5);
      chip_valid   <= 1'b0;
    end else begin
      chip_valid <= send_chip;
      chip_value <= buffer_word[buffer_read_pointer][chip_bit];
      if (hold_off != 2'd0)
        hold_off <= hold_off - 2'd1;
      if (active && chip_due && buffer_count == 2'd0)
        underrun <= 1'b1;
      if (send_chip) begin
        due_index  <= due_next;
        hold_off   <= 2'd3;
        chips_sent <= chips_sent + 12'd1;
        chip_bit   <= chip_bit + 5'd1;
        if (last_chip)
          active <= 1'b0;
      end
    end
  end

endmodule

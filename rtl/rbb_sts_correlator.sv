// STS correlator: 32 complex lags against the broadcast chips
//
// Sample sts_base + u feeds lags u mod 8 + 8j (j = 0..3) with chip floor(u/8) - j,
// so each sample updates one group of four lags, and each group of flops is clocked
// only in the cycle that writes it. After the last sample a serial squarer per rail
// measures the lags in turn and keeps the strongest. Everything is clock-gated
// while idle.
module rbb_sts_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        late_valid,
  input  logic [31:0] late_index,
  input  logic [5:0]  late_i,
  input  logic [5:0]  late_q,

  input  logic        start,
  input  logic [31:0] base_index,
  input  logic [11:0] chip_count,
  input  logic        chip_valid,
  input  logic        chip,

  output logic        busy,
  output logic        peak_valid,
  output logic [4:0]  peak_lag,
  output logic [30:0] peak_power,
  output logic        chip_underrun
);

  // Clock gates
  logic control_clk;

  rbb_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (!rst_n || start || busy),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // Run state
  logic        collecting;
  logic        clearing;
  logic        scanning;
  logic [31:0] base;
  logic [15:0] last_offset;
  logic [15:0] chip_end;
  logic [11:0] chip_total;

  always_ff @(posedge control_clk) begin
    if (start) begin
      base <= base_index;
      chip_total <= chip_count;
      chip_end <= {1'b0, chip_count, 3'd0};
      last_offset <= {1'b0, chip_count, 3'd0} + 16'd23;
    end
  end

  // Stage A: offset from the STS base
  logic              a_valid;
  logic [31:0]       a_offset;
  logic signed [5:0] a_i;
  logic signed [5:0] a_q;

  always_ff @(posedge control_clk) begin
    if (!rst_n || start) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= collecting && late_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    a_offset <= late_index - base;
    a_i <= late_i;
    a_q <= late_q;
  end

  // Stage B: window position
  // A window that the stream has passed when the start arrives ends at the first sample
  // after its last one, so the run always finishes. The samples it missed set the flag.
  logic              a_inside;
  logic              a_beyond;
  logic              a_ends;
  logic              b_valid;
  logic              b_beyond;
  logic [2:0]        b_group;
  logic [12:0]       b_chip_number;
  logic              b_chip_step;
  logic              b_chip_exists;
  logic              b_last;
  logic              b_missed;
  logic              sample_seen;
  logic              end_seen;
  logic signed [5:0] b_i;
  logic signed [5:0] b_q;

  assign a_inside = a_offset[31:16] == 16'd0 && a_offset[15:0] <= last_offset;
  assign a_beyond = !a_offset[31] && !a_inside;
  assign a_ends = a_beyond || (a_inside && a_offset[15:0] == last_offset);

  always_ff @(posedge control_clk) begin
    if (!rst_n || start) begin
      b_valid <= 1'b0;
      b_beyond <= 1'b0;
      b_last <= 1'b0;
      b_missed <= 1'b0;
      sample_seen <= 1'b0;
      end_seen <= 1'b0;
    end else begin
      b_valid <= a_valid && a_inside;
      b_beyond <= a_valid && a_beyond;
      b_last <= a_valid && !end_seen && a_ends;
      b_missed <= a_valid && !sample_seen && !a_offset[31] && a_offset != 32'd0;
      if (a_valid) begin
        sample_seen <= 1'b1;
      end
      if (a_valid && a_ends) begin
        end_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    b_group <= a_offset[2:0];
    b_chip_number <= a_offset[15:3];
    b_chip_step <= a_offset[2:0] == 3'd0;
    b_chip_exists <= a_offset[15:0] < chip_end;
    b_i <= a_i;
    b_q <= a_q;
  end

  // Chip buffer
  // Chip k waits in slot k mod 8 with its number, and a step reads the slot of its own
  // chip number. A chip that was dropped or skipped therefore counts as missing, and
  // never as the chip 8 before it that still sits in the slot.
  logic [7:0]  chip_store;
  logic [7:0]  chip_held;
  logic [8:0]  chip_round [8];
  logic [11:0] chips_received;
  logic [12:0] chips_used;
  logic [13:0] chips_ahead;
  logic        chip_accept;
  logic        chip_full;
  logic        chip_late;
  logic        chip_present;
  logic        chip_take;

  assign chips_ahead = {2'b0, chips_received} - {1'b0, chips_used};
  assign chip_late = chips_ahead[13];
  assign chip_full = !chip_late && chips_ahead[12:0] >= 13'd8;
  assign chip_accept = chip_valid && collecting && chips_received < chip_total;
  assign chip_present = chip_held[b_chip_number[2:0]] && chip_round[b_chip_number[2:0]] == b_chip_number[11:3];
  assign chip_take = b_valid && b_chip_step && b_chip_exists;

  // The next chip in use follows the latest sample, which also skips the chips of samples
  // that had passed before the start
  always_ff @(posedge control_clk) begin
    if (!rst_n || start) begin
      chips_received <= '0;
      chips_used <= '0;
    end else begin
      if (chip_accept) begin
        chips_received <= chips_received + 12'd1;
      end
      if (b_valid) begin
        chips_used <= b_chip_number + 13'd1;
      end else if (b_beyond) begin
        chips_used <= {1'b0, chip_total};
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n || start) begin
      chip_held <= '0;
    end else if (chip_accept && !chip_full && !chip_late) begin
      chip_held[chips_received[2:0]] <= 1'b1;
    end
  end

  always_ff @(posedge control_clk) begin
    if (chip_accept && !chip_full && !chip_late) begin
      chip_store[chips_received[2:0]] <= chip;
      chip_round[chips_received[2:0]] <= chips_received[11:3];
    end
  end

  // Stage C: chip window
  // window[j] holds chip floor(u/8) - j; a missing chip counts as +1.
  logic [3:0]        window;
  logic [3:0]        window_valid;
  logic              c_valid;
  logic [2:0]        c_group;
  logic              c_last;
  logic signed [5:0] c_i;
  logic signed [5:0] c_q;

  always_ff @(posedge control_clk) begin
    if (!rst_n || start) begin
      window_valid <= '0;
      c_valid <= 1'b0;
      c_last <= 1'b0;
    end else begin
      if (b_valid && b_chip_step) begin
        window_valid <= {window_valid[2:0], b_chip_exists};
      end
      c_valid <= b_valid;
      c_last <= b_last;
    end
  end

  always_ff @(posedge control_clk) begin
    if (b_valid && b_chip_step) begin
      window <= {window[2:0], chip_present && chip_store[b_chip_number[2:0]]};
    end
    c_group <= b_group;
    c_i <= b_i;
    c_q <= b_q;
  end

  // Stage D: operands and group select
  logic signed [6:0] d_term_i [4];
  logic signed [6:0] d_term_q [4];
  logic              d_valid;
  logic              d_last;
  logic [7:0]        read_select;
  logic [4:0]        scan_lag;
  logic [4:0]        scan_lag_next;
  logic              scan_done;

  always_ff @(posedge control_clk) begin
    if (!rst_n || start) begin
      d_valid <= 1'b0;
      d_last <= 1'b0;
    end else begin
      d_valid <= c_valid;
      d_last <= c_last;
    end
  end

  always_ff @(posedge control_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (start || !window_valid[lane]) begin
        d_term_i[lane] <= '0;
        d_term_q[lane] <= '0;
      end else if (window[lane]) begin
        d_term_i[lane] <= -7'(c_i);
        d_term_q[lane] <= -7'(c_q);
      end else begin
        d_term_i[lane] <= 7'(c_i);
        d_term_q[lane] <= 7'(c_q);
      end
    end
  end

  // One-hot group of the sample in stage D, or of the lag being measured
  always_ff @(posedge control_clk) begin
    if (start) begin
      read_select <= '0;
    end else if (d_last) begin
      read_select <= 8'd1;
    end else if (scanning) begin
      read_select <= 8'd1 << scan_lag_next[2:0];
    end else begin
      read_select <= c_valid ? 8'd1 << c_group : 8'd0;
    end
  end

  // Lag accumulators
  logic [143:0] group_lanes [8];
  logic [143:0] selected_lanes;
  logic [143:0] lane_sums;

  always_comb begin
    selected_lanes = '0;
    for (int group = 0; group < 8; group++) begin
      selected_lanes = selected_lanes | (read_select[group] ? group_lanes[group] : 144'd0);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_sum
    assign lane_sums[36*lane +: 18] = selected_lanes[36*lane +: 18] + 18'(d_term_i[lane]);
    assign lane_sums[36*lane+18 +: 18] = selected_lanes[36*lane+18 +: 18] + 18'(d_term_q[lane]);
  end

  // The cycle after start writes zero into every group, because both the selection
  // and the terms are zero then.
  for (genvar group = 0; group < 8; group++) begin : g_group
    logic         group_clk;
    logic [143:0] lanes;

    rbb_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (clearing || (d_valid && read_select[group])),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      lanes <= lane_sums;
    end

    assign group_lanes[group] = lanes;
  end

  // Peak search
  logic [4:0]        scan_step;
  logic [35:0]       scan_value;
  logic signed [17:0] scan_i;
  logic signed [17:0] scan_q;
  logic [16:0]       magnitude_i;
  logic [16:0]       magnitude_q;
  logic [33:0]       square_i;
  logic [33:0]       square_q;
  logic [34:0]       lag_power;
  logic [34:0]       best_power;
  logic              scan_load;
  logic              scan_square;

  assign scan_i = scan_value[17:0];
  assign scan_q = scan_value[35:18];
  assign magnitude_i = 17'(scan_i[17] ? -scan_i : scan_i);
  assign magnitude_q = 17'(scan_q[17] ? -scan_q : scan_q);
  assign scan_load = scanning && scan_step == 5'd1;
  assign scan_square = scanning && scan_step >= 5'd2 && scan_step <= 5'd18;
  assign scan_done = scanning && scan_step == 5'd20;
  assign scan_lag_next = scan_done ? scan_lag + 5'd1 : scan_lag;

  always_ff @(posedge control_clk) begin
    scan_value <= selected_lanes[36*scan_lag[4:3] +: 36];
    lag_power <= {1'b0, square_i} + {1'b0, square_q};
  end

  rbb_serial_square u_square_i (
    .clk       (control_clk),
    .load      (scan_load),
    .step      (scan_square),
    .magnitude (magnitude_i),
    .square    (square_i)
  );

  rbb_serial_square u_square_q (
    .clk       (control_clk),
    .load      (scan_load),
    .step      (scan_square),
    .magnitude (magnitude_q),
    .square    (square_q)
  );

  // Sequence
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      collecting <= 1'b0;
      clearing <= 1'b0;
      scanning <= 1'b0;
      peak_valid <= 1'b0;
      chip_underrun <= 1'b0;
      best_power <= '0;
      peak_lag <= '0;
      scan_lag <= '0;
      scan_step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      collecting <= 1'b1;
      clearing <= 1'b1;
      scanning <= 1'b0;
      peak_valid <= 1'b0;
      chip_underrun <= 1'b0;
      best_power <= '0;
      peak_lag <= '0;
      scan_lag <= '0;
      scan_step <= '0;
    end else begin
      clearing <= 1'b0;
      if ((chip_take && !chip_present) || (chip_accept && chip_full) || b_missed) begin
        chip_underrun <= 1'b1;
      end
      if (d_last) begin
        collecting <= 1'b0;
        scanning <= 1'b1;
      end
      if (scanning) begin
        scan_step <= scan_done ? 5'd0 : scan_step + 5'd1;
      end
      if (scan_done) begin
        if (lag_power > best_power) begin
          best_power <= lag_power;
          peak_lag <= scan_lag;
        end
        scan_lag <= scan_lag_next;
        if (scan_lag == 5'd31) begin
          scanning <= 1'b0;
          busy <= 1'b0;
          peak_valid <= 1'b1;
        end
      end
    end
  end

  assign peak_power = {5'd0, best_power[34:9]};

endmodule

// Report chain master. A burst sends one word every other cycle into the upper
// chain (two head repeaters, then antennas 0 to 4) and the same words 17 cycles
// later into the lower chain (antennas 7 to 5). The upper chain is 18 to 20 cycles
// longer, so each lower word returns first and waits in a four-entry FIFO for its
// partner.
// A guarded burst instead repeats its words back to back, a POLL and four idle
// cycles, until the engine stops it.
module rbb_top_chain (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        burst_start,
  input  logic [1:0]  burst_kind,
  input  logic [11:0] burst_tag,
  input  logic [7:0]  burst_count,
  input  logic        burst_guard,
  input  logic        burst_stop,
  output logic        burst_idle,

  output logic        upper_head_valid,
  output logic [1:0]  upper_head_kind,
  output logic [11:0] upper_head_tag,
  output logic [35:0] upper_head_data,
  output logic        lower_head_valid,
  output logic [1:0]  lower_head_kind,
  output logic [11:0] lower_head_tag,
  output logic [35:0] lower_head_data,

  input  logic        upper_tail_valid,
  input  logic [1:0]  upper_tail_kind,
  input  logic [11:0] upper_tail_tag,
  input  logic [35:0] upper_tail_data,
  input  logic        lower_tail_valid,
  input  logic [1:0]  lower_tail_kind,
  input  logic [11:0] lower_tail_tag,
  input  logic [35:0] lower_tail_data,

  output logic        return_valid,
  output logic [6:0]  return_index,
  output logic [1:0]  return_kind,
  output logic [9:0]  return_lag,
  output logic [35:0] return_upper,
  output logic [35:0] return_lower
);

  localparam logic [1:0] KIND_SLOT   = 2'd2;
  localparam logic [1:0] KIND_POLL   = 2'd3;
  localparam int         LOWER_DELAY = 17;

  // Upper issue
  logic [1:0]  kind;
  logic [11:0] tag_base;
  logic [7:0]  count;
  logic        guard;
  logic [4:0]  group_size;
  logic [4:0]  last_slot;
  logic        upper_active;
  logic [7:0]  upper_issued;
  logic        upper_phase;
  logic [4:0]  upper_slot;
  logic        upper_word;
  logic        upper_poll;

  // Guarded pattern: words in the first slots, then the POLL and four idle slots
  assign upper_word = guard ? (upper_slot <= group_size) : !upper_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind         <= '0;
      tag_base     <= '0;
      count        <= '0;
      guard        <= 1'b0;
      group_size   <= '0;
      last_slot    <= '0;
      upper_active <= 1'b0;
      upper_issued <= '0;
      upper_phase  <= 1'b0;
      upper_slot   <= '0;
    end else if (burst_start) begin
      kind         <= burst_kind;
      tag_base     <= burst_tag;
      count        <= burst_count;
      guard        <= burst_guard;
      group_size   <= 5'(burst_count);
      last_slot    <= 5'(burst_count + 8'd4);
      upper_active <= 1'b1;
      upper_issued <= '0;
      upper_phase  <= 1'b0;
      upper_slot   <= '0;
    end else if (burst_stop && guard) begin
      upper_active <= 1'b0;
      count        <= upper_issued;
    end else if (upper_active) begin
      upper_phase <= !upper_phase;
      upper_slot  <= (upper_slot == last_slot) ? 5'd0 : upper_slot + 5'd1;
      if (upper_word)
        upper_issued <= upper_issued + 8'd1;
      if (!guard && upper_word && upper_issued == count - 8'd1)
        upper_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_head_valid <= 1'b0;
      upper_head_kind  <= '0;
      upper_head_tag   <= '0;
      upper_poll       <= 1'b0;
    end else begin
      upper_head_valid <= upper_active && upper_word && !(burst_stop && guard);
      if (guard && upper_slot == group_size) begin
        upper_head_kind <= KIND_POLL;
        upper_head_tag  <= '0;
        upper_poll      <= 1'b1;
      end else begin
        upper_head_kind <= kind;
        upper_head_tag  <= tag_base + {4'd0, guard ? {3'd0, upper_slot} : upper_issued};
        upper_poll      <= kind == KIND_POLL;
      end
    end
  end

  assign upper_head_data = {36{upper_poll}};

  // Lower issue, delayed; a stopped guarded burst ends after as many words as the upper
  logic [4:0] lower_delay;
  logic       lower_waiting;
  logic       lower_active;
  logic [7:0] lower_issued;
  logic       lower_phase;
  logic [4:0] lower_slot;
  logic       lower_word;
  logic       lower_complete;
  logic       lower_poll;

  assign lower_word     = guard ? (lower_slot <= group_size) : !lower_phase;
  assign lower_complete = guard && !upper_active && lower_issued == count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_waiting <= 1'b0;
      lower_delay   <= '0;
      lower_active  <= 1'b0;
      lower_issued  <= '0;
      lower_phase   <= 1'b0;
      lower_slot    <= '0;
    end else if (burst_start) begin
      lower_waiting <= 1'b1;
      lower_delay   <= 5'(LOWER_DELAY - 1);
      lower_active  <= 1'b0;
    end else if (lower_waiting) begin
      lower_delay <= lower_delay - 5'd1;
      if (lower_delay == 5'd0) begin
        lower_waiting <= 1'b0;
        lower_active  <= 1'b1;
        lower_issued  <= '0;
        lower_phase   <= 1'b0;
        lower_slot    <= '0;
      end
    end else if (lower_active) begin
      lower_phase <= !lower_phase;
      lower_slot  <= (lower_slot == last_slot) ? 5'd0 : lower_slot + 5'd1;
      if (lower_complete)
        lower_active <= 1'b0;
      else if (lower_word)
        lower_issued <= lower_issued + 8'd1;
      if (!guard && lower_word && lower_issued == count - 8'd1)
        lower_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_head_valid <= 1'b0;
      lower_head_kind  <= '0;
      lower_head_tag   <= '0;
      lower_poll       <= 1'b0;
    end else begin
      lower_head_valid <= lower_active && lower_word && !lower_complete;
      if (guard && lower_slot == group_size) begin
        lower_head_kind <= KIND_POLL;
        lower_head_tag  <= '0;
        lower_poll      <= 1'b1;
      end else begin
        lower_head_kind <= kind;
        lower_head_tag  <= tag_base + {4'd0, guard ? {3'd0, lower_slot} : lower_issued};
        lower_poll      <= kind == KIND_POLL;
      end
    end
  end

  assign lower_head_data = {36{lower_poll}};

  // Tail registers
  logic        upper_valid_q;
  logic [13:0] upper_label_q;
  logic [35:0] upper_data_q;
  logic        lower_valid_q;
  logic [13:0] lower_label_q;
  logic [35:0] lower_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_valid_q <= 1'b0;
      lower_valid_q <= 1'b0;
    end else begin
      upper_valid_q <= upper_tail_valid;
      lower_valid_q <= lower_tail_valid;
    end
  end

  always_ff @(posedge clk) begin
    upper_label_q <= {upper_tail_kind, upper_tail_tag};
    upper_data_q  <= upper_tail_data;
    lower_label_q <= {lower_tail_kind, lower_tail_tag};
    lower_data_q  <= lower_tail_data;
  end

  // Lower returns wait for their upper partners
  logic [49:0] lower_fifo [0:3];
  logic [1:0]  lower_write_pointer;
  logic [1:0]  lower_read_pointer;
  logic [2:0]  lower_count;
  logic [49:0] lower_head;

  assign lower_head = lower_fifo[lower_read_pointer];

  always_ff @(posedge clk) begin
    if (lower_valid_q)
      lower_fifo[lower_write_pointer] <= {lower_label_q, lower_data_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_write_pointer <= '0;
      lower_read_pointer  <= '0;
      lower_count         <= '0;
    end else begin
      if (lower_valid_q)
        lower_write_pointer <= lower_write_pointer + 2'd1;
      if (upper_valid_q)
        lower_read_pointer <= lower_read_pointer + 2'd1;
      lower_count <= lower_count + {2'b00, lower_valid_q} - {2'b00, upper_valid_q};
    end
  end

  // Assertions wait for the first reset, because every register is arbitrary
  // before it. A 16-bit key written by reset arms them, so a random start arms
  // them only by chance (one in 65,536).
  logic [15:0] checks_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_key <= 16'hC3A5;
  end

  // Every upper return must find its lower partner already waiting. SLOT
  // words differ in hop count and taken flag, because the chains differ in length.
  always_ff @(posedge clk) begin
    if (rst_n && checks_key == 16'hC3A5 && upper_valid_q) begin
      partner_waiting: assert (lower_count != 3'd0);
      partner_matches: assert (lower_head[49:40] == upper_label_q[13:4] &&
                               (upper_label_q[13:12] == KIND_SLOT || lower_head[39:36] == upper_label_q[3:0]));
    end
    if (rst_n && checks_key == 16'hC3A5 && lower_valid_q)
      partner_room: assert (lower_count != 3'd4 || upper_valid_q);
  end

  // Paired returns
  logic [7:0] returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_index <= '0;
      returned     <= '0;
    end else begin
      return_valid <= upper_valid_q;
      return_index <= returned[6:0];
      if (burst_start)
        returned <= '0;
      else if (upper_valid_q)
        returned <= returned + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    return_kind  <= upper_label_q[13:12];
    return_lag   <= upper_label_q[9:0];
    return_upper <= upper_data_q;
    return_lower <= lower_head[35:0];
  end

  assign burst_idle = !upper_active && !lower_waiting && !lower_active && returned == count;

endmodule

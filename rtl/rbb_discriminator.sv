// Early, prompt and late discriminator items of one tracking window.
//
// When the late lane finishes, the three sums are latched and seven powers a*a + b*b are queued
// on the report node's power unit, which takes them in cycles without a tap power request. The
// dot products come from powers of sums and differences, for example
// 4 Re(P conj(P')) = |P + P'|^2 - |P - P'|^2 on the rails, so one squaring unit serves all items.
// The items are complete, and the ready flag is raised, when the seventh result has returned.
module rbb_discriminator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        track_start,
  input  logic        capture,
  input  logic [12:0] early_i,
  input  logic [12:0] early_q,
  input  logic [12:0] prompt_i,
  input  logic [12:0] prompt_q,
  input  logic [12:0] late_i,
  input  logic [12:0] late_q,
  input  logic        late_following,
  input  logic [16:0] window_power,
  input  logic [16:0] earlier_window_power,

  // Power unit
  output logic        request_valid,
  output logic [2:0]  request_item,
  output logic [15:0] request_a,
  output logic [15:0] request_b,
  input  logic        request_accept,
  input  logic        result_valid,
  input  logic [2:0]  result_item,
  input  logic [27:0] result,

  input  logic [3:0]  item_select,
  output logic [35:0] item_value,
  output logic        ready,
  output logic [7:0]  sequence_number
);

  logic signed [15:0] early_i_value;
  logic signed [15:0] early_q_value;
  logic signed [15:0] prompt_i_value;
  logic signed [15:0] prompt_q_value;
  logic signed [15:0] late_i_value;
  logic signed [15:0] late_q_value;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic [2:0]         next_item;
  logic               pending;
  logic [26:0]        items [5];
  logic [25:0]        first_power;
  logic [26:0]        difference;
  logic [16:0]        power;
  logic signed [15:0] add_left;
  logic signed [15:0] add_right;
  logic signed [15:0] add_sum;
  logic signed [15:0] subtract_left;
  logic signed [15:0] subtract_right;
  logic signed [15:0] subtract_difference;
  logic               queued;
  logic [12:0]        queued_late_i;
  logic [12:0]        queued_late_q;
  logic [16:0]        queued_power;
  logic               launch;
  logic               launch_queued;

  // A backward slip that repeats the late lane's last chip ends its window twice, a few samples
  // apart, so the second capture waits here until the first has issued its last request.
  assign launch_queued = queued && !pending;
  assign launch = (capture && !pending) || launch_queued;

  always_ff @(posedge clk) begin
    if (!rst_n || track_start)
      queued <= 1'b0;
    else if (capture && pending)
      queued <= 1'b1;
    else if (!pending)
      queued <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      queued_late_i <= late_i;
      queued_late_q <= late_q;
      queued_power <= window_power;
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

  // No early or prompt chip lies between the two ends, so only the late sum can differ
  always_ff @(posedge clk) begin
    if (rst_n && checks_key == 16'hC3A5 && capture)
      assert (!queued);
    if (rst_n && checks_key == 16'hC3A5 && capture && pending) begin
      assert (early_i == early_i_value[12:0] && early_q == early_q_value[12:0]);
      assert (prompt_i == prompt_i_value[12:0] && prompt_q == prompt_q_value[12:0]);
    end
  end

  // Latch the window and step the prompt history
  always_ff @(posedge clk) begin
    if (!rst_n || track_start) begin
      prompt_i_value <= 16'sd0;
      prompt_q_value <= 16'sd0;
      previous_i <= 16'sd0;
      previous_q <= 16'sd0;
    end else if (launch) begin
      if (!launch_queued) begin
        prompt_i_value <= 16'(signed'(prompt_i));
        prompt_q_value <= 16'(signed'(prompt_q));
      end
      previous_i <= prompt_i_value;
      previous_q <= prompt_q_value;
    end
  end

  always_ff @(posedge clk) begin
    if (launch && !launch_queued) begin
      early_i_value <= 16'(signed'(early_i));
      early_q_value <= 16'(signed'(early_q));
    end
    if (launch) begin
      late_i_value <= 16'(signed'(launch_queued ? queued_late_i : late_i));
      late_q_value <= 16'(signed'(launch_queued ? queued_late_q : late_q));
    end
  end

  // The power snapshot of a window moves on when a repeated sample ends the window again,
  // which happens before the first capture, so that capture takes the earlier snapshot.
  always_ff @(posedge clk) begin
    if (!rst_n)
      power <= 17'd0;
    else if (launch_queued)
      power <= queued_power;
    else if (launch)
      power <= late_following ? earlier_window_power : window_power;
  end

  // Request sequence, with the item after the offered one kept ready for the operand select
  logic [2:0] operand_item;

  always_ff @(posedge clk) begin
    if (!rst_n || track_start) begin
      next_item <= 3'd0;
      operand_item <= 3'd1;
      pending <= 1'b0;
    end else if (launch) begin
      next_item <= 3'd0;
      operand_item <= 3'd1;
      pending <= 1'b1;
    end else if (request_valid && request_accept) begin
      next_item <= operand_item;
      operand_item <= operand_item + 3'd1;
      pending <= next_item != 3'd6;
    end
  end

  assign request_valid = pending;
  assign request_item = next_item;

  // Power operands, registered for the item that is offered next: early at the launch, then
  // late, prompt, and sums and differences of prompt and previous prompt
  logic               operand_load;
  logic signed [15:0] first_i;
  logic signed [15:0] first_q;

  assign operand_load = request_valid && request_accept;
  assign first_i = launch_queued ? early_i_value : 16'(signed'(early_i));
  assign first_q = launch_queued ? early_q_value : 16'(signed'(early_q));

  always_comb begin
    if (operand_item == 3'd3 || operand_item == 3'd4) begin
      add_left = prompt_i_value;
      add_right = previous_i;
      subtract_left = prompt_q_value;
      subtract_right = previous_q;
    end else begin
      add_left = prompt_q_value;
      add_right = previous_i;
      subtract_left = prompt_i_value;
      subtract_right = previous_q;
    end
  end

  assign add_sum = operand_item[0] ? add_left + add_right : add_left - add_right;
  assign subtract_difference = (operand_item == 3'd3 || operand_item == 3'd6) ? subtract_left + subtract_right
                                                                               : subtract_left - subtract_right;

  always_ff @(posedge clk) begin
    if (launch) begin
      request_a <= first_i;
      request_b <= first_q;
    end else if (operand_load) begin
      case (operand_item)
        3'd1: begin
          request_a <= late_i_value;
          request_b <= late_q_value;
        end
        3'd2: begin
          request_a <= prompt_i_value;
          request_b <= prompt_q_value;
        end
        default: begin
          request_a <= add_sum;
          request_b <= subtract_difference;
        end
      endcase
    end
  end

  // Results: dot products are a quarter of the difference of two powers, whose low bits agree
  assign difference = {1'b0, first_power} - {1'b0, result[27:2]};

  // Items read as zero until the first window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int item = 0; item < 5; item++)
        items[item] <= 27'd0;
    end else if (result_valid) begin
      case (result_item)
        3'd0, 3'd1, 3'd2: items[result_item] <= result[26:0];
        3'd3, 3'd5:       first_power <= result[27:2];
        3'd4:             items[3] <= difference;
        default:          items[4] <= difference;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      sequence_number <= 8'd0;
    end else begin
      ready <= result_valid && result_item == 3'd6;
      if (result_valid && result_item == 3'd6)
        sequence_number <= sequence_number + 8'd1;
    end
  end

  always_comb begin
    if (item_select < 4'd5)
      item_value = {{9{items[item_select[2:0]][26]}}, items[item_select[2:0]]};
    else if (item_select == 4'd5)
      item_value = {19'd0, power};
    else
      item_value = 36'd0;
  end

endmodule

// Result packets are chosen one at a time in the order FRAME, STATUS, ACQ,
// READ, TAPS and built word by word into a word register ahead of the output
// registers and their skid register. res_tready reaches the output registers'
// load enable directly, because AXI4-Stream allows no word to be repeated.
module rbb_top_result (
  input  logic        clk,
  input  logic        rst_n,

  output logic [31:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,

  input  logic        frame_request,
  output logic        frame_pending,
  output logic        frame_sent,
  output logic [4:0]  frame_word_index,
  input  logic [31:0] frame_word,

  input  logic        acq_request,
  output logic        acq_pending,
  output logic [1:0]  acq_word_index,
  input  logic [31:0] acq_word,

  input  logic        status_request,
  input  logic [5:0]  status,

  input  logic        read_valid,
  input  logic [15:0] read_address,
  input  logic [7:0]  read_count,
  output logic        read_done,
  output logic [15:0] register_address,
  input  logic [31:0] register_data,

  input  logic        taps_request,
  input  logic [8:0]  taps_count,
  input  logic        taps_cancel,
  input  logic        taps_word_valid,
  input  logic [31:0] taps_word,
  output logic        taps_word_ready
);

  localparam logic [3:0] TYPE_FRAME  = 4'd1;
  localparam logic [3:0] TYPE_ACQ    = 4'd2;
  localparam logic [3:0] TYPE_READ   = 4'd3;
  localparam logic [3:0] TYPE_TAPS   = 4'd4;
  localparam logic [3:0] TYPE_STATUS = 4'd5;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_HEADER,
    SEND_PAYLOAD
  } send_state_t;

  // Pending packets. frame_pending holds until the FRAME's last word has left the port,
  // while frame_queued only waits for the sequencer.
  logic frame_queued;
  logic frame_left;
  logic status_pending;
  logic read_pending;
  logic read_valid_seen;
  logic packet_end;
  logic [3:0] packet_type;
  logic       taps_cancelled;
  logic       taps_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pending   <= 1'b0;
      frame_queued    <= 1'b0;
      acq_pending     <= 1'b0;
      status_pending  <= 1'b0;
      read_pending    <= 1'b0;
      read_valid_seen <= 1'b0;
      taps_pending    <= 1'b0;
      taps_cancelled  <= 1'b0;
    end else begin
      read_valid_seen <= read_valid;
      if (frame_request)
        frame_queued <= 1'b1;
      else if (packet_end && packet_type == TYPE_FRAME)
        frame_queued <= 1'b0;
      if (frame_request)
        frame_pending <= 1'b1;
      else if (frame_left)
        frame_pending <= 1'b0;
      if (acq_request)
        acq_pending <= 1'b1;
      else if (packet_end && packet_type == TYPE_ACQ)
        acq_pending <= 1'b0;
      if (status_request)
        status_pending <= 1'b1;
      else if (packet_end && packet_type == TYPE_STATUS)
        status_pending <= 1'b0;
      if (read_valid && !read_valid_seen)
        read_pending <= 1'b1;
      else if (packet_end && packet_type == TYPE_READ)
        read_pending <= 1'b0;
      if (taps_request)
        taps_pending <= 1'b1;
      else if (packet_end && packet_type == TYPE_TAPS)
        taps_pending <= 1'b0;
      if (taps_cancel)
        taps_cancelled <= 1'b1;
      else if (packet_end && packet_type == TYPE_TAPS)
        taps_cancelled <= 1'b0;
    end
  end

  // Word register
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_frame_end;
  logic        skid_valid;
  logic        word_free;

  assign word_free = !word_valid || !skid_valid;

  // Packet sequencer
  send_state_t send_state;
  logic [11:0] sequence_number;
  logic [8:0]  payload_count;
  logic [8:0]  payload_index;
  logic        payload_last;
  logic        payload_ready;
  logic [31:0] payload_word;

  assign payload_last     = payload_index == payload_count - 9'd1;
  assign frame_word_index = payload_index[4:0];
  assign acq_word_index   = payload_index[1:0];

  always_comb begin
    case (packet_type)
      TYPE_FRAME:  payload_word = frame_word;
      TYPE_ACQ:    payload_word = acq_word;
      TYPE_READ:   payload_word = register_data;
      TYPE_TAPS:   payload_word = taps_cancelled ? 32'd0 : taps_word;
      default:     payload_word = {26'd0, status};
    endcase
  end

  // A TAPREAD cut short by an abort or reset is padded with zero words
  assign payload_ready   = packet_type != TYPE_TAPS || taps_word_valid || taps_cancelled;
  assign taps_word_ready = send_state == SEND_PAYLOAD && packet_type == TYPE_TAPS && word_free && !taps_cancelled;
  assign packet_end      = send_state == SEND_PAYLOAD && word_free && payload_ready && payload_last;
  assign frame_sent      = packet_end && packet_type == TYPE_FRAME;
  assign read_done       = packet_end && packet_type == TYPE_READ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_state       <= SEND_IDLE;
      packet_type      <= TYPE_STATUS;
      payload_count    <= 9'd1;
      payload_index    <= '0;
      sequence_number  <= '0;
      register_address <= '0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          payload_index <= '0;
          if (frame_queued) begin
            packet_type   <= TYPE_FRAME;
            payload_count <= 9'd18;
            send_state    <= SEND_HEADER;
          end else if (status_pending) begin
            packet_type   <= TYPE_STATUS;
            payload_count <= 9'd1;
            send_state    <= SEND_HEADER;
          end else if (acq_pending || acq_request) begin
            packet_type   <= TYPE_ACQ;
            payload_count <= 9'd3;
            send_state    <= SEND_HEADER;
          end else if (read_pending) begin
            packet_type      <= TYPE_READ;
            payload_count    <= {1'b0, read_count};
            register_address <= read_address;
            send_state       <= SEND_HEADER;
          end else if (taps_pending) begin
            packet_type   <= TYPE_TAPS;
            payload_count <= taps_count;
            send_state    <= SEND_HEADER;
          end
        end

        SEND_HEADER: begin
          if (word_free) begin
            sequence_number <= sequence_number + 12'd1;
            send_state      <= SEND_PAYLOAD;
          end
        end

        SEND_PAYLOAD: begin
          if (word_free && payload_ready) begin
            payload_index    <= payload_index + 9'd1;
            register_address <= register_address + 16'd1;
            if (payload_last)
              send_state <= SEND_IDLE;
          end
        end

        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid     <= 1'b0;
      word_last      <= 1'b0;
      word_frame_end <= 1'b0;
      word_data      <= '0;
    end else if (word_free) begin
      word_valid     <= 1'b0;
      word_frame_end <= 1'b0;
      if (send_state == SEND_HEADER) begin
        word_valid <= 1'b1;
        word_last  <= 1'b0;
        word_data  <= {packet_type, sequence_number, 7'd0, payload_count};
      end else if (send_state == SEND_PAYLOAD && payload_ready) begin
        word_valid     <= 1'b1;
        word_last      <= payload_last;
        word_frame_end <= frame_sent;
        word_data      <= payload_word;
      end
    end
  end

  // Output registers with skid
  logic        res_taken;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_frame_end;
  logic        res_frame_end;

  assign res_taken  = res_tvalid && res_tready;
  assign frame_left = res_taken && res_frame_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tvalid     <= 1'b0;
      res_tdata      <= '0;
      res_tlast      <= 1'b0;
      res_frame_end  <= 1'b0;
      skid_valid     <= 1'b0;
      skid_data      <= '0;
      skid_last      <= 1'b0;
      skid_frame_end <= 1'b0;
    end else if (!res_tvalid || res_taken) begin
      if (skid_valid) begin
        res_tvalid    <= 1'b1;
        res_tdata     <= skid_data;
        res_tlast     <= skid_last;
        res_frame_end <= skid_frame_end;
        skid_valid    <= 1'b0;
      end else begin
        res_tvalid    <= word_valid;
        res_tdata     <= word_data;
        res_tlast     <= word_last;
        res_frame_end <= word_valid && word_frame_end;
      end
    end else if (word_valid && !skid_valid) begin
      skid_valid     <= 1'b1;
      skid_data      <= word_data;
      skid_last      <= word_last;
      skid_frame_end <= word_frame_end;
    end
  end

endmodule

// Report chain and ready flags of one rbb_rx partition, checked at its ports in every cycle
module rbb_rx_port_check (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        core_ingress_rst_n,
  input logic        ctl_valid,
  input logic [3:0]  ctl_op,
  input logic [15:0] ctl_arg,
  input logic        rpt_in_valid,
  input logic [1:0]  rpt_in_kind,
  input logic [11:0] rpt_in_tag,
  input logic [35:0] rpt_in_data,
  input logic        rpt_out_valid,
  input logic [1:0]  rpt_out_kind,
  input logic [11:0] rpt_out_tag,
  input logic [35:0] rpt_out_data,
  // shortest whole search: ceil(1,016 / LANES) passes of at least 254 core cycles each
  input int          search_cycles,
  output int         errors
);

  // Port to port: the input register, eight cycles of hop latency. A request acts on the flags
  // two cycles after the port, and a passing word takes them six cycles after the port.
  localparam int HOP = 9;
  localparam int SETTLE = 3;
  localparam int DEPTH = 16;

  localparam logic [1:0] SUM_LAG = 2'd0;
  localparam logic [1:0] SUM_DISC = 2'd1;
  localparam logic [1:0] SLOT = 2'd2;
  localparam logic [1:0] POLL = 2'd3;

  localparam logic [3:0] OP_ACQ_START = 4'd2;
  localparam logic [3:0] OP_TRACK_START = 4'd3;
  localparam logic [3:0] OP_CLEAR = 4'd10;
  localparam logic [3:0] OP_ABORT = 4'd11;
  localparam logic [3:0] OP_SEARCH = 4'd12;

  logic        in_valid [DEPTH];
  logic [1:0]  in_kind [DEPTH];
  logic [11:0] in_tag [DEPTH];
  logic [35:0] in_data [DEPTH];
  longint      cycle = 0;
  longint      reset_cycle = -1;
  longint      live_from = -1;

  // Flag state that the requests and resets allow
  bit          search_may_run = 1'b0;
  longint      overrun_zero_from = -1;
  longint      abandon_zero_from = -1;
  longint      complete_zero_start = -1;
  longint      complete_zero_until = -1;
  longint      complete_zero_from = -1;

  string where;

  initial begin
    where = $sformatf("%m");
    errors = 0;
  end

  function automatic void report(string message);
    errors++;
    $display("ERROR [check] %0t: %s", $realtime, message);
  endfunction

  function automatic string describe();
    return where;
  endfunction

  always @(posedge core_clk) begin
    int          slot;
    logic        valid;
    logic [1:0]  kind;
    logic [11:0] tag;
    logic [35:0] data;
    logic [35:0] change;

    cycle++;
    slot = int'(cycle % DEPTH);

    if (core_rst_n !== 1'b1) begin
      reset_cycle = cycle;
      live_from = -1;
      search_may_run = 1'b0;
      overrun_zero_from = cycle + HOP;
      abandon_zero_from = -1;
      complete_zero_from = cycle + SETTLE;
    end else if (live_from < 0 && reset_cycle >= 0) begin
      live_from = cycle + HOP + 2;
    end

    if (core_ingress_rst_n !== 1'b1) begin
      search_may_run = 1'b0;
      abandon_zero_from = -1;
    end

    // requests
    if (core_rst_n === 1'b1 && ctl_valid === 1'b1) begin
      case (ctl_op)
        OP_ACQ_START, OP_SEARCH: begin
          search_may_run = 1'b1;
          overrun_zero_from = -1;
          complete_zero_from = -1;
          complete_zero_start = cycle + SETTLE;
          complete_zero_until = cycle + search_cycles;
        end
        OP_TRACK_START, OP_ABORT: begin
          search_may_run = 1'b0;
          if (complete_zero_from < 0)
            complete_zero_from = cycle + SETTLE;
        end
        OP_CLEAR: begin
          if (!search_may_run && overrun_zero_from < 0)
            overrun_zero_from = cycle + HOP;
          if (core_ingress_rst_n === 1'b1)
            abandon_zero_from = cycle + HOP;
        end
        default: ;
      endcase
    end

    // the word that entered one hop ago
    valid = in_valid[int'((cycle - HOP + DEPTH) % DEPTH)];
    kind = in_kind[int'((cycle - HOP + DEPTH) % DEPTH)];
    tag = in_tag[int'((cycle - HOP + DEPTH) % DEPTH)];
    data = in_data[int'((cycle - HOP + DEPTH) % DEPTH)];

    if (live_from >= 0 && cycle >= live_from) begin
      if (rpt_out_valid !== valid)
        report($sformatf("%s: rpt_out_valid %b, but the word %0d cycles earlier had valid %b",
                         describe(), rpt_out_valid, HOP, valid));
      else if (valid) begin
        change = rpt_out_data - data;
        if (rpt_out_kind !== kind)
          report($sformatf("%s: word of kind %0d left as kind %0d", describe(), kind, rpt_out_kind));
        case (kind)
          SUM_LAG: begin
            if (rpt_out_tag !== tag)
              report($sformatf("%s: SUM_LAG tag %03h left as %03h", describe(), tag, rpt_out_tag));
            if (change > 36'h0_8000_0000)
              report($sformatf("%s: SUM_LAG %03h added %09h, more than a tap's power",
                               describe(), tag, change));
          end
          SUM_DISC: begin
            if (rpt_out_tag !== tag)
              report($sformatf("%s: SUM_DISC tag %03h left as %03h", describe(), tag, rpt_out_tag));
            case (tag[3:0])
              4'd0, 4'd1, 4'd2:
                if (change > 36'h0_0200_0000)
                  report($sformatf("%s: SUM_DISC item %0d added %09h, more than a lane power",
                                   describe(), tag[3:0], change));
              4'd3, 4'd4:
                if (change > 36'h0_0200_0000 && change < 36'hF_FE00_0000)
                  report($sformatf("%s: SUM_DISC item %0d added %09h, more than a lane product",
                                   describe(), tag[3:0], change));
              4'd5:
                if (change > 36'd131071)
                  report($sformatf("%s: SUM_DISC power estimate added %09h, more than 17 bits",
                                   describe(), change));
              default:
                if (change != 0)
                  report($sformatf("%s: SUM_DISC item %0d added %09h, items above 5 add 0",
                                   describe(), tag[3:0], change));
            endcase
          end
          SLOT:
            if (tag[3]) begin
              if (rpt_out_tag !== tag || rpt_out_data !== data)
                report($sformatf("%s: taken SLOT %03h_%09h left changed as %03h_%09h",
                                 describe(), tag, data, rpt_out_tag, rpt_out_data));
            end else if (tag[2:0] != 3'd0) begin
              if (rpt_out_tag !== {tag[11:3], tag[2:0] - 3'd1} || rpt_out_data !== data)
                report($sformatf("%s: SLOT %03h_%09h passing on left as %03h_%09h",
                                 describe(), tag, data, rpt_out_tag, rpt_out_data));
            end else begin
              if (rpt_out_tag !== (tag | 12'h008))
                report($sformatf("%s: SLOT %03h taken here left with tag %03h",
                                 describe(), tag, rpt_out_tag));
              check_item(tag[7:4], rpt_out_data, cycle);
            end
          POLL: begin
            if (rpt_out_tag !== tag)
              report($sformatf("%s: POLL tag %03h left as %03h", describe(), tag, rpt_out_tag));
            if (rpt_out_data[35:7] !== data[35:7] || (rpt_out_data[6:0] & ~data[6:0]) != 7'd0)
              report($sformatf("%s: POLL %09h left as %09h, flags may only clear bits 6 to 0",
                               describe(), data, rpt_out_data));
            check_flags(data[6:0], rpt_out_data[6:0], cycle);
          end
          default: ;
        endcase
      end
    end

    in_valid[slot] = (core_rst_n === 1'b1) && (rpt_in_valid === 1'b1);
    in_kind[slot] = rpt_in_kind;
    in_tag[slot] = rpt_in_tag;
    in_data[slot] = rpt_in_data;
  end

  // Own slot items
  function automatic void check_item(logic [3:0] item, logic [35:0] value, longint now);
    case (item)
      4'd0:
        if (value[35:32] != 4'd0)
          report($sformatf("%s: tap holding item %09h has bits above 31 set", describe(), value));
      4'd1: ;
      4'd2: begin
        if (value[35:16] != 20'd0 || value[7:4] != 4'd0)
          report($sformatf("%s: status item %09h has reserved bits set", describe(), value));
        if (value[2] && overrun_zero_from >= 0 && now - HOP >= overrun_zero_from)
          report($sformatf("%s: status item %09h reports a search overrun with no search pass since the last CLEAR",
                           describe(), value));
        if (value[0] && abandon_zero_from >= 0 && now - HOP >= abandon_zero_from)
          report($sformatf("%s: status item %09h reports an abandoned frame with no ingress reset since the last CLEAR",
                           describe(), value));
      end
      default:
        if (value != 36'd0)
          report($sformatf("%s: slot item %0d reads %09h, items above 2 read 0", describe(), item, value));
    endcase
  endfunction

  // Own ready flags, where the passing word still had the bit set
  function automatic void check_flags(logic [6:0] offered, logic [6:0] seen, longint now);
    if (offered[6] && seen[6] && ((complete_zero_from >= 0 && now - HOP >= complete_zero_from) ||
                                  (now - HOP >= complete_zero_start && now - HOP < complete_zero_until)))
      report($sformatf("%s: search complete flag set with no whole search since the last start",
                       describe()));
  endfunction

endmodule

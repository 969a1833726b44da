// Ring node: every byte leaves one ring_clk cycle after it arrives, and only the 6-byte frames
// addressed to NODE_ID are changed. An accepted write or read request is handed to the register
// file over a four-phase req/ack handshake once its last byte is in; read data come back in a
// later read-return frame, so no frame waits on the clk domain. The flag in byte 0 is decided
// from ring_clk state alone: accepted or refused for requests, ready or busy for read returns.
module rut_ring
  import rut_pkg::*;
#(
  parameter logic [4:0] NODE_ID = 5'd1
) (
  input  logic ring_clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [7:0] in_data,
  output logic out_valid,
  output logic [7:0] out_data,
  output logic req,
  output logic req_we,
  output logic [7:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic ack,
  input  logic [31:0] rsp_rdata,
  input  logic core_up
);

  localparam logic [1:0] TYPE_NONE = 2'b00;
  localparam logic [1:0] TYPE_WRITE = 2'b01;
  localparam logic [1:0] TYPE_READ = 2'b10;
  localparam logic [1:0] TYPE_RETURN = 2'b11;

  // byte positions; POS_NONE covers bytes past the sixth and the time before the first gap
  localparam logic [2:0] POS_CMD = 3'd0;
  localparam logic [2:0] POS_ADDR = 3'd1;
  localparam logic [2:0] POS_DATA3 = 3'd2;
  localparam logic [2:0] POS_DATA2 = 3'd3;
  localparam logic [2:0] POS_DATA1 = 3'd4;
  localparam logic [2:0] POS_DATA0 = 3'd5;
  localparam logic [2:0] POS_NONE = 3'd6;

  logic ack_sync;
  logic core_up_sync;
  logic [2:0] pos_q;
  logic accepted_q;
  logic fill_q;
  logic req_q;
  logic req_we_q;
  logic [7:0] req_addr_q;
  logic [31:0] req_wdata_q;
  logic ret_valid_q;
  logic [7:0] ret_addr_q;
  logic [31:0] ret_data_q;
  logic out_valid_q;
  logic [7:0] out_data_q;

  logic [1:0] cmd_type;
  logic is_cmd;
  logic is_last;
  logic for_node;
  logic busy;
  logic accept;
  logic flag;
  logic issue;
  logic take_data;
  logic [7:0] out_data_next;

  // crossings from the clk domain
  rut_sync u_sync_ack (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  rut_sync u_sync_core_up (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_up),
    .q     (core_up_sync)
  );

  // byte position
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      pos_q <= POS_NONE;
    end else if (!in_valid) begin
      pos_q <= POS_CMD;
    end else if (pos_q != POS_NONE) begin
      pos_q <= pos_q + 3'd1;
    end
  end

  // frame decode
  assign cmd_type = in_data[7:6];
  assign is_cmd = in_valid && (pos_q == POS_CMD);
  assign is_last = in_valid && (pos_q == POS_DATA0);
  assign for_node = is_cmd && (in_data[4:0] == NODE_ID) && (cmd_type != TYPE_NONE);

  // Both synchronisers read 0 for two cycles after reset, whatever ack is; core_up_sync stays
  // 0 until then, so it also keeps a stale low ack_sync from letting a request in.
  assign busy = req_q || ack_sync;
  assign accept = for_node && ((cmd_type == TYPE_WRITE) || (cmd_type == TYPE_READ)) && !busy && core_up_sync;
  assign flag = (cmd_type == TYPE_RETURN) ? ret_valid_q : accept;
  assign issue = accepted_q && is_last;
  assign take_data = req_q && ack_sync && !req_we_q;

  // accepted request frame in progress; a short frame drops it
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      accepted_q <= 1'b0;
    end else if (accept) begin
      accepted_q <= 1'b1;
    end else if (!in_valid || is_last) begin
      accepted_q <= 1'b0;
    end
  end

  // read-return frame being filled
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      fill_q <= 1'b0;
    end else if (is_cmd) begin
      fill_q <= for_node && (cmd_type == TYPE_RETURN) && ret_valid_q;
    end else if (!in_valid || is_last) begin
      fill_q <= 1'b0;
    end
  end

  // The request fields have no reset: the register file may still be taking a request when a
  // lone ring reset drops req, and must then see the fields unchanged.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      req_we_q <= (cmd_type == TYPE_WRITE);
    end
    if (accepted_q && in_valid) begin
      case (pos_q)
        POS_ADDR:  req_addr_q <= in_data;
        POS_DATA3: req_wdata_q[31:24] <= in_data;
        POS_DATA2: req_wdata_q[23:16] <= in_data;
        POS_DATA1: req_wdata_q[15:8] <= in_data;
        POS_DATA0: req_wdata_q[7:0] <= in_data;
        default:   ;
      endcase
    end
  end

  // handshake
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else if (issue) begin
      req_q <= 1'b1;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  // read data, qualified by the synchronised ack
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ret_addr_q <= 8'h00;
      ret_data_q <= 32'h0000_0000;
    end else if (take_data) begin
      ret_addr_q <= req_addr_q;
      ret_data_q <= rsp_rdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ret_valid_q <= 1'b0;
    end else if (take_data) begin
      ret_valid_q <= 1'b1;
    end else if (issue && !req_we_q) begin
      ret_valid_q <= 1'b0;
    end else if (fill_q && is_last) begin
      ret_valid_q <= 1'b0;
    end
  end

  // output byte
  always_comb begin
    out_data_next = in_data;
    if (for_node) begin
      out_data_next[5] = flag;
    end
    if (fill_q && in_valid) begin
      case (pos_q)
        POS_ADDR:  out_data_next = ret_addr_q;
        POS_DATA3: out_data_next = ret_data_q[31:24];
        POS_DATA2: out_data_next = ret_data_q[23:16];
        POS_DATA1: out_data_next = ret_data_q[15:8];
        POS_DATA0: out_data_next = ret_data_q[7:0];
        default:   ;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= 8'h00;
    end else begin
      out_valid_q <= in_valid;
      out_data_q <= out_data_next;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign req = req_q;
  assign req_we = req_we_q;
  assign req_addr = req_addr_q;
  assign req_wdata = req_wdata_q;

endmodule

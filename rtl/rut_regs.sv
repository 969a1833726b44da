// Register file behind the ring node: configuration, sticky status, event counters, band view
// and unit peek. A request is taken on the synchronised req once core_up is high (32 cycles
// after reset), carried out the next cycle (write, or read into rsp_rdata) and answered by
// raising ack, which falls once req has fallen. Status inputs are registered on entry, so the
// counters lag them by two cycles (CNT_UNDERFLOW and STATUS.underflow by three).
// A CAPACITY write takes effect only while no unit is listed and no open or close is in flight
// (counted from the intake's ins_taken to the link manager's ins_done), since every band
// divider and list position depends on C (review R3-7); otherwise STATUS.cap_refused is set.
// The same count gives the victim selector ins_idle (none in flight).
// The band logic of each half of the bank row reads its own copy of the capacity register.
module rut_regs
  import rut_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  input  logic req_we,
  input  logic [7:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic ack,
  output logic [31:0] rsp_rdata,
  output logic core_up,
  output logic [CNT_W-1:0] cfg_cap,
  output logic [1:0][CNT_W-1:0] cfg_cap_bank,
  output logic [4:0] cfg_epoch_shift,
  output logic cfg_epoch_en,
  input  logic [EPOCH_W-1:0] epoch_now,
  input  logic [NUM_BANDS-1:0] band_nonempty,
  input  logic [NUM_BANDS-1:0][UNIT_W-1:0] band_head,
  input  logic [NUM_BANDS-1:0][OCC_W-1:0] band_occ,
  input  logic init_done,
  input  logic fatal,
  input  logic ins_taken,
  input  logic ins_done,
  output logic ins_idle,
  input  logic [2:0] stat_dec_accepted,
  input  logic [1:0] stat_merges,
  input  logic stat_stall,
  input  logic [NUM_BANKS-1:0][MAMT_W-1:0] stat_underflow_units,
  input  logic stat_move,
  input  logic stat_ecc_corr,
  input  logic stat_ecc_uncorr,
  input  logic stat_reopen,
  input  logic stat_ev_dropped,
  input  logic stat_victim,
  output logic [UNIT_W-1:0] pk_unit,
  output logic [NUM_BANKS-1:0] pk_bank_valid,
  output logic pk_mark,
  input  logic [NUM_BANKS-1:0] pk_bank_ready,
  input  logic [NUM_BANKS-1:0] pk_bank_rsp_valid,
  input  cnt_entry_t [NUM_BANKS-1:0] pk_bank_rsp_entry,
  output logic pk_link_valid,
  input  logic pk_link_ready,
  input  logic pk_link_rsp_valid,
  input  link_entry_t pk_link_rsp_entry,
  input  logic [1:0] pk_link_rsp_ecc
);

  localparam logic [31:0] ID_VALUE = 32'h5255_5401;
  localparam int unsigned SUM_W = MAMT_W + 2;
  localparam int unsigned UP_W = 5;
  // inserts in flight: intake, crossbar, 8 x (queue, two pipeline and five band stages, event
  // FIFO), link stage and op: at most 196
  localparam int unsigned FLIGHT_W = 8;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_CAPACITY = 8'h02;
  localparam logic [7:0] ADDR_EPOCH_SHIFT = 8'h03;
  localparam logic [7:0] ADDR_EPOCH_NOW = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_CNT_DEC = 8'h08;
  localparam logic [7:0] ADDR_CNT_MERGE = 8'h09;
  localparam logic [7:0] ADDR_CNT_MOVE = 8'h0A;
  localparam logic [7:0] ADDR_CNT_VICTIM = 8'h0B;
  localparam logic [7:0] ADDR_CNT_STALL = 8'h0C;
  localparam logic [7:0] ADDR_CNT_ECC_CORR = 8'h0D;
  localparam logic [7:0] ADDR_CNT_ECC_UNCORR = 8'h0E;
  localparam logic [7:0] ADDR_CNT_UNDERFLOW = 8'h0F;
  localparam logic [7:0] ADDR_PEEK_UNIT = 8'h10;
  localparam logic [7:0] ADDR_PEEK_COUNT = 8'h11;
  localparam logic [7:0] ADDR_PEEK_EPOCH = 8'h12;
  localparam logic [7:0] ADDR_PEEK_LINK = 8'h13;
  localparam logic [2:0] PAGE_LOW = 3'b000;
  localparam logic [2:0] PAGE_BAND = 3'b001;

  logic req_sync;
  logic take;
  logic go_q;
  logic ack_q;
  logic cmd_we_q;
  logic [7:0] cmd_addr_q;
  logic [CNT_W-1:0] cmd_wdata_q;
  logic [31:0] rdata_q;
  logic [UP_W-1:0] up_count_q;
  logic core_up_q;

  logic [CNT_W-1:0] cap_q;
  // copies of cap_q for the band logic of banks 0 to 3 (west) and 4 to 7 (east), which sit
  // about 130 um apart (runs/setup-and-clock-entry.rst, "The cap_q path on the 1.2 layout")
  logic [1:0][CNT_W-1:0] cap_bank_q;
  logic [4:0] epoch_shift_q;
  logic epoch_en_q;
  logic cap_refused_q;
  logic reopen_q;
  logic underflow_q;
  logic ev_dropped_q;

  logic [2:0] dec_accepted_q;
  logic [1:0] merges_q;
  logic stall_q;
  logic move_q;
  logic ecc_corr_q;
  logic ecc_uncorr_q;
  logic reopen_in_q;
  logic ev_dropped_in_q;
  logic victim_q;
  logic [NUM_BANKS-1:0][MAMT_W-1:0] underflow_units_q;
  logic [SUM_W-1:0] underflow_low_q;
  logic [SUM_W-1:0] underflow_high_q;

  logic [31:0] cnt_dec_q;
  logic [31:0] cnt_merge_q;
  logic [31:0] cnt_move_q;
  logic [31:0] cnt_victim_q;
  logic [31:0] cnt_stall_q;
  logic [31:0] cnt_ecc_corr_q;
  logic [31:0] cnt_ecc_uncorr_q;
  logic [31:0] cnt_underflow_q;

  logic [UNIT_W-1:0] peek_unit_q;
  logic peek_start_q;
  logic [UNIT_W-1:0] pk_unit_q;
  logic [NUM_BANKS-1:0] bank_req_q;
  logic pk_mark_q;
  logic bank_wait_q;
  logic link_req_q;
  logic link_wait_q;
  logic bank_done_q;
  logic link_done_q;
  cnt_entry_t bank_entry_q;
  logic [30:0] link_word_q;

  logic write;
  logic [FLIGHT_W-1:0] ins_flight_q;
  logic cap_ok;
  logic [5:2] status_clear;
  logic [SUM_W-1:0] underflow_low_sum;
  logic [SUM_W-1:0] underflow_high_sum;
  logic peek_write;
  logic peek_idle;
  logic peek_launch;
  logic bank_accept;
  logic bank_got;
  logic link_accept;
  logic link_got;
  logic peek_done;
  logic [30:0] link_word;
  logic [31 - CNT_W + 3:0] unused_bits;
  logic [31:0] low_word;
  logic [31:0] band_word;
  logic [31:0] read_word;

  // data bits that no register holds
  assign unused_bits = {req_wdata[31:CNT_W], pk_link_rsp_entry.rsvd};

  // request crossing
  rut_sync u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign take = req_sync && core_up_q && !ack_q && !go_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      go_q <= take;
      if (go_q) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // request fields, qualified by the synchronised req
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_we_q <= 1'b0;
      cmd_addr_q <= 8'h00;
      cmd_wdata_q <= '0;
    end else if (take) begin
      cmd_we_q <= req_we;
      cmd_addr_q <= req_addr;
      cmd_wdata_q <= req_wdata[CNT_W-1:0];
    end
  end

  // A reset that cuts an ack short leaves the node's synchroniser showing ack for up to three
  // ring_clk cycles, and the node may take rsp_rdata then. The register file therefore serves
  // no request for 32 cycles after reset (40 ns), so that a redone read cannot change the word
  // under that sample.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_count_q <= '0;
      core_up_q <= 1'b0;
    end else if (!core_up_q) begin
      up_count_q <= up_count_q + 1'b1;
      core_up_q <= (up_count_q == '1);
    end
  end

  assign write = go_q && cmd_we_q;

  // inserts between their transfer and their list event's table update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_flight_q <= '0;
    end else begin
      ins_flight_q <= ins_flight_q + FLIGHT_W'(ins_taken) - FLIGHT_W'(ins_done);
    end
  end

  a_flight_range: assert property (@(posedge clk) disable iff (!rst_n)
    !(ins_done && !ins_taken && ins_flight_q == '0) && !(ins_taken && !ins_done && ins_flight_q == '1));

  // no open or close between its transfer and its table update, for the selector after a stale unlink
  assign ins_idle = !ins_taken && (ins_flight_q == '0);

  // configuration
  assign cap_ok = (band_nonempty == '0) && !ins_taken && (ins_flight_q == '0) && (cmd_wdata_q[CNT_W-1:0] != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_en_q <= 1'b1;
      cap_q <= CAP_RESET;
      cap_bank_q <= {2{CAP_RESET}};
      epoch_shift_q <= EPOCH_SHIFT_RESET;
    end else if (write) begin
      if (cmd_addr_q == ADDR_CTRL) begin
        epoch_en_q <= cmd_wdata_q[0];
      end
      if ((cmd_addr_q == ADDR_CAPACITY) && cap_ok) begin
        cap_q <= cmd_wdata_q[CNT_W-1:0];
        cap_bank_q <= {2{cmd_wdata_q[CNT_W-1:0]}};
      end
      if (cmd_addr_q == ADDR_EPOCH_SHIFT) begin
        epoch_shift_q <= cmd_wdata_q[4:0];
      end
    end
  end

  // status inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_accepted_q <= 3'd0;
      merges_q <= 2'd0;
      stall_q <= 1'b0;
      move_q <= 1'b0;
      ecc_corr_q <= 1'b0;
      ecc_uncorr_q <= 1'b0;
      reopen_in_q <= 1'b0;
      ev_dropped_in_q <= 1'b0;
      victim_q <= 1'b0;
      underflow_units_q <= '0;
    end else begin
      dec_accepted_q <= stat_dec_accepted;
      merges_q <= stat_merges;
      stall_q <= stat_stall;
      move_q <= stat_move;
      ecc_corr_q <= stat_ecc_corr;
      ecc_uncorr_q <= stat_ecc_uncorr;
      reopen_in_q <= stat_reopen;
      ev_dropped_in_q <= stat_ev_dropped;
      victim_q <= stat_victim;
      underflow_units_q <= stat_underflow_units;
    end
  end

  // lost units, summed four banks at a time
  always_comb begin
    underflow_low_sum = '0;
    underflow_high_sum = '0;
    for (int b = 0; b < NUM_BANKS / 2; b++) begin
      underflow_low_sum = underflow_low_sum + SUM_W'(underflow_units_q[b]);
      underflow_high_sum = underflow_high_sum + SUM_W'(underflow_units_q[b + NUM_BANKS / 2]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underflow_low_q <= '0;
      underflow_high_q <= '0;
    end else begin
      underflow_low_q <= underflow_low_sum;
      underflow_high_q <= underflow_high_sum;
    end
  end

  // sticky status; a set in the cycle of a clearing write wins
  assign status_clear = (write && (cmd_addr_q == ADDR_STATUS)) ? cmd_wdata_q[5:2] : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_refused_q <= 1'b0;
      reopen_q <= 1'b0;
      underflow_q <= 1'b0;
      ev_dropped_q <= 1'b0;
    end else begin
      cap_refused_q <= (cap_refused_q && !status_clear[2]) || (write && (cmd_addr_q == ADDR_CAPACITY) && !cap_ok);
      reopen_q <= (reopen_q && !status_clear[3]) || reopen_in_q;
      underflow_q <= (underflow_q && !status_clear[4]) || (underflow_low_q != '0) || (underflow_high_q != '0);
      ev_dropped_q <= (ev_dropped_q && !status_clear[5]) || ev_dropped_in_q;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_dec_q <= 32'd0;
      cnt_merge_q <= 32'd0;
      cnt_move_q <= 32'd0;
      cnt_victim_q <= 32'd0;
      cnt_stall_q <= 32'd0;
      cnt_ecc_corr_q <= 32'd0;
      cnt_ecc_uncorr_q <= 32'd0;
      cnt_underflow_q <= 32'd0;
    end else begin
      cnt_dec_q <= cnt_dec_q + 32'(dec_accepted_q);
      cnt_merge_q <= cnt_merge_q + 32'(merges_q);
      cnt_move_q <= cnt_move_q + 32'(move_q);
      cnt_victim_q <= cnt_victim_q + 32'(victim_q);
      cnt_stall_q <= cnt_stall_q + 32'(stall_q);
      cnt_ecc_corr_q <= cnt_ecc_corr_q + 32'(ecc_corr_q);
      cnt_ecc_uncorr_q <= cnt_ecc_uncorr_q + 32'(ecc_uncorr_q);
      cnt_underflow_q <= cnt_underflow_q + 32'(underflow_low_q) + 32'(underflow_high_q);
    end
  end

  // Unit peek. A peek written while one is in flight waits until both old requests are
  // answered and their results dropped, so the banks and the link manager never see a request
  // withdrawn or two at once. pk_mark is high in the first cycle of the bank request: the intake
  // then marks the ops of the peek's bank it holds, which the bank lets go ahead of the peek.
  assign peek_write = write && (cmd_addr_q == ADDR_PEEK_UNIT);
  assign peek_idle = (bank_req_q == '0) && !bank_wait_q && !link_req_q && !link_wait_q;
  assign peek_launch = peek_start_q && peek_idle;
  assign bank_accept = (bank_req_q & pk_bank_ready) != '0;
  assign bank_got = bank_wait_q && pk_bank_rsp_valid[bank_of(pk_unit_q)];
  assign link_accept = link_req_q && pk_link_ready;
  assign link_got = link_wait_q && pk_link_rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peek_unit_q <= '0;
      peek_start_q <= 1'b0;
    end else if (peek_write) begin
      peek_unit_q <= cmd_wdata_q[UNIT_W-1:0];
      peek_start_q <= 1'b1;
    end else if (peek_launch) begin
      peek_start_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_unit_q <= '0;
      bank_req_q <= '0;
      link_req_q <= 1'b0;
      pk_mark_q <= 1'b0;
    end else if (peek_launch) begin
      pk_mark_q <= 1'b1;
      pk_unit_q <= peek_unit_q;
      bank_req_q <= NUM_BANKS'(1) << bank_of(peek_unit_q);
      link_req_q <= 1'b1;
    end else begin
      pk_mark_q <= 1'b0;
      if (bank_accept) begin
        bank_req_q <= '0;
      end
      if (link_accept) begin
        link_req_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wait_q <= 1'b0;
      link_wait_q <= 1'b0;
    end else begin
      if (bank_accept) begin
        bank_wait_q <= 1'b1;
      end else if (bank_got) begin
        bank_wait_q <= 1'b0;
      end
      if (link_accept) begin
        link_wait_q <= 1'b1;
      end else if (link_got) begin
        link_wait_q <= 1'b0;
      end
    end
  end

  // peek results
  assign link_word = {pk_link_rsp_ecc, pk_link_rsp_entry.prev, pk_link_rsp_entry.next, pk_link_rsp_entry.band, pk_link_rsp_entry.state};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_done_q <= 1'b0;
      bank_entry_q <= '0;
    end else if (peek_write) begin
      bank_done_q <= 1'b0;
    end else if (bank_got && !peek_start_q) begin
      bank_done_q <= 1'b1;
      bank_entry_q <= pk_bank_rsp_entry[bank_of(pk_unit_q)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_done_q <= 1'b0;
      link_word_q <= '0;
    end else if (peek_write) begin
      link_done_q <= 1'b0;
    end else if (link_got && !peek_start_q) begin
      link_done_q <= 1'b1;
      link_word_q <= link_word;
    end
  end

  assign peek_done = bank_done_q && link_done_q;

  // read data
  always_comb begin
    low_word = 32'h0000_0000;
    case ({3'b000, cmd_addr_q[4:0]})
      ADDR_ID:             low_word = ID_VALUE;
      ADDR_CTRL:           low_word = {31'd0, epoch_en_q};
      ADDR_CAPACITY:       low_word = {{(32 - CNT_W){1'b0}}, cap_q};
      ADDR_EPOCH_SHIFT:    low_word = {27'd0, epoch_shift_q};
      ADDR_EPOCH_NOW:      low_word = {{(32 - EPOCH_W){1'b0}}, epoch_now};
      ADDR_STATUS:         low_word = {26'd0, ev_dropped_q, underflow_q, reopen_q, cap_refused_q, fatal, init_done};
      ADDR_CNT_DEC:        low_word = cnt_dec_q;
      ADDR_CNT_MERGE:      low_word = cnt_merge_q;
      ADDR_CNT_MOVE:       low_word = cnt_move_q;
      ADDR_CNT_VICTIM:     low_word = cnt_victim_q;
      ADDR_CNT_STALL:      low_word = cnt_stall_q;
      ADDR_CNT_ECC_CORR:   low_word = cnt_ecc_corr_q;
      ADDR_CNT_ECC_UNCORR: low_word = cnt_ecc_uncorr_q;
      ADDR_CNT_UNDERFLOW:  low_word = cnt_underflow_q;
      ADDR_PEEK_UNIT:      low_word = {{(32 - UNIT_W){1'b0}}, peek_unit_q};
      ADDR_PEEK_COUNT:     low_word = {peek_done, {(31 - CNT_W){1'b0}}, bank_entry_q.count};
      ADDR_PEEK_EPOCH:     low_word = {peek_done, {(31 - EPOCH_W){1'b0}}, bank_entry_q.epoch};
      ADDR_PEEK_LINK:      low_word = {peek_done, link_word_q};
      default:             low_word = 32'h0000_0000;
    endcase
  end

  assign band_word = {band_nonempty[cmd_addr_q[4:0]], {(31 - UNIT_W - OCC_W){1'b0}}, band_head[cmd_addr_q[4:0]], band_occ[cmd_addr_q[4:0]]};

  always_comb begin
    case (cmd_addr_q[7:5])
      PAGE_LOW:  read_word = low_word;
      PAGE_BAND: read_word = band_word;
      default:   read_word = 32'h0000_0000;
    endcase
  end

  // rsp_rdata has no reset: the ring node may sample it just after a core reset drops ack, so
  // it must not change then.
  always_ff @(posedge clk) begin
    if (go_q && !cmd_we_q) begin
      rdata_q <= read_word;
    end
  end

  assign ack = ack_q;
  assign rsp_rdata = rdata_q;
  assign core_up = core_up_q;
  assign cfg_cap = cap_q;
  assign cfg_cap_bank = cap_bank_q;
  assign cfg_epoch_shift = epoch_shift_q;
  assign cfg_epoch_en = epoch_en_q;
  assign pk_unit = pk_unit_q;
  assign pk_bank_valid = bank_req_q;
  assign pk_mark = pk_mark_q;
  assign pk_link_valid = link_req_q;

endmodule

// Unit bench of rut_ring and rut_regs on two asynchronous clocks, against a cycle model of the register file.
// verilator lint_off ZERODLY
module rut_ring_tb;
  import rut_pkg::*;

  localparam logic [4:0] NODE = 5'd1;
  localparam logic [1:0] TYPE_NONE = 2'b00;
  localparam logic [1:0] TYPE_WRITE = 2'b01;
  localparam logic [1:0] TYPE_READ = 2'b10;
  localparam logic [1:0] TYPE_RETURN = 2'b11;
  localparam logic [2:0] POS_NONE = 3'd6;
  localparam int MAX_TRIES = 400;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_CAPACITY = 8'h02;
  localparam logic [7:0] ADDR_EPOCH_SHIFT = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_CNT_UNDERFLOW = 8'h0F;
  localparam logic [7:0] ADDR_PEEK_UNIT = 8'h10;
  localparam logic [7:0] ADDR_PEEK_COUNT = 8'h11;
  localparam logic [7:0] ADDR_PEEK_EPOCH = 8'h12;
  localparam logic [7:0] ADDR_PEEK_LINK = 8'h13;

  // band input modes
  localparam int BAND_RANDOM = 0;
  localparam int BAND_EMPTY = 1;
  localparam int BAND_LISTED = 2;

  // xorshift generator, one per process so that each stream depends on the seed alone
  class rng_c;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int n);
      return int'(next() % 32'(n));
    endfunction
  endclass

  // one input frame (a run of in_valid) and what the node sent on for it
  typedef struct {
    int len;
    logic [7:0][7:0] in_bytes;
    logic [7:0][7:0] out_bytes;
    logic reset_hit;
    logic acted;
  } result_t;

  // an accepted request frame, waiting for its register access
  typedef struct {
    logic we;
    logic [7:0] addr;
    logic [31:0] data;
    logic optional;
  } access_t;

  // clk-domain inputs as sampled at one edge
  typedef struct {
    logic rst_n;
    logic [EPOCH_W-1:0] epoch_now;
    logic [NUM_BANDS-1:0] band_nonempty;
    logic [NUM_BANDS-1:0][UNIT_W-1:0] band_head;
    logic [NUM_BANDS-1:0][OCC_W-1:0] band_occ;
    logic init_done;
    logic fatal;
    logic [2:0] dec;
    logic [1:0] merges;
    logic stall;
    logic [NUM_BANKS-1:0][MAMT_W-1:0] underflow;
    logic move;
    logic ecc_corr;
    logic ecc_uncorr;
    logic reopen;
    logic ev_dropped;
    logic victim;
    logic bank_rsp;
    cnt_entry_t bank_entry;
    longint bank_launch;
    logic link_rsp;
    logic [30:0] link_word;
    longint link_launch;
  } clk_in_t;

  // register file model
  typedef struct {
    logic [CNT_W-1:0] cap;
    logic [4:0] shift;
    logic epoch_en;
    logic cap_refused;
    logic reopen;
    logic underflow;
    logic ev_dropped;
    logic [7:0][31:0] cnt;
    logic [2:0] in_dec;
    logic [1:0] in_merges;
    logic in_stall;
    logic in_move;
    logic in_ecc_corr;
    logic in_ecc_uncorr;
    logic in_reopen;
    logic in_ev_dropped;
    logic in_victim;
    logic [NUM_BANKS-1:0][MAMT_W-1:0] in_underflow;
    logic [8:0] underflow_low;
    logic [8:0] underflow_high;
    logic [UNIT_W-1:0] peek_unit;
    logic bank_done;
    logic link_done;
    cnt_entry_t bank_entry;
    logic [30:0] link_word;
    longint peek_write_edge;
  } model_t;

  int errors = 0;
  int unsigned seed;
  int clk_period;
  int ring_period;

  task automatic fail(input string msg);
    errors++;
    $display("ERROR %0t: %s", $time, msg);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors, stopped early)", errors);
      $error("bench failed");
      $finish;
    end
  endtask

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_arst_n = 1'b0;
  logic ring_arst_n = 1'b0;
  logic func_rst_n;
  logic node_rst_n;

  // ring side
  logic in_valid = 1'b0;
  logic [7:0] in_data = 8'h00;
  logic out_valid;
  logic [7:0] out_data;

  // handshake
  logic req;
  logic req_we;
  logic [7:0] req_addr;
  logic [31:0] req_wdata;
  logic ack;
  logic [31:0] rsp_rdata;
  logic core_up;

  // register file side
  logic [CNT_W-1:0] cfg_cap;
  logic [4:0] cfg_epoch_shift;
  logic cfg_epoch_en;
  logic [EPOCH_W-1:0] epoch_now = '0;
  logic [NUM_BANDS-1:0] band_nonempty = '0;
  logic [NUM_BANDS-1:0][UNIT_W-1:0] band_head = '0;
  logic [NUM_BANDS-1:0][OCC_W-1:0] band_occ = '0;
  logic init_done = 1'b0;
  logic fatal = 1'b0;
  logic [2:0] stat_dec_accepted = '0;
  logic [1:0] stat_merges = '0;
  logic stat_stall = 1'b0;
  logic [NUM_BANKS-1:0][MAMT_W-1:0] stat_underflow_units = '0;
  logic stat_move = 1'b0;
  logic stat_ecc_corr = 1'b0;
  logic stat_ecc_uncorr = 1'b0;
  logic stat_reopen = 1'b0;
  logic stat_ev_dropped = 1'b0;
  logic stat_victim = 1'b0;
  logic [UNIT_W-1:0] pk_unit;
  logic [NUM_BANKS-1:0] pk_bank_valid;
  logic [NUM_BANKS-1:0] pk_bank_ready = '0;
  logic [NUM_BANKS-1:0] pk_bank_rsp_valid = '0;
  cnt_entry_t [NUM_BANKS-1:0] pk_bank_rsp_entry = '0;
  logic pk_link_valid;
  logic pk_link_ready = 1'b0;
  logic pk_link_rsp_valid = 1'b0;
  link_entry_t pk_link_rsp_entry = '0;
  logic [1:0] pk_link_rsp_ecc = 2'b00;

  // bench knobs, set by the test sequence
  logic stat_on = 1'b0;
  int band_mode = BAND_RANDOM;
  int rsp_delay_max = 4;
  logic pulse_reopen = 1'b0;
  logic pulse_underflow = 1'b0;
  logic pulse_ev_dropped = 1'b0;
  logic reset_at_ack_done = 1'b0;

  rut_rst_sync u_rst_core (
    .clk       (clk),
    .arst_n    (core_arst_n),
    .test_mode (1'b0),
    .rst_n_o   (func_rst_n)
  );

  rut_rst_sync u_rst_ring (
    .clk       (ring_clk),
    .arst_n    (ring_arst_n),
    .test_mode (1'b0),
    .rst_n_o   (node_rst_n)
  );

  rut_ring #(
    .NODE_ID (NODE)
  ) u_ring (
    .ring_clk  (ring_clk),
    .rst_n     (node_rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .req       (req),
    .req_we    (req_we),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .ack       (ack),
    .rsp_rdata (rsp_rdata),
    .core_up   (core_up)
  );

  rut_regs u_regs (
    .clk                  (clk),
    .rst_n                (func_rst_n),
    .req                  (req),
    .req_we               (req_we),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .ack                  (ack),
    .rsp_rdata            (rsp_rdata),
    .core_up              (core_up),
    .cfg_cap              (cfg_cap),
    .cfg_epoch_shift      (cfg_epoch_shift),
    .cfg_epoch_en         (cfg_epoch_en),
    .epoch_now            (epoch_now),
    .band_nonempty        (band_nonempty),
    .band_head            (band_head),
    .band_occ             (band_occ),
    .init_done            (init_done),
    .fatal                (fatal),
    .ins_taken            (1'b0),
    .ins_done             (1'b0),
    .ins_idle             (),
    .stat_dec_accepted    (stat_dec_accepted),
    .stat_merges          (stat_merges),
    .stat_stall           (stat_stall),
    .stat_underflow_units (stat_underflow_units),
    .stat_move            (stat_move),
    .stat_ecc_corr        (stat_ecc_corr),
    .stat_ecc_uncorr      (stat_ecc_uncorr),
    .stat_reopen          (stat_reopen),
    .stat_ev_dropped      (stat_ev_dropped),
    .stat_victim          (stat_victim),
    .pk_unit              (pk_unit),
    .pk_bank_valid        (pk_bank_valid),
    .pk_bank_ready        (pk_bank_ready),
    .pk_bank_rsp_valid    (pk_bank_rsp_valid),
    .pk_bank_rsp_entry    (pk_bank_rsp_entry),
    .pk_link_valid        (pk_link_valid),
    .pk_link_ready        (pk_link_ready),
    .pk_link_rsp_valid    (pk_link_rsp_valid),
    .pk_link_rsp_entry    (pk_link_rsp_entry),
    .pk_link_rsp_ecc      (pk_link_rsp_ecc)
  );

  // shared between the monitors and the test sequence
  access_t access_q[$];
  result_t result_q[$];
  logic [31:0] last_read_value;
  logic read_value_valid = 1'b0;
  logic [UNIT_W-1:0] last_bank_unit = '0;

  //--------------------------------------------------------------------------
  // clk domain: register file model, peek responders, input drivers
  //--------------------------------------------------------------------------

  rng_c clk_rng;
  model_t model;
  clk_in_t prev_in;
  clk_in_t cur_in;
  longint clk_edge = 0;
  logic clk_have_prev = 1'b0;
  logic clk_started = 1'b0;
  logic ack_seen = 1'b0;
  logic [31:0] rsp_seen;
  logic core_reset_since_access = 1'b0;
  access_t last_access;
  int accesses_done = 0;
  int up_edges = 0;
  int core_resets_in_handshake = 0;
  int ring_resets_in_frame = 0;
  logic func_rst_last = 1'b0;
  logic node_rst_last = 1'b0;

  // responder state
  logic bank_seen = 1'b0;
  logic bank_wait = 1'b0;
  int bank_delay = 0;
  longint bank_launch = 0;
  logic [UNIT_W-1:0] bank_unit = '0;
  logic [2:0] bank_sel = 3'd0;
  logic link_seen = 1'b0;
  logic link_wait = 1'b0;
  int link_delay = 0;
  longint link_launch = 0;
  logic [UNIT_W-1:0] link_unit = '0;
  logic [2:0] rsp_sel_drv = 3'd0;
  longint bank_launch_drv = 0;
  longint link_launch_drv = 0;

  function automatic model_t model_reset(longint edge_index);
    model_t m;
    m.cap = CAP_RESET;
    m.shift = EPOCH_SHIFT_RESET;
    m.epoch_en = 1'b1;
    m.cap_refused = 1'b0;
    m.reopen = 1'b0;
    m.underflow = 1'b0;
    m.ev_dropped = 1'b0;
    m.cnt = '0;
    m.in_dec = '0;
    m.in_merges = '0;
    m.in_stall = 1'b0;
    m.in_move = 1'b0;
    m.in_ecc_corr = 1'b0;
    m.in_ecc_uncorr = 1'b0;
    m.in_reopen = 1'b0;
    m.in_ev_dropped = 1'b0;
    m.in_victim = 1'b0;
    m.in_underflow = '0;
    m.underflow_low = '0;
    m.underflow_high = '0;
    m.peek_unit = '0;
    m.bank_done = 1'b0;
    m.link_done = 1'b0;
    m.bank_entry = '0;
    m.link_word = '0;
    m.peek_write_edge = edge_index;
    return m;
  endfunction

  function automatic logic [31:0] model_read(model_t m, clk_in_t p, logic [7:0] addr);
    logic [4:0] b;
    logic done;
    b = addr[4:0];
    done = m.bank_done && m.link_done;
    if (addr[7:5] == 3'b001) begin
      return {p.band_nonempty[b], 8'd0, p.band_head[b], p.band_occ[b]};
    end
    if (addr[7:5] != 3'b000) begin
      return 32'd0;
    end
    case (addr[4:0])
      5'h00: return 32'h5255_5401;
      5'h01: return {31'd0, m.epoch_en};
      5'h02: return {13'd0, m.cap};
      5'h03: return {27'd0, m.shift};
      5'h04: return {19'd0, p.epoch_now};
      5'h05: return {26'd0, m.ev_dropped, m.underflow, m.reopen, m.cap_refused, p.fatal, p.init_done};
      5'h08, 5'h09, 5'h0A, 5'h0B, 5'h0C, 5'h0D, 5'h0E, 5'h0F: return m.cnt[addr[2:0]];
      5'h10: return {21'd0, m.peek_unit};
      5'h11: return {done, 12'd0, m.bank_entry.count};
      5'h12: return {done, 18'd0, m.bank_entry.epoch};
      5'h13: return {done, m.link_word};
      default: return 32'd0;
    endcase
  endfunction

  // Pair a register access with the accepted frame it carries out. Reads are compared on their
  // data bytes too, which the node passes on, so that a read dropped by a ring reset is never
  // taken for a later read of the same address.
  task automatic match_access(input logic we, input logic [7:0] addr, input logic [31:0] data);
    forever begin
      if ((access_q.size() != 0) && (access_q[0].we == we) && (access_q[0].addr == addr) && (access_q[0].data == data)) begin
        last_access = access_q.pop_front();
        core_reset_since_access = 1'b0;
        accesses_done++;
        return;
      end
      if (core_reset_since_access && (last_access.we == we) && (last_access.addr == addr) && (last_access.data == data)) begin
        return;
      end
      if ((access_q.size() != 0) && access_q[0].optional) begin
        void'(access_q.pop_front());
        continue;
      end
      fail($sformatf("register access we=%0d addr=%02h data=%08h matches no accepted frame", we, addr, data));
      return;
    end
  endtask

  // one step of the model for edge m, with the inputs sampled there
  task automatic model_step(input longint m, input clk_in_t p, input logic access);
    model_t n;
    logic [3:0] clear;
    logic cap_ok;
    logic peek_write;
    logic [31:0] expect_word;
    if (p.rst_n !== 1'b1) begin
      model = model_reset(m);
      return;
    end
    n = model;
    clear = 4'b0000;
    peek_write = 1'b0;
    cap_ok = (p.band_nonempty == '0) && (req_wdata[CNT_W-1:0] != '0);
    if (access) begin
      match_access(req_we, req_addr, req_wdata);
      if (!req_we) begin
        expect_word = model_read(model, p, req_addr);
        if (rsp_rdata !== expect_word) begin
          fail($sformatf("read of %02h returned %08h, model %08h", req_addr, rsp_rdata, expect_word));
        end
        last_read_value = expect_word;
        read_value_valid = 1'b1;
      end else begin
        case (req_addr)
          ADDR_CTRL: n.epoch_en = req_wdata[0];
          ADDR_CAPACITY: begin
            if (cap_ok) begin
              n.cap = req_wdata[CNT_W-1:0];
            end
          end
          ADDR_EPOCH_SHIFT: n.shift = req_wdata[4:0];
          ADDR_STATUS: clear = req_wdata[5:2];
          ADDR_PEEK_UNIT: begin
            n.peek_unit = req_wdata[UNIT_W-1:0];
            peek_write = 1'b1;
          end
          default: ;
        endcase
      end
    end

    // sticky status
    n.cap_refused = (model.cap_refused && !clear[0]) || (access && req_we && (req_addr == ADDR_CAPACITY) && !cap_ok);
    n.reopen = (model.reopen && !clear[1]) || model.in_reopen;
    n.underflow = (model.underflow && !clear[2]) || (model.underflow_low != '0) || (model.underflow_high != '0);
    n.ev_dropped = (model.ev_dropped && !clear[3]) || model.in_ev_dropped;

    // counters and their input stage
    n.cnt[0] = model.cnt[0] + 32'(model.in_dec);
    n.cnt[1] = model.cnt[1] + 32'(model.in_merges);
    n.cnt[2] = model.cnt[2] + 32'(model.in_move);
    n.cnt[3] = model.cnt[3] + 32'(model.in_victim);
    n.cnt[4] = model.cnt[4] + 32'(model.in_stall);
    n.cnt[5] = model.cnt[5] + 32'(model.in_ecc_corr);
    n.cnt[6] = model.cnt[6] + 32'(model.in_ecc_uncorr);
    n.cnt[7] = model.cnt[7] + 32'(model.underflow_low) + 32'(model.underflow_high);
    n.underflow_low = 9'(model.in_underflow[0]) + 9'(model.in_underflow[1]) + 9'(model.in_underflow[2]) + 9'(model.in_underflow[3]);
    n.underflow_high = 9'(model.in_underflow[4]) + 9'(model.in_underflow[5]) + 9'(model.in_underflow[6]) + 9'(model.in_underflow[7]);
    n.in_dec = p.dec;
    n.in_merges = p.merges;
    n.in_stall = p.stall;
    n.in_move = p.move;
    n.in_ecc_corr = p.ecc_corr;
    n.in_ecc_uncorr = p.ecc_uncorr;
    n.in_reopen = p.reopen;
    n.in_ev_dropped = p.ev_dropped;
    n.in_victim = p.victim;
    n.in_underflow = p.underflow;

    // peek: a result counts only for a request launched after the last PEEK_UNIT write
    if (peek_write) begin
      n.bank_done = 1'b0;
      n.link_done = 1'b0;
      n.peek_write_edge = m;
    end else begin
      if (p.bank_rsp && (p.bank_launch > model.peek_write_edge)) begin
        n.bank_done = 1'b1;
        n.bank_entry = p.bank_entry;
      end
      if (p.link_rsp && (p.link_launch > model.peek_write_edge)) begin
        n.link_done = 1'b1;
        n.link_word = p.link_word;
      end
    end
    model = n;
  endtask

  always @(posedge clk) begin
    logic access;

    // inputs as the design samples them at this edge
    cur_in.rst_n = func_rst_n;
    cur_in.epoch_now = epoch_now;
    cur_in.band_nonempty = band_nonempty;
    cur_in.band_head = band_head;
    cur_in.band_occ = band_occ;
    cur_in.init_done = init_done;
    cur_in.fatal = fatal;
    cur_in.dec = stat_dec_accepted;
    cur_in.merges = stat_merges;
    cur_in.stall = stat_stall;
    cur_in.underflow = stat_underflow_units;
    cur_in.move = stat_move;
    cur_in.ecc_corr = stat_ecc_corr;
    cur_in.ecc_uncorr = stat_ecc_uncorr;
    cur_in.reopen = stat_reopen;
    cur_in.ev_dropped = stat_ev_dropped;
    cur_in.victim = stat_victim;
    cur_in.bank_rsp = pk_bank_rsp_valid[rsp_sel_drv];
    cur_in.bank_entry = pk_bank_rsp_entry[rsp_sel_drv];
    cur_in.bank_launch = bank_launch_drv;
    cur_in.link_rsp = pk_link_rsp_valid;
    cur_in.link_word = {pk_link_rsp_ecc, pk_link_rsp_entry.prev, pk_link_rsp_entry.next, pk_link_rsp_entry.band, pk_link_rsp_entry.state};
    cur_in.link_launch = link_launch_drv;

    // model of the previous edge; ack rising there marks the access
    if (clk_have_prev) begin
      access = (prev_in.rst_n === 1'b1) && (ack === 1'b1) && (ack_seen !== 1'b1);
      up_edges = (prev_in.rst_n === 1'b1) ? up_edges + 1 : 0;
      model_step(clk_edge - 1, prev_in, access);
      if (prev_in.rst_n !== 1'b1) begin
        core_reset_since_access = 1'b1;
      end

      // outputs against the model
      if ((cfg_cap !== model.cap) || (cfg_epoch_shift !== model.shift) || (cfg_epoch_en !== model.epoch_en)) begin
        fail($sformatf("configuration outputs %05h/%0d/%0d, model %05h/%0d/%0d", cfg_cap, cfg_epoch_shift, cfg_epoch_en, model.cap, model.shift, model.epoch_en));
      end
      if (core_up !== (up_edges >= 32)) begin
        fail("core_up is not high exactly from the 32nd cycle after the core reset");
      end
      if ((ack === 1'b1) && (ack_seen === 1'b1) && (rsp_rdata !== rsp_seen)) begin
        fail("rsp_rdata changed while ack was high");
      end
    end
    if ((func_rst_last === 1'b1) && (func_rst_n === 1'b0) && ((req === 1'b1) || (ack === 1'b1))) begin
      core_resets_in_handshake++;
    end
    func_rst_last = func_rst_n;
    ack_seen = ack;
    rsp_seen = rsp_rdata;
    prev_in = cur_in;
    if (func_rst_n === 1'b0) begin
      clk_started = 1'b1;
    end
    clk_have_prev = clk_started;

    // peek responders; the banks and the link manager share the core reset
    if (func_rst_n !== 1'b1) begin
      bank_seen = 1'b0;
      bank_wait = 1'b0;
      link_seen = 1'b0;
      link_wait = 1'b0;
    end else begin
      if (pk_bank_valid != '0) begin
        if ((pk_bank_valid & (pk_bank_valid - 1'b1)) != '0) begin
          fail("more than one bank peek valid");
        end
        if (pk_bank_valid != (NUM_BANKS'(1) << pk_unit[2:0])) begin
          fail("bank peek valid not on the unit's bank");
        end
        if (!bank_seen) begin
          if (bank_wait) begin
            fail("bank peek request while a response is due");
          end
          bank_seen = 1'b1;
          bank_launch = clk_edge - 1;
          bank_unit = pk_unit;
          bank_sel = pk_unit[2:0];
          last_bank_unit = pk_unit;
        end else if (pk_unit != bank_unit) begin
          fail("pk_unit changed before the bank took the request");
        end
        if ((pk_bank_valid & pk_bank_ready) != '0) begin
          bank_seen = 1'b0;
          bank_wait = 1'b1;
          bank_delay = clk_rng.below(rsp_delay_max + 1);
        end
      end else if (bank_seen) begin
        fail("bank peek request withdrawn");
      end
      if (pk_link_valid) begin
        if (!link_seen) begin
          if (link_wait) begin
            fail("link peek request while a response is due");
          end
          link_seen = 1'b1;
          link_launch = clk_edge - 1;
          link_unit = pk_unit;
        end else if (pk_unit != link_unit) begin
          fail("pk_unit changed before the link manager took the request");
        end
        if (pk_link_ready) begin
          link_seen = 1'b0;
          link_wait = 1'b1;
          link_delay = clk_rng.below(rsp_delay_max + 1);
        end
      end else if (link_seen) begin
        fail("link peek request withdrawn");
      end
    end

    // responses and readies
    pk_bank_rsp_valid <= '0;
    pk_link_rsp_valid <= 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      pk_bank_rsp_entry[b] <= clk_rng.next();
    end
    pk_link_rsp_entry <= clk_rng.next();
    pk_link_rsp_ecc <= 2'(clk_rng.next());
    if (bank_wait && (func_rst_n === 1'b1)) begin
      if (bank_delay == 0) begin
        pk_bank_rsp_valid[bank_sel] <= 1'b1;
        rsp_sel_drv <= bank_sel;
        bank_launch_drv <= bank_launch;
        bank_wait = 1'b0;
      end else begin
        bank_delay--;
      end
    end
    if (link_wait && (func_rst_n === 1'b1)) begin
      if (link_delay == 0) begin
        pk_link_rsp_valid <= 1'b1;
        link_launch_drv <= link_launch;
        link_wait = 1'b0;
      end else begin
        link_delay--;
      end
    end
    pk_bank_ready <= NUM_BANKS'(clk_rng.next());
    pk_link_ready <= 1'(clk_rng.next());

    // status pulses
    if (stat_on) begin
      stat_dec_accepted <= 3'(clk_rng.below(5));
      stat_merges <= 2'(clk_rng.next());
      stat_stall <= (clk_rng.below(4) == 0);
      stat_move <= (clk_rng.below(3) == 0);
      stat_ecc_corr <= (clk_rng.below(8) == 0);
      stat_ecc_uncorr <= (clk_rng.below(16) == 0);
      stat_victim <= (clk_rng.below(5) == 0);
      stat_reopen <= (clk_rng.below(200) == 0);
      stat_ev_dropped <= (clk_rng.below(200) == 0);
      for (int b = 0; b < NUM_BANKS; b++) begin
        stat_underflow_units[b] <= (clk_rng.below(20) == 0) ? MAMT_W'(clk_rng.next()) : '0;
      end
    end else begin
      stat_dec_accepted <= '0;
      stat_merges <= '0;
      stat_stall <= 1'b0;
      stat_move <= 1'b0;
      stat_ecc_corr <= 1'b0;
      stat_ecc_uncorr <= 1'b0;
      stat_victim <= 1'b0;
      stat_reopen <= pulse_reopen;
      stat_ev_dropped <= pulse_ev_dropped;
      stat_underflow_units <= '0;
      if (pulse_underflow) begin
        stat_underflow_units[clk_rng.below(NUM_BANKS)] <= MAMT_W'(1 + clk_rng.below(127));
      end
      pulse_reopen = 1'b0;
      pulse_ev_dropped = 1'b0;
      pulse_underflow = 1'b0;
    end

    // slow inputs
    if (clk_rng.below(16) == 0) begin
      epoch_now <= EPOCH_W'(clk_rng.next());
    end
    if (clk_rng.below(200) == 0) begin
      init_done <= 1'(clk_rng.next());
      fatal <= 1'(clk_rng.next());
    end
    if (clk_rng.below(32) == 0) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        band_head[b] <= UNIT_W'(clk_rng.next());
        band_occ[b] <= OCC_W'(clk_rng.next());
      end
    end
    case (band_mode)
      BAND_EMPTY:  band_nonempty <= '0;
      BAND_LISTED: band_nonempty <= clk_rng.next() | 32'h0000_0100;
      default: begin
        if (clk_rng.below(32) == 0) begin
          band_nonempty <= (clk_rng.below(2) == 0) ? '0 : clk_rng.next();
        end
      end
    endcase
    clk_edge++;
  end

  //--------------------------------------------------------------------------
  // ring_clk domain: monitor of the node
  //--------------------------------------------------------------------------

  localparam int EXPECT_PASS = 0;
  localparam int EXPECT_FLAG = 1;
  localparam int EXPECT_FILL = 2;

  logic mon_have_prev = 1'b0;
  logic mon_started = 1'b0;
  logic mon_prev_rst = 1'b0;
  logic mon_prev_valid = 1'b0;
  logic [7:0] mon_prev_data = 8'h00;
  logic mon_prev_req = 1'b0;
  logic mon_prev_we = 1'b0;
  logic [7:0] mon_prev_addr = 8'h00;
  logic [31:0] mon_prev_wdata = '0;
  logic [31:0] mon_prev_rsp = '0;
  logic [31:0] mon_prev2_rsp = '0;
  logic [2:0] mon_ack_hist = 3'b000;
  logic [2:0] mon_core_hist = 3'b000;
  logic [1:0] mon_rst_hist = 2'b00;
  int expect_kind = EXPECT_PASS;
  logic [7:0] expect_byte = 8'h00;
  logic expect_return = 1'b0;
  logic expect_ready = 1'b0;
  logic must_accept = 1'b0;
  logic must_refuse = 1'b0;
  logic [2:0] mon_pos = POS_NONE;
  logic [1:0] mon_type = TYPE_NONE;
  logic mon_accepted = 1'b0;
  logic mon_fill = 1'b0;
  logic [7:0] mon_addr = 8'h00;
  logic [31:0] mon_data = '0;
  logic ret_ready = 1'b0;
  logic [7:0] ret_addr = 8'h00;
  logic [31:0] ret_data = '0;
  logic mon_in_frame = 1'b0;
  result_t mon_frame;
  int frames_accepted = 0;
  int frames_refused = 0;
  int returns_ready = 0;
  int returns_busy = 0;

  always @(posedge ring_clk) begin
    logic settled;
    logic [2:0] pos;

    // byte sampled at the previous edge against what the node sent on
    if (mon_have_prev) begin
      if (mon_prev_rst !== 1'b1) begin
        if ((out_valid !== 1'b0) || (out_data !== 8'h00)) begin
          fail("ring output not cleared by the node reset");
        end
      end else begin
        if (out_valid !== mon_prev_valid) begin
          fail("out_valid is not in_valid one cycle later");
        end
        case (expect_kind)
          EXPECT_FLAG: begin
            if ((out_data[7:6] !== mon_prev_data[7:6]) || (out_data[4:0] !== mon_prev_data[4:0])) begin
              fail("command byte changed beyond its flag");
            end else if (expect_return) begin
              if (out_data[5] !== expect_ready) begin
                fail($sformatf("read return flag %0d, expected %0d", out_data[5], expect_ready));
              end
              mon_fill = expect_ready && (out_data[5] === 1'b1);
              if (mon_fill) begin
                returns_ready++;
              end else begin
                returns_busy++;
              end
            end else begin
              if (must_accept && (out_data[5] !== 1'b1)) begin
                fail("request refused while the node was idle and the core up");
              end
              if (must_refuse && (out_data[5] !== 1'b0)) begin
                fail("request accepted while an access was outstanding, the core down or the node settling");
              end
              mon_accepted = (out_data[5] === 1'b1);
              if (mon_accepted) begin
                frames_accepted++;
              end else begin
                frames_refused++;
              end
            end
          end
          EXPECT_FILL: begin
            if (out_data !== expect_byte) begin
              fail($sformatf("read return byte %02h, expected %02h", out_data, expect_byte));
            end
          end
          default: begin
            if (out_data !== mon_prev_data) begin
              fail($sformatf("byte %02h passed as %02h", mon_prev_data, out_data));
            end
          end
        endcase
      end
      if (mon_in_frame && (mon_frame.len <= 8)) begin
        mon_frame.out_bytes[mon_frame.len - 1] = out_data;
      end
    end

    // handshake events of the previous edge
    if (mon_have_prev && (mon_prev_rst === 1'b1)) begin
      if (mon_prev_req && req && ((req_we !== mon_prev_we) || (req_addr !== mon_prev_addr) || (req_wdata !== mon_prev_wdata))) begin
        fail("request fields changed while req was high");
      end
      if (!mon_prev_req && req && !req_we) begin
        ret_ready = 1'b0;
      end
      if (mon_prev_req && !req) begin
        if (mon_ack_hist == 3'b000) begin
          fail("req dropped without ack");
        end
        if (!req_we) begin
          // the word must hold from the edge before the sampling edge to the one after it,
          // whatever the resets did
          if ((rsp_rdata !== mon_prev_rsp) || (mon_prev_rsp !== mon_prev2_rsp)) begin
            fail("rsp_rdata changed within a ring_clk cycle of the node sampling it");
          end
          ret_ready = 1'b1;
          ret_addr = req_addr;
          ret_data = mon_prev_rsp;
          if (read_value_valid && !core_reset_since_access && (mon_prev_rsp !== last_read_value)) begin
            fail("node took read data other than the register file's answer");
          end
        end
      end
    end

    // input framing
    if (mon_started && in_valid) begin
      if (!mon_in_frame) begin
        mon_in_frame = 1'b1;
        mon_frame.len = 0;
        mon_frame.in_bytes = '0;
        mon_frame.out_bytes = '0;
        mon_frame.reset_hit = 1'b0;
        mon_frame.acted = 1'b0;
      end
      if (mon_frame.len < 8) begin
        mon_frame.in_bytes[mon_frame.len] = in_data;
      end
      mon_frame.len++;
      if (node_rst_n !== 1'b1) begin
        mon_frame.reset_hit = 1'b1;
      end
    end else if (mon_in_frame) begin
      result_q.push_back(mon_frame);
      mon_in_frame = 1'b0;
    end

    // byte sampled now: what the node must send on for it
    expect_kind = EXPECT_PASS;
    expect_return = 1'b0;
    must_accept = 1'b0;
    must_refuse = 1'b0;
    if (node_rst_n !== 1'b1) begin
      mon_pos = POS_NONE;
      mon_accepted = 1'b0;
      mon_fill = 1'b0;
      ret_ready = 1'b0;
      foreach (access_q[i]) begin
        access_q[i].optional = 1'b1;
      end
    end else if (!in_valid) begin
      mon_pos = 3'd0;
      mon_accepted = 1'b0;
      mon_fill = 1'b0;
    end else begin
      pos = mon_pos;
      if ((pos == 3'd0) && (in_data[4:0] == NODE) && (in_data[7:6] != TYPE_NONE)) begin
        expect_kind = EXPECT_FLAG;
        mon_type = in_data[7:6];
        mon_frame.acted = 1'b1;
        if (mon_type == TYPE_RETURN) begin
          expect_return = 1'b1;
          expect_ready = ret_ready;
        end else begin
          settled = mon_rst_hist[0] && mon_rst_hist[1];
          must_refuse = req || (mon_ack_hist == 3'b111) || (mon_core_hist == 3'b000) || !settled;
          must_accept = !req && (mon_ack_hist == 3'b000) && (mon_core_hist == 3'b111) && settled;
        end
      end
      if (mon_fill && (pos >= 3'd1) && (pos <= 3'd5)) begin
        expect_kind = EXPECT_FILL;
        case (pos)
          3'd1: expect_byte = ret_addr;
          3'd2: expect_byte = ret_data[31:24];
          3'd3: expect_byte = ret_data[23:16];
          3'd4: expect_byte = ret_data[15:8];
          default: expect_byte = ret_data[7:0];
        endcase
      end
      if (mon_accepted) begin
        case (pos)
          3'd1: mon_addr = in_data;
          3'd2: mon_data[31:24] = in_data;
          3'd3: mon_data[23:16] = in_data;
          3'd4: mon_data[15:8] = in_data;
          3'd5: mon_data[7:0] = in_data;
          default: ;
        endcase
        if (pos == 3'd5) begin
          access_q.push_back('{we: (mon_type == TYPE_WRITE), addr: mon_addr, data: mon_data, optional: 1'b0});
          mon_accepted = 1'b0;
        end
      end
      if (mon_fill && (pos == 3'd5)) begin
        ret_ready = 1'b0;
        mon_fill = 1'b0;
      end
      mon_pos = (pos == POS_NONE) ? POS_NONE : pos + 3'd1;
    end

    if ((node_rst_last === 1'b1) && (node_rst_n === 1'b0) && in_valid) begin
      ring_resets_in_frame++;
    end
    node_rst_last = node_rst_n;

    // history for the next edge
    mon_ack_hist = {mon_ack_hist[1:0], ack === 1'b1};
    mon_core_hist = {mon_core_hist[1:0], core_up === 1'b1};
    mon_rst_hist = {mon_rst_hist[0], node_rst_n === 1'b1};
    mon_prev_rst = node_rst_n;
    mon_prev_valid = in_valid;
    mon_prev_data = in_data;
    mon_prev_req = req;
    mon_prev_we = req_we;
    mon_prev_addr = req_addr;
    mon_prev_wdata = req_wdata;
    mon_prev2_rsp = mon_prev_rsp;
    mon_prev_rsp = rsp_rdata;
    if (node_rst_n === 1'b0) begin
      mon_started = 1'b1;
    end
    mon_have_prev = mon_started;
  end

  //--------------------------------------------------------------------------
  // ring master
  //--------------------------------------------------------------------------

  rng_c seq_rng;

  function automatic logic [7:0][7:0] frame_bytes(logic [1:0] kind, logic [4:0] node, logic [7:0] addr, logic [31:0] data);
    logic [7:0][7:0] f;
    f = '0;
    f[0] = {kind, 1'b0, node};
    f[1] = addr;
    f[2] = data[31:24];
    f[3] = data[23:16];
    f[4] = data[15:8];
    f[5] = data[7:0];
    f[6] = 8'(seq_rng.next());
    f[7] = 8'(seq_rng.next());
    return f;
  endfunction

  // the master drives on the falling edge, half a period clear of the node's sampling edge
  task automatic idle(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge ring_clk);
      in_valid = 1'b0;
      in_data = 8'(seq_rng.next());
    end
  endtask

  // a frame of len bytes, then gap idle cycles (at least one)
  task automatic put_frame(input logic [7:0][7:0] f, input int len, input int gap);
    for (int k = 0; k < len; k++) begin
      @(negedge ring_clk);
      in_valid = 1'b1;
      in_data = f[k];
    end
    idle((gap < 1) ? 1 : gap);
  endtask

  task automatic next_result(output result_t r);
    wait (result_q.size() != 0);
    r = result_q.pop_front();
  endtask

  task automatic exchange(input logic [7:0][7:0] f, input int len, output result_t r);
    put_frame(f, len, 1 + seq_rng.below(3));
    next_result(r);
    if ((r.len != len) || (r.in_bytes[0] !== f[0]) || (r.in_bytes[1] !== f[1])) begin
      fail("frame result out of step with the frames sent");
    end
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    result_t r;
    for (int t = 0; t < MAX_TRIES; t++) begin
      exchange(frame_bytes(TYPE_WRITE, NODE, addr, data), 6, r);
      if (r.out_bytes[0][5] === 1'b1) begin
        return;
      end
      idle(seq_rng.below(6));
    end
    fail($sformatf("write of %02h never accepted", addr));
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data);
    result_t r;
    int t;
    data = 'x;
    for (t = 0; t < MAX_TRIES; t++) begin
      exchange(frame_bytes(TYPE_READ, NODE, addr, seq_rng.next()), 6, r);
      if (r.out_bytes[0][5] === 1'b1) begin
        break;
      end
      idle(seq_rng.below(6));
    end
    if (t == MAX_TRIES) begin
      fail($sformatf("read request of %02h never accepted", addr));
      return;
    end
    for (t = 0; t < MAX_TRIES; t++) begin
      exchange(frame_bytes(TYPE_RETURN, NODE, 8'h00, 32'h0000_0000), 6, r);
      if (r.out_bytes[0][5] === 1'b1) begin
        if (r.out_bytes[1] !== addr) begin
          fail($sformatf("read return names address %02h, posted %02h", r.out_bytes[1], addr));
        end
        data = {r.out_bytes[2], r.out_bytes[3], r.out_bytes[4], r.out_bytes[5]};
        return;
      end
      idle(seq_rng.below(6));
    end
    fail($sformatf("read of %02h never returned", addr));
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== value) begin
      fail($sformatf("register %02h reads %08h, expected %08h", addr, data, value));
    end
  endtask

  // wait until no access is outstanding on either side and the core is up
  task automatic quiesce();
    int t;
    for (t = 0; t < 10000; t++) begin
      idle(1);
      if ((req === 1'b0) && (ack === 1'b0) && (core_up === 1'b1)) begin
        idle(4);
        if ((req === 1'b0) && (ack === 1'b0) && (core_up === 1'b1)) begin
          return;
        end
      end
    end
    fail("handshake never went idle");
  endtask

  task automatic core_reset_after(input int delay, input int hold_clk);
    #(delay);
    @(negedge clk);
    core_arst_n = 1'b0;
    repeat (hold_clk) @(posedge clk);
    @(negedge clk);
    core_arst_n = 1'b1;
  endtask

  task automatic ring_reset_after(input int delay, input int hold_ring);
    repeat (delay) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_arst_n = 1'b0;
    repeat (hold_ring) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_arst_n = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // tests
  //--------------------------------------------------------------------------

  task automatic test_map();
    logic [31:0] data;
    expect_reg(ADDR_ID, 32'h5255_5401);
    expect_reg(ADDR_CTRL, 32'h0000_0001);
    expect_reg(ADDR_CAPACITY, 32'(CAP_RESET));
    expect_reg(ADDR_EPOCH_SHIFT, 32'(EPOCH_SHIFT_RESET));
    for (int a = 0; a < 64; a++) begin
      read_reg(8'(a), data);
    end
    for (int k = 0; k < 16; k++) begin
      read_reg(8'(64 + seq_rng.below(192)), data);
      if (data !== 32'd0) begin
        fail("unmapped address reads non-zero");
      end
    end

    // unmapped and RO writes are ignored
    write_reg(ADDR_ID, 32'hFFFF_FFFF);
    write_reg(8'h06, 32'hFFFF_FFFF);
    write_reg(8'h08, 32'hFFFF_FFFF);
    write_reg(8'h7F, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, 32'h5255_5401);
    expect_reg(8'h06, 32'd0);
  endtask

  // every mapped address once more, against the model
  task automatic test_sweep();
    logic [31:0] data;
    for (int a = 0; a < 64; a++) begin
      read_reg(8'(a), data);
    end
  endtask

  task automatic test_rw(input int rounds);
    logic [31:0] value;
    band_mode = BAND_EMPTY;
    for (int k = 0; k < rounds; k++) begin
      value = seq_rng.next();
      write_reg(ADDR_CTRL, value);
      expect_reg(ADDR_CTRL, {31'd0, value[0]});
      value = seq_rng.next() | 32'h0000_0001;
      write_reg(ADDR_CAPACITY, value);
      expect_reg(ADDR_CAPACITY, {13'd0, value[18:0]});
      value = seq_rng.next();
      write_reg(ADDR_EPOCH_SHIFT, value);
      expect_reg(ADDR_EPOCH_SHIFT, {27'd0, value[4:0]});
      value = seq_rng.next();
      write_reg(ADDR_PEEK_UNIT, value);
      expect_reg(ADDR_PEEK_UNIT, {21'd0, value[10:0]});
    end
    band_mode = BAND_RANDOM;
  endtask

  task automatic test_other_nodes();
    result_t r;
    logic [7:0][7:0] f;
    for (int k = 0; k < 64; k++) begin
      f = frame_bytes(2'(seq_rng.below(4)), 5'(seq_rng.below(32)), 8'(seq_rng.next()), seq_rng.next());
      if (f[0][4:0] == NODE) begin
        f[0][7:6] = TYPE_NONE;
      end
      f[0][5] = 1'(seq_rng.next());
      exchange(f, 4 + seq_rng.below(5), r);
      for (int b = 0; b < 8; b++) begin
        if ((b < r.len) && (r.out_bytes[b] !== r.in_bytes[b])) begin
          fail("frame for another node changed");
        end
      end
    end
  endtask

  task automatic test_outstanding();
    result_t first;
    result_t second;
    result_t third;
    for (int k = 0; k < 8; k++) begin
      quiesce();
      put_frame(frame_bytes(TYPE_WRITE, NODE, ADDR_EPOCH_SHIFT, 32'(k)), 6, 1);
      put_frame(frame_bytes(TYPE_WRITE, NODE, ADDR_EPOCH_SHIFT, 32'(k + 8)), 6, 1);
      put_frame(frame_bytes(TYPE_READ, NODE, ADDR_EPOCH_SHIFT, seq_rng.next()), 6, 2);
      next_result(first);
      next_result(second);
      next_result(third);
      if (first.out_bytes[0][5] !== 1'b1) begin
        fail("write to an idle node refused");
      end
      if (second.out_bytes[0][5] !== 1'b0) begin
        fail("write accepted while the previous write was outstanding");
      end
      expect_reg(ADDR_EPOCH_SHIFT, 32'(k));
    end
  endtask

  task automatic test_capacity();
    logic [31:0] status;
    quiesce();
    band_mode = BAND_EMPTY;
    write_reg(ADDR_CAPACITY, 32'd1000);
    write_reg(ADDR_STATUS, 32'h0000_003C);
    read_reg(ADDR_STATUS, status);
    if (status[2] !== 1'b0) begin
      fail("cap_refused not cleared");
    end

    band_mode = BAND_LISTED;
    write_reg(ADDR_CAPACITY, 32'd2000);
    expect_reg(ADDR_CAPACITY, 32'd1000);
    read_reg(ADDR_STATUS, status);
    if (status[2] !== 1'b1) begin
      fail("capacity write while listed did not set cap_refused");
    end

    band_mode = BAND_EMPTY;
    write_reg(ADDR_STATUS, 32'h0000_0004);
    read_reg(ADDR_STATUS, status);
    if (status[2] !== 1'b0) begin
      fail("cap_refused not cleared by W1C");
    end
    write_reg(ADDR_CAPACITY, 32'hFFF8_0000);
    expect_reg(ADDR_CAPACITY, 32'd1000);
    read_reg(ADDR_STATUS, status);
    if (status[2] !== 1'b1) begin
      fail("capacity write of 0 did not set cap_refused");
    end
    write_reg(ADDR_CAPACITY, 32'd524287);
    expect_reg(ADDR_CAPACITY, 32'd524287);
    band_mode = BAND_RANDOM;
  endtask

  task automatic test_w1c();
    logic [31:0] status;
    stat_on = 1'b0;
    quiesce();
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    read_reg(ADDR_STATUS, status);
    if (status[5:2] !== 4'b0000) begin
      fail("sticky status not cleared");
    end
    pulse_reopen = 1'b1;
    idle(2);
    read_reg(ADDR_STATUS, status);
    if (status[5:2] !== 4'b0010) begin
      fail($sformatf("reopen pulse gave status %02h", status[5:0]));
    end
    pulse_underflow = 1'b1;
    idle(2);
    pulse_ev_dropped = 1'b1;
    idle(2);
    read_reg(ADDR_STATUS, status);
    if (status[5:2] !== 4'b1110) begin
      fail($sformatf("sticky pulses gave status %02h", status[5:0]));
    end
    write_reg(ADDR_STATUS, 32'h0000_0010);
    read_reg(ADDR_STATUS, status);
    if (status[5:2] !== 4'b1010) begin
      fail("W1C of underflow alone failed");
    end
    write_reg(ADDR_STATUS, 32'h0000_0003);
    read_reg(ADDR_STATUS, status);
    if (status[5:2] !== 4'b1010) begin
      fail("write of the RO bits changed the sticky bits");
    end
    write_reg(ADDR_STATUS, 32'h0000_0028);
    read_reg(ADDR_STATUS, status);
    if (status[5:2] !== 4'b0000) begin
      fail("W1C of reopen and ev_dropped failed");
    end
    read_reg(ADDR_CNT_UNDERFLOW, status);
    if (status == 32'd0) begin
      fail("underflow pulse not counted");
    end
  endtask

  task automatic test_peek(input int rounds);
    logic [31:0] data;
    logic [UNIT_W-1:0] unit;
    int t;
    for (int k = 0; k < rounds; k++) begin
      rsp_delay_max = (k % 2 == 0) ? 3 : 80;
      unit = UNIT_W'(seq_rng.next());
      write_reg(ADDR_PEEK_UNIT, 32'(unit));

      // half the rounds restart the peek while it is in flight
      if (k % 2 == 1) begin
        unit = UNIT_W'(seq_rng.next());
        write_reg(ADDR_PEEK_UNIT, 32'(unit));
      end
      for (t = 0; t < MAX_TRIES; t++) begin
        read_reg(ADDR_PEEK_LINK, data);
        if (data[31] === 1'b1) begin
          break;
        end
      end
      if (t == MAX_TRIES) begin
        fail("peek never done");
      end
      if (last_bank_unit !== unit) begin
        fail("last bank peek was not for the unit written last");
      end
      read_reg(ADDR_PEEK_COUNT, data);
      if (data[31] !== 1'b1) begin
        fail("peek done bit lost");
      end
      read_reg(ADDR_PEEK_EPOCH, data);
      expect_reg(ADDR_PEEK_UNIT, 32'(unit));
    end
    rsp_delay_max = 4;
  endtask

  task automatic test_counters(input int rounds);
    logic [31:0] data;
    stat_on = 1'b1;
    for (int k = 0; k < rounds; k++) begin
      read_reg(8'(8 + seq_rng.below(8)), data);
      read_reg(ADDR_STATUS, data);
      if (seq_rng.below(4) == 0) begin
        write_reg(ADDR_STATUS, seq_rng.next());
      end
    end
    stat_on = 1'b0;
  endtask

  // a read posted just before the core reset answers busy, then the reset value
  task automatic test_core_reset_read();
    result_t r;
    int t;
    quiesce();
    band_mode = BAND_EMPTY;
    write_reg(ADDR_CAPACITY, 32'd777);
    expect_reg(ADDR_CAPACITY, 32'd777);
    quiesce();
    fork
      begin
        repeat (2) @(posedge ring_clk);
        core_arst_n = 1'b0;
      end
    join_none
    exchange(frame_bytes(TYPE_READ, NODE, ADDR_CAPACITY, seq_rng.next()), 6, r);
    if (r.out_bytes[0][5] !== 1'b1) begin
      fail("read request before the core reset refused");
    end
    for (int k = 0; k < 4; k++) begin
      exchange(frame_bytes(TYPE_RETURN, NODE, 8'h00, 32'd0), 6, r);
      if (r.out_bytes[0][5] !== 1'b0) begin
        fail("read return during core reset not busy");
      end
      exchange(frame_bytes(TYPE_WRITE, NODE, ADDR_EPOCH_SHIFT, 32'd3), 6, r);
      if (r.out_bytes[0][5] !== 1'b0) begin
        fail("write accepted during core reset");
      end
    end
    @(negedge clk);
    core_arst_n = 1'b1;
    for (t = 0; t < MAX_TRIES; t++) begin
      exchange(frame_bytes(TYPE_RETURN, NODE, 8'h00, 32'd0), 6, r);
      if (r.out_bytes[0][5] === 1'b1) begin
        break;
      end
    end
    if (t == MAX_TRIES) begin
      fail("read posted before the core reset never returned");
    end else if ({r.out_bytes[2], r.out_bytes[3], r.out_bytes[4], r.out_bytes[5]} !== 32'(CAP_RESET)) begin
      fail("read posted before the core reset did not return the reset value");
    end
    band_mode = BAND_RANDOM;
  endtask

  // With caught set, the reset follows the first ring_clk edge after ack rises, so the node's
  // synchroniser has taken the ack that the reset then cuts short.
  task automatic core_reset_at_ack(input logic caught, input int delay, input int hold_clk);
    @(posedge ack);
    if (caught) begin
      @(posedge ring_clk);
    end
    repeat (delay) @(posedge clk);
    @(negedge clk);
    core_arst_n = 1'b0;
    repeat (hold_clk) @(posedge clk);
    @(negedge clk);
    core_arst_n = 1'b1;
    reset_at_ack_done = 1'b1;
  endtask

  // A short core reset just after ack rises: the node may still take the data on that ack
  task automatic test_core_reset_at_ack(input int rounds);
    result_t r;
    int t;
    logic caught;
    int delay;
    int hold;
    for (int k = 0; k < rounds; k++) begin
      quiesce();
      stat_on = 1'b1;
      caught = (seq_rng.below(4) != 0);
      delay = seq_rng.below(3);
      hold = 4 + seq_rng.below(3);
      reset_at_ack_done = 1'b0;
      fork
        core_reset_at_ack(caught, delay, hold);
      join_none
      put_frame(frame_bytes(TYPE_READ, NODE, 8'h08 + 8'(seq_rng.below(8)), seq_rng.next()), 6, 1);
      next_result(r);
      if (r.out_bytes[0][5] !== 1'b1) begin
        fail("read request to an idle node refused");
      end else begin
        wait (reset_at_ack_done);
        for (t = 0; t < MAX_TRIES; t++) begin
          exchange(frame_bytes(TYPE_RETURN, NODE, 8'h00, 32'd0), 6, r);
          if (r.out_bytes[0][5] === 1'b1) begin
            break;
          end
        end
        if (t == MAX_TRIES) begin
          fail("read cut by a core reset never returned");
        end
      end
      stat_on = 1'b0;
    end
  endtask

  // requests refused while the core is held in reset
  task automatic test_core_down();
    result_t r;
    quiesce();
    @(negedge clk);
    core_arst_n = 1'b0;
    idle(6);
    for (int k = 0; k < 6; k++) begin
      exchange(frame_bytes((k % 2 == 0) ? TYPE_WRITE : TYPE_READ, NODE, ADDR_CTRL, seq_rng.next()), 6, r);
      if (r.out_bytes[0][5] !== 1'b0) begin
        fail("request accepted while the core was in reset");
      end
    end
    @(negedge clk);
    core_arst_n = 1'b1;
    write_reg(ADDR_CTRL, 32'd0);
    expect_reg(ADDR_CTRL, 32'd0);
  endtask

  // core reset at a random point of an access; the next access must work
  task automatic test_core_reset_handshake(input int rounds);
    result_t r;
    logic [31:0] value;
    int hold;
    int delay;
    for (int k = 0; k < rounds; k++) begin
      quiesce();
      hold = 4 + seq_rng.below(24);
      delay = ring_period * 5 + seq_rng.below(ring_period * 5);
      fork
        core_reset_after(delay, hold);
      join_none
      if (seq_rng.below(2) == 0) begin
        put_frame(frame_bytes(TYPE_WRITE, NODE, ADDR_EPOCH_SHIFT, seq_rng.next()), 6, 1);
      end else begin
        put_frame(frame_bytes(TYPE_READ, NODE, 8'(seq_rng.below(20)), seq_rng.next()), 6, 1);
      end
      next_result(r);
      idle(4 + seq_rng.below(8));
      wait (core_arst_n === 1'b1);
      value = seq_rng.next();
      write_reg(ADDR_EPOCH_SHIFT, value);
      expect_reg(ADDR_EPOCH_SHIFT, {27'd0, value[4:0]});
    end
  endtask

  function automatic logic [7:0] command_like();
    return {2'(1 + seq_rng.below(3)), 1'(seq_rng.next()), NODE};
  endfunction

  // lone ring reset in a stream of back-to-back frames
  task automatic test_ring_reset(input int rounds);
    result_t r;
    int whole_after;
    int accepted_after;
    int delay;
    int hold;
    logic seen_reset;
    logic [31:0] value;
    for (int k = 0; k < rounds; k++) begin
      quiesce();
      // The register file can still take the dropped request up to three clk cycles after
      // req falls, so the reset must outlast that; at 1.25 ns against 10 ns the 4-cycle minimum
      // is 32 clk cycles, but with clk the slower clock the bench holds it longer.
      delay = 3 + seq_rng.below(40);
      hold = 4 + seq_rng.below(5);
      if (hold * ring_period < 6 * clk_period) begin
        hold = (6 * clk_period) / ring_period + 1 + seq_rng.below(3);
      end
      fork
        ring_reset_after(delay, hold);
      join_none
      // data bytes that read as commands to this node, so a data byte taken for a command shows
      for (int f = 0; f < 16; f++) begin
        value = {command_like(), command_like(), command_like(), command_like()};
        put_frame(frame_bytes((seq_rng.below(3) == 0) ? TYPE_READ : TYPE_WRITE, NODE, ADDR_EPOCH_SHIFT, value), 6, 1);
      end
      idle(2);
      whole_after = 0;
      accepted_after = 0;
      seen_reset = 1'b0;
      for (int f = 0; f < 16; f++) begin
        next_result(r);
        if (r.reset_hit) begin
          seen_reset = 1'b1;
        end else if (seen_reset && r.acted) begin
          whole_after++;
          if (r.out_bytes[0][5] === 1'b1) begin
            accepted_after++;
          end
        end
      end
      if (seen_reset && (whole_after >= 4) && (accepted_after == 0)) begin
        fail("no whole frame accepted after a lone ring reset");
      end
      wait (ring_arst_n === 1'b1);
      value = seq_rng.next();
      write_reg(ADDR_EPOCH_SHIFT, value);
      expect_reg(ADDR_EPOCH_SHIFT, {27'd0, value[4:0]});
    end
  endtask

  // random frames of every kind, length and gap
  task automatic test_random(input int frames);
    logic [7:0][7:0] f;
    logic [1:0] kind;
    logic [7:0] addr;
    int len;
    result_t r;
    stat_on = 1'b1;
    for (int k = 0; k < frames; k++) begin
      kind = 2'(seq_rng.below(4));
      case (seq_rng.below(8))
        0: addr = ADDR_STATUS;
        1: addr = ADDR_PEEK_UNIT;
        2: addr = 8'(seq_rng.next());
        3: addr = 8'h20 + 8'(seq_rng.below(32));
        default: addr = 8'(seq_rng.below(20));
      endcase
      f = frame_bytes(kind, (seq_rng.below(4) == 0) ? 5'(seq_rng.next()) : NODE, addr, seq_rng.next());
      if ((kind == TYPE_WRITE) && (addr == ADDR_CAPACITY) && (seq_rng.below(2) == 0)) begin
        band_mode = BAND_EMPTY;
      end
      case (seq_rng.below(10))
        0: len = 1 + seq_rng.below(5);
        1: len = 7 + seq_rng.below(2);
        default: len = 6;
      endcase
      put_frame(f, len, 1 + ((seq_rng.below(2) == 0) ? 0 : seq_rng.below(12)));
      next_result(r);
      if (seq_rng.below(64) == 0) begin
        band_mode = BAND_RANDOM;
      end
      if (seq_rng.below(16) == 0) begin
        rsp_delay_max = (seq_rng.below(2) == 0) ? 2 : 40;
      end
    end
    stat_on = 1'b0;
    band_mode = BAND_RANDOM;
    rsp_delay_max = 4;
  endtask

  //--------------------------------------------------------------------------
  // sequence
  //--------------------------------------------------------------------------

  initial begin
    int mode;
    int frames;
    int clk_phase;
    int ring_phase;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = $urandom;
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 4000;
    end
    clk_rng = new(64'(seed) * 64'd3 + 64'd1);
    seq_rng = new(64'(seed) * 64'd7 + 64'd5);
    model = model_reset(0);

    // clk 1.25 ns against ring_clk 10 ns, similar periods, or clk the slower one
    mode = int'(seed % 3);
    case (mode)
      0: begin
        clk_period = 2 * (550 + seq_rng.below(200));
        ring_period = 2 * (4500 + seq_rng.below(1000));
      end
      1: begin
        clk_period = 2 * (2000 + seq_rng.below(4000));
        ring_period = 2 * (3500 + seq_rng.below(3000));
      end
      default: begin
        clk_period = 2 * (6000 + seq_rng.below(2000));
        ring_period = 2 * (3500 + seq_rng.below(1500));
      end
    endcase
    void'($value$plusargs("clk_ps=%d", clk_period));
    void'($value$plusargs("ring_ps=%d", ring_period));
    $display("seed %0d: clk %0d ps, ring_clk %0d ps", seed, clk_period, ring_period);

    clk_phase = seq_rng.below(clk_period);
    ring_phase = seq_rng.below(ring_period);
    fork
      begin
        #(clk_phase);
        forever begin
          #(clk_period / 2) clk = ~clk;
        end
      end
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2) ring_clk = ~ring_clk;
        end
      end
      begin
        #(64'd5_000_000_000);
        fail("watchdog: bench did not finish");
        $display("BENCH FAIL (%0d errors)", errors);
        $error("bench failed");
        $finish;
      end
    join_none

    // release both resets at unrelated times
    #(ring_period * 6 + seq_rng.below(ring_period));
    core_arst_n = 1'b1;
    #(seq_rng.below(ring_period * 3));
    ring_arst_n = 1'b1;
    idle(8);

    test_map();
    test_rw(6);
    test_other_nodes();
    test_outstanding();
    test_capacity();
    test_w1c();
    test_peek(8);
    test_counters(40);
    test_core_reset_read();
    test_core_down();
    test_core_reset_handshake(40);
    test_core_reset_at_ack(40);
    test_ring_reset(40);
    test_random(frames);
    test_sweep();

    // every accepted request carried out
    quiesce();
    idle(20);
    foreach (access_q[i]) begin
      if (!access_q[i].optional) begin
        fail($sformatf("accepted request %02h never carried out", access_q[i].addr));
      end
    end
    if ((frames_accepted == 0) || (frames_refused == 0) || (returns_ready == 0) || (returns_busy == 0)) begin
      fail("a frame outcome was never seen");
    end
    if ((core_resets_in_handshake == 0) || (ring_resets_in_frame == 0)) begin
      fail("no core reset in a handshake or no ring reset in a frame");
    end
    $display("%0d accesses, %0d requests accepted, %0d refused, %0d returns ready, %0d busy",
             accesses_done, frames_accepted, frames_refused, returns_ready, returns_busy);
    $display("%0d core resets in a handshake, %0d ring resets in a frame", core_resets_in_handshake, ring_resets_in_frame);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("bench failed");
    end
    $finish;
  end

endmodule

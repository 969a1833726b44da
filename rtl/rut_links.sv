// Link manager: keeps the 32 band lists in the 2048x39 link macro and the band table in flops.
// List events from the eight bank FIFOs are taken round robin into a one-entry stage and run
// one at a time, one macro access a cycle: an op reads every entry it touches (unit, prev,
// next, destination tail), each SEC-DED checked, before it writes them, so a move takes 8
// cycles and an unlink of a band head 4. Table updates, unlink answers and event pulses appear
// two cycles after an op's last access; a peek reads one entry between ops and writes back a
// corrected one. ins_done pulses with the table update of each open or close event (done,
// aborted or dropped), for the register file's count of inserts in flight (review R3-7).
module rut_links
  import rut_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [NUM_BANKS-1:0] ev_valid,
  input  ev_t [NUM_BANKS-1:0] ev,
  output logic [NUM_BANKS-1:0] ev_pop,
  output logic unl_rsp_valid,
  output unl_status_e unl_rsp_status,
  output logic [NUM_BANDS-1:0] band_nonempty,
  output logic [NUM_BANDS-1:0][UNIT_W-1:0] band_head,
  output logic [NUM_BANDS-1:0][OCC_W-1:0] band_occ,
  output logic init_done,
  output logic fatal,
  input  logic pk_valid,
  input  logic [UNIT_W-1:0] pk_unit,
  output logic pk_ready,
  output logic pk_rsp_valid,
  output link_entry_t pk_rsp_entry,
  output logic [1:0] pk_rsp_ecc,
  output logic stat_move,
  output logic stat_ecc_corr,
  output logic stat_ecc_uncorr,
  output logic stat_reopen,
  output logic stat_ev_dropped,
  output logic ins_done,
  input  lk_bist_t bist,
  output bist_res_t bist_res
);

  localparam int unsigned CHECK_W = LINK_W - ENTRY_W;
  localparam int unsigned STEPS = 7;
  localparam int unsigned BANK_W = 3;

  // op steps in macro order
  localparam int unsigned STEP_READ_PREV = 0;
  localparam int unsigned STEP_READ_NEXT = 1;
  localparam int unsigned STEP_READ_TAIL = 2;
  localparam int unsigned STEP_WRITE_PREV = 3;
  localparam int unsigned STEP_WRITE_NEXT = 4;
  localparam int unsigned STEP_WRITE_TAIL = 5;
  localparam int unsigned STEP_WRITE_UNIT = 6;

  // Hsiao (39,32) H matrix: data columns by check bit, check columns the identity
  // data columns are the 35 weight-3 columns of 7 bits in ascending order less 0x07, 0x38 and 0x43, so rows weigh 13 or 14
  localparam logic [CHECK_W-1:0][ENTRY_W-1:0] H_ROW = {
    32'hFFFC_0000,
    32'hF803_FE00,
    32'h8783_81F8,
    32'h4470_71C7,
    32'h224E_4D36,
    32'h1129_2AAD,
    32'h0894_965B
  };

  typedef enum logic [1:0] {
    PH_INIT,
    PH_IDLE,
    PH_DECIDE,
    PH_STEP
  } phase_e;

  typedef enum logic [2:0] {
    ROLE_NONE,
    ROLE_PEEK,
    ROLE_UNIT,
    ROLE_PREV,
    ROLE_NEXT,
    ROLE_TAIL
  } role_e;

  function automatic logic [LINK_W-1:0] ecc_encode(input link_entry_t entry);
    logic [CHECK_W-1:0] check;
    for (int r = 0; r < CHECK_W; r++) begin
      check[r] = ^(entry & H_ROW[r]);
    end
    return {check, entry};
  endfunction

  // macro port
  logic ram_ce;
  logic ram_we;
  logic [UNIT_W-1:0] ram_addr;
  logic [LINK_W-1:0] ram_wdata;
  logic [LINK_W-1:0] ram_rdata;
  link_entry_t write_entry;

  // control state
  phase_e phase_q;
  logic [UNIT_W-1:0] init_unit_q;
  logic init_done_q;
  logic fatal_q;
  logic [STEPS-1:1] plan_q;
  role_e role_q;
  logic retry_q;
  logic single_q;
  logic double_q;

  // current op and its entries
  ev_kind_e op_kind_q;
  logic [UNIT_W-1:0] op_unit_q;
  logic [BAND_W-1:0] op_band_q;
  link_entry_t unit_q;
  link_entry_t prev_q;
  link_entry_t next_q;
  link_entry_t tail_q;

  // event stage
  logic stage_valid_q;
  ev_t stage_q;
  logic [BANK_W-1:0] rr_q;
  logic [NUM_BANKS-1:0] grant;
  logic [BANK_W-1:0] grant_bank;
  logic stage_fill;
  ev_t stage_next;

  // peek
  logic [3:0] peek_wait_q;
  logic [UNIT_W-1:0] peek_addr_q;
  logic peek_fix_q;
  logic peek_hold;
  logic pk_rsp_valid_q;

  // band table
  logic [NUM_BANDS-1:0][UNIT_W-1:0] band_head_q;
  logic [NUM_BANDS-1:0][UNIT_W-1:0] band_tail_q;
  logic [NUM_BANDS-1:0][OCC_W-1:0] band_occ_q;
  logic [NUM_BANDS-1:0] band_nonempty_q;

  // finished op, applied to the table one cycle later
  logic fin_unlink_q;
  logic fin_append_q;
  logic fin_answer_q;
  logic fin_move_q;
  logic fin_reopen_q;
  logic fin_dropped_q;
  logic fin_insert_q;
  unl_status_e fin_status_q;
  logic [BAND_W-1:0] fin_source_q;
  logic [BAND_W-1:0] fin_dest_q;
  logic [UNIT_W-1:0] fin_unit_q;
  logic [UNIT_W-1:0] fin_prev_q;
  logic [UNIT_W-1:0] fin_next_q;
  logic fin_head_q;
  logic fin_tail_q;
  logic [OCC_W-1:0] source_occ_less;
  logic [OCC_W-1:0] dest_occ_more;

  // output pulses
  logic unl_rsp_valid_q;
  unl_status_e unl_rsp_status_q;
  logic stat_move_q;
  logic stat_reopen_q;
  logic stat_ev_dropped_q;
  logic stat_ecc_corr_q;
  logic stat_ecc_uncorr_q;

  rut_link_ram u_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce       (ram_ce),
    .we       (ram_we),
    .addr     (ram_addr),
    .wdata    (ram_wdata),
    .rdata    (ram_rdata),
    .bist     (bist),
    .bist_res (bist_res)
  );

  // read check
  logic [ENTRY_W-1:0] read_data;
  logic [CHECK_W-1:0] syndrome;
  logic [ENTRY_W-1:0] read_fixed;
  logic [CHECK_W-1:0] column;
  logic hit_data;
  logic hit_check;
  logic error_single;
  logic error_double;
  logic fresh;

  assign read_data = ram_rdata[ENTRY_W-1:0];

  always_comb begin
    for (int r = 0; r < CHECK_W; r++) begin
      syndrome[r] = ^(read_data & H_ROW[r]) ^ ram_rdata[ENTRY_W+r];
    end
  end

  always_comb begin
    read_fixed = read_data;
    hit_data = 1'b0;
    column = '0;
    for (int i = 0; i < ENTRY_W; i++) begin
      for (int r = 0; r < CHECK_W; r++) begin
        column[r] = H_ROW[r][i];
      end
      if (syndrome == column) begin
        read_fixed[i] = ~read_data[i];
        hit_data = 1'b1;
      end
    end
  end

  always_comb begin
    hit_check = 1'b0;
    for (int r = 0; r < CHECK_W; r++) begin
      if (syndrome == CHECK_W'(1 << r)) begin
        hit_check = 1'b1;
      end
    end
  end

  assign error_single = hit_data | hit_check;
  assign error_double = (syndrome != '0) & ~error_single;

  assign fresh = (role_q != ROLE_NONE);

  // entries seen by the op: the word on the read port in the cycle it arrives, else its corrected copy
  link_entry_t unit_now;
  link_entry_t prev_now;
  link_entry_t next_now;
  link_entry_t tail_now;
  logic unit_listed;
  logic same_band;
  logic at_head;
  logic at_tail;
  logic dest_nonempty;
  logic [UNIT_W-1:0] dest_tail;

  assign unit_now = (role_q == ROLE_UNIT) ? link_entry_t'(read_data) : unit_q;
  assign prev_now = (role_q == ROLE_PREV) ? link_entry_t'(read_data) : prev_q;
  assign next_now = (role_q == ROLE_NEXT) ? link_entry_t'(read_data) : next_q;
  assign tail_now = (role_q == ROLE_TAIL) ? link_entry_t'(read_data) : tail_q;
  assign unit_listed = (unit_now.state == ST_LISTED);
  assign same_band = (unit_now.band == op_band_q);
  assign at_head = (unit_now.prev == op_unit_q);
  assign at_tail = (unit_now.next == op_unit_q);
  assign dest_nonempty = band_nonempty_q[op_band_q];
  assign dest_tail = band_tail_q[op_band_q];

  // outcome of the event on this entry
  logic do_unlink;
  logic do_append;
  logic write_unit;
  unit_state_e new_state;
  link_entry_t unit_entry;

  always_comb begin
    do_unlink = 1'b0;
    do_append = 1'b0;
    case (op_kind_q)
      EV_OPEN: begin
        do_unlink = unit_listed & ~same_band;
        do_append = ~(unit_listed & same_band);
      end
      EV_MOVE: begin
        do_unlink = unit_listed & ~same_band;
        do_append = unit_listed & ~same_band;
      end
      default: begin
        do_unlink = unit_listed;
      end
    endcase
  end

  always_comb begin
    if (do_append) begin
      new_state = ST_LISTED;
    end else if (op_kind_q == EV_CLOSE) begin
      new_state = ST_FREE;
    end else if (do_unlink) begin
      new_state = ST_RECLAIMING;
    end else begin
      new_state = unit_now.state;
    end
  end

  // a corrected unit entry is written back even when the event changes nothing
  assign write_unit = do_unlink | do_append | (op_kind_q == EV_CLOSE) | (retry_q & single_q);

  always_comb begin
    unit_entry = unit_now;
    unit_entry.state = new_state;
    if (do_unlink | do_append) begin
      unit_entry.prev = op_unit_q;
      unit_entry.next = op_unit_q;
    end
    if (do_append) begin
      unit_entry.band = op_band_q;
    end
    if (do_append & dest_nonempty) begin
      unit_entry.prev = dest_tail;
    end
  end

  // step plan
  logic [STEPS-1:0] decide_plan;
  logic [STEPS-1:0] plan_now;
  logic [STEPS-1:0] step;
  logic [STEPS-1:0] plan_rest;
  logic in_op;
  logic kill;
  logic abort;
  logic advance;
  logic op_done;

  always_comb begin
    decide_plan = '0;
    decide_plan[STEP_READ_PREV] = do_unlink & ~at_head;
    decide_plan[STEP_READ_NEXT] = do_unlink & ~at_tail;
    decide_plan[STEP_READ_TAIL] = do_append & dest_nonempty;
    decide_plan[STEP_WRITE_PREV] = do_unlink & ~at_head;
    decide_plan[STEP_WRITE_NEXT] = do_unlink & ~at_tail;
    decide_plan[STEP_WRITE_TAIL] = do_append & dest_nonempty;
    decide_plan[STEP_WRITE_UNIT] = write_unit;
  end

  // reading prev can only be the first step, so the plan register has no bit for it
  assign plan_now = (phase_q == PH_DECIDE) ? decide_plan : {plan_q, 1'b0};
  assign step = plan_now & (~plan_now + STEPS'(1));
  assign plan_rest = plan_now & ~step;

  assign in_op = (phase_q == PH_DECIDE) | (phase_q == PH_STEP);

  // An op's access after a read is issued from the raw word; a non-zero syndrome cancels it and the op retries from the corrected copy.
  assign kill = in_op & fresh & (syndrome != '0);
  assign abort = in_op & retry_q & double_q;
  assign advance = in_op & ~kill & ~abort;
  assign op_done = advance & (plan_rest == '0);

  // slot between ops
  logic idle;
  logic stage_stale;
  logic peek_take;
  logic op_start;
  logic stage_drop;

  assign idle = (phase_q == PH_IDLE);
  assign stage_stale = (stage_q.kind == EV_UNLINK) & stage_q.stale;

  // A peek that reads a single-bit error writes the corrected entry back in the cycle of its
  // answer; no op starts between its read and that write, so the write cannot undo an op's update.
  assign peek_hold = (role_q == ROLE_PEEK) | peek_fix_q;
  assign peek_take = idle & ~peek_hold & pk_valid & (~stage_valid_q | peek_wait_q[3]);
  assign op_start = idle & ~peek_hold & stage_valid_q & ~peek_take & ~fatal_q & ~stage_stale;
  assign stage_drop = idle & ~peek_hold & stage_valid_q & ~peek_take & (fatal_q | stage_stale);

  // macro access
  role_e role_next;

  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = op_unit_q;
    write_entry = unit_entry;
    role_next = ROLE_NONE;
    case (phase_q)
      PH_INIT: begin
        ram_ce = 1'b1;
        ram_we = 1'b1;
        ram_addr = init_unit_q;
        write_entry.prev = init_unit_q;
        write_entry.next = init_unit_q;
        write_entry.band = '0;
        write_entry.state = ST_FREE;
        write_entry.rsvd = '0;
      end
      PH_IDLE: begin
        if (peek_fix_q) begin
          ram_ce = 1'b1;
          ram_we = 1'b1;
          ram_addr = peek_addr_q;
          write_entry = unit_q;
        end else if (peek_take) begin
          ram_ce = 1'b1;
          ram_addr = pk_unit;
          role_next = ROLE_PEEK;
        end else begin
          ram_ce = op_start;
          ram_addr = stage_q.unit;
          role_next = ROLE_UNIT;
        end
      end
      default: begin
        ram_ce = advance & (step != '0);
        ram_we = advance & (step[STEP_WRITE_PREV] | step[STEP_WRITE_NEXT] | step[STEP_WRITE_TAIL] | step[STEP_WRITE_UNIT]);
        if (step[STEP_READ_PREV] | step[STEP_WRITE_PREV]) begin
          ram_addr = unit_now.prev;
          role_next = ROLE_PREV;
        end else if (step[STEP_READ_NEXT] | step[STEP_WRITE_NEXT]) begin
          ram_addr = unit_now.next;
          role_next = ROLE_NEXT;
        end else if (step[STEP_READ_TAIL] | step[STEP_WRITE_TAIL]) begin
          ram_addr = dest_tail;
          role_next = ROLE_TAIL;
        end
        if (step[STEP_WRITE_PREV]) begin
          write_entry = prev_now;
          write_entry.next = at_tail ? unit_now.prev : unit_now.next;
        end else if (step[STEP_WRITE_NEXT]) begin
          write_entry = next_now;
          write_entry.prev = at_head ? unit_now.next : unit_now.prev;
        end else if (step[STEP_WRITE_TAIL]) begin
          write_entry = tail_now;
          write_entry.next = op_unit_q;
        end
      end
    endcase
  end

  assign ram_wdata = ecc_encode(write_entry);

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= PH_INIT;
      init_unit_q <= '0;
      init_done_q <= 1'b0;
      fatal_q <= 1'b0;
      plan_q <= '0;
      role_q <= ROLE_NONE;
      retry_q <= 1'b0;
      single_q <= 1'b0;
      double_q <= 1'b0;
    end else begin
      role_q <= (ram_ce & ~ram_we) ? role_next : ROLE_NONE;
      retry_q <= kill;
      single_q <= error_single;
      double_q <= error_double;
      if (abort) begin
        fatal_q <= 1'b1;
      end
      case (phase_q)
        PH_INIT: begin
          init_unit_q <= init_unit_q + UNIT_W'(1);
          if (init_unit_q == '1) begin
            init_done_q <= 1'b1;
            phase_q <= PH_IDLE;
          end
        end
        PH_IDLE: begin
          if (op_start) begin
            phase_q <= PH_DECIDE;
          end
        end
        default: begin
          if (abort) begin
            phase_q <= PH_IDLE;
          end else if (advance) begin
            plan_q <= plan_rest[STEPS-1:1];
            phase_q <= op_done ? PH_IDLE : PH_STEP;
          end
        end
      endcase
    end
  end

  // op and read capture
  always_ff @(posedge clk) begin
    if (peek_take) begin
      peek_addr_q <= pk_unit;
    end
    if (op_start) begin
      op_kind_q <= stage_q.kind;
      op_unit_q <= stage_q.unit;
      op_band_q <= stage_q.band;
    end
    if ((role_q == ROLE_UNIT) || (role_q == ROLE_PEEK)) begin
      unit_q <= link_entry_t'(read_fixed);
    end
    if (role_q == ROLE_PREV) begin
      prev_q <= link_entry_t'(read_fixed);
    end
    if (role_q == ROLE_NEXT) begin
      next_q <= link_entry_t'(read_fixed);
    end
    if (role_q == ROLE_TAIL) begin
      tail_q <= link_entry_t'(read_fixed);
    end
  end

  // round robin over the bank FIFOs into the stage
  always_comb begin
    grant = '0;
    grant_bank = rr_q;
    for (int k = NUM_BANKS - 1; k >= 0; k--) begin
      if (ev_valid[BANK_W'(rr_q + BANK_W'(k))]) begin
        grant = '0;
        grant[BANK_W'(rr_q + BANK_W'(k))] = 1'b1;
        grant_bank = BANK_W'(rr_q + BANK_W'(k));
      end
    end
  end

  always_comb begin
    stage_next = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (grant[b]) begin
        stage_next = ev[b];
      end
    end
  end

  assign stage_fill = init_done_q & ~stage_valid_q & (ev_valid != '0);
  assign ev_pop = grant & {NUM_BANKS{init_done_q & ~stage_valid_q}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      rr_q <= '0;
    end else if (stage_fill) begin
      stage_valid_q <= 1'b1;
      rr_q <= grant_bank + BANK_W'(1);
    end else if (op_start | stage_drop) begin
      stage_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_fill) begin
      stage_q <= stage_next;
    end
  end

  // peek handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peek_wait_q <= '0;
      pk_rsp_valid_q <= 1'b0;
      peek_fix_q <= 1'b0;
    end else begin
      pk_rsp_valid_q <= (role_q == ROLE_PEEK);
      peek_fix_q <= (role_q == ROLE_PEEK) & error_single & ~fatal_q;
      if (peek_take) begin
        peek_wait_q <= '0;
      end else if (pk_valid & ~pk_ready & ~peek_wait_q[3]) begin
        peek_wait_q <= peek_wait_q + 4'd1;
      end
    end
  end

  // finished op
  unl_status_e answer;

  always_comb begin
    if (abort | fatal_q) begin
      answer = UNL_ERROR;
    end else if (idle | ~unit_listed) begin
      answer = UNL_STALE;
    end else begin
      answer = UNL_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_unlink_q <= 1'b0;
      fin_append_q <= 1'b0;
      fin_answer_q <= 1'b0;
      fin_move_q <= 1'b0;
      fin_reopen_q <= 1'b0;
      fin_dropped_q <= 1'b0;
      fin_insert_q <= 1'b0;
      fin_status_q <= UNL_OK;
    end else begin
      fin_unlink_q <= op_done & do_unlink;
      fin_append_q <= op_done & do_append;
      fin_answer_q <= ((op_done | abort) & (op_kind_q == EV_UNLINK)) | (stage_drop & (stage_q.kind == EV_UNLINK));
      fin_move_q <= op_done & (op_kind_q == EV_MOVE) & do_unlink;
      fin_reopen_q <= op_done & (op_kind_q == EV_OPEN) & unit_listed;
      fin_dropped_q <= abort | (stage_drop & fatal_q);
      fin_insert_q <= ((op_done | abort) & ((op_kind_q == EV_OPEN) | (op_kind_q == EV_CLOSE)))
                      | (stage_drop & ((stage_q.kind == EV_OPEN) | (stage_q.kind == EV_CLOSE)));
      if (op_done | abort | stage_drop) begin
        fin_status_q <= answer;
      end
    end
  end

  always_ff @(posedge clk) begin
    fin_source_q <= unit_now.band;
    fin_dest_q <= op_band_q;
    fin_unit_q <= op_unit_q;
    fin_prev_q <= unit_now.prev;
    fin_next_q <= unit_now.next;
    fin_head_q <= at_head;
    fin_tail_q <= at_tail;
  end

  // band table
  assign source_occ_less = band_occ_q[fin_source_q] - OCC_W'(1);
  assign dest_occ_more = band_occ_q[fin_dest_q] + OCC_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_occ_q <= '0;
      band_nonempty_q <= '0;
    end else begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (fin_unlink_q && (fin_source_q == BAND_W'(b))) begin
          band_occ_q[b] <= source_occ_less;
          if (fin_head_q & fin_tail_q) begin
            band_nonempty_q[b] <= 1'b0;
          end
        end
        if (fin_append_q && (fin_dest_q == BAND_W'(b))) begin
          band_occ_q[b] <= dest_occ_more;
          band_nonempty_q[b] <= 1'b1;
        end
      end
    end
  end

  // head and tail are read only where the band is non-empty, so they need no reset
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (fin_unlink_q && (fin_source_q == BAND_W'(b))) begin
        if (fin_head_q) begin
          band_head_q[b] <= fin_next_q;
        end
        if (fin_tail_q) begin
          band_tail_q[b] <= fin_prev_q;
        end
      end
      if (fin_append_q && (fin_dest_q == BAND_W'(b))) begin
        band_tail_q[b] <= fin_unit_q;
        if (!band_nonempty_q[b]) begin
          band_head_q[b] <= fin_unit_q;
        end
      end
    end
  end

  // answers and pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unl_rsp_valid_q <= 1'b0;
      unl_rsp_status_q <= UNL_OK;
      stat_move_q <= 1'b0;
      stat_reopen_q <= 1'b0;
      stat_ev_dropped_q <= 1'b0;
      stat_ecc_corr_q <= 1'b0;
      stat_ecc_uncorr_q <= 1'b0;
    end else begin
      unl_rsp_valid_q <= fin_answer_q;
      if (fin_answer_q) begin
        unl_rsp_status_q <= fin_status_q;
      end
      stat_move_q <= fin_move_q;
      stat_reopen_q <= fin_reopen_q;
      stat_ev_dropped_q <= fin_dropped_q;
      stat_ecc_corr_q <= fresh & error_single & ((role_q != ROLE_PEEK) | ~fatal_q);
      stat_ecc_uncorr_q <= fresh & error_double & (role_q != ROLE_PEEK);
    end
  end

  assign unl_rsp_valid = unl_rsp_valid_q;
  assign unl_rsp_status = unl_rsp_status_q;
  assign band_nonempty = band_nonempty_q;
  assign band_head = band_head_q;
  assign band_occ = band_occ_q;
  assign init_done = init_done_q;
  assign fatal = fatal_q;
  assign pk_ready = (role_q == ROLE_PEEK);
  assign pk_rsp_valid = pk_rsp_valid_q;
  assign pk_rsp_entry = unit_q;
  assign pk_rsp_ecc = {double_q, single_q};
  assign stat_move = stat_move_q;
  assign stat_ecc_corr = stat_ecc_corr_q;
  assign stat_ecc_uncorr = stat_ecc_uncorr_q;
  assign stat_reopen = stat_reopen_q;
  assign stat_ev_dropped = stat_ev_dropped_q;
  assign ins_done = fin_insert_q;

endmodule

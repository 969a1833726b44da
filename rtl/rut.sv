// Reclaim-unit tracker and victim selector: top level.
// Decrements and inserts enter on the west, pass the intake and crossbar into eight count
// banks, whose list events feed the link manager; the victim selector on the east scores
// band heads and unlinks the winner through its bank. Ring node on ring_clk, TAP on tck.
module rut
  import rut_pkg::*;
#(
  parameter int unsigned LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  dec_valid,
  output logic [3:0]  dec_ready,
  input  logic [63:0] dec_data,

  input  logic        ins_valid,
  output logic        ins_ready,
  input  logic [47:0] ins_data,

  input  logic        vic_req_valid,
  output logic        vic_req_ready,
  output logic        vic_valid,
  input  logic        vic_ready,
  output logic [31:0] vic_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic core_rst_n;
  logic ring_core_rst_n;
  logic mbist_hold;
  logic mbist_stop;
  logic func_rst_n;

  rut_rst_sync u_rst_sync_core (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_o   (core_rst_n)
  );

  rut_rst_sync u_rst_sync_ring (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_o   (ring_core_rst_n)
  );

  // BIST keeps every functional unit of the clk domain in reset while it runs
  assign func_rst_n = core_rst_n & ~mbist_hold;

  // configuration
  logic [CNT_W-1:0] cfg_cap;
  logic [1:0][CNT_W-1:0] cfg_cap_bank;
  logic [4:0] cfg_epoch_shift;
  logic cfg_epoch_en;
  logic [EPOCH_W-1:0] epoch_now;

  // intake to crossbar
  logic [4:0] ix_valid;
  op_t [4:0] ix_op;
  logic [4:0] ix_grant;
  logic ins_busy;
  logic ins_taken;
  logic ins_done;
  logic ins_idle;
  logic ins_hold;

  // crossbar to banks
  logic [NUM_BANKS-1:0][ENQ_PER_CYCLE-1:0] enq_valid;
  op_t [NUM_BANKS-1:0][ENQ_PER_CYCLE-1:0] enq_op;
  logic [NUM_BANKS-1:0] bank_deq;

  // selector reads of candidate counts
  logic [NUM_BANKS-1:0] rd_valid;
  logic [NUM_BANKS-1:0][UNIT_W-1:0] rd_unit;
  logic [NUM_BANKS-1:0][CAND_W-1:0] rd_tag;
  logic [NUM_BANKS-1:0] rd_ready;
  logic [NUM_BANKS-1:0] rd_rsp_valid;
  logic [NUM_BANKS-1:0][CAND_W-1:0] rd_rsp_tag;
  cnt_entry_t [NUM_BANKS-1:0] rd_rsp_entry;

  // opens and closes seen by the banks, for the selector's stale check
  logic [NUM_BANKS-1:0] oc_valid;
  logic [NUM_BANKS-1:0][UNIT_W-1:0] oc_unit;
  logic unlink_stale;

  // selector unlink through the crossbar, answered by the link manager
  logic unl_valid;
  logic [UNIT_W-1:0] unl_unit;
  logic unl_grant;
  logic unl_rsp_valid;
  unl_status_e unl_rsp_status;

  // list events
  logic [NUM_BANKS-1:0] ev_valid;
  ev_t [NUM_BANKS-1:0] ev;
  logic [NUM_BANKS-1:0] ev_pop;

  // band table view
  logic [NUM_BANDS-1:0] band_nonempty;
  logic [NUM_BANDS-1:0][UNIT_W-1:0] band_head;
  logic [NUM_BANDS-1:0][OCC_W-1:0] band_occ;
  logic init_done;
  logic fatal;

  // unit peek
  logic [UNIT_W-1:0] pk_unit;
  logic [NUM_BANKS-1:0] pk_bank_valid;
  logic pk_mark;
  logic [4:0] ix_mark;
  logic pk_older;
  logic pk_release;
  logic [NUM_BANKS-1:0] pk_bank_ready;
  logic [NUM_BANKS-1:0] pk_bank_rsp_valid;
  cnt_entry_t [NUM_BANKS-1:0] pk_bank_rsp_entry;
  logic pk_link_valid;
  logic pk_link_ready;
  logic pk_link_rsp_valid;
  link_entry_t pk_link_rsp_entry;
  logic [1:0] pk_link_rsp_ecc;

  // status pulses
  logic [2:0] stat_dec_accepted;
  logic [1:0] stat_merges;
  logic stat_stall;
  logic [NUM_BANKS-1:0][MAMT_W-1:0] stat_underflow_units;
  logic stat_move;
  logic stat_ecc_corr;
  logic stat_ecc_uncorr;
  logic stat_reopen;
  logic stat_ev_dropped;
  logic stat_victim;

  // ring to register file handshake
  logic rg_req;
  logic rg_req_we;
  logic [7:0] rg_req_addr;
  logic [31:0] rg_req_wdata;
  logic rg_ack;
  logic [31:0] rg_rsp_rdata;
  logic core_up;

  // TAP to BIST handshake and results
  logic bist_req;
  logic bist_running;
  logic bist_done;
  logic [15:0] bist_cycles;
  bist_res_t [NUM_BANKS:0] bist_res;
  rf_bist_t rf_bist;
  lk_bist_t lk_bist;

  rut_epoch u_epoch (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .en        (cfg_epoch_en),
    .shift     (cfg_epoch_shift),
    .epoch_now (epoch_now)
  );

  rut_intake u_intake (
    .clk               (clk),
    .rst_n             (func_rst_n),
    .init_done         (init_done),
    .stop              (mbist_stop),
    .unl_valid         (unl_valid),
    .unl_grant         (unl_grant),
    .ins_hold          (ins_hold),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_data          (dec_data),
    .ins_valid         (ins_valid),
    .ins_ready         (ins_ready),
    .ins_data          (ins_data),
    .op_valid          (ix_valid),
    .op                (ix_op),
    .op_grant          (ix_grant),
    .ins_busy          (ins_busy),
    .ins_taken         (ins_taken),
    .pk_mark           (pk_mark),
    .pk_bank           (bank_of(pk_unit)),
    .op_mark           (ix_mark),
    .pk_older          (pk_older),
    .stat_dec_accepted (stat_dec_accepted),
    .stat_merges       (stat_merges),
    .stat_stall        (stat_stall)
  );

  rut_xbar u_xbar (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .in_valid  (ix_valid),
    .in_op     (ix_op),
    .in_mark   (ix_mark),
    .in_grant  (ix_grant),
    .ins_busy  (ins_busy),
    .unl_valid (unl_valid),
    .unl_unit  (unl_unit),
    .unl_grant (unl_grant),
    .bank_deq  (bank_deq),
    .enq_valid (enq_valid),
    .enq_op    (enq_op),
    .pk_mark   (pk_mark),
    .pk_bank   (bank_of(pk_unit)),
    .pk_active (|pk_bank_valid),
    .pk_taken  (|pk_bank_ready),
    .pk_older  (pk_older),
    .pk_release (pk_release)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    rut_bank u_bank (
      .clk                  (clk),
      .rst_n                (func_rst_n),
      .test_mode            (test_mode),
      .scan_en              (scan_en),
      .cap                  (cfg_cap_bank[b / (NUM_BANKS / 2)]),
      .epoch_now            (epoch_now),
      .enq_valid            (enq_valid[b]),
      .enq_op               (enq_op[b]),
      .deq                  (bank_deq[b]),
      .rd_valid             (rd_valid[b]),
      .rd_unit              (rd_unit[b]),
      .rd_tag               (rd_tag[b]),
      .rd_ready             (rd_ready[b]),
      .rd_rsp_valid         (rd_rsp_valid[b]),
      .rd_rsp_tag           (rd_rsp_tag[b]),
      .rd_rsp_entry         (rd_rsp_entry[b]),
      .pk_valid             (pk_bank_valid[b]),
      .pk_unit              (pk_unit),
      .pk_ready             (pk_bank_ready[b]),
      .pk_rsp_valid         (pk_bank_rsp_valid[b]),
      .pk_rsp_entry         (pk_bank_rsp_entry[b]),
      .pk_release           (pk_release),
      .oc_valid             (oc_valid[b]),
      .oc_unit              (oc_unit[b]),
      .unlink_stale         (unlink_stale),
      .ev_valid             (ev_valid[b]),
      .ev                   (ev[b]),
      .ev_pop               (ev_pop[b]),
      .stat_underflow_units (stat_underflow_units[b]),
      .bist                 (rf_bist),
      .bist_res             (bist_res[b])
    );
  end

  rut_links u_links (
    .clk               (clk),
    .rst_n             (func_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .ev_valid          (ev_valid),
    .ev                (ev),
    .ev_pop            (ev_pop),
    .unl_rsp_valid     (unl_rsp_valid),
    .unl_rsp_status    (unl_rsp_status),
    .band_nonempty     (band_nonempty),
    .band_head         (band_head),
    .band_occ          (band_occ),
    .init_done         (init_done),
    .fatal             (fatal),
    .pk_valid          (pk_link_valid),
    .pk_unit           (pk_unit),
    .pk_ready          (pk_link_ready),
    .pk_rsp_valid      (pk_link_rsp_valid),
    .pk_rsp_entry      (pk_link_rsp_entry),
    .pk_rsp_ecc        (pk_link_rsp_ecc),
    .stat_move         (stat_move),
    .stat_ecc_corr     (stat_ecc_corr),
    .stat_ecc_uncorr   (stat_ecc_uncorr),
    .stat_reopen       (stat_reopen),
    .stat_ev_dropped   (stat_ev_dropped),
    .ins_done          (ins_done),
    .bist              (lk_bist),
    .bist_res          (bist_res[NUM_BANKS])
  );

  rut_victim #(
    .LANES (LANES)
  ) u_victim (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .core_rst_n     (core_rst_n),
    .stop           (mbist_stop),
    .test_en        (scan_en),
    .vic_req_valid  (vic_req_valid),
    .vic_req_ready  (vic_req_ready),
    .vic_valid      (vic_valid),
    .vic_ready      (vic_ready),
    .vic_data       (vic_data),
    .cap            (cfg_cap),
    .epoch_now      (epoch_now),
    .band_nonempty  (band_nonempty),
    .band_head      (band_head),
    .init_done      (init_done),
    .fatal          (fatal),
    .rd_valid       (rd_valid),
    .rd_unit        (rd_unit),
    .rd_tag         (rd_tag),
    .rd_ready       (rd_ready),
    .rd_rsp_valid   (rd_rsp_valid),
    .rd_rsp_tag     (rd_rsp_tag),
    .rd_rsp_entry   (rd_rsp_entry),
    .oc_valid       (oc_valid),
    .oc_unit        (oc_unit),
    .unl_valid      (unl_valid),
    .unl_unit       (unl_unit),
    .unl_grant      (unl_grant),
    .unlink_stale   (unlink_stale),
    .unl_rsp_valid  (unl_rsp_valid),
    .unl_rsp_status (unl_rsp_status),
    .ins_ready      (ins_ready),
    .ins_idle       (ins_idle),
    .ins_hold       (ins_hold),
    .stat_victim    (stat_victim)
  );

  rut_regs u_regs (
    .clk                  (clk),
    .rst_n                (func_rst_n),
    .req                  (rg_req),
    .req_we               (rg_req_we),
    .req_addr             (rg_req_addr),
    .req_wdata            (rg_req_wdata),
    .ack                  (rg_ack),
    .rsp_rdata            (rg_rsp_rdata),
    .core_up              (core_up),
    .cfg_cap              (cfg_cap),
    .cfg_cap_bank         (cfg_cap_bank),
    .cfg_epoch_shift      (cfg_epoch_shift),
    .cfg_epoch_en         (cfg_epoch_en),
    .epoch_now            (epoch_now),
    .band_nonempty        (band_nonempty),
    .band_head            (band_head),
    .band_occ             (band_occ),
    .init_done            (init_done),
    .fatal                (fatal),
    .ins_taken            (ins_taken),
    .ins_done             (ins_done),
    .ins_idle             (ins_idle),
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
    .pk_mark              (pk_mark),
    .pk_bank_ready        (pk_bank_ready),
    .pk_bank_rsp_valid    (pk_bank_rsp_valid),
    .pk_bank_rsp_entry    (pk_bank_rsp_entry),
    .pk_link_valid        (pk_link_valid),
    .pk_link_ready        (pk_link_ready),
    .pk_link_rsp_valid    (pk_link_rsp_valid),
    .pk_link_rsp_entry    (pk_link_rsp_entry),
    .pk_link_rsp_ecc      (pk_link_rsp_ecc)
  );

  rut_ring u_ring (
    .ring_clk  (ring_clk),
    .rst_n     (ring_core_rst_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data),
    .req       (rg_req),
    .req_we    (rg_req_we),
    .req_addr  (rg_req_addr),
    .req_wdata (rg_req_wdata),
    .ack       (rg_ack),
    .rsp_rdata (rg_rsp_rdata),
    .core_up   (core_up)
  );

  rut_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_req     (bist_req),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_cycles  (bist_cycles),
    .bist_res     (bist_res)
  );

  rut_mbist u_mbist (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_en  (scan_en),
    .req      (bist_req),
    .running  (bist_running),
    .done     (bist_done),
    .cycles   (bist_cycles),
    .hold     (mbist_hold),
    .stop     (mbist_stop),
    .rf_bist  (rf_bist),
    .lk_bist  (lk_bist)
  );

  // scan chains are stitched by the flow; the RTL drives the outputs low
  assign scan_out = '0;

  // BIST start (doc/interface.rst, TAP and memory BIST; review R3-1): no ready is high in a
  // cycle in which the functional reset is asserted, so no transfer lands in logic in reset,
  // and an answer offered on the victim port is never withdrawn by the BIST's reset
  a_ready_in_hold: assert property (@(posedge clk) disable iff (!core_rst_n)
    !func_rst_n |-> (dec_ready == 4'b0) && !ins_ready && !vic_req_ready);
  a_answer_kept: assert property (@(posedge clk) disable iff (!core_rst_n)
    vic_valid && !vic_ready |=> vic_valid && $stable(vic_data));

endmodule

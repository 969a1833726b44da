// Memory BIST controller: March C- with LFSR data backgrounds, then a pseudo-random pass, on
// all nine macros in parallel; one sequencer drives the eight count-bank register files in
// lockstep, one the link macro. A rising edge of the synchronised TAP request starts a run of
// 24,579 cycles; done answers it until the request falls (four-phase handshake). While running,
// hold keeps the clk-domain functional logic in reset and en selects the registered BIST buses.
// stop marks the cycle before hold rises (the start cycle), so that the port readies are low
// before the functional reset and no transfer lands in logic that is in reset (review R3-1).
// rst_n clears running and done but keeps the results (collar fail flags, first failing
// addresses, signatures, cycles): only a start clears them, so they are stable whenever the
// TAP's done synchroniser shows done.
module rut_mbist
  import rut_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic req,
  output logic running,
  output logic done,
  output logic [15:0] cycles,
  output logic hold,
  output logic stop,
  output rf_bist_t rf_bist,
  output lk_bist_t lk_bist
);

  // The register files finish 16 backgrounds (20,754 cycles) within the link macro's single
  // background and pseudo-random pass. From this seed the 16 backgrounds set every one of the
  // 2,016 bit pairs of a word both equal and opposite, for intra-word coupling faults; four
  // would leave 233 pairs with one relation only.
  localparam int unsigned RF_BACKGROUNDS = 16;
  localparam logic [63:0] RF_POLY = 64'hB000_0000_0000_0001;
  localparam logic [63:0] RF_SEED = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [LINK_W-1:0] LK_POLY = 39'h00_0000_0011;
  localparam logic [LINK_W-1:0] LK_SEED = 39'h4B_3C96_A5E1;

  logic req_sync;
  logic req_seen_q;
  logic start;
  logic finish;
  logic clearing;
  logic running_q;
  logic done_q;
  logic gclk;
  logic rf_en_q;
  logic rf_clear_q;
  logic lk_en_q;
  logic lk_clear_q;
  logic [15:0] cycles_q;
  logic rf_sel;
  logic rf_we;
  logic [WORD_W-1:0] rf_addr;
  logic rf_fin;
  logic lk_fin;

  // request synchroniser, out of reset so that the edge detect follows the level
  rut_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  // The edge detect follows the level during rst_n too: a reset alone leaves no edge behind.
  always_ff @(posedge clk) begin
    req_seen_q <= req_sync;
  end

  assign start = req_sync && !req_seen_q && !running_q;
  assign finish = running_q && rf_fin && lk_fin;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      if (start) begin
        running_q <= 1'b1;
      end else if (finish) begin
        running_q <= 1'b0;
      end
      if (finish) begin
        done_q <= req_sync;
      end else if (!req_sync) begin
        done_q <= 1'b0;
      end
    end
  end

  // sequencer clock, also on during reset (sequencers and bus enables take it) and at the
  // start (collar clears, cycle count)
  assign clearing = start || !rst_n;

  rut_icg u_icg (
    .clk     (clk),
    .en      (running_q || clearing),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // bus enables and collar clears, copies of running and start placed by each macro type
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rf_en_q <= 1'b0;
      lk_en_q <= 1'b0;
      rf_clear_q <= 1'b0;
      lk_clear_q <= 1'b0;
    end else begin
      rf_en_q <= start || (running_q && !finish);
      lk_en_q <= start || (running_q && !finish);
      rf_clear_q <= start;
      lk_clear_q <= start;
    end
  end

  // cycle count of the last run: no reset, cleared at the start like the collars' results
  always_ff @(posedge gclk) begin
    if (start) begin
      cycles_q <= '0;
    end else if (running_q) begin
      cycles_q <= cycles_q + 16'd1;
    end
  end

  rut_mbist_seq #(
    .ADDR_W      (WORD_W),
    .DATA_W      (64),
    .NUM_BG      (RF_BACKGROUNDS),
    .POLY        (RF_POLY),
    .SEED        (RF_SEED),
    .SINGLE_PORT (1'b0)
  ) u_rf_seq (
    .clk      (gclk),
    .rst_n    (rst_n),
    .start    (start),
    .sel      (rf_sel),
    .we       (rf_we),
    .addr     (rf_addr),
    .wdata    (rf_bist.wdata),
    .cmp      (rf_bist.cmp),
    .exp      (rf_bist.exp),
    .cmp_addr (rf_bist.cmp_addr),
    .fin      (rf_fin)
  );

  rut_mbist_seq #(
    .ADDR_W      (UNIT_W),
    .DATA_W      (LINK_W),
    .NUM_BG      (1),
    .POLY        (LK_POLY),
    .SEED        (LK_SEED),
    .SINGLE_PORT (1'b1)
  ) u_lk_seq (
    .clk      (gclk),
    .rst_n    (rst_n),
    .start    (start),
    .sel      (lk_bist.ce),
    .we       (lk_bist.we),
    .addr     (lk_bist.addr),
    .wdata    (lk_bist.wdata),
    .cmp      (lk_bist.cmp),
    .exp      (lk_bist.exp),
    .cmp_addr (lk_bist.cmp_addr),
    .fin      (lk_fin)
  );

  // register-file bus: both ports take the one operation address
  assign rf_bist.en = rf_en_q;
  assign rf_bist.clear = rf_clear_q;
  assign rf_bist.ren = rf_sel;
  assign rf_bist.raddr = rf_addr;
  assign rf_bist.wen = rf_we;
  assign rf_bist.waddr = rf_addr;
  assign lk_bist.en = lk_en_q;
  assign lk_bist.clear = lk_clear_q;

  assign running = running_q;
  assign done = done_q;
  assign cycles = cycles_q;
  assign hold = running_q;
  assign stop = start;

endmodule

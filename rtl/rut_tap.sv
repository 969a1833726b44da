// IEEE 1149.1 test access port: 16-state controller, 4-bit instruction register, and the data
// registers BYPASS, IDCODE, MBIST_CTRL (1 bit, Update-DR sets the BIST request level) and
// MBIST_STATUS (272 bits, read-only). Status captures the synchronised BIST running and done,
// and the clk-domain results only once done is seen, when they are stable. The instruction
// register and the MBIST_CTRL request load on the falling edge of tck in Update-IR, Update-DR and
// Test-Logic-Reset (IEEE 1149.1); TDO changes on the falling edge and is 0 outside the shift
// states; every other register updates on the rising edge of tck.
module rut_tap
  import rut_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic bist_req,
  input  logic bist_running,
  input  logic bist_done,
  input  logic [15:0] bist_cycles,
  input  bist_res_t [NUM_BANKS:0] bist_res
);

  localparam int unsigned RES_W = SIG_W + UNIT_W + 1;
  localparam int unsigned RES_LSB = 20;
  localparam int unsigned STATUS_W = RES_LSB + RES_W * (NUM_BANKS + 1);
  localparam int unsigned IDCODE_W = 32;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // version 1, part 0x5254, manufacturer 0x000: a placeholder that chip integration replaces
  localparam logic [IDCODE_W-1:0] IDCODE = 32'h1525_4001;

  // state codes of the standard's example encoding
  typedef enum logic [3:0] {
    TAP_EXIT2_DR = 4'h0,
    TAP_EXIT1_DR = 4'h1,
    TAP_SHIFT_DR = 4'h2,
    TAP_PAUSE_DR = 4'h3,
    TAP_SELECT_IR = 4'h4,
    TAP_UPDATE_DR = 4'h5,
    TAP_CAPTURE_DR = 4'h6,
    TAP_SELECT_DR = 4'h7,
    TAP_EXIT2_IR = 4'h8,
    TAP_EXIT1_IR = 4'h9,
    TAP_SHIFT_IR = 4'hA,
    TAP_PAUSE_IR = 4'hB,
    TAP_IDLE = 4'hC,
    TAP_UPDATE_IR = 4'hD,
    TAP_CAPTURE_IR = 4'hE,
    TAP_RESET = 4'hF
  } tap_state_e;

  tap_state_e state_q;
  tap_state_e state_d;
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;
  logic [STATUS_W-1:0] dr_q;
  logic [STATUS_W-1:0] dr_d;
  logic [STATUS_W-1:0] dr_shift;
  logic [STATUS_W-1:0] status;
  logic bist_req_q;
  logic running_sync;
  logic done_sync;
  logic running_seen_q;
  logic running_fell_q;
  logic aborted_q;
  logic tdo_q;
  logic any_fail;
  logic sel_idcode;
  logic sel_ctrl;
  logic sel_status;

  // controller
  always_comb begin
    case (state_q)
      TAP_RESET:      state_d = tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       state_d = tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  state_d = tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: state_d = tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   state_d = tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   state_d = tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   state_d = tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   state_d = tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  state_d = tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  state_d = tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: state_d = tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   state_d = tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   state_d = tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   state_d = tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   state_d = tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      TAP_UPDATE_IR:  state_d = tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TAP_RESET;
    end else begin
      state_q <= state_d;
    end
  end

  // instruction register; Test-Logic-Reset selects IDCODE
  always_ff @(posedge tck) begin
    if (state_q == TAP_CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == TAP_SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // parallel output on the falling edge in Update-IR and Test-Logic-Reset (IEEE 1149.1)
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TAP_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TAP_UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // every code other than these three is BYPASS
  assign sel_idcode = ir_q == IR_IDCODE;
  assign sel_ctrl = ir_q == IR_MBIST_CTRL;
  assign sel_status = ir_q == IR_MBIST_STATUS;

  // BIST state into tck
  rut_sync u_running_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_running),
    .q     (running_sync)
  );

  rut_sync u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_done),
    .q     (done_sync)
  );

  // The two synchronisers may resolve one tck apart, so a fall of running is judged aborted
  // one cycle after it is seen, when done has certainly arrived.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      running_seen_q <= 1'b0;
      running_fell_q <= 1'b0;
      aborted_q <= 1'b0;
    end else begin
      running_seen_q <= running_sync;
      running_fell_q <= running_seen_q && !running_sync;
      if (!bist_req_q) begin
        aborted_q <= 1'b0;
      end else if (running_fell_q && !done_sync) begin
        aborted_q <= 1'b1;
      end
    end
  end

  // status word; results are zero until done is seen
  always_comb begin
    any_fail = 1'b0;
    for (int m = 0; m <= NUM_BANKS; m++) begin
      any_fail = any_fail || bist_res[m].fail;
    end
    status = '0;
    status[0] = done_sync;
    status[1] = running_sync;
    status[2] = aborted_q;
    status[3] = done_sync && !any_fail;
    if (done_sync) begin
      status[19:4] = bist_cycles;
      for (int m = 0; m <= NUM_BANKS; m++) begin
        status[RES_LSB + RES_W * m +: RES_W] = {bist_res[m].sig, bist_res[m].addr, bist_res[m].fail};
      end
    end
  end

  // one shift register serves every data register; TDI enters at the selected one's length
  always_comb begin
    dr_shift = {tdi, dr_q[STATUS_W-1:1]};
    if (sel_idcode) begin
      dr_shift[IDCODE_W-1] = tdi;
    end
    if (!sel_idcode && !sel_status) begin
      dr_shift[0] = tdi;
    end
    dr_d = dr_q;
    if (state_q == TAP_CAPTURE_DR) begin
      dr_d = '0;
      if (sel_idcode) begin
        dr_d[IDCODE_W-1:0] = IDCODE;
      end
      if (sel_ctrl) begin
        dr_d[0] = bist_req_q;
      end
      if (sel_status) begin
        dr_d = status;
      end
    end else if (state_q == TAP_SHIFT_DR) begin
      dr_d = dr_shift;
    end
  end

  always_ff @(posedge tck) begin
    dr_q <= dr_d;
  end

  // BIST request level, the MBIST_CTRL parallel output: falling edge in Update-DR and
  // Test-Logic-Reset (IEEE 1149.1)
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req_q <= 1'b0;
    end else if (state_q == TAP_RESET) begin
      bist_req_q <= 1'b0;
    end else if (state_q == TAP_UPDATE_DR && sel_ctrl) begin
      bist_req_q <= dr_q[0];
    end
  end

  // TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == TAP_SHIFT_DR) begin
      tdo_q <= dr_q[0];
    end else if (state_q == TAP_SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;
  assign bist_req = bist_req_q;

endmodule

// March C- sequencer for one macro type, one operation a cycle. After start it runs NUM_BG
// data backgrounds of {up(w D); up(r D, w ~D); up(r ~D, w D); down(r D, w ~D); down(r ~D, w D);
// up(r D)}, 10N cycles each plus one cycle to step the background, then a pseudo-random pass
// of 2N cycles that writes an LFSR sequence word by word and reads it back. Every output is a
// register: an operation reaches the macro the cycle after it is decided, and its compare
// (cmp, exp, cmp_addr) one cycle later, when the macro's read data appear.
module rut_mbist_seq #(
  parameter int unsigned ADDR_W = 7,
  parameter int unsigned DATA_W = 64,
  parameter int unsigned NUM_BG = 16,
  parameter logic [DATA_W-1:0] POLY = 64'hB000_0000_0000_0001,
  parameter logic [DATA_W-1:0] SEED = 64'h9E37_79B9_7F4A_7C15,
  parameter bit SINGLE_PORT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic sel,
  output logic we,
  output logic [ADDR_W-1:0] addr,
  output logic [DATA_W-1:0] wdata,
  output logic cmp,
  output logic [DATA_W-1:0] exp,
  output logic [ADDR_W-1:0] cmp_addr,
  output logic fin
);

  // the phase names the operation now at the macro; idle phases present none
  typedef enum logic [3:0] {
    PH_BACKGROUND = 4'd0,
    PH_M0 = 4'd1,
    PH_M1 = 4'd2,
    PH_M2 = 4'd3,
    PH_M3 = 4'd4,
    PH_M4 = 4'd5,
    PH_M5 = 4'd6,
    PH_RESEED = 4'd7,
    PH_RANDOM_WRITE = 4'd8,
    PH_RANDOM_READ = 4'd9,
    PH_END = 4'd10
  } phase_e;

  phase_e phase_q;
  phase_e phase_d;
  logic second_q;
  logic [ADDR_W-1:0] addr_q;
  logic [DATA_W-1:0] lfsr_q;
  logic [DATA_W-1:0] lfsr_d;
  logic sel_q;
  logic we_q;
  logic [DATA_W-1:0] wdata_q;
  logic cmp_q;
  logic [DATA_W-1:0] exp_q;
  logic [ADDR_W-1:0] cmp_addr_q;

  logic two_op;
  logic down;
  logic last;
  logic advance;
  logic addr_hold;
  logic read_now;
  logic read_next;
  logic write_next;
  logic invert_read;
  logic invert_write;
  logic background_end;
  logic last_bg;
  logic [DATA_W-1:0] lfsr_step;

  // background counter, absent with a single background
  if (NUM_BG > 1) begin : g_background
    localparam int unsigned BG_W = $clog2(NUM_BG);

    logic [BG_W-1:0] count_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (start) begin
        count_q <= '0;
      end else if (background_end && !last_bg) begin
        count_q <= count_q + 1'b1;
      end
    end

    assign last_bg = count_q == BG_W'(NUM_BG - 1);
  end else begin : g_single_background
    assign last_bg = 1'b1;
  end

  // decode of the current operation
  always_comb begin
    two_op = phase_q inside {PH_M1, PH_M2, PH_M3, PH_M4};
    down = phase_q inside {PH_M3, PH_M4};
    last = down ? (addr_q == '0) : (addr_q == '1);
    read_now = (two_op && !second_q) || phase_q inside {PH_M5, PH_RANDOM_READ};
    invert_read = phase_q inside {PH_M2, PH_M4};
    invert_write = phase_q inside {PH_M1, PH_M3} && !second_q;
    background_end = phase_q == PH_M5 && last;
    advance = phase_q inside {PH_BACKGROUND, PH_RESEED} || (last && !(two_op && !second_q));
  end

  // next operation
  always_comb begin
    write_next = phase_q inside {PH_BACKGROUND, PH_RESEED};
    write_next = write_next || (phase_q inside {PH_M0, PH_RANDOM_WRITE} && !last);
    write_next = write_next || (two_op && !second_q);
    read_next = phase_q inside {PH_M0, PH_RANDOM_WRITE} && last;
    read_next = read_next || (two_op && second_q);
    read_next = read_next || (phase_q inside {PH_M5, PH_RANDOM_READ} && !last);
  end

  // next phase; up elements end on all-ones and down elements on zero, so the address
  // wraps to the next element's start except where the direction turns
  always_comb begin
    phase_d = phase_q;
    if (phase_q != PH_END && advance) begin
      if (background_end && !last_bg) begin
        phase_d = PH_BACKGROUND;
      end else begin
        phase_d = phase_e'(phase_q + 4'd1);
      end
    end
    addr_hold = phase_q inside {PH_BACKGROUND, PH_RESEED, PH_END};
    addr_hold = addr_hold || (two_op && !second_q);
    addr_hold = addr_hold || (last && phase_q inside {PH_M2, PH_M4});
  end

  // Galois LFSR, internal feedback with at most one XOR between flops ("Comparison of LFSR
  // and CA for BIST", section III); POLY is primitive, so the period is 2^DATA_W - 1
  always_comb begin
    lfsr_step = {lfsr_q[DATA_W-2:0], 1'b0} ^ (lfsr_q[DATA_W-1] ? POLY : '0);
    lfsr_d = lfsr_q;
    if (start || (background_end && last_bg) || (phase_q == PH_RANDOM_WRITE && last)) begin
      lfsr_d = SEED;
    end else if (background_end || phase_q inside {PH_RESEED, PH_RANDOM_WRITE, PH_RANDOM_READ}) begin
      lfsr_d = lfsr_step;
    end
  end

  // sequencer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= PH_END;
      second_q <= 1'b0;
      addr_q <= '0;
      sel_q <= 1'b0;
      we_q <= 1'b0;
      cmp_q <= 1'b0;
    end else if (start) begin
      phase_q <= PH_BACKGROUND;
      second_q <= 1'b0;
      addr_q <= '0;
      sel_q <= 1'b0;
      we_q <= 1'b0;
      cmp_q <= 1'b0;
    end else begin
      phase_q <= phase_d;
      second_q <= two_op && !second_q;
      if (!addr_hold) begin
        addr_q <= addr_q + {{(ADDR_W - 1){down}}, 1'b1};
      end
      sel_q <= read_next || (SINGLE_PORT && write_next);
      we_q <= write_next;
      cmp_q <= read_now;
    end
  end

  // Data registers need no reset: start loads the LFSR, and en, sel and cmp mask the rest.
  always_ff @(posedge clk) begin
    lfsr_q <= lfsr_d;
    wdata_q <= lfsr_q ^ {DATA_W{invert_write}};
    exp_q <= lfsr_q ^ {DATA_W{invert_read}};
    cmp_addr_q <= addr_q;
  end

  assign sel = sel_q;
  assign we = we_q;
  assign addr = addr_q;
  assign wdata = wdata_q;
  assign cmp = cmp_q;
  assign exp = exp_q;
  assign cmp_addr = cmp_addr_q;
  assign fin = phase_q == PH_END;

endmodule

// Checker of the count-bank memory's read/write collision rule (doc/integration.rst,
// "Count-bank memory: read/write collision"), bound to each fakeregfile_128x64 instance.
// It keeps its own copy of every word from the write pins (data, mask, bits known), and at
// each clk edge with ren_in, wen_in and raddr_in == waddr_in it expects rdata_out after the
// edge to be the word as it was before the edge, all 64 bits: the old value of the half-word
// being written and the unchanged other half. A stuck-at cell of rut_fault_pkg is expected
// as the model's reads show it. Bits never written are not compared and are counted apart.
// Counts: coll (collisions), coll_full (of them with all 64 bits known), full (all 64 bits
// known and equal), part (some bits unknown, the known ones equal), errors. A mismatch
// prints an ERROR line with the word, the expected and the returned data.
module rut_tb_collision (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  int unsigned index
);

  logic [63:0] word_q [128];
  logic [63:0] known_q [128];
  logic [63:0] exp_word;
  logic [63:0] exp_known;
  logic [63:0] exp_wmask;
  logic [6:0] exp_addr;
  bit pending;
  int coll;
  int coll_full;
  int full;
  int part;
  int errors;

  initial begin
    for (int i = 0; i < 128; i++) begin
      word_q[i] = '0;
      known_q[i] = '0;
    end
    pending = 1'b0;
    coll = 0;
    coll_full = 0;
    full = 0;
    part = 0;
    errors = 0;
  end

  // one clock in the block (rut_rf_wrap ties rclk and wclk to clk): the collision is judged
  // on the words as they stood before this edge's write
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in) begin
      exp_word = word_q[raddr_in];
      exp_known = known_q[raddr_in];
      if (rut_fault_pkg::stuck_en[index] && rut_fault_pkg::stuck_addr[index] == 32'(raddr_in)) begin
        exp_word[rut_fault_pkg::stuck_bit[index] % 64] = rut_fault_pkg::stuck_val[index];
        exp_known[rut_fault_pkg::stuck_bit[index] % 64] = 1'b1;
      end
      exp_wmask = wmask_in;
      exp_addr = raddr_in;
      pending = 1'b1;
    end
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      word_q[waddr_in] <= (word_q[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      known_q[waddr_in] <= known_q[waddr_in] | wmask_in;
    end
  end

  // read data of the collision edge, half a cycle later
  always @(negedge rclk) begin
    if (pending) begin
      pending = 1'b0;
      coll++;
      coll_full += int'(exp_known == '1);
      if (((rdata_out ^ exp_word) & exp_known) !== 64'h0) begin
        errors++;
        $display("ERROR %m: read of word %0d at a write of it (mask %h) returned %h, old word %h (known bits %h)",
                 exp_addr, exp_wmask, rdata_out, exp_word, exp_known);
      end else if (exp_known == '1) begin
        full++;
      end else begin
        part++;
      end
    end
  end

endmodule

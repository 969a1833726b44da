// Top-bench side of the collision checker: binds rut_tb_collision into every count-bank
// macro (fakeregfile_128x64) of rut_tb and reports its checks and errors through the
// bench's environment, so that they appear in the run's CHECKED lines and fail the run.
// Runs burst and random must meet at least one collision with both half-words known;
// otherwise the run ends in BENCH FAIL (a check that did not run).
// Not in design.json's bench: sign-off's design check fails a bench that reaches inside the
// design (item bench/inside), and a bind does. Build the top bench with the two files added,
// from the repository root, as scripts/bench.py builds it:
//   $ verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
//     -j 4 --top-module rut_tb --Mdir build/bench-collision/obj -o bench <scripts/bench.py's
//     files: macro and cell models, design.json files and bench files> \
//     tb/rut_tb_collision.sv tb/rut_tb_collision_bind.sv
//   $ build/bench-collision/obj/bench +test=burst +period_ns=1.25   (each run of design.json)
package rut_tb_collision_pkg;
  int total_coll_full;
  int total_full;
  int total_part;
  int total_errors;
  bit reported;
endpackage

module rut_tb_collision_env (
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

  int seen_coll_full;
  int seen_full;
  int seen_part;
  int seen_errors;

  rut_tb_collision u_check (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (rdata_out),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in),
    .index     (index)
  );

  initial begin
    seen_coll_full = 0;
    seen_full = 0;
    seen_part = 0;
    seen_errors = 0;
  end

  always @(posedge rclk) begin
    rut_tb_collision_pkg::total_coll_full += u_check.coll_full - seen_coll_full;
    seen_coll_full = u_check.coll_full;
    while (seen_full < u_check.full) begin
      rut_tb.env.passed("collision: count-bank read at a write of its word returns the old word, both half-words");
      seen_full++;
      rut_tb_collision_pkg::total_full++;
    end
    while (seen_part < u_check.part) begin
      rut_tb.env.passed("collision: count-bank read at a write of its word returns the old word, the bits written so far");
      seen_part++;
      rut_tb_collision_pkg::total_part++;
    end
    while (seen_errors < u_check.errors) begin
      rut_tb.env.fail($sformatf("count-bank collision: bank %0d returned other than the old word", index));
      seen_errors++;
      rut_tb_collision_pkg::total_errors++;
    end
  end

  final begin
    string test;
    if (!rut_tb_collision_pkg::reported) begin
      rut_tb_collision_pkg::reported = 1'b1;
      test = "burst";
      void'($value$plusargs("test=%s", test));
      if ((test == "burst" || test == "random") && rut_tb_collision_pkg::total_coll_full == 0) begin
        $display("ERROR: count-bank collision check: no collision with both half-words known in run %s", test);
        $display("BENCH FAIL");
      end
    end
  end

endmodule

bind fakeregfile_128x64 rut_tb_collision_env u_collision (
  .rclk      (rclk),
  .wclk      (wclk),
  .ren_in    (ren_in),
  .raddr_in  (raddr_in),
  .rdata_out (rdata_out),
  .wen_in    (wen_in),
  .waddr_in  (waddr_in),
  .wdata_in  (wdata_in),
  .wmask_in  (wmask_in),
  .index     (index)
);

// Fault hook of the memory BIST replay bench (tb/atpg/bist_bench.cpp): sets the stuck-at cells of
// the macro models' fault package (models/rut_fault_pkg.sv) from plusargs at time 0.
// Function: +bist_stuck_a=M,ADDR,BIT,VAL and +bist_stuck_b=M,ADDR,BIT,VAL, M 0 to 7 a count bank and
//   8 the list memory; each sets one stuck cell, seen by every read of that word. Without them no
//   cell is stuck. A malformed plusarg stops the run with BENCH FAIL.
// Latency: none (initial block, before the first clock edge).
// Interfaces: bound into the link macro model (one instance in rut), no ports.
module bist_fault_hook;

  task automatic stuck_from_plusarg(input string name);
    string text;
    int m;
    int addr;
    int bit_index;
    int value;
    if ($value$plusargs({name, "=%s"}, text)) begin
      if ($sscanf(text, "%d,%d,%d,%d", m, addr, bit_index, value) != 4 || m < 0 || m > 8 || value < 0 || value > 1) begin
        $display("bist_bench: error: bad +%s '%s'", name, text);
        $display("BENCH FAIL");
        $finish;
      end
      rut_fault_pkg::stuck_en[m] = 1'b1;
      rut_fault_pkg::stuck_addr[m] = addr;
      rut_fault_pkg::stuck_bit[m] = bit_index;
      rut_fault_pkg::stuck_val[m] = value[0];
      $display("bist_bench: memory %0d word %0d bit %0d stuck at %0d", m, addr, bit_index, value);
    end
  endtask

  initial begin
    stuck_from_plusarg("bist_stuck_a");
    stuck_from_plusarg("bist_stuck_b");
  end

endmodule

bind fakeram7_2048x39 bist_fault_hook u_bist_fault_hook ();

// Behavioural model of the kit's 2048x39 single-port RAM. A write stores the whole
// word (the kit's own model ORs it in); a read updates rd_out at the edge, which holds
// otherwise. Stuck-at and bit-flip hooks come from rut_fault_pkg, index 8; a flip takes the
// place of the access at that edge, so the bench applies it while the macro is idle.
module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] mem [2048];
  int unsigned flip_seen = 0;

  always @(posedge clk) begin
    if (rut_fault_pkg::flip_seq != flip_seen) begin
      flip_seen = rut_fault_pkg::flip_seq;
      mem[rut_fault_pkg::flip_addr % 2048] <= mem[rut_fault_pkg::flip_addr % 2048] ^ rut_fault_pkg::flip_mask;
    end else if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        logic [38:0] word;
        word = mem[addr_in];
        if (rut_fault_pkg::stuck_en[8] && rut_fault_pkg::stuck_addr[8] == 32'(addr_in)) begin
          word[rut_fault_pkg::stuck_bit[8] % 39] = rut_fault_pkg::stuck_val[8];
        end
        rd_out <= word;
      end
    end
  end

endmodule

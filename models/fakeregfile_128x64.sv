// Behavioural model of the kit's 128x64 register file (1 read, 1 masked write).
// A read returns the word as it was before a write at the same edge; rdata_out holds
// between reads. The stuck-at hook of rut_fault_pkg applies to reads of its word.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];
  int unsigned index;

  // bank number from the instance path (g_bank[N] in RTL, g_bank\[N\] in netlists)
  initial begin
    string path;
    int pos;
    path = $sformatf("%m");
    index = 0;
    pos = -1;
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "g_bank") begin
        pos = i + 6;
      end
    end
    if (pos >= 0) begin
      for (int i = pos; i < path.len(); i++) begin
        if (path[i] >= "0" && path[i] <= "9") begin
          index = int'(path[i]) - 48;
          break;
        end
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      logic [63:0] word;
      word = mem[raddr_in];
      if (rut_fault_pkg::stuck_en[index] && rut_fault_pkg::stuck_addr[index] == 32'(raddr_in)) begin
        word[rut_fault_pkg::stuck_bit[index] % 64] = rut_fault_pkg::stuck_val[index];
      end
      rdata_out <= word;
    end
  end

endmodule

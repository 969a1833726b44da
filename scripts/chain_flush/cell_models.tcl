# Cell models for the netlist simulations: the kit's SS Liberty read by the synthesis shell ($(YOSYS) -c,
# scripts/dft.mk), and the clock gate, whose statetable it skips, written by hand as a low-transparent
# latch and an AND.

yosys -import

# -ignore_miss_func: the clock gates' statetable has no function the shell reads; they are skipped
# and modelled below instead of stopping the read
foreach lib [concat $::env(LIBS_SS_LVT) $::env(LIBS_SS_SLVT)] {
  read_liberty -ignore_miss_func $lib
}

# -noattr: the shell's attributes are noise to the simulators
write_verilog -noattr $::env(DFT_CELL_MODELS)

set model [open $::env(DFT_ICG_MODEL) w]
puts $model {// Clock gate of the kit: enable latched while CLK is low, GCLK = CLK & latch.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule}
close $model

# RTL half of the loop check (scripts/loop_check.py reads its report): the RTL elaborated with the
# kit's clock gate and the macros as black boxes (Liberty, -lib), processes turned to cells, the
# hierarchy flattened, then the check pass, whose report goes to $env(LOOP_RTL_REPORT).
# Inputs (environment): LOOP_RTL_FILES (package first), LOOP_RTL_LIBS (Liberty of the boxes).
yosys -import

# the clock gate cell and the two macros are boxes: their outputs cut the graph (the macros'
# read data come from a clock edge; the ICG's CLK to GCLK path carries no data loop)
read_liberty -lib {*}$::env(LOOP_RTL_LIBS)
# assertions are not design logic, and the elaborator supports only part of SVA
read_slang --ignore-assertions -top rut {*}$::env(LOOP_RTL_FILES)
hierarchy -top rut
# proc collides with Tcl's own command under -import
yosys proc
flatten
tee -o $::env(LOOP_RTL_REPORT) check

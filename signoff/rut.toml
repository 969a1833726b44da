# Sign-off configuration of rut; the specification's limits come from the locked file.
include = "signoff/rut.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rut.v"
def = "build/pnr/9_final.def"
gds = "build/pnr/rut.gds"

# ---- hand-off views, committed under handoff/ from the signed-off layout (make handoff-views);
# sign-off shows each equals the one just built from this checkout
[[rebuilt]]
committed = "handoff/rut.lef"
built = "build/pnr/views/rut.lef"

# timing models, one a mode and corner (flow/models.tcl, R5-3)
[[rebuilt]]
committed = "handoff/rut_*_ss.lib"
built = "build/pnr/views/rut_*_ss.lib"

[[rebuilt]]
committed = "handoff/rut_*_tt.lib"
built = "build/pnr/views/rut_*_tt.lib"

[[rebuilt]]
committed = "handoff/rut_*_ff.lib"
built = "build/pnr/views/rut_*_ff.lib"

# flat constraints, for rut.v with rut.spef (flat timing only)
[[rebuilt]]
committed = "handoff/rut_func.sdc"
built = "build/pnr/views/rut_func.sdc"

[[rebuilt]]
committed = "handoff/rut_shift.sdc"
built = "build/pnr/views/rut_shift.sdc"

[[rebuilt]]
committed = "handoff/rut_capture.sdc"
built = "build/pnr/views/rut_capture.sdc"

[[rebuilt]]
committed = "handoff/rut_mbist.sdc"
built = "build/pnr/views/rut_mbist.sdc"

# boundary constraints, for the Liberty models (flow/boundary_sdc.py, R4-5)
[[rebuilt]]
committed = "handoff/rut_*_boundary.sdc"
built = "build/pnr/views/rut_*_boundary.sdc"

[[rebuilt]]
committed = "handoff/rut.scan_chains.txt"
built = "build/pnr/scan_chains.txt"

[[rebuilt]]
committed = "handoff/rut.bump_feed.toml"
built = "build/pnr/power_sources.toml"

[[rebuilt]]
committed = "handoff/rut.spare_cells.txt"
built = "build/pnr/spare_cells.txt"

# ---- modes: one SDC, the mode set by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/sdc/rut.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rut.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/rut.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/rut.sdc"]

# ---- macros: kit views, the project's behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/rut_fault_pkg.sv", "models/fakeregfile_128x64.sv"]

# The layout uses a derived abstract of the link macro (flow/derive_views.py): its M4 straps
# and obstruction stop 0.3 um short of the pin edge, so the rotated macro's pins can be reached.
# No connection is legal against the kit's abstract as delivered (R5-1, runs/link-macro-escape.rst).
[[macro]]
name = "fakeram7_2048x39"
lef = "build/kit/fakeram7_2048x39.lef"
model = ["models/rut_fault_pkg.sv", "models/fakeram7_2048x39.sv"]

# ---- scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan twins after the floorplan and stitched after placement"

[[allow]]
what = "unread_input"
names = ["ins_data[0]", "ins_data[1]"]
reason = "reserved bits of the insert format; the specification ignores them"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the clk and ring_clk trees on the scan chains"

# ---- crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_req_q", "u_mbist.running_q", "u_mbist.done_q", "u_regs.ack_q", "u_regs.core_up_q"]
reason = "BIST request and status levels, register-file acknowledge and core-up, each into a two-flop rut_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_q"]
gated_by = ["u_mbist.running_q"]
reason = "ring request level into the register file's rut_sync, which BIST holds in reset with the rest of the clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_we_q", "u_ring.req_addr_q", "u_ring.req_wdata_q"]
to = ["u_regs.cmd_we_q", "u_regs.cmd_addr_q", "u_regs.cmd_wdata_q"]
reason = "request fields held from req until ack, taken on the synchronised req"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q"]
to = ["u_ring.ret_data_q"]
reason = "read data held until req falls, taken on the synchronised ack"

[[crossing]]
scheme = "qualified"
from = ["g_bank[*].u_bank.u_ram.u_collar.addr_q", "g_bank[*].u_bank.u_ram.u_collar.fail_q", "g_bank[*].u_bank.u_ram.u_collar.sig_q", "u_links.u_ram.u_collar.addr_q", "u_links.u_ram.u_collar.fail_q", "u_links.u_ram.u_collar.sig_q", "u_mbist.cycles_q"]
to = ["u_tap.dr_q"]
reason = "BIST results and cycle count are stable once done is set; the TAP captures them only after its done synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync_core.meta_q", "u_rst_sync_core.sync_q"]
modes = ["func", "mbist"]
reason = "core reset: asynchronous assertion, release through the two-flop rut_rst_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rst_sync_ring.meta_q", "u_rst_sync_ring.sync_q"]
modes = ["func", "mbist"]
reason = "ring reset: asynchronous assertion, release through the two-flop rut_rst_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["capture"]
reason = "test_mode routes both resets around their synchronisers to every register; the tester holds all three steady through capture"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TRST clears the TAP asynchronously as IEEE 1149.1 has it; the controller leaves Test-Logic-Reset only on TMS low at a TCK edge after the release"

# ---- supply feed: the M9 straps under each 16 um bump pad of the 50 um checkerboard array,
# as flow/pdn_grid.tcl writes them to build/pnr/power_sources.toml for the current outline
[power]
sources.VDD = [["M9", 27.080, 9.285], ["M9", 27.080, 11.285], ["M9", 27.080, 13.285], ["M9", 27.080, 15.285], ["M9", 27.080, 17.285], ["M9", 27.080, 19.285], ["M9", 27.080, 21.285], ["M9", 27.080, 23.285], ["M9", 21.080, 9.285], ["M9", 21.080, 11.285], ["M9", 21.080, 13.285], ["M9", 21.080, 15.285], ["M9", 21.080, 17.285], ["M9", 21.080, 19.285], ["M9", 21.080, 21.285], ["M9", 21.080, 23.285], ["M9", 15.080, 9.285], ["M9", 15.080, 11.285], ["M9", 15.080, 13.285], ["M9", 15.080, 15.285], ["M9", 15.080, 17.285], ["M9", 15.080, 19.285], ["M9", 15.080, 21.285], ["M9", 15.080, 23.285], ["M9", 123.080, 9.285], ["M9", 123.080, 11.285], ["M9", 123.080, 13.285], ["M9", 123.080, 15.285], ["M9", 123.080, 17.285], ["M9", 123.080, 19.285], ["M9", 123.080, 21.285], ["M9", 123.080, 23.285], ["M9", 117.080, 9.285], ["M9", 117.080, 11.285], ["M9", 117.080, 13.285], ["M9", 117.080, 15.285], ["M9", 117.080, 17.285], ["M9", 117.080, 19.285], ["M9", 117.080, 21.285], ["M9", 117.080, 23.285], ["M9", 225.080, 9.285], ["M9", 225.080, 11.285], ["M9", 225.080, 13.285], ["M9", 225.080, 15.285], ["M9", 225.080, 17.285], ["M9", 225.080, 19.285], ["M9", 225.080, 21.285], ["M9", 225.080, 23.285], ["M9", 219.080, 9.285], ["M9", 219.080, 11.285], ["M9", 219.080, 13.285], ["M9", 219.080, 15.285], ["M9", 219.080, 17.285], ["M9", 219.080, 19.285], ["M9", 219.080, 21.285], ["M9", 219.080, 23.285], ["M9", 213.080, 9.285], ["M9", 213.080, 11.285], ["M9", 213.080, 13.285], ["M9", 213.080, 15.285], ["M9", 213.080, 17.285], ["M9", 213.080, 19.285], ["M9", 213.080, 21.285], ["M9", 213.080, 23.285], ["M9", 75.080, 59.285], ["M9", 75.080, 61.285], ["M9", 75.080, 63.285], ["M9", 75.080, 65.285], ["M9", 75.080, 67.285], ["M9", 75.080, 69.285], ["M9", 75.080, 71.285], ["M9", 75.080, 73.285], ["M9", 69.080, 59.285], ["M9", 69.080, 61.285], ["M9", 69.080, 63.285], ["M9", 69.080, 65.285], ["M9", 69.080, 67.285], ["M9", 69.080, 69.285], ["M9", 69.080, 71.285], ["M9", 69.080, 73.285], ["M9", 63.080, 59.285], ["M9", 63.080, 61.285], ["M9", 63.080, 63.285], ["M9", 63.080, 65.285], ["M9", 63.080, 67.285], ["M9", 63.080, 69.285], ["M9", 63.080, 71.285], ["M9", 63.080, 73.285], ["M9", 177.080, 59.285], ["M9", 177.080, 61.285], ["M9", 177.080, 63.285], ["M9", 177.080, 65.285], ["M9", 177.080, 67.285], ["M9", 177.080, 69.285], ["M9", 177.080, 71.285], ["M9", 177.080, 73.285], ["M9", 171.080, 59.285], ["M9", 171.080, 61.285], ["M9", 171.080, 63.285], ["M9", 171.080, 65.285], ["M9", 171.080, 67.285], ["M9", 171.080, 69.285], ["M9", 171.080, 71.285], ["M9", 171.080, 73.285], ["M9", 165.080, 59.285], ["M9", 165.080, 61.285], ["M9", 165.080, 63.285], ["M9", 165.080, 65.285], ["M9", 165.080, 67.285], ["M9", 165.080, 69.285], ["M9", 165.080, 71.285], ["M9", 165.080, 73.285], ["M9", 27.080, 109.285], ["M9", 27.080, 111.285], ["M9", 27.080, 113.285], ["M9", 27.080, 115.285], ["M9", 27.080, 117.285], ["M9", 27.080, 119.285], ["M9", 27.080, 121.285], ["M9", 27.080, 123.285], ["M9", 21.080, 109.285], ["M9", 21.080, 111.285], ["M9", 21.080, 113.285], ["M9", 21.080, 115.285], ["M9", 21.080, 117.285], ["M9", 21.080, 119.285], ["M9", 21.080, 121.285], ["M9", 21.080, 123.285], ["M9", 15.080, 109.285], ["M9", 15.080, 111.285], ["M9", 15.080, 113.285], ["M9", 15.080, 115.285], ["M9", 15.080, 117.285], ["M9", 15.080, 119.285], ["M9", 15.080, 121.285], ["M9", 15.080, 123.285], ["M9", 123.080, 109.285], ["M9", 123.080, 111.285], ["M9", 123.080, 113.285], ["M9", 123.080, 115.285], ["M9", 123.080, 117.285], ["M9", 123.080, 119.285], ["M9", 123.080, 121.285], ["M9", 123.080, 123.285], ["M9", 117.080, 109.285], ["M9", 117.080, 111.285], ["M9", 117.080, 113.285], ["M9", 117.080, 115.285], ["M9", 117.080, 117.285], ["M9", 117.080, 119.285], ["M9", 117.080, 121.285], ["M9", 117.080, 123.285], ["M9", 225.080, 109.285], ["M9", 225.080, 111.285], ["M9", 225.080, 113.285], ["M9", 225.080, 115.285], ["M9", 225.080, 117.285], ["M9", 225.080, 119.285], ["M9", 225.080, 121.285], ["M9", 225.080, 123.285], ["M9", 219.080, 109.285], ["M9", 219.080, 111.285], ["M9", 219.080, 113.285], ["M9", 219.080, 115.285], ["M9", 219.080, 117.285], ["M9", 219.080, 119.285], ["M9", 219.080, 121.285], ["M9", 219.080, 123.285], ["M9", 213.080, 109.285], ["M9", 213.080, 111.285], ["M9", 213.080, 113.285], ["M9", 213.080, 115.285], ["M9", 213.080, 117.285], ["M9", 213.080, 119.285], ["M9", 213.080, 121.285], ["M9", 213.080, 123.285]]
sources.VSS = [["M9", 72.080, 9.285], ["M9", 72.080, 11.285], ["M9", 72.080, 13.285], ["M9", 72.080, 15.285], ["M9", 72.080, 17.285], ["M9", 72.080, 19.285], ["M9", 72.080, 21.285], ["M9", 72.080, 23.285], ["M9", 66.080, 9.285], ["M9", 66.080, 11.285], ["M9", 66.080, 13.285], ["M9", 66.080, 15.285], ["M9", 66.080, 17.285], ["M9", 66.080, 19.285], ["M9", 66.080, 21.285], ["M9", 66.080, 23.285], ["M9", 174.080, 9.285], ["M9", 174.080, 11.285], ["M9", 174.080, 13.285], ["M9", 174.080, 15.285], ["M9", 174.080, 17.285], ["M9", 174.080, 19.285], ["M9", 174.080, 21.285], ["M9", 174.080, 23.285], ["M9", 168.080, 9.285], ["M9", 168.080, 11.285], ["M9", 168.080, 13.285], ["M9", 168.080, 15.285], ["M9", 168.080, 17.285], ["M9", 168.080, 19.285], ["M9", 168.080, 21.285], ["M9", 168.080, 23.285], ["M9", 162.080, 9.285], ["M9", 162.080, 11.285], ["M9", 162.080, 13.285], ["M9", 162.080, 15.285], ["M9", 162.080, 17.285], ["M9", 162.080, 19.285], ["M9", 162.080, 21.285], ["M9", 162.080, 23.285], ["M9", 24.080, 59.285], ["M9", 24.080, 61.285], ["M9", 24.080, 63.285], ["M9", 24.080, 65.285], ["M9", 24.080, 67.285], ["M9", 24.080, 69.285], ["M9", 24.080, 71.285], ["M9", 24.080, 73.285], ["M9", 18.080, 59.285], ["M9", 18.080, 61.285], ["M9", 18.080, 63.285], ["M9", 18.080, 65.285], ["M9", 18.080, 67.285], ["M9", 18.080, 69.285], ["M9", 18.080, 71.285], ["M9", 18.080, 73.285], ["M9", 12.080, 59.285], ["M9", 12.080, 61.285], ["M9", 12.080, 63.285], ["M9", 12.080, 65.285], ["M9", 12.080, 67.285], ["M9", 12.080, 69.285], ["M9", 12.080, 71.285], ["M9", 12.080, 73.285], ["M9", 126.080, 59.285], ["M9", 126.080, 61.285], ["M9", 126.080, 63.285], ["M9", 126.080, 65.285], ["M9", 126.080, 67.285], ["M9", 126.080, 69.285], ["M9", 126.080, 71.285], ["M9", 126.080, 73.285], ["M9", 120.080, 59.285], ["M9", 120.080, 61.285], ["M9", 120.080, 63.285], ["M9", 120.080, 65.285], ["M9", 120.080, 67.285], ["M9", 120.080, 69.285], ["M9", 120.080, 71.285], ["M9", 120.080, 73.285], ["M9", 114.080, 59.285], ["M9", 114.080, 61.285], ["M9", 114.080, 63.285], ["M9", 114.080, 65.285], ["M9", 114.080, 67.285], ["M9", 114.080, 69.285], ["M9", 114.080, 71.285], ["M9", 114.080, 73.285], ["M9", 222.080, 59.285], ["M9", 222.080, 61.285], ["M9", 222.080, 63.285], ["M9", 222.080, 65.285], ["M9", 222.080, 67.285], ["M9", 222.080, 69.285], ["M9", 222.080, 71.285], ["M9", 222.080, 73.285], ["M9", 216.080, 59.285], ["M9", 216.080, 61.285], ["M9", 216.080, 63.285], ["M9", 216.080, 65.285], ["M9", 216.080, 67.285], ["M9", 216.080, 69.285], ["M9", 216.080, 71.285], ["M9", 216.080, 73.285], ["M9", 72.080, 109.285], ["M9", 72.080, 111.285], ["M9", 72.080, 113.285], ["M9", 72.080, 115.285], ["M9", 72.080, 117.285], ["M9", 72.080, 119.285], ["M9", 72.080, 121.285], ["M9", 72.080, 123.285], ["M9", 66.080, 109.285], ["M9", 66.080, 111.285], ["M9", 66.080, 113.285], ["M9", 66.080, 115.285], ["M9", 66.080, 117.285], ["M9", 66.080, 119.285], ["M9", 66.080, 121.285], ["M9", 66.080, 123.285], ["M9", 174.080, 109.285], ["M9", 174.080, 111.285], ["M9", 174.080, 113.285], ["M9", 174.080, 115.285], ["M9", 174.080, 117.285], ["M9", 174.080, 119.285], ["M9", 174.080, 121.285], ["M9", 174.080, 123.285], ["M9", 168.080, 109.285], ["M9", 168.080, 111.285], ["M9", 168.080, 113.285], ["M9", 168.080, 115.285], ["M9", 168.080, 117.285], ["M9", 168.080, 119.285], ["M9", 168.080, 121.285], ["M9", 168.080, 123.285], ["M9", 162.080, 109.285], ["M9", 162.080, 111.285], ["M9", 162.080, 113.285], ["M9", 162.080, 115.285], ["M9", 162.080, 117.285], ["M9", 162.080, 119.285], ["M9", 162.080, 121.285], ["M9", 162.080, 123.285]]

# ---- planted faults: each fails the own check or test of its command, which passes on a clean
# copy. tests/faults/plant.py damages a copy of a built file by its relative path; each patch's
# first lines say 'deliberate test bug'; tests/faults/run_bench.py prints a failing run's errors.
[[fault]]
name = "keepout_cell"
build = "python3 tests/faults/plant.py keepout_cell build/pnr/9_final.def"
command = "make checks-final"
says = "keepout: cell planted_keepout_cell"
needs = ["build/pnr/9_final.def", "build/pnr/2_scan_swap.def", "build/pnr/scan_chains.txt", "build/pnr/power_sources.toml",
         "build/pnr/9_final.v", "build/pnr/views/rut.lef"]

[[fault]]
name = "keepout_m3_wire"
build = "python3 tests/faults/plant.py keepout_m3 build/pnr/9_final.def"
command = "python3 scripts/check_keepout.py build/pnr/9_final.def"
says = "keepout: M3 wire of net planted_keepout_m3"
needs = ["build/pnr/9_final.def"]

[[fault]]
name = "port_off_edge"
build = "python3 tests/faults/plant.py port_off_edge build/pnr/9_final.def"
command = "python3 scripts/check_ports.py build/pnr/9_final.def"
says = "ports: dec_valid[0] at"
needs = ["build/pnr/9_final.def"]

[[fault]]
name = "slvt_heavy"
build = "python3 tests/faults/plant.py slvt_heavy build/pnr/9_final.def"
command = "python3 scripts/check_vt.py build/pnr/9_final.def"
says = "vt: SLVT share"
needs = ["build/pnr/9_final.def"]

[[fault]]
name = "scan_unbalanced"
build = "python3 tests/faults/plant.py scan_unbalanced build/pnr/scan_chains.txt"
command = "python3 scripts/check_scan.py build/pnr/scan_chains.txt"
says = "scan: lengths"
needs = ["build/pnr/scan_chains.txt"]

[[fault]]
name = "scan_no_lockup"
build = "python3 tests/faults/plant.py scan_no_lockup build/pnr/scan_chains.txt"
command = "python3 scripts/check_scan.py build/pnr/scan_chains.txt"
says = "without a lockup latch"
needs = ["build/pnr/scan_chains.txt"]

[[fault]]
name = "broken_chain"
build = "python3 tests/faults/plant.py broken_chain build/dft-lanes2/chain_flush/9_final.v build/pnr/scan_chains.txt"
command = "make chain-flush CHAIN_FLUSH_STAGE=9_final -o build/dft-lanes2/chain_flush/9_final.v"
says = "registers in the netlist"
needs = ["build/dft-lanes2/chain_flush/9_final.v", "build/pnr/scan_chains.txt"]
release = true

[[fault]]
name = "mbist_stuck_bit"
patch = "tests/faults/mbist_stuck_bit.patch"
command = "python3 tests/faults/run_bench.py --out build/bench-fault test=mbist"
says = "BIST: memory 3 first failing address: got 42"

[[fault]]
name = "mbist_signature"
patch = "tests/faults/mbist_signature.patch"
command = "python3 tests/faults/run_bench.py --out build/bench-fault test=mbist"
says = "BIST: memory 0 signature: got"

[[fault]]
name = "band_divide_off_by_one"
patch = "tests/faults/band_divide_off_by_one.patch"
command = "python3 tests/faults/run_bench.py --out build/bench-fault test=lists"
says = "lists: after opens: BAND occupancy"

# R3-2's list-order check of the bench, on the patch of its author
[[fault]]
name = "list_event_reordered"
patch = "tests/faults/bench_list_order.patch"
command = "python3 tests/faults/run_bench.py --out build/bench-fault test=lists"
says = "list order: no order of the list events"

# decrement-path latency checks of tb/unit/rut_decpath_tb.sv, through scripts/unit_bench.py
[[fault]]
name = "decpath_two_stages"
patch = "tests/faults/decpath_two_stages.patch"
command = "python3 scripts/unit_bench.py --out build/unit-fault --seeds 1-2 decpath"
says = "written after 8 cycles, bound 7 (doc/interface.rst)"

[[fault]]
name = "decpath_extra_stage"
patch = "tests/faults/decpath_extra_stage.patch"
command = "python3 scripts/unit_bench.py --out build/unit-fault --seeds 1-2 decpath"
says = "written after 7 cycles, implementation 6 (doc/plan.rst)"

# count-bank collision checker bound into the top bench (tb/rut_tb_collision_bind.sv), outside
# design.json; the top bench without it passes on this patch
[[fault]]
name = "collision_new_word"
patch = "tests/faults/collision_new_word.patch"
command = "python3 tests/faults/run_bench.py --out build/bench-fault-collision -- test=burst --extra tb/rut_tb_collision.sv tb/rut_tb_collision_bind.sv"
says = "count-bank collision: bank 0 returned other than the old word"

# R4-7 (a): off-by-one in the count bank's forwarded in-flight result (rtl/rut_bank.sv, S1 forward
# from S2) for back-to-back decrements of one unit; caught by the bench's forwarding case of +test=order (run +test=order+ecc)
[[fault]]
name = "bank_forward_off_by_one"
patch = "tests/faults/bank_forward_off_by_one.patch"
command = "python3 tests/faults/run_bench.py --out build/bench-fault test=order+ecc"
says = "order: back to back on one port: peek count: got"

# R4-7 (b): wrong tap of the count banks' BIST data LFSR in the design (rtl/rut_mbist.sv, RF_POLY);
# every compare still matches, the signature differs from the specified 0x86DC
[[fault]]
name = "mbist_lfsr_tap"
patch = "tests/faults/mbist_lfsr_tap.patch"
command = "python3 tests/faults/run_bench.py --out build/bench-fault test=mbist"
says = "BIST: memory 0 signature: got 20844 (0x516c), expected 34524 (0x86dc)"

# mutant survivor rtl/rut_epoch.sv:22 (period_mask[18] stuck at 0) of the draw at de4c843: with
# EPOCH_SHIFT 19 the epoch advances every 2^18 cycles; +test=reset reads EPOCH_NOW at 2^18 + 2,048
# cycles after a reset (tb/rut_tb_env_pkg.sv, epoch_after_reset)
[[fault]]
name = "epoch_prescaler_bit18"
patch = "tests/faults/epoch_prescaler_bit18.patch"
command = "python3 tests/faults/run_bench.py --out build/bench-fault test=reset"
says = "reset: EPOCH_NOW still 0 at 2^18 + 2,048 cycles after the release with k = 19: got 1"

# R4-7 (c): a lockup latch removed from the routed netlist, its neighbours joined; the chain file
# still lists it. The own netlist trace sees it (a zero-delay chain flush shifts through without it).
[[fault]]
name = "scan_netlist_no_lockup"
build = "python3 tests/faults/plant.py netlist_no_lockup build/pnr/9_final.v"
command = "python3 scripts/check_scan_netlist.py build/pnr/9_final.v build/pnr/scan_chains.txt"
says = "without a lockup latch (the chain file has"
needs = ["build/pnr/9_final.v", "build/pnr/scan_chains.txt"]

# R4-10: a spare gate's input taken off its tie net in a copy of the final DEF
[[fault]]
name = "spare_untied_input"
build = "python3 tests/faults/plant_spares.py untied_input build/pnr/9_final.def"
command = "python3 scripts/check_spares.py build/pnr/9_final.def"
says = "spares: spare_00_nand2_1/B: input unconnected"
needs = ["build/pnr/9_final.def"]

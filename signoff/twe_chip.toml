include = "signoff/twe_chip.limits.toml"
design = "design.json"

# The flow's work folder; another one is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/1_2_yosys.v"
odb = "$flow/results/6_final.odb"
gds = "$flow/results/6_sealed.gds"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# PORT TIMING
[[timing.offset]]
name = ["u_core/u_in_link/capture_*", "u_core/u_in_link/in_ready*"]
reason = "the input capture and in_ready registers run on a short branch of the link clock at the in_clk pad, apart from the link clock tree, so that in_ready meets its 4 ns board budget into 8 pF"

[[timing.macro_pin]]
name = ["u_pad_in_ready/pad", "u_pad_out_clk/pad", "u_pad_out_valid/pad", "g_out_data*.u_pad/pad", "g_scan*.u_pad_out/pad"]
reason = "the board's 8 pF lies above the output pads' Liberty capacitance limit of 2.6 pF, while their delay tables reach 30 pF"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_decoder.core_reset_ack", "u_core.u_in_fifo.read_gray", "u_core.u_in_fifo.read_pointer[4]", "u_core.u_in_fifo.write_gray", "u_core.u_in_fifo.write_pointer[4]", "u_core.u_in_link.core_reset_req", "u_core.u_list_buffer.release_frame[8]", "u_core.u_list_buffer.release_gray", "u_core.u_list_buffer.write_frame[8]", "u_core.u_list_buffer.write_gray"]
reason = "Gray-coded pointers of the input FIFO and the list buffer, whose top bit is one register with the binary count's after synthesis merges the two, and the core reset request and acknowledge levels; each bit goes through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_in_fifo.entries"]
reason = "input FIFO words, written on the link clock and read on the core clock only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset is asserted asynchronously and released in each domain through its own synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the four chains are inserted after synthesis, with a lockup latch wherever a chain passes between the core and link clock trees"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "the scan lockup latches between the core and link clock trees"

# Kenora-EC sign-off configuration

include = "signoff/kenora_ec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
def = "build/flow/results/3_3_place_dp.def"

[[mode]]
name = "func"
sdc = ["constraints/kenora_ec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kenora_ec_shift.sdc"]

# Port environment of the interface
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "dsp_stop_ack"
modes = ["func"]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "cnv_stop_ack"
modes = ["func"]
output_ns = [0.0, 14.1]

[[timing.port]]
name = "tx_ready"
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

# The tester drives and strobes every port at mid-cycle of the 40 ns scan clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# The SRAMs' address and mask pins set a 0.04 ns slew limit that no cell meets.
[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, below any driver of the kit; the constraints' 0.75 ns data limit applies"

# The flow's copy of the SRAM LEF gives each input a gate area for antenna repair.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after global placement"

# Crossings
# The [[crossing]] entries, one for each synchronizer, FIFO pointer, held word and asynchronous
# input of the clocking section of the specification, go here.

# Kenora-EC release 1.8 sign-off configuration

include = "signoff/kenora_ec.limits.toml"

# Rows of signoff/pending for this configuration alone start kenora_ec-ack: or kenora_ec_ack:,
# since kenora_ec: rows belong to the release configuration only.
name = "kenora_ec-ack"
design = "$src/design.json"

# The 1.8 sources and flow folder; a trial run is judged with -D flow=build/FOLDER
[vars]
src = "build/ack/src"
flow = "build/ack/flow"

[files]
synth = "$flow/results/1_synth.v"
def = "$flow/results/6_final.def"
gds = "$flow/results/6_final.gds"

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
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# HTRANS[0] only tells SEQ from NONSEQ, and every transfer is single with no wait state
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "the register port takes a transfer on HTRANS[1] alone; HTRANS[0] separates SEQ from NONSEQ, which a slave without bursts or wait states never needs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after global placement"

# Crossings
# Each reset port's release passes through a two-flop synchronizer of the domain it resets. Its
# assertion passes through that synchronizer's clear at once, to every flop of the domain that has
# a reset, and hrst_n's also reaches the dsp side's request synchronizers and read state.
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "cnv_rst_n", "hrst_n"]
modes = ["func"]
reason = "each assertion reaches at once, through the clear of its synchronizer, every flop of its domain that has a reset (the dsp domain through its reset tree), and hrst_n also, through u_hclk_reset_to_dsp, the request synchronizers and the read's acknowledge, busy and start flops of u_dsp_regs; each release passes through u_dsp_reset_sync, u_cnv_reset_sync, u_hclk_reset_sync and u_hclk_reset_to_dsp"

# Configuration and read handshakes between hclk and dsp_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_req_q", "u_ahb_regs.rd_req_q"]
reason = "four-phase requests into u_dsp_regs.u_cfg_req_sync and u_dsp_regs.u_rd_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_dsp_regs.cfg_ack_q", "u_dsp_regs.rd_ack_q"]
reason = "four-phase acknowledges into u_ahb_regs.u_cfg_ack_sync and u_ahb_regs.u_rd_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_hold"]
reason = "configuration images loaded only while cfg_idle_q is set, which the hclk reset clears, so they stay stable from the request until its acknowledge is seen, also at that reset's assertion; taken by u_dsp_regs only after u_cfg_req_sync has seen the request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.rd_index_hold"]
reason = "read index loaded only while rd_idle_q is set, which the hclk reset clears, so it stays stable while rd_req_q is high, also at that reset's assertion; taken into rd_index_q only after u_rd_req_sync has seen the request"

[[crossing]]
scheme = "qualified"
from = ["u_dsp_regs.rd_word_q"]
reason = "read word held stable while rd_ack_q is high, taken into read_data_q and rdata_q only after u_rd_ack_sync has seen the acknowledge"

# Stop requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.stop_q"]
reason = "DSP_STOP into u_cnv_link.u_dsp_stop_req_to_dsp and u_dsp_stop_req_to_cnv, CNV_STOP into u_cnv_link.u_cnv_stop_req_to_cnv"

[[crossing]]
scheme = "synchroniser"
from = ["u_cnv_link.dsp_stop_ack_q", "u_cnv_link.cnv_stop_ack_q"]
reason = "acknowledges into u_ahb_regs.u_dsp_stop_ack_sync, u_cnv_stop_ack_sync and u_cnv_link.u_dsp_stop_ack_to_cnv"

[[crossing]]
scheme = "synchroniser"
from = ["u_cnv_link.stop_gray_q", "u_cnv_link.stop_released_q"]
reason = "the stop round, a Gray count that steps one bit at a time, into the g_stop_to_dsp synchronizers, and the dsp side's release of it into u_cnv_link.u_stop_released_to_cnv"

# Link control and status
[[crossing]]
scheme = "synchroniser"
from = ["u_dsp_regs.link_enable_q", "u_dsp_regs.tx_flush_q", "u_dsp_regs.tx_drained_q", "u_cnv_link.dsp_ready_q"]
reason = "level signals into u_cnv_link.u_link_enable_to_cnv, u_tx_flush_to_cnv, u_dsp_ready_to_cnv and u_ahb_regs.u_tx_drained_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cnv_link.dsp_in_reset", "u_cnv_link.cnv_in_reset"]
reason = "reset status of each domain into u_cnv_link.u_dsp_reset_to_cnv, u_cnv_reset_to_dsp and u_ahb_regs.u_dsp_in_reset_sync, u_cnv_in_reset_sync"

# Converter FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_cnv_link.tx_wr_gray", "u_cnv_link.rx_rd_gray", "u_cnv_link.cnv_pointer_gray"]
reason = "Gray-coded FIFO pointers into the g_to_cnv and g_to_dsp synchronizers; the cnv side's one pointer, the transmit read and receive write position, feeds both g_to_dsp banks"

[[crossing]]
scheme = "qualified"
from = ["u_cnv_link.tx_memory"]
reason = "transmit FIFO words, written at the free slot ahead of the write pointer and read into dac_data_q only at entries that the synchronized write pointer (g_to_cnv u_tx_wr_sync) shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_cnv_link.rx_memory"]
reason = "receive FIFO words, written at the free slot ahead of the cnv pointer and read into the head registers only at entries that the synchronized pointer (g_to_dsp u_rx_wr_sync) shows as written"

# Area target of release 1.3, 80% of the release's bound of 7,340,000 um2, which releases 1.4 to 1.8 keep
[[goal]]
figure = "die_area_um2"
max = 5870000

# Power target of release 1.2, which releases 1.3 to 1.8 keep, on the workload run in func at the
# typical corner
[[goal]]
figure = "power_mw"
max = 200

# Hand-off views: make handoff-ack builds them from the 1.8 layout, and make handoff-views-ack
# copies the abstract, the constraints, the timing models and the spare list into handoff/ack
[[rebuilt]]
committed = "handoff/ack/*.lef"
built = "$flow/handoff/*.lef"

[[rebuilt]]
committed = "handoff/ack/*.sdc"
built = "$flow/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/ack/*.lib"
built = "$flow/handoff/*.lib"

[[rebuilt]]
committed = "handoff/ack/kenora_ec_spares.txt"
built = "$flow/handoff/kenora_ec_spares.txt"

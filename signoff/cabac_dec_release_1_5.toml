include = "signoff/cabac_dec.limits.toml"
# Release 1.4's RTL and bench with the prefetch mend and the I_NxN rate slices of release 1.5, as make source-1.5
# writes them.
design = "build/release_1_5/src/design.json"
# About 110,000 instances on a 4.5 mm2 die: every tool gets four times its usual time.
patience = 4

# The layout folder can be set on the command line (-D layout=FOLDER) to judge a copy while the flow runs on.
[vars]
layout = "build/release_1_5"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/results/final.def"
gds = "$layout/results/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# OUTLINE
# Fixed at RTL freeze from the first full layout: die 2,602.56 x 1,735.02 um, core 2,535.36 x 1,689.66 um.
[[goal]]
figure = "die_area_um2"
min = 4515000
max = 4516000

[[goal]]
figure = "core_area_um2"
min = 4283500
max = 4284300

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MACRO PINS
[[timing.macro_pin]]
name = ["*.u_bsbuf_ram.u_macro/A_DOUT*", "*.u_nbr_ram_*.u_macro/A_DOUT*", "*.u_ctx_ram*.u_macro/A_DOUT*"]
reason = "the flow platform's 256x64 and 64x64 views (bitstream buffer, neighbor banks, context banks) give A_DOUT a max_capacitance of 6.4e-14 in libraries whose unit is 1 pF, a value in farads that no load meets; each output drives its read register, in places through one repair buffer; make sram-load holds these nets to the datasheet's 64 fF. The 256x32 views (init tables, output FIFO) give 0.064 pF, which sign-off checks"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after the first placement; the scan ports stand in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock tree to another"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset ports, each released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "in scan mode each reset synchronizer passes its raw port, which the tester drives from tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_ack", "u_tap_ctrl.bist_request", "u_ring_node.u_load_report.request", "u_ring_node.u_load_report.acknowledge",
        "u_ring_node.u_slice_report.request", "u_ring_node.u_slice_report.acknowledge", "u_ring_node.u_write_fifo.wr_gray",
        "u_ring_node.u_write_fifo.rd_gray", "u_ring_node.core_cleared", "u_ring_node.ring_open"]
reason = "handshake toggles between the TAP and the BIST controller and between the core and the ring registers, the Gray-coded pointers of the ring write FIFO, and the open and cleared flags by which each side of the ring crossing learns of the other side's reset, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.held", "u_ring_rst_sync.held", "u_trst_sync.held"]
reason = "each domain's synchronized reset also clears synchronizers that carry another domain's handshake into it, so that a side ignores the handshake while it is in reset; the ring FIFO's two sides instead clear on their own clocks and learn of the other side's reset through the open and cleared flags"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_write_fifo.entries"]
to = ["u_ctx_init.head_addr_q", "u_ctx_init.head_data_q"]
reason = "words of the ring write FIFO, read in the core domain only from entries that the synchronized write pointer shows as filled"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_slice_report.held", "u_ring_node.u_load_report.held"]
reason = "slice and table-load reports held stable by the core while their request toggle passes; the ring registers take them when the synchronized toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_tap_ctrl.bist_select", "u_tap_ctrl.bist_solid", "u_tap_ctrl.bist_checker"]
reason = "BIST settings held stable by the TAP while the start toggle passes; the BIST controller takes them when the synchronized toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.done", "u_mbist.fail", "u_mbist.first_fail_addr", "u_mbist.overall_done"]
to = ["u_tap_ctrl.dr_shift"]
reason = "BIST results held stable by the controller once its completion toggle is sent; the TAP captures them only while the synchronized completion toggle equals its request, and zeros otherwise"

# POWER
# The all-macro BIST run draws more than the decode workload, so it sets the drop. Each rail is fed at three
# TopMetal2 taps on its lowest strap and three on its highest.
[power]
workload = "test=bist"
mode = "bist"
# The bist run also loads tables, decodes and runs partial BIST, which would dilute the drop. The window is the
# first run on all 13 macros, from the rise of A_BIST_EN to its fall, as the bench prints it.
from_ns = "bist_window_start_ns"
to_ns = "bist_window_end_ns"
sources.VDD = [["TopMetal2", 433.76, 60.18], ["TopMetal2", 1301.28, 60.18], ["TopMetal2", 2168.8, 60.18],
               ["TopMetal2", 433.76, 1680.18], ["TopMetal2", 1301.28, 1680.18], ["TopMetal2", 2168.8, 1680.18]]
sources.VSS = [["TopMetal2", 433.76, 30.18], ["TopMetal2", 1301.28, 30.18], ["TopMetal2", 2168.8, 30.18],
               ["TopMetal2", 433.76, 1710.18], ["TopMetal2", 1301.28, 1710.18], ["TopMetal2", 2168.8, 1710.18]]

# COVERAGE
[[coverage.exclude]]
module = "mbist"
text = ["if (fail_now[i]) begin", "if (!fail[i]) begin"]
reason = "a fail bit and its first failing address are set only when a BIST read differs from the pattern that March C- wrote to that word; the bench runs the kit's fault-free macro models, every selected word is written before it is read (the 64-word banks are masked above word 63), and bist_hold keeps the decode side in reset for the whole run, so no port sequence makes a read differ"

[[coverage.exclude]]
module = "mbist"
text = ["default: begin"]
reason = "the sequencer state is loaded only with its nine named codes, by srst and by the case arms, so the default arm is taken only from a power-up value before srst acts, which no input chooses"

# DECKS
# Over 10,000 cells a release runs the kit's main rules alone, and so does every run here.
[decks]
extra_rules = false

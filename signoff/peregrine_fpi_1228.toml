# Top-level sign-off configuration, speed grade 1228
include = "signoff/peregrine_fpi_1228.limits.toml"
design = "designs/peregrine_fpi_1228.json"
patience = 4

[files]
# The patched RTL of release 1.4 through the grade's synthesis, and the
# layout of the grade's timing ECO stage (make top-1228-eco-layout) on its
# routed top
synth = "build/flow/peregrine_fpi_1228/results/asap7/peregrine_fpi/base/1_2_yosys.v"
odb = "build/flow/peregrine_fpi_1228/results/asap7/peregrine_fpi/eco/6_final.odb"
gds = "build/flow/peregrine_fpi_1228/results/asap7/peregrine_fpi/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/peregrine_fpi.sdc"]
vars = { CORE_PERIOD_PS = "813.802" }

[[mode]]
name = "shift"
sdc = ["constraints/peregrine_fpi.sdc"]
vars = { CORE_PERIOD_PS = "813.802" }

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fpi_sram_probe_pkg.sv", "sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fpi_lane"
lef = "build/flow/fpi_lane_1228/views/fpi_lane.lef"
gds = "build/flow/fpi_lane_1228/results/asap7/fpi_lane/base/6_final.gds"
lib = { slow = "build/flow/fpi_lane_1228/views/fpi_lane_slow.lib", fast = "build/flow/fpi_lane_1228/views/fpi_lane_fast.lib", typical = "build/flow/fpi_lane_1228/views/fpi_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) between chain links of the half or quarter clock and the core clock, added by the scan stitch"

[[allow]]
what = "unread_input"
names = ["ctrl_wdata[16]", "ctrl_wdata[17]", "ctrl_wdata[18]", "ctrl_wdata[19]", "ctrl_wdata[20]", "ctrl_wdata[21]", "ctrl_wdata[22]", "ctrl_wdata[23]", "ctrl_wdata[24]", "ctrl_wdata[25]", "ctrl_wdata[26]", "ctrl_wdata[27]", "ctrl_wdata[28]", "ctrl_wdata[29]", "ctrl_wdata[30]", "ctrl_wdata[31]"]
reason = "no writable register field lies above bit 15 (doc/interface.rst, register map), so the upper half of the 32-bit write data is not read"

# Crossings
# In scan shift each reset synchronizer hands its pin straight to its logic
# (test_mode = 1), so the raw resets reach the registers through the bypass.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ctrl_n", "rst_pcs_n"]
modes = ["shift"]
reason = "in scan shift test_mode hands each reset pin to its logic through the synchronizer's bypass, and the tester holds the resets steady while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_reset.u_core_reset.stage1_q", "u_clock_reset.u_core_reset.stage2_q", "u_clock_reset.u_core_to_pcs.stage1_q", "u_clock_reset.u_core_to_pcs.stage2_q", "u_clock_reset.u_half_ready.stage1_q", "u_clock_reset.u_half_ready.stage2_q"]
modes = ["func"]
reason = "the core reset pin clears the core reset synchronizer, the copy that tells the PCS side, and the half-ready flag's synchronizer into the control side; each releases through its own two stages"

[[crossing]]
scheme = "reset"
from = ["rst_pcs_n"]
to = ["u_clock_reset.u_pcs_reset.stage1_q", "u_clock_reset.u_pcs_reset.stage2_q", "u_clock_reset.u_pcs_to_quarter.stage1_q", "u_clock_reset.u_pcs_to_quarter.stage2_q"]
modes = ["func"]
reason = "the PCS reset pin clears the PCS reset synchronizer and the copy that tells the read side (finding R2)"

[[crossing]]
scheme = "reset"
from = ["rst_ctrl_n"]
to = ["u_clock_reset.u_ctrl_reset.stage1_q", "u_clock_reset.u_ctrl_reset.stage2_q"]
modes = ["func"]
reason = "the control reset pin clears the control reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.rst_half_sync_n", "u_ctrl_port.ack_q", "u_ctrl_port.request_q", "u_latency_buffer.u_read.read_gray", "u_latency_buffer.u_write.crc_errors_gray", "u_latency_buffer.u_write.dropped_words_gray", "u_latency_buffer.u_write.frame_errors_gray", "u_latency_buffer.u_write.frames_gray", "u_latency_buffer.u_write.overflows_gray", "u_latency_buffer.u_write.published_gray"]
reason = "two-flop synchronizers: the buffer's Gray-coded pointers each way, the PCS counters in Gray code into the register block, the register port's four-phase request and acknowledge, and the half side's reset release told to the control side"

[[crossing]]
scheme = "qualified"
from = ["u_latency_buffer.u_write.bad_blocks"]
to = ["u_latency_buffer.u_read.rd_zero"]
reason = "the bad-block flags of a frame's blocks are written at its commit, ahead of the published pointer that the read side synchronizes, and stay put until the write side fills those blocks again"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata"]
to = ["u_ctrl_port.ctrl_rdata"]
reason = "read data held by the register block from before the acknowledge rises until the request falls; the control side takes it when the synchronized acknowledge arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_port.we_q", "u_ctrl_port.wdata_q", "u_ctrl_port.addr_q"]
to = ["u_ctrl_port.access_we", "u_ctrl_port.access_wdata", "u_ctrl_port.access_addr"]
reason = "the register port's command, held in control-side registers from before the request rises until the acknowledge is seen; the half side takes it when the synchronized request arrives"

# Top-level sign-off configuration of ECO 1 (integrator preset)
include = "signoff/peregrine_fpi_eco1.limits.toml"
design = "designs/peregrine_fpi_eco1.json"
patience = 4

[files]
# The patched RTL through the top's synthesis (make eco1-synth), and the ECO
# stage's layout on release 1.1's routed top (make eco1)
synth = "build/flow/peregrine_fpi/results/asap7/peregrine_fpi/eco1/1_2_yosys.v"
odb = "build/flow/peregrine_fpi/results/asap7/peregrine_fpi/eco1/6_final.odb"
gds = "build/flow/peregrine_fpi/results/asap7/peregrine_fpi/eco1/6_final.gds"

# Release 1.1's routed top, after its timing ECO stage
[frozen]
start = "build/flow/peregrine_fpi/results/asap7/peregrine_fpi/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 removes the integrator's old input logic, which drives nothing once the new cones feed its registers"
# Removed cells, written by scripts/frozen_except.py from the ECO stage's record
# 152 cells of old logic; the 337 fill cells taken out are not listed
except = [
  "_17389_",
  "_17390_",
  "_17391_",
  "_17392_",
  "_17393_",
  "_17394_",
  "_17395_",
  "_17396_",
  "_17397_",
  "_17398_",
  "_17399_",
  "_17400_",
  "_17401_",
  "_17402_",
  "_17403_",
  "_17404_",
  "_17405_",
  "_17406_",
  "_17407_",
  "_17408_",
  "_17409_",
  "_17410_",
  "_17411_",
  "_17412_",
  "_17413_",
  "_17415_",
  "_17416_",
  "_17417_",
  "_17418_",
  "_17420_",
  "_17421_",
  "_17422_",
  "_17423_",
  "_17424_",
  "_17426_",
  "_17427_",
  "_17429_",
  "_17431_",
  "_17432_",
  "_17433_",
  "_17434_",
  "_17436_",
  "_17437_",
  "_17438_",
  "_17439_",
  "_17440_",
  "_17441_",
  "_17442_",
  "_17443_",
  "_17444_",
  "_17445_",
  "_17446_",
  "_17447_",
  "_17448_",
  "_17449_",
  "_17450_",
  "_17451_",
  "_17452_",
  "_17453_",
  "_17455_",
  "_17456_",
  "_17457_",
  "_17458_",
  "_17459_",
  "_17460_",
  "_17461_",
  "_17462_",
  "_17463_",
  "_17464_",
  "_17465_",
  "_17466_",
  "_17468_",
  "_17469_",
  "_17470_",
  "_17471_",
  "_17472_",
  "_17473_",
  "_17474_",
  "_17475_",
  "_17476_",
  "_17477_",
  "_17478_",
  "_17479_",
  "_17480_",
  "_17481_",
  "_17482_",
  "_17483_",
  "_17484_",
  "_17485_",
  "_17486_",
  "_17487_",
  "_17488_",
  "_17489_",
  "_17490_",
  "_17491_",
  "_17492_",
  "_17493_",
  "_17494_",
  "_17495_",
  "_17496_",
  "_17497_",
  "_17498_",
  "_17499_",
  "_17500_",
  "_17501_",
  "_17502_",
  "_17503_",
  "_17504_",
  "_17505_",
  "_17506_",
  "_17507_",
  "_17508_",
  "_17509_",
  "_17510_",
  "_17511_",
  "_17512_",
  "_17513_",
  "_17514_",
  "_17515_",
  "_17516_",
  "_17517_",
  "_17518_",
  "_17519_",
  "_17520_",
  "_17521_",
  "_17522_",
  "_17523_",
  "_17524_",
  "_17525_",
  "_17526_",
  "_17527_",
  "_17528_",
  "_17529_",
  "_17530_",
  "_17531_",
  "_17532_",
  "_17533_",
  "_17534_",
  "_17535_",
  "_17536_",
  "_17537_",
  "_17538_",
  "_17539_",
  "_17540_",
  "_17541_",
  "_22173_",
  "_22174_",
  "_22175_",
  "_22176_",
  "place5909",
  "place5910",
  "place6067",
]
# End of the removed cells

# Goals of the ECO: no start cell moves, and the size of the change is recorded
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/peregrine_fpi.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peregrine_fpi.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fpi_sram_probe_pkg.sv", "sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fpi_lane"
lef = "build/flow/fpi_lane/views/fpi_lane.lef"
gds = "build/flow/fpi_lane/results/asap7/fpi_lane/base/6_final.gds"
lib = { slow = "build/flow/fpi_lane/views/fpi_lane_slow.lib", fast = "build/flow/fpi_lane/views/fpi_lane_fast.lib", typical = "build/flow/fpi_lane/views/fpi_lane_typical.lib" }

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

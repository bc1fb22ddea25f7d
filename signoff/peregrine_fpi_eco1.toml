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
reason = "ECO 1 removes the integrator's old input logic, which drives nothing once the new cones feed its registers, and the fill cells where the new cells stand"
# Removed cells, written by scripts/frozen_except.py from the ECO stage's record
# 152 cells of old logic and 337 fill cells
except = [
  "FILLER_475_3291",
  "FILLER_475_3293",
  "FILLER_476_3287",
  "FILLER_476_3289",
  "FILLER_476_3305",
  "FILLER_477_3210",
  "FILLER_477_3293",
  "FILLER_478_3295",
  "FILLER_479_3206",
  "FILLER_479_3284",
  "FILLER_479_3306",
  "FILLER_480_3276",
  "FILLER_480_3313",
  "FILLER_480_3319",
  "FILLER_481_3282",
  "FILLER_481_3286",
  "FILLER_482_3258",
  "FILLER_482_3262",
  "FILLER_482_3269",
  "FILLER_482_3291",
  "FILLER_483_3169",
  "FILLER_483_3191",
  "FILLER_483_3201",
  "FILLER_483_3293",
  "FILLER_484_3195",
  "FILLER_484_3217",
  "FILLER_484_3262",
  "FILLER_485_3136",
  "FILLER_485_3158",
  "FILLER_485_3180",
  "FILLER_485_3202",
  "FILLER_485_3224",
  "FILLER_485_3230",
  "FILLER_485_3275",
  "FILLER_485_3279",
  "FILLER_485_3293",
  "FILLER_485_3295",
  "FILLER_485_3299",
  "FILLER_485_3301",
  "FILLER_485_3313",
  "FILLER_486_3117",
  "FILLER_486_3129",
  "FILLER_486_3139",
  "FILLER_486_3141",
  "FILLER_486_3153",
  "FILLER_486_3168",
  "FILLER_486_3182",
  "FILLER_486_3188",
  "FILLER_486_3250",
  "FILLER_486_3283",
  "FILLER_486_3291",
  "FILLER_486_3295",
  "FILLER_487_3148",
  "FILLER_487_3204",
  "FILLER_487_3226",
  "FILLER_487_3248",
  "FILLER_487_3254",
  "FILLER_487_3273",
  "FILLER_488_3112",
  "FILLER_488_3122",
  "FILLER_488_3144",
  "FILLER_488_3164",
  "FILLER_488_3178",
  "FILLER_488_3182",
  "FILLER_488_3191",
  "FILLER_488_3201",
  "FILLER_488_3220",
  "FILLER_488_3250",
  "FILLER_488_3254",
  "FILLER_488_3269",
  "FILLER_488_3291",
  "FILLER_489_3142",
  "FILLER_489_3156",
  "FILLER_489_3178",
  "FILLER_489_3182",
  "FILLER_489_3189",
  "FILLER_489_3191",
  "FILLER_489_3195",
  "FILLER_489_3205",
  "FILLER_489_3215",
  "FILLER_489_3265",
  "FILLER_489_3294",
  "FILLER_489_3308",
  "FILLER_490_3098",
  "FILLER_490_3128",
  "FILLER_490_3142",
  "FILLER_490_3148",
  "FILLER_490_3155",
  "FILLER_490_3177",
  "FILLER_490_3196",
  "FILLER_490_3224",
  "FILLER_490_3242",
  "FILLER_490_3269",
  "FILLER_490_3291",
  "FILLER_490_3293",
  "FILLER_490_3300",
  "FILLER_490_3314",
  "FILLER_491_3111",
  "FILLER_491_3174",
  "FILLER_491_3196",
  "FILLER_491_3210",
  "FILLER_491_3223",
  "FILLER_491_3227",
  "FILLER_491_3233",
  "FILLER_491_3281",
  "FILLER_491_3283",
  "FILLER_491_3302",
  "FILLER_491_3316",
  "FILLER_492_3166",
  "FILLER_492_3187",
  "FILLER_492_3209",
  "FILLER_492_3215",
  "FILLER_492_3219",
  "FILLER_492_3233",
  "FILLER_492_3236",
  "FILLER_492_3258",
  "FILLER_492_3313",
  "FILLER_492_3319",
  "FILLER_493_3112",
  "FILLER_493_3199",
  "FILLER_493_3201",
  "FILLER_493_3211",
  "FILLER_493_3213",
  "FILLER_493_3226",
  "FILLER_493_3248",
  "FILLER_493_3254",
  "FILLER_493_3270",
  "FILLER_493_3293",
  "FILLER_493_3295",
  "FILLER_494_3114",
  "FILLER_494_3116",
  "FILLER_494_3129",
  "FILLER_494_3151",
  "FILLER_494_3155",
  "FILLER_494_3201",
  "FILLER_494_3213",
  "FILLER_494_3232",
  "FILLER_494_3236",
  "FILLER_494_3258",
  "FILLER_494_3270",
  "FILLER_494_3274",
  "FILLER_494_3313",
  "FILLER_494_3315",
  "FILLER_495_3104",
  "FILLER_495_3193",
  "FILLER_495_3214",
  "FILLER_495_3222",
  "FILLER_495_3228",
  "FILLER_495_3254",
  "FILLER_495_3260",
  "FILLER_495_3304",
  "FILLER_495_3318",
  "FILLER_496_3126",
  "FILLER_496_3148",
  "FILLER_496_3170",
  "FILLER_496_3192",
  "FILLER_496_3205",
  "FILLER_496_3227",
  "FILLER_496_3233",
  "FILLER_496_3250",
  "FILLER_496_3279",
  "FILLER_496_3285",
  "FILLER_497_3224",
  "FILLER_497_3264",
  "FILLER_497_3266",
  "FILLER_498_3233",
  "FILLER_498_3258",
  "FILLER_498_3272",
  "FILLER_499_3168",
  "FILLER_499_3190",
  "FILLER_499_3204",
  "FILLER_499_3210",
  "FILLER_499_3217",
  "FILLER_499_3239",
  "FILLER_499_3261",
  "FILLER_499_3288",
  "FILLER_499_3310",
  "FILLER_500_3106",
  "FILLER_500_3108",
  "FILLER_500_3112",
  "FILLER_500_3132",
  "FILLER_500_3141",
  "FILLER_500_3163",
  "FILLER_500_3218",
  "FILLER_500_3232",
  "FILLER_500_3250",
  "FILLER_500_3254",
  "FILLER_500_3302",
  "FILLER_501_3158",
  "FILLER_501_3162",
  "FILLER_501_3174",
  "FILLER_501_3186",
  "FILLER_501_3208",
  "FILLER_501_3210",
  "FILLER_501_3287",
  "FILLER_501_3309",
  "FILLER_502_3080",
  "FILLER_502_3082",
  "FILLER_502_3089",
  "FILLER_502_3111",
  "FILLER_502_3141",
  "FILLER_502_3147",
  "FILLER_502_3149",
  "FILLER_502_3179",
  "FILLER_502_3198",
  "FILLER_502_3212",
  "FILLER_502_3258",
  "FILLER_502_3280",
  "FILLER_503_3142",
  "FILLER_503_3146",
  "FILLER_503_3158",
  "FILLER_503_3172",
  "FILLER_503_3176",
  "FILLER_503_3188",
  "FILLER_503_3201",
  "FILLER_503_3213",
  "FILLER_503_3271",
  "FILLER_503_3293",
  "FILLER_504_3072",
  "FILLER_504_3078",
  "FILLER_504_3094",
  "FILLER_504_3120",
  "FILLER_504_3141",
  "FILLER_504_3160",
  "FILLER_504_3182",
  "FILLER_504_3184",
  "FILLER_504_3196",
  "FILLER_504_3258",
  "FILLER_504_3289",
  "FILLER_504_3299",
  "FILLER_504_3312",
  "FILLER_504_3314",
  "FILLER_505_3087",
  "FILLER_505_3101",
  "FILLER_505_3117",
  "FILLER_505_3124",
  "FILLER_505_3161",
  "FILLER_505_3183",
  "FILLER_505_3205",
  "FILLER_505_3211",
  "FILLER_505_3265",
  "FILLER_505_3279",
  "FILLER_505_3283",
  "FILLER_505_3309",
  "FILLER_505_3311",
  "FILLER_506_3086",
  "FILLER_506_3094",
  "FILLER_506_3116",
  "FILLER_506_3138",
  "FILLER_506_3148",
  "FILLER_506_3166",
  "FILLER_506_3188",
  "FILLER_506_3210",
  "FILLER_506_3223",
  "FILLER_507_3094",
  "FILLER_507_3096",
  "FILLER_507_3102",
  "FILLER_507_3124",
  "FILLER_507_3138",
  "FILLER_507_3160",
  "FILLER_507_3174",
  "FILLER_507_3198",
  "FILLER_507_3220",
  "FILLER_507_3275",
  "FILLER_507_3304",
  "FILLER_507_3318",
  "FILLER_508_3065",
  "FILLER_508_3091",
  "FILLER_508_3105",
  "FILLER_508_3125",
  "FILLER_508_3130",
  "FILLER_508_3140",
  "FILLER_508_3182",
  "FILLER_508_3196",
  "FILLER_508_3218",
  "FILLER_508_3280",
  "FILLER_508_3302",
  "FILLER_508_3316",
  "FILLER_509_3022",
  "FILLER_509_3044",
  "FILLER_509_3066",
  "FILLER_509_3087",
  "FILLER_509_3097",
  "FILLER_509_3108",
  "FILLER_509_3115",
  "FILLER_509_3117",
  "FILLER_509_3126",
  "FILLER_509_3133",
  "FILLER_509_3157",
  "FILLER_509_3171",
  "FILLER_509_3187",
  "FILLER_509_3197",
  "FILLER_509_3211",
  "FILLER_509_3279",
  "FILLER_509_3316",
  "FILLER_509_3318",
  "FILLER_510_3074",
  "FILLER_510_3083",
  "FILLER_510_3097",
  "FILLER_510_3109",
  "FILLER_510_3135",
  "FILLER_510_3145",
  "FILLER_510_3160",
  "FILLER_510_3174",
  "FILLER_510_3189",
  "FILLER_510_3211",
  "FILLER_510_3233",
  "FILLER_510_3250",
  "FILLER_510_3309",
  "FILLER_510_3311",
  "FILLER_511_3114",
  "FILLER_511_3128",
  "FILLER_511_3140",
  "FILLER_511_3154",
  "FILLER_512_3088",
  "FILLER_512_3098",
  "FILLER_512_3136",
  "FILLER_512_3150",
  "FILLER_512_3304",
  "FILLER_512_3306",
  "FILLER_513_3169",
  "FILLER_513_3191",
  "FILLER_513_3308",
  "FILLER_514_3085",
  "FILLER_514_3100",
  "FILLER_514_3272",
  "FILLER_515_3092",
  "FILLER_515_3114",
  "FILLER_515_3249",
  "FILLER_515_3251",
  "FILLER_516_3077",
  "FILLER_516_3088",
  "FILLER_516_3110",
  "FILLER_516_3132",
  "FILLER_516_3146",
  "FILLER_521_3226",
  "FILLER_524_3302",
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

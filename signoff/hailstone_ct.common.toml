# Top level: what both grades share

[files]
synth = "build/synth/hailstone_ct/synth.v"
def = "build/layout/hailstone_ct/final.def"
gds = "build/layout/hailstone_ct/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, "u_bank0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so each bank's chain inputs come from the top's own segment"

# byte offsets and unused write data
[[allow]]
what = "unread_input"
names = ["in_addr[0]", "in_addr[1]", "in_addr[2]", "in_addr[3]", "in_addr[4]", "in_addr[40]", "in_addr[41]", "in_addr[42]", "in_addr[43]", "in_addr[44]", "in_addr[80]", "in_addr[81]", "in_addr[82]", "in_addr[83]", "in_addr[84]", "in_addr[120]", "in_addr[121]", "in_addr[122]", "in_addr[123]", "in_addr[124]", "in_addr[160]", "in_addr[161]", "in_addr[162]", "in_addr[163]", "in_addr[164]", "in_addr[200]", "in_addr[201]", "in_addr[202]", "in_addr[203]", "in_addr[204]", "in_addr[240]", "in_addr[241]", "in_addr[242]", "in_addr[243]", "in_addr[244]", "in_addr[280]", "in_addr[281]", "in_addr[282]", "in_addr[283]", "in_addr[284]"]
reason = "a lane's byte offset within its 32-byte sector; requests carry sectors only"

[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register is wider than eight bits, and a write to a counter clears it whatever the data"

# asynchronous inputs and the register handshake
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, asserted and released through two-flop synchronizers"

# The early group
[[timing.offset]]
name = ["u_intake.head_lane_valid*", "u_intake.head_addr*", "u_intake.head_warp*", "u_intake.head_beat*", "u_intake.head_tag*", "u_merge.t1_leader*", "u_merge.t1_bank*", "u_merge.t1_lane_pass*", "u_merge.t1_slot*", "u_merge.t1_line*", "u_merge.t1_sector*", "u_merge.t1_lanes*", "u_merge.t1_bucket*", "u_merge.t1_signature*", "u_merge.t1_warp*", "u_merge.t1_beat*", "u_merge.t1_tag*"]
reason = "T0's beat fields and T1's data registers are clocked ahead of the balanced registers by design, from taps of the tree near the foot of the spine, so that the intake pins' minimum input delay of 0 ps needs no hold buffers (specification, Clocking); the intake ports count from the mean arrival of the balanced registers"

# Feed points: each bump feeds the three M9 straps of its column where they cross its M8 row, as the grid
# stage writes them (power_sources.toml in the layout folder), copied here
[power]
sources.VDD = [["M9", 6.000, 10.000], ["M9", 10.000, 10.000], ["M9", 14.000, 10.000], ["M9", 6.000, 50.000], ["M9", 10.000, 50.000], ["M9", 14.000, 50.000], ["M9", 6.000, 90.000], ["M9", 10.000, 90.000], ["M9", 14.000, 90.000], ["M9", 6.000, 130.000], ["M9", 10.000, 130.000], ["M9", 14.000, 130.000], ["M9", 6.000, 170.000], ["M9", 10.000, 170.000], ["M9", 14.000, 170.000], ["M9", 46.000, 10.000], ["M9", 50.000, 10.000], ["M9", 54.000, 10.000], ["M9", 46.000, 50.000], ["M9", 50.000, 50.000], ["M9", 54.000, 50.000], ["M9", 46.000, 90.000], ["M9", 50.000, 90.000], ["M9", 54.000, 90.000], ["M9", 46.000, 130.000], ["M9", 50.000, 130.000], ["M9", 54.000, 130.000], ["M9", 46.000, 170.000], ["M9", 50.000, 170.000], ["M9", 54.000, 170.000], ["M9", 86.000, 10.000], ["M9", 90.000, 10.000], ["M9", 94.000, 10.000], ["M9", 86.000, 50.000], ["M9", 90.000, 50.000], ["M9", 94.000, 50.000], ["M9", 86.000, 90.000], ["M9", 90.000, 90.000], ["M9", 94.000, 90.000], ["M9", 86.000, 130.000], ["M9", 90.000, 130.000], ["M9", 94.000, 130.000], ["M9", 86.000, 170.000], ["M9", 90.000, 170.000], ["M9", 94.000, 170.000], ["M9", 126.000, 10.000], ["M9", 130.000, 10.000], ["M9", 134.000, 10.000], ["M9", 126.000, 50.000], ["M9", 130.000, 50.000], ["M9", 134.000, 50.000], ["M9", 126.000, 90.000], ["M9", 130.000, 90.000], ["M9", 134.000, 90.000], ["M9", 126.000, 130.000], ["M9", 130.000, 130.000], ["M9", 134.000, 130.000], ["M9", 126.000, 170.000], ["M9", 130.000, 170.000], ["M9", 134.000, 170.000], ["M9", 166.000, 10.000], ["M9", 170.000, 10.000], ["M9", 174.000, 10.000], ["M9", 166.000, 50.000], ["M9", 170.000, 50.000], ["M9", 174.000, 50.000], ["M9", 166.000, 90.000], ["M9", 170.000, 90.000], ["M9", 174.000, 90.000], ["M9", 166.000, 130.000], ["M9", 170.000, 130.000], ["M9", 174.000, 130.000], ["M9", 166.000, 170.000], ["M9", 170.000, 170.000], ["M9", 174.000, 170.000], ["M9", 206.000, 10.000], ["M9", 210.000, 10.000], ["M9", 214.000, 10.000], ["M9", 206.000, 50.000], ["M9", 210.000, 50.000], ["M9", 214.000, 50.000], ["M9", 206.000, 90.000], ["M9", 210.000, 90.000], ["M9", 214.000, 90.000], ["M9", 206.000, 130.000], ["M9", 210.000, 130.000], ["M9", 214.000, 130.000], ["M9", 206.000, 170.000], ["M9", 210.000, 170.000], ["M9", 214.000, 170.000], ["M9", 246.000, 10.000], ["M9", 250.000, 10.000], ["M9", 254.000, 10.000], ["M9", 246.000, 50.000], ["M9", 250.000, 50.000], ["M9", 254.000, 50.000], ["M9", 246.000, 90.000], ["M9", 250.000, 90.000], ["M9", 254.000, 90.000], ["M9", 246.000, 130.000], ["M9", 250.000, 130.000], ["M9", 254.000, 130.000], ["M9", 246.000, 170.000], ["M9", 250.000, 170.000], ["M9", 254.000, 170.000]]
sources.VSS = [["M9", 26.000, 30.000], ["M9", 30.000, 30.000], ["M9", 34.000, 30.000], ["M9", 26.000, 70.000], ["M9", 30.000, 70.000], ["M9", 34.000, 70.000], ["M9", 26.000, 110.000], ["M9", 30.000, 110.000], ["M9", 34.000, 110.000], ["M9", 26.000, 150.000], ["M9", 30.000, 150.000], ["M9", 34.000, 150.000], ["M9", 26.000, 190.000], ["M9", 30.000, 190.000], ["M9", 34.000, 190.000], ["M9", 66.000, 30.000], ["M9", 70.000, 30.000], ["M9", 74.000, 30.000], ["M9", 66.000, 70.000], ["M9", 70.000, 70.000], ["M9", 74.000, 70.000], ["M9", 66.000, 110.000], ["M9", 70.000, 110.000], ["M9", 74.000, 110.000], ["M9", 66.000, 150.000], ["M9", 70.000, 150.000], ["M9", 74.000, 150.000], ["M9", 66.000, 190.000], ["M9", 70.000, 190.000], ["M9", 74.000, 190.000], ["M9", 106.000, 30.000], ["M9", 110.000, 30.000], ["M9", 114.000, 30.000], ["M9", 106.000, 70.000], ["M9", 110.000, 70.000], ["M9", 114.000, 70.000], ["M9", 106.000, 110.000], ["M9", 110.000, 110.000], ["M9", 114.000, 110.000], ["M9", 106.000, 150.000], ["M9", 110.000, 150.000], ["M9", 114.000, 150.000], ["M9", 106.000, 190.000], ["M9", 110.000, 190.000], ["M9", 114.000, 190.000], ["M9", 146.000, 30.000], ["M9", 150.000, 30.000], ["M9", 154.000, 30.000], ["M9", 146.000, 70.000], ["M9", 150.000, 70.000], ["M9", 154.000, 70.000], ["M9", 146.000, 110.000], ["M9", 150.000, 110.000], ["M9", 154.000, 110.000], ["M9", 146.000, 150.000], ["M9", 150.000, 150.000], ["M9", 154.000, 150.000], ["M9", 146.000, 190.000], ["M9", 150.000, 190.000], ["M9", 154.000, 190.000], ["M9", 186.000, 30.000], ["M9", 190.000, 30.000], ["M9", 194.000, 30.000], ["M9", 186.000, 70.000], ["M9", 190.000, 70.000], ["M9", 194.000, 70.000], ["M9", 186.000, 110.000], ["M9", 190.000, 110.000], ["M9", 194.000, 110.000], ["M9", 186.000, 150.000], ["M9", 190.000, 150.000], ["M9", 194.000, 150.000], ["M9", 186.000, 190.000], ["M9", 190.000, 190.000], ["M9", 194.000, 190.000], ["M9", 226.000, 30.000], ["M9", 230.000, 30.000], ["M9", 234.000, 30.000], ["M9", 226.000, 70.000], ["M9", 230.000, 70.000], ["M9", 234.000, 70.000], ["M9", 226.000, 110.000], ["M9", 230.000, 110.000], ["M9", 234.000, 110.000], ["M9", 226.000, 150.000], ["M9", 230.000, 150.000], ["M9", 234.000, 150.000], ["M9", 226.000, 190.000], ["M9", 230.000, 190.000], ["M9", 234.000, 190.000]]

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.acknowledge", "u_reg_front.request"]
reason = "request and acknowledge levels of the four-phase register handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.read_data"]
to = ["u_reg_front.reg_rdata"]
reason = "read data is held while the acknowledge is high, and the front end takes it after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.request_data", "u_reg_front.request_address", "u_reg_front.request_write"]
reason = "request fields are held while the request is high, and the core side acts on them after the synchronized request"

# For one warp and tag, every bank's lines reach all 64 buckets (the bench's fold test).
[[goal]]
figure = "bench_fold_buckets_reached"
min = 64

# Modes, crossings, macros and power sources of every Lichen configuration

# Give every tool twice its default time-out, for a flat design of 50,000 cells
patience = 2

# The func mode times the core clock at the grade's period, which each configuration
# sets in its vars (core_period, in ps)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Elastic buffer pointers, lane lock and resets. Flattening names each write
# pointer register after the synchronizer input that it drives.
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer*.u_write_pointer_sync.d[*"]
reason = "Gray write pointer, one bit per step, into the core through a two-flop synchronizer per bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer*.read_gray[*"]
reason = "Gray read pointer, one bit per step, into the lane clock through a two-flop synchronizer per bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.locked*"]
reason = "lane lock level into the core through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "fabric_rst_n", "rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n"]
reason = "reset ports, asserted asynchronously and released through a reset synchronizer in each domain that they reach"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "fabric_rst_n", "rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n"]
reason = "test_mode bypasses the reset synchronizers, so that scan controls the resets directly"

# Command word bits that no command reads
[[allow]]
what = "unread_input"
names = ["command_data[16]", "command_data[17]", "command_data[18]", "command_data[19]"]
reason = "bits 19:16 of a header's immediate are defined by no command, and argument words carry their values in bits 15:0"

# Deskew, lane lock and power-up cases, a second bench of the top
[[extra_bench]]
top = "lichen_faults_tb"
files = ["tests/faults/lichen_faults_tb.sv"]
plusargs = ["+test=release_lock_loss", "+test=release_lane_reset", "+test=relock", "+test=crc_skew",
            "+test=crc_lane_down", "+test=crc_after_skip", "+test=crc_lane_reset", "+test=power_up",
            "+test=power_up +reset_cycles=400"]

# Macros: the kit's views with our own simulation models
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.sv"]

# Scan flops, chains and clock gate test enables are added in placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement, and scan_out is then driven by the chain ends"

# Bumps on a 40 um grid at x 20 to 180 and y 12 to 132, power and ground alternating.
# Each feeds the two M9 straps of its net under its 16 um pad, given as points every
# 3.2 um along each strap across the pad, and at the straps' end for the top row; one line
# is one bump.
[power]
sources.VDD = [
    ["M9", 12.5, 5.6], ["M9", 12.5, 8.8], ["M9", 12.5, 12.0], ["M9", 12.5, 15.2], ["M9", 12.5, 18.4], ["M9", 22.5, 5.6], ["M9", 22.5, 8.8], ["M9", 22.5, 12.0], ["M9", 22.5, 15.2], ["M9", 22.5, 18.4],
    ["M9", 92.5, 5.6], ["M9", 92.5, 8.8], ["M9", 92.5, 12.0], ["M9", 92.5, 15.2], ["M9", 92.5, 18.4], ["M9", 102.5, 5.6], ["M9", 102.5, 8.8], ["M9", 102.5, 12.0], ["M9", 102.5, 15.2], ["M9", 102.5, 18.4],
    ["M9", 172.5, 5.6], ["M9", 172.5, 8.8], ["M9", 172.5, 12.0], ["M9", 172.5, 15.2], ["M9", 172.5, 18.4], ["M9", 182.5, 5.6], ["M9", 182.5, 8.8], ["M9", 182.5, 12.0], ["M9", 182.5, 15.2], ["M9", 182.5, 18.4],
    ["M9", 52.5, 45.6], ["M9", 52.5, 48.8], ["M9", 52.5, 52.0], ["M9", 52.5, 55.2], ["M9", 52.5, 58.4], ["M9", 62.5, 45.6], ["M9", 62.5, 48.8], ["M9", 62.5, 52.0], ["M9", 62.5, 55.2], ["M9", 62.5, 58.4],
    ["M9", 132.5, 45.6], ["M9", 132.5, 48.8], ["M9", 132.5, 52.0], ["M9", 132.5, 55.2], ["M9", 132.5, 58.4], ["M9", 142.5, 45.6], ["M9", 142.5, 48.8], ["M9", 142.5, 52.0], ["M9", 142.5, 55.2], ["M9", 142.5, 58.4],
    ["M9", 12.5, 85.6], ["M9", 12.5, 88.8], ["M9", 12.5, 92.0], ["M9", 12.5, 95.2], ["M9", 12.5, 98.4], ["M9", 22.5, 85.6], ["M9", 22.5, 88.8], ["M9", 22.5, 92.0], ["M9", 22.5, 95.2], ["M9", 22.5, 98.4],
    ["M9", 92.5, 85.6], ["M9", 92.5, 88.8], ["M9", 92.5, 92.0], ["M9", 92.5, 95.2], ["M9", 92.5, 98.4], ["M9", 102.5, 85.6], ["M9", 102.5, 88.8], ["M9", 102.5, 92.0], ["M9", 102.5, 95.2], ["M9", 102.5, 98.4],
    ["M9", 172.5, 85.6], ["M9", 172.5, 88.8], ["M9", 172.5, 92.0], ["M9", 172.5, 95.2], ["M9", 172.5, 98.4], ["M9", 182.5, 85.6], ["M9", 182.5, 88.8], ["M9", 182.5, 92.0], ["M9", 182.5, 95.2], ["M9", 182.5, 98.4],
    ["M9", 52.5, 125.6], ["M9", 52.5, 128.8], ["M9", 52.5, 132.0], ["M9", 52.5, 135.2], ["M9", 52.5, 137.4], ["M9", 62.5, 125.6], ["M9", 62.5, 128.8], ["M9", 62.5, 132.0], ["M9", 62.5, 135.2], ["M9", 62.5, 137.4],
    ["M9", 132.5, 125.6], ["M9", 132.5, 128.8], ["M9", 132.5, 132.0], ["M9", 132.5, 135.2], ["M9", 132.5, 137.4], ["M9", 142.5, 125.6], ["M9", 142.5, 128.8], ["M9", 142.5, 132.0], ["M9", 142.5, 135.2], ["M9", 142.5, 137.4],
]
sources.VSS = [
    ["M9", 57.5, 5.6], ["M9", 57.5, 8.8], ["M9", 57.5, 12.0], ["M9", 57.5, 15.2], ["M9", 57.5, 18.4], ["M9", 67.5, 5.6], ["M9", 67.5, 8.8], ["M9", 67.5, 12.0], ["M9", 67.5, 15.2], ["M9", 67.5, 18.4],
    ["M9", 137.5, 5.6], ["M9", 137.5, 8.8], ["M9", 137.5, 12.0], ["M9", 137.5, 15.2], ["M9", 137.5, 18.4], ["M9", 147.5, 5.6], ["M9", 147.5, 8.8], ["M9", 147.5, 12.0], ["M9", 147.5, 15.2], ["M9", 147.5, 18.4],
    ["M9", 17.5, 45.6], ["M9", 17.5, 48.8], ["M9", 17.5, 52.0], ["M9", 17.5, 55.2], ["M9", 17.5, 58.4], ["M9", 27.5, 45.6], ["M9", 27.5, 48.8], ["M9", 27.5, 52.0], ["M9", 27.5, 55.2], ["M9", 27.5, 58.4],
    ["M9", 97.5, 45.6], ["M9", 97.5, 48.8], ["M9", 97.5, 52.0], ["M9", 97.5, 55.2], ["M9", 97.5, 58.4], ["M9", 107.5, 45.6], ["M9", 107.5, 48.8], ["M9", 107.5, 52.0], ["M9", 107.5, 55.2], ["M9", 107.5, 58.4],
    ["M9", 177.5, 45.6], ["M9", 177.5, 48.8], ["M9", 177.5, 52.0], ["M9", 177.5, 55.2], ["M9", 177.5, 58.4], ["M9", 187.5, 45.6], ["M9", 187.5, 48.8], ["M9", 187.5, 52.0], ["M9", 187.5, 55.2], ["M9", 187.5, 58.4],
    ["M9", 57.5, 85.6], ["M9", 57.5, 88.8], ["M9", 57.5, 92.0], ["M9", 57.5, 95.2], ["M9", 57.5, 98.4], ["M9", 67.5, 85.6], ["M9", 67.5, 88.8], ["M9", 67.5, 92.0], ["M9", 67.5, 95.2], ["M9", 67.5, 98.4],
    ["M9", 137.5, 85.6], ["M9", 137.5, 88.8], ["M9", 137.5, 92.0], ["M9", 137.5, 95.2], ["M9", 137.5, 98.4], ["M9", 147.5, 85.6], ["M9", 147.5, 88.8], ["M9", 147.5, 92.0], ["M9", 147.5, 95.2], ["M9", 147.5, 98.4],
    ["M9", 17.5, 125.6], ["M9", 17.5, 128.8], ["M9", 17.5, 132.0], ["M9", 17.5, 135.2], ["M9", 17.5, 137.4], ["M9", 27.5, 125.6], ["M9", 27.5, 128.8], ["M9", 27.5, 132.0], ["M9", 27.5, 135.2], ["M9", 27.5, 137.4],
    ["M9", 97.5, 125.6], ["M9", 97.5, 128.8], ["M9", 97.5, 132.0], ["M9", 97.5, 135.2], ["M9", 97.5, 137.4], ["M9", 107.5, 125.6], ["M9", 107.5, 128.8], ["M9", 107.5, 132.0], ["M9", 107.5, 135.2], ["M9", 107.5, 137.4],
    ["M9", 177.5, 125.6], ["M9", 177.5, 128.8], ["M9", 177.5, 132.0], ["M9", 177.5, 135.2], ["M9", 177.5, 137.4], ["M9", 187.5, 125.6], ["M9", 187.5, 128.8], ["M9", 187.5, 132.0], ["M9", 187.5, 135.2], ["M9", 187.5, 137.4],
]

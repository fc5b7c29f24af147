# Achillea-LIN release 1.1 sign-off configuration: the ECO on release 1.0's final database

include = "signoff/achillea_lin.limits.toml"
design = "eco/design.json"
patience = 4

[vars]
eco = "build/achillea_lin_eco"
stage = "6_final"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/$stage.odb"
gds = "$eco/6_final.gds"

# The ECO starts from release 1.0's final database
[frozen]
start = "build/achillea_lin/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The 95 gates of 1.0 that drive nothing once the changed read-register bits
# take their new logic (the removal list that eco/cones.py writes before the
# layout is touched), and the 65 new registers, which join the clock tree
except = [
    "u_packet.u_registers.count_q*", "u_packet.u_registers.select_count_q*",
    "_088167_", "_088168_", "_088171_", "_088172_", "_088173_", "_088174_", "_088177_",
    "_088220_", "_088221_", "_088222_", "_088467_", "_088468_", "_088469_", "_088470_",
    "_088471_", "_088472_", "_088473_", "_088474_", "_088475_", "_088476_", "_088477_",
    "_088478_", "_088479_", "_088491_", "_088492_", "_088493_", "_088494_", "_088495_",
    "_088496_", "_088497_", "_088498_", "_088499_", "_088500_", "_088501_", "_088502_",
    "_088515_", "_088516_", "_088522_", "_088523_", "_088524_", "_088658_", "_088659_",
    "_088660_", "_088661_", "_088662_", "_088663_", "_088666_", "_088667_", "_088668_",
    "_088669_", "_088670_", "_088671_", "_088672_", "_088673_", "_088674_", "_088675_",
    "_088676_", "_088677_", "_088678_", "_088703_", "_088704_", "_088705_", "_089016_",
    "_089017_", "_089018_", "_089019_", "_089020_", "_089022_", "_089023_", "_089024_",
    "_089025_", "_089026_", "_089027_", "_089028_", "_089029_", "_089036_", "_089037_",
    "_089038_", "_089039_", "_089040_", "_089041_", "_089042_", "_089043_", "_089044_",
    "_089045_", "_089046_", "_089047_", "_089048_", "_089049_", "_089050_", "_089051_",
    "_089076_", "_089077_", "_089078_", "place4092"
]
reason = "the release 1.1 patch removes the old cones of four read-register bits, which the equivalence check proves dead, and adds the overrange counters and their address select as new registers on existing core_clk leaves"

# The ECO's own targets: no 1.0 cell moves; cells added within twice the
# patch's synthesized count (839 cells of the new netlist in the changed
# registers' cones with no equal in 1.0, flops included); nets rerouted, stated
# before the first detailed route of the ECO: the 982 nets whose pins change,
# and up to half as many neighbours that the router rips up and routes again
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1678

[[goal]]
figure = "nets_rerouted"
max = 1500

# Accumulator macros
[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Functional ports keep their functional budgets while the chains shift
[[timing.port]]
name = ["lane*_code*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["ddc_*"]
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["pkt_*", "sysref"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Scan chain ports: 40% of the period either side, in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan enable settles within 40% of the shift period
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]

# Request word bits with no field
[[allow]]
what = "unread_input"
names = ["pkt_in_data[21]", "pkt_in_data[22]", "pkt_in_data[23]", "pkt_in_data[24]", "pkt_in_data[25]", "pkt_in_data[26]", "pkt_in_data[27]"]
reason = "a request header uses bits 31:28 and 15:0, and no register field of a data word lies above bit 20, so bits 27:21 are never read"

# Scan is swapped in and stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL only declares the ports"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx0.wr_gray_q", "u_rx1.wr_gray_q", "u_rx2.wr_gray_q", "u_rx3.wr_gray_q"]
reason = "Gray write pointer of each lane's elastic buffer, one bit changes per lane clock"

[[crossing]]
scheme = "synchroniser"
from = ["lane0_clk_valid", "lane1_clk_valid", "lane2_clk_valid", "lane3_clk_valid"]
reason = "clock-valid flag of each sub-ADC, an asynchronous pin"

[[crossing]]
scheme = "qualified"
from = ["u_rx0.slot_q", "u_rx1.slot_q", "u_rx2.slot_q", "u_rx3.slot_q"]
reason = "buffer words held for at least five core cycles; the read select follows the synchronized Gray pointer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized in each of the five domains"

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
# The 114 gates of 1.0 that drive nothing once the changed read-register,
# STICKY and solver bits take their new logic (the removal list that
# eco/cones.py writes before the layout is touched), and the 65 new registers,
# which join the clock tree
except = [
    "u_packet.u_registers.count_q*", "u_packet.u_registers.select_count_q*",
    "_087704_", "_087705_", "_087710_", "_087711_", "_087713_", "_087714_", "_087716_",
    "_087717_", "_088167_", "_088168_", "_088171_", "_088172_", "_088173_", "_088174_",
    "_088177_", "_088193_", "_088194_", "_088195_", "_088196_", "_088197_", "_088198_",
    "_088199_", "_088200_", "_088201_", "_088202_", "_088203_", "_088204_", "_088205_",
    "_088206_", "_088207_", "_088208_", "_088209_", "_088212_", "_088213_", "_088214_",
    "_088216_", "_088217_", "_088218_", "_088219_", "_088220_", "_088221_", "_088222_",
    "_088583_", "_088584_", "_088585_", "_088646_", "_088647_", "_088648_", "_088649_",
    "_088650_", "_088651_", "_088652_", "_088653_", "_088654_", "_088655_", "_088656_",
    "_088657_", "_088666_", "_088667_", "_088668_", "_088669_", "_088670_", "_088671_",
    "_088672_", "_088673_", "_088674_", "_088675_", "_088676_", "_088677_", "_088678_",
    "_088691_", "_088692_", "_088693_", "_088694_", "_088695_", "_088696_", "_088697_",
    "_088698_", "_088699_", "_088700_", "_088701_", "_088702_", "_088703_", "_088704_",
    "_088705_", "_088932_", "_088933_", "_088934_", "_088935_", "_088936_", "_088950_",
    "_088951_", "_089030_", "_089031_", "_089034_", "_089035_", "_089036_", "_089037_",
    "_089038_", "_089039_", "_089077_", "_089078_", "_115796_", "_115797_", "_115798_",
    "_115799_", "_115800_", "_115801_", "_115802_", "_115989_", "_115990_", "_115991_",
    "_115992_", "place5342"
]
reason = "the release 1.1 patch removes the old cones of the changed read-register bits, of the four commit-cancelled STICKY bits and of the solver's cancelled flag, which the equivalence check proves dead, and adds the overrange counters and their address select as new registers on existing core_clk leaves"

# The ECO's own targets: no 1.0 cell moves; cells added within twice the
# patch's synthesized count (763 cells of the new netlist in the changed
# registers' cones with no equal in 1.0, flops included); nets rerouted, stated
# before the first detailed route of the ECO: the 1,084 nets whose pins change,
# and up to half as many neighbours that the router rips up and routes again
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1526

[[goal]]
figure = "nets_rerouted"
max = 1626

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
reason = "asynchronous reset pin, synchronized in each of the five domains; a crossing in both modes, since shift leaves the synchronizers' scan-enable pins free and so times their D pins too"

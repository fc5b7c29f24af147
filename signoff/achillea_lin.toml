# Achillea-LIN sign-off configuration (implementation side)

include = "signoff/achillea_lin.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/achillea_lin/1_synth.v"
odb = "build/achillea_lin/6_final.odb"
gds = "build/achillea_lin/6_final.gds"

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

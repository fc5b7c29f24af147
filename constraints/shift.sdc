# Sign-off mode shift, scan at 100 MHz

set period 10000
source constraints/clocks.tcl
source constraints/ports.tcl

# Scan enable
# No case value is set, so the enable is timed to every scan flop's SE pin and
# every clock gate's test enable, and D and SI are both timed at the shift
# period. OpenSTA keeps no arrival on a constant pin, so a case value on the SE
# pins would leave them untimed, and one on the port would also stop the clock
# of every gated register.
set_input_delay {*}$core_outside -max [expr {0.4 * $period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

source constraints/crossings.tcl
source constraints/derates.tcl

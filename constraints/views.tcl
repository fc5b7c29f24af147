# A mode's sign-off SDC for the timing views, less the port drivers
#
# write_timing_model counts a port's driving cell into every arc of the model:
# the clock port's into each setup, hold and clock-to-output value. The chip
# counts its own driver again where the block is placed, so the views are
# written with set_driving_cell turned into a no-op while the mode's SDC is
# read. The calls are kept in view_port_drivers, and restore_port_drivers
# applies them once the model is written, so that the handed-off SDC is the
# sign-off SDC.

set view_port_drivers {}
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {
    lappend ::view_port_drivers $args
}
read_sdc constraints/$view_mode.sdc
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

proc restore_port_drivers {} {
    foreach call $::view_port_drivers {
        set_driving_cell {*}$call
    }
}

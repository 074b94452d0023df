# read by the flow after func.sdc, so that hold repair also covers the first link of each chain; functional
# mode leaves the scan inputs untimed and shift mode times them at 10 ns, so only their setup stays off here
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]

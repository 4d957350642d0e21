source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Neither test control is held by case analysis. With test_mode held high, the timer passes no
# rising edge through a clock gate whose test enable is high, which would leave every register
# behind a gate untimed. Both are inputs below, and the mode times shift and capture at the shift
# period, with the paths of test_mode low as well.

source [file join [file dirname [info script]] environment.sdc]

# PORT BUDGETS
# The tester gives scan data and takes scan outputs at 30% of the shift period. Functional ports
# keep their delays, so that every path stays timed.
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 3000 [get_ports {scan_in* post_in* msg_in* ctrl_* rst_n}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in* post_in* msg_in* ctrl_* rst_n}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out* post_out* msg_out* stat_*}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out* post_out* msg_out* stat_*}]

# SCAN ENABLE AND TEST MODE
# Both reach the top's pins at most 582 ps after the edge, and these pins through the top's buffer
# trees, which the top times through this level's view. They take the share of the other test
# inputs here, which leaves the top's trees up to 2418 ps. scan_en's fall before the capture edge
# and its rise after it reach the SE pin of every scan flop, the clock gates' test enable
# (test_mode | scan_en) and the gates that hold scan_out low.
set_input_delay  {*}$outside -max 3000 [get_ports {scan_en test_mode}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_en test_mode}]

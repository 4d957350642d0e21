source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# The scan enable and test mode are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] environment.sdc]

# PORT BUDGETS
# Every port is registered on both sides. A register-to-register path across the top gets
# 300 ps inside each partition and the rest of the period (282 ps with the uncertainty) on the
# top's wire, so each port sees 582 ps outside, counted from the mean clock arrival.
set outside [at_mean_arrival clk]

# CLUSTER INTERFACES
set_input_delay  {*}$outside -max 582 [get_ports {c*_post_in* c*_msg_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {c*_post_in* c*_msg_in*}]
set_output_delay {*}$outside -max 582 [get_ports {c*_post_out* c*_msg_out*}]
set_output_delay {*}$outside -min 0   [get_ports {c*_post_out* c*_msg_out*}]

# SEQUENCER AND LOAD PATH
set_input_delay  {*}$outside -max 582 [get_ports {ctrl_* load_valid load_address* load_data* rst_n}]
set_input_delay  {*}$outside -min 0   [get_ports {ctrl_* load_valid load_address* load_data* rst_n}]
set_output_delay {*}$outside -max 582 [get_ports {stat_* load_credit}]
set_output_delay {*}$outside -min 0   [get_ports {stat_* load_credit}]

# OUTPUT STREAM
# The stream passes to the top's notch-floor pins over about 11 um (60 ps with its buffer). The
# decoded bits keep the partition budget of 582 ps, which leaves the top port 200 ps more than the
# specification's 320 ps needs. The ready comes from the top port with 582 ps outside it, so the
# bank adds the 60 ps of that hop.
set_output_delay {*}$outside -max 582 [get_ports {m_bits_tdata* m_bits_tvalid m_bits_tlast}]
set_output_delay {*}$outside -min 0   [get_ports {m_bits_tdata* m_bits_tvalid m_bits_tlast}]
set_input_delay  {*}$outside -max 642 [get_ports m_bits_tready]
set_input_delay  {*}$outside -min 0   [get_ports m_bits_tready]

# SCAN PORTS
set_input_delay  {*}$outside -max 582 [get_ports {scan_in* scan_en test_mode}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in* scan_en test_mode}]
# A scan input reaches only SI pins (the stitch connects nothing else, and the project's scan
# check traces it), and every SDFH takes D while scan_en is low, which functional mode holds.
# No functional path starts at a scan input; shift mode times these paths.
set_false_path -from [get_ports scan_in*]
set_output_delay {*}$outside -max 582 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

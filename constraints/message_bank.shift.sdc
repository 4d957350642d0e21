source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Scan shift: every flop takes its scan input, and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] environment.sdc]

# PORT BUDGETS
# The tester gives scan data and takes scan outputs at 30% of the shift period. Functional ports
# keep their delays, so that every path stays timed.
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 3000 [get_ports {scan_in* c*_post_in* c*_msg_in* ctrl_* load_valid load_address* load_data* m_bits_tready rst_n}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in* c*_post_in* c*_msg_in* ctrl_* load_valid load_address* load_data* m_bits_tready rst_n}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out* c*_post_out* c*_msg_out* stat_* load_credit m_bits_tdata* m_bits_tvalid m_bits_tlast}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out* c*_post_out* c*_msg_out* stat_* load_credit m_bits_tdata* m_bits_tvalid m_bits_tlast}]

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name link_clk -period 10000 [get_ports link_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk link_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk link_clk}]

# CLOCK CROSSINGS
# The clocks stay asynchronous in shift, and no chain crosses between them. The functional
# crossings keep the bound of the functional mode; a hold check has no meaning there.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]

# TEST CONTROLS
# Neither test control is held by case analysis. With test_mode held high, the timer passes no
# rising edge through a clock gate whose test enable is high, which would leave every register
# behind a gate untimed. Both are inputs of clk below, and the mode times shift and capture at the
# shift period, with the paths of test_mode low as well.

source [file join [file dirname [info script]] environment.sdc]

set core [at_mean_arrival clk]
set link [at_mean_arrival link_clk]

# RESETS
# In test mode rst_n reaches the clk flops and link_rst_n the link_clk flops through the
# synchronizers' bypass. The tester drives both pins on the shift clock like its other inputs,
# so each is an input of its own clock, and capture through the bypass is timed at the shift period.
set_input_delay  {*}$core -max 3000 [get_ports rst_n]
set_input_delay  {*}$core -min 0    [get_ports rst_n]
set_input_delay  {*}$link -max 3000 [get_ports link_rst_n]
set_input_delay  {*}$link -min 0    [get_ports link_rst_n]
# link_rst_n also enters the core's synchronizer of the link reset. In shift both clock pins take
# the one test clock, so the pin, changed after a link edge, is due at the next clk edge one shift
# period later. That bound replaces the functional crossing's, which would count the tester's
# 3000 ps against one core period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports link_rst_n] -to [get_clocks clk]

# PORT BUDGETS
# The tester gives scan data and takes scan outputs at 30% of the shift period. Functional ports
# keep delays of the same share, so that every path stays timed.
set_input_delay  {*}$link -max 3000 [get_ports {s_llr_tdata* s_llr_tvalid s_llr_tlast}]
set_input_delay  {*}$link -min 0    [get_ports {s_llr_tdata* s_llr_tvalid s_llr_tlast}]
set_output_delay {*}$link -max 3000 [get_ports s_llr_tready]
set_output_delay {*}$link -min 0    [get_ports s_llr_tready]
set_output_delay {*}$core -max 3000 [get_ports {m_bits_tdata* m_bits_tvalid m_bits_tlast}]
set_output_delay {*}$core -min 0    [get_ports {m_bits_tdata* m_bits_tvalid m_bits_tlast}]
set_input_delay  {*}$core -max 3000 [get_ports m_bits_tready]
set_input_delay  {*}$core -min 0    [get_ports m_bits_tready]

# SCAN ENABLE AND TEST MODE
# Both change at most 582 ps after the edge. scan_en's fall before the capture edge and its rise
# after it reach the SE pin of every scan flop, the clock gates' test enable (test_mode | scan_en)
# and the gates that hold scan_out low.
set_input_delay  {*}$core -max 582 [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en test_mode}]
# Chain 31, its output gate and the link logic's reset bypass are clocked by link_clk. Their hold
# is timed against that clock by a copy of the early arrival. Their setup goes from the clk edge to
# the next link_clk edge, one shift period later, since both pins take the one test clock in shift.
# That bound replaces the functional crossing's, which would count the 582 ps against one core
# period.
set_input_delay  {*}$link -min 0 -add_delay [get_ports {scan_en test_mode}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks link_clk]

# SCAN PORTS
# Chain 31 runs in the link domain, every other chain in the core domain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 3000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out
set_input_delay  {*}$link -max 3000 [get_ports {scan_in[31]}]
set_input_delay  {*}$link -min 0    [get_ports {scan_in[31]}]
set_output_delay {*}$link -max 3000 [get_ports {scan_out[31]}]
set_output_delay {*}$link -min 0    [get_ports {scan_out[31]}]

# The top's timing repair runs at the layout tool's high effort, which places again around the
# logic that it rebuilds; at the default effort the sequencer's row preparation stays 262 ps
# further behind. The bank gained nothing from it, and the cluster meets without it.
if {$::level eq "hasp_fec"} { set_effort high }

# The spans' length limits of global_route.tcl, given again for detailed routing.
source [file join [file dirname [info script]] global_route.tcl]

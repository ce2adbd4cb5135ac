# Detailed route of the top: the long runs' layer ranges again, on the nets
# that the global route's repair left
source [file join [file dirname [info script]] long_nets.tcl]
range_long_nets route

# Bank after the tree: the macros' early branch, then the repair
source [file join [file dirname [info script]] macro_clock.tcl]
source [file join [file dirname [info script]] .. post_cts.tcl]

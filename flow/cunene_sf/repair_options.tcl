# Settings of the layout tool for the timing repairs after placement, where it has any
if {[info exists ::env(REPAIR_OPTIONS_TCL)] && $::env(REPAIR_OPTIONS_TCL) ne ""} {
  source $::env(REPAIR_OPTIONS_TCL)
}

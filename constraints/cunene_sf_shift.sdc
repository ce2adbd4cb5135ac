# Top level, shift mode
set sdc_mode shift
source [file join [file dirname [info script]] cunene_sf.sdc]

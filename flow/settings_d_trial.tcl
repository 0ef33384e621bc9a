# ALL STAGES
source flow/settings_d.tcl
set threads 3                               ;# the trial's three cores

# Before global routing: the long nets keep to their layers, and setup repair on the global routes may
# give a late long net a rule that keeps the tracks beside it free, which cuts its coupling.
source [file join [file dirname [info script]] layers.tcl]
set_opt_config -wide_late_nets 1


# Before global routing: the long nets keep to their layers, and setup repair on the global routes may
# give a late long net a rule that keeps the tracks beside it free, which cuts its coupling.
source [file join [file dirname [info script]] ../../tools/top_commands.tcl]
source [file join [file dirname [info script]] layers.tcl]
top_route_settings


# Hand-off constraints: the project's SDC run with stand-in commands and written back to stand alone
#
#   tclsh handoff_sdc.tcl -sdc SDC -arrivals FILE -title TEXT -out FILE [-budget tm=462 ...] [-no_drivers]

set options [dict create -budget {} -no_drivers 0]
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  switch -- $word {
    -no_drivers { dict set options -no_drivers 1 }
    -budget { dict lappend options -budget {*}[split [lindex $argv [incr index]] =] }
    -sdc - -arrivals - -title - -out { dict set options $word [lindex $argv [incr index]] }
    default { error "handoff_sdc: unknown argument $word" }
  }
}
foreach required {-sdc -arrivals -title -out} {
  if {![dict exists $options $required]} { error "handoff_sdc: $required is missing" }
}

# mean clock arrivals of the layout at one corner (ps), one line a clock: name, arrival, register pin
set arrivals {}
set file [open [dict get $options -arrivals]]
foreach line [split [read $file] \n] {
  if {[llength $line] == 0} continue
  if {[llength $line] != 3} { error "handoff_sdc: not a clock, arrival and register pin: $line" }
  dict set arrivals [lindex $line 0] [lrange $line 1 2]
}
close $file

set source_lines [split [read [set file [open [dict get $options -sdc]]]] \n]
close $file
set output {}
set last_line 1
set clocks_done 0
set budgets_used {}

# Objects pass between the stand-ins as tagged lists and are written back as the SDC's own commands.
proc get_ports {args} { list ::ports [concat {*}$args] }
proc get_clocks {args} { list ::clocks [concat {*}$args] }
proc all_inputs {} { list ::all_inputs }
proc all_outputs {} { list ::all_outputs }
proc all_clocks {} { list ::all_clocks }

proc render {word} {
  switch -- [lindex $word 0] {
    ::ports { return "\[get_ports {[join [lindex $word 1]]}\]" }
    ::clocks { return "\[get_clocks {[join [lindex $word 1]]}\]" }
    ::pins { return "\[get_pins {[lindex $word 1]}\]" }
    ::all_inputs - ::all_outputs - ::all_clocks { return "\[[string range [lindex $word 0] 2 end]\]" }
  }
  if {[regexp {[\s\[\]$\{\};"\\]} $word]} { return "{$word}" }
  return $word
}

# The comments and blank lines of the project's SDC between the last command written and this one
proc comments_before {line} {
  global source_lines last_line output
  set text {}
  set blank 0
  for {set number [expr {$last_line + 1}]} {$number < $line} {incr number} {
    set content [string trim [lindex $source_lines $number-1]]
    if {$content eq ""} {
      set blank 1
    } elseif {[string index $content 0] eq "#"} {
      if {$blank && [llength $output]} { lappend text "" }
      set blank 0
      lappend text $content
    }
  }
  if {$blank && ![llength $text] && [llength $output]} { lappend text "" }
  set last_line $line
  return $text
}

proc emit {line words} {
  global output clocks_done
  set command [lindex $words 0]
  if {!$clocks_done && $command ni {create_clock create_generated_clock set_clock_uncertainty}} {
    set clocks_done 1
    lappend output "" "# The clock trees are built." "set_propagated_clock \[all_clocks\]"
  }
  lappend output {*}[comments_before $line]
  lappend output [join [lmap word $words { render $word }] " "]
}

proc caller_line {} { dict get [info frame -2] line }

foreach command {create_clock create_generated_clock set_clock_uncertainty set_timing_derate set_case_analysis
                 set_load set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
                 set_max_transition set_max_fanout set_max_capacitance set_disable_timing} {
  proc $command {args} [format {emit [caller_line] [list %s {*}$args]} $command]
}

proc set_driving_cell {args} {
  if {[dict get $::options -no_drivers]} { return }
  emit [caller_line] [list set_driving_cell {*}$args]
}

# The sign-off helper is not read. Its at_mean_arrival becomes the reference pin that the arrival
# session took at this corner, written out by name.
rename source tcl_source
proc source {path} {
  if {![string match */signoff/sdc.tcl $path]} { error "handoff_sdc: the constraints source $path" }
  global output arrivals
  set line [caller_line]
  comments_before $line
  lappend output "" \
    "# Port budgets count from the clock pin of the register nearest the mean clock arrival, as in sign-off," \
    "# so each delay is the interface's budget with that pin as its -reference_pin. Sign-off's timer" \
    "# (OpenSTA) takes the pin's late arrival for setup and its early one for hold. At this corner:"
  dict for {clock reference} $arrivals {
    lappend output [format "#   %s, mean arrival %.2f ps, %s" $clock {*}$reference]
  }
}
proc at_mean_arrival {clock} { list -clock $clock -at_mean_arrival }

proc reference_of {clock} {
  global arrivals
  if {![dict exists $arrivals $clock]} { error "handoff_sdc: no reference register for $clock" }
  list ::pins [lindex [dict get $arrivals $clock] 1]
}

proc port_delay {words} {
  global budgets_used
  set clock ""
  set at_mean 0
  set value_index -1
  set ports {}
  set maximum 0
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -glob -- $word {
      -clock {
        set clock [lindex $words [incr index]]
        if {[lindex $clock 0] eq "::clocks"} { set clock [lindex $clock 1] }
      }
      -reference_pin { error "handoff_sdc: a reference pin in [join $words]" }
      -at_mean_arrival { set at_mean 1 }
      -max { set maximum 1 }
      -* {}
      default {
        if {[lindex $word 0] eq "::ports"} {
          set ports [lindex $word 1]
        } elseif {[string is double -strict $word]} {
          set value_index $index
        } else {
          set ports $word
        }
      }
    }
  }
  if {$value_index < 0} { error "handoff_sdc: no delay in [join $words]" }
  set value [lindex $words $value_index]

  foreach {interface budget} [dict get $::options -budget] {
    if {$maximum && [llength $ports] && [llength [lsearch -all -inline -not -glob $ports ${interface}_*]] == 0} {
      set value $budget
      dict incr budgets_used $interface
    }
  }
  set words [lreplace $words $value_index $value_index $value]
  if {$at_mean} {
    set at [lsearch -exact $words -at_mean_arrival]
    set words [lreplace $words $at $at -reference_pin [reference_of $clock]]
  }
  return $words
}

proc set_input_delay {args} { emit [caller_line] [list set_input_delay {*}[port_delay $args]] }
proc set_output_delay {args} { emit [caller_line] [list set_output_delay {*}[port_delay $args]] }

set header [lindex $source_lines 0]
if {[string index $header 0] ne "#"} { set header "# [file rootname [file tail [dict get $options -sdc]]]" }
set output [list $header "# [dict get $options -title]"]
tcl_source [dict get $options -sdc]

foreach {interface budget} [dict get $options -budget] {
  if {![dict exists $budgets_used $interface]} { error "handoff_sdc: no ${interface}_* port delay for the budget $budget" }
  puts "budget ${interface}: $budget ps on [dict get $budgets_used $interface] port delays"
}
set file [open [dict get $options -out] w]
puts $file [join $output \n]
close $file

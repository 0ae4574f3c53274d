# A mode's constraints with the clock arrivals written out, at one corner

source [file join [file dirname [info script]] views_setup.tcl]
read_spef $views_dir/${view_name}_$stage_corners.spef

set corner $stage_corners
set mode_sdc $::env(MODE_SDC)
set standalone_sdc $::env(STANDALONE_SDC)
set revision [setting REVISION [file tail $layout_dir]]

set ::clock_tree_built 1
read_sdc $mode_sdc
write_port_slacks $::env(PROJECT_SLACKS)

# Early and late rising arrival at a clock pin, in ps
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

# The project's SDC gets its port budgets from the sign-off's clock arrival
# procedures, which an integrator does not have. Each reference register that
# they picked is replaced by its arrival at this corner, added to input delays
# and taken from output delays, and the propagated clocks that they set are
# set outright. A line that still needs them stops the run. A number
# carries no common-path credit against the reference register, so a
# registered output reads a little worse than with the project's SDC.
set input [open $mode_sdc]
set lines [split [read -nonewline $input] \n]
close $input

set written {}
foreach line $lines {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    lappend written \
      "# Arrivals of the routed block (revision $revision) at $corner, at the register" \
      "# nearest the mean. Input delays add them and output delays take them off." \
      "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    lassign [set ::$variable] clock_flag clock_name pin_flag pin
    if {$clock_flag ne "-clock" || $clock_name ne $clock || $pin_flag ne "-reference_pin"} {
      error "$variable is '[set ::$variable]', not a clock with a reference pin"
    }
    set arrival($variable) [clock_arrival $pin $clock]
    set clock_of($variable) $clock
    lappend written [format "# %s arrives at %s at %s ps early and %s ps late" \
      $clock [get_full_name $pin] {*}$arrival($variable)]
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$} $line \
         -> indent command variable side budget targets]} {
    if {![info exists arrival($variable)]} {
      error "\$$variable is no clock arrival: $line"
    }
    lassign $arrival($variable) early late
    switch $command,$side {
      set_input_delay,max  { set delay [expr {$budget + $late}] }
      set_input_delay,min  { set delay [expr {$budget + $early}] }
      set_output_delay,max { set delay [expr {$budget - $early}] }
      set_output_delay,min { set delay [expr {$budget - $late}] }
    }
    lappend written [format "%s%s -clock %s -%s %.3f %s" $indent $command $clock_of($variable) $side $delay $targets]
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|sdc\.tcl|\{\*\}\$} $line]} {
    error "a line that needs the sign-off's clock arrival: $line"
  }
  lappend written $line
}

set output [open $standalone_sdc.new w]
puts $output [join $written \n]
close $output
file rename -force $standalone_sdc.new $standalone_sdc

# Reads the constraints and stops on any that names nothing or does nothing.
proc read_constraints {file} {
  with_output_to_variable text { read_sdc $file }
  puts -nonewline $text
  set faults [regexp -all -line -inline {^.*(not found|does nothing).*$} $text]
  if {[llength $faults]} {
    error "constraints: [llength $faults] lines of $file name or do nothing: [lindex $faults 0]"
  }
}

# Stops on an endpoint that no check times, a clock pin that no clock or more than one
# reaches, or a supply that does not reach every cell. An endpoint that check_setup lists
# but that a set_max_delay times is counted as timed.
proc check_constrained {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }
  set untimed {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
    } elseif {[regexp {^Warning} $line]} {
      set listing 0
      puts $line
      if {[regexp {clock|loop} $line]} {
        error "constraints: $line"
      }
    } elseif {$listing && [string trim $line] ne ""} {
      set pin [string trim $line]
      with_output_to_variable path { report_checks -to [get_pins $pin] -format end }
      if {[string match "*No paths found*" $path]} {
        lappend untimed $pin
      }
    }
  }
  if {[llength $untimed]} {
    error "constraints: [llength $untimed] endpoints are not timed, such as [lindex $untimed 0]"
  }

  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}

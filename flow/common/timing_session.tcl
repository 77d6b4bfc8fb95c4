# Returns what a command prints. OpenSTA drops an error raised inside with_output_to_variable,
# so the command runs through capture_run and its error is raised here.
proc capture {command} {
  set ::capture_error ""
  with_output_to_variable text [list capture_run $command]
  if {$::capture_error ne ""} {
    error $::capture_error
  }
  return $text
}

proc capture_run {command} {
  if {[catch {uplevel #0 $command} message]} {
    set ::capture_error $message
  }
}

# LIBRARIES
# The kit's clock gates (ICG*) give GCLK's falling arc from CLK the condition ENA or SE. OpenSTA
# then passes no rising edge through a gate whose ENA or SE is held at 1, as SE is in shift mode,
# and the registers behind it go unclocked. Sign-off and flat timing read the gates without that
# condition, so each sequential library is read from a copy in FOLDER without it, and a library
# with no such arc to mend is an error.
proc read_timing_libraries {libraries folder} {
  file mkdir $folder
  foreach library $libraries {
    if {[string match *_SEQ_* [file tail $library]]} {
      set handle [open $library]
      set text [read $handle]
      close $handle
      if {![regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        error "no clock gate arc to mend in $library"
      }
      set library $folder/[file tail $library]
      set handle [open $library w]
      puts -nonewline $handle $text
      close $handle
    }
    read_liberty $library
  }
}

# FIGURES
# Writes the clocks, a summary of each side and, for every endpoint that a check times, its
# worst slack by check and capturing clock, in ps. Two sessions that time the same design under
# equal constraints write the same file. Each side's worst slack is read before its paths,
# because a new search frees the path ends of the last one.
proc write_timing_figures {file} {
  set rows {}
  foreach clock [all_clocks] {
    set sources [lsort [lmap source [get_property $clock sources] {get_full_name $source}]]
    lappend rows [list clock [get_name $clock] [get_property $clock period] \
      $sources [get_property $clock is_propagated]]
  }

  set summary {}
  foreach side {max min} {
    set worst [sta::format_time [sta::worst_slack_cmd $side] 4]
    set endpoints {}
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
      set pin [get_full_name [$end pin]]
      set clock [$end target_clk]
      lappend rows [list $side $pin [$end check_role] [expr {$clock eq "NULL" ? "-" : [get_name $clock]}] \
        [sta::format_time [$end slack] 4]]
      dict set endpoints $pin 1
    }
    lappend summary [list summary $side [dict size $endpoints] [llength $ends] $worst]
  }

  set handle [open $file w]
  puts $handle [join [concat $summary [lsort $rows]] \n]
  close $handle
  return $summary
}

set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "flat"}]
# A script that sources this one for the flat design alone (checks/view_timing.tcl) sets
# flat_load_only, and takes over once every constraint is read.
set load_only [expr {[info exists ::flat_load_only] && $::flat_load_only}]
# The SDCs run at global level and set variables of their own (lane, lanes), so these names differ.
set top_level fribourg_ddc
set lane_level ddc_lane
set lane_sdc $root/constraints/$lane_level.$mode.sdc
set top_sdc $root/constraints/$top_level.$mode.sdc
file mkdir $out
set report [open $out/[expr {$level eq "flat" ? "report.txt" : "$level.$mode.report.txt"}] w]
set failures {}

proc say {{line ""}} {
  set line [string map [list $::root/ ""] $line]
  puts $line
  puts $::report $line
  flush $::report
}

proc fail {text} {
  lappend ::failures $text
  puts "flat_timing: fail: $text"
}

# Ends the run with its verdict, so that a run cut short still says why.
# Failures that differ only in the lane copy are shown once, with their count.
proc finish {} {
  global failures mode corner level
  set name [expr {$level eq "flat" ? "$mode $corner" : "$level $mode"}]
  if {[llength $failures]} {
    say "flat_timing: $name FAIL ([llength $failures] failures)"
    set seen {}
    foreach text $failures {
      dict incr seen [regsub -all {u_lane[0-9]+} [string map [list $::root/ ""] $text] {u_lane*}]
    }
    dict for {text count} $seen {
      say "  $text[expr {$count > 1 ? " ($count times)" : ""}]"
    }
  } else {
    say "flat_timing: $name PASS"
  }
  close $::report
  exit [expr {[llength $failures] > 0}]
}

set started [clock milliseconds]
proc stage {name} {
  puts [format "flat_timing: %s at %.1f s" $name [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Returns what a command prints. OpenSTA runs the body of with_output_to_variable in a scope of
# its own and drops its errors, so the command is passed whole and its error is raised here.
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

proc setting {name {default ""}} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# INPUTS
# A missing file stops the run before anything is read, with the verdict naming it.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                 SIMPLE_@_#_nldm_211120.lib.gz SEQ_@_#_nldm_220123.lib} {
    lappend libraries $kit/asap7sc7p5t_[string map [list @ $vt # $corner] $group]
  }
}
# The SRAM has a typical view only, which the SDC derates by 10% each way.
lappend libraries $kit/fakeram_256x128.lib

set inputs [list $top_sdc $lane_sdc]
switch $level {
  flat {
    set extra_sdc [setting EXTRA_SDC]
    set untimed_dir [setting UNTIMED $out/..]
    lappend inputs $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(TOP_SPEF) $::env(LANE_SPEF) {*}$extra_sdc
    if {!$load_only} {
      lappend inputs $::env(SCHEDULE) $untimed_dir/$top_level.$mode.txt $untimed_dir/$lane_level.$mode.txt
    }
  }
  ddc_lane {
    lappend inputs $::env(LANE_NETLIST)
  }
  fribourg_ddc {
    lappend inputs $::env(TOP_NETLIST) $::env(LANE_VIEW)
  }
}
foreach file [concat $libraries $inputs] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {[llength $failures]} {
  finish
}
if {[info commands set_thread_count] ne ""} {
  set_thread_count [setting THREADS 3]
}

# LIBRARIES
# LVT comes first, because the first Liberty sets the units.
# The kit's clock gates (ICG*) give GCLK's falling arc from CLK a condition, ENA or SE. OpenSTA
# then passes no rising edge through a gate whose ENA or SE is held at 1, as SE is in shift
# mode, and every register behind it goes unclocked: a first flat shift run in OpenSTA (flat-2)
# found scan_clk at 3,785 registers of 78,661 and none of the chain hops between lanes timed.
# Each sequential library is therefore read from a copy under OUT whose gate arcs carry no
# condition, and a library with no such arc to mend fails the run.
file mkdir $out/liberty
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]]} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$mended} {
      fail "no clock gate arc to mend in $library"
      continue
    }
    set library $out/liberty/[file tail $library]
    set handle [open $library w]
    puts -nonewline $handle $text
    close $handle
    say "  mended            $mended clock gate arcs in [file tail $library]"
  }
  read_liberty $library
}

# CONSTRAINTS
# Every SDC is read with the tree taken as built, so that all clocks are propagated and the
# port budgets count from the mean sink arrival. OpenSTA checks recovery and removal only when
# asked, and sign-off judges them.
set ::clock_tree_built 1
set ::sta_recovery_removal_checks_enabled 1

# A flat addition names, in lines '# replaces PIN_PATTERN', the lane pins whose level bound it
# takes over; a bound of the top that ends at such a pin has no endpoint flat.
set replaced {}
foreach file [setting EXTRA_SDC] {
  foreach line [split [read [set handle [open $file]]] \n] {
    if {[regexp {^# replaces (\S+)$} $line -> pattern]} {
      lappend replaced $pattern
    }
  }
  close $handle
}

# Reads an SDC and fails on each line that names nothing or cannot end a path here.
proc read_constraints {file} {
  set text [capture [list read_sdc $file]]
  puts -nonewline $text
  foreach line [split $text \n] {
    if {[regexp -nocase {not found|does nothing|no path can|matches nothing|not a valid (start|end)point} $line]} {
      if {[regexp {no path can end at '([^']+)'} $line -> pin]
          || [regexp {'([^']+)' is not a valid endpoint} $line -> pin]} {
        set taken 0
        foreach pattern $::replaced {
          if {[string match $pattern $pin]} {
            set taken 1
          }
        }
        if {$taken} {
          say "  replaced flat      [string trim $line]"
          continue
        }
      }
      fail "constraint without effect: [string trim $line]"
    }
  }
}

# Lists the endpoints that check_setup reports and no path reaches. One that a set_max_delay
# times is listed by check_setup too, and counts as timed.
proc untimed_endpoints {} {
  set text [capture {check_setup -verbose -unconstrained_endpoints}]
  set untimed {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
    } elseif {[regexp {^\S} $line]} {
      set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
      set pin [string trim $line]
      # check_setup names output ports as well as pins.
      set object [get_pins -quiet $pin]
      if {$object eq ""} {
        set object [get_ports -quiet $pin]
      }
      if {$object eq ""} {
        fail "check_setup names $pin, which is neither a pin nor a port"
        continue
      }
      set path [capture [list report_checks -to $object -format end]]
      if {![regexp {\((MET|VIOLATED)\)} $path]} {
        lappend untimed [string map [list "\\/" /] $pin]
      }
    }
  }
  lsort $untimed
}

# LEVEL RUN
# Each level alone, with its own constraints: the top by the lane's timing view. Endpoints
# that a level leaves untimed here are not counted against the flat run.
if {$level ne "flat"} {
  if {$level eq $lane_level} {
    read_verilog $::env(LANE_NETLIST)
    link_design $lane_level
    read_constraints $lane_sdc
  } else {
    read_liberty $::env(LANE_VIEW)
    read_verilog $::env(TOP_NETLIST)
    link_design $top_level
    read_constraints $top_sdc
  }
  set untimed [untimed_endpoints]
  set list [open $out/$level.$mode.txt w]
  puts -nonewline $list [join [concat $untimed {{}}] \n]
  close $list
  say "$level alone in $mode mode: [llength $untimed] untimed endpoints"
  finish
}

# NETLISTS
stage "netlists"
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top_level

set copies {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] eq $lane_level} {
    lappend copies [get_full_name $cell]
  }
}
set copies [lsort -dictionary $copies]
if {![llength $copies]} {
  fail "the top holds no instance of $lane_level"
  finish
}
foreach instance $copies {
  if {![get_property [get_cells $instance] is_hierarchical] || ![llength [get_cells -quiet $instance/*]]} {
    fail "$instance holds no cells of the netlist of $lane_level"
  }
}

# Cells without Liberty are allowed only where they are physical (taps, fill, decap).
set boxes {}
foreach cell [get_cells -hierarchical -quiet *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] eq ""} {
    dict incr boxes [get_property $cell ref_name]
  }
}
dict for {name count} $boxes {
  if {![regexp {^(TAPCELL|FILLER|DECAP|FILL)} $name]} {
    fail "$count instances of $name have no timing view"
  }
}

# PARASITICS
stage "parasitics"
# A copy's SPEF is read at its path. Nets that cross the lane's edge get the top's part from
# the top's file and the lane's part from the lane's. The SPEFs come before the SDCs, as in
# sign-off, so that the port budgets count from the extracted mean clock arrival.
proc annotation {} {
  set text [capture {report_parasitic_annotation -report_unannotated}]
  set pins {}
  set total 0
  foreach line [split $text \n] {
    if {[regexp {Found (\d+) (partially )?unannotated drivers} $line -> count]} {
      incr total $count
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
      lappend pins $pin
    }
  }
  list $total $pins
}

# A SPEF of another design, or of another version of the netlist, names objects that the
# netlist lacks, and every such warning fails the run.
proc read_parasitics {file args} {
  set name [string trim "$file $args"]
  if {[catch {capture [list read_spef {*}$args $file]} text]} {
    fail "reading $name: $text"
    return
  }
  puts -nonewline $text
  set faults [lsearch -all -inline -regexp [split $text \n] {(?i)is for design|there is no|not found}]
  if {[llength $faults]} {
    fail "[llength $faults] warnings reading $name, such as: [string trim [lindex $faults 0]]"
  }
}

set drivers [lindex [annotation] 0]
read_parasitics $::env(TOP_SPEF)
foreach instance $copies {
  read_parasitics $::env(LANE_SPEF) -path $instance
}

# A driver whose net has no load needs no parasitics.
set unannotated {}
foreach pin [lindex [annotation] 1] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    lappend unannotated [string map [list "\\/" /] $pin]
  }
}
set limit [setting UNANNOTATED_PCT 0.1]
set share [expr {$drivers ? 100.0 * [llength $unannotated] / $drivers : 100.0}]
if {$share > $limit} {
  fail [format "%d of %d drivers with loads have no parasitics (%.3f%%, bound %s%%)" \
    [llength $unannotated] $drivers $share $limit]
}
set parasitics [setting PARASITICS extracted]
if {$parasitics ne "extracted"} {
  fail "parasitics are $parasitics, not extracted"
}

# TOP CONSTRAINTS
# The top's port budgets count from the mean clock arrival at the top's own registers, as the
# top's sign-off counts them, where each lane is a timing view without registers. Flat, the
# sign-off helper would take the mean over every register of the clock, the lanes' too, and so
# move the top's port budgets by the lanes' insertion (flat-1: the scan_clk mean of all 78,625
# sinks was 991.6 ps at SS). Once the top's SDC has sourced the helper, at_mean_arrival is
# replaced for the top's SDC alone: the mean of each rising-edge flop's arrival at its clock pin,
# midway between early and late, outside the lane copies, and the flop nearest to it as the
# reference. A clock without such a flop counts from its ideal edge, as the helper does.
proc top_at_mean_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set inside 0
    foreach pattern $::copies_patterns {
      if {[string match $pattern $name]} {
        set inside 1
        break
      }
    }
    if {$inside} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(SDFH|DFFH|ASYNC_DFFH)} $cell]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    # A flop that no edge of the clock reaches here (one behind a mux that case analysis
    # turns away) has no finite arrival and is no sink of this clock.
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} continue
    lappend arrivals [list $name [expr {($early + $late) / 2.0}]]
  }
  if {![llength $arrivals]} {
    say "  reference          $clock: no flop of the top's own, ideal edge"
    return [list -clock [get_clocks $clock]]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
  set best [lindex [lsort -real -index 0 [lmap entry $arrivals {
    list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0] }]] 0 1]
  say [format "  reference          %s: %d flops of the top's own, mean %.1f, %s" $clock \
    [llength $arrivals] $mean $best]
  return [list -clock [get_clocks $clock] -reference_pin [get_pins $best]]
}
set copies_patterns [lmap instance $copies { string cat $instance /* }]
rename ::source ::flat_source
proc ::source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl"} {
    proc ::at_mean_arrival {clock} { top_at_mean_arrival $clock }
  }
  return $result
}
stage "constraints"
read_constraints $top_sdc
rename ::source {}
rename ::flat_source ::source

# LANE CONSTRAINTS
# The lane's SDC is run once for each copy through the procedures below. Its clocks become the
# top's clocks that reach the copy's pins, its inner pins take the copy's path, and whatever
# names a lane port is left out, because those budgets are the top's paths when timed flat.
# Uncertainty, derates and propagation are level-wide and come from the top's SDC.
namespace eval ::lane_sdc {
  variable instance ""
  variable clocks {}
  variable counts {}
  variable applied {}

  proc is_port {args} {
    expr {[string first "lane_port:" $args] >= 0}
  }

  proc count {kind} {
    variable counts
    dict incr counts $kind
  }

  proc port_pins {objects} {
    variable instance
    set pins {}
    foreach object $objects {
      if {[regexp {^lane_port:(.*)$} $object -> pattern]} {
        lappend pins {*}[::get_pins $instance/$pattern]
      } else {
        lappend pins $object
      }
    }
    return $pins
  }

  proc readable {arguments} {
    set words {}
    foreach argument $arguments {
      set names {}
      foreach object [lrange $argument 0 1] {
        if {[catch {::get_property $object full_name} name]} {
          set name $object
        }
        lappend names $name
      }
      if {[llength $argument] > 2} {
        lappend names "and [expr {[llength $argument] - 2}] more"
      }
      lappend words [expr {[llength $names] > 1 ? "\{[join $names " "]\}" : [lindex $names 0]}]
    }
    join $words " "
  }

  proc get_ports {args} {
    set patterns [lsearch -all -inline -not -regexp $args {^-}]
    lmap pattern [concat {*}$patterns] { string cat lane_port: $pattern }
  }
  proc all_inputs {args} { list lane_port:* }
  proc all_outputs {args} { list lane_port:* }

  proc get_clocks {args} {
    variable clocks
    set names {}
    foreach pattern [concat {*}[lsearch -all -inline -not -regexp $args {^-}]] {
      set found [dict filter $clocks key $pattern]
      if {![dict size $found]} {
        error "lane clock $pattern is not defined in this mode"
      }
      lappend names {*}[dict values $found]
    }
    ::get_clocks $names
  }
  proc all_clocks {} {
    variable clocks
    ::get_clocks [dict values $clocks]
  }

  # Patterns count from the copy; objects are passed on as they are. A hierarchical search
  # runs over the whole design and keeps what lies inside the copy.
  proc scoped {command arguments} {
    variable instance
    if {"-of_objects" in $arguments} {
      return [::$command {*}$arguments]
    }
    if {"-hierarchical" in $arguments} {
      return [lmap object [::$command {*}$arguments] {
        if {![string match $instance/* [::get_full_name $object]]} continue
        set object
      }]
    }
    set words {}
    set patterns 0
    set value 0
    foreach word $arguments {
      if {$value} {
        lappend words $word
        set value 0
      } elseif {$word in {-filter -hsc}} {
        lappend words $word
        set value 1
      } elseif {[string match -* $word]} {
        lappend words $word
      } else {
        lappend words [lmap pattern $word { string cat $instance/ $pattern }]
        incr patterns
      }
    }
    if {!$patterns} {
      lappend words $instance/*
    }
    ::$command {*}$words
  }
  proc get_pins {args} { scoped get_pins $args }
  proc get_cells {args} { scoped get_cells $args }
  proc get_nets {args} { scoped get_nets $args }
  proc get_fanout {args} { ::get_fanout {*}[lmap word $args { port_pins $word }] }
  proc get_fanin {args} { ::get_fanin {*}[lmap word $args { port_pins $word }] }

  # A lane clock is the top clock defined on the port that drives the copy's clock pin,
  # through the top's buffers and inverters. The netlist is walked, so no timing is needed.
  proc create_clock {args} {
    variable clocks
    variable instance
    set name [lindex $args [expr {[lsearch $args -name] + 1}]]
    set pin [port_pins [lindex $args end]]
    set found {}
    for {set step 0} {$step < 50 && ![llength $found]} {incr step} {
      set net [::get_nets -quiet -of_objects $pin]
      set ports [::get_ports -quiet -of_objects $net]
      if {[llength $ports]} {
        set port [::get_full_name [lindex $ports 0]]
        foreach clock [::all_clocks] {
          if {$port in [lmap source [::get_property $clock sources] { ::get_full_name $source }]} {
            lappend found [::get_name $clock]
          }
        }
        break
      }
      set driver [::get_pins -quiet -of_objects $net -filter "direction == output"]
      set driver [lsearch -all -inline -not [lmap each $driver { expr {[::get_property $each is_hierarchical] ? "" : $each} }] ""]
      if {[llength $driver] != 1} break
      set cell [::get_cells -of_objects $driver]
      if {![::get_property $cell is_buffer] && ![::get_property $cell is_inverter]} break
      set pin [::get_pins -of_objects $cell -filter "direction == input"]
    }
    if {[llength $found] != 1} {
      error "lane clock $name at $instance is defined on no top port that drives it"
    }
    dict set clocks $name [lindex $found 0]
    count clocks
  }

  proc at_mean_arrival {clock} { list -clock [get_clocks $clock] }

  # The top's SDC has loaded the sign-off helper already.
  proc source {file} {
    if {[file tail $file] ne "sdc.tcl" || [info commands ::at_mean_arrival] eq ""} {
      error "lane SDC sources $file, which the flat run does not know"
    }
  }

  foreach command {set_driving_cell set_load set_input_delay set_output_delay} {
    proc $command {args} [string map [list COMMAND $command] {
      if {![is_port {*}$args]} {
        error "COMMAND on inner pins is not handled flat"
      }
      count ports
    }]
  }
  foreach command {set_clock_uncertainty set_timing_derate set_propagated_clock set_max_transition
                   set_max_fanout set_max_capacitance} {
    proc $command {args} { count top }
  }
  # Exceptions and case analysis wait until every copy has been read, because each one made
  # the next copy's get_fanout rebuild the timing graph.
  variable pending {}
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
                   set_clock_groups set_case_analysis} {
    proc $command {args} [string map [list COMMAND $command] {
      variable instance
      variable applied
      variable pending
      if {[is_port {*}$args]} {
        count ports
      } else {
        lappend pending [list ::COMMAND {*}$args]
        count applied
        dict lappend applied $instance "COMMAND [readable $args]"
      }
    }]
  }
  proc set_clock_latency {args} {
    error "set_clock_latency is for the lane before its tree, which a flat run never sees"
  }
}

set sdc_file [open $lane_sdc]
set lane_text [read $sdc_file]
close $sdc_file
foreach instance $copies {
  set ::lane_sdc::instance $instance
  set ::lane_sdc::clocks {}
  if {[catch {apply [list {} $lane_text ::lane_sdc]} message]} {
    fail "$lane_sdc on $instance: $message"
  }
  dict set lane_clocks $instance $::lane_sdc::clocks
}
foreach command $::lane_sdc::pending {
  {*}$command
}
set lane_counts $::lane_sdc::counts

if {$extra_sdc ne ""} {
  foreach file $extra_sdc {
    read_constraints $file
  }
}

# Development only: clocks of a level without a tree yet can be kept ideal.
set ideal {}
foreach name [setting IDEAL_CLOCKS] {
  if {[llength [get_clocks -quiet $name]]} {
    lappend ideal $name
  }
}
if {[llength $ideal]} {
  unset_propagated_clock [get_clocks $ideal]
  fail "clocks kept ideal for development: $ideal"
}

if {$load_only} {
  return
}

# HEADER
stage "header"
set copy_text "[llength $copies] copies, [lindex $copies 0] to [lindex $copies end]"
say "Flat timing of $top_level in $mode mode at $corner"
say ""
say "  top netlist      $::env(TOP_NETLIST)"
say "  lane netlist     $::env(LANE_NETLIST) ($copy_text)"
say "  top parasitics   $::env(TOP_SPEF) ($parasitics)"
say "  lane parasitics  $::env(LANE_SPEF) at each copy ($parasitics)"
say [format "  annotation       %d of %d drivers with loads unannotated (%.3f%%, bound %s%%)" \
  [llength $unannotated] $drivers $share $limit]
say "  constraints      $top_sdc"
say [format "  lane constraints %s on each copy: %d applied, %d port constraints left out, %d settings from the top" \
  $lane_sdc [expr {[dict exists $lane_counts applied] ? [dict get $lane_counts applied] / [llength $copies] : 0}] \
  [expr {[dict exists $lane_counts ports] ? [dict get $lane_counts ports] / [llength $copies] : 0}] \
  [expr {[dict exists $lane_counts top] ? [dict get $lane_counts top] / [llength $copies] : 0}]]
if {[dict exists $::lane_sdc::applied [lindex $copies 0]]} {
  foreach line [dict get $::lane_sdc::applied [lindex $copies 0]] {
    say "                   $line"
  }
}
if {$extra_sdc ne ""} {
  say "  added            $extra_sdc"
}
if {$ideal ne ""} {
  say "  ideal clocks     $ideal (development)"
}
foreach pin [lrange $unannotated 0 9] {
  say "  unannotated      $pin"
}

# PATH GROUPS
stage "path groups"
# The groups are those of report_checks: one per capture clock, and the groups of
# asynchronous checks and of set_max_delay.
set text [capture {report_checks -path_delay min_max -format end -group_path_count 1}]
set groups {}
foreach {- group} [regexp -all -inline -line {^\S+ group (.+)$} $text] {
  lappend groups [string trim $group]
}
set groups [lsort -unique $groups]

proc group_slack {group side} {
  set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set count 0
  foreach end [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $end slack]}]
    incr count
  }
  list $worst $total $count
}

proc ps {value} {
  if {$value eq ""} {
    return -
  }
  format %.2f $value
}

say ""
say "Path groups (ps)"
say [format "  %-14s %10s %12s %7s %10s %12s %7s" group "setup WNS" "setup TNS" fails "hold WNS" "hold TNS" fails]
set summary {max {} min {}}
foreach group $groups {
  set row {}
  foreach side {max min} {
    lassign [group_slack $group $side] worst total count
    lappend row [ps $worst] [ps $total] $count
    if {$count} {
      fail [format "%s %s: WNS %.2f ps, TNS %.2f ps, %d endpoints" $group \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $count]
    }
    if {$worst ne ""} {
      dict lappend summary $side [list $worst $total]
    }
  }
  say [format "  %-14s %10s %12s %7s %10s %12s %7s" $group {*}$row]
}
set totals {}
foreach side {max min} {
  set worst ""
  set total 0.0
  foreach pair [dict get $summary $side] {
    lassign $pair slack sum
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set total [expr {$total + $sum}]
  }
  lappend totals [ps $worst] [ps $total]
}

# LANE BOUNDARY
stage "lane boundary"
# Paths that cross a lane's edge, by the pins they pass.
proc lane_pins {patterns} {
  set pins {}
  foreach instance $::copies {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $instance/$pattern]
    }
  }
  return $pins
}

set crossings [list \
  "SerDes data to capture"  [list -from [get_ports -quiet lane_data_*]] \
  "lane words to receivers" [list -through [lane_pins {word_data* word_req}]] \
  "acknowledges to lanes"   [list -through [lane_pins word_ack]] \
  "ring into lanes"         [list -through [lane_pins ring_in*]] \
  "ring out of lanes"       [list -through [lane_pins ring_out*]] \
  "scan into lanes"         [list -through [lane_pins scan_in*]] \
  "scan out of lanes"       [list -through [lane_pins scan_out*]] \
  "resets into lanes"       [list -through [lane_pins {lane_rst_n ring_rst_n}]]]

proc worst_crossing {selection side} {
  if {![llength [lindex $selection 1]]} {
    return {}
  }
  set worst {}
  foreach end [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {![llength $worst]} {
    return {}
  }
  set count [llength [find_timing_paths {*}$selection -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]]
  linsert $worst 1 $count
}

say ""
say "Lane boundary (ps)"
say [format "  %-24s %-6s %10s %6s  %s" paths check WNS fails "worst path"]
set boundary {}
foreach {name selection} $crossings {
  set label $name
  foreach side {max min} check {setup hold} {
    set worst [worst_crossing $selection $side]
    if {[llength $worst]} {
      lassign $worst slack count start end
      say [format "  %-24s %-6s %10s %6d  %s -> %s" $label $check [ps $slack] $count $start $end]
      lappend boundary $name $side $selection
    } else {
      say [format "  %-24s %-6s %10s %6s  %s" $label $check - - "no timed path"]
    }
    set label ""
  }
}

# CLOCKS
stage "clocks"
# Arrivals are taken midway between early and late at the rising-edge registers' clock pins,
# from each clock's source pin, and scheduled pins are shown apart with their offsets. These
# are figures for the tree targets, which the verdict leaves to the clock conformance check.
set schedule {}
set table [open $::env(SCHEDULE)]
foreach line [split [read $table] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign [split $line \t] owner clock pattern offset
  if {$owner eq $lane_level} {
    foreach instance $copies {
      if {[dict exists $lane_clocks $instance $clock]} {
        lappend schedule [list [dict get $lane_clocks $instance $clock] $instance/$pattern $offset]
      }
    }
  } else {
    lappend schedule [list $clock $pattern $offset]
  }
}
close $table

# Midway between early and late; empty where no edge arrives, which the router gives as an
# empty value and OpenSTA as INF.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return ""
    }
  }
  expr {($early + $late) / 2}
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list [llength $values] $low $high [expr {$high - $low}] [expr {($high + $low) / 2}] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Specification's tree targets at SS: insertion and skew window, in ps.
set targets {lane_clk_* {595 100} core_clk {350 80}}

say ""
say "Clock arrival at register pins (ps)"
say [format "  %-12s %6s %8s %8s %8s %8s %8s  %s" clock sinks earliest latest window centre mean target]
foreach clock [lsort -dictionary [lmap clock [all_clocks] { get_name $clock }]] {
  if {$clock in $ideal} {
    say [format "  %-12s %6s  kept ideal" $clock -]
    continue
  }
  set scheduled {}
  foreach entry $schedule {
    lassign $entry owner pattern offset
    if {$owner eq $clock} {
      set pins [get_pins -quiet $pattern]
      if {![llength $pins]} {
        fail "scheduled pins $pattern of $clock match nothing"
      }
      lappend scheduled $pattern $offset $pins
    }
  }
  set skip {}
  foreach {pattern offset pins} $scheduled {
    foreach pin $pins {
      dict set skip [get_full_name $pin] 1
    }
  }
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $skip [get_full_name $pin]]} continue
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} continue
    set time [arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    say [format "  %-12s %6d" $clock 0]
    continue
  }
  lassign [spread $times] count low high window centre mean
  set target ""
  foreach {pattern goal} $targets {
    if {[string match $pattern $clock] && $corner ne "SS"} {
      set target "target at SS only"
    } elseif {[string match $pattern $clock]} {
      lassign $goal insertion skew
      set outside 0
      foreach time $times {
        if {abs($time - $insertion) > $skew / 2.0} {
          incr outside
        }
      }
      set target [format "%d +- %d, %d outside" $insertion [expr {$skew / 2}] $outside]
    }
  }
  say [format "  %-12s %6d %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $clock $count $low $high $window $centre $mean $target]

  # A scheduled group is held to its offset from the mean of the unscheduled sinks.
  foreach {pattern offset pins} $scheduled {
    if {![llength $pins]} continue
    set planned [expr {$mean + $offset}]
    set outside 0
    set group {}
    foreach pin $pins {
      set time [arrival $pin]
      if {$time eq ""} continue
      lappend group $time
      if {abs($time - $planned) > 20} {
        incr outside
      }
    }
    if {![llength $group]} continue
    lassign [spread $group] count low high window centre group_mean
    set target [format "%.1f +- 20, %d outside" $planned $outside]
    if {$corner ne "SS"} {
      set target [format "%+.1f from mean" [expr {$group_mean - $mean}]]
    }
    say [format "  %-12s %6d %8.1f %8.1f %8.1f %8.1f %8.1f  %s (%s, %+d at SS)" \
      "" $count $low $high $window $centre $group_mean $target $pattern $offset]
  }
}

# UNCONSTRAINED ENDPOINTS
stage "unconstrained endpoints"
# An endpoint untimed flat fails unless its own level leaves it untimed too.
set level_untimed {}
foreach name [list $top_level $lane_level] {
  set list [open $untimed_dir/$name.$mode.txt]
  dict set level_untimed $name [split [string trim [read $list]] \n]
  close $list
}
set untimed [untimed_endpoints]
set excused {}
foreach pin $untimed {
  set owner $top_level
  set name $pin
  foreach instance $copies {
    if {[string match $instance/* $pin]} {
      set owner $lane_level
      set name [string range $pin [string length $instance/] end]
    }
  }
  if {$name in [dict get $level_untimed $owner]} {
    lappend excused $pin
  } else {
    fail "unconstrained endpoint $pin, which $owner times alone"
  }
}
say ""
say "Unconstrained endpoints: [llength $untimed], of which [llength $excused] are untimed at their own level too"
foreach pin $untimed {
  say "  $pin[expr {$pin in $excused ? " (untimed at its level)" : ""}]"
}

# WORST PATHS
stage "worst paths"
set paths [open $out/paths.txt w]
foreach side {max min} {
  foreach group $groups {
    puts $paths [capture [list report_checks -path_group [list $group] -path_delay $side -group_path_count 1 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 2]]
  }
  foreach {name check selection} $boundary {
    if {$check ne $side} continue
    puts $paths "Lane boundary: $name ($side)"
    puts $paths [capture [list report_checks {*}$selection -path_delay $side -group_path_count 1 \
      -format full_clock_expanded -digits 2]]
  }
}
close $paths

foreach side {max min} {
  say ""
  say "Worst [expr {$side eq "max" ? "setup" : "hold"}] endpoints (ps)"
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 9] {
    set clock [get_property $end endpoint_clock]
    say [format "  %10.2f  %s -> %s (%s)" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] [expr {$clock eq "" ? "no clock" : [get_name $clock]}]]
  }
}

# ROW
stage "done"
set row [open $out/row.txt w]
puts $row [format "%-6s %-6s %10s %12s %10s %12s %6d %7.3f%%" $mode $corner {*}$totals [llength $untimed] $share]
close $row
say ""
finish

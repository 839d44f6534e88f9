# Release settings and helpers shared by the layout and timing sessions

set view_root [file normalize [file join [file dirname [info script]] .. ..]]

proc read_settings {path} {
  set settings [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} { continue }
    dict lappend settings [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  return $settings
}

proc setting {settings key} {
  if {![dict exists $settings $key]} {
    error "settings: no \"$key\" line"
  }
  return [lindex [dict get $settings $key] 0]
}

proc repo_path {path} {
  if {[file pathtype $path] eq "absolute"} { return $path }
  return [file join $::view_root $path]
}

proc views_dir {settings} {
  return [repo_path [lindex [setting $settings views] 0]]
}

proc expand_names {names} {
  set out {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base low high]} {
      for {set i $low} {$i <= $high} {incr i} { lappend out "$base\[$i\]" }
    } else {
      lappend out $name
    }
  }
  return $out
}

# The kit libraries that the SDC view names for SS, taken at the corner asked for
proc kit_libraries {views corner} {
  set handle [open $views/conchos_pcd_func.sdc]
  set files {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^# libraries: (.*)$} $line -> names]} {
      foreach name [split $names ,] {
        set name [string trim $name]
        regsub {_SS_} $name "_${corner}_" name
        set found [glob -nocomplain $::env(TRIAL_KIT_LIB)/$name $::env(TRIAL_KIT_LIB)/NLDM/$name]
        if {[llength $found] != 1} { error "kit library $name not found in $::env(TRIAL_KIT_LIB)" }
        lappend files [lindex $found 0]
      }
      break
    }
  }
  close $handle
  if {$files eq ""} { error "$views/conchos_pcd_func.sdc names no libraries" }
  return $files
}

# One line a port with its direction, arrivals, required times and slacks. A figure that the
# timer cannot give is written as NA.
proc write_port_record {path header extra} {
  set out [open $path w]
  puts $out $header
  foreach line $extra { puts $out $line }
  foreach object [get_ports *] {
    set fields [list port [get_full_name $object] direction [get_property $object direction]]
    foreach key {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                 required_max_rise required_max_fall required_min_rise required_min_fall
                 slack_max slack_min} {
      if {[catch {get_property $object $key} value]} { set value NA }
      lappend fields $key $value
    }
    puts $out [join $fields]
  }
  puts $out "end"
  close $out
}

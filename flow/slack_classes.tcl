# ============================================================================
# slack_classes.tcl: setup slack of every endpoint, by path class
# ============================================================================

# Each endpoint's worst path falls into the first class that matches:
#
#   port       from an input port or to an output port
#   enable     into a clock gate's enable (broadcast: from u_sequencer)
#   ram_read   from a RAM's clock pin
#   reciprocal into u_reciprocal
#   max_loop   into a lane's running maximum (u_scan)
#   fma        into a lane's FMA
#   other      the rest, by the unit of its end
proc path_class {start end} {
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return port
  }
  set start_name [get_full_name $start]
  set end_name   [get_full_name $end]
  if {[string match */u_icg/ENA $end_name]} {
    if {[string match u_sequencer/* $start_name]} {
      return enable_broadcast
    }
    return enable_other
  }
  set start_master [get_property [$start instance] ref_name]
  if {[string match fake* $start_master]} {
    return ram_read
  }
  if {[string match u_reciprocal/* $end_name]} {
    return reciprocal
  }
  if {[string match */u_scan/* $end_name]} {
    return max_loop
  }
  if {[string match */u_fma/* $end_name]} {
    return fma
  }
  return other
}

# Writes STAGE.classes.rpt: per class the endpoints, those with negative
# slack, the worst slack and the total negative slack, then the worst
# paths of each class with their depth in cells.
proc report_slack_classes {stage {shown 4}} {
  global flow_dir
  set classes {port enable_broadcast enable_other ram_read reciprocal max_loop fma other}
  foreach class $classes {
    dict set count $class 0
    dict set failing $class 0
    dict set worst $class ""
    dict set total $class 0.0
    dict set paths $class {}
  }

  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set class [path_class $start $end]
    dict incr count $class
    if {$slack < 0} {
      dict incr failing $class
      dict set total $class [expr {[dict get $total $class] + $slack}]
    }
    if {[dict get $worst $class] eq ""} {
      dict set worst $class $slack
    }
    if {[llength [dict get $paths $class]] < $shown} {
      set depth 0
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
          incr depth
        }
      }
      dict lappend paths $class [format "  %8.1f %4d  %s -> %s" $slack $depth \
        [get_full_name $start] [get_full_name $end]]
    }
  }

  set stream [open $flow_dir/reports/$stage.classes.rpt w]
  puts $stream [format "%-17s %9s %9s %10s %12s" class endpoints negative "worst ps" "total ps"]
  foreach class $classes {
    set value [dict get $worst $class]
    puts $stream [format "%-17s %9d %9d %10s %12.1f" $class [dict get $count $class] \
      [dict get $failing $class] [expr {$value eq "" ? "-" : [format %.1f $value]}] [dict get $total $class]]
  }
  foreach class $classes {
    puts $stream "\n$class (slack ps, cells, start -> end)"
    puts $stream [join [dict get $paths $class] \n]
  }
  close $stream
  puts "classes: $flow_dir/reports/$stage.classes.rpt"
}

# ============================================================================
# check_liberty.tcl: the block's Liberty views against flat timing
# ============================================================================
#
# Run by OpenSTA from the project's root:
#   sta -no_init -no_splash -exit scripts/check_liberty.tcl
#
# Settings (environment):
#   CHECK_NETLIST   netlist of the routed block      default build/flow/final.v
#   CHECK_SPEF      its parasitics                   default build/flow/final.spef
#   CHECK_VIEWS     folder of aoraki_lu_CORNER.lib   default build/views
#   CHECK_LIB_SS, CHECK_LIB_TT, CHECK_LIB_FF   one corner's Liberty file in
#                   place of CHECK_VIEWS/aoraki_lu_CORNER.lib
#   CHECK_CORNERS   corners to compare               default "SS TT FF"
#   CHECK_THREADS   threads of each corner session   default 2
#   CHECK_WORK      folder for the corner sessions' logs and results
#                                                    default build/checks/liberty
#   CHECK_RST       optional: an RST include with the figures of the run
#   CHECK_RUN       the name of the run, written into the include
#
# Each corner is timed in a session of its own (a child sta process), which
# reads the kit's Liberty of that corner, the RAMs' typical views, the
# netlist and the SPEF. The clock core_clk is propagated from the port clk,
# scan_en is held at 0 (mode func, as flow/views.sdc), and every other input
# gets an input delay of 0 and every output an output delay of 0 against
# core_clk. There is no driving cell, input slew, derate or uncertainty:
# the conditions under which the timing model holds its arcs.
#
# Compared, for each port:
#   inputs   setup requirement = period - worst setup slack of the paths
#            from the port, and hold requirement = - worst hold slack, for a
#            rising and a falling input, against the Liberty's setup_rising
#            and hold_rising constraints (rise_constraint, fall_constraint);
#            at every corner.
#   outputs  clock-to-output, the arrival at the port from the clock edge at
#            clk, against the Liberty's rising_edge arc (cell_rise,
#            cell_fall) at each load of its table, with that load on every
#            output: the latest arrival at SS and TT, the earliest at FF,
#            the view for hold. OpenSTA times a set_load that follows
#            read_spef with the parasitics reduced for the earlier load, so
#            the SPEF is read again after each load.
# A port with arcs on one side and none on the other fails; scan_en, held
# constant, has none on either side.
#
# Tolerance: 2 ps on every compared figure. The model and the flat run use
# the same timer, netlist and parasitics, so a model that is true to the
# layout agrees to the rounding of its figures; a larger difference comes
# from the model (a wrong corner, a driver counted into the arcs, a wire
# delay left out, an edited figure). 2 ps is a fifth of the 10 ps hold
# uncertainty of constraints/func.sdc, so a model within it leaves most of
# the margin that the uncertainty keeps.
#
# Reported for information: the model's clock tree arcs on clk against the
# earliest and latest clock arrival at the flip-flops and the RAM clock
# pins; the clock arrival at the port flip-flops (those that the inputs
# reach and those that drive the outputs); the output slews against the
# Liberty's transition tables; the clock-to-output at 10 fF, the budgets'
# load, latest and earliest; and, with BUFx4_ASAP7_75t_R (the budgets'
# driver) on each input and then on clk, the setup and hold requirements
# and the clock arrivals with the driver's own delay taken out, which
# differ from the model's by the effect of the driver's slew.
#
# The check fails when a file is missing, a Liberty line cannot be read, a
# corner session ends with an error, or nothing was compared.

set tolerance 2.0
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fmt {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.2f $value]
}

# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
# Reads the one-cell library that write_timing_model gives, line by line.
# Returns a dict: units, cell, pins {NAME {direction D arcs {{related TYPE
# tables {TABLE {index VALUES values VALUES}}} ...}}}. Any line of another
# form stops the check.
proc read_model {path} {
  set stream [open $path r]
  set lines [split [read $stream] \n]
  close $stream
  set stack {}
  set templates {}
  set pins {}
  set units {}
  set cell ""
  set number 0
  set in_comment 0
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {$in_comment} {
      if {[string first "*/" $text] >= 0} {
        set in_comment 0
      }
      continue
    }
    if {$text eq ""} {
      continue
    }
    if {[string match "/\\**" $text]} {
      if {[string first "*/" $text] < 0} {
        set in_comment 1
      }
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{$} $text -> group argument]} {
      # A group opens
      lappend stack [list $group $argument]
      switch -- $group {
        cell {
          set cell $argument
        }
        pin {
          set pin $argument
          set direction ""
          if {[llength $stack] >= 2 && [lindex $stack end-1 0] eq "bus"} {
            set direction $bus_direction
          }
          dict set pins $pin direction $direction
          dict set pins $pin arcs {}
        }
        bus {
          set bus_direction ""
        }
        timing {
          set arc [dict create related "" type "" tables {}]
        }
      }
      if {$group in {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}} {
        set table [dict create name $group template $argument index {} values {}]
      }
      continue
    }
    if {[regexp {^\}\s*;?$} $text]} {
      # A group closes
      if {![llength $stack]} {
        error "$path line $number: '\}' without an open group"
      }
      lassign [lindex $stack end] group argument
      set stack [lrange $stack 0 end-1]
      if {[info exists table] && $group eq [dict get $table name]} {
        if {![llength [dict get $table index]] && [dict exists $templates [dict get $table template]]} {
          dict set table index [dict get $templates [dict get $table template]]
        }
        if {[llength [dict get $table values]] != max(1, [llength [dict get $table index]])} {
          error "$path line $number: table $group of [dict get $arc related] [dict get $arc type] has [llength [dict get $table values]] values for [llength [dict get $table index]] loads"
        }
        dict set arc tables $group [dict create index [dict get $table index] values [dict get $table values]]
        unset table
      } elseif {$group eq "timing"} {
        set arcs [dict get $pins $pin arcs]
        lappend arcs $arc
        dict set pins $pin arcs $arcs
      }
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $text -> name argument]} {
      # A complex attribute
      if {$name in {index_1 values}} {
        set numbers {}
        foreach item [split [string map {\" ""} $argument] ,] {
          set item [string trim $item]
          if {![string is double -strict $item]} {
            error "$path line $number: '$item' is no number"
          }
          lappend numbers $item
        }
        if {[info exists table]} {
          dict set table [expr {$name eq "index_1" ? "index" : "values"}] $numbers
        } elseif {[lindex $stack end 0] eq "lu_table_template" && $name eq "index_1"} {
          dict set templates [lindex $stack end 1] $numbers
        } elseif {$name eq "values"} {
          error "$path line $number: values outside a table"
        }
      } elseif {$name in {index_2 index_3}} {
        error "$path line $number: a table of more than one dimension, which this check does not read"
      } elseif {$name eq "capacitive_load_unit"} {
        dict set units capacitive_load_unit $argument
      }
      continue
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;?$} $text -> name value]} {
      # A simple attribute
      set value [string trim $value]
      set where [lindex $stack end 0]
      switch -- $name {
        time_unit {
          dict set units $name $value
        }
        direction {
          if {$where eq "pin"} {
            dict set pins $pin direction $value
          } elseif {$where eq "bus"} {
            set bus_direction $value
          }
        }
        related_pin {
          dict set arc related $value
        }
        timing_type {
          dict set arc type $value
        }
      }
      continue
    }
    error "$path line $number: cannot read '$text'"
  }
  if {[llength $stack]} {
    error "$path: [llength $stack] groups not closed at the end of the file"
  }
  if {$cell eq ""} {
    error "$path: no cell"
  }
  return [dict create units $units cell $cell pins $pins]
}

# The tables of a pin's arc of one type, or an empty dict
proc model_tables {model pin type} {
  if {![dict exists $model pins $pin]} {
    return {}
  }
  foreach arc [dict get $model pins $pin arcs] {
    if {[dict get $arc type] eq $type} {
      return [dict get $arc tables]
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# One corner (child session)
# ----------------------------------------------------------------------------
proc read_corner_libraries {corner} {
  global platform
  set read {}
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # A link to another file of the same group counts once
      set files {}
      foreach file [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] {
        if {[file type $file] eq "link"} {
          set file [file join [file dirname $file] [file readlink $file]]
        }
        lappend files $file
      }
      set files [lsort -unique $files]
      if {[llength $files] != 1} {
        error "[llength $files] Liberty files for ${group}_${flavour}_${corner}"
      }
      read_liberty [lindex $files 0]
      lappend read [file tail [lindex $files 0]]
    }
  }
  # The RAMs have a typical view only, used at every corner
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  return $read
}

# Arrivals at the input pins that a port's net drives:
# {PIN {max {rise R fall F} min {rise R fall F}}}
proc first_load_arrivals {port} {
  # The net of a port carries the port's name in the flow's netlists
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    error "no net named as port [get_full_name $port]"
  }
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set found [get_full_name $pin] $side $edge [figure_or_empty [get_property $pin arrival_${side}_$edge]]
      }
    }
  }
  return $found
}

# The driver's delay: the smallest change of arrival over the net's loads,
# {max {rise D fall D} min {rise D fall D}}, empty where not timed
proc driver_delays {before after} {
  set delays {}
  foreach side {max min} {
    foreach edge {rise fall} {
      set delay ""
      dict for {pin sides} $after {
        if {![dict exists $before $pin]} {
          continue
        }
        set old [dict get $before $pin $side $edge]
        set new [dict get $sides $side $edge]
        if {$old ne "" && $new ne ""} {
          set change [expr {$new - $old}]
          set delay [expr {$delay eq "" ? $change : min($delay, $change)}]
        }
      }
      dict set delays $side $edge $delay
    }
  }
  return $delays
}

# Whether a setup (max) or hold (min) path starts at an input port
proc has_paths {port kind} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  return [expr {[llength [find_timing_paths -from $port -path_delay $delay]] > 0}]
}

# Earliest early arrival, latest late arrival and mean midpoint of {min max} pairs
proc spread {pairs} {
  if {![llength $pairs]} {
    return {"" "" ""}
  }
  set earliest ""
  set latest ""
  set sum 0.0
  foreach pair $pairs {
    lassign $pair min max
    set earliest [expr {$earliest eq "" ? $min : min($earliest, $min)}]
    set latest [expr {$latest eq "" ? $max : max($latest, $max)}]
    set sum [expr {$sum + ($min + $max) / 2.0}]
  }
  return [list $earliest $latest [expr {$sum / [llength $pairs]}]]
}

proc figure_or_empty {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc measure_corner {corner lib netlist spef out} {
  set period [expr {double($::env(CORE_PERIOD_PS))}]
  set late [expr {$corner eq "FF" ? 0 : 1}]
  set model [read_model $lib]
  if {[dict get $model cell] ne "aoraki_lu"} {
    error "$lib holds cell [dict get $model cell], not aoraki_lu"
  }
  if {[dict get $model units time_unit] ne "1ps"} {
    error "$lib: time unit [dict get $model units time_unit], not 1ps"
  }
  if {[string map {" " ""} [dict get $model units capacitive_load_unit]] ne "1,fF"} {
    error "$lib: load unit [dict get $model units capacitive_load_unit], not 1 fF"
  }

  set libraries [read_corner_libraries $corner]
  read_verilog $netlist
  link_design aoraki_lu
  read_spef $spef
  puts "corner $corner: [join $libraries { }], RAMs typical"
  puts "model  $lib"
  puts "flat   $netlist with $spef"

  create_clock -name core_clk -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
  set_output_delay 0 -clock core_clk [all_outputs]

  set rows {}
  set compared 0

  # Ports on both sides
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [sta::port_direction $port]
  }
  dict for {name fields} [dict get $model pins] {
    if {![dict exists $ports $name] && [llength [dict get $fields arcs]]} {
      lappend rows [list missing $name "" "" "" "Liberty pin with arcs is no port of the netlist"]
    }
  }

  # Inputs: setup and hold requirements
  set zero_slew [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set flat [dict create]
    dict set flat setup rise_constraint [figure_or_empty [get_property $pin slack_max_rise]]
    dict set flat setup fall_constraint [figure_or_empty [get_property $pin slack_max_fall]]
    dict set flat hold rise_constraint [figure_or_empty [get_property $pin slack_min_rise]]
    dict set flat hold fall_constraint [figure_or_empty [get_property $pin slack_min_fall]]
    foreach kind {setup hold} type {setup_rising hold_rising} {
      set tables [model_tables $model $name $type]
      foreach edge {rise_constraint fall_constraint} {
        set slack [dict get $flat $kind $edge]
        if {$slack eq ""} {
          set value ""
        } elseif {$kind eq "setup"} {
          set value [expr {$period - $slack}]
        } else {
          set value [expr {-$slack}]
        }
        set modelled ""
        if {[dict exists $tables $edge]} {
          set modelled [lindex [dict get $tables $edge values] 0]
        }
        # A port held constant (scan_en) reads a slack of 0 without a
        # path: where the model has no arc, the flat side needs a path
        if {$modelled eq "" && $value ne "" && ![has_paths $port $kind]} {
          set value ""
        }
        if {$value eq "" && $modelled eq ""} {
          continue
        }
        if {$value eq "" || $modelled eq ""} {
          lappend rows [list missing $name $kind $edge "" "flat [fmt $value], model [fmt $modelled]"]
          continue
        }
        incr compared
        dict set zero_slew $name $kind $edge $value
        lappend rows [list $kind $name [string map {_constraint ""} $edge] "" $value $modelled]
      }
    }
  }

  # Outputs: clock to output at each load of the model's tables
  set loads {}
  foreach port [all_outputs] {
    set tables [model_tables $model [get_full_name $port] rising_edge]
    foreach table {cell_rise cell_fall} {
      if {[dict exists $tables $table]} {
        lappend loads {*}[dict get $tables $table index]
      }
    }
  }
  set loads [lsort -real -unique $loads]
  # The load of the port budgets (constraints/func.sdc), for the figures
  set figure_load 10.0
  set side [expr {$late ? "max" : "min"}]
  set slews {}
  foreach load [lsort -real -unique [concat $loads $figure_load]] {
    # A set_load after read_spef is timed with the parasitics reduced for
    # the earlier load until the SPEF is read again
    set_load $load [all_outputs]
    read_spef $spef
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set pin [sta::get_port_pin $port]
      set tables [model_tables $model $name rising_edge]
      foreach edge {rise fall} table {cell_rise cell_fall} slew_table {rise_transition fall_transition} {
        set value [figure_or_empty [get_property $pin arrival_${side}_$edge]]
        if {$load == $figure_load} {
          # The figures at the budgets' load: latest and earliest arrival,
          # and the slew of the view's side
          set latest [figure_or_empty [get_property $pin arrival_max_$edge]]
          set earliest [figure_or_empty [get_property $pin arrival_min_$edge]]
          if {$latest ne "" && $earliest ne ""} {
            lappend rows [list figure $name $edge $load $latest $earliest]
            lappend rows [list output_slew $name $edge $load [figure_or_empty [get_property $pin slew_${side}_$edge]] ""]
          }
          continue
        }
        set modelled ""
        if {[dict exists $tables $table]} {
          set position [lsearch -real [dict get $tables $table index] $load]
          if {$position >= 0} {
            set modelled [lindex [dict get $tables $table values] $position]
          }
        }
        if {$value eq "" && $modelled eq ""} {
          continue
        }
        if {$value eq "" || $modelled eq ""} {
          lappend rows [list missing $name output $edge $load "flat [fmt $value], model [fmt $modelled]"]
          continue
        }
        incr compared
        lappend rows [list output $name $edge $load $value $modelled]
        # Output slew, for information
        if {[dict exists $tables $slew_table]} {
          set slew [figure_or_empty [get_property $pin slew_${side}_$edge]]
          set position [lsearch -real [dict get $tables $slew_table index] $load]
          if {$slew ne "" && $position >= 0} {
            lappend rows [list slew $name $edge $load $slew [lindex [dict get $tables $slew_table values] $position]]
          }
        }
      }
    }
  }

  # Clock: the model's tree arcs and the arrivals at the registers
  set tree [dict create]
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set tables [model_tables $model clk $type]
    if {[dict exists $tables cell_rise]} {
      dict set tree $type [lindex [dict get $tables cell_rise values] 0]
    }
  }
  # Flip-flops apart from the RAMs' clock pins; the mean is that of each
  # flip-flop's early and late arrival, midway
  set clock_of {}
  set flops {}
  set rams {}
  foreach pin [all_registers -clock_pins] {
    set min [figure_or_empty [get_property $pin arrival_min_rise]]
    set max [figure_or_empty [get_property $pin arrival_max_rise]]
    if {$min eq "" || $max eq ""} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      lappend rams [list $min $max]
    } else {
      dict set clock_of [get_full_name $cell] [list $min $max]
      lappend flops [list $min $max]
    }
  }
  if {![llength $flops]} {
    error "no flip-flop has a clock arrival"
  }
  lassign [spread $flops] earliest latest mean
  lassign [spread $rams] ram_earliest ram_latest

  # Port registers: the flip-flops that the inputs reach and those that
  # drive the outputs, with the largest distance of an arrival from the mean
  set port_cells {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {![sta::Pin_is_top_level_port $pin]} {
      lappend port_cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![sta::Pin_is_top_level_port $pin]} {
      lappend port_cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set port_flops {}
  foreach cell [lsort -unique $port_cells] {
    if {[dict exists $clock_of $cell]} {
      lappend port_flops [dict get $clock_of $cell]
    }
  }
  lassign [spread $port_flops] port_earliest port_latest
  set offset ""
  if {[llength $port_flops]} {
    set offset [expr {max($mean - $port_earliest, $port_latest - $mean)}]
  }
  set clock [dict create earliest $earliest latest $latest mean $mean flops [llength $flops] \
    ram_earliest $ram_earliest ram_latest $ram_latest rams [llength $rams] \
    port_earliest $port_earliest port_latest $port_latest port_registers [llength $port_flops] port_offset $offset \
    model_min [expr {[dict exists $tree min_clock_tree_path] ? [dict get $tree min_clock_tree_path] : ""}] \
    model_max [expr {[dict exists $tree max_clock_tree_path] ? [dict get $tree max_clock_tree_path] : ""}]]

  # For information: the budgets' driver on each input. OpenSTA puts the
  # driver's delay between the port and the loads of its net, so the
  # driver's delay is the change of the arrival at the net's loads, and
  # the requirement at the port less that delay differs from the model's
  # by the effect of the driver's slew alone.
  set driver BUFx4_ASAP7_75t_R
  set load_arrivals [dict create]
  foreach port [concat [all_inputs -no_clocks] [get_ports clk]] {
    dict set load_arrivals [get_full_name $port] [first_load_arrivals $port]
  }
  set_load $figure_load [all_outputs]
  set_driving_cell -lib_cell $driver -pin Y [all_inputs -no_clocks]
  read_spef $spef
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set input_delays {}
  dict for {name kinds} $zero_slew {
    set port [get_ports $name]
    set pin [sta::get_port_pin $port]
    set delays [driver_delays [dict get $load_arrivals $name] [first_load_arrivals $port]]
    dict for {kind edges} $kinds {
      dict for {edge value} $edges {
        set transition [string map {_constraint ""} $edge]
        set bound [expr {$kind eq "setup" ? "max" : "min"}]
        set delay [dict get $delays $bound $transition]
        set slack [figure_or_empty [get_property $pin slack_${bound}_$transition]]
        set arrival [figure_or_empty [get_property $pin arrival_${bound}_$transition]]
        if {$slack eq "" || $arrival eq "" || $delay eq ""} {
          continue
        }
        lappend input_delays $delay
        # The driver's delay raises the setup requirement at the port and
        # lowers the hold requirement; it is taken back out of both
        if {$kind eq "setup"} {
          set driven [expr {$period - ($slack + $arrival) - $delay}]
        } else {
          set driven [expr {$arrival - $slack + $delay}]
        }
        lappend rows [list driver_$kind $name $transition "" $driven $value]
      }
    }
  }

  # For information: the budgets' driver on clk. Arrivals at the
  # flip-flops less the driver's delay differ from those with no driver by
  # the effect of the driver's slew on the clock tree.
  set_driving_cell -lib_cell $driver -pin Y [get_ports clk]
  read_spef $spef
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set clock_delay [dict get [driver_delays [dict get $load_arrivals clk] [first_load_arrivals [get_ports clk]]] max rise]
  set driven {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      continue
    }
    set min [figure_or_empty [get_property $pin arrival_min_rise]]
    set max [figure_or_empty [get_property $pin arrival_max_rise]]
    if {$min ne "" && $max ne ""} {
      lappend driven [list [expr {$min - $clock_delay}] [expr {$max - $clock_delay}]]
    }
  }
  lassign [spread $driven] driven_earliest driven_latest driven_mean
  lassign [spread [lmap delay $input_delays {list $delay $delay}]] input_delay_low input_delay_high
  dict set clock driver $driver
  dict set clock driver_delay $clock_delay
  dict set clock input_driver_delay [list $input_delay_low $input_delay_high]
  dict set clock driven_earliest $driven_earliest
  dict set clock driven_latest $driven_latest
  dict set clock driven_mean $driven_mean

  set stream [open $out w]
  puts $stream [list corner $corner lib $lib compared $compared rows $rows clock $clock]
  close $stream
  puts "corner $corner: $compared figures compared, results in $out"
}

# ----------------------------------------------------------------------------
# Summary (parent)
# ----------------------------------------------------------------------------
# Port class: the port's name without its bit index
proc port_class {name} {
  regsub {\[\d+\]$} $name {[*]} class
  return $class
}

# Kinds of rows: setup, hold and output are compared and bound by the
# tolerance; slew, driver_setup and driver_hold are reported for
# information; figure and output_slew feed the tables of the run.
set checked_kinds {setup hold output}
set info_kinds {slew driver_setup driver_hold}

# Per corner: {KIND CLASS} -> worst row by |model - flat|
proc worst_rows {result} {
  global checked_kinds info_kinds
  set worst {}
  set ports {}
  foreach row [dict get $result rows] {
    lassign $row kind name edge load value modelled
    if {$kind ni $checked_kinds && $kind ni $info_kinds} {
      continue
    }
    set key [list $kind [port_class $name]]
    set difference [expr {$modelled - $value}]
    dict set ports $key $name 1
    if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $difference $name $edge $load $value $modelled]
    }
  }
  dict for {key entry} $worst {
    dict set worst $key [linsert $entry end [dict size [dict get $ports $key]]]
  }
  return $worst
}

# The largest spread of one output's latest and earliest clock-to-output
# at the budgets' load: {ps port edge}
proc output_spread {result} {
  set found {0 "" ""}
  foreach row [dict get $result rows] {
    lassign $row kind name edge load latest earliest
    if {$kind eq "figure" && $latest - $earliest > [lindex $found 0]} {
      set found [list [expr {$latest - $earliest}] $name $edge]
    }
  }
  return $found
}

proc summarise {results} {
  global tolerance checked_kinds
  set failures {}
  set lines {}
  foreach result $results {
    set corner [dict get $result corner]
    foreach row [dict get $result rows] {
      lassign $row kind name edge load value modelled
      if {$kind eq "missing"} {
        lappend failures "$corner $name $edge $load: $modelled"
      } elseif {$kind in $checked_kinds && abs($modelled - $value) > $tolerance} {
        lappend failures [format "%s %-8s %-22s %-4s %s model %.2f ps, flat %.2f ps, difference %+.2f ps" \
          $corner $kind $name $edge [expr {$load eq "" ? "" : "at $load fF"}] $modelled $value [expr {$modelled - $value}]]
      }
    }
    set worst [worst_rows $result]
    lappend lines "" "corner $corner ([dict get $result compared] figures compared; model [dict get $result lib])"
    lappend lines [format "  %-12s %-20s %5s  %9s  %-36s %s" check "port class" ports "worst" "at" "model / flat (ps)"]
    foreach key [lsort [dict keys $worst]] {
      lassign $key kind class
      lassign [dict get $worst $key] difference name edge load value modelled ports
      set where "$name $edge"
      if {$load ne ""} {
        append where " $load fF"
      }
      set mark [expr {$kind ni $checked_kinds ? "(info)" : (abs($difference) > $tolerance ? "FAIL" : "")}]
      lappend lines [format "  %-12s %-20s %5d  %+8.2f   %-36s %.2f / %.2f %s" $kind $class $ports $difference $where $modelled $value $mark]
    }
    set clock [dict get $result clock]
    lappend lines [format "  clock        model clk arcs: min_clock_tree_path %s ps, max_clock_tree_path %s ps (rise)" \
      [fmt [dict get $clock model_min]] [fmt [dict get $clock model_max]]]
    lappend lines [format "  clock        %d flip-flops: earliest %s ps, latest %s ps, mean %s ps; %d RAM clock pins %s to %s ps (info)" \
      [dict get $clock flops] [fmt [dict get $clock earliest]] [fmt [dict get $clock latest]] [fmt [dict get $clock mean]] \
      [dict get $clock rams] [fmt [dict get $clock ram_earliest]] [fmt [dict get $clock ram_latest]]]
    lappend lines [format "  clock        %d port flip-flops: earliest %s ps, latest %s ps, at most %s ps from the mean (info)" \
      [dict get $clock port_registers] [fmt [dict get $clock port_earliest]] [fmt [dict get $clock port_latest]] \
      [fmt [dict get $clock port_offset]]]
    lassign [dict get $clock input_driver_delay] low high
    lappend lines [format "  clock        %s on clk: its delay %s ps, then earliest %s ps, latest %s ps, mean %s ps (info)" \
      [dict get $clock driver] [fmt [dict get $clock driver_delay]] [fmt [dict get $clock driven_earliest]] \
      [fmt [dict get $clock driven_latest]] [fmt [dict get $clock driven_mean]]]
    lappend lines [format "  inputs       %s on each input: its delay %s to %s ps, left out of the driver_ rows (info)" \
      [dict get $clock driver] [fmt $low] [fmt $high]]
    lassign [output_spread $result] gap name edge
    lappend lines [format "  output       latest minus earliest clock-to-output of one port at 10 fF: at most %s ps (%s %s) (info)" [fmt $gap] $name $edge]
  }
  return [list $lines $failures]
}

# RST include with the figures of the run
proc write_rst {path results run} {
  global tolerance
  set stream [open $path w]
  puts $stream ".. Generated by scripts/check_liberty.tcl; do not edit. Run it again after a new layout."
  puts $stream ""
  puts $stream "Figures of $run: flat timing of the final netlist with its SPEF, one corner a session, the"
  puts $stream "clock propagated from ``clk``, mode func, no derates and no uncertainty. Times in ps from the"
  puts $stream "clock edge at ``clk``; with no driver, the ports switch with no slew, as in the timing models."
  puts $stream ""

  set head {Corner {Flip-flops, earliest} {Flip-flops, latest} {Flip-flops, mean} {Port flip-flops} {Port flip-flops, from the mean} {RAM clock pins} {Model clk arcs, min / max}}
  set table {}
  foreach result $results {
    set clock [dict get $result clock]
    lappend table [list [dict get $result corner] [fmt [dict get $clock earliest]] [fmt [dict get $clock latest]] \
      [fmt [dict get $clock mean]] "[fmt [dict get $clock port_earliest]] to [fmt [dict get $clock port_latest]]" \
      "at most [fmt [dict get $clock port_offset]]" "[fmt [dict get $clock ram_earliest]] to [fmt [dict get $clock ram_latest]]" \
      "[fmt [dict get $clock model_min]] / [fmt [dict get $clock model_max]]"]
  }
  puts $stream ".. table:: Clock arrival at the registers, early to late, with no driver on ``clk``"
  puts $stream ""
  puts $stream [rst_table $head $table]
  puts $stream ""

  set head {Corner {Driver's delay on clk} {Flip-flops after it, earliest} {Latest} {Mean} {Driver's delay on the inputs}}
  set table {}
  foreach result $results {
    set clock [dict get $result clock]
    lassign [dict get $clock input_driver_delay] low high
    lappend table [list [dict get $result corner] [fmt [dict get $clock driver_delay]] \
      [fmt [dict get $clock driven_earliest]] [fmt [dict get $clock driven_latest]] [fmt [dict get $clock driven_mean]] \
      "[fmt $low] to [fmt $high]"]
  }
  puts $stream ".. table:: With the port budgets' driver, BUFx4_ASAP7_75t_R, on ``clk`` and on each input"
  puts $stream ""
  puts $stream [rst_table $head $table]
  puts $stream ""

  set head {Corner Ports {Setup requirement} {Hold requirement} {Clock to output at 10 fF} {Output slew at 10 fF}}
  set table {}
  foreach result $results {
    set ranges {}
    foreach row [dict get $result rows] {
      lassign $row kind name edge load value other
      set class [port_class $name]
      switch -- $kind {
        setup - hold { set pairs [list $kind $value] }
        figure { set pairs [list output $other output $value] }
        output_slew { set pairs [list slew $value] }
        default { continue }
      }
      foreach {key figure} $pairs {
        if {$figure eq ""} {
          continue
        }
        if {![dict exists $ranges $class $key]} {
          dict set ranges $class $key [list $figure $figure]
        }
        lassign [dict get $ranges $class $key] low high
        dict set ranges $class $key [list [expr {min($low, $figure)}] [expr {max($high, $figure)}]]
      }
    }
    foreach class [lsort [dict keys $ranges]] {
      set cells [list [dict get $result corner] "``$class``"]
      foreach key {setup hold output slew} {
        if {![dict exists $ranges $class $key]} {
          lappend cells "-"
        } elseif {$key eq "slew"} {
          lappend cells "up to [fmt [lindex [dict get $ranges $class $key] 1]]"
        } else {
          lassign [dict get $ranges $class $key] low high
          if {abs($high - $low) < 0.005} {
            lappend cells [fmt $high]
          } else {
            lappend cells "[fmt $low] to [fmt $high]"
          }
        }
      }
      lappend table $cells
    }
  }
  puts $stream ".. table:: Port requirements and clock-to-output (earliest to latest), from the clock edge at ``clk``"
  puts $stream ""
  puts $stream [rst_table $head $table]
  puts $stream ""

  set head {Corner {Setup, model - flat} {Hold, model - flat} {Clock to output, model - flat} {Setup with the driver} {Hold with the driver} {Clock to output, latest - earliest}}
  set table {}
  foreach result $results {
    set worst [worst_rows $result]
    set cells [list [dict get $result corner]]
    foreach kind {setup hold output driver_setup driver_hold} {
      set largest ""
      dict for {key entry} $worst {
        if {[lindex $key 0] eq $kind && ($largest eq "" || abs([lindex $entry 0]) > abs([lindex $largest 0]))} {
          set largest $entry
        }
      }
      if {$largest eq ""} {
        lappend cells "-"
      } else {
        lappend cells [format "%+.2f (%s)" [lindex $largest 0] [lindex $largest 1]]
      }
    }
    lassign [output_spread $result] gap name edge
    lappend cells "[fmt $gap] ($name)"
    lappend table $cells
  }
  puts $stream ".. table:: Timing models against flat timing: largest difference (tolerance $tolerance ps on the first three)"
  puts $stream ""
  puts $stream [rst_table $head $table]
  puts $stream ""
  puts $stream "With the driver: the model's requirement, for an input with no slew, less the flat requirement"
  puts $stream "with a BUFx4_ASAP7_75t_R driving each input, the driver's own delay left out; negative where the"
  puts $stream "model asks less than the driven port needs."
  close $stream
}

proc rst_table {head rows} {
  set widths {}
  foreach cell $head {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set rule "+"
  set double "+"
  foreach width $widths {
    append rule [string repeat - [expr {$width + 2}]] +
    append double [string repeat = [expr {$width + 2}]] +
  }
  set text [list "   $rule"]
  set line "|"
  foreach cell $head width $widths {
    append line " [format %-${width}s $cell] |"
  }
  lappend text "   $line" "   $double"
  foreach row $rows {
    set line "|"
    foreach cell $row width $widths {
      append line " [format %-${width}s $cell] |"
    }
    lappend text "   $line" "   $rule"
  }
  return [join $text \n]
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
set started [clock seconds]
set netlist [env_or CHECK_NETLIST build/flow/final.v]
set spef    [env_or CHECK_SPEF build/flow/final.spef]
set views   [env_or CHECK_VIEWS build/views]
set work    [env_or CHECK_WORK build/checks/liberty]

if {[info exists ::env(CHECK_CORNER)]} {
  # Child: one corner
  set corner $::env(CHECK_CORNER)
  if {[catch {
    measure_corner $corner $::env(CHECK_LIB) $netlist $spef $::env(CHECK_OUT)
  } message]} {
    puts "check_liberty: corner $corner: $message"
    exit 1
  }
  exit 0
}

set corners [env_or CHECK_CORNERS "SS TT FF"]
set threads [env_or CHECK_THREADS 2]
set results {}
set errors {}
file mkdir $work
puts "check_liberty: Liberty views against flat timing, tolerance $tolerance ps"
foreach corner $corners {
  if {$corner ni {SS TT FF}} {
    lappend errors "corner $corner is not SS, TT or FF"
    continue
  }
  set lib [env_or CHECK_LIB_$corner $views/aoraki_lu_$corner.lib]
  set missing {}
  foreach path [list $lib $netlist $spef] {
    if {![file isfile $path]} {
      lappend missing $path
    }
  }
  if {[llength $missing]} {
    lappend errors "corner $corner: missing [join $missing {, }]"
    continue
  }
  set out $work/$corner.result
  set log $work/$corner.log
  file delete -force $out
  puts "corner $corner: sta session, log $log"
  set failed [catch {
    exec env CHECK_CORNER=$corner CHECK_LIB=$lib CHECK_OUT=$out CHECK_NETLIST=$netlist CHECK_SPEF=$spef \
      [info nameofexecutable] -no_init -no_splash -threads $threads -exit [info script] > $log 2>@1
  } message]
  if {$failed || ![file isfile $out]} {
    set tail [lrange [split [string trim [exec tail -n 3 $log]] \n] end-2 end]
    lappend errors "corner $corner: session failed: [join $tail { / }]"
    continue
  }
  set stream [open $out r]
  lappend results [read $stream]
  close $stream
}

lassign [summarise $results] lines failures
foreach line $lines {
  puts $line
}
set compared 0
foreach result $results {
  incr compared [dict get $result compared]
}
if {$compared == 0} {
  lappend errors "nothing was compared"
}
if {[info exists ::env(CHECK_RST)] && [llength $results]} {
  write_rst $::env(CHECK_RST) $results [env_or CHECK_RUN "the run in [file dirname $netlist]"]
  puts "figures written to $::env(CHECK_RST)"
}
puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
foreach error $errors {
  puts "ERROR $error"
}
puts "run time [expr {[clock seconds] - $started}] s"
if {[llength $failures] || [llength $errors]} {
  puts "check_liberty: FAIL ([llength $failures] figures beyond $tolerance ps, [llength $errors] errors)"
  exit 1
}
puts "check_liberty: PASS ($compared figures within $tolerance ps)"
exit 0

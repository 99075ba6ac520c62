# ============================================================================
# views.tcl
# Hand-off timing model, abstract and constraints
# ============================================================================

# One corner and one mode a session: with two corners loaded, a timing
# model takes the slow corner's clock-to-output at the fast one too.
source $::env(BUILD_DIR)/platform.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111

set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set views  $::env(VIEW_DIR)
file mkdir $views

define_corners $corner
set libraries [expr {$corner eq "ss" ? $::env(WC_NLDM_LIB_FILES) : $::env(BC_NLDM_LIB_FILES)}]
foreach lib [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_sdc constraints/scan_ports.sdc
read_spef $::env(BUILD_DIR)/final.spef
write_sdc -no_timestamp $views/sandbank_tr_${mode}.sdc

# write_timing_model sets the derates aside while it works, so they are
# read from the constraints and applied to the check arcs further down.
set source [open constraints/$mode.sdc]
set text [read $source]
close $source
set derates [dict create]
foreach line [split $text \n] {
  set line [string trim $line]
  if {![string match set_timing_derate* $line]} {
    continue
  }
  if {![regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay(?:\s+\[get_lib_cells\s+\*/(\S+)\])?\s*$} \
          $line -> side factor kind cells]} {
    error "constraints/$mode.sdc: derate not understood: $line"
  }
  dict set derates [expr {$cells eq "" ? $kind : $cells}] $side $factor
}
foreach kind {cell net} {
  if {![dict exists $derates $kind early] || ![dict exists $derates $kind late]} {
    error "constraints/$mode.sdc sets no early and late $kind delay derate"
  }
}

# ----------------------------------------------------------------------------
# Input drivers
# ----------------------------------------------------------------------------

# The integration's own driver feeds each pin of the model, so the arcs
# start at the pin. A clock input keeps the slew that the mode's driving
# cell gives it and loses the cell's delay. OpenSTA has no command that
# removes a driving cell, but setting one without a cell does.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    continue
  }
  set slews {}
  foreach min_max {min max} {
    foreach edge {rise fall} {
      lappend slews $edge $min_max [get_property $port slew_${min_max}_$edge]
    }
  }
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
  foreach {edge min_max slew} $slews {
    set_input_transition -$edge -$min_max $slew $port
  }
}

# A data input keeps the driving cell on its routed net, because the cell
# and the net's resistance set the wire delay and the slew at the first
# cell together. Timed from an ideal ramp at the pin instead, a long port
# net makes the arcs slower than the flat block with the same driver, by
# more than the views check allows. The driving cell's delay into the model
# pin's capacitance, which the integration adds in front of the arcs, is
# taken off them further down.

# ----------------------------------------------------------------------------
# Delay arcs
# ----------------------------------------------------------------------------

# The integration derates the model's delay arcs itself, so they hold the
# nominal delays.
set nominal_lib $views/${mode}_${corner}_nominal.lib
unset_timing_derate
write_timing_model -library_name sandbank_tr_${mode}_${corner} $nominal_lib

# write_timing_model takes its clock-to-output and input-to-output delays
# from the late arrivals only. Each of its delay arcs therefore gets a
# min-delay twin from the earliest arrival at the output, at the output's
# own load as in the model.
set_load 0 [all_outputs]
proc ps {seconds} { sta::time_sta_ui $seconds }
set earliest [dict create]
foreach clock [all_clocks] {
  set registers [all_registers -clock $clock -clock_pins]
  set sources [get_property $clock sources]
  if {![llength $registers]} {
    continue
  }
  if {[llength $sources] != 1} {
    error "clock [get_name $clock] has [llength $sources] source pins"
  }
  set clock_pin [get_full_name [lindex $sources 0]]
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -from $registers -${edge}_to [all_outputs] -path_delay min -unconstrained \
                        -group_path_count 100000 -endpoint_path_count 1] {
      dict set earliest [list [get_full_name [$path_end pin]] $clock_pin $edge] [ps [$path_end data_arrival_time]]
    }
  }
}

# Liberty text of each timing group, by pin: {pin {{type related text} ...}}
proc timing_groups {file} {
  set source [open $file]
  set groups [dict create]
  set pin ""
  set group ""
  while {[gets $source line] >= 0} {
    if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
      dict set groups $pin {}
    } elseif {$pin ne "" && $line eq "      timing() \{"} {
      set group $line\n
    } elseif {$group ne ""} {
      append group $line\n
      if {$line eq "      \}"} {
        if {![regexp {timing_type : (\w+);} $group -> type]} {
          error "$file: timing group of $pin without a timing type"
        }
        set related ""
        regexp {related_pin : "([^"]+)";} $group -> related
        dict lappend groups $pin [list $type $related $group]
        set group ""
      }
    } elseif {$line eq "    \}"} {
      set pin ""
    }
  }
  close $source
  return $groups
}

set delays [timing_groups $nominal_lib]
set combinational {}
dict for {pin groups} $delays {
  foreach entry $groups {
    lassign $entry type related
    if {$type eq "combinational"} {
      lappend combinational $related
    } elseif {$type ni {rising_edge setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
      error "$nominal_lib: $pin has a $type arc, for which no min-delay twin is made"
    }
  }
}
foreach input [lsort -unique $combinational] {
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -from [get_ports $input] -${edge}_to [all_outputs] -path_delay min \
                        -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
      set start [ps [[[$path_end path] start_path] arrival]]
      dict set earliest [list [get_full_name [$path_end pin]] $input $edge] \
        [expr {[ps [$path_end data_arrival_time]] - $start}]
    }
  }
}

# A delay table at one load, interpolated as OpenSTA does
proc table_value {axis values load} {
  set last [expr {[llength $axis] - 1}]
  set upper 1
  while {$upper < $last && [lindex $axis $upper] < $load} {
    incr upper
  }
  set x0 [lindex $axis [expr {$upper - 1}]]
  set x1 [lindex $axis $upper]
  set y0 [lindex $values [expr {$upper - 1}]]
  set y1 [lindex $values $upper]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# The min-delay twin of a delay group, or nothing without an earliest
# arrival. Its delay tables are moved to give the earliest arrival at the
# load where the late ones give the latest. OpenSTA merges two equal arcs
# of a pin into one, and the sdf_cond keeps them apart.
proc min_delay_group {group pin related load earliest} {
  set text ""
  set table ""
  foreach line [split [string trimright $group \n] \n] {
    if {[regexp {timing_type : \w+;} $line]} {
      append text $line\n "        min_delay_flag : true;\n" "        sdf_cond : \"min_delay\";\n"
      continue
    }
    if {[regexp {^        cell_(rise|fall)\(\w+\) \{$} $line -> table]} {
      set axis {}
    } elseif {$line eq "        \}"} {
      set table ""
    } elseif {$table ne "" && [regexp {^          index_1\("([^"]*)"\);$} $line -> axis]} {
      set axis [split [string map {" " ""} $axis] ,]
    } elseif {$table ne "" && [regexp {^          values\("([^"]*)"\);$} $line -> values]} {
      set key [list $pin $related $table]
      if {![dict exists $earliest $key]} {
        return ""
      }
      set values [split $values ,]
      set latest [expr {[llength $axis] ? [table_value $axis $values $load] : [lindex $values 0]}]
      set shift [expr {[dict get $earliest $key] - $latest}]
      set line "          values(\"[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]\");"
    }
    append text $line\n
  }
  return $text
}

# ----------------------------------------------------------------------------
# Setup and hold arcs
# ----------------------------------------------------------------------------

# The integration does not derate a check arc, so the check arcs hold the
# mode's derates. Every arc delay of the session is annotated with its
# derate applied, and a second model is written for its check arcs.
set special [dict create]
dict for {pattern sides} $derates {
  if {$pattern in {cell net}} {
    continue
  }
  foreach instance [get_cells -hierarchical -filter "ref_name =~ $pattern"] {
    foreach pin [get_pins -of_objects $instance] {
      foreach vertex [$pin vertices] {
        dict set special $vertex [list [dict get $sides early] [dict get $sides late]]
      }
    }
  }
}
set cell_factors [list [dict get $derates cell early] [dict get $derates cell late]]
set net_factors  [list [dict get $derates net early] [dict get $derates net late]]
set scene [sta::cmd_scene]
sta::worst_slack_cmd max
set vertices [sta::vertex_iterator]
while {[$vertices has_next]} {
  set vertex [$vertices next]
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {[sta::timing_role_is_check $role]} {
      continue
    }
    if {$role eq "wire"} {
      lassign $net_factors early late
    } elseif {[dict exists $special $vertex]} {
      lassign [dict get $special $vertex] early late
    } else {
      lassign $cell_factors early late
    }
    foreach arc [$edge timing_arcs] {
      sta::set_arc_delay $edge $arc $scene min [expr {[$edge arc_delay $arc $scene min] * $early}]
      sta::set_arc_delay $edge $arc $scene max [expr {[$edge arc_delay $arc $scene max] * $late}]
    }
  }
  $edges finish
}
$vertices finish
set derated_lib $views/${mode}_${corner}_derated.lib
write_timing_model -library_name sandbank_tr_${mode}_${corner} $derated_lib

# ----------------------------------------------------------------------------
# Driving cell delay at the pin capacitance
# ----------------------------------------------------------------------------

# Each data input's driving cell is timed into the model pin's capacitance
# alone. A load set on the net takes precedence over its parasitics. The
# delay sits on the port's wire arcs, so it takes the net derates.
proc pin_capacitances {file} {
  set source [open $file]
  set capacitances [dict create]
  set pin ""
  while {[gets $source line] >= 0} {
    if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^      capacitance : ([0-9.]+);$} $line -> capacitance]} {
      dict set capacitances $pin $capacitance
      set pin ""
    }
  }
  close $source
  return $capacitances
}

sta::remove_delay_slew_annotations
set capacitances [pin_capacitances $nominal_lib]
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "input $name: no net of the same name"
  }
  set_load -subtract_pin_load [dict get $capacitances $name] $net
  lappend data_inputs $name
}
sta::find_delays

# Nominal driving cell delay of each data input: {port {rise|fall {min max}}}
set pin_drive [dict create]
set vertices [sta::vertex_iterator]
while {[$vertices has_next]} {
  set vertex [$vertices next]
  set pin [$vertex pin]
  if {![$pin is_top_level_port] || [get_full_name $pin] ni $data_inputs} {
    continue
  }
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "wire"} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      set rise_fall [$arc to_edge_name]
      set key [list [get_full_name $pin] $rise_fall]
      set early [ps [$edge arc_delay $arc $scene min]]
      set late  [ps [$edge arc_delay $arc $scene max]]
      if {[dict exists $pin_drive {*}$key]} {
        lassign [dict get $pin_drive {*}$key] held_early held_late
        set early [expr {min($early, $held_early)}]
        set late  [expr {max($late, $held_late)}]
      }
      dict set pin_drive {*}$key [list $early $late]
    }
  }
  $edges finish
}
$vertices finish

# Driving cell delay of an input for one table: check tables follow the
# data edge, delay tables the output edge through the timing sense, and a
# non-unate arc takes the larger delay late and the smaller early.
proc drive_delay {input table sense side} {
  set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
  if {[string match cell_* $table]} {
    set other [expr {$edge eq "rise" ? "fall" : "rise"}]
    if {$sense eq "negative_unate"} {
      set edge $other
    } elseif {$sense ne "positive_unate"} {
      set edge [list $edge $other]
    }
  }
  set index [expr {$side eq "early" ? 0 : 1}]
  foreach rise_fall $edge {
    if {![dict exists $::pin_drive $input $rise_fall]} {
      error "input $input: no $rise_fall delay of its driving cell"
    }
  }
  set delays [lmap rise_fall $edge {lindex [dict get $::pin_drive $input $rise_fall] $index}]
  if {$side eq "early"} {
    return [tcl::mathfunc::min {*}$delays]
  }
  return [tcl::mathfunc::max {*}$delays]
}

# A timing group with the driving cell delay of its input taken off each
# delay or check table, times factor
proc without_drive {group input side factor} {
  set sense ""
  regexp {timing_sense : (\w+);} $group -> sense
  set text ""
  set shift ""
  foreach line [split [string trimright $group \n] \n] {
    if {[regexp {^        (cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{$} $line -> table]} {
      set shift [expr {-$factor * [drive_delay $input $table $sense $side]}]
    } elseif {$line eq "        \}"} {
      set shift ""
    } elseif {$shift ne "" && [regexp {^          values\("([^"]*)"\);$} $line -> values]} {
      set line "          values(\"[join [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}] ,]\");"
    }
    append text $line\n
  }
  return $text
}

# The earliest arrivals from an input with its driving cell delay taken off
proc early_without_drive {group pin input} {
  set sense ""
  regexp {timing_sense : (\w+);} $group -> sense
  set earliest $::earliest
  foreach edge {rise fall} {
    set key [list $pin $input $edge]
    if {[dict exists $earliest $key]} {
      dict set earliest $key [expr {[dict get $earliest $key] - [drive_delay $input cell_$edge $sense early]}]
    }
  }
  return $earliest
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

proc is_check {type} {
  regexp {^(setup|hold)_} $type
}

proc check_arcs {groups} {
  lsort [lmap entry $groups {expr {[is_check [lindex $entry 0]] ? [lrange $entry 0 1] : [continue]}}]
}

set checks [timing_groups $derated_lib]
if {[lsort [dict keys $checks]] ne [lsort [dict keys $delays]]} {
  error "the nominal and the derated model have different pins"
}
dict for {pin groups} $checks {
  if {[check_arcs $groups] ne [check_arcs [dict get $delays $pin]]} {
    error "$pin: the nominal and the derated model have different check arcs"
  }
}

# The nominal model with a min-delay twin after each delay group and the
# check groups of the derated model
set source [open $nominal_lib]
set model [open $views/sandbank_tr_${mode}_${corner}.lib w]
set pin ""
set group ""
set without_twin {}
while {[gets $source line] >= 0} {
  if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
    set load ""
    puts $model $line
  } elseif {$pin ne "" && $load eq "" && [regexp {^      capacitance : ([0-9.]+);$} $line -> load]} {
    puts $model $line
  } elseif {$pin ne "" && $line eq "      timing() \{"} {
    set group $line\n
  } elseif {$group ne ""} {
    append group $line\n
    if {$line eq "      \}"} {
      regexp {timing_type : (\w+);} $group -> type
      regexp {related_pin : "([^"]+)";} $group -> related
      if {$type eq "combinational" && $related in $data_inputs} {
        set group [without_drive $group $related late 1]
        set twin [min_delay_group $group $pin $related $load [early_without_drive $group $pin $related]]
      } elseif {$type in {rising_edge combinational}} {
        set twin [min_delay_group $group $pin $related $load $earliest]
      }
      if {$type in {rising_edge combinational}} {
        if {$twin eq ""} {
          lappend without_twin "$related>$pin"
        }
        puts -nonewline $model $group$twin
      } elseif {![is_check $type]} {
        puts -nonewline $model $group
      }
      set group ""
    }
  } elseif {$pin ne "" && $line eq "    \}"} {
    foreach entry [dict get $checks $pin] {
      lassign $entry type related text
      if {[is_check $type] && $pin in $data_inputs} {
        set factor [expr {$type eq "setup_rising" ? [dict get $derates net late] : -[dict get $derates net early]}]
        puts -nonewline $model [without_drive $text $pin [expr {$type eq "setup_rising" ? "late" : "early"}] $factor]
      } elseif {[is_check $type]} {
        puts -nonewline $model $text
      }
    }
    puts $model $line
    set pin ""
  } else {
    puts $model $line
  }
}
close $source
close $model
file delete $nominal_lib $derated_lib

# A delay arc without an earliest arrival (a hold false path) keeps its
# late table for min delays too.
puts "delay arcs without a min-delay twin: [llength $without_twin] [lsort $without_twin]"

if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/sandbank_tr.lef
}

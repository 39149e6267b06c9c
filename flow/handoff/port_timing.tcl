# Timing at the ports of rqt_lane, or of a top that holds its timing model, in one mode.
# Sourced by characterize.tcl, which measures the block on the grid of the model's tables, and by
# check_ports.tcl, which measures the block and the top around its model at the check's points.
#
# The clocks are ideal at the ports and propagated inside, with no derate and no uncertainty,
# since the chip applies its own. The data ports are timed against each clock with no input or
# output delay and no exception, so that each arc is the lane's own: the chip times its paths
# with its own constraints. The arcs are measured by OpenSTA, in user units (ps and fF):
#   clock to output  arrival at the output from the clock's edge at its port, earliest (min) and
#                    latest (max), for a rising and a falling output, with the output's slew
#   setup            the largest margin that an input needs before the edge at the clock port,
#                    from the latest data against the earliest capture clock (OpenSTA's setup)
#   hold             the largest margin that it needs after that edge, from the earliest data
#                    against the latest capture clock (OpenSTA's hold)
#   insertion        the earliest and the latest clock arrival at the lane's sinks (block only)

set port_timing_clocks {clk cfg_clk}

proc port_timing_ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Clocks, the mode's case analysis and the port lists
proc port_timing_setup {mode} {
  switch $mode {
    func {
      set periods {clk 1000 cfg_clk 5000}
      set scan_enable 0
    }
    shift {
      set periods {clk 10000 cfg_clk 10000}
      set scan_enable 1
    }
    default {
      error "unknown mode $mode"
    }
  }
  foreach {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_case_analysis $scan_enable [get_ports scan_en]
  if {$mode eq "shift"} {
    # As in the shift constraints: OpenSTA takes a clock gate's output as 0 when its enable is 0,
    # whatever its test enable, and the always-on gates' enable is the inverted scan_en. With SE
    # at 1 the gate passes the clock either way.
    set enables [get_pins -quiet -hierarchical {*icg_always.u_cell*/ENA}]
    if {[llength $enables]} {
      set_case_analysis 1 $enables
    }
  }

  set ::port_timing_inputs {}
  set ::port_timing_outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    # scan_en stays among the inputs: each mode holds it by case analysis, so it has no arc
    if {$name in {clk cfg_clk}} {
      continue
    }
    switch [get_property $port direction] {
      input {
        lappend ::port_timing_inputs $name
      }
      output {
        lappend ::port_timing_outputs $name
      }
      default {
        # The supply ports of the database
        if {$name ni {VDD VSS}} {
          error "port $name is neither an input nor an output"
        }
      }
    }
  }
  set ::port_timing_inputs [lsort -dictionary $::port_timing_inputs]
  set ::port_timing_outputs [lsort -dictionary $::port_timing_outputs]
  # Each arc belongs to one clock: the paths that cross between the clocks are the lane's own
  # business (the specification's register port crossing) and no port arc passes through them.
  set_clock_groups -asynchronous -group clk -group cfg_clk
  foreach clock $::port_timing_clocks {
    set_input_delay 0 -clock $clock -add_delay [get_ports $::port_timing_inputs]
    set_output_delay 0 -clock $clock -add_delay [get_ports $::port_timing_outputs]
  }
  # A path group for each input, input edge and capturing clock (port_timing_inputs)
  set ::port_timing_groups [dict create]
  foreach name $::port_timing_inputs {
    foreach clock $::port_timing_clocks {
      foreach rf {rise fall} {
        set group "in:$name:$clock:$rf"
        group_path -name $group -${rf}_from [get_ports $name] -to [get_clocks $clock]
        dict set ::port_timing_groups $group 1
      }
    }
  }
}

proc port_timing_clock_slew {slew} {
  set_input_transition $slew [get_ports $::port_timing_clocks]
}

proc port_timing_data_slew {slew} {
  set_input_transition $slew [get_ports $::port_timing_inputs]
}

proc port_timing_load {load} {
  set_load $load [get_ports $::port_timing_outputs]
}

# One row per output, launching clock, output edge and side:
#   fields... output PORT CLOCK rise|fall min|max ARRIVAL SLEW START_PIN START_CELL
# A clock that launches no path to the output gives no row. START_PIN is the launching register's
# output. The clocks are asynchronous to each other here, so each clock's path group holds the
# paths that it launches.
proc port_timing_outputs {channel fields} {
  foreach name $::port_timing_outputs {
    set port [get_ports $name]
    foreach rf {rise fall} {
      foreach side {min max} {
        foreach end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 4 -endpoint_path_count 1] {
          if {[$end is_unconstrained]} {
            continue
          }
          set pin [[[$end path] start_path] pin]
          if {[$pin is_top_level_port]} {
            error "$name: a path from the input [get_full_name $pin], which the models do not carry"
          }
          set cell [get_name [get_lib_cells -of_objects [$pin instance]]]
          puts $channel [join [list {*}$fields output $name [get_name [$end target_clk]] $rf $side \
            [port_timing_ps [$end data_arrival_time]] [format %.3f [get_property $port slew_${side}_${rf}]] \
            [get_full_name $pin] $cell] \t]
        }
      }
    }
  }
}

# One row per input, capturing clock, input edge and check:
#   fields... input PORT CLOCK rise|fall setup|hold MARGIN - END_PIN END_CELL
# The margin is the worst over every path end that the input reaches at that clock. Each input,
# edge and clock has a path group of its own (port_timing_setup), so the worst path of each group
# is that input's worst end: the ends of one group share one launch and one capture edge, so
# their slack orders them as their margin does. A search from the inputs (-from) would give the
# same, but OpenSTA keeps the state of every such search, and a session grows by gigabytes.
proc port_timing_inputs {channel fields} {
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {[$end is_unconstrained]} {
        continue
      }
      # The group of an input's path is known by its start, its edge and the capturing clock
      set path [$end path]
      set start [$path start_path]
      if {![[$start pin] is_top_level_port]} {
        continue
      }
      set port [get_full_name [$start pin]]
      set rf [dict get {^ rise v fall rise rise fall fall} [$start edge]]
      set clock [get_name [$end target_clk]]
      if {![dict exists $::port_timing_groups "in:$port:$clock:$rf"]} {
        continue
      }
      set pin [$path pin]
      if {![$end is_check]} {
        error "a path from $port to [get_full_name $pin], which the models do not carry"
      }
      if {$side eq "max"} {
        set margin [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
      } else {
        set margin [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
      }
      puts $channel [join [list {*}$fields input $port $clock $rf [expr {$side eq "max" ? "setup" : "hold"}] \
        [port_timing_ps $margin] - [get_full_name $pin] [get_name [get_lib_cells -of_objects [$pin instance]]]] \t]
    }
  }
}

# Earliest and latest clock arrival at the sinks of each clock, for a rising and a falling edge:
#   fields... insertion CLOCK CLOCK rise|fall min|max ARRIVAL - SINKS -
# The sinks are the clock pins of the registers and the SRAMs.
proc port_timing_insertion {channel fields} {
  foreach clock $::port_timing_clocks {
    # The SRAMs' clock pins are among the registers' clock pins
    set sinks [get_pins -quiet [all_registers -clock $clock -clock_pins]]
    if {[llength $sinks] == 0} {
      error "clock $clock reaches no register"
    }
    # A falling edge comes half a period after the rising one
    set edge [dict create rise 0 fall [expr {[get_property [get_clocks $clock] period] / 2.0}]]
    foreach rf {rise fall} {
      foreach side {min max} {
        set value {}
        foreach pin $sinks {
          set arrival [get_property $pin arrival_${side}_${rf}]
          if {$value eq "" || ($side eq "min" ? $arrival < $value : $arrival > $value)} {
            set value $arrival
          }
        }
        puts $channel [join [list {*}$fields insertion $clock $clock $rf $side [format %.3f [expr {$value - [dict get $edge $rf]}]] \
          - [llength $sinks] -] \t]
      }
    }
  }
}

# ==========================================================================
# flat_timing.tcl: setup, hold and partition budgets, flat
# ==========================================================================

source checks/flat_design.tcl

# --------------------------------------------------------------------------
# Partition budgets
# --------------------------------------------------------------------------

# The spine-side ports, their delays and the uncertainty come from the
# partition's own constraints, so that the check follows them.
set channel [open $::env(CHECK_PAIR_SDC)]
set pair_sdc [read $channel]
close $channel

set budget {}
foreach {key pattern} {
  in_ports      {set spine_in\s+\[get_ports\s+\{([^\}]+)\}\]}
  out_ports     {set spine_out\s+\[get_ports\s+\{([^\}]+)\}\]}
  in_max        {set_input_delay\s+\S+\s+-max\s+(-?[0-9.]+)\s+\$spine_in}
  in_min        {set_input_delay\s+\S+\s+-min\s+(-?[0-9.]+)\s+\$spine_in}
  out_max       {set_output_delay\s+\S+\s+-max\s+(-?[0-9.]+)\s+\$spine_out}
  out_min       {set_output_delay\s+\S+\s+-min\s+(-?[0-9.]+)\s+\$spine_out}
  setup_margin  {set_clock_uncertainty\s+-setup\s+(-?[0-9.]+)}
  hold_margin   {set_clock_uncertainty\s+-hold\s+(-?[0-9.]+)}
} {
  if {![regexp $pattern $pair_sdc -> value]} {
    judge 0 "partition constraints" "unread" "no $key in $::env(CHECK_PAIR_SDC)"
    finish
    exit 1
  }
  dict set budget $key $value
}
set period [get_property [get_clocks clk] period]
note "partition budgets: inputs [dict get $budget in_min] to [dict get $budget in_max] ps,\
  outputs [dict get $budget out_min] to [dict get $budget out_max] ps, clock period [format %.0f $period] ps"

# --------------------------------------------------------------------------
# Whole design
# --------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 \
  > $::env(CHECK_REPORTS)/${corner}_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 \
  > $::env(CHECK_REPORTS)/${corner}_hold.txt

set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
judge [expr {$setup_wns >= 0}] "design setup WNS" [format %.1f $setup_wns] ">= 0 ps"
judge [expr {[sta::total_negative_slack -max] >= 0}] "design setup TNS" \
  [format %.1f [sta::total_negative_slack -max]] ">= 0 ps"
judge [expr {$hold_wns >= 0}] "design hold WNS" [format %.1f $hold_wns] ">= 0 ps"
judge [expr {[sta::total_negative_slack -min] >= 0}] "design hold TNS" \
  [format %.1f [sta::total_negative_slack -min]] ">= 0 ps"

# --------------------------------------------------------------------------
# Paths through each partition's spine-side pins
# --------------------------------------------------------------------------

proc spine_pins {instance key} {
  set pins {}
  foreach pattern [dict get $::budget $key] {
    lappend pins {*}[get_pins -quiet $instance/$pattern]
  }
  return $pins
}

# Worst and total negative slack over the endpoints of paths that pass any
# of the pins, one path an endpoint
proc slack_figures {pins delay} {
  set ends [find_timing_paths -through $pins -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list [llength $ends] $worst $total]
}

foreach instance $instances {
  foreach {direction key} {in in_ports out out_ports} {
    set pins [spine_pins $instance $key]
    if {[llength $pins] == 0} {
      judge 0 "$instance $direction pins" 0 "no pins match [dict get $budget $key]"
      continue
    }
    foreach {delay label} {max setup min hold} {
      lassign [slack_figures $pins $delay] count worst total
      if {$worst eq ""} {
        judge 0 "$instance spine $direction $label" "none" "no constrained path"
        continue
      }
      judge [expr {$worst >= 0}] "$instance spine $direction $label WNS" [format %.1f $worst] ">= 0 ps ($count ends)"
      judge [expr {$total >= 0}] "$instance spine $direction $label TNS" [format %.1f $total] ">= 0 ps"
    }
  }
}

# --------------------------------------------------------------------------
# Partition budgets per instance
# --------------------------------------------------------------------------

# Arrivals are read at the partition's first cell behind each input and
# required times at its last cell before each output, so the short wire
# between that cell and the pin counts against the budget.
proc inner_pins {instance port direction} {
  set net [get_nets -quiet $instance/[get_name $port]]
  if {$net eq ""} {
    return {}
  }
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    if {[get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

proc number {pin property} {
  set value [get_property $pin $property]
  return [expr {[string is double -strict $value] && abs($value) < 1e9 ? $value : ""}]
}

# Mean clock arrival at the instance's registers, midway between early and
# late; zero with ideal clocks
proc mean_clock {instance} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string first "$instance/" [get_full_name $pin]] != 0} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {[llength $arrival] == 2} {
      set total [expr {$total + ([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "mean_clock: no clocked register in $instance"
  }
  return [expr {$total / $count}]
}

foreach instance $instances {
  set clock [mean_clock $instance]
  set in_late ""
  set in_early ""
  set out_late ""
  set out_early ""
  set unread 0

  foreach port [spine_pins $instance in_ports] {
    set loads [inner_pins $instance $port input]
    if {[llength $loads] == 0} {
      incr unread
    }
    foreach pin $loads {
      foreach rise_fall {rise fall} {
        set late  [number $pin arrival_max_$rise_fall]
        set early [number $pin arrival_min_$rise_fall]
        if {$late eq "" || $early eq ""} {
          incr unread
          continue
        }
        set late  [expr {$late - $clock}]
        set early [expr {$early - $clock}]
        if {$in_late eq "" || $late > $in_late} {
          set in_late $late
        }
        if {$in_early eq "" || $early < $in_early} {
          set in_early $early
        }
      }
    }
  }

  # The outside share of an output is what the flat required time leaves
  # after the period: T + clock - uncertainty - required for setup,
  # clock + uncertainty - required for hold.
  foreach port [spine_pins $instance out_ports] {
    set drivers [inner_pins $instance $port output]
    if {[llength $drivers] == 0} {
      incr unread
    }
    foreach pin $drivers {
      foreach rise_fall {rise fall} {
        set late        [number $pin arrival_max_$rise_fall]
        set late_slack  [number $pin slack_max_$rise_fall]
        set early       [number $pin arrival_min_$rise_fall]
        set early_slack [number $pin slack_min_$rise_fall]
        if {$late eq "" || $late_slack eq "" || $early eq "" || $early_slack eq ""} {
          incr unread
          continue
        }
        set outside_late [expr {$period + $clock - [dict get $budget setup_margin] - ($late + $late_slack)}]
        set outside_early [expr {$clock + [dict get $budget hold_margin] - ($early - $early_slack)}]
        if {$out_late eq "" || $outside_late > $out_late} {
          set out_late $outside_late
        }
        if {$out_early eq "" || $outside_early < $out_early} {
          set out_early $outside_early
        }
      }
    }
  }

  note "$instance mean register clock arrival [format %.1f $clock] ps"
  judge [expr {$unread == 0}] "$instance budget pins timed" $unread "unconstrained or unread pin edges"
  if {$in_late eq "" || $out_late eq ""} {
    judge 0 "$instance budgets" "none" "no timed spine-side pin"
    continue
  }
  judge [expr {$in_late <= [dict get $budget in_max]}] "$instance input arrival, latest" \
    [format %.1f $in_late] "<= [dict get $budget in_max] ps"
  judge [expr {$in_early >= [dict get $budget in_min]}] "$instance input arrival, earliest" \
    [format %.1f $in_early] ">= [dict get $budget in_min] ps"
  judge [expr {$out_late <= [dict get $budget out_max]}] "$instance output outside delay, max" \
    [format %.1f $out_late] "<= [dict get $budget out_max] ps"
  judge [expr {$out_early >= [dict get $budget out_min]}] "$instance output outside delay, min" \
    [format %.1f $out_early] ">= [dict get $budget out_min] ps"
}

finish

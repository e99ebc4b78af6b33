# ==========================================================================
# flat_timing.tcl: setup, hold and partition budgets, flat
# ==========================================================================

source checks/flat_design.tcl

# --------------------------------------------------------------------------
# Partition budgets
# --------------------------------------------------------------------------

# Every port group of the partition's constraints is read with its delays,
# so that the check follows them: a group is a variable set from get_ports
# and constrained through that variable. Its ports are one name or a brace
# list, which is read to its closing brace because bus patterns hold
# brackets. A get_ports line of another form stops the check, since its
# group would go unread.
set channel [open $::env(CHECK_PAIR_SDC)]
set pair_sdc [read $channel]
close $channel

set budget {}
set groups {}
set group_line {^\s*set\s+(\w+)\s+\[get_ports\s+(?:\{([^\}]*)\}|([^\s\[\]\{\}]+))\]\s*$}
foreach line [regexp -all -inline -line {^\s*set\s+\w+\s+\[get_ports\M.*$} $pair_sdc] {
  if {![regexp $group_line $line -> name braced word]} {
    judge 0 "partition constraints" "unread" "port group line: [string trim $line]"
    finish
    exit 1
  }
  if {[dict exists $budget $name]} {
    judge 0 "partition constraints" "unread" "group $name set twice"
    finish
    exit 1
  }
  dict set budget $name ports [regexp -all -inline {\S+} "$braced $word"]
  lappend groups $name
}
if {[llength $groups] == 0} {
  judge 0 "partition constraints" "unread" "no port group in $::env(CHECK_PAIR_SDC)"
  finish
  exit 1
}

# A delay may also name a variable that the file sets to a number.
set numbers {}
foreach {line name value} [regexp -all -inline -line {^set\s+(\w+)\s+(-?[0-9.]+)\s*$} $pair_sdc] {
  dict set numbers $name $value
}
foreach {line kind bound value name} [regexp -all -inline -line \
    {^set_(input|output)_delay\s+\S+\s+-(max|min)\s+(-?[0-9.]+|\$\w+)\s+\$(\w+)\s*$} $pair_sdc] {
  if {![dict exists $budget $name]} {
    judge 0 "partition constraints" "unread" "delay on unknown group $name"
    finish
    exit 1
  }
  if {[string index $value 0] eq "\$"} {
    set variable [string range $value 1 end]
    if {![dict exists $numbers $variable]} {
      judge 0 "partition constraints" "unread" "delay of group $name names $value, which the file does not set to a number"
      finish
      exit 1
    }
    set value [dict get $numbers $variable]
  }
  dict set budget $name direction [expr {$kind eq "input" ? "in" : "out"}]
  dict set budget $name $bound $value
}
foreach {key pattern} {
  setup_margin  {set_clock_uncertainty\s+-setup\s+(-?[0-9.]+)}
  hold_margin   {set_clock_uncertainty\s+-hold\s+(-?[0-9.]+)}
} {
  if {![regexp $pattern $pair_sdc -> value]} {
    judge 0 "partition constraints" "unread" "no $key in $::env(CHECK_PAIR_SDC)"
    finish
    exit 1
  }
  set $key $value
}

foreach group $groups {
  foreach field {direction max min} {
    if {![dict exists $budget $group $field]} {
      judge 0 "partition constraints" "unread" "group $group has no $field delay"
      finish
      exit 1
    }
  }
}
set period [get_property [get_clocks clk] period]
foreach group $groups {
  note "budget $group ([dict get $budget $group direction]):\
    [dict get $budget $group min] to [dict get $budget $group max] ps,\
    [join [dict get $budget $group ports]]"
}

# --------------------------------------------------------------------------
# Port groups
# --------------------------------------------------------------------------

proc group_pins {instance group} {
  set pins {}
  foreach pattern [dict get $::budget $group ports] {
    lappend pins {*}[get_pins -quiet $instance/$pattern]
  }
  return $pins
}

# Bus names of a list of port bits, at most five
proc bus_names {ports} {
  set names [lsort -unique [lmap port $ports {regsub {\[[0-9]+\]} $port {[*]}}]]
  return [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}]
}

# Every port of the partition lies in exactly one group, but for the clock
# and the two test-mode inputs, which the mode sets by case analysis. The
# ports are the pins of each instance in the flat design.
set free_ports {clk scan_en test_mode}
foreach instance $instances {
  set owners {}
  foreach pin [get_pins -quiet $instance/*] {
    dict set owners [get_name $pin] {}
  }
  set count [dict size $owners]
  judge [expr {$count > 0}] "$instance ports read" $count "pins of the instance"

  foreach group $groups {
    foreach pin [group_pins $instance $group] {
      dict lappend owners [get_name $pin] $group
    }
  }
  set loose {}
  set doubled {}
  dict for {port found} $owners {
    set found [lsort -unique $found]
    if {[llength $found] == 0 && $port ni $free_ports} {
      lappend loose $port
    }
    if {[llength $found] > 1} {
      lappend doubled "$port in [join $found { and }]"
    }
  }
  set limit "0 besides [join $free_ports {, }]"
  if {[llength $loose] > 0} {
    append limit ": [bus_names $loose]"
  }
  judge [expr {$count > 0 && [llength $loose] == 0}] "$instance ports in no group" [llength $loose] $limit
  set limit 0
  if {[llength $doubled] > 0} {
    append limit ": [bus_names $doubled]"
  }
  judge [expr {$count > 0 && [llength $doubled] == 0}] "$instance ports in two groups" [llength $doubled] $limit
}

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
# Paths through each port group
# --------------------------------------------------------------------------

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
  foreach group $groups {
    set direction [dict get $budget $group direction]
    set pins [group_pins $instance $group]
    if {[llength $pins] == 0} {
      judge 0 "$instance $group pins" 0 "no pins match {[join [dict get $budget $group ports]]}"
      continue
    }
    set unmatched [lmap pattern [dict get $budget $group ports] {
      expr {[llength [get_pins -quiet $instance/$pattern]] > 0 ? [continue] : $pattern}
    }]
    if {[llength $unmatched] > 0} {
      judge 0 "$instance $group pins" [llength $pins] "no pins match [join $unmatched]"
    }
    foreach {delay label} {max setup min hold} {
      lassign [slack_figures $pins $delay] count worst total
      if {$worst eq ""} {
        judge 0 "$instance $group $label" "none" "no constrained path"
        continue
      }
      judge [expr {$worst >= 0}] "$instance $group $label WNS" [format %.1f $worst] ">= 0 ps ($count ends)"
      judge [expr {$total >= 0}] "$instance $group $label TNS" [format %.1f $total] ">= 0 ps"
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

# The outside share of an output is what the flat required time leaves
# after the period: T + clock - uncertainty - required for setup,
# clock + uncertainty - required for hold.
proc group_figures {instance group clock} {
  set late_figure ""
  set early_figure ""
  set unread 0
  set direction [dict get $::budget $group direction]
  foreach port [group_pins $instance $group] {
    set pins [inner_pins $instance $port [expr {$direction eq "in" ? "input" : "output"}]]
    if {[llength $pins] == 0} {
      incr unread
    }
    foreach pin $pins {
      foreach rise_fall {rise fall} {
        set late        [number $pin arrival_max_$rise_fall]
        set early       [number $pin arrival_min_$rise_fall]
        set late_slack  [number $pin slack_max_$rise_fall]
        set early_slack [number $pin slack_min_$rise_fall]
        if {$direction eq "in"} {
          if {$late eq "" || $early eq ""} {
            incr unread
            continue
          }
          set late  [expr {$late - $clock}]
          set early [expr {$early - $clock}]
        } else {
          if {$late eq "" || $late_slack eq "" || $early eq "" || $early_slack eq ""} {
            incr unread
            continue
          }
          set late  [expr {$::period + $clock - $::setup_margin - ($late + $late_slack)}]
          set early [expr {$clock + $::hold_margin - ($early - $early_slack)}]
        }
        if {$late_figure eq "" || $late > $late_figure} {
          set late_figure $late
        }
        if {$early_figure eq "" || $early < $early_figure} {
          set early_figure $early
        }
      }
    }
  }
  return [list $late_figure $early_figure $unread]
}

foreach instance $instances {
  set clock [mean_clock $instance]
  note "$instance mean register clock arrival [format %.1f $clock] ps"
  foreach group $groups {
    lassign [group_figures $instance $group $clock] late early unread
    set label [expr {[dict get $budget $group direction] eq "in" ? "arrival" : "outside delay"}]
    judge [expr {$unread == 0}] "$instance $group pins timed" $unread "unconstrained or unread pin edges"
    if {$late eq ""} {
      judge 0 "$instance $group budget" "none" "no timed pin"
      continue
    }
    judge [expr {$late <= [dict get $budget $group max]}] "$instance $group $label, latest" \
      [format %.1f $late] "<= [dict get $budget $group max] ps"
    judge [expr {$early >= [dict get $budget $group min]}] "$instance $group $label, earliest" \
      [format %.1f $early] ">= [dict get $budget $group min] ps"
  }
}

finish

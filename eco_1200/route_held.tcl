# ==========================================================================
# route_held.tcl: routes the change's nets with every other wire held
# ==========================================================================

# The router moves neighbours and clock trunks where it routes, whatever
# their wire type. Here every net that the change did not touch becomes a
# special net whose shapes are special wires, so the router sees them as
# fixed, and only the touched nets are routed, on the layers the change
# may use. The session starts from the DEF, since the database of the edit
# session keeps the router's state of the whole top.

source flow/common.tcl
read_def $build_dir/eco_edit.def
set block [ord::get_db_block]

set file [open $build_dir/eco_nets.txt]
set touched [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set touched $name 1
}
close $file

# --------------------------------------------------------------------------
# Held wires
# --------------------------------------------------------------------------

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "route_held: $held nets held with $shapes shapes, [dict size $touched] nets to route"

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# M6 and above stay as they are: the change routes on M2 to M5, and pins
# on M1 are reached through V1.
set_routing_layers -signal $eco_layers
global_route -congestion_report_file $report_dir/eco_congestion.rpt
lassign [split $eco_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [route_violations $report_dir/eco_drc.rpt]
if {$violations > 0} {
  error "route_held: $violations violations after detailed routing, listed in $report_dir/eco_drc.rpt"
}

set unrouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_held: no net $name"
  }
  set pins [llength [$net getITerms]]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "route_held: unrouted nets [join $unrouted {, }]"
}
write_def $build_dir/eco_routed.def

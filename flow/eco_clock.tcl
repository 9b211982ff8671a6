# Routed-database ECO: clock nets that the ECO's route detoured
#
# Reads 5_eco.odb from flow/eco_route.tcl, or the retry database of an
# earlier attempt of this stage, and writes 5_eco_clock.odb, which the
# ECO's second round reads. In that round (ECO_TAG=eco2, flow/eco_procs.tcl)
# it reads 5_eco2.odb and writes 5_eco2_clock.odb, which the finishing stage
# reads; in both rounds the lengths are compared with the route stage's.
#
# Why: the ECO's clock balance puts a buffer in front of a trunk's sink, so
# the trunk's net loses its wire, and the ECO's incremental global route
# routes it again on met3 and met4 around the cells that the route left full.
# On the base's ECO of c0a6b0e's layout (runs/rtl-stop-reset-mends.rst) it
# took clknet_trunk_spoke_6_clk from 1,536 to 6,500 um of wire (0.30 to
# 1.12 pF at the slow corner), the spoke's registers were clocked 1.5 ns
# late, and setup read -0.958 ns and hold -1.210 ns on the ECO's extraction.
#
# scripts/clock_detours.py lists each clock net whose wire is 1.5 times or
# more its wire on the route stage's database and 100 um or more longer,
# with that net's guides on the route stage's database. Here each listed net
# loses its wire and its guides, gets the route stage's guides back, widened
# by CLOCK_GUIDE_REACH (30) um at most to cover a pin that the ECO moved off
# them, and the router routes it again inside them with every other wire
# kept. With no net listed the database is written unchanged.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set eco_db $flow_dir/5_${eco_tag}.odb
set retry_db $flow_dir/5_${eco_tag}_clock_retry.odb
set retry_log $flow_dir/5_${eco_tag}_clock_retry.txt
set detours $flow_dir/5_${eco_tag}_clock_detours.txt

if {[file exists $retry_db] && [file exists $retry_log]} {
  set start $retry_db
} else {
  file delete -force $retry_db $retry_log
  set start $eco_db
  step "Find the detoured clock nets"
  set env(ROUTE_DB) $flow_dir/5_route.odb
  set env(ECO_DB) $eco_db
  set env(OUT) $detours
  if {[catch {exec openroad -python -no_init -exit -threads 1 \
      [file join $root scripts clock_detours.py] 2>@1} text]} {
    error "scripts/clock_detours.py failed: $text"
  }
  puts [lindex [split [string trim $text] "\n"] end]
  if {![regexp {clock detours: \d+ of \d+ clock nets} $text]} {
    error "scripts/clock_detours.py wrote no count"
  }
}
lassign [route_attempts $retry_log 6] attempt history

step "Read the ECO route ([file tail $start], attempt $attempt)"
load_stage $start
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the list
set guides [dict create]
set lengths [dict create]
set in [open $detours]
set name ""
while {[gets $in line] >= 0} {
  switch -- [lindex $line 0] {
    net {
      set name [lindex $line 1]
      dict set lengths $name [lrange $line 2 3]
      dict set guides $name {}
    }
    guide {
      if {$name eq ""} {
        error "$detours: a guide before any net"
      }
      dict lappend guides $name [lrange $line 1 end]
    }
    default {
      error "$detours: unread line '$line'"
    }
  }
}
close $in

if {$start eq $eco_db} {
  set reach [expr {round([setting CLOCK_GUIDE_REACH 30] * [$block getDbUnitsPerMicron])}]
  dict for {name boxes} $guides {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "detoured net $name is not in the design"
    }
    if {[llength $boxes] == 0} {
      error "detoured net $name has no guides on the route stage's database"
    }
    lassign [dict get $lengths $name] old_um new_um
    # Widen the old guides to the pins that lie off them
    foreach iterm [$net getITerms] {
      set pin [[$iterm getInst] getBBox]
      set px1 [$pin xMin]; set py1 [$pin yMin]; set px2 [$pin xMax]; set py2 [$pin yMax]
      set covered 0
      foreach box $boxes {
        lassign $box layer via x1 y1 x2 y2
        if {$x1 <= $px1 && $y1 <= $py1 && $x2 >= $px2 && $y2 >= $py2} {
          set covered 1
          break
        }
      }
      if {$covered} {
        continue
      }
      set widened 0
      set new_boxes {}
      foreach box $boxes {
        lassign $box layer via x1 y1 x2 y2
        if {$x1 - $reach <= $px2 && $x2 + $reach >= $px1 && $y1 - $reach <= $py2 && $y2 + $reach >= $py1} {
          set box [list $layer $via [expr {min($x1, $px1)}] [expr {min($y1, $py1)}] \
            [expr {max($x2, $px2)}] [expr {max($y2, $py2)}]]
          incr widened
        }
        lappend new_boxes $box
      }
      if {$widened == 0} {
        error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of $name lies more than\
          [setting CLOCK_GUIDE_REACH 30] um from the route stage's guides"
      }
      set boxes $new_boxes
      puts "$name: [[$iterm getInst] getName] pin [[$iterm getMTerm] getName] not inside one guide of the route stage, $widened guides widened to its cell"
    }
    # Give the net the route stage's guides and take its wire
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach box $boxes {
      lassign $box layer via x1 y1 x2 y2
      set layer_obj [$tech findLayer $layer]
      set via_obj [$tech findLayer $via]
      odb::dbGuide_create $net $layer_obj $via_obj [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "$name: $new_um um of wire where the route stage had $old_um um; [llength $boxes] guides of the route stage"
  }
}

if {[dict size $guides] == 0} {
  step "No detoured clock net: the ECO route stays as it is"
} else {
  step "Route the detoured clock nets in detail"
  set report $flow_dir/5_${eco_tag}_clock_drc.rpt
  route_or_mend [list -output_drc $report -verbose 1] $retry_db $retry_log $attempt $history
  count_markers $report
  step "Check antennas"
  check_antennas -report_file $flow_dir/5_${eco_tag}_clock_antenna.rpt
}

step "Write the database"
global_connect
write_db $flow_dir/5_${eco_tag}_clock.odb

step "Extract"
read_sdc $sdc_func
set_propagated_clock [all_clocks]
extract_corners clock
report_misses clock

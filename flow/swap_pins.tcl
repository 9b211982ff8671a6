# Route stage, second step: swap equivalent pins at the router's last markers
#
# Runs after flow/route.tcl, or with SWAP_STAGE=eco (eco2 in the ECO's second round) after
# flow/eco_route.tcl (5_eco.odb and 5_eco_drc.rpt in place of 5_route.odb
# and 5_route_drc.rpt), in a process of its own. If the route ended
# with no marker, it does nothing. Otherwise, for each marker between two
# nets that enter one cell on two input pins which the cell's function
# treats alike (every output is unchanged when the two inputs are
# exchanged, by the truth table of the kit's Liberty functions), it
# exchanges the two nets on those pins, takes both nets' wires, routes in
# detail again with every other wire kept, and writes the stage's database
# and its marker report again.
#
# Why: the strip revision's route ended with one met1 short from its 33rd
# pass on (runs/place-strip-chains.rst): in the a32o_1 _119382_ the net of
# pin B1 crossed the met1 stub of pin B2 to reach its driver east of the
# cell. Padding the two cells by a site did not clear it; exchanging B1 and
# B2, which the function (A1&A2&A3) | (B1&B2) treats alike, did, and the
# router ended with no marker after its second pass.
#
# With SWAP_ROOM=1, a marker between two nets that share no such pair of
# pins gets room instead: the cells on the two nets whose outlines lie
# within half a micron of the marker get a site of padding on either side
# and are legalized again (flow/eco_procs.tcl, free_pin_access, as the
# routes' retries do), and the nets of every cell that moves lose their
# wires. Why: the base's route held three markers for the last seven of its
# passes; one was a met1 short between pins A2 and A3 of an a32o_1, the
# other two met1 spacing markers between an inv_1 and the a31oi_1 that
# abuts it on the west, on two nets that share no cell (runs/eco-stage.rst).
# It is off by default: on that route, with the swap of the first and room
# for the two cells of the others, the router left 32 markers for many
# passes where there had been 3.

source [file join [file dirname [info script]] setup.tcl]

set stage [setting SWAP_STAGE route]
if {$stage ni {route eco eco2}} {
  error "SWAP_STAGE is $stage: route, eco or eco2"
}
# A study's route (ROUTE_STUDY=1, flow/route.tcl) stops after two passes
# and is taken on with its markers, for the ECO's route to finish; a swap
# would start a full detailed route of its own, so it is left out.
if {$stage eq "route" && [setting ROUTE_STUDY 0]} {
  puts "ROUTE_STUDY=1: the route is taken on with its markers, no pins swapped"
  exit 0
}
set report $flow_dir/5_${stage}_drc.rpt
if {![file exists $report]} {
  error "$report is missing: run the $stage stage first"
}

# Read the markers' nets
set in [open $report]
set text [read $in]
close $in
set pairs {}
set places {}
set markers 0
set number {(-?[0-9.]+)}
foreach {block x1 y1 x2 y2} [regexp -all -inline "violation type:\[^\n\]*\n\\s*srcs:\[^\n\]*\n\\s*bbox = \\($number, $number\\) - \\($number, $number\\)" $text] {
  incr markers
  set nets [lsort -unique [regexp -all -inline {net:\S+} $block]]
  if {[llength $nets] == 2} {
    set pair [list [string range [lindex $nets 0] 4 end] [string range [lindex $nets 1] 4 end]]
    lappend pairs $pair
    lappend places [list $pair [list $x1 $y1 $x2 $y2]]
  }
}
if {$markers != [count_markers $report]} {
  error "read $markers markers in $report, where the report holds [count_markers $report]"
}
if {$markers == 0} {
  puts "the route ended with no marker: no pins to swap"
  exit 0
}

step "Read the route with $markers markers"
load_stage $flow_dir/5_${stage}.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# Equivalence of two input pins, by the truth table of the typical
# corner's Liberty functions (flow/swap_procs.tcl)
source [file join [file dirname [info script]] swap_procs.tcl]
proc swappable {inst pin_a pin_b} {
  set inputs {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend inputs [$mterm getName]
    }
  }
  return [swap_equivalent $::corner_lib(typical) [[$inst getMaster] getName] $inputs $pin_a $pin_b]
}

step "Swap equivalent pins at the markers"
set swapped_nets [dict create]
set swapped_pairs [dict create]
set swaps 0
foreach pair [lsort -unique $pairs] {
  lassign $pair name_a name_b
  set net_a [$block findNet [string map {\\ {}} $name_a]]
  set net_b [$block findNet [string map {\\ {}} $name_b]]
  if {$net_a eq "NULL" || $net_b eq "NULL"} {
    puts "marker between $name_a and $name_b: a net is not in the design (a supply or an obstruction)"
    continue
  }
  set done 0
  foreach iterm_a [$net_a getITerms] {
    if {$done || [[$iterm_a getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm_a getInst]
    foreach iterm_b [$net_b getITerms] {
      if {[$iterm_b getInst] ne $inst || [[$iterm_b getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set pin_a [[$iterm_a getMTerm] getName]
      set pin_b [[$iterm_b getMTerm] getName]
      if {![swappable $inst $pin_a $pin_b]} {
        puts "[$inst getName]: $pin_a and $pin_b are not equivalent"
        continue
      }
      $iterm_a disconnect
      $iterm_b disconnect
      $iterm_a connect $net_b
      $iterm_b connect $net_a
      puts "[$inst getName] ([[$inst getMaster] getName]): $pin_a now on [$net_b getName], $pin_b on [$net_a getName]"
      dict set swapped_nets [$net_a getName] $net_a
      dict set swapped_nets [$net_b getName] $net_b
      dict set swapped_pairs $pair 1
      incr swaps
      set done 1
      break
    }
  }
}

step "Give room at the other markers"
# Cells of the marker's two nets within half a micron of it, placed and not
# macros
set dbu [$block getDefUnits]
set margin 0.5
set pad [dict create]
foreach place $places {
  lassign $place pair box
  if {[dict exists $swapped_pairs $pair]} {
    continue
  }
  lassign $box x1 y1 x2 y2
  set near {}
  foreach name $pair {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set b [$inst getBBox]
      if {[$b xMin] <= ($x2 + $margin) * $dbu && [$b xMax] >= ($x1 - $margin) * $dbu &&
          [$b yMin] <= ($y2 + $margin) * $dbu && [$b yMax] >= ($y1 - $margin) * $dbu} {
        dict set pad [$inst getName] $inst
        lappend near [$inst getName]
      }
    }
  }
  puts "marker between [lindex $pair 0] and [lindex $pair 1] at ($x1, $y1): cells [lsort -unique $near]"
}
if {![setting SWAP_ROOM 0]} {
  if {[dict size $pad]} {
    puts "SWAP_ROOM is off: [dict size $pad] cells at markers without a swap keep their places"
  }
  set pad [dict create]
}
if {$swaps == 0 && [dict size $pad] == 0} {
  puts "no marker lies between equivalent pins of one cell or next to a placed cell of its nets: the route stays as it is"
  exit 0
}
if {[dict size $pad]} {
  source [file join [file dirname [info script]] eco_procs.tcl]
  free_pin_access [dict values $pad]
}
dict for {name net} $swapped_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

step "Route the swapped and moved cells' nets in detail"
file rename -force $report $flow_dir/5_${stage}_drc_before_swap.rpt
detailed_route -output_drc $report -verbose 1
count_markers $report

step "Check antennas"
check_antennas -report_file $flow_dir/5_${stage}_antenna.rpt

step "Write the routed database"
global_connect
write_db $flow_dir/5_${stage}.odb

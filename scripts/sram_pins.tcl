# SRAM input drivers and slews

source [file join [file dirname [info script]] .. flow setup.tcl]

set db_file [setting DB $flow_dir/3_place.odb]
set spef_file [setting SPEF ""]
set report_file [setting REPORT $flow_dir/sram_pins.rpt]

# Hold each driver within this distance of its pin
# The placement step puts it 4 um out from the macro edge, and legalization
# can move it a row or a few sites further.
set distance_limit 20.0
set pin_slew_limit 0.04

puts "SRAM address, mask and select pins of $db_file"
if {![file exists $db_file]} {
  puts "FAIL: $db_file does not exist"
  exit 1
}

set failures 0
if {[catch {
  load_stage $db_file
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  if {$spef_file ne ""} {
    read_spef -corner slow $spef_file
  } else {
    estimate_parasitics -placement
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Measure every switching pin
  set out [open $report_file w]
  puts $out [format "%-40s %-30s %8s %8s" pin driver distance slew]
  set pins 0
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![regexp {^(addr[01]|wmask0|csb[01]|web0)(\[|$)} $pin_name]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        error "[$inst getName]/$pin_name has no driver"
      }
      set driver [[$net getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      if {[string match *__conb_* $master]} continue
      incr pins

      # Measure the driver's distance to the pin
      set box [$iterm getBBox]
      set driver_box [$driver getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax]) - ([$driver_box xMin] + [$driver_box xMax])) \
        + abs(([$box yMin] + [$box yMax]) - ([$driver_box yMin] + [$driver_box yMax]))) / 2.0 / $units}]

      # Read the slew, which is the worst of the corners and so the slow one's
      set sta_pin ""
      foreach candidate [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_full_name $candidate] eq "[$inst getName]/$pin_name"} {
          set sta_pin $candidate
        }
      }
      if {$sta_pin eq ""} {
        error "[$inst getName]/$pin_name is not in the timing graph"
      }
      set slew [get_property $sta_pin slew_max]
      if {$slew > $pin_slew_limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$inst getName]/$pin_name
      }
      puts $out [format "%-40s %-30s %8.1f %8.3f" [$inst getName]/$pin_name $master $distance $slew]
      if {$distance > $distance_limit} {
        puts "FAIL  [$inst getName]/$pin_name is driven from [format %.1f $distance] um away by [$driver getName] ($master)"
        incr failures
      }
    }
  }
  close $out
  if {$pins == 0} {
    error "no switching SRAM pin found"
  }
  puts [format "%d switching pins, %d with a driver over %.0f um away" $pins $failures $distance_limit]
  puts [format "slow corner slew: worst %.3f ns at %s, %d pins over %.2f ns" $worst $worst_pin $over $pin_slew_limit]
  puts "pin list in $report_file"
} message]} {
  puts "FAIL: $message"
  exit 1
}

if {$failures} {
  puts "FAIL: $failures SRAM pins are not driven at the pin"
  exit 1
}
puts "PASS: every switching SRAM address, mask and select pin is driven within $distance_limit um"

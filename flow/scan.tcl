# Scan replacement

source [file join [file dirname [info script]] setup.tcl]

step "Read the synthesized netlist"
read_libraries
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $netlist_dir/1_synth.v
link_design $top
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]

source [file join [file dirname [info script]] trace.tcl]

# Swap every flop for its scan twin
# A scan twin has the same pins plus SCD and SCE, so the instance is rebuilt
# under its own name. SCE joins scan_en now, and SCD waits for stitching.
step "Replace flops"
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "the netlist has no scan_en port"
}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set replaced 0
foreach inst $flops {
  set master [[$inst getMaster] getName]
  regsub {__df} $master {__sdf} twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "$master has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr replaced
}
puts "replaced $replaced flops"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__(df|edf)} [[$inst getMaster] getName]]} {
    error "[$inst getName] is still a plain flop"
  }
}

# Check the clock gates' test enable
set gates 0
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp* [[$inst getMaster] getName]]} {
    incr gates
    if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
      error "clock gate [$inst getName] has its test enable off scan_en"
    }
  }
}
puts "clock gates with the test enable on scan_en: $gates"

# Plan the chains
# Chains 0 to 6 share the core_clk flops evenly and chain 7 takes the reg_clk
# flops, so no chain changes clock. A synchronizer's first stage may feed its
# second stage alone, so stitching puts the second stage right after it and
# never ends a chain on it.
step "Plan the chains"
set domain(clk) {}
set domain(reg_clk) {}
foreach inst [$block getInsts] {
  if {![regexp {__sdf} [[$inst getMaster] getName]]} continue
  set port [clock_root [[$inst findITerm CLK] getNet]]
  if {$port ni {clk reg_clk}} {
    error "flop [$inst getName] is clocked from '$port'"
  }
  lappend domain($port) [$inst getName]
}
set core_flops [llength $domain(clk)]
set register_flops [llength $domain(reg_clk)]
set chain_length [expr {$core_flops / 7}]
set longer_chains [expr {$core_flops % 7}]
set first_stages {}
foreach name [concat $domain(clk) $domain(reg_clk)] {
  if {[regexp {\.stage(\$|$)} $name]} {
    lappend first_stages $name
  }
}
set plan [open $flow_dir/1_scan_plan.txt w]
puts $plan "chain  clock     flops"
for {set chain 0} {$chain < 7} {incr chain} {
  set length [expr {$chain_length + ($chain < $longer_chains)}]
  puts $plan [format "%-6d %-9s %d" $chain core_clk $length]
}
puts $plan [format "%-6d %-9s %d" 7 reg_clk $register_flops]
puts $plan "\nsynchronizer first stages, never last in a chain:"
foreach name [lsort $first_stages] {
  puts $plan "  $name"
}
close $plan
puts "core_clk flops $core_flops in 7 chains of $chain_length or [expr {$chain_length + 1}], reg_clk flops $register_flops in chain 7"
puts "synchronizer first stages: [llength $first_stages]"

# Check the scan ports
foreach port {scan_en test_mode} {
  if {[$block findBTerm $port] eq "NULL"} {
    error "the netlist has no $port port"
  }
}
for {set chain 0} {$chain < 8} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $port] eq "NULL"} {
      error "the netlist has no $port port"
    }
  }
}

# Measure the standard-cell area
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  incr cells
}
puts [format "scan-inserted netlist: %d cells, %.0f um2" $cells $cell_area]

step "Write the scan-inserted netlist"
write_db $flow_dir/1_scan.odb
write_verilog $flow_dir/1_scan.v

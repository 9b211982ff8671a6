# Power grid

source [file join [file dirname [info script]] setup.tcl]

step "Read the floorplan"
load_stage $flow_dir/2_floorplan.odb

# Connect cells, taps and SRAMs to the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The met5 straps cross the whole core, SRAMs included, and are the block's
# supply pins. The met4 straps stop at the SRAMs, whose own met4 rings take over.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# Join each SRAM's met4 ring to the met5 straps that cross it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

step "Build the grid"
pdngen

# Check every supply net
# pdngen cannot yet join a turned SRAM's ring, whose met4 sides then run
# parallel to the met5 straps, so the column variant reports it and goes on
# to global routing for comparison only.
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MX MY R180}} {
    incr turned
  }
}
foreach net {VDD VSS} {
  if {$turned == 0} {
    check_power_grid -net $net
  } elseif {[catch {check_power_grid -net $net} message]} {
    puts "WARNING: $net is open at $turned turned SRAM: $message"
  }
}

step "Write the power grid"
write_db $flow_dir/2_pdn.odb

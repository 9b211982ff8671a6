# Flow setup

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Paths
set root [file normalize [file join [file dirname [info script]] ..]]
set flow_dir [file normalize [setting FLOW_DIR $root/build/flow]]
set netlist_dir [file normalize [setting NETLIST_DIR $flow_dir]]
file mkdir $flow_dir

# Revision
# The strip revision htd_b takes its kept pins and its scan chain order from
# the base's build folder.
set revision [setting REVISION htd]
if {$revision ni {htd htd_b}} {
  error "REVISION is htd or htd_b, not $revision"
}
set base_dir [file normalize [setting BASE_DIR $root/build/flow]]
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# Design
set top htd
set sdc_func $root/constraints/func.sdc
set sdc_shift $root/constraints/shift.sdc
set threads [setting NUM_THREADS 4]

# Kit views
# Use the platform's technology and cell LEFs, which are the ones sign-off reads.
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
source [file join [file dirname [info script]] sram_lef.tcl]
set sram_lefs [sram_lef_copies $sram_dir/lef $flow_dir/sram $srams]

# Corners
set corners {slow typical fast}
set corner_lib(slow) $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(typical) $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set corner_lib(fast) $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corner_rc(slow) max
set corner_rc(typical) nom
set corner_rc(fast) min

# Copy the SRAM views without their 0.04 ns pin limit
# No cell meets that limit at the slow corner, and repair_design stops on it
# (RSZ-0090). The SDC's own max transition holds those pins instead.
set sram_libs {}
file mkdir $flow_dir/sram
foreach sram $srams {
  set source $sram_dir/lib/${sram}_TT_1p8V_25C.lib
  set copy $flow_dir/sram/${sram}_TT_1p8V_25C.lib
  if {![file exists $copy] || [file mtime $copy] < [file mtime $source]} {
    set in [open $source]
    set text [read $in]
    close $in
    regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*$} $text "" text
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
  }
  lappend sram_libs $copy
}

# Cells kept out of synthesis and repair
# Enable flops are left out because their scan twins add a second mux level.
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
  sky130_fd_sc_hd__sedfxtp_* sky130_fd_sc_hd__sedfxbp_*
}
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set port_buffer sky130_fd_sc_hd__buf_4
set tie_cell sky130_fd_sc_hd__conb_1

# Synthesis
set abc_script [setting ABC_SCRIPT delay]

# Floorplan
# The outline is frozen at the scan-inserted cell area measured at RTL
# freeze. CELL_AREA_UM2= sizes it from the netlist's own area instead.
set utilization 0.44
set strip_utilization 0.48
set aspect_ratio 1.5
set core_margin 10.0
set channel [setting CHANNEL_UM 25.0]
set fifo_place [setting FIFO_PLACE row]
set cell_area_frozen [expr {[info exists ::env(CELL_AREA_UM2)] ? $::env(CELL_AREA_UM2) : 892079.3248}]
set pin_keepout_east 50.0
set result_width 25.0

# Power grid
set rail_width 0.48
set strap4_width 1.6
# The met4 straps stand at five times the first pitch of 27.14 um. Each strap
# pair, with the via stacks that join it to every rail, takes met2 and met3
# tracks as well as met4, and at 27.14 um the grid cost global routing 6.7%
# of its capacity and most of its overflow (runs/pdn-strap-pitch.rst). The
# drop along a met1 rail to the nearest strap stays in the microvolts. An odd
# multiple of 27.14 um keeps every via stack's met2 pad clear of the met2
# tracks with the VSS shift of pdn.tcl.
set strap4_pitch [setting STRAP4_PITCH 135.7]
set strap5_width 1.6
set strap5_pitch 27.2

# Placement
# The part of the strip beside the band is open to logic, which leaves room
# for a target under the floorplan's 60% limit.
# The routability mode is on, and may raise the target density to 0.60, the
# density map's limit, to make room for the cells that it inflates where
# routing is congested. On the netlist with the arrays' rotating columns,
# plain placement diverged in its last iterations (global-route overflow
# 100,810) where this mode gave 6,714. Held to 0.58 it could inflate nothing
# on the base, whose band fills 57% of its free area.
# The strip revision's band fills 59.6% of its free area, so there the
# placer's target is 0.60 from the start and the mode has no room: it asked
# for 0.620 and reverted, and pass control's constant tables stayed one blob
# at the band's west edge (1,905 overflow before the tree). With a cap of 0.63
# the strip's global route overflowed by 144 before the tree and 405 after it,
# at the price of 68 density tiles up to 61.8% (runs/place-strip-chains.rst),
# so the strip revision takes 0.63 while the density map stays open for it.
# Timing-driven placement stalls in its virtual repair of scan_en.
set place_density [setting PLACE_DENSITY 0.58]
set place_overflow [setting PLACE_OVERFLOW 0.1]
set place_timing_driven [setting PLACE_TIMING_DRIVEN 0]
set place_routability_driven [setting PLACE_ROUTABILITY_DRIVEN 1]
set place_routability_max_density [setting PLACE_ROUTABILITY_MAX_DENSITY [expr {$revision eq "htd" ? 0.60 : 0.63}]]

# Routing
set signal_layers met1-met4
set clock_layers met3-met4
set layer_adjustment {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# Read the libraries of every corner
proc read_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    read_liberty -corner $corner $::corner_lib($corner)
    foreach lib $::sram_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Set wire parasitics of every corner from the kit's extraction rules
# Each layer gets the rules' resistance at minimum width, and the coupling to
# neighbours at twice the minimum spacing on both sides plus the fringe to
# the substrate.
proc set_rc_from_rules {} {
  set layers {2 met1 3 met2 4 met3 5 met4 6 met5}
  foreach corner $::corners {
    set in [open $::rcx_dir/rules.openrcx.sky130A.$::corner_rc($corner).calibre]
    set section ""
    array unset rows
    while {[gets $in line] >= 0} {
      set line [string trim $line]
      if {[regexp {^Metal (\d+) (RESOVER|OVER) 0$} $line -> metal kind]} {
        set section $kind,$metal
        set rows($section) {}
      } elseif {[string match "END DIST" $line]} {
        set section ""
      } elseif {$section ne "" && [string is double -strict [lindex $line 0]]} {
        lappend rows($section) $line
      }
    }
    close $in
    foreach {metal layer} $layers {
      set resistance [lindex $rows(RESOVER,$metal) 0 end]
      set table $rows(OVER,$metal)
      set spacing [expr {2 * [lindex $table 0 0]}]
      set best [lindex $table 0]
      foreach row $table {
        if {abs([lindex $row 0] - $spacing) < abs([lindex $best 0] - $spacing)} {
          set best $row
        }
      }
      set capacitance [expr {2 * [lindex $best 1] + [lindex $best 2]}]
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -corner $corner -signal -layers {met2 met3}
    set_wire_rc -corner $corner -clock -layers {met3 met4}
  }
}

# Load a stage's database with its libraries and parasitic estimates
proc load_stage {db} {
  read_libraries
  read_db $db
  set_dont_use $::dont_use
  set_rc_from_rules
  set_thread_count $::threads
}

# Print a step and the time it started
proc step {text} {
  puts "\n== [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Count the detailed router's markers in its report
proc count_markers {report} {
  set markers 0
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $in
  puts "router markers: $markers"
  return $markers
}

# Route globally with the flow's layers and adjustments
# Signals take met1 to met4, and met5 is left to the power grid. The
# adjustments reserve capacity for detailed routing; they are set here and
# not before placement, because the placer reads them too and would inflate
# every cell. When the router's extra rip-up rounds overrun an edge count
# (GRT-0229), the route is rerun without them, so that the overflow is still
# reported. Ten rounds, not the default fifty, bound the run time and keep
# studies comparable: on the trial placement fifty rounds took 44 minutes and
# left the overflow where none left it (77,089), and an overflowing route can
# diverge with fifty (67,000 against 17,383 at ten).
proc route_globally {report} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layer adjustment} $::layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  step "Route globally"
  set congestion_iterations [setting GRT_CONGESTION_ITERATIONS 10]
  if {[catch {global_route -allow_congestion -verbose -congestion_iterations $congestion_iterations \
        -congestion_report_file $report} message]} {
    puts "global_route stopped: $message"
    step "Route globally without extra rounds"
    global_route -allow_congestion -verbose -congestion_iterations 0 -congestion_report_file $report
  }
}

# Sum the global router's overflow over the signal layers
# It is read from the gcell grid that the router stores in the database, with
# the layer adjustments in its capacity, as the router's own total counts it.
# A database without a routed grid is an error, not a zero.
proc grid_overflow {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "no global route in the database"
  }
  set columns [llength [$grid getGridX]]
  set lines [llength [$grid getGridY]]
  set overflow 0
  set usage_sum 0
  foreach name [list met1 met2 met3 met4] {
    set layer [$tech findLayer $name]
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $lines} {incr y} {
        set capacity [$grid getCapacity $layer $x $y]
        set usage [$grid getUsage $layer $x $y]
        set usage_sum [expr {$usage_sum + $usage}]
        if {$usage > $capacity} {
          set overflow [expr {$overflow + int($usage - $capacity)}]
        }
      }
    }
  }
  if {$usage_sum == 0} {
    error "the database's gcell grid holds no routing usage"
  }
  return $overflow
}

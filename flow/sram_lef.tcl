# SRAM LEF copies

# Copy an SRAM LEF with a gate area on every input pin
# The kit's SRAM LEFs state no antenna values, so the router and
# check_antennas would take every net into an SRAM as safe. Each input pin
# gets 'ANTENNAGATEAREA 0.06 ;', which lets repair_antennas protect it.
# The copy is rewritten only when its text changes, through a temporary
# file, so that stages running side by side never read half a file.
proc write_sram_lef {source copy {gate_area 0.06}} {
  set in [open $source]
  set text [read $in]
  close $in
  if {[regexp {ANTENNAGATEAREA} $text]} {
    error "$source already states antenna gate areas"
  }

  # Add the gate area after each input direction
  set inputs [regsub -all -line {^(\s*)DIRECTION\s+INPUT\s*;\s*$} $text \
    "&\n\\1ANTENNAGATEAREA $gate_area ;" text]
  if {$inputs == 0} {
    error "$source has no input pins"
  }

  # Write only a changed copy
  if {[file exists $copy]} {
    set in [open $copy]
    set old [read $in]
    close $in
    if {$old eq $text} {
      return $inputs
    }
  }
  file mkdir [file dirname $copy]
  set temporary $copy.[pid]
  set out [open $temporary w]
  puts -nonewline $out $text
  close $out
  file rename -force $temporary $copy
  return $inputs
}

# Make the copies of every SRAM and return their paths
proc sram_lef_copies {lef_dir copy_dir srams} {
  set copies {}
  foreach sram $srams {
    set copy $copy_dir/$sram.lef
    write_sram_lef $lef_dir/$sram.lef $copy
    lappend copies $copy
  }
  return $copies
}

# Pin swap equivalence, for flow/swap_pins.tcl and its test
# (scripts/swap_pins_test.tcl). Plain Tcl, no database: a cell's output
# functions come from a Liberty file's text, and two input pins are
# equivalent when every output function gives the same value for every
# input vector with the two pins' values exchanged.

# Text of one cell in a Liberty file, or an empty string if it is not there
proc liberty_cell_text {liberty_path master_name} {
  global liberty_text
  if {![info exists liberty_text($liberty_path)]} {
    set in [open $liberty_path]
    set liberty_text($liberty_path) [read $in]
    close $in
  }
  set text $liberty_text($liberty_path)
  set start [string first "cell (\"$master_name\")" $text]
  if {$start < 0} {
    return ""
  }
  set next [string first "cell (\"" $text [expr {$start + 1}]]
  if {$next < 0} {
    set next [string length $text]
  }
  return [string range $text $start $next]
}

# Output functions of one cell in a Liberty file
# Returns the function strings, or an empty list if the cell is not there.
proc liberty_functions {liberty_path master_name} {
  set functions {}
  foreach line [regexp -all -inline {[\s]function\s*:\s*\"[^\"]*\"} \
      [liberty_cell_text $liberty_path $master_name]] {
    regexp {\"([^\"]*)\"} $line -> function
    lappend functions $function
  }
  return $functions
}

# Evaluate a Liberty function for values of its inputs
# The kit writes & or * for and, | or + for or, ^ and !, which Tcl's expr
# reads as & | ^ and ! on 0 and 1; a name or operator left over is an
# error, and the caller then counts the pins as not equivalent.
proc evaluate {function values} {
  foreach {name value} $values {
    regsub -all "\\m$name\\M" $function $value function
  }
  if {[regexp {[^01&|^!()*+ \t]} $function]} {
    error "function $function has a name or operator left"
  }
  return [expr [string map {* & + |} $function]]
}

# 1 if exchanging pin_a and pin_b of the cell leaves every output unchanged
# inputs lists the cell's signal input pins; a cell with no function in
# the file, a pin that is not an input, more than eight inputs or a function
# that can't be read gives 0.
proc swap_equivalent {liberty_path master_name inputs pin_a pin_b} {
  set functions [liberty_functions $liberty_path $master_name]
  if {[llength $functions] == 0} {
    return 0
  }
  if {$pin_a eq $pin_b || $pin_a ni $inputs || $pin_b ni $inputs || [llength $inputs] > 8} {
    return 0
  }
  foreach function $functions {
    for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
      set values {}
      set index 0
      foreach name $inputs {
        dict set values $name [expr {($code >> $index) & 1}]
        incr index
      }
      set swapped $values
      dict set swapped $pin_a [dict get $values $pin_b]
      dict set swapped $pin_b [dict get $values $pin_a]
      if {[catch {expr {[evaluate $function $values] != [evaluate $function $swapped]}} differs]} {
        puts "$master_name: $differs"
        return 0
      }
      if {$differs} {
        return 0
      }
    }
  }
  return 1
}

# Test of the pin swap's equivalence check (flow/swap_procs.tcl)
#
# Run with tclsh: tclsh scripts/swap_pins_test.tcl LIBERTY
# For each case it reads the cell's input pins from the Liberty file, asks
# swap_equivalent whether the two pins may be exchanged, and compares the
# answer with the one that the cell's function gives by hand. It prints a
# line per case and exits 1 if any answer differs or a cell is missing.

source [file join [file dirname [info script]] .. flow swap_procs.tcl]

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh scripts/swap_pins_test.tcl LIBERTY"
  exit 2
}
set liberty [lindex $argv 0]

# Input pins of a cell, in the order of the Liberty file
proc liberty_inputs {liberty_path master_name} {
  set cell [liberty_cell_text $liberty_path $master_name]
  set inputs {}
  set positions [regexp -all -indices -inline {[\s]pin \(\"\w+\"\)} $cell]
  lappend positions [list [string length $cell] [string length $cell]]
  for {set i 0} {$i < [llength $positions] - 1} {incr i} {
    set from [lindex $positions $i 0]
    set to [lindex $positions [expr {$i + 1}] 0]
    set pin [string range $cell $from $to]
    regexp {pin \(\"(\w+)\"\)} $pin -> name
    if {[regexp {direction\s*:\s*\"input\"} $pin]} {
      lappend inputs $name
    }
  }
  return $inputs
}

# cell, pin, pin, expected answer, and why
set cases {
  a32o_1    B1   B2   1 "X = (A1&A2&A3) | (B1&B2): the swap of the strip route"
  a32o_1    A1   A3   1 "inputs of one and term"
  a32o_1    A1   B1   0 "inputs of different and terms"
  nand2_1   A    B    1 "symmetric"
  xor2_1    A    B    1 "symmetric"
  xnor3_1   A    C    1 "symmetric"
  mux2_1    A0   A1   0 "data inputs under a select"
  mux2_1    A0   S    0 "data and select"
  o21ai_0   A1   A2   1 "inputs of the or term"
  o21ai_0   A2   B1   0 "or term against the and input"
  a21boi_0  A1   A2   1 "and term of an inverted-input cell"
  a21boi_0  A1   B1_N 0 "B1_N is inverted, and its name holds B1"
  a2bb2o_1  A1_N A2_N 1 "both inverted inputs of one term"
  a2bb2o_1  A2_N B1   0 "inverted term against plain term"
  and4b_1   A_N  B    0 "inverted input against plain input"
  and4b_1   B    D    1 "plain inputs of one and"
  maj3_1    A    C    1 "majority is symmetric"
  fa_1      A    CIN  1 "full adder: sum and carry symmetric in all three"
  ha_1      A    B    1 "half adder"
  dfxtp_1   CLK  D    0 "a flop has no combinational function of both"
  nand2_1   A    Y    0 "Y is an output"
  nand2_1   A    A    0 "a pin with itself"
  no_such_cell A B    0 "a cell not in the file"
}

# Made-up cells in a Liberty file of their own: one where a pin's name
# begins another's (the kit's combinational cells have none, so only this
# case shows that a pin's value replaces the whole name in the function),
# and one with two outputs of which only the second tells the pins apart
set fake_text {library ("names") {
    cell ("names__prefix_1") {
        pin ("A") {
            direction : "input";
        }
        pin ("AB") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A&!AB) | (AB&!A)";
        }
    }
    cell ("names__two_outputs_1") {
        pin ("A") {
            direction : "input";
        }
        pin ("B") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "A*B";
        }
        pin ("Y") {
            direction : "output";
            function : "A*!B";
        }
    }
}
}
set fake [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] swap_pins_test_[pid].lib]
set out [open $fake w]
puts $out $fake_text
close $out

set failures 0
set count 0
lappend cases names__prefix_1 A AB 1 "made-up cell: X = A xor AB, pin A's name begins AB's" \
  names__two_outputs_1 A B 0 "made-up cell: X = A and B is symmetric, Y = A and not B is not"
foreach {cell pin_a pin_b expected why} $cases {
  incr count
  if {[string match names__* $cell]} {
    set master $cell
    set file $fake
  } else {
    set master sky130_fd_sc_hd__$cell
    set file $liberty
  }
  set inputs [liberty_inputs $file $master]
  if {$cell ne "no_such_cell" && [llength $inputs] == 0} {
    puts "FAIL $master: not in $file"
    incr failures
    continue
  }
  set answer [swap_equivalent $file $master $inputs $pin_a $pin_b]
  if {$answer == $expected} {
    puts "ok   $cell $pin_a $pin_b -> $answer ($why)"
  } else {
    puts "FAIL $cell $pin_a $pin_b -> $answer, expected $expected ($why)"
    incr failures
  }
}
file delete $fake
puts "$count cases, $failures failed"
exit [expr {$failures > 0}]

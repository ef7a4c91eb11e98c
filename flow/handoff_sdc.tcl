# Hand-off constraints of one mode

source [file dirname [info script]]/handoff_common.tcl
need_file $database
need_file $parasitics
set mode $::env(HANDOFF_MODE)
set mode_sdc constraints/$mode.sdc
need_file $mode_sdc

# Read both corners as the flow does
define_corners slow fast
source $::env(PLATFORM_TCL)
foreach corner {slow fast} {
  set libraries $::env([string toupper $corner]_LIB_FILES)
  puts "handoff: reading [llength $libraries] Liberty files for the $corner corner"
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}

# Open the database with its parasitics
puts "handoff: reading $database and $parasitics"
read_db $database
foreach corner {slow fast} {
  read_spef -corner $corner $parasitics
}

# Read the mode's constraints with the tree built
# The port budgets are set against the register nearest the mean clock arrival, which
# /opt/signoff/sdc.tcl picks from the routed tree. write_sdc keeps that register's clock pin as
# the -reference_pin of each port delay, so the written file needs neither that script nor the
# tree's figures.
puts "handoff: reading $mode_sdc"
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Record the worst slacks for the read-back
set file [open $work/${design}_$mode.slack.tsv w]
foreach corner {slow fast} {
  foreach side {max min} {
    set slack [worst_slack -corner $corner -$side]
    puts $file "$corner\t$side\t$slack"
    puts "handoff: $mode, $corner corner, worst $side slack [format %.2f $slack] ps"
  }
}
close $file

# Write the constraints and check that they no longer call the sign-off script
set raw $work/${design}_$mode.sdc
file delete $raw
write_sdc -no_timestamp -digits 4 $raw
need_file $raw
set file [open $raw r]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s} $text]} {
  error "handoff: $raw sources another file"
}
foreach word {at_mean_arrival mean_clock_arrival clock_arrival} {
  if {[string first $word $text] >= 0} {
    error "handoff: $raw still calls $word"
  }
}
set delays [regexp -all -line {^set_(input|output)_delay } $text]
if {!$delays || ![regexp -line {^create_clock } $text]} {
  error "handoff: $raw has no clock or no port delay"
}
set references {}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $pin 1
}
puts "handoff: $delays port delays in $raw against [dict size $references] reference pins:\
  [join [dict keys $references] {, }]"

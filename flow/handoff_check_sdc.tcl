# Mode constraints on the hand-off netlist at one corner

source [file dirname [info script]]/handoff_check_common.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set netlist $views/$design.v
set mode_sdc $views/${design}_$mode.sdc
set reference $::env(HANDOFF_SIGNOFF)
foreach path [list $netlist $parasitics $mode_sdc $reference] {
  need_file $path
}

# Take sign-off's worst slacks of this mode and corner for this database
# report.json names the database that sign-off read with its sha256, so figures of another run
# are refused rather than compared. The worst slacks to output ports are only in the text of
# their items, to 0.1 ps.
set file [open $reference r]
set report [read $file]
close $file
set digest [lindex [exec sha256sum $database] 0]
if {![regexp {"[^"]*6_final\.odb":\s*"([0-9a-f]{64})"} $report -> signed]} {
  error "handoff check: $reference names no 6_final.odb"
}
if {$signed ne $digest} {
  error "handoff check: $reference is of another database (sha256 $signed, $database $digest)"
}
set expected {}
foreach {side figure} {max setup min hold} {
  if {![regexp "\"${figure}_slack_${mode}_${corner}_ns\":\\s*\\x7b\\s*\"value\":\\s*(\[-+0-9.eE\]+)" $report -> value]} {
    error "handoff check: $reference has no figure ${figure}_slack_${mode}_${corner}_ns"
  }
  dict set expected $side [expr {$value * 1000.0}]
}
foreach {side item} {max_output output_setup min_output output_hold} {
  set pattern "\"name\":\\s*\"$item/$mode/$corner\",\\s*\"status\":\\s*\"\\w+\",\\s*\"text\":\\s*\"(\[-+0-9.eE\]+) ns"
  if {![regexp $pattern $report -> value]} {
    error "handoff check: $reference has no item $item/$mode/$corner"
  }
  dict set expected $side [expr {$value * 1000.0}]
}
unset report

# Plant an edited view in the bad run
# The copy holds every line of the mode's SDC except its timing derates.
if {$bad} {
  set file [open $mode_sdc r]
  set lines [split [read $file] \n]
  close $file
  set kept [lsearch -all -inline -not -regexp $lines {^set_timing_derate }]
  set mode_sdc $check/${design}_${mode}_bad.sdc
  set file [open $mode_sdc w]
  puts $file [join $kept \n]
  close $file
  plant slack "$mode_sdc, [expr {[llength $lines] - [llength $kept]}] set_timing_derate lines removed"
}

# Read the netlist, the parasitics and the constraints as the integration does
read_corner $corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
puts "handoff check: reading $netlist"
read_verilog $netlist
link_design $design
puts "handoff check: reading $parasitics"
read_spef $parasitics
puts "handoff check: reading $mode_sdc"
read_sdc $mode_sdc

# Find the worst slack to registers and macros, and to output ports
# The worst endpoint that is not a port lies within the first (outputs + 1) endpoints.
proc worst_slacks {side} {
  set count [expr {[llength [all_outputs]] + 1}]
  set inside ""
  foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
    if {![[get_property $path endpoint] is_top_level_port]} {
      set inside [get_property $path slack]
      set pin [get_full_name [get_property $path endpoint]]
      break
    }
  }
  set paths [find_timing_paths -path_delay $side -to [all_outputs]]
  set outside [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
  if {$inside eq "" || $outside eq ""} {
    error "handoff check: no $side path found to a register or to an output"
  }
  return [list $inside $outside $pin]
}

# Compare with sign-off
# Sign-off counts the port budgets from the register nearest the mean arrival at each corner, and
# the hand-off SDC from one register chosen at the slow and fast corners, so slacks of paths
# through ports may differ by the offset between the two registers. In run r6 that is 0.3 ps at
# SS and FF and 1.1 ps at TT. The worst hold path between registers at FF matches to 0.001 ps.
set tolerance 1.5
set rows {}
foreach side {max min} {
  lassign [worst_slacks $side] inside outside pin
  foreach {key value} [list $side $inside ${side}_output $outside] {
    set signed [dict get $expected $key]
    set difference [expr {$value - $signed}]
    puts [format "handoff check: %s %s %-10s worst slack %9.3f ps, sign-off %9.3f ps, difference %+.3f ps" \
      $mode $corner $key $value $signed $difference]
    if {abs($difference) > $tolerance} {
      fault slack [format "%s %s %s worst slack %.3f ps differs from sign-off's %.3f ps by more than %.2f ps" \
        $mode $corner $key $value $signed $tolerance]
    }
    lappend rows [list $mode $corner $key [format %.3f $value] [format %.3f $signed] [format %+.3f $difference]]
  }
  puts "handoff check: $mode $corner worst $side endpoint inside the block: $pin"
}
finish "the $mode constraints at $corner"
if {!$bad} {
  write_rows $check/sdc_${mode}_$corner.tsv $rows
}

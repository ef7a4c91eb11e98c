# Hand-off helpers

set design $::env(DESIGN_NAME)
set from [file normalize $::env(HANDOFF_FROM)]
set out [file normalize $::env(HANDOFF_DIR)]
set work [file normalize $::env(HANDOFF_WORK)]
set database $from/6_final.odb
set parasitics $from/6_final.spef
file mkdir $out $work

# Check an input of the finished flow
proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "handoff: $path is missing or empty"
  }
}

# Copy a view written in the work folder into the hand-off folder under a comment header
# The file appears under its final name only once it is complete.
proc publish {raw target style lines {writer ""}} {
  global database
  need_file $raw
  if {$writer eq ""} {
    set writer "written by [info script]"
  }
  set header [list "[file tail $target]: $writer (make handoff)" \
    "from $database" {*}$lines]
  set file [open $target.part w]
  switch $style {
    hash {
      foreach line $header { puts $file "# $line" }
    }
    slashes {
      foreach line $header { puts $file "// $line" }
    }
    block {
      puts $file "/*"
      foreach line $header { puts $file " * $line" }
      puts $file " */"
    }
  }
  set source [open $raw r]
  fcopy $source $file
  close $source
  close $file
  file rename -force $target.part $target
  puts "handoff: wrote $target, [file size $target] bytes"
}

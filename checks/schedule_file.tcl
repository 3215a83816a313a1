# Skew schedule file
# The flow reads the schedule in two ways: the partition's timing report and
# the project's clock checks read it as CSV with quoted fields
# (read_schedule), and the top's clock tree and clock repair stages split
# each row on every comma. Each row must give the same six fields to both,
# so no field may hold a comma, quoted or not. The check reads the file
# alone and needs no layout.

source [file join [file dirname [info script]] common.tcl]

run_check schedule_file {
  set schedule [require_file CHECK_SCHEDULE]
  set total 0
  foreach row_level {ll_port stadel_ll} {
    set rows [read_schedule $schedule $row_level]
    figure rows_$row_level [llength $rows]
    incr total [llength $rows]
  }
  verdict csv 1 "$total rows read as CSV, each with six fields"

  set file [open $schedule r]
  set text [read $file]
  close $file
  set number 0
  set split_rows 0
  set bad {}
  foreach line [split $text "\n"] {
    incr number
    set line [string trimright $line "\r"]
    if {$number == 1 || [string trim $line] eq ""} {
      continue
    }
    incr split_rows
    set count [llength [split $line ,]]
    if {$count != 6} {
      lappend bad "line $number splits into $count fields"
    }
  }
  if {$split_rows != $total} {
    lappend bad "$split_rows rows split against $total read as CSV"
  }
  if {[llength $bad] == 0} {
    verdict split 1 "$split_rows rows split on commas into six fields each"
  } else {
    verdict split 0 "[join $bad {; }] (the top's clock stages split on every comma)"
  }
}

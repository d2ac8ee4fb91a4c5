# ============================================================================
# patch_report.tcl -- the ECO steps' report, 5_patch.txt
# ============================================================================
# Sourced by patch_route.tcl and patch_trim.tcl. Each line of the report
# begins with the name of the step that wrote it. A step keeps the lines of
# the steps before it and drops its own and those after it, so a step that
# runs again replaces them.

set patch_steps {place func func2 shift trim fill}

proc start_report {report step} {
  set earlier [lrange $::patch_steps 0 [lsearch -exact $::patch_steps $step]-1]
  set kept {}
  if {[file exists $report]} {
    set stream [open $report]
    foreach line [split [string trimright [read $stream] \n] \n] {
      if {[lindex [split [string trim $line]] 0] in $earlier} {
        lappend kept $line
      }
    }
    close $stream
  }
  set stream [open $report w]
  foreach line $kept {
    puts $stream $line
  }
  close $stream
}

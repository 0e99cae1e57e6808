source flow/load.tcl
source flow/eco_steps.tcl

# An ECO or fix round leaves OUT/PREFIX_unrouted.odb, with the wires of its changed nets removed and
# its counts in PREFIX_counts.txt. This session routes those nets, fills the rows and writes
# OUT/TARGET.odb.
set stage $::env(STAGE)
set prefix $::env(PREFIX)
set target $::env(TARGET)
read_db $out/${prefix}_unrouted.odb

set handle [open $out/${prefix}_counts.txt]
set counts [string trim [read $handle]]
close $handle
set drc_report $out/${prefix}_drc.rpt

# DETAILED ROUTE
# The router can stop on a pin of an untouched net that has lost its access points beside a changed
# cell (DRT-1231). The session then records that net and ends, and the next session removes its
# wire as well and routes again. Routed again in the session that stopped, a block stalled at about
# 1,000 markers from its second iteration on, where a new session had 7 left after its fourth (run E1).
set blocked_file $out/${prefix}_blocked.txt
if {[dict get $counts cells_changed]} {
  set blocked {}
  if {[file exists $blocked_file]} {
    set handle [open $blocked_file]
    set blocked [split [string trim [read $handle]] "\n"]
    close $handle
  }
  foreach name $blocked {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1} message]} {
    set handle [open $::env(STAGE_LOG)]
    set log [read $handle]
    close $handle
    set found {}
    foreach {line inst_name term_name} [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $log] {
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} {
        error "$stage: no instance $inst_name after DRT-1231"
      }
      set net [[$inst findITerm $term_name] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend found [$net getName]
      }
    }
    if {![llength $found]} {
      error "$stage: detailed routing failed: $message"
    }
    set handle [open $blocked_file a]
    puts $handle [join [lsort -unique $found] "\n"]
    close $handle
    puts "$stage: route attempt $::env(ROUTE_ATTEMPT) stopped on pins without access; the next removes the wires of\
      [join [lsort -unique $found]]"
    exit 3
  }
  if {![file exists $drc_report]} {
    error "$stage: no router report $drc_report"
  }
}
set antenna_violations [check_antennas -report_file $out/${prefix}_antennas.txt]
set drc_count [count_markers $drc_report]
puts "$stage: $drc_count DRC markers, $antenna_violations antenna violations"

fill_block

set handle [open $out/${prefix}_counts.txt a]
puts $handle "drc_markers $drc_count"
puts $handle "antenna_violations $antenna_violations"
close $handle
write_db $out/$target.odb

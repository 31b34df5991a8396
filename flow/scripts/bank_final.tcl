# Final database, DEF and netlist of the top, and the timing on extracted parasitics
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 5_3_fill.odb
global_connect

# The platform gives the supply mesh's M8 and M9 no resistance, which stops
# any analysis of the grid (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Database and DEF go before extraction, which drops the router's patches
save_stage 6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def

# The GDS is streamed from this DEF. KLayout's reader merges a wire's last
# point into the segment before it and gives the whole end that point's
# extension, so "( 194370 * ) ( 194373 * 0 )" ends at 194373, where the
# database's wire reaches 194379, and the GDS lacked those ends (two in run
# bank_closure6). A last point with no extension within the half width of the
# point before it adds nothing to the database's shapes and is left out.
set def_file $::env(RESULTS_DIR)/6_final.def
set stream [open $def_file]
set text [read $stream]
close $stream
set pattern {\( (?:(\d+) \*|\* (\d+)) \)(\s+)\( (?:(\d+) \*|\* (\d+)) 0 \)(?=\s*(?:;|NEW))}
set edited ""
set start 0
set dropped 0
while {[regexp -start $start -indices $pattern $text match x1 y1 gap x2 y2]} {
  lassign $match match_start match_end
  set first_x [string range $text {*}$x1]
  set first_y [string range $text {*}$y1]
  set last_x [string range $text {*}$x2]
  set last_y [string range $text {*}$y2]
  set length -1
  if {$first_x ne "" && $last_x ne ""} {
    set length [expr {abs($last_x - $first_x)}]
  } elseif {$first_y ne "" && $last_y ne ""} {
    set length [expr {abs($last_y - $first_y)}]
  }
  if {$length >= 0 && $length < 9} {
    append edited [string range $text $start [expr {[lindex $gap 0] - 1}]]
    incr dropped
  } else {
    append edited [string range $text $start $match_end]
  }
  set start [expr {$match_end + 1}]
}
append edited [string range $text $start end]
set stream [open $def_file w]
puts -nonewline $stream $edited
close $stream
puts "Dropped $dropped wire end points within the extension of the point before"

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v

# One extraction, read into each corner on its own: read once, the fast
# corner's hold came out a few ps off sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Port budgets again, now from the extracted tree
read_sdc $::env(FLOW_SDC)

report_summary "Final"
report_corners "Final"
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

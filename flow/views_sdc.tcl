source flow/load.tcl
set_thread_count 1
read_db $::env(VIEWS_DB)

# CONSTRAINTS
# With the tree built, the port budgets resolve against this layout's clock arrival, so the SDC
# written below names the reference pins and needs nothing from the sign-off tool. The mode's file
# is read without read_timing_setup, which frees scan_en for the repairs. Sign-off holds it at 0.
set mode $::env(VIEWS_MODE)
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch { read_sdc constraints/jig_$mode.sdc } message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if { $failed } {
  error "constraints/jig_$mode.sdc: $message"
}
if { [regexp {WARNING|ERROR} $messages] } {
  error "constraints/jig_$mode.sdc does not read cleanly"
}

# RESOLVED SDC
set sdc $::env(VIEWS_DIR)/jig_$mode.sdc
write_sdc -no_timestamp $sdc
set stream [open $sdc]
set text [read $stream]
close $stream
if { [regexp -line {(^|[;\[\{])[ \t]*source[ \t].*} $text line] } {
  error "jig_$mode.sdc sources a file: $line"
}
if { [regexp -line {(^|[ \t\{"])/[^ \t/].*} $text line] } {
  error "jig_$mode.sdc holds an absolute path: $line"
}
puts "VIEWS jig_$mode.sdc [llength [split $text \n]] lines"

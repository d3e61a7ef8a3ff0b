# Every cell with its master, place and orientation, and every spare pin with its net and tie
read_db $::env(SPARE_DB)
source flow/spare_rules.tcl
set out [open $::env(SPARE_DUMP) w]
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  puts $out "CELL [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  if { ![is_spare $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set tie [tie_level $iterm]
    puts $out "PIN [$inst getName] [[$iterm getMTerm] getName] [expr { $net eq "NULL" ? "-" : [$net getName] }] [expr { $tie eq "" ? "-" : $tie }]"
  }
}
close $out
puts "SPARE DUMP written"

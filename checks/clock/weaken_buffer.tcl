# DELIBERATELY WRONG INPUT
# The clock buffer or inverter that drives the most clock pins becomes the weakest cell of its kind.
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set best ""
set best_fanout 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sky130_fd_sc_hd__((?:clk)?(?:buf|inv))_(\d+)$} $master -> kind drive] || $drive <= 1 } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set fanout 0
      foreach sink [[$iterm getNet] getITerms] {
        if { [$sink isInputSignal] && [[$sink getMTerm] getSigType] eq "CLOCK" } {
          incr fanout
        }
      }
      if { $fanout > $best_fanout } {
        set best $inst
        set best_fanout $fanout
      }
    }
  }
}
if { $best eq "" } {
  puts "CLOCKTREE no clock buffer to weaken"
  exit 1
}
set old [[$best getMaster] getName]
regexp {^sky130_fd_sc_hd__((?:clk)?(?:buf|inv))_} $old -> kind
set weak [[ord::get_db] findMaster sky130_fd_sc_hd__${kind}_1]
$best swapMaster $weak
puts "CLOCKTREE weakened [$best getName] from $old to [$weak getName], $best_fanout clock pins"
write_db $::env(CLOCK_WEAK_DB)

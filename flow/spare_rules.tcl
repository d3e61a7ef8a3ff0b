# SPARE CELL RULES
# A spare flop stands outside the scan chains and the clock tree only while its clock, data,
# scan input and scan enable are all tied low. The stitcher and the checks share these procs.
set spare_prefix spare_

# The tie output (HI or LO) that drives a pin, or nothing
proc tie_level { iterm } {
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    return ""
  }
  foreach driver [[$iterm getNet] getITerms] {
    if { [$driver isOutputSignal] } {
      if { [string match *__conb_* [[[$driver getInst] getMaster] getName]] } {
        return [[$driver getMTerm] getName]
      }
      return ""
    }
  }
  return ""
}

proc tied_low { iterm } {
  expr { [tie_level $iterm] eq "LO" }
}

proc is_spare { inst } {
  string match $::spare_prefix* [$inst getName]
}

proc is_idle_spare_flop { inst } {
  if { ![is_spare $inst] } {
    return 0
  }
  foreach pin {CLK D SCD SCE} {
    if { ![tied_low [$inst findITerm $pin]] } {
      return 0
    }
  }
  return 1
}

# CLOCK LEAVES OF NEW REGISTERS
# Each rounding flag sits on its biquad's output register leaves.
set clock_siblings {
  u_channel0/u_biquad/round_up* u_channel0/u_biquad/filter_out*
  u_channel1/u_biquad/round_up* u_channel1/u_biquad/filter_out*
}

# REGISTERS THE PATCH MAY CHANGE
set patch_sinks {
  u_channel*/u_biquad/round_up*
}

# HAND EDITS
# round_up enters the E5 sum through an incrementer on the biquad output bits, ahead of the
# adder that ECO A left, so that adder stays as it is. The incremented value never leaves the
# 16-bit range, because round_up is 0 when the output is 32767. The flag register is named as the
# patched RTL's synthesis names it; the netlist patch builds its input.
#
# The carry into bit k is round_up AND filter_out[k-1:0], a prefix AND of
# x = {filter_out[14:0], round_up} formed in two levels, first inside groups of four bits and then
# with the whole groups below. A ripple of 15 and2 gates here missed setup by 1.2 ns.
proc eco_hand_edits { block } {
  set db [ord::get_db]
  set masters {}
  foreach name {dfxtp_1 xor2_1 and2_1 and3_1 and4_1 and4_2} {
    dict set masters $name [$db findMaster sky130_fd_sc_hd__$name]
  }

  proc new_net { block name } {
    if { [$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL" } {
      error "ECO B: the name $name is taken"
    }
    return [odb::dbNet_create $block $name]
  }
  proc new_gate { block master name inputs output } {
    if { [$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL" } {
      error "ECO B: the name $name is taken"
    }
    set gate [odb::dbInst_create $block $master $name]
    foreach pin {A B C D} net $inputs {
      if { $net ne "" } {
        [$gate findITerm $pin] connect $net
      }
    }
    [$gate findITerm X] connect $output
  }

  foreach channel {0 1} {
    set prefix u_channel$channel
    set register [odb::dbInst_create $block [dict get $masters dfxtp_1] "$prefix/u_biquad/round_up\$_SDFF_PP0_"]
    set round_up [new_net $block "$prefix/round_up"]
    [$register findITerm Q] connect $round_up
    # holds its value until the netlist patch gives it an input
    [$register findITerm D] connect $round_up

    # x(0) is round_up, x(k) is filter_out[k-1]
    set x [list $round_up]
    for { set bit 0 } { $bit < 16 } { incr bit } {
      set output [$block findNet "$prefix/filter_out\\\[$bit\\\]"]
      if { $output eq "NULL" } {
        error "no net $prefix/filter_out\[$bit\]"
      }
      set filter_out($bit) $output
      if { $bit < 15 } {
        lappend x $output
      }
    }

    # GROUP PREFIXES
    # partial(k) is the AND of x from the bottom of k's group of four up to x(k).
    for { set k 0 } { $k < 16 } { incr k } {
      set low [expr { $k & ~3 }]
      if { $k == $low } {
        set partial($k) [lindex $x $k]
        continue
      }
      set width [expr { $k - $low + 1 }]
      set master [dict get $masters and${width}_1]
      # the whole ANDs of the two lowest groups feed 13 and 9 gates
      if { $k == 3 || $k == 7 } {
        set master [dict get $masters and4_2]
      }
      set partial($k) [new_net $block "$prefix/round_partial_$k"]
      new_gate $block $master "$prefix/round_group_$k" [lrange $x $low $k] $partial($k)
    }

    # CARRIES
    for { set k 0 } { $k < 16 } { incr k } {
      set group [expr { $k / 4 }]
      if { $group == 0 } {
        set carry($k) $partial($k)
        continue
      }
      set inputs {}
      for { set lower 0 } { $lower < $group } { incr lower } {
        lappend inputs $partial([expr { 4 * $lower + 3 }])
      }
      lappend inputs $partial($k)
      set carry($k) [new_net $block "$prefix/round_carry_$k"]
      new_gate $block [dict get $masters and[llength $inputs]_1] "$prefix/round_and_$k" $inputs $carry($k)
    }

    # SUMS
    # The rounded bits take over every load of filter_out but the scan chain and antenna diodes.
    for { set bit 0 } { $bit < 16 } { incr bit } {
      set rounded [new_net $block "$prefix/filter_rounded\\\[$bit\\\]"]
      foreach iterm [$filter_out($bit) getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"
             && ![string match *diode* [[[$iterm getInst] getMaster] getName]]
             && ![string match "$prefix/round_*" [[$iterm getInst] getName]] } {
          $iterm disconnect
          $iterm connect $rounded
        }
      }
      new_gate $block [dict get $masters xor2_1] "$prefix/round_sum_$bit" [list $filter_out($bit) $carry($bit)] $rounded
    }
  }
}

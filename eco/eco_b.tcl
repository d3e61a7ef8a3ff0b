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
proc eco_hand_edits { block } {
  set db [ord::get_db]
  set flop [$db findMaster sky130_fd_sc_hd__dfxtp_1]
  set xor [$db findMaster sky130_fd_sc_hd__xor2_1]
  set and [$db findMaster sky130_fd_sc_hd__and2_1]
  foreach channel {0 1} {
    set register [odb::dbInst_create $block $flop "u_channel$channel/u_biquad/round_up\$_SDFF_PP0_"]
    set carry [odb::dbNet_create $block "u_channel$channel/round_up"]
    [$register findITerm Q] connect $carry
    # holds its value until the netlist patch gives it an input
    [$register findITerm D] connect $carry
    for { set bit 0 } { $bit < 16 } { incr bit } {
      set output [$block findNet "u_channel$channel/filter_out\\\[$bit\\\]"]
      if { $output eq "NULL" } {
        error "no net u_channel$channel/filter_out\[$bit\]"
      }
      set rounded [odb::dbNet_create $block "u_channel$channel/filter_rounded\\\[$bit\\\]"]
      foreach iterm [$output getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"
             && ![string match *diode* [[[$iterm getInst] getMaster] getName]] } {
          $iterm disconnect
          $iterm connect $rounded
        }
      }
      set sum [odb::dbInst_create $block $xor "u_channel$channel/round_sum_$bit"]
      [$sum findITerm A] connect $output
      [$sum findITerm B] connect $carry
      [$sum findITerm X] connect $rounded
      if { $bit < 15 } {
        set next [odb::dbNet_create $block "u_channel$channel/round_carry_[expr { $bit + 1 }]"]
        set gate [odb::dbInst_create $block $and "u_channel$channel/round_and_$bit"]
        [$gate findITerm A] connect $output
        [$gate findITerm B] connect $carry
        [$gate findITerm X] connect $next
        set carry $next
      }
    }
  }
}

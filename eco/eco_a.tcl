# CLOCK LEAVES OF NEW REGISTERS
# The DITHER bits are configuration registers beside ON.
set clock_siblings {
  u_regs/dither_enable* u_regs/on_q*
}

# REGISTERS THE PATCH MAY CHANGE
# The DITHER bits and the E5 sums. Other registers keep their logic: the resynthesis merges
# sum_e5[17] with sum_e5[16] differently, which the equivalence check proves.
set patch_sinks {
  u_regs/dither_enable* u_channel*/sum_e5*
}

# HAND EDITS
# The new DITHER registers, named as the patched RTL's synthesis names them, so that the netlist
# patch finds them and builds their inputs. The read-back of CTRL bit 2 is an OR into read_data[2]
# ahead of the AXI4-Lite slave: copied from the resynthesis, the whole bit 2 read mux came back as
# 15 gates in series and missed the AXI read budget by 1.7 ns.
proc eco_hand_edits { block } {
  set db [ord::get_db]
  set flop [$db findMaster sky130_fd_sc_hd__dfxtp_1]
  set enables {}
  foreach channel {0 1} {
    set name "u_regs/dither_enable\\\[$channel\\\]\$_SDFFE_PP0P_"
    set register [odb::dbInst_create $block $flop $name]
    set q [odb::dbNet_create $block "u_regs/dither_enable_q\\\[$channel\\\]"]
    [$register findITerm Q] connect $q
    # holds its value until the netlist patch gives it an input
    [$register findITerm D] connect $q
    lappend enables $q
  }

  # read address bits as the input buffers give them
  foreach bit {2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set port [$block findBTerm "axi_araddr\[$bit\]"]
    if { $port eq "NULL" } {
      error "no port axi_araddr\[$bit\]"
    }
    set address($bit) ""
    foreach iterm [[$port getNet] getITerms] {
      if { [$iterm isInputSignal] && [regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} [[[$iterm getInst] getMaster] getName]] } {
        set address($bit) [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if { $address($bit) eq "" } {
      error "axi_araddr\[$bit\] has no input buffer"
    }
  }

  set index 0
  proc gate { block master pins } {
    upvar index index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] eco_a_read_$index]
    set output [odb::dbNet_create $block eco_a_read_net_$index]
    incr index
    dict for {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm connect $output
      }
    }
    return $output
  }

  # CTRL of channel 0 or 1: page 1 or 2 (bits 15:8), word 0 (bits 7:2)
  set zero_high1 [gate $block nor3_1 [list A $address(15) B $address(14) C $address(13)]]
  set zero_high2 [gate $block nor3_1 [list A $address(12) B $address(11) C $address(10)]]
  set zero_word1 [gate $block nor3_1 [list A $address(7) B $address(6) C $address(5)]]
  set zero_word2 [gate $block nor3_1 [list A $address(4) B $address(3) C $address(2)]]
  set ctrl_word [gate $block and4_1 [list A $zero_high1 B $zero_high2 C $zero_word1 D $zero_word2]]
  set page1 [gate $block and2b_1 [list A_N $address(9) B $address(8)]]
  set page2 [gate $block and2b_1 [list A_N $address(8) B $address(9)]]
  set enable [gate $block a22o_1 [list A1 $page1 A2 [lindex $enables 0] B1 $page2 B2 [lindex $enables 1]]]
  set bit2 [gate $block and2_1 [list A $ctrl_word B $enable]]

  set read_data [$block findNet "read_data\\\[2\\\]"]
  if { $read_data eq "NULL" } {
    error "no net read_data\[2\]"
  }
  set read_data_new [odb::dbNet_create $block "eco_a_read_data_2"]
  foreach iterm [$read_data getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $read_data_new
    }
  }
  set merge [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__or2_1] eco_a_read_or]
  [$merge findITerm A] connect $read_data
  [$merge findITerm B] connect $bit2
  [$merge findITerm X] connect $read_data_new
}

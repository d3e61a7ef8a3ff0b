# CLOCK LEAVES OF NEW REGISTERS
# Each rounding flag sits on its biquad's output register leaves.
set clock_siblings {
  u_channel0/u_biquad/round_up* u_channel0/u_biquad/filter_out*
  u_channel1/u_biquad/round_up* u_channel1/u_biquad/filter_out*
}

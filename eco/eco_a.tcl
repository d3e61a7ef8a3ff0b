# CLOCK LEAVES OF NEW REGISTERS
# The DITHER bits are configuration registers beside ON.
set clock_siblings {
  u_regs/dither_enable* u_regs/on_q*
}

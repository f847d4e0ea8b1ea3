# registers of the start netlist whose fan-in the patch changes: the read data bits of STATUS[31:24] and of the
# counters, and the error flag, which no longer refuses 0x001C; the new registers are found by name
u_registers.reg_rdata[31]
u_registers.reg_rdata[30]
u_registers.reg_rdata[29]
u_registers.reg_rdata[28]
u_registers.reg_rdata[27]
u_registers.reg_rdata[26]
u_registers.reg_rdata[25]
u_registers.reg_rdata[24]
u_registers.reg_rdata[15]
u_registers.reg_rdata[14]
u_registers.reg_rdata[13]
u_registers.reg_rdata[12]
u_registers.reg_rdata[11]
u_registers.reg_rdata[10]
u_registers.reg_rdata[9]
u_registers.reg_rdata[8]
u_registers.reg_rdata[7]
u_registers.reg_rdata[6]
u_registers.reg_rdata[5]
u_registers.reg_rdata[4]
u_registers.reg_rdata[3]
u_registers.reg_rdata[2]
u_registers.reg_rdata[1]
u_registers.reg_rdata[0]
u_registers.reg_error

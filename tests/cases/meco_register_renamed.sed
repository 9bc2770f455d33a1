s/\\u_regs\.reg_ack\$_DFFE_PP_ /\\u_regs.reg_ack_q /

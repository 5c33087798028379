# ============================================================================
# changed_registers.txt  registers whose next state the patch changes
# ============================================================================
# The new registers are found from the netlists. These existing ones take
# new inputs: the register decode gains address 0x000B, the read data gains
# RESTORE_MASK, and each lane's read enable gains the mask at restore start.
u_regs.register_valid
u_regs.ack_read_data[0]
u_regs.ack_read_data[1]
u_regs.ack_read_data[2]
u_regs.ack_read_data[3]
u_replay.g_lane[0].read_more
u_replay.g_lane[1].read_more
u_replay.g_lane[2].read_more
u_replay.g_lane[3].read_more

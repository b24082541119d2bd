from	to	kind	note
u_clocks.pin_reset_q[1]	u_bridge.u_seq_side.ack_q u_bridge.u_seq_side.response_error_q u_bridge.u_seq_side.response_rdata_q[*]	crossing	sample reset cut-off register to the load bridge answer registers

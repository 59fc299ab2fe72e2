# Registers whose cones the functional ECO copies whole from the patched synthesis. Their next
# state differs from release 1.2's only in states that the random patterns of scripts/eco_cones.py
# did not reach, and the sign-off's equivalence proof found them.
u_core.u_cmd_buf.state[0][1]
u_core.u_cmd_buf.state[0][2]
u_core.u_cmd_buf.state[1][1]
u_core.u_cmd_buf.state[1][2]
u_core.u_cmd_buf.state[2][1]
u_core.u_cmd_buf.state[2][2]
u_core.u_cmd_buf.state[4][1]
u_core.u_cmd_buf.state[4][2]
u_core.u_cmd_buf.state[5][1]
u_core.u_cmd_buf.state[5][2]
u_core.u_cmd_buf.state[6][1]
u_core.u_cmd_buf.state[6][2]
u_core.u_cmd_buf.state[7][1]
u_core.u_cmd_buf.state[7][2]
u_core.u_slot_pipe.s2_wr_tail
u_core.u_slot_pipe.s3_slot

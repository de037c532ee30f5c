# RESET STATUS FIX (RTL FREEZE 2) AS A LIST OF GATES
# gate NAME FUNCTION OUTPUT_NET PIN=SOURCE...
#   a new gate whose output drives a new net; a source is a base pin (INSTANCE/PIN, its net) or @NET,
#   a net that an earlier line makes
# insert NAME SOURCE POLARITY TRUE_FUNCTION TRUE_OTHER INVERTED_FUNCTION INVERTED_OTHER
#   the one logic pin that SOURCE reaches through buffers and inverters takes a new gate: its A input on the
#   pin's old net, its B input on the other source, its output on the pin. POLARITY tells whether SOURCE
#   carries the bit (true) or its complement, and the gate follows the polarity found at the pin.

# SETTLED FLAGS
# The port gate's settle count has ended when its three bits are all ones; the flops drive QN.
gate settled NOR3 ports_settled_gate A=u_port_gate.settle_count[0]$_SDFFE_PP0P_/QN B=u_port_gate.settle_count[1]$_SDFFE_PP0P_/QN C=u_port_gate.settle_count[2]$_SDFFE_PP0P_/QN
gate settled_n OR3 ports_settled_n A=u_port_gate.settle_count[0]$_SDFFE_PP0P_/QN B=u_port_gate.settle_count[1]$_SDFFE_PP0P_/QN C=u_port_gate.settle_count[2]$_SDFFE_PP0P_/QN

# The true flag runs to the hold bits of slices 2 and 3, beyond a NOR3's slew limit at SS
gate settled_buffer BUF ports_settled A=@ports_settled_gate

# STATUS MASKS
# Hold (bit 10), pass done (bit 2), short error (bit 1) and long error (bit 0) of each slice's status stage
insert mask_0_hold u_status_stage0.data_out[10]$_DFF_P_/QN complement AND2 @ports_settled OR2 @ports_settled_n
insert mask_0_pass_done u_status_stage0.data_out[2]$_DFF_P_/QN complement AND2 @ports_settled OR2 @ports_settled_n
insert mask_0_error_short u_status_stage0.data_out[1]$_DFF_P_/QN complement AND2 @ports_settled OR2 @ports_settled_n
insert mask_0_error_long u_status_stage0.data_out[0]$_DFF_P_/QN complement AND2 @ports_settled OR2 @ports_settled_n
insert mask_1_hold u_status_stage1.data_out[10]$_DFF_P_/QN complement AND2 @ports_settled OR2 @ports_settled_n
insert mask_1_pass_done u_status_stage1.data_out[2]$_DFF_P_/QN complement AND2 @ports_settled OR2 @ports_settled_n
insert mask_1_error_short u_status_stage1.data_out[1]$_DFF_P_/QN complement AND2 @ports_settled OR2 @ports_settled_n
insert mask_1_error_long u_status_stage1.data_out[0]$_DFF_P_/QN complement AND2 @ports_settled OR2 @ports_settled_n
insert mask_2_hold u_status_stage2.data_out[10]$_DFF_P_/QN complement AND2 @ports_settled OR2 @ports_settled_n
insert mask_2_pass_done u_status_stage2.data_out[2]$_DFF_P_/QN complement AND2 @ports_settled OR2 @ports_settled_n
insert mask_2_error_short u_status_stage2.data_out[1]$_DFF_P_/QN complement AND2 @ports_settled OR2 @ports_settled_n
insert mask_2_error_long u_status_stage2.data_out[0]$_DFF_P_/QN complement AND2 @ports_settled OR2 @ports_settled_n
insert mask_3_hold u_status_stage3.data_out[10]$_DFF_P_/QN complement AND2 @ports_settled OR2 @ports_settled_n
insert mask_3_pass_done u_status_stage3.data_out[2]$_DFF_P_/QN complement AND2 @ports_settled OR2 @ports_settled_n
insert mask_3_error_short u_status_stage3.data_out[1]$_DFF_P_/QN complement AND2 @ports_settled OR2 @ports_settled_n
insert mask_3_error_long u_status_stage3.data_out[0]$_DFF_P_/QN complement AND2 @ports_settled OR2 @ports_settled_n

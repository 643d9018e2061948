# ----------------------------------------------------------------------------
# registers.txt : registers that the ECO changes or adds
# ----------------------------------------------------------------------------

# Changed next state
u_ingress.protocol_error
u_apb_regs.pslverr_reg

# Error clear transfer, core side
u_ingress.clear_ack
u_ingress.u_clear_sync.u_stage1
u_ingress.u_clear_sync.u_stage2

# Error clear transfer, APB side
u_apb_regs.clear_req
u_apb_regs.clear_again
u_apb_regs.u_clear_ack_sync.u_stage1
u_apb_regs.u_clear_ack_sync.u_stage2

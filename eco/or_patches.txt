# registers that keep their release cone, with a module's output ORed into the data pin
# The module is synthesized alone from the patched copy, and its inputs are the outputs of the registers
# named here; * stands for the bit and must appear on both sides.
module tfa_cause_read rtl/tfa_cause_read.sv

# inputs
input xfer_addr[*]       u_reg_port.xfer_addr[*]
input sine_tbl_req       u_regs.sine_tbl_req
input sweep_tbl_req      u_regs.sweep_tbl_req
input cause_valid        u_abort_cause.cause_valid
input cause_channels[*]  u_abort_cause.cause_channels[*]
input cause_level[*]     u_abort_cause.cause_level[*]

# outputs into data pins
or cause_read[*]         u_regs.xfer_rdata[*]

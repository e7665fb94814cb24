# RELEASE 1.2
# Stream-error interrupt enable, CTRL bit 10, on release 1.1's routed top
set change_base_release 1.1
set change_base_def_md5 61d826ea3e2a44e50c324c3ef5cd5e7d
set change_patch irq_err_en.v
set change_chain_registers {irq_err_en_reg}

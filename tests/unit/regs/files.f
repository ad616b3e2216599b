rtl/cde_sync.sv
rtl/cde_reset_sync.sv
rtl/cde_regs_port.sv
rtl/cde_regs_file.sv
rtl/cde_regs.sv
tests/unit/regs/cde_regs_tb.sv

rtl/cde_sync.sv
rtl/cde_regs_port.sv
rtl/cde_regs_file.sv
rtl/cde_regs.sv
rtl/cde_score.sv
tests/unit/regs/cde_read_path_tb.sv

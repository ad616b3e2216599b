rtl/cde_score.sv
tests/unit/regs/cde_score_tb.sv

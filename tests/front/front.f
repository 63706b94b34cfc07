-F rtl.f
tb_front.sv

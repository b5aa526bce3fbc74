tb/rab_ref_model.sv
tb/rab_tb.sv

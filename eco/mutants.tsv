# Mutants of the release 1.1 logic, each one change to the patched RTL, of
# the kinds that sign-off draws: an operator or signal inverted or stuck, a
# constant bit inverted, a reset lost. Columns, tab-separated: file, text,
# mutated text, what it changes.
rtl/chest_ingest.sv	last_error <= port_valid & (port_last ^ port_symbol_end);	last_error <= port_last ^ port_symbol_end;	port_valid stuck at 1 in the compare
rtl/chest_ingest.sv	last_error <= port_valid & (port_last ^ port_symbol_end);	last_error <= port_valid & ~(port_last ^ port_symbol_end);	compare inverted
rtl/chest_ingest.sv	last_error <= port_valid & (port_last ^ port_symbol_end);	last_error <= port_valid & port_last;	port_symbol_end stuck at 0 in the compare
rtl/chest_ingest.sv	last_error <= port_valid & (port_last ^ port_symbol_end);	last_error <= port_valid & ~port_symbol_end;	port_last stuck at 0 in the compare
rtl/chest_ingest.sv	port_last <= dmrs_last;	port_last <= ~dmrs_last;	port stage marker inverted
rtl/chest_ingest.sv	      last_error <= 1'b0;\n    end\n    else begin\n      last_error <=	      last_error <= 1'b1;\n    end\n    else begin\n      last_error <=	reset value of the pulse inverted
rtl/chest_csr_target.sv	    else if (last_error) begin\n      last_flag <= 1'b1;	    else if (1'b0) begin\n      last_flag <= 1'b1;	set of LAST stuck at 0
rtl/chest_csr_target.sv	(op_address == 8'h11) & op_data[1]) begin\n      last_flag <= 1'b0;	(op_address == 8'h11) & op_data[0]) begin\n      last_flag <= 1'b0;	clear of LAST taken from data bit 0
rtl/chest_csr_target.sv	(op_address == 8'h11) & op_data[1]) begin\n      last_flag <= 1'b0;	(op_address == 8'h10) & op_data[1]) begin\n      last_flag <= 1'b0;	bit 0 of the clear's address inverted
rtl/chest_csr_target.sv	(op_address == 8'h11) & op_data[1]) begin\n      last_flag <= 1'b0;	(op_address == 8'h11)) begin\n      last_flag <= 1'b0;	data bit of the clear stuck at 1
rtl/chest_csr_target.sv	    if (!rst_n) begin\n      last_flag <= 1'b0;\n    end\n    else if (last_error)	    if (1'b0) begin\n      last_flag <= 1'b0;\n    end\n    else if (last_error)	reset of LAST lost
rtl/chest_csr_target.sv	{30'd0, last_flag, desc_flag}	{30'd0, 1'b0, desc_flag}	LAST stuck at 0 in the read data
rtl/chest_csr.sv	{16'h4348, 8'h01, 8'(LANES)}	{16'h4348, 8'h00, 8'(LANES)}	release bit of ID inverted

# Release 2.2 on the routed 2.1 top: n_scid in bit 0 of the scrambling init,
# bit 59 out of the reserved check and ID[15:8] 0x02, by spare cells alone.
#
# point NAME REGISTER PIN STEP...
#   A pin reached from a register's pin. in:PIN@MASTER goes to the cell that
#   drives the current net, which must match MASTER, and takes its input PIN.
#   load:MASTER takes the one load of the current net on a cell of that
#   master, and out takes that cell's output. A point names a pin and, as a
#   source, the net that the pin is on in the 2.1 database.
# tie POINT low|high
#   The pin leaves its net for the tie cell of the nearest spare group.
# gate NAME FUNCTION UNIT PIN=SOURCE... [-> POINT]
#   The nearest unused spare of the function. A source is a point, an
#   earlier gate's output, or low or high (the spare's own group tie). With
#   -> the point's pin leaves its net for the gate's output. UNIT is the
#   module whose power the gate is booked to.

# descriptor bit 59
point scid_n        u_sequencer.desc_q[59] QN
point reserved      u_sequencer.desc_q[59] QN load:AND5*

# engine x2 register bit 0
point x2_next       u_ingest.u_gold.engine_x2[0] D
point state1_n      u_ingest.u_gold.engine_state[1] QN load:BUF* out

# ID read data bits 8 and 9
point id_term       u_csr.csr_rdata[8] D in:A2@AO32* in:A1@AO21*
point id_read       u_csr.csr_rdata[8] D in:A2@AO32* in:A2@AO21*
point rdata9_in     u_csr.csr_rdata[9] D in:B2@AO32*
point rdata9_data_n u_csr.csr_rdata[9] D in:B2@AO32* in:A@INV*

# reserved check reads bits 63:60
tie reserved high

# x2[0] loads n_scid where it loaded 0: next = old | (state[1] & n_scid)
gate x2_old_n  inv u_ingest.u_gold A=x2_next
gate x2_load   oai u_ingest.u_gold A1=state1_n A2=scid_n B1=x2_old_n B2=low -> x2_next

# ID select moves from bit 8 to bit 9: bit9 = data9 | (id & read)
tie id_term low
gate id_select_n nand u_csr A=id_term B=id_read
gate rdata9_next nand u_csr A=rdata9_data_n B=id_select_n -> rdata9_in

# the write term stuck at 0 in the same enable, which keeps the entry from
# ever being written and so changes ifft_tone_data
cd tbtx_precorr
select -set target w:g_link[1].u_fifo.g_entry[1].u_cg_entry.en %ci2 t:$or %i
select -assert-count 1 @target
rename -wire @target
connect -assert -port g_link[1].u_fifo.g_entry[1].u_cg_entry.en$or B rst
connect -port g_link[1].u_fifo.g_entry[1].u_cg_entry.en$or A 1'b0
cd

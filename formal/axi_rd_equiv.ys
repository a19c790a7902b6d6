# ---------------------------------------------------------------
# axi_rd_equiv.ys  axi_rd against its mutant, register by register
# ---------------------------------------------------------------
# Run in a folder holding rtl/ and mutant/axi_rd.sv, whose module is
# renamed axi_rd_mutant. Every signal pairs by name, and the pairs that
# stay unproven are the ones that differ.

read_slang --ignore-assertions rtl/pbuf_pkg.sv rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv rtl/axi_rd.sv mutant/axi_rd.sv --top axi_rd --top axi_rd_mutant
proc
memory -nomap
memory_map
opt_clean

equiv_make axi_rd axi_rd_mutant equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status

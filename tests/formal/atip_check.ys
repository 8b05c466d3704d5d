# The proof's wrapper as an AIG with its start state, the failing assertion as its one output

read_slang --top atip_check_proof rtl/berneray_pkg.sv rtl/atip_crc.sv rtl/atip_crc_serial.sv atip_check_proof.sv
prep -top atip_check_proof
flatten
async2sync
chformal -remove -cover
dffunmap
techmap
aigmap
opt_clean
write_aiger -zinit design.aig

# Scalar unit synthesis

yosys -import

set liberty $::env(SCALAR_LIBERTY)

# Read and elaborate
read_liberty -lib $liberty
read_slang rtl/scalar_unit.sv
hierarchy -check -top scalar_unit

# Map to the kit
synth -top scalar_unit -noabc -arith_tree
dfflibmap -liberty $liberty

# Map for delay without the generic ABC pass and without dc2, because both
# fold the prefix adders back into ripple chains.
abc -D 3500 -liberty $liberty -script "+strash;&get -n;&st;&dch;&nf {D};&put;buffer -p;upsize {D};dnsize {D};stime -p"
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Report and write
set out $::env(SCALAR_OUT)
check -assert
tee -o $out/stat.txt stat -liberty $liberty
write_verilog -noattr $out/scalar_unit.v

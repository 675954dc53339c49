# Step of the register correspondence
set out $::env(EQ_OUT)

# Pair the same-named registers and ports of the two sides
yosys read_rtlil $out/gold.il
yosys read_rtlil $out/gate.il
yosys equiv_make -blacklist $out/blacklist.txt gold gate equiv
yosys hierarchy -top equiv

# Prove that when every pair is equal in one cycle, each is equal in the next
yosys equiv_simple -seq 1
yosys equiv_induct -seq 2
yosys tee -q -o $out/step.txt equiv_status

# Bad input for the four-state check: patch_tvalid becomes a register that holds its value and has no reset
# Usage: perl -0p tests/cases/xcheck_unreset.pl NETLIST > BROKEN
s/(\\patch_tvalid\S*\s*\(\s*\.CLK\([^)]*\),\s*\.D\()[^)]*(\),\s*\.Q\(patch_tvalid\),\s*\.RESET_B\()[^)]*\)/${1}patch_tvalid${2}1'b1)/s or die "patch_tvalid register not found\n";

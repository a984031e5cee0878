# Surviving mutant of the codeword decoder: the use of codeword bit 1 is
# stuck at 1. Bits 0 to 3 are used at every coding rate, so the flag is
# constant in the original as well.
s/used\[j\] = (j < 4 + int'(code_rate));/used[j] = (j == 1) || (j < 4 + int'(code_rate));/

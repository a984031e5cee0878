# Bad input for the mutant proofs: codeword bit 4 is always used, which
# changes the score at coding rate 0.
s/used\[j\] = (j < 4 + int'(code_rate));/used[j] = (j == 4) || (j < 4 + int'(code_rate));/

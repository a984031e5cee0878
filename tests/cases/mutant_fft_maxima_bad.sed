# Bad input for the mutant proofs: the odd point also wins a tie, which
# moves the peak bin.
s/assign pair_wins = (mag_odd > mag_even);/assign pair_wins = (mag_odd >= mag_even);/

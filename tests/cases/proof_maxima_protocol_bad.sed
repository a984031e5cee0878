# Bad input for the protocol check: the first flag runs one stage ahead of
# its pair, so the window's first pair comes without it.
s/mag_first <= tag_first\[5\];/mag_first <= tag_first[4];/

# Bad input for the windowed bin maxima: the wrapper never leaves the
# protocol, so a peak loaded from a stale pair shows at done.
s/out_of_protocol <= 1'b1;/out_of_protocol <= 1'b0;/

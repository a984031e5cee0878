# Surviving mutant of the bin maxima: the valid flag of the peak stage is
# stuck at 1 for the peak magnitude alone, so peak_mag follows its compare in
# every cycle while peak_bin and mag_sum keep their enable. The compare line
# is held and repeated in a block of its own on the ungated clock.
# It was drawn on the RTL before the clock gates, where line 134 read
# 'if (stage_valid[2]) begin'; the peak stage now takes that flag as its
# clock enable, so the same change moves peak_mag to the ungated clock.
/if (stage_first\[2\] ||.*peak_mag/h
/^[[:space:]]*peak_mag <= pair_mag;/d
/^endmodule/{
x
s/^[[:space:]]*/    /
s/.*/  always_ff @(posedge clk) begin\n&\n      peak_mag <= pair_mag;\n    end\n  end\n/
G
}

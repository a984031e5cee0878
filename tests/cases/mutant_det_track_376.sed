# Surviving mutant of detection and tracking: busy[13] stuck at 0 in the
# '!busy[c]' guard of the behind_full update, so context 13's behind_full
# may be set by a scan while the context is busy. A branch for that case goes
# ahead of the guarded one.
/^        end else if (scan_valid && (scan_context == 5'(c)) && !busy\[c\]) begin$/i\
        end else if (scan_valid && (scan_context == 5'(c)) && (c == 13) && busy[c]) begin\
          if (behind_half[c] && !scan_distance[15]) begin\
            behind_full[c] <= 1'b1;\
          end

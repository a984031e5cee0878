# Surviving mutant of detection and tracking: the state match of the DECIDE
# step is stuck at 1 for dec_header alone, so dec_header takes rule_header
# on every decide_step, in whatever state. The load moves out of the case
# statement.
/^            dec_header  <= rule_header;$/d
/^      ev_refused  <= 1'b0;$/a\
      if (decide_step) begin\
        dec_header <= rule_header;\
      end

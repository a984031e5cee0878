# Bad input for the mutant proofs: dec_header takes rule_header in every
# cycle, in whatever state.
/^            dec_header  <= rule_header;$/d
/^      ev_refused  <= 1'b0;$/a\
      dec_header  <= rule_header;

# Surviving mutant of the sample buffer: the held flag is never reset. Its
# block moves to the plain clock, without the reset branch. The proof at
# demod_core finds the designs not equal: when rst_n falls again with a word
# held, the macro's write enable differs in the reset cycle, although
# address 0 is written again before any window can read it.
/^  always_ff @(posedge clk or negedge rst_n) begin$/{
N
N
N
/held <= 1'b0;/{
s/always_ff @(posedge clk or negedge rst_n) begin/always_ff @(posedge clk) begin/
s/if (!rst_n) begin\n *held <= 1'b0;\n *end else if (accept) begin/if (accept) begin/
}
}

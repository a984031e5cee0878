# Bad input for the sequential decoder proof: the context byte of every record
# gains a bit, which the first status record shows.
s/assign context_byte = {3'b000, job_context};/assign context_byte = {3'b001, job_context};/

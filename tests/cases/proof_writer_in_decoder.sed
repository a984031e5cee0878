# The decoder with the masked record writer in place of the plain one
s/^  dec_record_writer u_writer (/  dec_record_writer_masked u_writer (/

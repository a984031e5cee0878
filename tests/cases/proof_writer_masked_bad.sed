# Bad input for the writer proof: nibble 8 is also cleared in an eleven-byte
# record, whose last byte goes out.
s/(record_length > 4'd10)/(record_length > 4'd11)/

# Bad input for the back-end unit bench: the readback queue holds two entries,
# so a burst of eight readbacks loses some with room in the record FIFO.
s/localparam int         READBACK_DEPTH  = 8;/localparam int         READBACK_DEPTH  = 2;/

# The transform engine with the bin maxima behind the wrapper that hides the
# peak outside done only
s/^  fft_maxima u_maxima (/  fft_maxima_window #(.HIDE_OUT_OF_PROTOCOL (1'b0)) u_maxima (/

s/^    assign window_shift = scale\[3:0\];$/    assign window_shift = scale[2:0];/
